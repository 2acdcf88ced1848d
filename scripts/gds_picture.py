# ==========================================================================
# gds_picture.py  PNG of the routed block's metal from its GDS
# ==========================================================================
# Usage: $PYTHON_EXE scripts/gds_picture.py block.gds picture.png WIDTH HEIGHT
import sys

import klayout.lay as lay

gds, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Signal layers of the platform's layer map, lowest first. The M8 and M9
# mesh would cover the rest at this scale.
metals = [
    ("M2", 20, 0x4A90D9),
    ("M3", 30, 0x2E7D32),
    ("M4", 40, 0xE07B00),
    ("M5", 50, 0x8E24AA),
    ("M6", 60, 0xC62828),
    ("M7", 70, 0x00838F),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for name, number, color in metals:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

# Die outline
node = lay.LayerPropertiesNode()
node.source = "235/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
node.width = 1
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
