Chip floorplan
==============

``asrc_chip`` is a pad ring around one hardened partition, ``asrc_core``,
placed in R0 at the centre of the die. The chip level adds no logic of its own.
It holds the 66 pads with their corners, fillers and bond pads, the core supply
grid from the pads to the partition's TopMetal1 straps, the signal routes
between the pads and the partition's pins with their antenna diodes, and in the
GDS alone the seal ring and fill. The flow is in ``flow/chip`` and builds in
``build/chip``.

Die size
--------

The die follows from the partition. From the partition's edge outwards every
side has:

.. list-table::
   :header-rows: 1

   * - band
     - depth (um)
     - contents
   * - channel
     - 60
     - core supply ring, channel rows with antenna diodes, pad-to-partition routes
   * - pad ring
     - 180
     - ``sg13g2_io`` pads, corners and fillers
   * - bond pads
     - 78
     - 8 um of exit metal and ``bondpad_70x70``, 5 um in from each pad's sides
   * - seal ring
     - 62
     - the seal ring at the die edge and the space inside it

With release 1.2's partition of 1,905.12 um (run signoff-10) the die is
1,905.12 + 2 x (60 + 180 + 78 + 62) = 2,665.12 um a side, 7.10 mm² (release
1.1: 2,725.6 um). The flow reads the
partition's size from its LEF and derives the die from these margins, so a
larger partition grows the die by the same amount. The partition's origin is
rounded up to the 0.48 um and 0.42 um routing pitches, so that its pins stay on
the chip's tracks.

Pad ring
--------

A row between two corners is 2,665.12 − 2 x (140 + 180) = 2,025.12 um long and has 25 sites of 80 um. We spread
the pads of each row at an equal pitch in the order of the pad note (Pads, Pad
order), so that every gap between two pads takes I/O fillers. No pad abuts
another, which keeps the kit's supply pads clear of the rule they break when
they abut.

.. list-table::
   :header-rows: 1

   * - row
     - pads
     - pitch (um)
     - gap between pads (um)
     - free sites
   * - west
     - 20
     - 101.26
     - 21.26
     - 5
   * - east
     - 20
     - 101.26
     - 21.26
     - 5
   * - north
     - 10
     - 202.51
     - 122.51
     - 15
   * - south
     - 16
     - 126.57
     - 46.57
     - 9

- Pads are found by query. A signal pad is the pad on the net of the chip port
  with the signal's name, and the supply pads of a row are taken in name order
  among the instances of the cell that the pad note gives for that position.
  The floorplan stops if any pad is left unplaced, and warns where the netlist
  uses another cell than the pad note.
- Fillers run from ``sg13g2_Filler10000`` down to ``sg13g2_Filler200``, and
  the ring's own supply buses join by abutment.
- Each pad gets a bond pad 8 um outside its pad pin, joined to it by exit metal
  on Metal2 to Metal5 across the bond pad's width. Both pins carry every layer
  from Metal2 to TopMetal2, so the signal layers suffice and no signal metal
  lies above Metal5. A bond pad that abuts its pad brings the opening within
  11.2 um of the pad's own Activ (Pad.d1R) and leaves no exit metal (Pad.fR).
  The exit metal makes the signal nets from pad to bond pad special nets, which
  the router leaves alone.
- The chip's ports and the four supply nets have their terminals on the bond
  pads, drawn on Metal5, so the supply pads are the only sources that the IR
  analysis sees.

Core supply
-----------

The core supply comes from four ``sg13g2_IOPadVdd`` and four
``sg13g2_IOPadVss`` pads, a pair at each end of the north and south rows. The
partition's supply pins are upright TopMetal1 straps, and the chip joins them
from TopMetal2.

.. list-table::
   :header-rows: 1

   * - structure
     - layer
     - size (um)
     - joins
   * - ring, VDD outside, VSS inside
     - TopMetal1 and TopMetal2 on every side
     - 24 wide, 5 apart, 3 from the pads and 4 from the partition
     - the supply straps below
   * - straps over the partition
     - TopMetal2, horizontal
     - 20 wide, a VDD and VSS pair every 100, VDD 10 wide between the outer
       ring and the partition
     - the west and east ring, and every partition strap they cross
   * - strap ends
     - TopMetal1
     - width of the partition's strap
     - each partition strap to its ring segment, north and south
   * - VDD pad straps
     - TopMetal2
     - two of 10 to 28 wide
     - the pad's TopMetal2 vdd pin to the outer ring
   * - VSS pad straps
     - TopMetal1
     - two of 10 to 28 wide
     - the pad's TopMetal1 vss band to the inner ring, under the outer ring
   * - channel rails
     - Metal1
     - 0.44
     - the diodes' rails, by via stacks of two cuts a layer to the west and
       east ring

- The TopMetal2 straps join the partition through a macro grid that has only an
  ``add_pdn_connect`` between TopMetal1 and TopMetal2.
- pdngen draws the west and east ring sides on TopMetal1 and the north and
  south sides on TopMetal2. The flow draws every side again on the other top
  layer and joins the two with TopVia2 arrays of 0.9 um cuts at 1.06 um in the
  gaps between pdngen's own vias, so the corners join on both layers. VDD has
  both layers along its whole length, except on TopMetal1 where the VSS pad
  straps cross its north and south sides. The VSS ring's west and east sides
  have their TopMetal2 in pieces between the VDD straps that cross them.
- Every TopVia2 array of the flow keeps its centre on the 5 nm manufacturing
  grid. On the first GDS of this grid some arrays were centred on odd
  nanometres, and the kit's deck gave 150,720 offgrid markers on TopVia2.
- A piece stops 2 um short of a shape of the other net that crosses its side,
  because its end edge is only as long as the ring is wide. It keeps 5 um from
  a shape beside it over more than 50 um (TM2.bR).
- Each VDD strap is narrowed to 10 um between the outer ring and the partition,
  so the VSS ring loses 14 um of TopMetal2 at a crossing instead of 30. The
  middle strap carries the most there, 18.5 mA at a partition power of 150 mW,
  12% of the TopMetal2 limit.
- The pad straps are drawn by the flow and not by pdngen. The kit's core supply
  pads reach vdd only on TopMetal2 and vss only on TopMetal1, and neither pin
  lies on the pad edge that faces the core, so pdngen's pad connection finds
  nothing. The VSS straps cross the VDD ring on TopMetal1 and land on the VSS
  ring with TopVia2 arrays. Each pad gets two straps of up to 28 um, because
  metal wider than 30 um needs slits (Slt.c). A strap that would come within
  5 um of the other net's ring side is narrowed from its outer edge, and left
  out only below 10 um. The south-east VSS pad's outer strap is 26 um wide.
- The channel rails carry only the diodes' current. A via stack across the
  whole ring runs parallel to it, and the analysis then sends ring current
  through the stack's 0.62 um Metal4 and Metal5 landings, so each stack has two
  cuts a layer.
- A strap end at the partition's north or south edge that overlaps a pad strap
  of its own net joins it on TopMetal1 without vias of its own. One that would
  come within 5 um of any other pad strap is left out. The straps of route-3's
  partition stop 30 um inside its edge, so none is drawn.
- The rings keep 4 um from the partition. With 25 um rings 2 um from it,
  pdngen's straps no longer reached the VSS ring and ``check_power_grid``
  failed.
- The flow checks every supply net with ``check_power_grid`` after the grid is
  built.

Of the 3% static IR drop, 2% belongs to the chip, 24 mV at 1.2 V (see the
specification, Power). Sign-off feeds each net at its four bond pads and draws
the partition's current from its TopMetal1 straps, whose pin shapes it joins in
one node at the partition's centre. With the grid of signoff-3 VDD dropped
1.235% at the partition's own 78.07 mW. The pad straps were not the cause, since
29 mA in a 28 um TopMetal2 strap costs under 1 mV. The ring sat 3.8 mV below
the pads at the north-west corner, 11.3 mV at the south corners and 13.3 mV in
the middle of the west and east sides. The north-west pad fed 29 mA and each
south pad about 8 mA. All current from the pads crossed a corner via array into
a 20 um TopMetal1 side, which the analysis models as a chain of nodes.

.. list-table:: Drop at the partition's node, sign-off's power and IR checks
   :header-rows: 1

   * - partition power
     - rail
     - grid of signoff-3
     - this grid (run chip-grid-1)
   * - 78.07 mW
     - VDD
     - 1.235% (14.8 mV)
     - 0.485% (5.8 mV)
   * - 78.07 mW
     - VSS
     - 0.738% (8.9 mV)
     - 0.625% (7.5 mV)
   * - 150 mW
     - VDD
     - 2.374% (28.5 mV)
     - 0.933% (11.2 mV)
   * - 150 mW
     - VSS
     - 1.418% (17.0 mV)
     - 1.202% (14.4 mV)

The 150 mW rows allow for the dense coefficient workload, which may raise the
partition's power 1.5 to 2 times. They come from a scratch configuration that
sets ``[power] macro_mw`` and are estimates. The drop scales with the
partition's power, so VSS reaches the chip's 2% at about 250 mW. Most of what
remains lies along the VSS ring's west and east sides, where TopMetal1 alone
carries the current past each VDD strap. Note that the analysis is sensitive to
where the nodes fall. Without the necks, ending the VSS ring's TopMetal2 pieces
2 um instead of 5 um from the VDD straps raised the VSS figure at 150 mW from
1.26% to 1.49%, although it adds metal.

We did not add north-south straps across the partition. TopMetal2 is the only
free layer there, so each such strap would cut every strap of the other net
that it crosses, and those would then reach the ring from one side only.

``tests/em`` on the current files of the 150 mW run finds TopMetal2 at 37% of
its limit (the middle VDD strap near the east edge of the partition), TopMetal1
at 28%, TopVia2 at 2.4% and the rail stacks under 2%. On signoff-3's grid the
stacks' landings at the south-west corner had carried 178% (Metal5) and 118%
(Metal4) at 78.07 mW. A 20 um TopMetal2 strap may carry 320 mA, a 24 um
TopMetal1 ring side 360 mA and a 28 um pad strap 420 mA. A TopVia2 cut takes
10 mA, and the array where a 2.2 um partition strap meets a chip strap has ten
of them.

Signal routing
--------------

Signals use Metal2 to Metal5. Every net runs from a pad's ``p2c`` or ``c2p``
pin on Metal2 to the partition's pin on the facing edge, through the channel
and under the ring.

The partition's abstract and the pads carry no antenna figures, so the router's
antenna check cannot see a long chip wire on a gate inside them. We place one
``sg13g2_antennanp`` beside every partition input and beside every pad ``c2p``
pin that the partition drives, 50 diodes in all, then legalise them into the
channel rows. Rows are kept only where both rings' west and east sides cover
them, so that their rails reach the ring, which puts a ``c2p`` diode up to
about 45 um from its pin. ``repair_antennas`` then runs after global routing.

Seal ring and fill
------------------

Both are added to the GDS alone, in the top cell ``asrc_chip``.

- The seal ring is the kit's ``sealring.py``, drawn inside the die outline.
- Fill is our own tiled fill (``flow/chip/fill.py``), placed 2 um inside the
  seal ring. Activ and GatPoly fill keep 1.1 um from the outlines of every kit
  cell (standard cells, SRAMs, pads and bond pads) and from existing front-end
  shapes, and 11.5 um from the bond pad openings. Metal fill keeps 0.42 um from
  drawn metal and from the partition's own metal fill, and TopMetal fill 3 um.
- Each front-end tile is an Activ square crossed by a GatPoly bar whose ends
  stand 0.3 um past the Activ. A bar that ends on the Activ breaks GFil.j.

.. list-table::
   :header-rows: 1

   * - layer
     - tile (um)
     - pitch (um)
     - density of a full area
   * - Activ
     - 3.6 x 3.6
     - 5.0
     - 52%
   * - GatPoly
     - 4.2 x 2.0
     - 5.0
     - 34%
   * - Metal1, Metal2
     - 3.5 x 3.5
     - 5.0
     - 49%
   * - Metal3 to Metal5
     - 4.0 x 4.0
     - 6.0
     - 44%
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0
     - 8.1 x 13.1
     - 47%

Status
------

The figures below come from run chip-grid-1: the chip flow around route-3's
partition (``make -f flow/chip/chip.mk``, four threads), and sign-off's layout,
timing, power and IR checks on its database with the partition at its own
78.07 mW.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan
     - 66 pads, 4 corners, fillers and 66 bond pads. The die is 2,725.6 um a
       side, 7,428,895 um², 105 um² inside the specification's outline goal.
   * - power grid
     - ``check_power_grid`` clean on VDD, VSS, IOVDD and IOVSS. 16 pad straps,
       19 VDD straps narrowed, 54 ring pieces on the second top layer.
   * - placement
     - 50 antenna diodes, ``check_placement`` clean
   * - routing
     - 50 nets, 0 router violations, 0 antenna violations. Sign-off's routing,
       grid and macros checks pass.
   * - timing
     - Sign-off's slack check passes in both modes at all three corners. The
       worst output is ``tx4_fsync`` with 0.448 ns at the slow corner, and
       ``lock`` has 6.56 ns. The constrained check finds ``scan_out[2]``
       unconstrained in shift mode (see the constraints note, Flow and views).
   * - IR and current density
     - see Core supply
   * - GDS
     - stream, seal ring and fill in 16 to 17 minutes
   * - KLayout DRC of the layers this grid draws
     - Metal1 to TopMetal2, their vias, slits and TopMetal fill: 0 markers,
       4.9 minutes with four parts
   * - KLayout DRC, main and extra rules with density
     - no result recorded for this run
   * - LVS, sign-off's check
     - 0 opens, 0 shorts, 22,562 instances, 104 nets and 54 ports compared.
       Its item for the inside of ``asrc_core`` wants the partition's own
       sign-off report, which was being rewritten at the time.

The stricter antenna deck and sign-off's own DRC were not run on this layout.
