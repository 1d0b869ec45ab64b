# Layout picture from the rectangles that flow/top/shapes.tcl lists, or from a final GDS
import os
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1], sys.argv[2]

# routed layout in the kit's layer colours
if shapes.endswith(".gds"):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(shapes, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp"))
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1600, 600)
    sys.exit(0)

# kind: layer, frame colour, fill colour, dither pattern (0 solid, 1 hollow)
style = {
    "die": (1, 0x000000, 0xffffff, 1),
    "region": (2, 0x2060d0, 0x2060d0, 1),
    "keep_out": (3, 0xd04040, 0xd04040, 1),
    "cell": (4, 0x909090, 0x909090, 0),
    "hub_cell": (5, 0x2060d0, 0x2060d0, 0),
    "port_buffer": (6, 0x20a040, 0x20a040, 0),
    "partition": (7, 0x604020, 0xe8d8c0, 0),
    "phy": (8, 0x800000, 0xf0c0c0, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("crayfish_sb")
layers = {kind: layout.layer(number, 0) for kind, (number, *_) in style.items()}
with open(shapes) as listing:
    for line in listing:
        kind, *box = line.split()
        x1, y1, x2, y2 = (int(value) for value in box)
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

layout_file = shapes.rsplit(".", 1)[0] + ".gds"
layout.write(layout_file)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#ffffff")
view.load_layout(layout_file, True)
view.max_hier()
by_number = {number: (frame, fill, dither) for number, frame, fill, dither in style.values()}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    frame, fill, dither = by_number[properties.source_layer]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    properties.width = 2 if dither == 1 else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1600, 600)
