# Layout picture

import pya

gds = gds_file
png = png_file
width = int(globals().get("width_px", "1200"))

# Load the layout
view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Show the metal layers only
layout = view.cellview(0).layout()
shown = {8: "#1f4e79", 10: "#2e75b6", 30: "#70ad47", 50: "#ffc000", 67: "#c00000", 126: "#7030a0", 134: "#a0a0a0"}
for node in view.each_layer():
    layer = node.source_layer
    visible = layer in shown
    node.visible = visible
    if visible:
        node.fill_color = int(shown[layer][1:], 16)
        node.frame_color = int(shown[layer][1:], 16)
        node.dither_pattern = 1

# Save the picture
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_picture: wrote {png} ({width} x {height})")
