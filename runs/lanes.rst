lanes: cell counts at two and three lanes, and in the flow
==========================================================

The requirements let trial synthesis settle on two or three MAC lanes, and the choice is the count nearest 30,000
cells. Both were synthesized with the same plain Yosys script (``synth -flatten``, ``dfflibmap`` and ``abc -D 8138``
against the slow standard-cell library, SRAMs as Liberty black boxes), from the RTL of this record's first commit,
with ``LANES`` set to 3 in a build-folder copy of ``asrc_core.v`` for the second row.

.. list-table::
   :header-rows: 1

   * - lanes
     - standard cells
     - cell area (um2)
   * - 2
     - 31,159
     - 581,330
   * - 3
     - 36,931
     - 665,694

This record first gave Yosys's own totals, 31,280 and 37,055. Those also count the eight SRAMs and 113 (116 at three
lanes) ``$scopeinfo`` entries, which only keep the names of flattened instances.

Two lanes are nearest 30,000, and stay. The three-lane build elaborates but is not a correct design, because the RTL
does not implement the coefficient rotation that the four groups spanning two ports need. Its count stands only for
the added lane, interpolator and crossbar output.

Flow synthesis against plain Yosys
----------------------------------

The flow synthesizes 47,968 standard cells at two lanes (route-3, ``make synth``, ``reports/1_synth_stat.txt``),
16,809 more than the plain flat count of the same RTL. Place-4 had 47,897, before the configuration answer register.
We took the difference apart in steps, each a full synthesis of route-3's RTL (commit 3d53dd6) in
``build/h2`` that changes one thing against the row above:

- The plain rows come from ``flow/plain_synth.tcl``, which is the script above without the lane parameter, with
  ``PLAIN_FLATTEN`` set to 1 or 0.
- The other rows are the flow's own synthesis (ORFS ``synth`` with ``flow/config.mk``, 4 threads) with one variable
  changed on the command line. For the two rows with the plain mapping, ``SCRIPTS_DIR`` points to a copy of the ORFS
  scripts whose ``abc_area.script`` holds the plain script's ABC commands (``strash``, ``&fraig -x``, ``scorr``,
  ``dc2``, ``&dch -f``, ``&nf -D 8138``). For the ripple row, ``SYNTH_OPERATIONS_ARGS`` names an empty techmap file
  in place of ``lcu_kogge_stone.v``. For ``orfs_nobuf`` the copy of ``abc_area.script`` lacks only ``buffer -c``.
- ``orfs_flow`` changes nothing, and its report gives the same per-module counts as route-3's.

Every run took 20 to 45 s (73 s for the speed script). Areas are standard cells only, from ``flow/synth_summary.py``.
Buffers are every ``sg13g2_buf_*``, and "other" includes the 33 clock gates.

.. list-table:: From plain flat Yosys to the flow, one change per row
   :header-rows: 1

   * - run
     - change
     - cells
     - flip-flops
     - buffers
     - inverters
     - ties
     - other
     - area (um2)
   * - ``plain_flat_run``
     - plain script, flat
     - 31,159
     - 6,568
     - 0
     - 1,580
     - 0
     - 23,011
     - 581,330
   * - ``plain_hier_run``
     - every module kept
     - 34,084
     - 7,289
     - 0
     - 2,810
     - 0
     - 23,985
     - 645,796
   * - ``orfs_nf_ripple``
     - flow synthesis, plain ABC commands, ripple adders
     - 34,964
     - 7,289
     - 991
     - 2,712
     - 31
     - 23,941
     - 653,402
   * - ``orfs_nf``
     - Kogge-Stone carry map
     - 35,489
     - 7,289
     - 991
     - 2,674
     - 31
     - 24,504
     - 656,738
   * - ``orfs_nobuf``
     - ABC area script without ``buffer -c``
     - 44,740
     - 7,289
     - 991
     - 4,540
     - 31
     - 31,889
     - 684,382
   * - ``orfs_flow``
     - ``buffer -c``, which is the flow as set up
     - 47,968
     - 7,289
     - 4,219
     - 4,540
     - 31
     - 31,889
     - 733,133

The 16,809 cells split as follows:

- ABC's area script maps to 9,251 more cells than the plain commands, for 27,644 um² (4%) more area
  (``orfs_nobuf`` against ``orfs_nf``). Its ``map`` builds multiplexers from NAND and OAI gates (466 ``mux2`` and no
  ``mux4``, against 2,363 and 363), and needs 1,866 more inverters. The route table (96 entries of 7 bits, two read
  ports) shows it best, with 364 ``mux2`` and 201 ``mux4`` under the plain commands and no multiplexer but 1,250
  ``nand2``, 392 ``nand3`` and 826 ``o21ai`` under the area script.
- ABC's ``buffer -c`` adds 3,228 buffers (1,398 ``sg13g2_buf_1``, the others ``buf_2`` to ``buf_16``).
- Keeping every module costs 2,925 cells, namely 721 flip-flops, 1,230 inverters and 974 other gates. A flop that no
  other module reads, that holds a constant or that copies another flop can only go when both sides are in one
  module. The table below counts the flops of the flat netlist by the ``src`` attribute that each flop keeps.
- The flow's own steps add 991 buffers (``insbuf`` on module outputs that are wired to an input, to another output
  or to a constant) and 31 tie cells (``hilomap -singleton``, one per module and polarity). The rest of its script
  comes out 142 cells smaller.
- The Kogge-Stone carry map adds 525 cells here, and 884 under the area script (run ``orfs_hier_ripple`` below).

.. list-table:: Flip-flops removed by flattening (plain runs)
   :header-rows: 1

   * - module
     - instances
     - flip-flops, modules kept
     - flip-flops, flat
   * - ``bank_port``
     - 6
     - 1,140
     - 510
   * - ``rx_port``
     - 6
     - 480
     - 440
   * - ``read_crossbar``
     - 1
     - 176
     - 141
   * - ``mac_lane``
     - 2
     - 660
     - 652
   * - ``txbuf_port``
     - 1
     - 117
     - 109

Most of them are the bank ports' first stage. ``bank_writer`` sends each bank a 64-bit word that holds one 24-bit
sample twice between zero bytes, and a 64-bit mask that takes one of two values. So 102 of the 190 flops in each
port hold a constant or a copy, and 3 more form ``read_done``, which only the read-latency assertion reads. The same
bus gives ``bank_writer`` 612 of its 1,045 buffers (pass-through wires for the repeated and zero bits) and 96 of the
tie loads. In the receive ports the low 8 bits of the slot word are read only for port 0, whose slot 15 carries the
configuration packets. ``rx_crossing`` passes every word and slot bit straight through, hence its 216 buffers.

Neither synthesis retimes (``SYNTH_RETIME_MODULES`` is unset, and ABC sees no flip-flops), and both keep the 33
``sg13g2_slgcp_1`` that the RTL instantiates. ``DONT_USE_CELLS`` and the platform's list name only cells that
neither mapping picks.

Per unit
~~~~~~~~

Each count is a unit's cells per instance times its instances, for the plain hierarchical run
(``plain_hier_run``) and the flow (route-3). The flip-flops are the same in both. The table is the output of these commands:

.. code-block:: text

   VERILOG_FILES="$(python3 -c 'import json; print(" ".join(json.load(open("designs/asrc_core.json"))["files"]))')" \
     PLAIN_FLATTEN=0 PLAIN_OUT=build/h2/plain_hier_run yosys -c flow/plain_synth.tcl
   python3 flow/unit_cells.py build/h2/plain_hier_run/stat.txt build/flow/main/reports/1_synth_stat.txt

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - flip-flops
     - plain Yosys, hierarchical
     - flow
     - flow buffers
     - flow inverters
     - difference
   * - ratio_tracker
     - 1
     - 1,559
     - 6,425
     - 8,438
     - 618
     - 805
     - +2,013
   * - bank_writer
     - 1
     - 434
     - 2,583
     - 5,117
     - 1,045
     - 303
     - +2,534
   * - config_unit
     - 1
     - 403
     - 2,519
     - 3,519
     - 311
     - 270
     - +1,000
   * - rx_port
     - 6
     - 504
     - 960
     - 1,614
     - 96
     - 36
     - +654
   * - rx_crossing
     - 6
     - 78
     - 198
     - 444
     - 216
     - 12
     - +246
   * - reset_sync
     - 1
     - 2
     - 3
     - 7
     - 0
     - 1
     - +4
   * - clock_mux
     - 6
     - 0
     - 6
     - 6
     - 0
     - 0
     - +0
   * - asrc_core own cells
     -
     - 0
     - 0
     - 5
     - 4
     - 0
     - +5
   * - engine / mac_lane
     - 2
     - 660
     - 6,212
     - 7,534
     - 420
     - 792
     - +1,322
   * - engine / route_table
     - 1
     - 672
     - 3,082
     - 4,990
     - 527
     - 365
     - +1,908
   * - engine / bank_port
     - 6
     - 1,140
     - 3,570
     - 4,146
     - 246
     - 642
     - +576
   * - engine / coef_interp
     - 2
     - 236
     - 2,812
     - 3,690
     - 142
     - 446
     - +878
   * - engine / tx_port
     - 6
     - 402
     - 1,440
     - 2,328
     - 138
     - 396
     - +888
   * - engine / coef_reader
     - 1
     - 427
     - 1,374
     - 1,857
     - 137
     - 150
     - +483
   * - engine / read_crossbar
     - 1
     - 176
     - 894
     - 1,573
     - 129
     - 10
     - +679
   * - engine / read_scheduler
     - 1
     - 304
     - 1,000
     - 1,308
     - 83
     - 117
     - +308
   * - engine / frame_timer
     - 1
     - 96
     - 385
     - 497
     - 10
     - 61
     - +112
   * - engine / txbuf_port
     - 1
     - 117
     - 338
     - 449
     - 20
     - 84
     - +111
   * - engine / result_writer
     - 1
     - 69
     - 217
     - 320
     - 25
     - 41
     - +103
   * - engine / init_sequencer
     - 1
     - 10
     - 64
     - 124
     - 52
     - 9
     - +60
   * - engine / clock_gate
     - 2
     - 0
     - 2
     - 2
     - 0
     - 0
     - +0
   * - total
     -
     - 7,289
     - 34,084
     - 47,968
     - 4,219
     - 4,540
     - +13,884

The units that grow most are ``bank_writer`` (+2,534), the ratio tracker (+2,013), the route table (+1,908), the two
MAC lanes (+1,322) and the configuration unit (+1,000). Apart from the buffers, most of each unit's growth is ABC's
mapping (``orfs_nobuf`` against ``orfs_nf``, per unit). Only ``rx_crossing`` and ``init_sequencer`` grow mainly by
pass-through buffers. ``unit_cells.py`` stops on a report that it cannot read in full, and was seen to fail on a flat
report, on a report cut short and on one with an edited count.

After synthesis
~~~~~~~~~~~~~~~

The project's floorplan stage does the work of ORFS's ``REMOVE_ABC_BUFFERS``. ``flow/2_floorplan.tcl`` first gives
every tied pin its own tie cell and then removes every buffer that synthesis made, the pass-through ones included
(route-3, ``logs/2_floorplan.log`` and ``logs/4_place.log``):

.. code-block:: text

   [INFO RSZ-0042] Inserted 1238 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 120 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 4219 buffers.
   [INFO GPL-0007] Movable instances:               45076
   [INFO RSZ-0038] Inserted 5932 buffers in 1081 nets.

Placement starts from 45,076 cells. Its first ``repair_design`` adds the 5,932 buffers above, ``buffer_ports`` adds
43 and the clock tree 2,023. Of the 1,354 tie cells in the routed partition, 1,175 drive SRAM pins (the BIST inputs,
``A_DLY`` and the write masks of the coefficient and transmit memories, which are held at ones) and 179 drive
gates. Counted by master in route-3's ``6_final.odb``, the partition holds:

.. list-table:: Routed partition, route-3
   :header-rows: 1

   * - cells
     - count
     - area (um2)
   * - scan flip-flops (``sg13g2_sdfrbpq_1`` and ``_2``)
     - 7,289
     - 462,912
   * - gates, inverters and clock gates
     - 37,025
     - 329,281
   * - buffers
     - 8,973
     - 153,623
   * - hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 752
     - 12,280
   * - tie cells
     - 1,354
     - 9,827
   * - antenna diodes
     - 426
     - 2,319
   * - total
     - 55,819
     - 970,241

Settings
~~~~~~~~

We changed no synthesis setting. These runs change one variable against ``orfs_flow``:

.. list-table:: One setting changed (full synthesis each)
   :header-rows: 1

   * - run
     - setting
     - cells
     - flip-flops
     - buffers
     - area (um2)
     - cells without buffers
     - their area (um2)
   * - ``orfs_flow``
     - as set up
     - 47,968
     - 7,289
     - 4,219
     - 733,133
     - 43,749
     - 681,759
   * - ``orfs_noinsbuf``
     - ``SYNTH_INSBUF=0``
     - 46,977
     - 7,289
     - 3,228
     - 725,941
     - 43,749
     - 681,759
   * - ``orfs_hier_ripple``
     - no Kogge-Stone map
     - 47,084
     - 7,289
     - 4,198
     - 721,378
     - 42,886
     - 674,872
   * - ``orfs_opthier``
     - ``SYNTH_OPT_HIER=1``
     - 47,135
     - 7,015
     - 4,477
     - 711,432
     - 42,658
     - 660,773
   * - ``orfs_speed``
     - ``ABC_AREA=0``
     - 43,724
     - 7,289
     - 5,773
     - 758,040
     - 37,951
     - 696,975
   * - ``orfs_flat``
     - ``SYNTH_HIERARCHICAL=0``
     - 46,907
     - 6,568
     - 10,565
     - 682,302
     - 36,342
     - 594,626

- ``ABC_AREA=1`` stays. The speed script gives fewer cells but 15,216 um² more area once the buffers go. The plain
  ABC commands map to 27,644 um² less than the area script (``orfs_nf`` against ``orfs_nobuf``), but ORFS has no
  setting for them.
- A flat synthesis removes the 721 flip-flops and 87,133 um² (13%) of the cells without buffers. ABC then names its
  gates by number, though, and the floorplan finds each SRAM's unit by its instance path.
- ``SYNTH_OPT_HIER=1`` keeps the modules and carries constants across them. It removes 274 flip-flops and 20,986 um²
  (3%) of the cells without buffers.
- The largest single cause that is not a setting is the 64-bit bank write bus (630 flip-flops, 612 buffers before the
  floorplan and 96 tie cells). It is in the frozen RTL.

The cell count is a poor measure of this design's size. ABC's area script gives 26% more cells than the plain
mapping for 4% more area, and the core is sized from area. None of the variants went past synthesis, so their timing
is unknown. The three-lane row was not run again, and the flat runs give per-module counts only for flip-flops,
because ABC's gates keep no source attribute.
