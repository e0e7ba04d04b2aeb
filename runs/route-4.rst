route-4: gated scan outputs, three ECO rounds, loads judged at the sign-off corner
==================================================================================

The whole flow (``make final RUN=r4``) on commit 1dac341: the RTL with a ``scan_out_gate`` per chain, the chain
stitcher joining each chain's last flop to its gate, and ECO rounds for functional mode, shift-mode hold and
functional mode with fill. In the functional rounds every driver within 10% of its load or slew limit at the slow
corner with maximum RC takes the next drive strength or a buffer (``flow/eco_loads.tcl``), because
``repair_design`` in an ECO session judges the nets it changes without wire parasitics and had left route-3 with
one load 0.3 fF over. Hold is repaired to 0.08 ns. The antenna repair and fill of commit 575258c came after this
run and are not in it.

.. image:: route-4.png
   :width: 400

.. code-block:: text

   chain 0: 1822 flops
   ...
   chain 3: 1823 flops
   6_1_route, extracted, before the ECO round (5% derate):
     setup slow  WNS   -0.398 ns  TNS     -1.599 ns      5 failing endpoints
   drivers within 10% of their load or slew limit at the slow corner: 11 sized up, 1 nets buffered
   ECO: 77 cells added, 15 resized or moved, 175 nets routed again
   6_2_eco, extracted, before the ECO round (5% derate):        (shift mode)
     hold  fast  WNS    0.030 ns  TNS      0.000 ns      0 failing endpoints
   ECO: 71 cells added, 0 resized or moved, 142 nets routed again
   6_3_shift, extracted, before the ECO round (5% derate):
     setup slow  WNS   -0.227 ns  TNS     -0.233 ns      2 failing endpoints
   drivers within 10% of their load or slew limit at the slow corner: 2 sized up, 0 nets buffered
   detailed route, extracted (5% derate):
     setup slow  WNS    0.145 ns  TNS      0.000 ns      0 failing endpoints
     hold  fast  WNS    0.081 ns  TNS      0.000 ns      0 failing endpoints

.. list-table::
   :header-rows: 1

   * - figure (slow corner at maximum RC, hold at the fast corner)
     - route-3 (signoff-3)
     - route-4, flow
     - route-4, sign-off (run ``so_r4``)
   * - setup WNS (ns)
     - +0.137
     - +0.145
     - +0.352
   * - hold WNS (ns)
     - +0.015
     - +0.081
     - +0.076
   * - loads and slews over their limits
     - 1 (0.3 fF)
     -
     - 0
   * - clock slew at register pins, typical (ps)
     - under 150
     -
     - 186 (one register)
   * - power (mW), IR drop VDD
     - 78.07 (two-tap workload), 0.2%
     -
     - 73.14 (dense workload), 0.13%
   * - cells, area (um2)
     - 55,819, 970,241
     - 55,929, 961,676
     - 55,929 placed

Sign-off of this database (``signoff run signoff/asrc_core.toml -D run=build/flow/r4``, not recorded) passed
27 checks, DRC, LVS, gatesim with all twelve bench runs on both netlists, slack, electrical and crossings among
them. It failed ``clocks``: the tree left ``u_config/data_second[2]`` on a trunk net of clk, at 186 ps of clock
slew at the typical corner against 150 ps. Route-3 had no such sink, so this is the tree's placement of one
register, not a property of the design. The functional ECO rounds now give every register clock pin above 150 ps
at the slow corner a clock buffer beside it (commit 0a747ba). On this database that finds the register (228 ps at
the slow corner) and two more at 155 and 165 ps. ``electrical`` failed only on the pending row that it no longer
needed, and ``record`` on figures not yet recorded.
