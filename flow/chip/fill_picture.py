"""Pictures of one window of chip GDS files, Metal2 drawn and fill only, side by side in one PNG.

Usage: $PYTHON_EXE flow/chip/fill_picture.py OUT.png X Y SIZE TOP GDS TITLE [GDS TITLE ...]
X, Y: the window's centre in um; SIZE: its side in um. Wiring (Metal2 10/0) is drawn grey, fill (10/22) blue, so
fill shapes that overlap or touch show as one blue shape.
"""
import sys

import klayout.db as db
import klayout.lay as lay

out, x, y, size, top = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
pairs = list(zip(sys.argv[6::2], sys.argv[7::2]))
width = 600
pictures = []
for gds, title in pairs:
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    for (number, datatype), colour in (((10, 0), 0x909090), ((10, 22), 0x2060e0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    image = view.get_pixels_with_options(width, width)
    pictures.append((image, title))
# One image: the pictures side by side.
canvas = lay.PixelBuffer(width * len(pictures) + 10 * (len(pictures) - 1), width)
canvas.fill(0xffffffff)
for index, (image, title) in enumerate(pictures):
    for row in range(width):
        for column in range(width):
            canvas.set_pixel(index * (width + 10) + column, row, image.pixel(column, row))
canvas.write_png(out)
print(f"wrote {out}: " + ", ".join(title for _, title in pictures))
