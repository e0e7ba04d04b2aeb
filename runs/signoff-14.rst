signoff-14: release 1.3 signed off at both levels
=================================================

The flow of commit 22ebce7 built in worktree ``/work/exp14`` at 8 threads, and sign-off of commit 04ae9ea, which
differs from 22ebce7 only in ``signoff/pending``, in the same folder (2026-12-24, 03:44 to 07:50 UTC). The folder
began as a copy of signoff-11's stages; every stage from synthesis on was built again in it, since each stamp
changed (synthesis ran ``clean_synth`` first, and each later stage's input hash changed with it). Synthesis to the
clock tree ran as ``make cts`` at 5d4ce43, whose stage inputs equal 22ebce7's; routing, the three ECO rounds,
finishing and views ran in ``make signoff`` of 22ebce7; ``make signoff`` of 04ae9ea then found every stage up to
date and ran only sign-off and the project's checks.

``signoff run --release`` then ran on the same databases at both levels, side by side, each with its own
``--out`` (``build/release/asrc_core`` and ``build/release/asrc_chip``, 07:50 to 08:11 UTC).

.. image:: signoff-14.png
   :width: 400

.. image:: chip-signoff-14.png
   :width: 300

The core picture is the flow's ``reports/6_final.png``. The chip picture is ``flow/chip/image.tcl`` on the run's
chip database, copied to a scratch folder so that nothing the run built was touched.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   --release:
   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

   setup func slow_1p08V_125C   +0.182 ns    hold func/shift fast_1p32V_m40C +0.075 ns
   clock slew at registers      100.1 ps (at most 150)    port skew 0.912 ns (at most 1.2)
   power total pass 43.90 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_core)
   power total pass 71.75 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_chip)
   drop pass 0.142 % (1.71 mV)                                                             (asrc_core)
   drop/VSS pass 0.357 % (at most 2), 4.28 mV at u_core                                  (asrc_chip)

Project checks in the same ``make signoff``: floorplan check (utilization at floorplan 53.2%), scan shift ``SCAN
PASS`` on the routed netlist (four chains of 1,660 flip-flops), four-state reset ``XCHECK PASS after 6012 cycles``,
flat timing ``FLAT PASS`` in all four mode and corner pairs (func slow setup +0.182 ns, hold +0.041 ns at func
fast), scan shift through the chip's pads ``SCAN PASS``, the strict antenna deck ``ANTENNA PASS`` on the chip GDS,
and strap currents with no layer over its limit at either level (partition: Metal1 at 21.6% of its limit, 28 via
segments held to the vias that their box touches; chip: TopMetal1 at 8.4%). ``make signoff`` returned 0.

What changed against signoff-12
-------------------------------

Signoff-12 missed two items at ``asrc_core``: clock slew at 17 configuration-parser registers (260.78 ps at the
typical corner) and one load in the shift mode's view (323.7 fF on ``fanout16915``). Three changes of the flow
and one of a project check:

- Clock tree (``5_cts.tcl``, CLOCK LEAVES). The tree builder had left leaf buffers at their branch points: the
  parser's gated tree had its leaf buffers at y = 590 to 620 and their registers at y = 258 to 365, up to 353 um
  away. A buffer whose loads are all sinks now moves to its sinks' centroid when that lies more than
  ``CTS_LEAF_DISTANCE`` (60 um) from it, and sinks far from the driver of a trunk net get an ``sg13g2_buf_8`` at
  their centroid. On this placement: 67 leaf buffers moved, 80 buffers added. At placement parasitics the worst
  register clock slew at the slow corner fell from 0.335 ns (12 pins over 0.15 ns) to 0.106 ns. The ECO's first
  round then gave 2 register clock pins a buffer of their own (signoff-12: 27), and the last round none.
- Shift ECO round (``6_eco.tcl``). The round now also strengthens the drivers within 10% of their load or slew
  limit in the shift mode's view, where ``scan_en`` is not held constant. It sized ``fanout16915`` and
  ``fanout17676`` of the ``scan_en`` tree from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, among 5 drivers sized and 2
  nets buffered. At sign-off the largest load in the shift mode's view is 254.4 fF (at most 300).
- Routing stage (``6_route.tcl``). The first attempt of this run (22ebce7's parent, 5d4ce43) stopped after the
  repair at global route, in the incremental route, with ``GRT-0116`` (congestion); the full route of the same
  placement had needed five extra iterations to remove its overflow. After the repair every net is now routed
  globally again from scratch: no overflow, then setup -0.227 ns on one endpoint at global-route parasitics
  (signoff-11: -0.004 ns), and detailed routing with no DRC violation.
- Strap-current check (``tests/em``). A via segment whose ends and middle lie outside every via is held to the
  vias that its bounding box touches, the one with the fewest cuts. Signoff-12's partition file had one such
  TopVia1 segment, where the check had stopped. It passes that file now (28 segments matched this way) and fails
  with the segment moved 9 um right (``no TopVia1 via of VDD at the segment``, exit 1).

The first ``make signoff`` of 22ebce7 was stopped in the partition's DRC, once its ``clocks`` and
``electrical`` had failed only with ``nothing fails under the pending row ... remove the row`` for the two rows of
signoff-12; every other check that had finished passed. Commit 04ae9ea removed those rows, the chip's ``levels``
row and the strap-current row, and sign-off ran again.

ECO rounds
----------

.. code-block:: text

   6_1_route, extracted, before the ECO round: setup slow WNS -2.668 ns (30 endpoints), hold fast -0.045 ns
   clock gates over 0.15 ns of output slew at the slow corner: 3 given a clock buffer
   drivers within 10% of their load or slew limit at the slow corner: 31 sized up, 7 nets buffered
   register clock pins over 0.15 ns of slew at the slow corner: 2 given a clock buffer
   ECO: 187 cells added, 34 resized or moved, 458 nets routed again; 0 DRC violations

   6_3_shift round: drivers within 10% of their load or slew limit: 5 sized up, 2 nets buffered
   ECO: 60 cells added, 5 resized or moved, 130 nets routed again; 0 DRC violations

   6_3_shift, extracted, before the last round: setup slow WNS -0.419 ns (23 endpoints), hold fast +0.080 ns
   clock gates: 1 given a clock buffer; drivers: 1 sized up; register clock pins: 0
   ECO: 4 cells added, 4 resized or moved, 21 nets routed again; 0 DRC violations

   detailed route, extracted: setup slow +0.099 ns, hold fast +0.078 ns (the flow's own figures)
   48300 standard cells, 874064 um2, utilization 58.0% with the macros

Before the first round the extraction showed nine pins at 3.18 to 3.58 ns of slew against their limit of 2.51 ns
(among them ``u_config/answer_argument[2]`` and the gate input of ``u_config/u_pending_gate``; signoff-12's first
round started at -0.311 ns). The round's own setup repair ended at +0.161 ns on its session's parasitics.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12
     - signoff-14
   * - cells after synthesis, logic cells, registers
     - 47,706, 36,938, 6,640
     - 47,706, 36,938, 6,640
   * - standard cells and area after routing
     - 48,199, 871,727 um²
     - 48,300, 874,064 um²
   * - asrc_core power, typical, ``dense`` from frame 34
     - 43.21 mW (clock 22.96)
     - 43.90 mW (clock 23.66)
   * - setup / hold at asrc_core
     - +0.375 / +0.073 ns
     - +0.182 / +0.075 ns
   * - clock slew at registers, typical; port skew, shift slow
     - 260.78 ps; 0.823 ns
     - 100.1 ps; 0.912 ns
   * - mutants of 30 (control of 20), asrc_core
     - 28 (16)
     - 28 (16); survivors 19, 25, control 92, 95, 104, 110
   * - mutants, asrc_chip
     - 27 (16)
     - 27 (16); survivors 12, 19, 23, control 92, 95, 105, 110
   * - coverage, lines and branches
     - 99.92%, 99.83%
     - 99.92%, 99.83%
   * - IR drop, asrc_core
     - 1.65 mV (0.14%)
     - 1.71 mV (0.14%)

The setup figure fell by 0.19 ns against signoff-12. The worst path stays inside the configuration unit
(``u_config/host_word[31]`` to ``u_config/packet_crc[5]``). The flow's final report puts ``clk``'s registers at
2.095 to 3.287 ns of insertion at the slow corner; the latest are the parser's registers behind their clock gate.

Hand-off
--------

``HANDOFF_RUN=signoff-14 make handoff`` in the run's worktree, checked out at commit e64a962, with an empty HOME
(08:18:16 to 08:19:02 UTC). Every view was present and passed its checks. The read-slack tables
(``bank_read_slack.txt``) are those that the floorplan note gives for signoff-14; the note took them from a first
hand-off at the records commit 1e9c396 (08:17:06 to 08:17:48), whose views have the same hashes. From the
manifest:

.. code-block:: text

   checkout   e64a962, 0 tracked files modified
   run        signoff-14
   Sources changed since asrc_core was built (stamp hashes):
     none
   Sources changed since asrc_chip was built (stamp hashes):
     none
   Tracked files modified in the checkout:
     none
   cdc6b942a87deecc0e155635c431b20c2e4bf505861c42c24f8770ee0d326d90  asrc_chip.gds
   1c6dac1ae0088dbd5bc08876b0b7a4a407058f7222599c9e3600b0579f5cc5f4  asrc_core.gds

Not checked in this run
-----------------------

- ``make flat-kit`` (the kit's Liberty 0.1.4): func slow setup -0.200 ns on ``u_config/host_word[31]`` to
  ``packet_crc[26]`` (+0.182 ns on the worst path with the flow's 0.1.3); func fast +2.403 / +0.019, shift slow
  +1.273 / +0.183, shift fast +7.414 / +0.044 ns. It stays in ``signoff/pending`` (signoff-12: -0.033 ns).
- The six new cases of release 1.3 run on the RTL in CI only; sign-off's gate-level runs and mutants use the
  twelve others.
- The change of the clock tree stage was judged at placement parasitics and then in this run only; no run
  compared it with signoff-12's tree at the same stage other than by the figures above.
