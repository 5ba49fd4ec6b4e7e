#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py  Supply feed points of the top and the tile
# ---------------------------------------------------------------------------
import argparse
import math
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which(os.environ.get("OPENROAD", "openroad"))
    if not openroad:
        print("power_sources: FAIL no openroad, which reads the databases")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
SETTINGS = ("BUMP_PITCH", "BUMP_PAD", "TILE_FEED_PITCH")
TILE = re.compile(r"^u_tile(\d+)$")

# Direction of the master's x and y axes in each placement orientation
ORIENTATIONS = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}


def fail(message):
    print(f"power_sources: FAIL {message}")
    sys.exit(1)


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def in_root(path):
    return os.path.join(ROOT, path)


def read_settings(path):
    if not os.path.isfile(path):
        fail(f"no flow settings {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(\S+)\s*$", line)
            if match and match.group(1) in SETTINGS:
                try:
                    settings[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail(f"{path}: {match.group(1)} is not a number: {match.group(2)}")
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        fail(f"{path} sets no {' '.join(missing)}")
    return settings


def open_block(path, lefs):
    if not os.path.isfile(path):
        fail(f"no database {relative(path)}")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        if not lefs:
            fail(f"{path} is a DEF, and no --lef was given")
        for lef in lefs:
            if not os.path.isfile(lef):
                fail(f"no LEF {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def supply_shapes(block, name):
    """Wires by layer and via centres by bottom layer of one supply net."""
    net = block.findNet(name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{block.getName()} has no supply net {name}")
    wires, vias = {}, {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                bottom, top = via_layers(box)
                vias.setdefault(bottom, set()).add(centre(box))
                vias.setdefault("to_" + top, set()).add(centre(box))
            else:
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                wires.setdefault(box.getTechLayer().getName(), []).append(rect)
    return wires, vias


# ---- Top: bump pins ---------------------------------------------------------
def expected_bumps(block, settings):
    """Bump centres by net, placed as the power grid script places them."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    pitch, pad = settings["BUMP_PITCH"], settings["BUMP_PAD"]
    columns = int((width - pad) / pitch) + 1
    rows = int((height - pad) / pitch) + 1
    x0 = width / 2 - (columns - 1) * pitch / 2
    y0 = height / 2 - (rows - 1) * pitch / 2
    bumps = {name: set() for name in NETS}
    for i in range(columns):
        for j in range(rows):
            name = NETS[(i + j) % 2]
            bumps[name].add((round((x0 + i * pitch) * dbu), round((y0 + j * pitch) * dbu)))
    return bumps


def bump_pins(block, settings, shapes):
    """Pin boxes of each net by bump centre. Every pin must be a piece of one
    of the net's M9 straps under the footprint of one of the net's bumps, and
    every bump must have one."""
    dbu = block.getDbUnitsPerMicron()
    half = round(settings["BUMP_PAD"] * dbu / 2)
    expected = expected_bumps(block, settings)
    pins = {}
    for name in NETS:
        bterm = block.findBTerm(name)
        if bterm is None:
            fail(f"{block.getName()} has no {name} pin")
        straps = shapes[name][0].get("M9", [])
        found = {bump: [] for bump in expected[name]}
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() != "M9":
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                where = f"{name} pin at {rect[0] / dbu:.3f} {rect[1] / dbu:.3f}"
                if not any(x1 <= rect[0] and rect[2] <= x2 and y1 <= rect[1] and rect[3] <= y2
                           for x1, y1, x2, y2 in straps):
                    fail(f"{where} lies on no {name} M9 strap")
                owners = [(x, y) for x, y in expected[name]
                          if x - half <= rect[0] and rect[2] <= x + half and y - half <= rect[1] and rect[3] <= y + half]
                if not owners:
                    fail(f"{where} lies under no {name} bump of the {settings['BUMP_PITCH']:g} um "
                         f"checkerboard centred on the die")
                found[owners[0]].append(rect)
        bare = sorted(bump for bump, rects in found.items() if not rects)
        if bare:
            fail(f"{len(bare)} {name} bumps have no pin under them, first at "
                 f"{bare[0][0] / dbu:.3f} {bare[0][1] / dbu:.3f}")
        pins[name] = found
    return pins


def pin_points(pin, feeds):
    """Points along one pin's strap piece: both ends and every via down from
    M9 there."""
    x1, y1, x2, y2 = pin
    x = (x1 + x2) // 2
    inset = (x2 - x1) // 2
    ys = {y1 + inset, y2 - inset}
    ys |= {y for vx, y in feeds if x1 <= vx <= x2 and y1 + inset <= y <= y2 - inset}
    return {(x, y) for y in ys}


# ---- Tile: via stacks on its M6 straps ---------------------------------------
def tiles_of(block):
    tiles = {}
    for inst in block.getInsts():
        match = TILE.match(inst.getName())
        if match and inst.getMaster().isBlock():
            tiles[int(match.group(1))] = inst
    if sorted(tiles) != list(range(8)):
        fail(f"{block.getName()} holds tile instances for banks {sorted(tiles)}, expected 0 to 7")
    return tiles


def to_top(inst, x, y):
    sx, sy = ORIENTATIONS[inst.getOrient()]
    box = inst.getBBox()
    master = inst.getMaster()
    return (box.xMin() + (x if sx > 0 else master.getWidth() - x),
            box.yMin() + (y if sy > 0 else master.getHeight() - y))


def to_tile(inst, x, y):
    sx, sy = ORIENTATIONS[inst.getOrient()]
    box = inst.getBBox()
    master = inst.getMaster()
    x, y = x - box.xMin(), y - box.yMin()
    return (x if sx > 0 else master.getWidth() - x, y if sy > 0 else master.getHeight() - y)


def pin_straps(inst, name):
    """The master's M6 pin shapes of a net, in the top's frame."""
    mterm = inst.getMaster().findMTerm(name)
    if mterm is None:
        fail(f"tile master has no {name} pin")
    straps = []
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
                ax, ay = to_top(inst, box.xMin(), box.yMin())
                bx, by = to_top(inst, box.xMax(), box.yMax())
                straps.append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
    if not straps:
        fail(f"tile master has no {name} pin on M6")
    return straps


def stack_sites(inst, name, vias):
    """Centres of full M6 to M9 stacks that land on the instance's pins."""
    if inst.getOrient() not in ORIENTATIONS:
        fail(f"{inst.getName()} is placed {inst.getOrient()}, which this script does not map")
    stacks = vias.get("M6", set()) & vias.get("M7", set()) & vias.get("M8", set())
    straps = pin_straps(inst, name)
    return sorted(to_tile(inst, *site) for site in stacks if any(inside(site, strap) for strap in straps))


def feed_gap(sites, straps):
    """Farthest distance from a point of the net's tile straps to a site."""
    widest = 0.0
    for x1, y1, x2, y2 in straps:
        y = (y1 + y2) / 2
        for step in range(0, x2 - x1 + 1, 270):
            x = x1 + step
            widest = max(widest, min(math.hypot(x - sx, y - sy) for sx, sy in sites))
    return widest


def tile_straps(block, name):
    wires, _ = supply_shapes(block, name)
    straps = wires.get("M6", [])
    if not straps:
        fail(f"{block.getName()} has no {name} straps on M6")
    return straps


# ---- Output -----------------------------------------------------------------
def write_sources(path, header, points, dbu):
    lines = [f"# {line}" for line in header] + ["", "[power]"]
    for name in NETS:
        lines.append(f"sources.{name} = [")
        lines += [f'    ["{layer}", {x / dbu:.3f}, {y / dbu:.3f}],' for layer, x, y in points[name]]
        lines.append("]")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Feed points of the top's bumps and the tile's via stacks")
    parser.add_argument("--top", default=in_root("build/lsq_top/3_pdn.odb"),
                        help="top database (.odb, or .def with --lef)")
    parser.add_argument("--tile", default=in_root("build/lsq_tile/3_pdn.odb"), help="tile database")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF input, technology first")
    parser.add_argument("--config", default=in_root("flow/lsq_top/config.mk"))
    parser.add_argument("--top-out", default=in_root("signoff/lsq_top.sources.toml"))
    parser.add_argument("--tile-out", default=in_root("signoff/lsq_tile.sources.toml"))
    parser.add_argument("--sites", default=in_root("build/checks/power_sources/tile_sites.tsv"),
                        help="every instance's stack sites in both frames")
    parser.add_argument("--spine-sites", default=in_root("build/checks/power_sources/spine_sites.tsv"),
                        help="the top's own stack sites, outside the tiles")
    parser.add_argument("--instance-out", default=in_root("build/ir/sources"),
                        help="folder for one tile sources file per instance")
    args = parser.parse_args()

    settings = read_settings(args.config)
    top = open_block(args.top, args.lef)
    dbu = top.getDbUnitsPerMicron()

    # Bump feeds of the top
    shapes = {name: supply_shapes(top, name) for name in NETS}
    pins = bump_pins(top, settings, shapes)
    top_points = {}
    for name in NETS:
        feeds = shapes[name][1].get("to_M9", set())
        top_points[name] = []
        for bump, rects in sorted(pins[name].items()):
            points = set()
            for rect in rects:
                points |= pin_points(rect, feeds)
            if len(points) < 2:
                fail(f"{name} bump at {bump[0] / dbu:.3f} {bump[1] / dbu:.3f} covers {len(points)} strap points")
            top_points[name] += [("M9", x, y) for x, y in sorted(points)]

    # Stack sites of every tile instance
    tiles = tiles_of(top)
    tile = open_block(args.tile, args.lef)
    if tile.getDbUnitsPerMicron() != dbu:
        fail("the two databases differ in units")
    own_straps = {name: tile_straps(tile, name) for name in NETS}
    sites = {}
    for bank, inst in sorted(tiles.items()):
        for name in NETS:
            found = stack_sites(inst, name, shapes[name][1])
            if not found:
                fail(f"{inst.getName()} has no {name} stack on its M6 pins")
            off = [site for site in found if not any(inside(site, strap) for strap in own_straps[name])]
            if off:
                x, y = off[0]
                fail(f"{len(off)} {name} stack sites of {inst.getName()} miss the tile's own M6 straps, "
                     f"first at {x / dbu:.3f} {y / dbu:.3f}: the tile view at the top and {relative(args.tile)} differ")
            sites[bank, name] = found

    # Stacks of the spine's own grid
    outlines = [inst.getBBox() for inst in tiles.values()]
    spine_sites = {}
    for name in NETS:
        vias = shapes[name][1]
        stacks = vias.get("M6", set()) & vias.get("M7", set()) & vias.get("M8", set())
        spine_sites[name] = sorted(site for site in stacks if not any(
            box.xMin() <= site[0] <= box.xMax() and box.yMin() <= site[1] <= box.yMax() for box in outlines))
        if not spine_sites[name]:
            fail(f"{top.getName()} has no {name} stack outside the tiles")

    # The tile is fed at one instance's sites for each net: the one whose
    # stacks leave the widest gap, since the two columns see the M9 straps at
    # different offsets. No point of a tile strap may lie more than half the
    # feed pitch from a stack.
    print(f"{'instance':<10} {'net':<4} {'sites':>5} {'gap_um':>7}")
    chosen = {}
    widest = {}
    for name in NETS:
        ranked = []
        for bank in sorted(tiles):
            gap = feed_gap(sites[bank, name], own_straps[name]) / dbu
            ranked.append((-round(gap, 3), len(sites[bank, name]), bank))
            print(f"u_tile{bank:<4} {name:<4} {len(sites[bank, name]):>5} {gap:>7.3f}")
        chosen[name] = min(ranked)[2]
        widest[name] = -min(ranked)[0]
    limit = settings["TILE_FEED_PITCH"] / 2
    for name in NETS:
        if widest[name] > limit + 0.001:
            fail(f"a {name} strap of u_tile{chosen[name]} runs {widest[name]:.3f} um from the nearest stack, "
                 f"half of TILE_FEED_PITCH is {limit:g}")

    # Files
    sources = relative(args.top)
    write_sources(args.top_out, [
        f"Generated by scripts/power_sources.py from {sources}: do not edit",
        f"Feed points on the M9 straps under the {len(pins['VDD']) + len(pins['VSS'])} bumps",
    ], top_points, dbu)
    tile_points = {name: [("M6", x, y) for x, y in sites[chosen[name], name]] for name in NETS}
    write_sources(args.tile_out, [
        f"Generated by scripts/power_sources.py from {sources} and {relative(args.tile)}: do not edit",
        f"Via stack sites of u_tile{chosen['VDD']} (VDD) and u_tile{chosen['VSS']} (VSS), in the tile's frame",
    ], tile_points, dbu)
    for bank in sorted(tiles):
        write_sources(os.path.join(args.instance_out, f"u_tile{bank}.sources.toml"), [
            f"Generated by scripts/power_sources.py from {sources} and {relative(args.tile)}: do not edit",
            f"Via stack sites of u_tile{bank}, placed {tiles[bank].getOrient()}, in the tile's frame",
        ], {name: [("M6", x, y) for x, y in sites[bank, name]] for name in NETS}, dbu)
    os.makedirs(os.path.dirname(os.path.abspath(args.sites)), exist_ok=True)
    with open(args.sites, "w") as handle:
        handle.write(f"{'instance':<10} {'net':<4} {'x_um':>9} {'y_um':>9} {'tile_x_um':>9} {'tile_y_um':>9}\n")
        for (bank, name), found in sorted(sites.items()):
            for x, y in found:
                tx, ty = to_top(tiles[bank], x, y)
                handle.write(f"u_tile{bank:<4} {name:<4} {tx / dbu:>9.3f} {ty / dbu:>9.3f} {x / dbu:>9.3f} {y / dbu:>9.3f}\n")

    print(f"top:  {len(top_points['VDD'])} VDD and {len(top_points['VSS'])} VSS points under "
          f"{len(pins['VDD'])} and {len(pins['VSS'])} bumps, written to {relative(args.top_out)}")
    print(f"tile: {len(tile_points['VDD'])} VDD sites of u_tile{chosen['VDD']} and "
          f"{len(tile_points['VSS'])} VSS sites of u_tile{chosen['VSS']}, written to {relative(args.tile_out)}")
    os.makedirs(os.path.dirname(os.path.abspath(args.spine_sites)), exist_ok=True)
    with open(args.spine_sites, "w") as handle:
        handle.write(f"{'net':<4} {'x_um':>9} {'y_um':>9}\n")
        for name in NETS:
            for x, y in spine_sites[name]:
                handle.write(f"{name:<4} {x / dbu:>9.3f} {y / dbu:>9.3f}\n")

    print(f"spine: {len(spine_sites['VDD'])} VDD and {len(spine_sites['VSS'])} VSS stacks outside the tiles, "
          f"in {relative(args.spine_sites)}")
    print(f"each instance: its own sites in {relative(args.instance_out)}/u_tile0..7.sources.toml")
    print(f"power_sources: PASS, sites of all eight instances in {relative(args.sites)}")


if __name__ == "__main__":
    main()
