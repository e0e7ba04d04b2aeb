import klayout.db as db

# $input comes from klayout -rd. Prints the top cell and whether the seal ring (EdgeSeal 39/0) and fill (datatype 22)
# are drawn under it.
layout = db.Layout()
layout.read(input)
top = layout.top_cell()

def drawn(layers):
    for index in layers:
        if not top.begin_shapes_rec(index).at_end():
            return "yes"
    return "no"

seal = [index for index in layout.layer_indexes() if layout.get_info(index).layer == 39
        and layout.get_info(index).datatype == 0]
fill = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
print(f"top {top.name} seal {drawn(seal)} fill {drawn(fill)}")
