#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# layout_picture.py  Small PNG of a placed level from its instance boxes
# ---------------------------------------------------------------------------
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path, height_px = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Colours by kind
colours = {
    "block": 0xd8dde6,
    "logic": 0x4a78c2,
    "flop":  0x2f9e6e,
    "clock": 0xd0452f,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
frame = layout.layer(100, 0)

die = None
for line in open(boxes_path):
    kind, *numbers = line.split()
    x0, y0, x1, y1 = (float(value) for value in numbers)
    box = db.DBox(x0, y0, x1, y1)
    if kind == "die":
        die = box
        continue
    top.shapes(layers[kind]).insert(box)

if die is None:
    sys.exit("layout_picture: no die line in " + boxes_path)
top.shapes(frame).insert(db.DPath([db.DPoint(die.left, die.bottom), db.DPoint(die.left, die.top),
                                   db.DPoint(die.right, die.top), db.DPoint(die.right, die.bottom),
                                   db.DPoint(die.left, die.bottom)], 0.4))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for kind, colour in list(colours.items()) + [("frame", 0x202020)]:
    number = 100 if kind == "frame" else list(colours).index(kind) + 1
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width_px = max(1, int(height_px * die.width() / die.height()))
view.save_image(png_path, width_px, height_px)
