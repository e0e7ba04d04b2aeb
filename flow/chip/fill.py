import klayout.db as db

# $input, $output and $top come from klayout -rd
layout = db.Layout()
layout.read(input)
top = layout.cell(top)

def layer(number, datatype=0):
    return layout.layer(number, datatype)

def merged(number, datatype=0):
    region = db.Region(top.begin_shapes_rec(layer(number, datatype)))
    region.merge()
    return region

# FILL AREA
seal = merged(39)
if seal.is_empty():
    raise RuntimeError("no seal ring (EdgeSeal 39/0) in the layout")
inside = seal.holes().sized(-2000)

# Library cells (standard cells, SRAMs, pads, bond pads) keep the front end to
# themselves, so their outlines are the Activ and GatPoly keep-out. Two levels
# of instances reach the partition's own cells.
outlines = db.Region()
iterator = top.begin_instances_rec()
iterator.max_depth = 1
while not iterator.at_end():
    cell = iterator.inst_cell()
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")):
        outlines.insert(iterator.trans() * iterator.inst_trans() * cell.bbox())
    iterator.next()
outlines.merge()

trans = merged(26)
nofill_metal = merged(160)

def fill(name, region, number, shape, step):
    cell = layout.create_cell(name)
    cell.shapes(layer(number, 22)).insert(db.Box(*shape))
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, step[0], step[1]), db.Point(0, 0))

# FRONT END
# Each tile is a 3.6 um Activ square (52%) crossed by a 4.2 x 2 um GatPoly bar
# (34%), whose ends stand 0.3 um past the Activ for GFil.j and 0.8 um from the
# next bar. Activ keeps 11.5 um from the bond pad openings (Pad.d1R).
front = inside - outlines.sized(1100) - trans.sized(1100) - merged(41).sized(11500)
for number in (1, 5, 6, 31):
    front -= merged(number).sized(1100)
for number in (1, 5):
    front -= merged(number, 22).sized(1100)
cell = layout.create_cell("fill_activ")
cell.shapes(layer(1, 22)).insert(db.Box(700, 700, 4300, 4300))
cell.shapes(layer(5, 22)).insert(db.Box(400, 1500, 4600, 3500))
top.fill_region(front, cell.cell_index(), db.Box(0, 0, 5000, 5000), db.Point(0, 0))

# METAL1 TO METAL5
# Fill keeps 0.42 um from drawn metal and from the fill that the partition's GDS already holds (datatype 22), so
# that the two fills neither overlap nor merge into shapes that break MnFil.a1, MnFil.a2 or MnFil.b.
for index, (number, size, step) in enumerate([(8, 3500, 5000), (10, 3500, 5000), (30, 4000, 6000),
                                              (50, 4000, 6000), (67, 4000, 6000)]):
    keep = (merged(number) | merged(number, 22)).sized(420) | merged(number, 23) | trans.sized(1000) | nofill_metal
    margin = (step - size) // 2
    fill(f"fill_metal{index + 1}", inside - keep, number, (margin, margin, margin + size, margin + size),
         (step, step))

# TOPMETAL1 AND TOPMETAL2
for name, number in (("fill_topmetal1", 126), ("fill_topmetal2", 134)):
    keep = (merged(number) | merged(number, 22)).sized(3000) | merged(number, 23) | trans.sized(4900) | nofill_metal
    fill(name, inside - keep, number, (1550, 1550, 6550, 11550), (8100, 13100))

layout.write(output)
