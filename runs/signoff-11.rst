signoff-11: make signoff of ccd24f7, release 1.3 RTL, stopped
==============================================================

``make signoff`` in a fresh clone of commit ccd24f7 with an empty build folder, at 8 threads, from 2026-12-23
22:42 UTC. The commit holds the five mends of release 1.3 (runs/signoff-12.rst lists them) and the read bound in
a pipeline stage of its own. The flow reached GDS and the views, and ``signoff run signoff/asrc_core.toml``
had passed 24 checks and failed three when the run was stopped during ``drc`` (00:40), so that the ECO stage
could be mended. The chip's sign-off had not started.

Two earlier starts from 350ee21-based commits were stopped within minutes, one because sign-off's bench allows
twelve runs and the commit named eighteen (``fail bench/runs: 18 runs (at most 12)``, seen in CI), one because a
review of the mend found the bound's path too long for the cycle. Neither reached routing.

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 112 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout18941/X 338.3 fF (at most 300)
   FAIL  slack        41 of 42 items passed, 116 s
           fail setup/func/slow_1p08V_125C: -0.28172 ns (at least 0), u_engine/u_init/count[8]$_DFFE_PN0N_/Q to
           u_engine/u_txbuf/sram_address[0]$_DFFE_PN0P_/D; 1 of 14216 endpoints miss, by 0.2817 ns in all
   FAIL  clocks       27 of 28 items passed, 202 s
           fail port_skew/shift/slow_1p08V_125C/clk: 1.2584 ns (at most 1.2), u_config/data_first[3]$_DFFE_PN0P_/CLK
           at 3.384, mean 2.126; 20 of 6640 port registers over

Passed before the stop: lock, design, size, structure, bench (21 items), placement, antenna, grid, parasitics,
corners, equiv, crossings (with the entry that names ``u_config.soft_pulse`` alone), macros, exceptions,
constrained, sdc, coverage, gatesim (24 items), power, ir, routing, rtl, mutants and lvs.

Diagnosis
---------

The setup miss and the load miss are one net. In the last ECO round ``repair_design`` split a fanout violation and
put an ``sg13g2_buf_1`` (``fanout18941``) on a net of 15 loads that runs about 1 mm, from (1223, 614) to
(692, 1340) and (1050, 1500). In an ECO session a net that ``repair_design`` creates has no wire parasitics
(EST-0027), so it judged the net at its 30 fF of pins. After routing it carried 321 fF of wire and seven antenna
diodes, 2.13 ns of slew, and the path through it took 1.54 ns in the buffer and 1.74 ns in the ``nand3`` behind it:

.. code-block:: text

     15  338.3311    2.1301    1.5438    7.2007 ^ fanout18941/X (sg13g2_buf_1)
      2   76.1104    1.2995    1.7376    8.9383 v _76078_/Y (sg13g2_nand3_1)
   ...
                                       -0.2817   slack (VIOLATED)

The net did not exist in the round's input (6_3_shift), so no check on the extraction could have seen it.

The port skew comes from the configuration parser's clock gate. ``sg13g2_slgcp_1`` has one size, and the first
buffer of its subtree sits far from it: the gate's output drove 138 fF at 0.87 ns of slew (0.667 ns in the gate,
0.361 ns in the next buffer), and the ECO's clock-pin buffers added to the subtree's latency. The parser's
registers reached 3.38 ns against a mean of 2.13 ns in shift mode.

Fix
---

In the ECO rounds (flow/6_eco.tcl, flow/eco_loads.tcl, commit 39cb0de):

- ``repair_design`` works on placement estimates, and the extraction is read again after it for every net that
  it did not create. On 6_3_shift it then splits the 15-load net into buffers of 8 and 6 loads.
- Every clock gate whose output slew exceeds ``ECO_CLOCK_SLEW`` (0.15 ns at the slow corner) gets an
  ``sg13g2_buf_16`` beside it, which drives its subtree (on 6_3_shift: the parser gate at 0.905 ns and two tracker
  depth gates at 0.17 and 0.15 ns).
- The drivers near their load or slew limit are chosen on the extraction, before ``global_route
  -start_incremental``.

The stages through routing keep their inputs, so run signoff-12 restarts from the first ECO round in this run's
build folder.
