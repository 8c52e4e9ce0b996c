"""Draws a placed or routed block as a PNG, one colour per unit."""

import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "macro": 0x404040,
    "ingress": 0x1f77b4,
    "cookie": 0xff7f0e,
    "connection_table": 0x2ca02c,
    "reasm": 0xd62728,
    "extract": 0x9467bd,
    "resp": 0x8c564b,
    "ctrl": 0xe377c2,
}
OTHER = 0xa0a0a0

boxes_file, image_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("block")
layers = {}
with open(boxes_file) as boxes:
    header = boxes.readline().split()
    units = int(header[5])
    scale = 1000 // units
    die = db.Box(*(int(value) * scale for value in header[1:5]))
    outline = layout.layer(0, 0)
    top.shapes(outline).insert(die)
    for line in boxes:
        group, *corners = line.split()
        if group not in COLOURS:
            group = "other"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0)
        box = db.Box(*(int(value) * scale for value in corners))
        top.shapes(layers[group]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "block"
view.clear_layers()
for group, layer in [("outline", outline)] + list(layers.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    colour = 0x000000 if group == "outline" else COLOURS.get(group, OTHER)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if group == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 500, 700)
