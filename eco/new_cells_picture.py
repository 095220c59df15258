# Layout picture with the ECO's new cells marked

import re

import pya

gds = gds_file
def_path = def_file
png = png_file
prefix = globals().get("prefix", "eco_thin_")
width = int(globals().get("width_px", "1200"))
mark = float(globals().get("mark_um", "12"))

# Find the new cells in the DEF
units = 1000.0
points = []
with open(def_path) as stream:
    for line in stream:
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if found and found.group(1).replace("\\", "").startswith(prefix):
            points.append((int(found.group(2)) / units, int(found.group(3)) / units))

# Draw the new cells on a layer of their own
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(255, 0)
half = mark / 2.0
for x, y in points:
    top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half))
marked = "/tmp/new_cells_picture.gds"
layout.write(marked)

# Show the metal layers faintly and the new cells strongly
view = pya.LayoutView()
view.load_layout(marked, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {8: "#c8d4e0", 10: "#c8d8e8", 30: "#d4e4c8", 50: "#f0e4b8", 126: "#e0d0ec", 255: "#e00000"}
for node in view.each_layer():
    layer = node.source_layer
    node.visible = layer in shown
    if layer in shown:
        node.fill_color = int(shown[layer][1:], 16)
        node.frame_color = int(shown[layer][1:], 16)
        node.dither_pattern = 0 if layer == 255 else 1

# Save the picture
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"new_cells_picture: {len(points)} cells marked, wrote {png} ({width} x {height})")
