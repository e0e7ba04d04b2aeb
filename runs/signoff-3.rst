signoff-3: final sign-off of route-3 and the chip with filled rows
==================================================================

Both levels at commit 0c48a87: ``signoff run signoff/asrc_core.toml --out build/signoff_core_final`` on route-3,
and ``signoff run signoff/asrc_chip.toml --record`` on the chip rebuilt with plain fill in its rows. The
partition's layout is the one of signoff-2; the chip differs from signoff-2 only by the fill cells.

asrc_core
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed
   OPEN  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_config/_4026_/Y 300.3 fF (at most 300)
   PASS  slack, clocks, crossings, gatesim, coverage, mutants, equiv, power, ir, routing, antenna
   PASS  lvs          11 of 11 items passed, 726 s
   PASS  drc          3 of 3 items passed, 2002 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN asrc_core (not signed off): 28 passed; open: electrical

Setup slack +0.137 ns and hold slack +0.015 ns over both modes and all corners, 78.07 mW, 0.2% IR drop. The one
load 0.3 fF over its limit is the only open item.

asrc_chip
---------

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 2 s
   PASS  electrical   13 s
   OPEN  slack        43 s
   PASS  power        59 s
   OPEN  ir           104 s
           fail drop/VDD: 1.2354 % (at most 1), 14.8 mV at u_core (1369, 1362.9)
   PASS  routing      6 of 6 items passed, 106 s
   PASS  lvs          24 of 24 items passed, 532 s
   OPEN  drc          3 of 7 items passed, 1404 s
           fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
           fail rule/M2Fil.h: 5 of ...   fail rule/M3Fil.h: 4 of ...   fail rule/M4Fil.h: 3 of ...
   OPEN  levels       0 of 1 items passed
   SIGNOFF OPEN asrc_chip (not signed off): 25 passed; open: antenna, ir, drc, slack, levels

The plain fill in the chip's rows removed the six NW.b markers of signoff-2; the chip's DRC now misses only the
density windows over the partition. Everything that stays open is listed in ``signoff/pending`` with its figure.

Project checks on the same databases:

.. code-block:: text

   SCAN PASS                      (tests/scan on route-3's routed netlist, 1,886 to 1,887 bits a chain)
   XCHECK PASS after 6012 cycles  (tests/xprop)
   FLAT func slow setup -1.776 hold 0.102
   FLAT func fast setup 2.284 hold 0.004
   FLAT shift slow setup 0.717 hold 0.088
   FLAT shift fast setup 7.212 hold -0.013
   asrc_core: 640777 segments checked; 0 layers over their limit      (tests/em)
   asrc_chip: 148296 segments checked; 2 layers over their limit      (tests/em)
   ANTENNA FAIL: 26 markers                                           (tests/antenna, chip GDS of signoff-2)

* Flat func setup misses only on the status and scan outputs' one-period budget (scan_out -1.776 ns, lock
  -0.960 ns, irq -0.914 ns); every path inside the partition meets. Flat shift hold misses by 13 ps at the fast
  corner on receive registers into clk registers, which test mode makes synchronous; the partition alone passes
  it by 8 ps.
* The chip's current file has Metal4 and Metal5 over their limit (118% and 178%) only in the 0.62 um landings of
  the via stacks that join the channel rails to the TopMetal1 ring at its south-west corner, where the analysis
  routes current across the 20 um ring through them.
* The strict antenna deck marks three gates inside the partition, at cumulative ratios 201.4, 203.7 and 261.4.
