#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_maps.py  Static drop maps and hot spots of both levels
# ---------------------------------------------------------------------------
# Generates runs/ir_top.png and runs/ir_tiles.png from the voltage files of
# the top's signoff run and of each tile instance's own run.
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
TILES = [f"u_tile{bank}" for bank in range(8)]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Level shares of the limit at virus power
BUDGET_PCT = {"top": 1.8, "tile": 0.6}

# Map bins and hot-spot search in um
TOP_BIN, TILE_BIN = 1.08, 0.54
TOP_SPACING, TILE_SPACING = 20.0, 8.0
TOP_RADIUS, TILE_RADIUS = 5.4, 2.7
HOT_SPOTS = 4

# Colour steps of the scale, dark blue (no drop) to red (full scale)
RAMP = [0x30123b, 0x4145ab, 0x4675ed, 0x39a2fc, 0x1bcfd4, 0x24eca6,
        0x61fc6c, 0xa4fc3b, 0xd1e834, 0xf3c63a, 0xfe9b2d, 0xf36315]
STEPS = 24
EMPTY = 0xf2f2f2
INK = 0x202020
FEED = 0x000000

ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
CLOCK_NAME = re.compile(r"clk|clock|delaybuf", re.IGNORECASE)


def fail(message):
    print(f"ir_maps: FAIL {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


# ---- Inputs -----------------------------------------------------------------
def read_voltages(folder, net):
    path = need(os.path.join(folder, "ir", f"{net}.voltage.csv"))
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for row in reader:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                rows[row[0].replace("\\", "")] = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                fail(f"{path}: unparsed line {reader.line_num}: {','.join(row)}")
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def read_supply(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    share, drop = figures.get("ir_drop_pct"), figures.get("ir_drop_mv")
    if not share or not drop:
        fail(f"{path} has no ir_drop_pct and ir_drop_mv figures")
    return drop / share / 10.0


def read_power(folder):
    """Cell and total power of each instance."""
    path = need(os.path.join(folder, "power", "instances.tsv"))
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{path}: header {header} is not instance, cell, ..., total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                cells[fields[0].replace("\\", "")] = (fields[1], float(fields[-1]))
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {number}")
    return cells


def read_def(path):
    """Die box and block placements (name, x, y, orientation) of a DEF, in um."""
    need(path)
    units, die, blocks = None, None, {}
    placement = re.compile(r"^\s*-\s+(u_tile\d+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = placement.match(line)
                if match:
                    blocks[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path} gives no units or die area")
    return ([value / units for value in die],
            {name: (x / units, y / units, orient) for name, (x, y, orient) in blocks.items()})


def read_sites(path):
    """The top's own stack sites by net."""
    sites = {name: [] for name in NETS}
    with open(need(path)) as handle:
        if handle.readline().split() != ["net", "x_um", "y_um"]:
            fail(f"{path}: the header is not net, x_um, y_um")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            try:
                sites[fields[0]].append((float(fields[1]), float(fields[2])))
            except (IndexError, KeyError, ValueError):
                fail(f"{path}: unparsed line {number}")
    for name in NETS:
        if not sites[name]:
            fail(f"{path} has no {name} site")
    return sites


def read_sources(path, net):
    with open(need(path), "rb") as handle:
        data = tomllib.load(handle)
    points = data.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path} has no sources.{net}")
    return [(x, y) for _, x, y in points]


# ---- Maps -------------------------------------------------------------------
def drop_grid(rows, reference, origin, size, step):
    """Largest drop in each bin, by line and column; None where no instance lies."""
    columns, lines = math.ceil(size[0] / step), math.ceil(size[1] / step)
    grid = [[None] * columns for _ in range(lines)]
    for x, y, voltage in rows:
        # A terminal on a bin edge goes to the bin above it, so that rails
        # on row edges do not leave every other line of bins empty.
        i = min(lines - 1, max(0, int((y - origin[1]) / step + 1e-6)))
        j = min(columns - 1, max(0, int((x - origin[0]) / step + 1e-6)))
        drop = abs(voltage - reference)
        if grid[i][j] is None or drop > grid[i][j]:
            grid[i][j] = drop
    return grid


def largest(grid):
    return max(value for line in grid for value in line if value is not None)


def hot_spots(grid, step, spacing, origin):
    """Bins of greatest drop, each kept only if no kept one lies within spacing."""
    bins = sorted(((value, i, j) for i, line in enumerate(grid) for j, value in enumerate(line)
                   if value is not None), reverse=True)
    kept = []
    for value, i, j in bins:
        x, y = origin[0] + (j + 0.5) * step, origin[1] + (i + 0.5) * step
        if all(math.hypot(x - kx, y - ky) >= spacing for kx, ky, _ in kept):
            kept.append((x, y, value))
        if len(kept) == HOT_SPOTS:
            break
    return kept


def neighbourhood(x, y, radius, places, power, reference):
    """Power and cell counts by kind within radius of a point, and its worst cell."""
    kinds = {"clock": [0, 0.0], "gate": [0, 0.0], "flop": [0, 0.0], "logic": [0, 0.0]}
    worst = None
    for name, (px, py, voltage) in places.items():
        drop = abs(voltage - reference)
        if abs(px - x) > radius or abs(py - y) > radius or math.hypot(px - x, py - y) > radius:
            continue
        cell, watts = power.get(name, ("", 0.0))
        if watts <= 0.0:
            continue
        if cell.startswith("ICG"):
            kind = "gate"
        elif CLOCK_NAME.search(name):
            kind = "clock"
        elif re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
            kind = "flop"
        else:
            kind = "logic"
        kinds[kind][0] += 1
        kinds[kind][1] += watts
        if worst is None or drop > worst[1]:
            worst = (name, drop, cell)
    return kinds, worst


def colour(drop, scale):
    step = min(STEPS - 1, max(0, int(drop / scale * STEPS)))
    position = step / (STEPS - 1) * (len(RAMP) - 1)
    low = int(position)
    high = min(len(RAMP) - 1, low + 1)
    weight = position - low
    mixed = 0
    for shift in (16, 8, 0):
        a, b = (RAMP[low] >> shift) & 255, (RAMP[high] >> shift) & 255
        mixed |= int(round(a + (b - a) * weight)) << shift
    return step, mixed


# ---- Drawing ----------------------------------------------------------------
class Sheet:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("sheet")
        self.colours = {}

    def layer(self, key, rgb):
        if key not in self.colours:
            self.colours[key] = (self.layout.layer(len(self.colours) + 1, 0), rgb)
        return self.colours[key][0]

    def box(self, key, rgb, x1, y1, x2, y2):
        self.cell.shapes(self.layer(key, rgb)).insert(db.DBox(x1, y1, x2, y2))

    def frame(self, x1, y1, x2, y2, width):
        points = [db.DPoint(x1, y1), db.DPoint(x1, y2), db.DPoint(x2, y2), db.DPoint(x2, y1), db.DPoint(x1, y1)]
        self.cell.shapes(self.layer("ink", INK)).insert(db.DPath(points, width))

    def mark(self, x, y, half, key="feed", rgb=FEED):
        self.box(key, rgb, x - half, y - half, x + half, y + half)

    def cross(self, x, y, half, width):
        layer = self.layer("spot", 0xffffff)
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(x - half, y - half), db.DPoint(x + half, y + half)], width))
        self.cell.shapes(layer).insert(db.DPath([db.DPoint(x - half, y + half), db.DPoint(x + half, y - half)], width))

    def text(self, x, y, string):
        self.cell.shapes(self.layer("text", INK)).insert(db.DText(string, db.DTrans(db.DVector(x, y))))

    def grid(self, grid, origin, step, scale, transform):
        """Bins as boxes, runs of one colour along a line merged."""
        for i, line in enumerate(grid):
            columns = len(line)
            j = 0
            while j < columns:
                value = line[j]
                key = ("empty", EMPTY) if value is None else colour(value, scale)
                end = j + 1
                while end < columns:
                    other = line[end]
                    other_key = ("empty", EMPTY) if other is None else colour(other, scale)
                    if other_key != key:
                        break
                    end += 1
                ax, ay = transform(origin[0] + j * step, origin[1] + i * step)
                bx, by = transform(origin[0] + end * step, origin[1] + (i + 1) * step)
                self.box(key[0], key[1], min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
                j = end

    def legend(self, x, y, height, scale, supply):
        """Colour bar with ticks in mV and percent of the supply."""
        for step in range(STEPS):
            _, rgb = colour((step + 0.5) * scale / STEPS, scale)
            self.box(step, rgb, x, y + height * step / STEPS, x + 6, y + height * (step + 1) / STEPS)
        self.frame(x, y, x + 6, y + height, 0.3)
        for tick in range(5):
            value = scale * tick / 4
            self.text(x + 8, y + height * tick / 4, f"{1e3 * value:.2f} mV {100 * value / supply:.3f} %")

    def save(self, path, world, pixels_per_um):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("text-color", f"#{INK:06x}")
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(view.cellview(index).layout().cell("sheet").cell_index(), index)
        for key, (number, rgb) in sorted(self.colours.items(), key=lambda item: item[1][0]):
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(number).layer}/0@{index + 1}"
            node.fill_color = rgb
            node.frame_color = rgb
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(world)
        width = int(round(world.width() * pixels_per_um))
        height = int(round(world.height() * pixels_per_um))
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        view.save_image(path, width, height)


def orient_transform(x0, y0, width, height, orient):
    flip_x = orient in ("FN", "S", "MY", "R180")
    flip_y = orient in ("FS", "S", "MX", "R180")
    if orient not in ("N", "R0", "FN", "MY", "FS", "MX", "S", "R180"):
        fail(f"orientation {orient} is not mapped")
    return lambda x, y: (x0 + (width - x if flip_x else x), y0 + (height - y if flip_y else y))


def round_scale(value):
    return max(0.5e-3, math.ceil(value / 0.5e-3) * 0.5e-3)


def fixed_scale(given_mv, largest_drop, level):
    """The given full scale, which must hold the largest drop, or the rounded one."""
    if given_mv <= 0.0:
        return round_scale(largest_drop)
    if largest_drop > given_mv * 1e-3:
        fail(f"the {level} map's largest drop, {1e3 * largest_drop:.2f} mV, is over its given scale of {given_mv:.1f} mV")
    return given_mv * 1e-3


# ---- Main -------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Drop maps of the top and of each tile instance")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build/signoff/lsq_top"))
    parser.add_argument("--instance-runs", default=os.path.join(ROOT, "build/signoff/lsq_tile_{instance}"))
    parser.add_argument("--top-sources", default=os.path.join(ROOT, "signoff/lsq_top.sources.toml"))
    parser.add_argument("--instance-sources", default=os.path.join(ROOT, "build/ir/sources/{instance}.sources.toml"))
    parser.add_argument("--spine-sites", default=os.path.join(ROOT, "build/checks/power_sources/spine_sites.tsv"))
    parser.add_argument("--top-png", default=os.path.join(ROOT, "runs/ir_top.png"))
    parser.add_argument("--tiles-png", default=os.path.join(ROOT, "runs/ir_tiles.png"))
    parser.add_argument("--spots", default=os.path.join(ROOT, "build/ir/hot_spots.txt"))
    # A fixed full scale in mV, so that maps of two builds compare colour for
    # colour; without it the scale is the largest drop rounded up to 0.5 mV
    parser.add_argument("--top-scale-mv", type=float, default=0.0)
    parser.add_argument("--tile-scale-mv", type=float, default=0.0)
    args = parser.parse_args()

    supply = read_supply(args.top_run)
    die, placements = read_def(os.path.join(args.top_run, "layout", "final.def"))
    missing = [name for name in TILES if name not in placements]
    if missing:
        fail(f"the top's DEF places no {' '.join(missing)}")
    runs = {name: args.instance_runs.format(instance=name) for name in TILES}
    tile_die, _ = read_def(os.path.join(runs[TILES[0]], "layout", "final.def"))
    tile_size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
    report = []

    # Top: spine cells binned, each tile as its own supply node
    top_power = read_power(args.top_run)
    spine_sites = read_sites(args.spine_sites)
    top = {}
    for net in NETS:
        reference = supply if net == "VDD" else 0.0
        rows = read_voltages(args.top_run, net)
        nodes = {name: abs(rows[name][2] - reference) for name in TILES if name in rows}
        if len(nodes) != len(TILES):
            fail(f"the top's {net} voltage file lacks a row for a tile instance")
        spine = {name: place for name, place in rows.items() if name not in TILES}
        grid = drop_grid(spine.values(), reference, die[:2], (die[2] - die[0], die[3] - die[1]), TOP_BIN)
        top[net] = (grid, nodes, spine, read_sources(args.top_sources, net))
    top_scale = fixed_scale(args.top_scale_mv,
                            max(max(largest(grid), *nodes.values()) for grid, nodes, _, _ in top.values()), "top")

    sheet = Sheet()
    width = die[2] - die[0]
    gap = 12.0
    for column, net in enumerate(NETS):
        grid, nodes, spine, feeds = top[net]
        reference = supply if net == "VDD" else 0.0
        x0 = column * (width + gap)
        shift = lambda x, y, x0=x0: (x0 + x - die[0], y - die[1])
        sheet.grid(grid, die[:2], TOP_BIN, top_scale, shift)
        for name in TILES:
            tx, ty, orient = placements[name]
            step, rgb = colour(nodes[name], top_scale)
            ax, ay = shift(tx, ty)
            sheet.box(step, rgb, ax, ay, ax + tile_size[0], ay + tile_size[1])
            sheet.frame(ax, ay, ax + tile_size[0], ay + tile_size[1], 0.4)
            sheet.text(ax + 3, ay + tile_size[1] / 2 + 3, name)
            sheet.text(ax + 3, ay + tile_size[1] / 2 - 6, f"{1e3 * nodes[name]:.2f} mV")
        for x, y in feeds:
            sheet.mark(*shift(x, y), 0.6)
        for x, y, drop in hot_spots(grid, TOP_BIN, TOP_SPACING, die[:2]):
            sheet.cross(*shift(x, y), 3.0, 0.8)
            kinds, worst = neighbourhood(x, y, TOP_RADIUS, spine, top_power, reference)
            bump = min(math.hypot(x - fx, y - fy) for fx, fy in feeds)
            stack = min(math.hypot(x - sx, y - sy) for sx, sy in spine_sites[net])
            report.append(("top", net, x, y, drop, kinds, worst, bump, stack))
        sheet.frame(x0, 0, x0 + width, die[3] - die[1], 0.6)
        sheet.text(x0, die[3] - die[1] + 4, f"{net}, spine worst {1e3 * largest(grid):.2f} mV")
    legend_x = 2 * width + 2 * gap
    sheet.legend(legend_x, 0, 160, top_scale, supply)
    sheet.text(legend_x, 188, f"top share {BUDGET_PCT['top']} %")
    sheet.text(legend_x, 180, f"= {1e3 * BUDGET_PCT['top'] / 100 * supply:.1f} mV")
    sheet.save(args.top_png, db.DBox(-4, -4, legend_x + 100, die[3] - die[1] + 14), 1.5)

    # Tiles: each instance's own run, drawn as placed at the top
    tiles = {}
    for name in TILES:
        power = read_power(runs[name])
        for net in NETS:
            reference = supply if net == "VDD" else 0.0
            rows = read_voltages(runs[name], net)
            grid = drop_grid(rows.values(), reference, tile_die[:2], tile_size, TILE_BIN)
            sites = read_sources(args.instance_sources.format(instance=name), net)
            tiles[name, net] = (grid, rows, power, sites)
    tile_scale = fixed_scale(args.tile_scale_mv, max(largest(entry[0]) for entry in tiles.values()), "tile")

    sheet = Sheet()
    pitch_x, pitch_y = tile_size[0] + 8.0, tile_size[1] + 24.0
    for row, net in enumerate(NETS):
        for column, name in enumerate(TILES):
            grid, rows, power, sites = tiles[name, net]
            reference = supply if net == "VDD" else 0.0
            _, _, orient = placements[name]
            x0, y0 = column * pitch_x, (len(NETS) - 1 - row) * pitch_y
            place = orient_transform(x0, y0, tile_size[0], tile_size[1], orient)
            sheet.grid(grid, tile_die[:2], TILE_BIN, tile_scale, place)
            for x, y in sites:
                sheet.mark(*place(x, y), 0.25)
            for x, y, drop in hot_spots(grid, TILE_BIN, TILE_SPACING, tile_die[:2]):
                sheet.cross(*place(x, y), 1.6, 0.4)
                kinds, worst = neighbourhood(x, y, TILE_RADIUS, rows, power, reference)
                stack = min(math.hypot(x - sx, y - sy) for sx, sy in sites)
                report.append((name, net, x, y, drop, kinds, worst, None, stack))
            sheet.frame(x0, y0, x0 + tile_size[0], y0 + tile_size[1], 0.3)
            sheet.text(x0, y0 + tile_size[1] + 8, f"{name} {net} {ORIENT_NAMES.get(orient, orient)}")
            sheet.text(x0, y0 + tile_size[1] + 2, f"worst {1e3 * largest(grid):.2f} mV")
    legend_x = len(TILES) * pitch_x + 4
    sheet.legend(legend_x, 0, 120, tile_scale, supply)
    sheet.text(legend_x, 146, f"tile share {BUDGET_PCT['tile']} %")
    sheet.text(legend_x, 140, f"= {1e3 * BUDGET_PCT['tile'] / 100 * supply:.1f} mV")
    sheet.save(args.tiles_png, db.DBox(-3, -3, legend_x + 72, len(NETS) * pitch_y), 2.4)

    # Hot spots, each with the cells around it
    lines = [f"{'map':<8} {'net':<4} {'x_um':>7} {'y_um':>7} {'drop_mV':>8} {'bump_um':>7} {'stack_um':>8} "
             f"{'clock':>11} {'gate':>11} {'flop':>11} {'logic':>11}  worst cell"]
    for level, net, x, y, drop, kinds, worst, bump, stack in report:
        counts = " ".join(f"{kinds[kind][0]:>3} {1e6 * kinds[kind][1]:>5.0f}uW" for kind in ("clock", "gate", "flop", "logic"))
        where = f"{worst[0]} ({worst[2]})" if worst else "none"
        bump = f"{bump:>7.2f}" if bump is not None else f"{'':>7}"
        lines.append(f"{level:<8} {net:<4} {x:>7.2f} {y:>7.2f} {1e3 * drop:>8.3f} {bump} {stack:>8.2f} {counts}  {where}")
    lines.append(f"cells within {TOP_RADIUS:g} um (top) or {TILE_RADIUS:g} um (tile) of each spot: count and power; "
                 f"x and y in the level's own frame; distances to the nearest bump point and M6 to M9 stack of the net")
    os.makedirs(os.path.dirname(os.path.abspath(args.spots)), exist_ok=True)
    with open(args.spots, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"ir_maps: wrote {os.path.relpath(args.top_png, ROOT)} (scale {1e3 * top_scale:.1f} mV) and "
          f"{os.path.relpath(args.tiles_png, ROOT)} (scale {1e3 * tile_scale:.1f} mV)")


if __name__ == "__main__":
    main()
