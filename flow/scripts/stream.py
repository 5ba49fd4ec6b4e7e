#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stream.py  GDS of the final layout with the kit's cells
# ---------------------------------------------------------------------------
import os
import sys

import klayout.db as kdb


def main():
    platform = os.environ["PLATFORM_DIR"]
    build = os.environ["BUILD"]
    design = os.environ["DESIGN_NAME"]

    # Layer map from the platform's technology file
    tech = kdb.Technology()
    tech.load(f"{platform}/KLayout/asap7.lyt")
    options = tech.load_layout_options

    # The technology file names its LEFs relative to the DEF's folder, so a
    # DEF read from elsewhere would lose its vias; absolute paths avoid that.
    # The top's DEF places tiles too: without the tile's LEF the reader knows
    # no outline for them and mirrors a west-column tile about its origin,
    # one tile width west of its place (run top-route-shift).
    lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
    if os.environ.get("TILE_LEF"):
        lefs.append(os.environ["TILE_LEF"])
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]

    layout = kdb.Layout()
    layout.read(f"{build}/6_final.def", options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream: no cell {design} in the DEF")

    # Cells stay instances, their LEF shapes replaced by the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for flavour in ("L", "SL", "R"):
        layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")

    # The top takes each tile's own streamed layout. The tile's file holds
    # the kit cells and vias that the top already has, and read on top of
    # them, as a plain read does, it left every shape of those cells twice.
    # Its other cells are skipped, and only the tile cell, marked as a ghost,
    # is filled from it.
    if os.environ.get("TILE_GDS"):
        tile_layout = kdb.Layout()
        tile_layout.read(os.environ["TILE_GDS"])
        for tile_top in tile_layout.top_cells():
            tile = layout.cell(tile_top.name)
            if tile is None or not tile.is_empty():
                sys.exit(f"stream: the top places no empty cell {tile_top.name} for {os.environ['TILE_GDS']}")
            tile.ghost_cell = True
        tile_options = kdb.LoadLayoutOptions()
        tile_options.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
        layout.read(os.environ["TILE_GDS"], tile_options)

    final = kdb.Layout()
    final.dbu = layout.dbu
    final.create_cell(design).copy_tree(top)

    empty = [cell.name for cell in final.each_cell() if cell.is_empty()]
    orphans = [cell.name for cell in final.each_cell()
               if cell.name != design and cell.parent_cells() == 0]
    if empty or orphans:
        sys.exit(f"stream: {len(empty)} cells without layout ({', '.join(empty[:10])}), "
                 f"{len(orphans)} orphan cells ({', '.join(orphans[:10])})")

    final.write(f"{build}/6_final.gds")
    print(f"stream: {build}/6_final.gds, {final.cells()} cells")


if __name__ == "__main__":
    main()
