signoff-16: release 1.3 with the chip fill kept off the partition's fill
=========================================================================

The chip GDS of signoff-15 broke the kit's filler rules: the chip's fill (``flow/chip/fill.py``) drew its Metal1 to
Metal5 squares over the fill that the partition's GDS already holds, and the two merged into shapes that break
MnFil.a1 (width under 1 um), MnFil.a2 (over 5 um) and MnFil.b (spacing under 0.42 um). Sign-off's drc passed that
GDS: at ``asrc_chip`` it takes ``asrc_core`` as a black box, judged by the partition's own run, so the chip fill
that lies over the partition's is not checked against it. Commit 107bb02 keeps the chip's fill 0.42 um from
existing fill of the same layer (3 um on the top metals, 1.1 um in the front end), and adds a run of the kit's main
deck and extra rules on the chip GDS in 16 overlapping tiles (``tests/drc/tiles.py``, ``make drc-tiles``); commit
2a5958f settles how that run treats the kit's own cells and the seal ring (below).

The machine was new, so every stage was built again, in ``/work/main`` with ``build`` linked to
``/var/cache/asrc-s16``, at 8 threads:

- ``make final`` of commit 1102541 (2026-12-25, 19:48 to 22:01 UTC), synthesis to the partition's GDS and views. Its stage inputs equal signoff-15's, and every figure below came out equal to
  signoff-15's (setup at global route after repair -0.227 ns on one endpoint, 6_1_route extracted -2.668 ns on 30
  endpoints, sign-off setup +0.43646 ns), so the partition is signoff-15's layout rebuilt.
- ``make signoff`` of commit 107bb02 (22:03 to 23:11 UTC): the partition's stages were up to date; the chip was
  built (placement and routing as before, the new fill in the stream step), and both levels were signed off. Its
  tiled DRC step ran a working copy of ``tests/drc/tiles.py`` between 107bb02 and 2a5958f and was stopped, so
  ``make signoff`` returned 2 on that step alone; every other step passed.
- ``make drc-tiles`` of commit 2a5958f on the chip GDS of that run, and the same on a copy of the chip GDS filled
  by signoff-15's ``fill.py`` (23:12 UTC on, six tiles at a time each, side by side).

.. image:: signoff-16-fill.png
   :width: 600

Metal2 in a 30 um window at (1196, 2101) um of the chip, wiring grey and fill blue, written by
``$PYTHON_EXE flow/chip/fill_picture.py runs/signoff-16-fill.png 1196.0 2101.0 30 asrc_chip OLD.gds ... NEW.gds ...``,
where OLD.gds is the run's ``5_seal.gds`` filled by signoff-15's ``fill.py`` (commit 1102541's, run by hand with
``klayout -zz -r``) and NEW.gds the run's ``6_final.gds``: left, the chip GDS filled by signoff-15's ``fill.py``; right, signoff-16's. On the
left the chip's 3.5 um squares overlap the partition's 5 x 2 um fill and merge with it; on the right only the
partition's fill stands in its free area. The core picture stays signoff-15's (``signoff-15.png``), since the
partition was rebuilt from the same stage inputs with the same figures.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

   setup func slow_1p08V_125C   +0.436 ns    hold func/shift fast_1p32V_m40C +0.075 ns
   power total 43.90 mW (asrc_core), 71.75 mW (asrc_chip), case=dense, func, typ_1p20V_25C
   drc asrc_core 3 of 3 items passed, 1872 s; asrc_chip 3 of 3 items passed, 1607 s, the extra rules
   among them (in six parts) and, at the chip, density; notes: at the chip asrc_core, and at both levels
   the kit's SRAMs, pads and the bond pad, are black boxes

Project checks in the same ``make signoff``: floorplan check (utilization 53.2%), scan shift ``SCAN PASS`` on the
routed netlist and through the chip's pads, four-state reset ``XCHECK PASS after 6012 cycles``, flat timing ``FLAT
PASS`` in all four mode and corner pairs (func slow setup +0.440 ns, func fast hold +0.041 ns, shift fast hold
+0.077 ns), the strict antenna deck ``ANTENNA PASS`` on the chip GDS, and strap currents with no layer over its
limit at either level (partition Metal1 at 21.6%, chip TopMetal1 at 8.4%). ``runs/signoff.csv`` was written again by
both levels' ``--record`` and did not change.

``make flat-kit`` on the run's sign-off folders (23:15 UTC), with the kit's standard-cell Liberty 0.1.4, gave
signoff-15's figures:

.. code-block:: text

   FLAT kit func slow setup 0.177 hold 0.164
   FLAT kit func fast setup 2.403 hold 0.019
   FLAT kit shift slow setup 1.273 hold 0.183
   FLAT kit shift fast setup 7.414 hold 0.044
   FLAT PASS in all four; exit 0

Tiled DRC
---------

``make drc-tiles`` of commit 2a5958f on the run's chip GDS (23:12 to 00:27 UTC, six tiles at a time; a tile took
13.5 to 48.5 minutes, the longest while the release runs below shared the machine):

.. code-block:: text

   16 tiles of build/chip/6_final.gds (asrc_chip), band 50.0 um, 6 at a time
   every tile: 0 markers
   note: 2564 markers not counted: Pad.kR inside bondpad_CDNS_701964819630 2304, Seal.n (whole die only) 36,
     metal1_pin_Offgrid inside RM_IHPSG13_1P_BLDRV 128, metal1_pin_Offgrid inside sg13g2_Clamp_N15N15D 32,
     metal1_pin_Offgrid inside sg13g2_Clamp_P15N15D 64
   DRC TILES PASS: 16 tiles, main deck and extra rules, no marker      (exit 0)

The notes count report items, and an item in a cell with several placements in a tile is counted once per tile
and cell variant, so they are not counts of places. Pad.kR (recommended) flags the TopVia2 cuts under the
passivation opening of the platform's bond pad, 144 in its cell; the off-grid Metal1 pin shapes lie in the kit's
SRAM bit-line driver and I/O clamp cells; Seal.n wants the seal ring inside an unbroken Passiv ring, which every
tile along the edge cuts, and sign-off's main deck passed it on the whole die.

The same command on a copy of the chip GDS filled by signoff-15's ``fill.py`` (``DRC_TILES_GDS`` set to it, from
23:12 UTC) was stopped at 23:51 after five of its 16 tiles had finished, to free the machine for the run above.
Those five counted 49,481 markers, every one a filler rule:

.. code-block:: text

   M1Fil.a1 52     M1Fil.a2 58     M1Fil.b 542
   M2Fil.a1 2340   M2Fil.a2 705    M2Fil.b 10008
   M3Fil.a1 1540   M3Fil.a2 1352   M3Fil.b 5006
   M4Fil.a1 1809   M4Fil.a2 1819   M4Fil.b 7410
   M5Fil.a1 2448   M5Fil.a2 3360   M5Fil.b 11032
   (tiles 0_0, 0_1, 0_2, 0_3 and 1_0; tile 1_0 alone 23,925)

A first run on the partition's GDS alone, with the version of ``tests/drc/tiles.py`` in commit 107bb02 (22:00 to
22:49 UTC), ran every tile's decks but stopped judging at report cells named NAME:VARIANT and NAME:org, which led
to commit 2a5958f. ``make drc-tiles DRC_TILES_TOP=asrc_core DRC_TILES_GDS=build/flow/main/6_final.gds`` of
2a5958f, in the worktree of the hand-off (00:09 to 01:05 UTC, beside CI):

.. code-block:: text

   16 tiles of build/flow/main/6_final.gds (asrc_core), band 50.0 um, 6 at a time
   every tile: 0 markers
   note: 88 markers not counted: metal1_pin_Offgrid inside RM_IHPSG13_1P_BLDRV 88
   DRC TILES PASS: 16 tiles, main deck and extra rules, no marker      (exit 0)

Hand-off
--------

``HANDOFF_RUN=signoff-16 make handoff`` in a worktree of commit 2a5958f whose ``build`` links to the run's folder,
with an empty HOME (23:29 to 23:34 UTC). Every view was present and passed its checks. From the manifest:

.. code-block:: text

   checkout   2a5958f, 0 tracked files modified
   run        signoff-16
   Sources changed since asrc_core was built (stamp hashes):
     none
   Sources changed since asrc_chip was built (stamp hashes):
     none
   Tracked files modified in the checkout:
     none
   d4ccca773f45e68ba92907f8defb9f0689e5b5ad394fec8a61c5a58b23c79f22  asrc_chip.gds
   63b29514e167b38b6f2a56d8ad769f9cd6a1ad3c7762490d0b34bc8cb12cfa3e  asrc_core.gds

The partition's GDS hash differs from signoff-15's, as a GDS file carries the date it was written; its layout was
not compared shape by shape with signoff-15's, whose files are on the replaced machine.

Release runs
------------

``signoff run --release`` at both levels in the same worktree of 2a5958f, side by side, each with its own ``--out``
(``build/release/asrc_core`` and ``build/release/asrc_chip``, 23:38 to 00:08 UTC, beside the tiled DRC runs):

.. code-block:: text

   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults
   asrc_core drc note: the kit's extra rules were not run: this is a release of over 10,000 cells
   asrc_chip drc: 3 of 3 items passed, 1836 s, with no such note (the chip level has 50 cells of its own)

CI
--

``.ci/run`` from a fresh clone of 2a5958f with an empty HOME: ``16 passed, 0 failed`` in 21 minutes, beside the
two tiled DRC runs; the new step ``drc_tiles`` passed. The same from a fresh clone of 28609d2 (the records of this
run, with comment changes in ``tests/drc/tiles.py``, the Makefile and the chip's sign-off configuration): ``16
passed, 0 failed`` in 16 minutes.
