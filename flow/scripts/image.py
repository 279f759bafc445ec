# -----------------------------------------------------------------------------
# image.py : KLayout picture of placed cells, macros and pins
# -----------------------------------------------------------------------------

import os

import pya

stage = os.environ["STAGE"]
results = os.environ["RESULTS"]

# Class, layer and colour, drawn in this order
classes = {
    "die":   (200, 0xffffff),
    "tap":   (201, 0xb0b0b0),
    "logic": (202, 0x8fb35a),
    "flop":  (203, 0x2f62c0),
    "macro": (204, 0x404040),
    "pin":   (205, 0xe02020),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["DESIGN"])
layers = {kind: layout.layer(number, 0) for kind, (number, color) in classes.items()}
with open(f"{results}/{stage}.boxes") as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, color) in classes.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = 0x000000 if kind == "die" else color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(f"{results}/{stage}.png", 1200, 1200)
