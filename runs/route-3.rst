route-3: port buffers, named clock splits and two ECO rounds at maximum RC
=========================================================================

The whole flow again (``make final``) with the three fixes that route-2 called for: ``buffer_ports`` at placement
(19 input and 24 output buffers), clock fanout buffers named apart from their nets, route-stage repair with 20%
slew and load margins, and two ECO rounds, each judged on an extraction of its own with 1.17 times the
capacitance at the slow corner (``flow/6_extract.tcl``). This is the database of sign-off run signoff-2.

.. image:: route-3.png
   :width: 400

.. code-block:: text

   [INFO RSZ-0027] Inserted 19 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 24 sg13g2_buf_1 output buffers.
   global route, after repair (5% derate):
     setup slow  WNS   -0.050 ns  TNS     -0.348 ns     22 failing endpoints
   detailed route: 0 DRC violations, 0 nets over the antenna limit
   6_1_route, extracted, before the ECO round (5% derate):
     setup slow  WNS   -1.112 ns  TNS    -13.918 ns     27 failing endpoints
   ECO: 68 cells added, 7 resized or moved, 141 nets routed again
   6_2_eco, extracted, before the ECO round (5% derate):
     setup slow  WNS    0.014 ns  TNS      0.000 ns      0 failing endpoints
   ECO: 3 cells added, 1 resized or moved, 7 nets routed again
   detailed route, extracted (5% derate):
     setup slow  WNS   -0.051 ns  TNS     -0.185 ns      9 failing endpoints
     hold  fast  WNS    0.050 ns  TNS      0.000 ns      0 failing endpoints

.. list-table::
   :header-rows: 1

   * - figure (slow corner at maximum RC, hold at both corners)
     - after the tree
     - global route, repaired
     - routed
     - ECO round 1
     - ECO round 2
   * - setup WNS (ns)
     - -0.053
     - -0.050
     - -1.112
     - +0.014
     - -0.051
   * - hold WNS slow / fast (ns)
     - +0.104 / +0.050
     - +0.158 / +0.050
     - +0.024 / +0.001
     - +0.139 / +0.050
     - +0.139 / +0.050
   * - cells, area (um2)
     - 55,004, 962,635
     - 55,730, 969,334
     -
     - 55,815, 970,212
     - 55,819, 970,241

Figures before the tree and at global route use the flow's nominal estimates; the routed columns use the 1.17x
extraction. The first round repaired 100 nets for slew and load (38 buffers, 5 resized) and added 30 hold buffers.
The second round found 14 slews and 63 loads over its 20% margins but changed only 3 cells, so 1 slew (an SRAM
``A_DIN`` pin, 0.61 ns against 0.60) and 7 loads (0.31 pF against 0.30) stay over in the flow's report at 1.17x.
The remaining setup misses, -0.051 ns at most, run from the init sequencer's count to bank 3's mask registers.

Routing stayed on Metal2 to Metal5 with no overflow and no router violations after each round. Sign-off's view of
this database is in signoff-2.
