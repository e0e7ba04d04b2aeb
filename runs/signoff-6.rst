signoff-6: make signoff from a clean checkout of 87ae3d7, the release run
=========================================================================

``make signoff`` in a fresh clone of commit 87ae3d7, placed beside the working checkout so that the lock check
applies, with an empty build folder, run once end to end at 8 threads (2026-12-22 14:26:51 to 16:40:19 UTC, 2 h 13
min). Commit 87ae3d7 holds the same design files as signoff-5's 973bfd4: RTL, bench, cases, model, constraints,
flow stages, Makefile and sign-off configurations are equal, and the commits between them changed only the
hand-off scripts (SPEF names, the run named in the manifest), the documents and the project's own rows of the
pending list. The run was made because signoff-5's build folder was lost with the machine before its hand-off.
The machine of this run was faster: signoff-5 took 4 h 43 min.

``signoff run --release`` then ran on the same databases at both levels, each with its own ``--out``
(``build/release/asrc_core`` from 16:17 to 16:32, while the chip's sign-off ran, and ``build/release/asrc_chip`` from
16:44 to 17:07, after the run had ended).

.. image:: signoff-5.png
   :width: 400

.. image:: chip-signoff-5.png
   :width: 300

The pictures are signoff-5's files: this run's core picture (``reports/6_final.png`` of the flow) and its chip
picture (``flow/chip/image.tcl`` on the chip database) are byte for byte equal to them (``cmp``), so they are not
committed twice. The thin diagonal line in the chip picture's south-west quarter is the viewer's orientation mark of
``u_core``'s instance outline, as the signoff-5 record explains.

Every figure of the flow and of both sign-off reports equals signoff-5's, to the last digit that the reports print.

Flow
----

.. code-block:: text

   chain 0: 1822 flops ... chain 3: 1823 flops
   5_cts, after repair:           setup slow WNS 0.117 ns, hold fast WNS 0.033 ns
   5_shift, after repair:         hold fast WNS 0.012 ns
   global route, after repair:    setup slow WNS 0.073 ns, hold fast WNS -0.045 ns (1 endpoint); 0 overflow
   detailed route: 0 DRC violations; antenna round 1: 4 nets over the limit, round 2: 0
   6_1_route, extracted:          setup slow WNS -0.360 ns (11 endpoints), hold fast WNS 0.049 ns
   6_2_eco, extracted (shift):    hold fast WNS 0.019 ns
   6_3_shift, extracted:          setup slow WNS -0.257 ns (2 endpoints), hold fast WNS 0.081 ns
   final, sign-off:               setup +0.437 ns (slow, maximum RC), hold +0.078 ns (shift, fast)
   55859 standard cells, 961122 um2, utilization 56.8% with the macros

asrc_core
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        21 of 21 items passed, 19 s
   PASS  slack        42 of 42 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  power        9 of 9 items passed, 284 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  mutants      2 of 2 items passed, 497 s
   PASS  lvs          11 of 11 items passed, 746 s
   PASS  drc          3 of 3 items passed, 1834 s
   SIGNOFF PASS asrc_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   --release:
   SIGNOFF PASS asrc_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup slack +0.437 ns (``u_init/count[9]`` to ``u_bank5/sram_address[7]``) and hold slack +0.078 ns (shift, fast
corner) over both modes and all corners, 73.18 mW on the dense workload, 1.57 mV (0.13%) of IR drop on VSS and
1.34 mV (0.11%) on VDD, 99.75% of lines (1,199 of 1,202) and 99.41% of branches (505 of 508) covered, mutants 27 of
30 and 15 of 20 in control logic (survivors 16, 18, 23, 92, 94, 102, 108 and 110, each in the verification plan
with the test that would catch it).

asrc_chip
---------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    5 of 5 items passed, 1 s
   PASS  slack        24 of 24 items passed, 6 s
   PASS  constrained  19 of 19 items passed, 6 s
   PASS  ir           2 of 2 items passed, 76 s
   PASS  lvs          24 of 24 items passed, 509 s
   PASS  mutants      2 of 2 items passed, 743 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS asrc_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

   --release:
   SIGNOFF PASS asrc_chip: 31 passed; not applicable: frozen, rebuilt, faults

The four ``scan_out`` pins are timed in shift, the transmit outputs keep +0.216 ns of setup at the pins
(``tx0_sdout``, shift, slow corner) and +0.299 ns in functional mode, the chip's IR drop is 7.04 mV (0.59%) on VSS
and 5.46 mV (0.45%) on VDD against its 2% share, and sign-off gives 99.23 mW for the chip. Sign-off times the chip
with the partition's Liberty views, each written in an OpenROAD session with only its own corner loaded. Mutants
are caught at exactly the bar, 26 of 30 (86.7% against 85%) and 16 of 20 in control logic; the survivors are 11
and 22 (``scan_out`` is a constant 0 in the RTL), 15 (port 5's depth gate clocked on the falling edge) and 16
(port 5's test-mode clock path).

Project checks
--------------

.. code-block:: text

   0 failures                                    (flow/check_floorplan.tcl, placed database;
                                                  utilization at floorplan 52.3%, 7289 of 7289 scan flops)
   pass  chain 2 ends on a flop clocked from clk (u_rxc5/frame_seen$_DFF_PN0_)
   chain 0: lag 1821, 1887 bits compared, 0 errors ... chain 3: lag 1822, 1886 bits compared, 0 errors
   SCAN PASS                                     (tests/scan, routed netlist)
   XCHECK PASS after 6012 cycles                 (tests/xprop)
   FLAT func slow setup 0.437 hold 0.142         (tests/flat, both routed netlists and SPEF files)
   FLAT func fast setup 2.301 hold 0.033
   FLAT shift slow setup 0.815 hold 0.228
   FLAT shift fast setup 7.300 hold 0.076        (FLAT PASS in all four)
   asrc_core: 631617 segments checked ... 0 layers over their limit   (tests/em; Metal1 at 19.3% of its limit)
   asrc_chip:  77821 segments checked ... 0 layers over their limit
   ANTENNA PASS                                  (tests/antenna, strict deck on the chip GDS)

Hand-off
--------

``HANDOFF_RUN=signoff-6 make handoff`` ran with an empty HOME in a clone of commit 19da132 (the commit that
added these records), whose ``build/flow/main`` and ``build/chip`` were links to this run's folders.
It passed its view checks in about a minute. Its manifest, with the checkout paths as they were:

.. code-block:: text

   Samarinda-ASRC hand-off

   checkout   19da132, 0 tracked files modified
   run        signoff-6
   asrc_core  /work/release1/build/flow/main, 6_final.odb of 2026-12-22 15:36
   asrc_chip  /work/release1/build/chip, 4_route.odb of 2026-12-22 15:39

   view                     run          source
   asrc_core.gds            signoff-6    /work/release1/build/flow/main/6_final.gds
   asrc_core.lef            signoff-6    /work/release1/build/flow/main/asrc_core.lef
   asrc_core_slow.lib       signoff-6    /work/release1/build/flow/main/asrc_core_slow.lib
   asrc_core_typ.lib        signoff-6    /work/release1/build/flow/main/asrc_core_typ.lib
   asrc_core_fast.lib       signoff-6    /work/release1/build/flow/main/asrc_core_fast.lib
   asrc_core.v              signoff-6    /work/release1/build/flow/main/6_final.v
   asrc_core.nom_rc.spef    signoff-6    /work/release1/build/flow/main/6_final.spef
   asrc_core.max_rc.spef    signoff-6    /work/release1/build/flow/main/6_final_slow.spef
   asrc_core.func.sdc       checkout     constraints/asrc_core.func.sdc
   asrc_core.shift.sdc      checkout     constraints/asrc_core.shift.sdc
   asrc_chip.gds            signoff-6    /work/release1/build/chip/6_final.gds
   asrc_chip.v              signoff-6    /work/release1/build/chip/4_route.v
   asrc_chip.nom_rc.spef    signoff-6    /work/release1/build/chip/4_route.odb, flow/handoff/chip_extract.tcl
   asrc_chip.max_rc.spef    signoff-6    /work/release1/build/chip/4_route.odb, flow/handoff/chip_extract.tcl
   asrc_chip.func.sdc       checkout     constraints/asrc_chip.func.sdc
   asrc_chip.shift.sdc      checkout     constraints/asrc_chip.shift.sdc
   asrc_chip_pads.csv       signoff-6    doc/pads.rst and /work/release1/build/chip/4_route.odb, flow/handoff/pad_list.tcl
   bank_read_slack.txt      signoff-6    /work/release1/build/flow/main/6_final.odb, flow/handoff/bank_slack.tcl
   integration.rst          checkout     doc/integration.rst
   floorplan.rst            checkout     doc/floorplan.rst

   Sources changed since asrc_core was built (stamp hashes):
     none
   Chip sources newer than its GDS:
     doc/pads.rst
     flow/chip/1_floorplan.tcl
     flow/chip/2_pdn.tcl
     flow/chip/3_place.tcl
     flow/chip/4_route.tcl
     flow/chip/chip.mk
     flow/chip/fill.py
     flow/chip/image.tcl
     flow/chip/netlist.tcl
     flow/chip/pads.tcl
     flow/chip/setup.tcl
     flow/chip/stream.sh
     rtl/asrc_chip.v
     rtl/asrc_core.v
   Tracked files modified in the checkout:
     none

   sha256 (GDS only; the manifest lists every file)
   a9da54f6f15d75229b537b70f8f54b59aa22cbdaf0776c296d4ec2d5ff204103  asrc_chip.gds
   39451b3cb5b03f065e8ba44889a114c4232baf55cbd780258cdc578a031ae2fb  asrc_core.gds

The list "Chip sources newer than its GDS" compares file dates, and every file of a fresh clone is newer than the
run's GDS. Their content is that of 87ae3d7, from which the chip was built: ``git diff 87ae3d7 19da132`` is empty
for ``flow/``, ``rtl/``, ``constraints/``, ``doc/pads.rst`` and the Makefile. A first ``make handoff`` in the run's
own clone (87ae3d7) listed no changed source. Its files are equal to these except the two notes, which at 87ae3d7
still gave signoff-4's views and tables, the ``*DATE`` line of
the chip's two SPEF files and the database path in the first line of ``bank_read_slack.txt``.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (700ac89)
     - signoff-5 (973bfd4)
     - signoff-6 (87ae3d7)
   * - asrc_core verdict
     - PASS, and PASS with ``--release``
     - PASS, and PASS with ``--release``
     - PASS, and PASS with ``--release``
   * - asrc_chip verdict
     - FAIL on shift ``scan_out`` constraints and crossings, and mutants
     - PASS, and PASS with ``--release``
     - PASS, and PASS with ``--release``
   * - setup / hold slack, asrc_core (ns)
     - +0.351 / +0.076
     - +0.437 / +0.078
     - +0.437 / +0.078
   * - power, IR drop, asrc_core
     - 73.17 mW, 1.51 mV (0.13%)
     - 73.18 mW, 1.57 mV (0.13%)
     - 73.18 mW, 1.57 mV (0.13%)
   * - standard cells placed
     - 55,948
     - 55,859
     - 55,859
   * - chip, ``scan_out`` in shift
     - 4 pins unconstrained, read as asynchronous
     - constrained (19 of 19), crossings 5 of 5
     - constrained (19 of 19), crossings 5 of 5
   * - chip output setup, ``tx0_sdout`` (ns)
     - +0.273
     - +0.216 (shift)
     - +0.216 (shift)
   * - chip mutants
     - 24 of 30
     - 26 of 30
     - 26 of 30
   * - hand-off
     - made from an empty HOME
     - not made (build folder lost)
     - made from an empty HOME
   * - wall time
     - 4 h 13 min
     - 4 h 43 min
     - 2 h 13 min, on a faster machine

After the run
-------------

These ran on the run's databases after the tag, and changed nothing in them.

The kit's standard-cell Liberty. The flow and sign-off read the flow platform's standard-cell Liberty (revision
0.1.3); the kit holds revision 0.1.4, with which flat timing of signoff-4 missed setup by 0.025 ns. The project's
flat timing check, with the kit's files read in place of the platform's (a scratch copy of ``tests/flat``), gives on
signoff-6's databases:

.. code-block:: text

   FLAT func slow setup 0.015 hold 0.100     (u_config/answer_index[1] to answer_crc[5])
   FLAT func fast setup 2.290 hold 0.011     (u_rx3/fsync_last to u_rx0/shift[23], scan data input)
   FLAT shift slow setup 0.783 hold 0.205
   FLAT shift fast setup 7.279 hold 0.042    (FLAT PASS in all four)

So the design also meets timing with revision 0.1.4, with 15 ps of setup and 11 ps of hold left, against 437 ps and
33 ps with the platform's files.

The power workload. With the long dense case from frame 34 (commit 60e1ae3), ``signoff run --only power,ir`` of
``asrc_core`` on these databases gives 73.90 mW (73.18 mW in the run) and 1.57 mV (0.13%) of IR drop on VSS. The
same run at the chip does not count the partition's power, which comes from the partition's whole run. The setting
was taken back after run signoff-7 showed that sign-off also takes ``bench_cycles`` from the power workload's run,
which the chip's goal holds to 50,000 cycles (the long dense case has 186,920).

Not done with this run
----------------------

The chip picture is not part of ``make signoff``; it was rendered afterwards with ``flow/chip/image.tcl`` on the
run's database. The power window of the pending row ``power_workload`` was not changed for this run: the release
keeps the configuration that signoff-5 ran.
