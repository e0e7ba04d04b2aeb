Floorplan
=========

``asrc_core`` is a square partition with its eight SRAMs in four rows of two.
Each row is pushed against the core's west and east edges, so a gap stays in
the middle of every row. The centre band between the two inner rows holds the
read scheduler, crossbar and lanes, with the receive logic at its west end and
the transmit logic at its east end. The stages that build it are
``flow/2_floorplan.tcl``, ``flow/3_pdn.tcl`` and ``flow/4_place.tcl``, run by
``make floorplan``, ``make pdn`` and ``make place``. Every size below is
derived by those scripts from the netlist and the macros' LEF, so the figures
change with the RTL. The figures quoted here come from run place-4 of the run
records (``make place``, build folder ``build/flow/main``) unless a table says
otherwise.

Core size
---------

The core is sized after ABC's buffers are removed and every flip-flop is
replaced by its scan version, so that the starting utilization counts the cells
that will be placed. The side is rounded to a multiple of 30.24 um, which is a
whole number of sites (0.48 um) and of rows (3.78 um), so the core is exactly
square.

.. list-table:: Core size, release 1.2 (run signoff-10) against release 1.1 (place-4, signoff-9)
   :header-rows: 1

   * - quantity
     - release 1.2
     - release 1.1
   * - standard cells after scan replacement
     - 702,621 um²
     - 793,853 um² (797,287 um² in signoff-9)
   * - macros (7 x 784.48 x 191.34, 1 x 416.64 x 118.78)
     - 1,100,205 um²
     - 1,100,205 um²
   * - target utilization
     - 53%
     - 53%
   * - side, sqrt((cells + macros) / 0.53) rounded to 30.24 um
     - sqrt(1,802,826 / 0.53) = 1,844.3, so 1,844.64 um
     - sqrt(1,894,058 / 0.53) = 1,890.4, so 1,905.12 um
   * - utilization at floorplan
     - 53.0%
     - 52.2% (52.3% in signoff-9)
   * - core margin on each side
     - 30.24 um
     - 30.24 um
   * - partition (die) side
     - 1,905.12 um
     - 1,965.60 um

Release 1.2 synthesizes the partition flat and narrows the bank write bus,
which takes 11.9% off the cell area at floorplan (the specification, section
Sizes). With the chip's 60 um channel, 180 um pads and 140 um for bond pads
and seal ring, the die becomes 2,665.12 um a side (2,725.60 um in release
1.1). The first placement (place-1) had 226,000 um² more in the ratio
trackers, which computed all six ports in one cycle, and a core of 1,935.36
um.

Macro rows
----------

The SRAMs keep R0 or MX, because their VDD!, VDDARRAY! and VSS! pins run
upright on Metal4 and only horizontal Metal5 straps can reach them. Their
signal pins are all on the bottom edge in R0, so R0 faces them south and MX
faces them north. The scripts find the macros by master and tell them apart by
the unit above them (``u_bank0`` to ``u_bank5``, ``u_coef``, ``u_txbuf``).
OpenROAD stores the flat netlist's names with every ``/`` escaped
(``u_engine\/u_bank0\/u_sram\/u_macro``), so the scripts compare names with the
escapes removed. Every query by name stops its stage when it finds nothing or
fewer objects than the design holds (eight macros, one clock mux per receive
port).

.. list-table:: Rows of run signoff-10 (``MACRO_ROWS=proposal``), north to south
   :header-rows: 1

   * - row
     - west
     - east
     - orientation
     - pins face
     - lower edge (um)
   * - north edge
     - bank 0
     - bank 1
     - R0
     - the north channel
     - 1,683.36
   * - north inner
     - bank 2
     - bank 3
     - R0
     - the centre band
     - 1,409.10
   * - south inner
     - bank 4
     - bank 5
     - MX
     - the centre band
     - 383.88
   * - south edge
     - coefficient table
     - transmit buffer
     - MX
     - the south channel
     - 30.24

A shorter macro keeps its pin edge on the band side of its row (the transmit
buffer sits on the core's south edge). The middle gap of every row is 275.36 um
wide, of which 255.36 um lie outside the halos (335.84 um in release 1.1).

Channels and centre band
------------------------

The address, data and capture registers of an edge-row macro sit in the channel
along its pin edge. Each channel is sized from the area of the units that own
its two macros, at 35% fill along the macro's width, plus a halo on each side.
For a unit of area A beside a macro of width w the channel needs

.. code-block:: text

   h = A / (0.35 w) + 2 x 10 um

and it takes the larger of its two macros' figures, at least 80 um, rounded up
to a whole row of 3.78 um.

The partition is synthesized flat, with ``/`` between the levels of an instance
name, so the registers and macros keep their hierarchical paths
(``u_engine/u_coef/capture[3]``). ABC's gates are named by number, though, and
carry no unit. The unit area A is therefore counted from connectivity:

- A flip-flop belongs to the unit of its path, and a macro's inputs belong to
  the unit two levels above the macro (``u_engine/u_coef`` for
  ``u_engine/u_coef/u_sram/u_macro``).
- From every D pin and macro input of a unit, the floorplan stage walks back
  through combinational cells until it reaches a register, a macro or a port.
  Every cell on the way computes an input of that unit, which is the logic that
  synthesis of a hierarchical netlist kept inside the module.
- A cell reached from several units is shared equally among them.

Logic that drives another unit's registers counts for the receiving unit. We
checked the method on release 1.1's hierarchical netlist, where the units can
also be summed by instance path. It gives 16,940 um² for a bank port against
16,829 um² by path, and 40,937 um² against 40,263 um² for the coefficient
reader. The transmit buffer port comes out at 22,071 um² against 10,705 um²,
because its routed registers take in the route table's read multiplexers. On
that netlist its channel figure (173.88 um) would decide the south channel.

The stage stops when a macro has no place in the rows, when two macros claim
the same place, or when a macro's unit holds no register.

.. list-table:: Channels, release 1.2 (run signoff-10) against release 1.1 (run signoff-9)
   :header-rows: 1

   * - band
     - units
     - registers (um²)
     - logic (um²)
     - height, release 1.2 (um)
     - height, release 1.1 (um)
   * - north channel
     - ``u_bank0``, ``u_bank1``
     - 5,398 each
     - 2,142 each
     - 83.16
     - 83.16
   * - centre band
     - the rest of the design
     -
     -
     - 833.58
     - 886.50
   * - south channel
     - ``u_coef``, ``u_txbuf``
     - 27,116 and 6,922
     - 12,019 and 10,212
     - 162.54
     - 170.10

- The north channel stays at its 80 um minimum. The bank ports lost 105 of
  their 190 flip-flops, which held constants or copies of the write bus, or
  the read flag that only an assertion reads.
- The coefficient reader counts 39,135 um² against 40,263 um² by path in
  release 1.1, so the south channel is two rows lower.
- The centre band is narrower mainly because the core side falls from
  1,905.12 um to 1,844.64 um with the smaller cell area.

Halos and soft blockages
------------------------

- Rows are cut 10 um around every macro (``cut_rows``), which keeps cells off
  the macros' pin edges and leaves room for the pin escapes on Metal2 and
  Metal3.
- The middle gaps of the two inner rows are the mouths through which the
  channels' buses reach the centre band. A soft blockage covers each, so the
  global placer leaves them for routing while repair buffers may still go in.
- After global placement every register fed straight from a DOUT pin is moved
  beside that pin and legalized there, because the read from DOUT to capture
  leaves only about 0.6 ns at the slow corner.

Pins
----

Pins follow the pad order of their row, so that no two cross between the pad
ring and the partition. They are grouped in the middle of the free part of each
edge.

.. list-table:: Pin sides
   :header-rows: 1

   * - edge
     - pins, in pad order
     - region (um along the edge)
     - layer
   * - west
     - ``rx0_bclk`` to ``rx5_sdin``, north to south
     - 575.22 to 1,409.10 (the centre band)
     - Metal3
   * - east
     - ``tx0_bclk`` to ``tx5_sdout``, north to south
     - 575.22 to 1,409.10
     - Metal3
   * - north
     - ``rst_n``, ``clk``, ``irq``, ``lock``
     - 814.72 to 1,090.08 (the middle gap)
     - Metal2
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 814.72 to 1,090.08
     - Metal2

Power grid
----------

.. list-table:: Grid of ``asrc_core``
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - role
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - cell rails
   * - Metal5
     - horizontal
     - 1.6
     - 20.0
     - macro grid over each SRAM, crossing its Metal4 supply pins
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - core straps and the partition's supply pins ``VDD`` and ``VSS``

- Metal1 connects to TopMetal1 through via stacks, Metal4 to Metal5 and Metal5
  to TopMetal1 inside the macro grid. Nothing is drawn on TopMetal2, where the
  chip joins the TopMetal1 pins.
- Metal5 straps are placed over the SRAMs only. In the core they would run
  parallel to the Metal1 rails and join them nowhere, and Metal5 is the top
  signal layer. The specification asks for Metal5 straps over the whole core, so
  this is a change that it must take up or reject.
- The strap offset of 2 um keeps every Metal5 strap clear of the ends of the
  short VDD! pins (38.8 um) and of the VDDARRAY! pins, where a partial overlap
  gets no via.
- A TopMetal1 strap carries up to 33 mA (15 mA/um). With 25 straps a net the
  partition's pins carry about 0.8 A, far above any current of this design. The
  static IR drop (1% inside ``asrc_core``, the specification's share) is
  measured by sign-off, not by this note.

Scan chains
-----------

Every flip-flop is swapped for its scan version at floorplan, before the grid
exists. After global placement the flops are stitched into four chains by a
serpentine walk over 100 um strips, each chain taking a quarter of them. The
falling-edge transmit registers open the chains, so every change of clock edge
goes from falling to rising with half a period of margin and needs no lockup
latch, and ``scan_out`` leaves from a rising-edge flop. Each chain ends on its
last member that ``clk`` clocks through buffers and clock gates alone and that
is no synchronizer's first stage, which is moved to the end. The partition's
timing views are written with functional constraints, so a chain that ended on
a receive register would give its ``scan_out`` an arc from an ``rx*_bclk`` pin,
which the chip holds in shift. In signoff-4, chain 2 ended so and the chip's
shift mode found ``scan_out[2]`` unconstrained. In place-1
the falling-edge registers ended the chains, and ``scan_out`` then left half a
period late against its functional budget (-4.08 ns). Run place-4 has chains of
1,793 and 1,794 flops.

Results
-------

Both floorplans were first compared in place-1, from the same netlist with the
same settings (before setup repair was part of the placement stage). The timing
figures are at the slow corner with 5% derate and ideal clocks.

.. list-table:: Floorplans compared in place-1
   :header-rows: 1

   * - figure
     - proposal
     - alternative (``coef_inner``)
   * - channels north / south, centre band (um)
     - 83.16 / 170.10, 916.74
     - 83.16 / 83.16, 1,003.68
   * - WNS / TNS, placement parasitics (ns)
     - -4.077 / -690.1
     - -4.044 / -600.6
   * - global-route overflow
     - 0
     - overflow, then GRT-0229
   * - worst bank read (ns)
     - bank 4, -0.261
     - bank 4, -0.381

.. list-table:: SRAM read slack (DOUT to capture register), slow corner
   :header-rows: 1

   * - macro
     - place-4, ideal clocks (ns)
     - route-1, routed and extracted (ns)
     - route-1, SRAM clock / capture clock (ns)
   * - bank 0
     - 0.792
     - 1.556
     - 1.609 / 2.469
   * - bank 1
     - 0.792
     - 1.386
     - 1.673 / 2.374
   * - bank 2
     - 0.794
     - 1.714
     - 1.364 / 2.384
   * - bank 3
     - 0.793
     - 1.518
     - 1.408 / 2.209
   * - bank 4
     - 0.794
     - 1.643
     - 1.334 / 2.277
   * - bank 5
     - 0.794
     - 1.627
     - 1.405 / 2.373
   * - coefficient table
     - 0.793
     - 1.437
     - 1.484 / 2.286
   * - transmit buffer
     - 2.150
     - 2.960
     - 1.457 / 2.388

- With every capture register beside its DOUT pin, every bank has the same
  read slack (0.79 ns at placement parasitics with ideal clocks), so the
  farthest bank is no worse than the nearest.
- The clock tree stage takes the SRAMs' clock pins off the net while the tree
  is built, then drives each macro from its own ``sg13g2_buf_8`` on the branch
  that arrives 0.9 ns before its capture registers. Balanced with its registers,
  an SRAM needs about 1.0 ns of hold on its inputs at the slow corner, which
  cost 955 hold misses and about 2,000 hold buffers in a trial. Clocked early,
  each macro's read gains the lead (routed read slack 1.39 to 1.71 ns on the
  banks) and its inputs lose it from a write slack of 5.7 to 6.1 ns.
- In test mode each receive domain runs on ``clk`` through its clock mux. The
  tree stage takes the muxes' ``clk`` inputs off the net while the tree is
  built, then feeds each from its own ``sg13g2_buf_8`` on the branch that
  arrives earlier than the mean of ``clk``'s registers by the mux and receive
  tree delay (0.73 to 0.80 ns at the slow corner in route-2). Left on the net,
  the mux input became a leaf of ``clk``'s tree, and in shift mode the receive
  registers arrived 1.8 ns after that mean (route-1, port skew 1.78 ns against
  1.2 ns). In route-2 after the tree they arrive at 2.485 to 2.748 ns against a
  mean of 2.644 ns (slow corner, placement parasitics).
- The tree builder drove 16 branches from the root of each small receive tree,
  twice the kit's fanout limit. The stage splits every clock net with more than
  8 loads among new buffers by position (10 buffers in route-2).
- The tree builder left leaf buffers at their branch points, up to 353 um from
  the registers that they drive (the configuration parser's gated subtree: leaf
  buffers at y = 590 to 620, registers at y = 258 to 365). The stage moves every
  buffer whose loads are all sinks to its sinks' centroid when that lies more
  than ``CTS_LEAF_DISTANCE`` (60 um) from it, and gives sinks that hang far from
  the driver of a net that also feeds buffers a buffer of their own at their
  centroid. On release 1.3's placement (run signoff-14) this moved 67 leaf
  buffers and added 80, and the worst register clock slew at the slow corner
  with placement parasitics fell from 0.335 ns (12 pins over 0.15 ns) to
  0.106 ns; at sign-off it is 100.1 ps at the typical corner (at most 150).
- Place-4 meets setup at placement parasitics (WNS +0.065 ns) and misses it by
  0.896 ns at global-route parasitics, on long wires behind ``sg13g2_buf_1``
  chains. Global routing has no overflow (Metal2 43%, Metal3 34%).

Bank read slack
---------------

The read from the request register to the sample at a lane takes five stages
on every bank. We name each stage by the registers at its ends. The coefficient
table and the transmit buffer read through the same kind of SRAM port, so their
stages are listed beside the banks'.

.. list-table:: Stages of the read
   :header-rows: 1

   * - stage
     - bank
     - coefficient table
     - transmit buffer
   * - 1, request to SRAM inputs
     - ``read_scheduler`` ``request_valid``, ``request_address`` to
       ``bank_port`` ``sram_enable``, ``sram_write``, ``sram_address``,
       ``sram_sample``, ``sram_half``
     - ``coef_reader`` ``request_valid``, ``request_address`` to its
       ``sram_*`` registers
     - ``txbuf_port`` route registers (``routed_*``) to its ``sram_*``
       registers
   * - 2, SRAM inputs to the macro
     - ``sram_*`` to ``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``,
       ``A_REN``
     - as for a bank
     - as for a bank
   * - 3, SRAM clock to capture
     - ``A_CLK`` through ``A_DOUT`` to ``read_word``
     - ``A_DOUT`` to ``capture``
     - ``A_DOUT`` to ``capture``
   * - 4, capture to crossbar
     - ``read_word`` to ``read_crossbar`` ``lane_word``
     - ``capture`` to the phase words ``lower_next`` and ``upper_word``, and
       to ``high_tap`` at phase 63
     - ``capture`` to ``next_word`` of the six ``tx_port`` units
   * - 5, crossbar to lane
     - ``lane_word`` to ``mac_lane`` ``sample``
     - ``lower_word``, ``upper_word`` to ``low_tap``, ``high_tap``
     - none, the word waits in ``next_word`` for its slot

Stage 5 is shared by all six banks, because the crossbar has selected the bank
by then. The figures below come from ``flow/handoff/bank_slack.tcl`` (``make
bank-slack``) on the database of run signoff-14 (release 1.3), which sign-off
passed at both levels. Release 1.3's current layout, run signoff-16, is
signoff-14's with one more ECO round (run signoff-15), built again with the
chip's fill mended; ``make bank-slack`` on signoff-15's database gave every
figure below within 1 ps. Release 1.1's figures are those of run signoff-5 in the
run records. Setup is
taken at the slow corner with the flow's extraction at 1.17 times the
capacitance, and hold at the fast corner with the nominal extraction. The SRAMs
are timed by the kit's Liberty of the same corner, and the SDC's 5% derate and
uncertainty apply. The DOUT column is the Manhattan distance from the centre of
the macro's DOUT pins to the centre of the crossbar's ``lane_word`` registers.

.. list-table:: Setup slack (ns), signoff-14, slow corner, maximum RC
   :header-rows: 1

   * - memory
     - DOUT (um)
     - stage 1
     - stage 2
     - stage 3
     - stage 4
     - stage 5
   * - bank 0
     - 1,153
     - 3.060
     - 4.405
     - 1.488
     - 4.436
     - 5.421
   * - bank 1
     - 668
     - 3.895
     - 4.943
     - 1.512
     - 4.321
     - 5.421
   * - bank 2
     - 878
     - 3.265
     - 5.534
     - 1.787
     - 4.741
     - 5.421
   * - bank 3
     - 394
     - 4.553
     - 5.069
     - 1.446
     - 5.233
     - 5.421
   * - bank 4
     - 1,496
     - 2.414
     - 5.219
     - 1.754
     - 4.612
     - 5.421
   * - bank 5
     - 1,012
     - 4.250
     - 4.514
     - 1.633
     - 4.364
     - 5.421
   * - coefficient table
     -
     - 2.382
     - 5.109
     - 1.526
     - 4.063
     - 5.629
   * - transmit buffer
     -
     - 2.545
     - 5.469
     - 2.831
     - 5.293
     -

.. list-table:: Hold slack (ns), signoff-14, fast corner, nominal RC
   :header-rows: 1

   * - memory
     - stage 1
     - stage 2
     - stage 3
     - stage 4
     - stage 5
   * - bank 0
     - 0.464
     - 0.106
     - 1.809
     - 0.557
     - 0.108
   * - bank 1
     - 0.323
     - 0.093
     - 1.744
     - 0.498
     - 0.108
   * - bank 2
     - 0.477
     - 0.112
     - 1.703
     - 0.396
     - 0.108
   * - bank 3
     - 0.391
     - 0.110
     - 1.896
     - 0.177
     - 0.108
   * - bank 4
     - 0.363
     - 0.204
     - 1.696
     - 0.445
     - 0.108
   * - bank 5
     - 0.293
     - 0.195
     - 1.759
     - 0.370
     - 0.108
   * - coefficient table
     - 0.619
     - 0.085
     - 1.702
     - 0.544
     - 0.166
   * - transmit buffer
     - 0.244
     - 0.181
     - 1.316
     - 0.277
     -

- Stage 3 decides the read on every memory. The banks keep 1.446 to
  1.787 ns there and more than 2.0 ns on every other stage.
- The farthest bank from the crossbar's ``lane_word`` registers is bank 4 in
  the south inner row (1,496 um) and the nearest is bank 3 (394 um). Bank 4
  loses 0.621 ns against bank 3 on stage 4 (4.612 against 5.233 ns) and is
  0.308 ns better on stage 3 (1.754 against 1.446 ns). Distance therefore costs
  under a nanosecond on a stage with over 4 ns to spare, and stage 3 depends on
  the SRAM clock's lead instead.
- Stage 1 keeps the least slack on bank 4 and the coefficient table (2.414 and
  2.382 ns). Its paths were not traced further, since the stage still has over
  2 ns to spare.
- The worst bank is bank 3 (1.446 ns on stage 3), with bank 0 next (1.488
  ns). Their SRAM clocks lead the capture registers by 0.794 and 0.857 ns,
  the least of the six banks (below).
- The least hold slack is on stage 2, at the SRAM inputs (0.085 ns on the
  coefficient table, 0.093 ns on bank 1), which is the price of the early SRAM
  clocks.

The clock tree stage clocks every SRAM ahead of its capture registers by
``SRAM_CLOCK_LEAD`` (0.9 ns), measured on placement parasitics. The routed lead
differs from macro to macro.

.. list-table:: SRAM clock lead, signoff-14 (ns)
   :header-rows: 1

   * - memory
     - SRAM clock, slow
     - capture clock, slow
     - lead, slow
     - lead, fast
     - stage 3 setup without the lead
     - stage 2 hold without the lead
   * - bank 0
     - 1.599
     - 2.457
     - 0.857
     - 0.339
     - 0.631
     - -0.233
   * - bank 1
     - 1.607
     - 2.525
     - 0.917
     - 0.391
     - 0.594
     - -0.298
   * - bank 2
     - 1.248
     - 2.387
     - 1.139
     - 0.463
     - 0.648
     - -0.351
   * - bank 3
     - 1.522
     - 2.316
     - 0.794
     - 0.300
     - 0.652
     - -0.190
   * - bank 4
     - 1.198
     - 2.308
     - 1.110
     - 0.452
     - 0.645
     - -0.247
   * - bank 5
     - 1.192
     - 2.252
     - 1.061
     - 0.422
     - 0.572
     - -0.228
   * - coefficient table
     - 1.539
     - 2.466
     - 0.927
     - 0.387
     - 0.598
     - -0.303
   * - transmit buffer
     - 1.549
     - 2.390
     - 0.840
     - 0.358
     - 1.991
     - -0.177

The capture clock is the mean arrival at the registers on the DOUT nets. The
last two columns are estimates, the routed slack less the lead, with no new
repair. The early clocks buy 0.79 to 1.14 ns on stage 3 of the banks at the
slow corner. Clocked with their capture registers, the banks and the
coefficient table would keep only 0.57 to 0.65 ns on their reads, and every
SRAM input would miss hold at the fast corner by 0.18 to 0.35 ns. Stage 2 pays
the lead in setup, where it has more than 4.4 ns.

The same tables can be printed for any run with ``make bank-slack RUN=name``,
and ``make handoff`` writes them for the handed-over database.

Alternative floorplan
---------------------

Run ``coef_inner`` (``make place RUN=coef_inner MACRO_ROWS=coef_inner``) puts
the coefficient table and the transmit buffer in the south inner row and banks 4
and 5 in the south edge row. The south channel then only needs 83 um, and the
centre band grows by 87 um.

- Placement timing is close to the proposal (TNS −600.6 ns against −690.1 ns).
- Its global route needed extra iterations to clear overflow and then stopped
  with ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
  (217, 208) usage=65535 limit=2800``. The usage figure is a saturated counter,
  so the router's own fault ends the run, but the overflow that it was working
  on is real. The proposal routed globally without overflow.
- Banks 4 and 5 become the far banks on the south side, and both miss the read
  (−0.381 and −0.187 ns) for the same reason as bank 4 of the proposal.

We keep the proposal. The alternative gives no timing gain that would pay for
the risk in routing, and its figures are incomplete until its global route
runs through.

Not done here
-------------

- Timing after the tree, routing and the ECO stage are recorded in ``runs/``.
- IR drop and strap current density are measured by sign-off and by
  ``tests/em`` from its current files.
