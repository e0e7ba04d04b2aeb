signoff-15: release 1.3 with the kit Liberty round, signed off at both levels
=============================================================================

``make signoff`` of commit f49e787 in worktree ``/work/exp14`` at 8 threads (2026-12-24, 12:06 to 13:02 UTC), in a
folder that began as a copy of signoff-14's. The stages up to signoff-14's third ECO round were up to date (their
stamps unchanged). That round's output, which signoff-14 had written as ``6_final``, was copied to the new name
``6_4_eco``; its extraction ran again and gave the same SPEF files but their date line. The new fourth round
(``flow/6_kit.tcl``), the final extraction and report, the GDS, netlist and views, the chip's stream, seal ring and
fill, and sign-off of both levels then ran; the chip's placement and routing were up to date. The round itself ran
at 11:46 to 12:00 as ``make route``, the third of three attempts described below.

``signoff run --release`` then ran on the same databases at both levels, side by side, each with its own
``--out`` (``build/release/asrc_core`` and ``build/release/asrc_chip``, 14:31 to 14:57 UTC).

.. image:: signoff-15.png
   :width: 400

The core picture is the flow's ``reports/6_final.png``. The chip's routed database is signoff-14's, so its picture
stays ``chip-signoff-14.png``.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release:
   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

   setup func slow_1p08V_125C   +0.436 ns (u_engine/u_timer/tick to u_config/answer_first[17])
   hold func/shift fast_1p32V_m40C +0.075 ns
   clock slew at registers      100.1 ps (at most 150)    port skew 0.912 ns (at most 1.2)
   largest load                 254.4 fF on fanout18725/X (at most 300)
   power total pass 43.90 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_core)
   power total pass 71.75 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_chip)
   drop pass 0.142 % (1.71 mV)                                                             (asrc_core)
   drop/VSS pass 0.357 % (at most 2), 4.28 mV at u_core                                  (asrc_chip)

Project checks in the same ``make signoff``: floorplan check (utilization at floorplan 53.2%), scan shift ``SCAN
PASS`` on the routed netlist, four-state reset ``XCHECK PASS after 6012 cycles``, flat timing ``FLAT PASS`` in all
four mode and corner pairs (func slow setup +0.440 ns, hold +0.041 ns at func fast, +0.077 ns at shift fast), scan
shift through the chip's pads ``SCAN PASS``, the strict antenna deck ``ANTENNA PASS`` on the chip GDS, and strap
currents with no layer over its limit at either level (partition: Metal1 at 21.6%; chip: TopMetal1 at 8.4%).

``make flat-kit`` on the run's sign-off folders (14:31 UTC), with the kit's standard-cell Liberty 0.1.4:

.. code-block:: text

   FLAT kit func slow setup 0.177 hold 0.164      (worst: u_config/answer_opcode[2] to answer_crc[14])
   FLAT kit func fast setup 2.403 hold 0.019
   FLAT kit shift slow setup 1.273 hold 0.183
   FLAT kit shift fast setup 7.414 hold 0.044
   FLAT PASS in all four; exit 0 (signoff-14: func slow -0.200 ns)

What changed against signoff-14
-------------------------------

On signoff-14's layout flat timing with 0.1.4 missed setup by 0.200 ns from the parser's word register
``u_config/host_word[31]`` to ``packet_crc`` bits. The path began with two ``sg13g2_dlygate4sd3_1`` delay cells
(``hold18807`` from the first ECO round, ``hold18546`` from the routing stage; 1.45 ns at the slow corner) on the
shared net of ``host_word[31]``, ahead of 14 XOR and XNOR levels of the CRC, which 0.1.4 makes slower than 0.1.3.
Hold repair had put them there for ``data_second[31]``, whose clock arrives about 0.4 ns after the word register's.
The second path family, ``answer_opcode[2]`` to ``answer_crc``, reached -0.096 ns with 0.1.4 and has no delay
cell.

The new round (``flow/6_kit.tcl``) reads the third round's database with a third corner, ``kit``: the kit's slow
Liberty with the maximum-RC SPEF. At asrc_core with 0.1.4 alone, that database had 22 endpoints under zero, worst
-0.279 ns.

- Attempt 1 took out of the netlist the delay cells on each failing endpoint's worst path (two) and let
  ``repair_timing`` size, swap pins and clone. It counted a cell as changed by master and place only, so the nets of
  the nine cells whose pins were swapped kept their old wires; it was not judged further.
- Attempt 2, the same with every pin's net counted (53 nets routed again). The session read +0.079 ns in the kit
  corner; the routed and extracted result read -0.121 ns with 0.1.4 alone, on ``host_word[30]`` behind two more
  delay cells. After its pin swaps the session's own worst kit path ran through other gates of the CRC tree.
- Trials in a scratch session on attempt 1's input: taking the six delay cells that all paths under the margin
  hold out of the netlist inside the incremental route stopped ``remove_buffers`` with ``GRT-0703``; done before
  it, ``repair_timing`` stopped with ``RSZ-0074``, and so it did with the six made plain buffers instead until gate
  cloning and buffer removal were off as well as pin swaps.
- Attempt 3, the round as committed: the six delay cells become ``sg13g2_buf_1`` in place, setup is repaired by
  sizing alone to 0.05 ns in all three corners, hold is repaired to 0.08 ns with the kit corner in view.

.. code-block:: text

   6_4_eco, extracted: setup slow +0.099, fast +1.292; hold slow +0.230, fast +0.078; setup kit -0.279 ns (22)
   6 delay cells made plain buffers (hold18807, hold18546, hold18561, hold18510, hold18810, hold18591):
     setup kit -0.198 ns (4 endpoints, answer_crc)
   repair: 5 cells sized up, 4 delay cells added
   after repair: setup slow +0.225, fast +1.292, kit +0.082; hold fast +0.080 ns
   4 cells added, 13 resized, moved or reconnected, 37 nets routed again; 0 DRC, 0 antenna
   48304 standard cells, 874087 um2
   detailed route, extracted: setup slow +0.225, hold fast +0.080 ns (the flow's own figures)
   0.1.4 alone at asrc_core after routing: +0.08 ns (answer_crc[14], answer_first[17])

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-14
     - signoff-15
   * - standard cells and area after routing
     - 48,300, 874,064 um²
     - 48,304, 874,087 um²
   * - setup / hold at asrc_core
     - +0.182 / +0.075 ns
     - +0.436 / +0.075 ns
   * - flat setup, func slow: Liberty 0.1.3 / 0.1.4
     - +0.182 / -0.200 ns
     - +0.440 / +0.177 ns
   * - asrc_core power, typical, ``dense`` from frame 34
     - 43.90 mW (clock 23.66)
     - 43.90 mW (clock 23.66)
   * - clock slew at registers, typical; port skew, shift slow
     - 100.1 ps; 0.912 ns
     - 100.1 ps; 0.912 ns
   * - mutants of 30 (control of 20), asrc_core / asrc_chip
     - 28 (16) / 27 (16)
     - 28 (16) / 27 (16), the same survivors
   * - coverage, lines and branches
     - 99.92%, 99.83%
     - 99.92%, 99.83%
   * - IR drop, asrc_core / asrc_chip
     - 0.14% / 0.36%
     - 0.14% / 0.36%

Hand-off
--------

``HANDOFF_RUN=signoff-15 make handoff`` in the run's worktree, checked out at commit ed03ac1, with an empty HOME
(15:01:07 to 15:02:09 UTC). Every view was present and passed its checks. A first attempt at the records commit
a637130 stopped before collecting anything: the check compared the chip's floorplan database with the partition's
LEF by date, and the views stage had rewritten the LEF with the same content, which the chip's content-hash stamps
rightly did not count as a change. Commit ed03ac1 compares the hashes in the chip's stamps instead. The read-slack
tables (``bank_read_slack.txt``) are within 1 ps of those that the floorplan note gives for signoff-14. From the
manifest:

.. code-block:: text

   checkout   ed03ac1, 0 tracked files modified
   run        signoff-15
   Sources changed since asrc_core was built (stamp hashes):
     none
   Sources changed since asrc_chip was built (stamp hashes):
     none
   Tracked files modified in the checkout:
     none
   02bde5cea68a841cd3bb068d00863b41fdb48be71b014431ff3ed618efe60482  asrc_chip.gds
   738917af6fb3b6288ae82b324b26c6671a40612554fe44a0df29bb441b5bbcc1  asrc_core.gds

Not checked in this run
-----------------------

- The kit round's figures in its own session mix two Liberty files with one library name (STA-1140), and a few
  0.1.4 arcs find no 0.1.3 match (STA-1111); ``make flat-kit`` is the check that counts.
- Hold with 0.1.4 is not repaired by the flow: the kit corner is slow only. ``make flat-kit`` reads +0.019 ns at
  func fast, as on signoff-14.
- The six new cases of release 1.3 run on the RTL in CI only; sign-off's gate-level runs and mutants use the
  twelve others.
