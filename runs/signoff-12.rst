signoff-12: make signoff of 39cb0de, release 1.3 RTL
====================================================

``make signoff`` of commit 39cb0de in run signoff-11's clone and build folder, at 8 threads (2026-12-24 00:40 UTC
to 02:16, 1 h 36 min). The commit changes only the ECO scripts against signoff-11's ccd24f7, so the stamps kept synthesis,
floorplan, power grid, placement, clock tree and routing from signoff-11 (their inputs' hashes are unchanged), and
the run started at the first ECO round. This is not a build from an empty folder.

.. image:: signoff-12.png
   :width: 400

.. code-block:: text

   SIGNOFF FAIL asrc_core (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
     fail slew/func/typ_1p20V_25C: 260.78 ps (at most 150), u_config/data_first[3]$_DFFE_PN0P_/CLK; 17 of 6640 pins over
     fail slew/shift/typ_1p20V_25C: 260.78 ps (at most 150), u_config/data_first[3]$_DFFE_PN0P_/CLK; 17 of 6640 pins over
     fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout16915/X 323.7 fF (at most 300)
   SIGNOFF FAIL asrc_chip (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record
     fail asrc_core: build/signoff/asrc_core/report.json says FAIL

   power total pass 43.21 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_core)
   power total pass 71.05 mW on the run case=dense, mode func, corner typ_1p20V_25C      (asrc_chip)
   drop/VDD pass 0.13775 % (at most 1), 1.65 mV at clkbuf_6_41_0_clk_regs (1600.56, 600.512)   (asrc_core)
   drop/VSS pass 0.35117 % (at most 2), 4.21 mV at u_core (1331.2, 1332.62)                (asrc_chip)

Project checks in the same ``make signoff``: floorplan check (utilization at floorplan 53.2%), scan shift ``SCAN
PASS`` on the routed netlist, four-state reset ``XCHECK PASS after 6012 cycles``, flat timing ``FLAT PASS`` in all four mode and corner pairs (func slow setup
+0.375 ns, hold +0.069 ns at func fast), scan shift through the chip's pads ``SCAN PASS``, the strict antenna deck
``ANTENNA PASS`` on the chip GDS, and strap currents at the chip (Metal1 at 0.1% of its limit). The chip fails only
``levels``, because the partition's report says FAIL.

The strap-current check of the partition stopped on a segment that it cannot place:

.. code-block:: text

   build/signoff/asrc_core/ir/VDD.current.csv:321753: no TopVia1 via of VDD at the segment
   ['Metal5', '1365.5050', '399.6600', 'TopMetal1', '1366.8400', '395.0200']

The nearest ``TopVia1`` of VDD in the grid spans x 1365.74 to 1367.94 and y 398.86 to 400.46, so the analysis put
this via's nodes 0.2 um left of it and 3.8 um below it. The check fails, as it must when it cannot read a segment,
and the partition's strap currents are not judged in this run. It passed on signoff-10.

What the ECO fix gained
-----------------------

.. list-table:: asrc_core, signoff-11 against signoff-12
   :header-rows: 1

   * - check
     - signoff-11
     - signoff-12
   * - setup, func slow
     - -0.282 ns
     - +0.375 ns (``u_config/answer_opcode[1]`` to ``answer_crc[15]``)
   * - hold, worst mode and corner
     - passed
     - +0.073 ns (shift, fast)
   * - capacitance
     - 338.3 fF on ``fanout18941`` (func), 323.7 fF on ``fanout16915`` (shift)
     - 323.7 fF on ``fanout16915`` (shift only)
   * - port skew, shift slow
     - 1.258 ns
     - 0.823 ns
   * - clock slew at register pins, typical
     - passed
     - 260.78 ps, 17 registers of the configuration parser
   * - ECO round 1: gates, loaded drivers, clock pins buffered
     - -, 28 and 4, 69
     - 3, 38 and 4, 27

The buffer beside the parser's clock gate took its output from 0.87 ns to 0.086 ns of slew (typical corner), and
the port skew fell by 0.43 ns. The 15-load net of signoff-11 was not made again. The setup path through the
initialization counter now has margin; the worst path is inside the configuration unit.

Two misses are left. Both are in nets that the last ECO round touched and rerouted after its checks had judged
them on the input's extraction:

- ``clknet_5_0_0_u_config/parser_clk``: its leaf buffer stands at (464, 607) and its loads at y = 255 to 286, 213 fF
  of wire. In the last round two of its four loads moved onto new clock-pin buffers, and the rerouted net left the
  other two at 261 ps (typical). The same leaf layout leaves 17 parser registers over the limit.
- ``fanout16915`` drives 323.7 fF in the shift mode's view; it was over in signoff-11 as well. It is a buffer of
  the ``scan_en`` tree (``scan_en``, ``input16386``, ``fanout17676``, ``fanout17148``, ``fanout16916``), which case
  analysis holds at 0 in the functional mode, so the ECO rounds, which judge loads in that mode, never see it.

The next fix is a final check on the last round's own extraction: the clock-pin and load repairs run once more on
the routed result, loads are judged in the shift mode too, and the clock tree builds the parser's gated subtree with its leaf buffers beside their
registers. Neither was tried in this session.

The five defects and their tests
--------------------------------

Each new test was run on the release 1.2 RTL (b42cffb) first and failed there:

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - on release 1.2
   * - first BCLK pulse one cycle long
     - the bench's BCLK check from each release, in every run
     - ``error: tx0_bclk is 0 in cycle 1, expected 1`` on all six ports
   * - packet of a slow port 0 dropped at the second tick
     - ``config_drift``
     - ``mismatch frame 22 port 0 slot 15: got 00000005 expected 00000001`` (IRQ_STATUS), and the second
       coefficient word read back as zero; 5 slot mismatches
   * - read phase ahead of the arriving sample
     - ``read_margin``
     - ``mismatch frame 17 port 1 slot 0: got e38f1000 expected e3945b00``; 48 slot mismatches, all 16 slots of
       port 1 in frames 17 to 19, where the RTL equals the model without the bound
   * - read assertion after a short reset
     - ``reset_pulse1``, ``reset_pulse2`` (``reset_pulse3`` and ``reset_power_up`` fail only the BCLK check there)
     - ``Assertion failed in asrc_chip_tb.dut.u_core.u_engine.g_latency[0]`` and ``g_latency[2]``
   * - soft reset from decode logic
     - sign-off's ``crossings`` with the entry naming ``u_config.soft_pulse`` alone
     - on release 1.2's floorplan database: ``fail unlisted/func: 72 crossings with no [[crossing]] entry:
       u_config.soft_count[4] (clk) to u_rx0.u_reset_sync.second_stage (rx0_bclk) ...`` and ``fail
       reset/u_config.soft_pulse: ... matches no crossing``

``reset_pulse3`` did not fire the assertion on release 1.2 in 85 positions of the window. A reset that covers
three edges leaves ``$past(..., 5)`` looking only at cycles inside the reset. The case stays, for the BCLK check and
the restart.

``stop_restart`` had dropped its route write at the second tick after a 300-cycle pause of port 0. With the
third-tick rule that packet would be accepted, so port 0 now cuts the frame after the header and starts a new
frame 300 cycles after the next tick. The packet is dropped at cycle 31,616 without a source loss, and the
time-out stays covered in sign-off's twelve runs.

A review of the mend (one reader who had not written it, working cases through the RTL) found two more faults,
both mended before this run:

- The bound after the 34-bit phase sum made the path to the six phase registers 8.07 ns out of context at the
  slow corner (-0.15 ns), against 6.31 ns in release 1.2. The bound now has a pipeline stage of its own: 2.97 ns
  (+5.17 ns). The pass writes its last result in cyc 907, and the window snapshot proof carries the new stage.
- In test mode the reset is the pin itself, so a reset pulse between two ``clk`` edges was not seen by the
  assertion's edge-sampled history, and a scratch probe (a 2 ns pulse at cycle 1,000) fired the five-cycle check.
  The history now clears asynchronously, and the probe passes. The probe is not in the repository.

It also found that the first BCLK pulse is still short in test mode, where cycle 0 begins at the pin's release
and not at an edge. The Interface note now says that the rule holds outside test mode.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (release 1.2)
     - signoff-12
   * - cells after synthesis, logic cells, registers
     - 47,462, 36,601, 6,568
     - 47,706, 36,938, 6,640
   * - standard cells and area after routing
     - 47,785, 864,233 um²
     - 48,199, 871,727 um²
   * - asrc_core power, typical, ``dense`` from frame 34
     - 42.61 mW (clock 22.73)
     - 43.21 mW (clock 22.96)
   * - setup / hold at asrc_core
     - +0.070 / +0.058 ns
     - +0.375 / +0.073 ns
   * - mutants of 30 (control of 20), asrc_core
     - 28 (15)
     - 28 (16); survivors 19, 25, control 92, 95, 104, 110
   * - mutants, asrc_chip
     - 26 (17)
     - 27 (16); survivors 12, 19, 23, control 92, 95, 105 (new: ``bound_update`` stuck at 1 lets the bound
       stage write the phase of an idle port, which is muted and seeded again before it is read), 110
   * - coverage, lines and branches
     - 99.92%, 99.82%
     - 99.92%, 99.83%; the integral's positive saturation (``ratio_tracker.v`` line 260) is reached only by
       ``read_margin``, which runs in CI and not in sign-off's twelve runs
   * - IR drop, asrc_core
     - 1.74 mV (0.15%)
     - 1.65 mV (0.14%)

The RTL adds 72 registers: ``core_release`` (1), ``soft_pulse`` (6), a second time-out bit (1), the count n in the
tracker's correct and advance stages (12) and the bound stage (52).

Not checked in this run
-----------------------

- ``signoff run --release`` and the hand-off were not run, since sign-off did not pass.
- ``make flat-kit`` (the kit's Liberty 0.1.4): func slow setup -0.033 ns on ``u_config/answer_opcode[1]`` to
  ``answer_crc[15]`` (+0.375 ns with the flow's 0.1.3); func fast +2.391 / +0.026, shift slow +1.256 / +0.214,
  shift fast +7.407 / +0.026 ns. It stays in ``signoff/pending``.
- The six new cases run on the RTL in CI only; sign-off's gate-level runs and mutants use the twelve others.
