# Spine band picture
import csv
import json
import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as klay

gcell_csv, shapes_json, nets_arg, png, title = sys.argv[1:6]
route_label = sys.argv[6] if len(sys.argv) > 6 else "detoured net"
window = kdb.DBox(600, 0, 2800, 1110)
nets = nets_arg.split(",")

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("band")
layers = {}


def layer(name, number):
    layers[name] = layout.layer(kdb.LayerInfo(number, 0, name))
    return layers[name]


# Draw the blocks
blocks = layer("blocks", 1)
macros = {
    "u_lane0": (681.12, 1073.52, 2226.72, 1886.22),
    "u_lane2": (681.12, 18.9, 2226.72, 831.6),
    "u_lane3": (2246.88, 18.9, 3792.48, 831.6),
    "u_lane1": (2246.88, 1073.52, 3792.48, 1886.22),
    "cosine SRAM": (2028.48, 892.08, 2445.12, 1010.86),
    "window SRAM": (17.76, 740.88, 136.54, 977.68),
}
labels = layer("labels", 9)
for name, (x0, y0, x1, y1) in macros.items():
    top.shapes(blocks).insert(kdb.DBox(x0, y0, x1, y1))
    box = kdb.DBox(x0, y0, x1, y1) & window
    if not box.empty():
        corner = (box.right + 15, box.center().y) if name == "cosine SRAM" else (box.left + 20, box.top - 40)
        top.shapes(labels).insert(kdb.DText(name, kdb.DTrans(0, False, *corner)))
top.shapes(layer("die", 2)).insert(kdb.DBox(0, 0, 3810.24, 1905.12))

# Shade the horizontal congestion outside the blocks
cells = defaultdict(lambda: [0, 0])
for row in csv.DictReader(open(gcell_csv)):
    if row["layer"] not in ("Metal3", "Metal5", "TopMetal2"):
        continue
    x, y = float(row["x_um"]), float(row["y_um"])
    if not window.contains(kdb.DPoint(x + 3.6, y + 3.6)):
        continue
    cells[(x, y)][0] += int(row["usage"])
    cells[(x, y)][1] += int(row["capacity"])
bins = [(0.90, "heat90", 10), (0.97, "heat97", 11), (1.0, "heat100", 12)]
for name, number in [(b[1], b[2]) for b in bins]:
    layer(name, number)
for (x, y), (usage, capacity) in cells.items():
    centre = kdb.DPoint(x + 3.6, y + 3.6)
    if any(x0 < centre.x < x1 and y0 < centre.y < y1 for name, (x0, y0, x1, y1) in macros.items() if name != "cosine SRAM"):
        continue
    ratio = usage / capacity if capacity else 1.0
    chosen = None
    for limit, name, _ in bins:
        if ratio >= limit:
            chosen = name
    if chosen:
        top.shapes(layers[chosen]).insert(kdb.DBox(x, y, x + 7.2, y + 7.2))

# Draw the detoured nets and their pins
shapes = json.load(open(shapes_json))
routes = layer("routes", 20)
pins = layer("pins", 21)
for net in [name for name in nets if name]:
    for _, x0, y0, x1, y1 in shapes[net]["segments"]:
        path = kdb.DPath([kdb.DPoint(x0 / 1000, y0 / 1000), kdb.DPoint(x1 / 1000, y1 / 1000)], 4.0)
        top.shapes(routes).insert(path)
    for x, y in shapes[net]["pins"]:
        top.shapes(pins).insert(kdb.DBox(x - 9, y - 9, x + 9, y + 9))

# Add the legend
legend = [("heat90", "horizontal usage 90 to 97%"), ("heat97", "97 to 100%"), ("heat100", "full"),
          ("routes", route_label), ("pins", "its pins")]
for row, (key, text) in enumerate(legend):
    y = 520 - row * 45
    top.shapes(layers[key]).insert(kdb.DBox(900, y, 940, y + 25))
    top.shapes(labels).insert(kdb.DText(text, kdb.DTrans(0, False, 960, y + 5)))
top.shapes(labels).insert(kdb.DText(title, kdb.DTrans(0, False, 900, 580)))

# Render the window
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "12")
index = view.show_layout(layout, True)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.add_missing_layers()
style = {
    "die": ("#000000", 0, False),
    "blocks": ("#808080", 1, True),
    "labels": ("#000000", 0, False),
    "heat90": ("#f4d03f", 0, True),
    "heat97": ("#e67e22", 0, True),
    "heat100": ("#c0392b", 0, True),
    "routes": ("#1f4e9f", 0, True),
    "pins": ("#000000", 0, True),
}
for node in view.each_layer():
    name = node.source_name if hasattr(node, "source_name") else ""
    for key, (color, dither, filled) in style.items():
        if node.source_layer == layout.get_info(layers[key]).layer:
            node.fill_color = int(color[1:], 16)
            node.frame_color = int(color[1:], 16)
            node.dither_pattern = 1 if not filled else (0 if key not in ("blocks",) else 5)
            node.width = 2 if key in ("die", "blocks") else 1
view.max_hier()
view.zoom_box(window)
width = 1600
height = int(width * window.height() / window.width())
view.save_image(png, width, height)
print(f"band_picture: wrote {png} ({width} x {height})")
