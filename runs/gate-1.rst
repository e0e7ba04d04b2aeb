gate-1: clock gates for the low-activity register groups
========================================================

This run took the 32 new clock gates of the route table, the configuration unit, the transmit ports, the read
scheduler and the coefficient reader (the units note lists them) through synthesis and the clock tree. Both runs
below used ``make synth`` and ``make cts`` at 4 threads in the same worktree. ``before`` is release 1.1's RTL
(commit 5b3aecb, given to the flow through ``VERILOG_FILES``) and reproduces signoff-9's figures exactly. ``gate``
is the RTL of this record's commit. Routing, the ECO stages and sign-off were not run.

Synthesis and clock tree
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - gate
   * - standard cells after synthesis, cells and um2
     - 47,968 and 733,148
     - 48,275 and 740,436
   * - of which ABC buffers
     - 4,215 and 51,346
     - 4,216 and 54,358
   * - without buffers
     - 43,753 and 681,802
     - 44,059 and 686,079
   * - flip-flops
     - 7,289
     - 7,299
   * - clock gates
     - 33
     - 65
   * - cell area at floorplan, after scan replacement (um2)
     - 797,287 (52.3%)
     - 801,716 (52.4%)
   * - cells and area after the clock tree stage
     - 54,869 and 949,804
     - 54,931 and 958,375
   * - clock tree buffers (``sg13g2_buf_16``)
     - 1,871
     - 2,132
   * - hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 702
     - 355
   * - ``clk`` insertion at the slow corner (ns)
     - 2.254 to 3.043, skew 0.789
     - 2.622 to 3.169, skew 0.547
   * - setup and hold WNS after both hold repairs (ns)
     - +0.102 (tracker), +0.050
     - +0.024 (``tx5_fsync``), +0.050

The 32 gates and ten ``gates_open`` flops account for 1,477 um2 of the synthesis growth. ABC also maps unchanged
units differently once the design around them changes: without buffers, ``bank_writer`` grows by 877 um2,
``ratio_tracker`` by 288 and ``step_divider`` by 34 with the same RTL.

The clock tree stage puts one ``sg13g2_buf_16`` after every gate, and every one of the 65 gates in
``5_cts.odb`` drives exactly that buffer and nothing else. The 32 gated subtrees add 261 tree buffers because their
leaf clusters are partly filled, while the smaller skew halves the hold delay cells. The worst setup path is
``u_engine/u_tx5/fsync`` to its pin, a falling-edge register that stays on ``clk``, at +0.024 ns (before, the
transmit pins' worst was +0.105 ns at ``tx2_sdout``).

Gating checks
-------------

OpenSTA times each gate's ``GATE`` pin as a clock gating check against the rising edge of ``clk`` at the gate. The
figures come from ``5_cts.odb`` with the flow's constraints and placement parasitics. The worst of the new gates is
the window snapshot gate, whose enable passes through six placement buffers:

.. code-block:: text

   Endpoint: u_engine/u_scheduler/u_snapshot_gate/u_gate
             (rising clock gating-check end-point clocked by clk)
      2.668 ^ u_engine/u_timer/window_start$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      6.373 ^ u_engine/u_scheduler/u_snapshot_gate/u_gate/GATE (sg13g2_slgcp_1)
      9.959 ^ u_engine/u_scheduler/u_snapshot_gate/u_gate/CLK (sg13g2_slgcp_1)
      3.082   slack (MET)

The gate's clock arrives 0.85 ns before its enable's register is clocked, which is the insertion delay of the subtree
behind it.

.. list-table:: worst gating check of each unit's new gates
   :header-rows: 1

   * - unit
     - setup, slow (ns)
     - hold, fast (ns)
   * - ``route_table``
     - +3.227
     - +0.495
   * - ``config_unit``
     - +3.612 (answer gate)
     - +0.406
   * - ``tx_port``
     - +3.117 (port 2, ``next_word``)
     - +0.278
   * - ``read_scheduler``
     - +3.082 (snapshot)
     - +0.260
   * - ``coef_reader``
     - +3.500 (write data)
     - +0.335

Power estimate
--------------

Sign-off's power of signoff-9 gives every instance's power at the typical corner. An idle ungated flop there takes
5.32 uW at its clock pin, an idle gated one 0.01 uW and an idle gate 1.86 uW. We shared each clock tree buffer's
power out among the registers below it, which gives 4.9 to 5.4 uW of tree per flop in these units. A group of n flops
with enable activity a from activity-1 then saves (1 - a) times its clock pin and tree power, less 1.86 uW and a
tree share of 1.7 flops for each gate, and a times 19.8 uW for the buffer after the gate.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flops in the routed netlist
     - saving (mW)
   * - ``route_table``
     - 1
     - 672
     - 7.17
   * - ``config_unit``
     - 5
     - 340
     - 3.60
   * - ``tx_port``, ``next_word``
     - 6
     - 192
     - 1.72
   * - ``tx_port``, ``shift``
     - 6
     - 192
     - 1.50
   * - ``read_scheduler``
     - 8
     - 280
     - 2.61
   * - ``coef_reader``
     - 6
     - 298
     - 2.59
   * - ten ``gates_open`` flops
     -
     - 10
     - -0.11
   * - total
     - 32
     -
     - 19.1

That would take asrc_core from 73.90 mW to about 54.8 mW, with about 9.7 mW of the saving in the clock tree and 9.4
mW at the flops' clock pins. It is an estimate from release 1.1's routed tree, which leaves out the 261 extra tree
buffers and the 347 fewer hold cells. Sign-off's power check on a routed run of this RTL has not been made.

Choices measured on the way
---------------------------

Each register keeps its load condition in its own process, so a gate per route entry keeps all 672 hold
multiplexers. Synthesized with a gate per entry, the table came out 2,001 um2 larger, before the 95 extra tree
buffers (4,309 um2). One gate for the table saves the same power, so the table has one gate. A gate per entry whose
entry loads its reset value in the cycle after reset, in place of holding, removes the multiplexers: 10,308 um2 less
at synthesis, about 6,000 um2 less with the buffers. It was not taken, because each entry would then lose its own
write condition and reload in every cycle of test mode.

The transmit ``bclk`` register, the tap and position counters and the registers that load in every cycle stay on
``clk``, as activity-1 gives for them.

Reset through the gates
-----------------------

A copy of the RTL whose route table gate takes ``route_write`` alone, without ``gates_open``, fails ``workload``
from two of eight random starts of the RTL bench (seeds 5 and 8, ``BENCH FAIL (1133 slot mismatches, 5 other
errors)``), and the committed RTL passes all eight. The same copy passes sign-off's gate-level check from three
random starts and all ones, because sign-off's flip-flop models also act on a reset that is already low at time 0.
That check therefore does not cover this fault, and the RTL bench from random starts does.

Other checks of this RTL
------------------------

- Bench at both levels, the four-state reset check and the window snapshot proof pass.
- Sign-off's ``gatesim`` passes every run on ``1_synth.v`` from three random starts and all ones. Its final netlist
  part fails, since this run has no ``6_final.odb``.
- Mutants at the core: 28 of 30 and 16 of 20 in control logic.
