signoff-7: make signoff of af5d861, power workload trial and chip stamps
=========================================================================

``make signoff`` in a fresh clone of commit af5d861 beside the working checkout, with an empty build folder, at 8
threads (2026-12-22 17:35:56 to 19:44:08 UTC, 2 h 8 min). Against the release v1.0 it changed two things: both
levels' ``[power]`` took the long ``dense`` case from 709,000 ns (frame 34, commit 60e1ae3), and the chip flow's
stages were redone by content stamps instead of file dates (af5d861). It ended ``SIGNOFF PASS`` at ``asrc_core``
and ``SIGNOFF FAIL`` at ``asrc_chip`` on one goal, so ``make signoff`` returned 2.

.. image:: signoff-5.png
   :width: 400

The core picture of this run is byte for byte signoff-5's (``cmp``), so it is not committed again.

.. code-block:: text

   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   FAIL  goals        2 of 3 items passed, 0 s
           fail bench_cycles: 1.8692e+05 (at most 50000)
   PASS  power        9 of 9 items passed, 63 s     (101.7 mW on the run case=dense, from frame 34)
   PASS  ir           2 of 2 items passed, 68 s     (VSS 7.11 mV, 0.59%; VDD 5.51 mV, 0.46%)
   SIGNOFF FAIL asrc_chip (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, faults, record

Why the chip failed: sign-off takes the figure ``bench_cycles`` from the power workload's run, and the chip's goal
holds it to the requirements' 50,000 core cycles for the exit run. The long ``dense`` case runs 186,920 cycles,
so it cannot be the power workload. Commit d4e37f9 returns both levels to the ``dense_workload`` case of v1.0,
and the pending row ``power_workload`` keeps the long case's figures: ``asrc_core`` 73.90 mW (73.18 mW with
``dense_workload``), the chip 101.7 mW (99.23 mW), IR drop unchanged at the core (1.57 mV on VSS) and 7.11 mV on
the chip's VSS (7.04 mV).

Everything else equals signoff-6: setup +0.437 ns and hold +0.078 ns at the core, the same flat timing (func slow
+0.437 / +0.142, func fast +2.301 / +0.033, shift slow +0.815 / +0.228, shift fast +7.300 / +0.076 ns), floorplan
check 0 failures, SCAN PASS, XCHECK PASS after 6012 cycles, no strap layer over its limit at either level, strict
antenna deck PASS, and the chip's DRC, LVS and mutants (26 of 30) passed.

The chip stamps worked in the whole run: all six chip stages were built from their stamps, and the chip's
``4_route.odb`` is byte for byte signoff-6's. The partition's netlist and databases differ from signoff-6's in net
names only, which carry the checkout's path (``/work/signoff7/rtl/mac_lane.v`` in a name that Yosys derives from a
function); the layout, the pictures and every figure are equal.

Not run: ``--release`` (the chip failed), the hand-off (v1.0's stands), the chip picture.
