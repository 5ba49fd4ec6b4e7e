#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_picture.py  Small PNG of a routed level from its GDS
# ---------------------------------------------------------------------------
# Usage: gds_picture.py GDS PNG HEIGHT_PX
# Draws the routing layers M2 to M7 of the streamed layout, cells and
# tiles included, so that the picture shows the wires as built; the supply
# layers M8 and M9 would hide them. A tile has no M7 to M9; a GDS without M2 to M6 stops it.
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, png_path, height_px = sys.argv[1], sys.argv[2], int(sys.argv[3])

# GDS layer numbers of the kit's layer map, drawn from the lowest up
layers = [
    ("M2", 20, 0x9fb8e0),
    ("M3", 30, 0x6f9a5a),
    ("M4", 40, 0xc9a23f),
    ("M5", 50, 0x8a5cb8),
    ("M6", 60, 0xc2584a),
    ("M7", 70, 0x2f8f9e),
]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
missing = [name for name, number, _ in layers if number <= 60 and (number, 0) not in present]
layers = [layer for layer in layers if (layer[1], 0) in present]
if missing:
    sys.exit(f"gds_picture: {gds_path} has no shapes on {', '.join(missing)}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
view.select_cell(view.cellview(index).layout().cell(top.name).cell_index(), index)
for name, number, colour in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
width_px = max(1, int(height_px * box.width() / box.height()))
view.save_image(png_path, width_px, height_px)
