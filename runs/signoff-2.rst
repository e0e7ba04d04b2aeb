signoff-2: sign-off of route-3 and the chip around it
=====================================================

``signoff run signoff/asrc_core.toml --record`` on route-3 at commit ba93ac6, then, with the scan_out crossing
entry, the renewed pending rows and the chip fixes of commit 3da813e, ``signoff run signoff/asrc_core.toml --out
build/signoff_core3`` and ``signoff run signoff/asrc_chip.toml --record`` on the chip built around route-3. The
partition's GDS, netlist and constraints are the same in all three runs.

asrc_core
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 10 s
   PASS  antenna      1 of 1 items passed, 59 s
   OPEN  electrical   17 of 19 items passed, 95 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config/_4026_/Y 300.3 fF (at most 300)
   FAIL  slack        42 of 43 items passed, 100 s
           fail pending/*: nothing fails under the pending row asrc_core:slack: remove the row
   FAIL  crossings    7 of 8 items passed, 116 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_rx3.slot[3] (rx3_bclk) to scan_out[2] (clk)
   PASS  gatesim      14 of 14 items passed, 177 s
   FAIL  clocks       28 of 29 items passed, 181 s
           fail pending/*: nothing fails under the pending row asrc_core:clocks: remove the row
   PASS  power        9 of 9 items passed, 307 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  routing      6 of 6 items passed, 488 s
   PASS  lvs          11 of 11 items passed, 679 s
   PASS  drc          3 of 3 items passed, 1848 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL asrc_core (not signed off): 24 passed; failed: crossings, slack, clocks; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1 (route-1)
     - signoff-2 (route-3)
   * - setup slack, worst mode and corner (ns)
     - -1.411
     - +0.137
   * - hold slack, worst mode and corner (ns)
     - -0.091
     - +0.015
   * - shift-mode port skew (ns, at most 1.2)
     - 1.779
     - within the limit
   * - slew / load / fanout pins over
     - 37 / 3 / 2
     - 0 / 1 / 0
   * - ports without a buffer
     - 36
     - 0
   * - power (mW), IR drop
     - 78.9, 0.19%
     - 78.07, 0.2%
   * - DRC, LVS
     - clean, clean
     - clean (with metal fill), clean

Slack and clocks failed only on pending rows that no longer had a miss under them; the rows were removed. The one
crossing is a scan chain that ends on a receive register: ``scan_out`` carries data only in shift mode, and the
entry that lists it passes a rerun of ``crossings``. The one load is 0.3 fF over its limit; the flow's own report,
at 1.17 times the capacitance, lists it with six more at 0.31 pF that sign-off's maximum RC puts under 300 fF.

asrc_chip
---------

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 22 s
   PASS  crossings    6 of 6 items passed, 24 s
   OPEN  slack        23 of 24 items passed, 36 s
   PASS  electrical   19 of 19 items passed, 36 s
   PASS  power        9 of 9 items passed, 82 s
           note: each asrc_core counts with the 78.07 mW of its own run
   FAIL  ir           1 of 2 items passed, 87 s
           fail drop/VDD: 1.2354 % (at most 1), 14.8 mV at u_core (1369, 1362.9)
   PASS  routing      6 of 6 items passed, 91 s
   PASS  lvs          24 of 24 items passed, 452 s

* With the partition's power in its analysis, the chip's VDD drop is 1.235% against its share of 1%. The analysis
  places the partition's 78.07 mW at one point at its centre. The ring is already 6 mV below the pads next to
  them and 13 mV at the middle of the east and west sides, which have no core supply pads, so most of the drop
  lies in the path from the four VDD pads along the ring and the east-west TopMetal2 straps. VSS passes.
* Slack misses only the status outputs' own one-period budget (up to -2.425 ns at the slow corner). The transmit
  outputs meet the specification's window at the pins at every corner.
* The top-level pad pins now lie on Metal5 inside the bond pads, and the exit metal on Metal2 to Metal5, so the
  routing check passes. ``check_antennas`` still finds no antenna data at the chip level (``tool:`` row).
* LVS of the chip passes now that the partition's own DRC and LVS pass on the same GDS.
