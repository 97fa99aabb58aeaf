# ============================================================================
# pictures.py : layout and density pictures with KLayout
# ============================================================================
#
# Usage: $PYTHON_EXE flow/pictures.py FOLDER

import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

folder = sys.argv[1]

# Drawing order: outline, cells by unit, macros, pins
UNIT_COLOURS = {
    "die": 0x404040, "top": 0xd0d0d0,
    "u_bank0": 0xe6194b, "u_bank1": 0xf58231, "u_peer_rx": 0x3cb44b, "u_peer_tx": 0x4363d8,
    "u_intake": 0xffe119, "u_map": 0x911eb4, "u_member": 0x46f0f0, "u_tags": 0xf032e6,
    "u_regs": 0xbcf60c, "macro": 0x8c8c8c, "pin": 0xffffff,
}


def save_picture(boxes, colours, name, width, height):
    """Boxes by layer name, drawn filled in their colours, into FOLDER/name."""
    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("pse")
    view.cellview(index).cell = top
    for number, (kind, shapes) in enumerate(boxes.items()):
        layer = layout.layer(number + 1, 0)
        for box in shapes:
            top.shapes(layer).insert(box)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0@{index + 1}"
        properties.name = kind
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(os.path.join(folder, name), width, height)


# Layout: macros, cells coloured by unit, pins
boxes = {}
with open(os.path.join(folder, "outlines.csv")) as handle:
    for row in csv.DictReader(handle):
        kind = row["kind"] if row["kind"] in UNIT_COLOURS else "top"
        box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        boxes.setdefault(kind, []).append(box)
ordered = {kind: boxes[kind] for kind in UNIT_COLOURS if kind in boxes}
save_picture(ordered, UNIT_COLOURS, "layout.png", 500, 950)

# Density: one colour for each step of 10 %, from blue to red
steps = {}
colours = {}
with open(os.path.join(folder, "density.csv")) as handle:
    for row in csv.DictReader(handle):
        step = min(10, int(float(row["density"]) * 10))
        box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        steps.setdefault(f"d{step:02d}", []).append(box)
for step in range(11):
    shade = int(255 * step / 10)
    colours[f"d{step:02d}"] = (shade << 16) | ((255 - abs(2 * shade - 255)) << 8) | (255 - shade)
save_picture(dict(sorted(steps.items())), colours, "density.png", 400, 760)
