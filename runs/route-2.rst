route-2: the answer-path register, receive mux taps and the first ECO round
==========================================================================

The whole flow from synthesis (``make final``) on the RTL with the configuration answer register. New in the
back-end stages: the receive clock muxes' ``clk`` inputs taken off the net during the tree and tapped from a branch
afterwards, clock nets over fanout 8 split, the route stage writing ``6_1_route.odb``, and one ECO round on the
extracted routed database with metal fill on Metal1 to Metal5. A sign-off of ``slack, clocks, electrical,
routing`` followed on the result.

.. image:: route-2.png
   :width: 400

.. code-block:: text

   clock fanout: 10 buffers added
   u_rx_clock0/u_mux: clk input from clknet_3_0_0_clk_regs at 1.656 ns, receive tree 0.734 ns behind the mux input, clk mean 2.638 ns
   detailed route, extracted, before the ECO (5% derate):
     setup slow  WNS   -0.973 ns  TNS     -9.028 ns     12 failing endpoints
   [INFO RSZ-0038] Inserted 36 buffers in 57 nets.
   [INFO RSZ-0032] Inserted 30 hold buffers.
   detailed route, extracted (5% derate):
     setup slow  WNS    0.151 ns  TNS      0.000 ns      0 failing endpoints
     hold  fast  WNS    0.053 ns  TNS      0.000 ns      0 failing endpoints
   [WARNING STA-1652] .../6_final.spef line 2348372, pin clknet_0_rx_clock_1__split_4:10 not found.
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.43119 ns (at least 0), u_config/pending_argument[4]$_DFFE_PN0P_/Q to u_config/irq$_DFF_PN0_/D; 9 of 15573 endpoints miss
           fail port_buffers: 36 ports meet logic with no buffer or pad between: rst_n, rx0_fsync, rx0_sdin, ...
   PASS  routing      6 of 6 items passed

.. list-table::
   :header-rows: 1

   * - figure (slow corner setup)
     - route-1 (sign-off)
     - route-2 (flow)
     - route-2 (sign-off)
   * - setup WNS (ns)
     - -1.411
     - +0.151
     - -0.431
   * - hold WNS, func fast / shift fast (ns)
     - met / -0.091
     - +0.053 / -
     - +0.049 / +0.008
   * - shift port skew (ns, at most 1.2)
     - 1.779
     - -
     - 0.357
   * - clock fanout over 8
     - 2
     - -
     - 0
   * - slew / load pins over
     - 37 / 3
     - -
     - 13 / 4

The answer-path register removed the -1.41 ns path. The receive registers now arrive within 0.36 ns of clk's mean
in shift mode, so shift-mode port skew and hold pass, and no clock pin drives more than 8 loads.

Three faults showed up.

* The split clock nets and their buffers shared one name, so SPEF nodes such as ``NET:10`` were read as pins of
  the buffer, and parts of those nets' parasitics were dropped (STA-1652). The buffers now get their own names.
* The flow's extraction and sign-off's are the same file, but sign-off times the slow corner with maximum RC: on
  31 nets of its worst setup paths the wire capacitance was 1.12 to 1.17 times the flow's. The path that sign-off
  misses by 0.431 ns met by 0.151 ns in the flow. Its nand3_1 drives 0.19 pF with 2.5 ns of slew, a net that the
  global-route repair had passed. The ECO stage now runs twice, each round on an extraction of its own with 1.17
  times the capacitance at the slow corner, and the route stage repairs slew and load with 20% margins.
* No signal port had a buffer of its own (36 ports), which route-1 had also missed in its electrical check. The
  placement stage now runs ``buffer_ports`` on inputs and outputs.

Not run on route-2: the rest of sign-off (DRC, LVS, IR, power and the function checks); the next run, route-3,
carries all three fixes.
