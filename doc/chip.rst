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

With the planned partition of 1,780 um the die is
1,780 + 2 x (60 + 180 + 78 + 62) = 2,540 um a side, 6.45 mm². The flow reads the
partition's size from its LEF and derives the die from these margins, so a
larger partition grows the die by the same amount. The partition's origin is
rounded up to the 0.48 um and 0.42 um routing pitches, so that its pins stay on
the chip's tracks.

Pad ring
--------

A row between two corners is 1,900 um long and has 23 sites of 80 um. We spread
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
     - 95.00
     - 15.00
     - 3
   * - east
     - 20
     - 95.00
     - 15.00
     - 3
   * - north
     - 10
     - 190.00
     - 110.00
     - 13
   * - south
     - 16
     - 118.75
     - 38.75
     - 7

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
     - TopMetal1 west and east, TopMetal2 north and south
     - 20 wide, 5 apart, 8 from the pads
     - the supply straps below
   * - straps over the partition
     - TopMetal2, horizontal
     - 20 wide, a VDD and VSS pair every 100
     - the west and east ring, and every partition strap they cross
   * - strap ends
     - TopMetal1
     - width of the partition's strap
     - each partition strap to its ring segment, north and south
   * - VDD pad straps
     - TopMetal2
     - two 28 wide
     - the pad's TopMetal2 vdd pin to the outer ring
   * - VSS pad straps
     - TopMetal1
     - two 28 wide
     - the pad's TopMetal1 vss band to the inner ring, under the outer ring
   * - channel rails
     - Metal1
     - 0.44
     - the diodes' rails, by via stacks to the west and east ring

- The TopMetal2 straps join the partition through a macro grid that has only an
  ``add_pdn_connect`` between TopMetal1 and TopMetal2.
- The pad straps are drawn by the flow and not by pdngen. The kit's core supply
  pads reach vdd only on TopMetal2 and vss only on TopMetal1, and neither pin
  lies on the pad edge that faces the core, so pdngen's pad connection finds
  nothing. The VSS straps cross the VDD ring on TopMetal1 and land on the VSS
  ring with TopVia2 arrays of 0.9 um cuts at 1.06 um. Each pad gets two straps
  of 28 um, because metal wider than 30 um needs slits (Slt.c).
- A strap end at the partition's north or south edge that overlaps a pad strap
  of its own net joins it on TopMetal1 without vias of its own. One that would
  come within 5 um of any other pad strap is left out.
- The flow checks every supply net with ``check_power_grid`` after the grid is
  built.

Of the 3% static IR drop, 1% belongs to the chip, 12 mV at 1.2 V. The longest
resistive path runs from a supply pad along the north or south ring to a corner
and down the west or east ring to the TopMetal2 straps. A 20 um TopMetal1 ring
side carries half the current of its rail from both ends, which gives about
0.13 ohm times the rail current at its middle. The TopMetal2 straps add under
0.01 ohm, and the strap ends feed the partition's straps from the north and
south as well. The chip's share therefore holds up to about 90 mA per rail,
about 110 mW. This estimate did not hold. Sign-off's analysis with the
partition's own 78.07 mW (run signoff-2) gives 1.235% on VDD and passes VSS.
It places the partition's load at one point at its centre, and the ring
already sits 6 mV below the pads next to them and 13 mV at the middle of the
west and east sides. The path from the four VDD pads along the ring to the
east-west straps is therefore the one to strengthen, for example with straps
that run north-south from the pads across the partition. The miss is listed in
``signoff/pending``.

By these figures current density stays far from the technology LEF's limits.
``tests/em`` on signoff-2's current files finds every strap and via under 78%
of its limit except the 0.62 um Metal4 and Metal5 landings of the via stacks
that join the channel rails to the ring's TopMetal1 at its south-west corner
(up to 178%), where the analysis routes current across the 20 um ring through
those landings. A 20 um TopMetal2
strap may carry 320 mA, a 20 um TopMetal1 ring side 300 mA and a 28 um pad
strap 420 mA. A TopVia2 cut takes 10 mA, and the array where a 2.2 um partition
strap meets its ring segment has ten of them.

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
  drawn metal, and TopMetal fill 3 um.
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

The partition has no abstract yet, so the flow was run on a generated
placeholder kept in the build folder: a 1,780 um block with its pins on the
edges that face their pads, TopMetal1 supply straps of 10 um every 60 um and
Metal1 to Metal5 blocked. The netlist came from the chip RTL. Every figure
below rests on that placeholder.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - floorplan
     - 66 pads, 4 corners, fillers and 66 bond pads placed
   * - power grid
     - ``check_power_grid`` clean on VDD, VSS, IOVDD and IOVSS. One strap of the
       south-east VSS pad is left out beside the east ring.
   * - placement
     - 50 antenna diodes, ``check_placement`` clean
   * - routing
     - 50 nets, 0 router violations, 0 antenna violations
   * - density
     - Activ 46.4%, GatPoly 20.8%, Metal1 to Metal5 47.5% to 52.4%, TopMetal1
       53.5%, TopMetal2 52.5%
   * - KLayout DRC, main and extra rules with density
     - 864 markers, all inside kit cells (below), 12.5 minutes with four parts

The markers that remain lie inside the kit's own cells.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - Pad.kR
     - 576
     - TopVia2 under the opening of ``bondpad_70x70``, inside its own cell
   * - metal1_pin_Offgrid
     - 288
     - Metal1 pin shapes of ``sg13g2_IOPadOut30mA``, 12 in each of the 24 pads

LVS, sign-off, the IR analysis and the stricter antenna deck were not run. The
fill took 4.5 minutes on the placeholder and will grow with the partition's own
shapes.
