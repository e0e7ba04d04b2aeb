signoff-5: make signoff from a clean checkout of 973bfd4
=========================================================

``make signoff`` in a fresh clone of commit 973bfd4, placed beside the working checkout so that the lock check
applies, with an empty build folder, run once end to end at 8 threads (2026-12-22 03:03:42 to 07:47:02 UTC,
4 h 43 min). Commit 973bfd4 differs from signoff-4's 700ac89 by the views that keep the ``scan_out`` arcs, chains
that end on a ``clk`` flop (1f09d45), flat timing on the platform's Liberty (9960b03), the bench's route sweep and
SRAM access check (cbd6e85), and a pending list without the chip's two shift rows, which a passing check would
have failed as rows with nothing under them. A first clone of 0928007 was started two minutes earlier and stopped
in synthesis for that reason.

``signoff run --release`` then ran on the same databases at both levels, each with its own ``--out``
(``build/release/asrc_core`` and ``build/release/asrc_chip``).

.. image:: signoff-5.png
   :width: 400

.. image:: chip-signoff-5.png
   :width: 300

The chip picture shows a thin diagonal line in its south-west quarter, from (380, 872) um on the west edge of the
partition to (626, 380) um on its south edge. It is the orientation mark that OpenROAD's viewer draws in the lower
left corner of every instance outline, here the outline of ``u_core`` (R0 at (380.16, 380.10) um), whose size
makes the mark 549 um long. It is not a shape of the layout: it stays with every net and layer hidden and goes with
the macro outlines, the chip database has no diagonal wire, and the GDS has no diagonal edge longer than 0.17 um
along it. signoff-4's and route-3's pictures show the same line.

Flow
----

.. code-block:: text

   chain 0: 1822 flops ... chain 3: 1823 flops
   global route, after repair:   setup slow WNS 0.073 ns, hold fast WNS -0.045 ns (1 endpoint); 0 overflow
   detailed route: 0 DRC violations; antenna round 1: 4 nets over the limit, round 2: 0
   6_1_route, extracted:          setup slow WNS -0.360 ns (11 endpoints)
     drivers within 10% of their load or slew limit: 12 sized up, 1 nets buffered
     register clock pins over 0.15 ns of slew at the slow corner: 3 given a clock buffer
     ECO: 79 cells added, 16 resized or moved, 184 nets routed again
   6_2_eco, extracted (shift):    hold fast WNS 0.019 ns; ECO: 64 cells added
   6_3_shift, extracted:          setup slow WNS -0.257 ns (2 endpoints); ECO: 2 cells added, 2 resized
   final, extracted:              setup slow WNS 0.215 ns, hold fast WNS 0.081 ns
   55859 standard cells, 961122 um2, utilization 56.8% with the macros
   metal fill, share of the core: Metal1 16.2%, Metal2 24.4%, Metal3 24.9%, Metal4 27.5%, Metal5 38.2%

asrc_core
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        21 of 21 items passed, 42 s
   PASS  slack        42 of 42 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  power        9 of 9 items passed, 483 s
   PASS  mutants      2 of 2 items passed, 623 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  lvs          11 of 11 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 3579 s
   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   --release:
   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.437 ns (``u_init/count[9]`` to ``u_bank5/sram_address[7]``) and hold slack +0.078 ns (shift, fast
corner) over both modes and all corners, 73.18 mW on the dense workload, 1.57 mV (0.13%) of IR drop on VSS, 99.75%
of lines and 99.41% of branches covered, mutants 27 of 30 and 15 of 20 in control logic (survivors 16, 18, 23, 92,
94, 102, 108 and 110, each in the verification plan with the test that would catch it).

asrc_chip
---------

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 3 s
   PASS  slack        24 of 24 items passed, 16 s
   PASS  constrained  19 of 19 items passed, 84 s
   PASS  ir           2 of 2 items passed, 205 s
   PASS  lvs          24 of 24 items passed, 876 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 2809 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

   --release:
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The four ``scan_out`` pins are now timed in shift: ``constrained`` finds no unconstrained endpoint in either mode
and ``crossings`` no unlisted crossing, so the views with the ``scan_out`` arcs and the chains that end on ``clk``
flops (chain 2 on ``u_rxc5/frame_seen``) did what signoff-4's trial ``vt1`` showed. The transmit outputs keep
+0.216 ns of setup at the pins (``tx0_sdout``, shift, slow corner) and +0.299 ns in functional mode. The chip's IR
drop is 7.04 mV (0.59%) on VSS and 5.46 mV (0.45%) on VDD against its 2% share, with sign-off's 99.23 mW for the chip.
Mutants are caught exactly at the bar, 26 of 30 (86.7% against 85%) and 16 of 20 in control logic. The survivors are
11 and 22 (``scan_out`` is a constant 0 in the RTL), 15 (port 5's depth gate clocked on the falling edge), 16
(port 5's test-mode clock path), and 92, 94, 108 and 111 among the control draw.

Project checks
--------------

.. code-block:: text

   0 failures                                    (flow/check_floorplan.tcl, placed database)
   pass  chain 2 ends on a flop clocked from clk (u_rxc5/frame_seen$_DFF_PN0_)
   chain 0: lag 1821, 1887 bits compared, 0 errors ... chain 3: lag 1822, 1886 bits compared, 0 errors
   SCAN PASS                                     (tests/scan, routed netlist)
   XCHECK PASS after 6012 cycles                 (tests/xprop)

The flat timing check (``tests/flat``, both routed netlists with both SPEF files) passed in both modes at both
corners: functional setup +0.437 ns and hold +0.142 ns at the slow corner, +2.301 ns and +0.033 ns at the fast
corner; shift +0.815 ns and +0.228 ns at the slow corner, +7.300 ns and +0.076 ns at the fast corner. The strap
current check found no layer over its DC current limit at either level (631,617 segments in the core, 77,821 in the
chip), and the strict antenna deck passed on the chip's GDS.

Power
-----

signoff-4's 73.17 mW on the dense workload was below signoff-3's 78.07 mW on the two-tap workload, where a dense
kernel should raise the multipliers' activity. We counted the toggles of the sign-off activity run on signoff-4's
database for both workloads, and ran sign-off's power step again in a scratch folder with the two-tap activity
(toggles per bit per core cycle over the whole run, power at the typical corner):

.. list-table::
   :header-rows: 1

   * - figure
     - two-tap workload
     - dense workload
   * - product registers, both lanes
     - 0.018
     - 0.073
   * - accumulator registers, both lanes
     - 0.019
     - 0.067
   * - coefficient SRAM outputs
     - 0.0047
     - 0.136
   * - interpolated coefficient registers
     - 0.029
     - 0.340
   * - power, signoff-4's database
     - 70.52 mW
     - 73.17 mW

The dense kernel is active in every frame of the power window, and it adds 2.66 mW, 2.63 mW of it in the lanes and
the coefficient path. The clock tree and gates take 38.84 mW in both runs. The drop from 78.07 mW therefore comes
from the change of database between route-3 and signoff-4, which is no longer on disk, so it was not split further.
The window covers the whole run from reset, and in 19 frames the depth rule lets at most 18 of the 32 taps multiply
real samples (about 8 on average), so the workload is not the steady dense traffic that its configuration comment
claims. It stays listed in ``signoff/pending`` (``power_workload``). A trial on signoff-4's database with the long
``dense`` case and a window from frame 34, where every port's depth has reached 32 taps, gave 73.89 mW.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (700ac89)
     - signoff-5 (973bfd4)
   * - asrc_core verdict
     - PASS, and PASS with ``--release``
     - PASS, and PASS with ``--release``
   * - setup / hold slack, asrc_core (ns)
     - +0.351 / +0.076
     - +0.437 / +0.078
   * - power, IR drop, asrc_core
     - 73.17 mW, 1.51 mV (0.13%)
     - 73.18 mW, 1.57 mV (0.13%)
   * - standard cells placed
     - 55,948
     - 55,859
   * - chip, ``scan_out`` in shift
     - 4 pins unconstrained, read as asynchronous
     - constrained (19 of 19), crossings 5 of 5
   * - chip mutants
     - 24 of 30
     - 26 of 30
   * - chip verdict
     - FAIL on shift ``scan_out`` constraints and crossings, and mutants
     - PASS, and PASS with ``--release``
   * - wall time
     - 4 h 13 min
     - 4 h 43 min

Not done with this run
----------------------

The hand-off (``make handoff``) was not made from this run's databases: the machine was replaced after the run, and
its build folder went with it. The release is made from the next clean run of the same design files (signoff-6).
The chip picture is not part of ``make signoff``; it was rendered afterwards with ``flow/chip/image.tcl`` on the
run's database. The power window trial named above ran on signoff-4's database only.
