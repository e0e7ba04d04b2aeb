power-1: release 1.1 baseline for area and power
=================================================

Release 1.2 sets its area and power targets against release 1.1, so we read the figures of signoff-9 (``make
signoff`` of aec262e) again, split finer than sign-off reports them. No flow stage or sign-off check was run. The
two new targets only read finished databases:

- ``make power-groups`` dumps a layout's cells, register clock pins, clock-carrying pins and clock nets
  (``flow/power_groups.tcl``, with the functional SDC), and ``flow/power_groups.py`` joins that dump with sign-off's
  per-instance power (``power/instances.tsv``) and its ``report.json``.
- ``make cell-counts`` dumps ``2_floorplan.odb`` and ``6_final.odb`` of a flow folder in the same way and counts
  their cells by kind.

The classes follow sign-off's own power script. Registers from ``all_registers`` are sequential, an instance with an
output pin that carries a clock is clock (this wins over sequential), macros are macro, and every other cell is
combinational. Power is the typical corner on the long ``dense`` case from 709,000 ns, as sign-off measured it.
Its activity comes from a run without cell delays, so glitch power is left out, as sign-off's own note says.
Both targets ran at 2 threads on signoff-9's build folder, which is read-only:

.. code-block:: text

   make power-groups POWER_DIR=/var/cache/asrc-signoff9/signoff/asrc_core      (24 s)
   make cell-counts COUNT_RUN=/var/cache/asrc-signoff9/flow/main               (40 s)

``POWER_ODB`` defaults to the sign-off folder's ``layout/final.odb``. With the flow's ``6_final.odb`` in its place the
dump is byte for byte the same (``cmp``), so both name every instance alike. The printouts stand in
``build/power/power_groups.txt`` and ``build/power/cell_counts.txt``, and end in ``POWER GROUPS PASS`` and ``CELL
COUNTS PASS``.

Power by class
--------------

The four sums equal sign-off's figures to within 1e-13 mW, and the total to within 3e-12 mW. The script stops if
any of them differs by more than 0.1 uW, if a row of the power table is unparsed or its parts do not add up to its
total, or if an instance is in the table and not in the database or the reverse.

.. list-table:: asrc_core, signoff-9, typical corner (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - total
     - share
     - report.json
   * - clock
     - 2,694
     - 26.755
     - 12.087
     - 38.845
     - 52.6%
     - 38.845
   * - sequential
     - 7,289
     - 28.649
     - 0.827
     - 29.481
     - 39.9%
     - 29.481
   * - combinational
     - 175,915
     - 1.364
     - 2.692
     - 4.061
     - 5.5%
     - 4.061
   * - macro
     - 8
     - 1.495
     - 0.011
     - 1.509
     - 2.0%
     - 1.509
   * - total
     - 185,906
     - 58.263
     - 15.617
     - 73.896
     - 100%
     - 73.896

Leakage is 0.016 mW in all. The combinational count holds the 130,039 fill cells, at zero power.

Clock-gate groups
-----------------

A group is one ``sg13g2_slgcp_1`` with the buffers and inverters of its subtree down to the register clock pins, and
those registers. The walk follows only nets whose driver carries the group's clock, and stops at register clock
pins, at the next gate's ``CLK`` and at macros. Each clock port gives one more row for its ungated tree. Every clock
cell and every register falls in exactly one group (the script stops otherwise), and the groups add up to the
clock and sequential classes, 68.327 mW. The eight SRAM clock pins hang on the ungated ``clk`` tree, and their power
stays in the macro class.

.. list-table:: Groups by power (mW)
   :header-rows: 1

   * - group
     - gate
     - tree cells
     - tree
     - registers
     - registers' power
     - total
     - share
   * - ``clk``, ungated
     -
     - 1,821
     - 34.301
     - 5,031
     - 24.934
     - 59.235
     - 80.2%
   * - ``u_engine/g_lane[1].u_gate``
     - 0.005
     - 163
     - 1.908
     - 448
     - 1.971
     - 3.884
     - 5.3%
   * - ``u_engine/g_lane[0].u_gate``
     - 0.005
     - 167
     - 1.918
     - 448
     - 1.954
     - 3.877
     - 5.2%
   * - ``rx0_bclk`` to ``rx5_bclk``, ungated (six rows)
     -
     - 30 to 33 each
     - 0.098 to 0.125 each
     - 84 each
     - 0.100 to 0.106 each
     - 0.198 to 0.229 each
     - 1.7% together
   * - the ratio tracker's 31 gates
     - 0.058
     - 321
     - 0.003
     - 858
     - 0.009
     - 0.070
     - 0.1%

Every gate is fed from the ungated ``clk`` tree, and none sits behind another. The tracker's gates are closed
nearly all the time. Each of its 31 groups takes 2 to 3 uW, most of it in the gate's own clock pin.

The ungated ``clk`` tree and its registers take 80.2% of the core's power. Of the tree's 34.301 mW, the 900 leaf
cells that drive register and SRAM clock pins take 21.614 mW. The tree builder adds ``clkload`` cells to balance
loads, whose outputs drive nothing. There are 819 of them in all trees (611 inverters and 208 buffers, 2.638 mW),
615 of them in this one (2.348 mW).

Units
-----

A unit is the first component of the instance name, or the first two under ``u_engine``, which gives the rows of the
per-unit table in the lanes record (:doc:`lanes`) with every instance of a module apart. A name without a slash,
or whose first component does not start with ``u_`` or ``g_`` as the RTL's instance names do, belongs to a cell
that the flow inserted at the top level. The tree builder names a buffer after its net, so
``clkbuf_leaf_15_u_engine/g_lane[0].lane_clk`` holds a slash and still counts there. ABC's numbered gates without a
path (``_12345_``) have a row of their own. It is empty for this hierarchical netlist and would hold the logic
gates of a flat one.

The flow-inserted row holds 3,710 cells and 38.548 mW (52.2%), of which 38.511 mW is clock tree. So each unit's
own clock column is almost empty, and the last column below shares the top-level leaf cells (24.445 mW) out by the
registers that each leaf clocks. It is not part of the unit's total.

.. list-table:: The ten units with most power (mW)
   :header-rows: 1

   * - unit
     - cells
     - clock
     - sequential
     - combinational
     - macro
     - total
     - clock leaves
   * - ``u_tracker``
     - 8,868
     - 0.275
     - 3.796
     - 0.260
     - 0
     - 4.331
     - 3.254
   * - ``u_engine/u_routes``
     - 5,221
     - 0
     - 3.576
     - 0.131
     - 0
     - 3.707
     - 2.787
   * - ``u_engine/u_coef``
     - 2,252
     - 0
     - 2.386
     - 0.314
     - 0.784
     - 3.483
     - 1.903
   * - ``u_config``
     - 3,632
     - 0.010
     - 2.167
     - 0.004
     - 0
     - 2.180
     - 1.745
   * - ``u_engine/g_lane[1].u_lane``
     - 3,836
     - 0
     - 1.332
     - 0.826
     - 0
     - 2.158
     - 0.902
   * - ``u_engine/g_lane[0].u_lane``
     - 3,849
     - 0
     - 1.318
     - 0.813
     - 0
     - 2.131
     - 0.898
   * - ``u_bank_writer``
     - 4,688
     - 0.010
     - 1.798
     - 0.036
     - 0
     - 1.844
     - 1.684
   * - ``u_engine/u_scheduler``
     - 1,511
     - 0
     - 1.433
     - 0.054
     - 0
     - 1.487
     - 1.251
   * - ``u_engine/u_crossbar``
     - 1,821
     - 0
     - 1.008
     - 0.337
     - 0
     - 1.345
     - 0.915
   * - ``u_engine/g_lane[0].u_interp``
     - 1,842
     - 0
     - 0.636
     - 0.403
     - 0
     - 1.039
     - 0.328

Each bank port takes 0.97 to 1.00 mW (0.72 to 0.89 mW of leaves) and each transmit port about 0.35 mW (0.23 to 0.30
mW). In the units that release 1.2 means to gate, the registers and their leaves together take about 6.4 mW in the
route table, 3.9 mW in the configuration unit, 3.5 mW in the bank writer, 9.9 mW in the six bank ports and 3.5 mW
in the six transmit ports.

Cells
-----

.. list-table:: Cells by kind, signoff-9
   :header-rows: 1

   * - cells
     - floorplan, after scan replacement
     - area (um2)
     - routed
     - area (um2)
   * - flip-flops (``sg13g2_sdfrbpq_1``)
     - 7,289
     - 462,881
     - 7,280
     - 462,309
   * - flip-flops (``sg13g2_sdfrbpq_2``)
     - 0
     - 0
     - 9
     - 588
   * - clock gates (``sg13g2_slgcp_1``)
     - 33
     - 1,018
     - 33
     - 1,018
   * - clock buffers
     - 0
     - 0
     - 2,032
     - 88,666
   * - other buffers
     - 0
     - 0
     - 6,623
     - 49,970
   * - clock inverters
     - 6
     - 33
     - 623
     - 4,815
   * - other inverters
     - 4,534
     - 25,735
     - 4,534
     - 25,746
   * - hold delay cells
     - 0
     - 0
     - 1,108
     - 18,093
   * - tie cells
     - 1,358
     - 9,856
     - 1,354
     - 9,827
   * - antenna diodes
     - 0
     - 0
     - 403
     - 2,194
   * - other logic gates
     - 31,860
     - 297,765
     - 31,860
     - 297,895
   * - standard cells
     - 45,080
     - 797,287
     - 55,859
     - 961,122
   * - fill, not counted above
     - 0
     - 0
     - 130,039
     - 1,440,093

Clock buffers and inverters are those whose output carries a clock. All 2,032 clock buffers are ``buf_16`` (1,871)
or ``buf_8`` (161). The partition uses no decoupling, tap or end-cap cell. The eight macros take 1,100,205 um² at
both stages.

The standard-cell area at floorplan comes from ``2_floorplan.odb``, which the floorplan stage writes after
``remove_buffers`` and ``scan_replace``. The stage prints the figure that it sizes the core from, and the script
stops unless the two agree:

.. code-block:: text

   [INFO RSZ-0026] Removed 4215 buffers.
   scan flops: 7322
   cell area 797287 um2, macro area 1100205 um2, core side 1905.12 um
   [INFO IFP-0104] Effective utilization:                0.523

What did not add up
-------------------

The release 1.2 plan (Samarinda-ASRC architecture, Release 1.2: area and power recovery) starts from these
figures:

.. list-table:: Release 1.2 plan against signoff-9's databases
   :header-rows: 1

   * - figure
     - plan
     - read here
   * - standard-cell area at floorplan
     - about 798,000 um², 52.3% of the core
     - 797,287 um², 22.0% of the 3,629,482 um² core. The 52.3% of the floorplan check counts every instance, the eight
       SRAMs included (1,897,493 um²).
   * - flip-flops behind clock gates
     - 2,455
     - 1,754 (858 in the tracker, 448 in each lane). 2,455 is all 1,559 tracker flip-flops and both lanes, but 701
       of the tracker's flip-flops are on the ungated tree.
   * - ABC buffers after synthesis
     - 4,219 of 47,968
     - 4,215 of 47,968 (733,148 um², ``1_synth_summary.txt``), the count that the floorplan removes. 4,219 is
       route-3's figure in the lanes record.
   * - clock tree
     - some 2,000 tree buffers
     - 2,032 clock buffers and 623 clock inverters, and 819 of these 2,655 cells are ``clkload`` dummy loads

Two more findings, neither of which changes a power figure:

- The floorplan stage connects every ``SCE`` pin to ``scan_en``, and ``sg13g2_slgcp_1`` has one. So ``scan flops:
  7322`` counts the 33 clock gates too, and in the routed layout the test enable of all 33 gates comes from
  ``scan_en`` (traced through its buffers to the port), where the RTL connects ``test_mode``. The Interface note
  says that every clock gate is open while ``test_mode`` is high. In the layout that holds only while ``scan_en`` is
  high as well. Functional operation holds both low, so power and functional sign-off are not affected, and the
  gate-level ``test_mode`` run of signoff-9 passed on the routed netlist without seeing the difference.
- ``all_registers -clock rx1_bclk`` returns 168 registers, those of ``u_rx1`` and of ``u_rx5``, and sign-off's
  ``clocks.log`` shows the same 168. Every clock pin of ``u_rx5`` carries only ``rx5_bclk``, and the walk from
  ``rx1_bclk`` finds 84 registers. We did not find the cause. The classes do not use this query.

Failure demonstration
---------------------

Each bad input made the target or the script return non-zero with one line:

.. code-block:: text

   make power-groups POWER_DIR=build/power/cut        instances.tsv cut at 5,000,000 bytes, inside a row
   FAIL  build/power/cut/power/instances.tsv:41167: the parts of u_tracker/_07728_ do not add up to its total

   make power-groups POWER_DIR=build/power/rows       instances.tsv cut after 50,000 lines
   FAIL  135907 instances of build/power/power_groups.dump have no power: ANTENNA_1, ANTENNA_10, ANTENNA_100, ANTENNA_101, ANTENNA_102

   make power-groups POWER_DIR=/var/cache/asrc-signoff9/signoff/asrc_core POWER_ODB=/var/cache/asrc-signoff9/flow/main/5_cts.odb
   FAIL  131029 instances of the power table are not in build/power/power_groups.dump: ANTENNA_1, ANTENNA_10, ANTENNA_100, ANTENNA_101, ANTENNA_102

   make power-groups POWER_DIR=build/power/edited     report.json's clock_power_mw lowered by 0.1
   FAIL  the groups do not add up to sign-off's figures: clock 38.8453 mW against sign-off's 38.7453 mW

   python3 flow/power_groups.py cells build/power/2_floorplan.dump build/power/6_final.dump .../logs/2_floorplan.log
   FAIL  the floorplan database and its log give different areas

   python3 flow/power_groups.py cells build/power/6_final.dump build/power/2_floorplan.dump .../logs/4_place.log
   FAIL  /var/cache/asrc-signoff9/flow/main/logs/4_place.log has no line with the cell and macro areas

   python3 flow/power_groups.py cells build/power/cut.dump ...     the routed dump cut at 3,000,000 bytes
   FAIL  build/power/cut.dump:47175: unparsed line: INSTANCE	u_engine/u_txbuf/_444

Each ``make`` returned 2 and each script run 1. The folders ``build/power/cut``, ``rows`` and ``edited`` hold
sign-off's ``report.json`` and table, cut or edited as stated, and those three runs were given sign-off's
``layout/final.odb`` as ``POWER_ODB``.

Not checked: the unit rules on a flat netlist, since no flat database exists yet. The dump strips backslashes from
names as sign-off's power table does, so a flat netlist with the ``/`` separator gives the same leading components.
