# ==========================================================================
# layout_picture.py  Draws the boxes of layout_boxes.tcl as a PNG
# ==========================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py boxes.txt picture.png WIDTH HEIGHT
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Kinds and colours
kinds = "DKCFMP"
colors = {"D": 0x000000, "K": 0x808080, "C": 0x4A90D9, "F": 0xE07B00, "M": 0x2E7D32, "P": 0xC00000}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("abelia_fim")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}

# Pins are widened so that they show at this scale
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        if kind == "P":
            x0, y0, x1, y1 = x0 - 400, y0 - 150, x1 + 400, y1 + 150
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for number, kind in enumerate(kinds, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colors[kind]
    node.frame_color = colors[kind]
    node.dither_pattern = 1 if kind in "DK" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
