#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_seven_tiles.py  Small top layout with one tile left out
# ---------------------------------------------------------------------------
import os
import sys

import klayout.db as kdb

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)

# Tile of one M1 box, written alone as its own layout
tile_layout = kdb.Layout()
tile_layout.dbu = 0.00025
tile = tile_layout.create_cell("lsq_tile")
tile.shapes(tile_layout.layer(19, 0)).insert(kdb.DBox(0, 0, 10, 20))
tile_layout.write(os.path.join(folder, "lsq_tile.gds"))

# Top with the tiles in two columns, bank 7 missing
tile_layout.create_cell("lsq_top")
top = tile_layout.cell("lsq_top")
for bank in range(7):
    column, row = divmod(bank, 4)
    top.insert(kdb.DCellInstArray(tile.cell_index(), kdb.DTrans(column * 15.0, row * 25.0)))
tile_layout.write(os.path.join(folder, "lsq_top.gds"))
