"""Usage: $PYTHON_EXE flow/picture.py BOXES PNG

Draws the boxes from picture_boxes.tcl, standard cells coloured by the unit that
scripts/cell_classes.py gives them, with a legend of unit names and no cell names.
"""

import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200

# kind: fill colour, frame colour, dither pattern (0 solid, 1 hollow)
STYLES = {
    "die": (0xffffff, 0x000000, 1),
    "core": (0xffffff, 0x808080, 1),
    "sram": (0xd8d8d8, 0x404040, 0),
    "blockage": (0xffffff, 0xc00000, 1),
    "soft_blockage": (0xffffff, 0xe09090, 1),
    "u_input": (0x1f77b4, 0x1f77b4, 0),
    "u_normalizer": (0x17becf, 0x17becf, 0),
    "u_estimator": (0x2ca02c, 0x2ca02c, 0),
    "u_frame_timing": (0xbcbd22, 0xbcbd22, 0),
    "u_line_buffer": (0xff7f0e, 0xff7f0e, 0),
    "u_window": (0xd62728, 0xd62728, 0),
    "u_gain_match": (0x9467bd, 0x9467bd, 0),
    "u_output": (0x8c564b, 0x8c564b, 0),
    "u_tile_stats": (0xe377c2, 0xe377c2, 0),
    "u_mbist": (0x7f7f7f, 0x7f7f7f, 0),
    "u_regs": (0x393b79, 0x393b79, 0),
    "other": (0xa0a0a0, 0xa0a0a0, 0),
}
DRAW_ORDER = ["die", "core", "sram", "soft_blockage", "blockage"]

if len(sys.argv) != 3:
    sys.exit(__doc__)

boxes = {}
with open(sys.argv[1]) as source:
    for line in source:
        kind, *numbers = line.split()
        if len(numbers) != 4:
            sys.exit(f"unreadable line: {line.strip()}")
        if kind not in STYLES:
            kind = "other"
        boxes.setdefault(kind, []).append([float(number) for number in numbers])
if "die" not in boxes or "core" not in boxes:
    sys.exit("no die or core outline in the box file")

layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("placed")
kinds = DRAW_ORDER + [kind for kind in STYLES if kind not in DRAW_ORDER]
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(kinds)}
for kind, entries in boxes.items():
    for x1, y1, x2, y2 in entries:
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

# legend right of the die, units only
_, _, die_right, die_top = boxes["die"][0]
step = die_top / 24
units = [kind for kind in kinds if (kind.startswith("u_") or kind == "other") and kind in boxes]
for row, kind in enumerate(units):
    y = die_top - (row + 1) * step
    top.shapes(layers[kind]).insert(db.DBox(die_right + step, y, die_right + 1.6 * step, y + 0.6 * step))
    label = "logic, buffers" if kind == "other" else kind
    top.shapes(layers["die"]).insert(db.DText(label, db.DTrans(db.DVector(die_right + 1.8 * step, y))))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(0.5 * step))
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for kind in kinds:
    fill, frame, dither = STYLES[kind]
    node = lay.LayerPropertiesNode()
    node.source = f"{layers[kind] + 1}/0@1"
    node.source_layer = kinds.index(kind) + 1
    node.source_datatype = 0
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 1
view.zoom_box(db.DBox(0, -step, die_right + 6 * step, die_top + step))
height = int(WIDTH * (die_top + 2 * step) / (die_right + 6 * step))
view.save_image(sys.argv[2], WIDTH, height)
print(f"{sys.argv[2]}: {sum(len(entries) for entries in boxes.values())} boxes, {WIDTH} x {height} pixels")
