# ==========================================================================
# routed_picture.py  Labelled PNG of the routed block's floorplan
# ==========================================================================
# Usage: $PYTHON_EXE scripts/routed_picture.py boxes.txt picture.png WIDTH RUN
# Draws the boxes of routed_boxes.tcl: die and core outlines, rows, logic
# cells, the spare clusters, and each macro with its pin edge, labelled
# with its column (c0 west) and role (S summary, F0 F1 fingerprint, P0 P1
# payload).
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width, run = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

regions = {}
macros = {}
pins = {}
with open(boxes) as lines:
    for line in lines:
        kind, *fields = line.split()
        if kind == "dbu":
            dbu = 1 / int(fields[0])
            continue
        box = db.Box(*map(int, fields[-4:]))
        if kind == "macro":
            macros[fields[0].replace("\\", "")] = box
        elif kind == "pins":
            pins[fields[0].replace("\\", "")] = box
        else:
            regions.setdefault(kind, db.Region()).insert(box)

# Layers bottom first: fill, frame, frame width in pixels. A text takes the
# global text colour, but its origin dot takes the frame colour of its
# layer, so labels sit on layers framed in the colour under them.
styles = [
    ("row", 0xF1F3F5, 0xF1F3F5, 0),
    ("cell", 0xC9D3DD, 0xC9D3DD, 0),
    ("S", 0xF3C26B, 0xF3C26B, 0),
    ("F0", 0x8CCB7E, 0x8CCB7E, 0),
    ("F1", 0x5FAF55, 0x5FAF55, 0),
    ("P0", 0xF2A08E, 0xF2A08E, 0),
    ("P1", 0xE0735C, 0xE0735C, 0),
    ("outline", None, 0x3A3A3A, 1),
    ("pins", 0x2A2A2A, 0x2A2A2A, 0),
    ("spare", 0x1F5FBF, 0x0B2E66, 1),
    ("core", None, 0x7A7A7A, 1),
    ("die", None, 0x000000, 2),
    ("caption", None, 0xFFFFFF, 1),
]
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("abelia_fim")
layers = {kind: layout.layer(number, 0) for number, (kind, *_) in enumerate(styles, 1)}

die = regions["die"].bbox()
top.shapes(layers["die"]).insert(die)
top.shapes(layers["core"]).insert(regions["core"].bbox())
top.shapes(layers["row"]).insert(regions["row"])
top.shapes(layers["cell"]).insert(regions["cell"])

# A cluster is one row of cells, under a pixel high at this scale, so each
# is drawn 1 um larger all round
clusters = regions.get("spare", db.Region()).merged().sized(int(1.0 / dbu))
top.shapes(layers["spare"]).insert(clusters)


def label(layer, string, x, y, size):
    # Font 2 is the viewer's sans serif, scaled with the view
    text = db.Text(string, db.Trans(db.Vector(x, y)))
    text.font = 2
    text.size = int(size / dbu)
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(layers[layer]).insert(text)


# Columns west to east from the placement, roles from the instance names
columns = sorted({box.left for box in macros.values()})
for name, box in macros.items():
    match = re.search(r"\[(\d+)\]\.u_(fingerprint|payload|summary)_ram", name)
    index, kind = int(match.group(1)), match.group(2)
    if kind == "summary":
        role, detail = "S", f"level {index}"
    else:
        role, detail = f"{kind[0].upper()}{index // 2}", f"bank {index}"

    top.shapes(layers[role]).insert(box)
    top.shapes(layers["outline"]).insert(box)
    top.shapes(layers["pins"]).insert(pins[name].enlarged(int(0.5 / dbu), 0))
    center = box.center()
    label(role, f"c{columns.index(box.left)} {role}", center.x, center.y + int(2.4 / dbu), 3.0)
    label(role, detail, center.x, center.y - int(2.8 / dbu), 2.4)

caption = f"abelia_fim, {run}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um"
if clusters.count() > 0:
    label("caption", caption, die.center().x, die.bottom - int(3.4 / dbu), 3.0)
    label("caption", f"{clusters.count()} spare clusters (blue)", die.center().x, die.bottom - int(8.2 / dbu), 3.0)
else:
    label("caption", caption, die.center().x, die.bottom - int(6.0 / dbu), 3.4)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#1a1a1a")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, fill, frame, line) in enumerate(styles, 1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = fill
        node.dither_pattern = 0
    node.frame_color = frame
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Die with a margin, and room for the caption below
area = db.DBox(die.left * dbu - 3.0, die.bottom * dbu - 10.0, die.right * dbu + 3.0, die.top * dbu + 3.0)
height = round(width * area.height() / area.width())
view.save_image_with_options(picture, width, height, 0, 3, 0, area, False)
