signoff-4: make signoff from a clean checkout of 700ac89
========================================================

``make signoff`` in a fresh clone of commit 700ac89 with an empty build folder, run once end to end at 8 threads
(2026-12-21 21:20:59 to 2026-12-22 01:34:26 UTC, 4 h 13 min). It is the first such run after the closure work:
gated scan outputs, three ECO rounds at the sign-off corner, register clock pins over 150 ps buffered, antenna data
in the partition's LEF, cumulative antenna repair, denser fill, the chip's ring joins and the dense-kernel bench.
The lock check was not applicable in the clone, which has no lock folder beside it. ``signoff lock`` in the
working checkout passed (2 of 2 locked files equal).

.. image:: signoff-4.png
   :width: 400

.. image:: chip-signoff-4.png
   :width: 300

Flow
----

.. code-block:: text

   chain 0: 1822 flops ... chain 3: 1823 flops
   global route, after repair:   setup slow WNS 0.031 ns, hold fast WNS 0.045 ns; 0 overflow
   detailed route: 0 DRC violations, 0 nets over the antenna limit
   6_1_route, extracted:          setup slow WNS -0.400 ns (5 endpoints)
     drivers within 10% of their load or slew limit: 11 sized up, 1 nets buffered
     register clock pins over 0.15 ns of slew at the slow corner: 3 given a clock buffer
     ECO: 81 cells added, 16 resized or moved, 185 nets routed again
   6_2_eco, extracted (shift):    hold fast WNS 0.030 ns; ECO: 72 cells added
   6_3_shift, extracted:          setup slow WNS -0.153 ns (3 endpoints); ECO: 4 cells added, 2 resized
   final, extracted:              setup slow WNS 0.165 ns, hold fast WNS 0.080 ns
   55948 standard cells, 961852 um2, utilization 56.8% with the macros
   metal fill, share of the core: Metal1 16.2%, Metal2 24.4%, Metal3 24.9%, Metal4 27.4%, Metal5 38.1%

asrc_core
---------

.. code-block:: text

   PASS  bench        21 of 21 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed, 1155 s
   PASS  drc          3 of 3 items passed, 3005 s
   SIGNOFF PASS asrc_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup slack +0.351 ns and hold slack +0.076 ns over both modes and all corners, 73.17 mW on the dense workload,
1.509 mV (0.13%) of IR drop, 55,948 cells placed. A second run of the same database with ``--release``
(``build/release/asrc_core``, 24 minutes) also ended ``SIGNOFF PASS asrc_core: 29 passed``, goals and the record
comparison included. Mutants are caught exactly at the bar: 26 of 30, and 15 of 20 in control logic.

asrc_chip
---------

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
           fail unlisted/shift: 4 crossings with no [[crossing]] entry: u_core.scan_out[3] (asynchronous) to
           scan_out[3] (clk) ...
   FAIL  constrained  18 of 19 items passed
           fail endpoints/shift: 4 endpoints are unconstrained: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  mutants      1 of 2 items passed, 982 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  slack        24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  antenna      1 of 1 items passed
   PASS  lvs          24 of 24 items passed, 834 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL asrc_chip (not signed off): 26 passed; failed: mutants, crossings, constrained

The chip's DRC, antenna check, IR drop (7.04 mV, 0.59% against its 2% share), status outputs and levels now pass.
Three checks fail.

- In shift, the four ``scan_out`` pins have no arc in the partition's timing views, so the chip sees them as
  unconstrained outputs driven from an asynchronous source. The views were written with the functional
  constraints, whose ``test_mode`` = 0 removes the arcs through the ``scan_out`` gates. The views are now written
  with that constant on every other load of the ``test_mode`` tree (commit 1f09d45). Written so from this run's
  database, they leave only ``scan_out[2]`` unconstrained (a chip run of ``constrained`` and ``crossings`` with
  those views, ``build/vt1``: crossings 5 of 5, constrained 18 of 19). Chain 2 ends on ``u_rx1/word_slot[2]``,
  a receive register, whose arc in a functional view starts at ``rx1_bclk``, a pin that the chip holds in shift.
  The stitcher now ends every chain on its last member that ``clk`` clocks (placement trial ``st`` at 1f09d45:
  chain 2 ends on ``u_rxc5/frame_seen``, placement timing unchanged at -0.549 ns), and the floorplan check fails a
  chain that does not. Applied to this run's placed database, the new check gives ``FAIL chain 2 ends on a flop
  clocked from clk (u_rx1/word_slot[2]...)``.
- The chip's draw of mutants catches 24 of 30. Survivors 11 and 22 change only ``scan_out``, which the RTL holds
  at 0 because the chains exist only in the layout. Survivors 15, 16, 19 and 21 need better tests.

Project checks
--------------

.. code-block:: text

   0 failures                                    (flow/check_floorplan.tcl at 700ac89, placed database)
   chain 0: lag 1821, 1887 bits compared, 0 errors ... chain 3: lag 1822, 1886 bits compared, 0 errors
   SCAN PASS                                     (tests/scan, routed netlist)
   XCHECK PASS after 6012 cycles                 (tests/xprop)
   FLAT func slow setup -0.025 hold 0.092        (tests/flat at 700ac89, kit Liberty 0.1.4)
   FLAT func fast setup 2.304 hold 0.009
   FLAT shift slow setup 0.835 hold 0.144
   FLAT shift fast setup 7.287 hold 0.042
   asrc_core: 631748 segments checked; ... 0 layers over their limit     (tests/em)
   asrc_chip: 77821 segments checked; ... 0 layers over their limit
   ANTENNA PASS                                  (tests/antenna, strict deck on the chip GDS)

The flat check failed on one path inside the partition, ``u_config/answer_index[1]`` to ``answer_crc[13]``,
which asrc_core's sign-off passes. An ``sta`` session of the partition alone with its own constraints and the
same Liberty gives the same -0.025 ns, so the difference lies in the libraries. The flat check read the kit's
standard-cell Liberty (revision 0.1.4), while the flow and sign-off read the copy in the flow's platform
(revision 0.1.3). With the platform's files, as in commit 9960b03's ``tests/flat``, flat timing of this run
passes:

.. code-block:: text

   FLAT func slow setup 0.351 hold 0.132
   FLAT func fast setup 2.315 hold 0.029
   FLAT shift slow setup 0.867 hold 0.170
   FLAT shift fast setup 7.307 hold 0.075

The newer revision's 0.025 ns stays listed in ``signoff/pending`` (``kit_liberty``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3 (route-3)
     - signoff-4
   * - asrc_core verdict
     - OPEN (one load 0.3 fF over)
     - PASS, and PASS with ``--release``
   * - setup / hold slack, asrc_core (ns)
     - +0.137 / +0.015
     - +0.351 / +0.076
   * - power, IR drop VDD, asrc_core
     - 78.07 mW (two-tap workload), 0.2%
     - 73.17 mW (dense workload), 0.13%
   * - IR drop, chip
     - 1.235% (VDD)
     - 0.59%
   * - status outputs at the chip pins
     - -2.425 ns against one period
     - pass against the two-period budget
   * - chip DRC
     - 13 density windows under 25%
     - clean
   * - strict antenna deck, chip GDS
     - 26 markers
     - pass
   * - strap currents over the LEF limit
     - 2 layers at the chip
     - none
   * - flat shift hold, fast corner (ns)
     - -0.013
     - +0.042 (kit Liberty), +0.075 (platform Liberty)
   * - chip verdict
     - OPEN on five checks
     - FAIL on shift ``scan_out`` constraints and crossings, and mutants

Not run on this database: the chip with the new views in full (only the two checks above), ``--release`` at the
chip, and any layout with the new chain ends beyond placement.
