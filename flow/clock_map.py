import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1], sys.argv[2]

# SINKS
sinks = []
with open(table) as lines:
    for line in lines:
        name, x, y, arrival = line.rstrip("\n").split("\t")
        sinks.append((float(x), float(y), float(arrival)))
if not sinks:
    sys.exit("clock map: no sinks in " + table)
earliest = min(arrival for _, _, arrival in sinks)
latest = max(arrival for _, _, arrival in sinks)

# LAYOUT
# One layer per 10 ps bin below the latest sink, the earliest bins merged.
bins = 8
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_map")
layers = [layout.layer(index + 1, 0) for index in range(bins)]
for x, y, arrival in sinks:
    index = max(0, bins - 1 - int((latest - arrival) // 10.0))
    top.shapes(layers[index]).insert(db.DBox(x, y, x + 1.5, y + 1.5))
outline = layout.layer(100, 0)
width = max(x for x, _, _ in sinks) + 2
height = max(y for _, y, _ in sinks) + 2
top.shapes(outline).insert(db.DPath([db.DPoint(0, 0), db.DPoint(width, 0), db.DPoint(width, height), db.DPoint(0, height), db.DPoint(0, 0)], 0.5))

# PICTURE
# Blue for the earliest bin through green to red for the latest 10 ps.
colors = [0x2040ff, 0x2080ff, 0x20c0ff, 0x20e0a0, 0x60e020, 0xc0e020, 0xffa020, 0xff3020]
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, color in enumerate(colors):
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@1" % (index + 1)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0@1"
node.fill_color = 0xffffff
node.frame_color = 0xffffff
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 960)
print("clock map: %d sinks, %.1f to %.1f ps, %s" % (len(sinks), earliest, latest, picture))
