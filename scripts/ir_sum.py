#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_sum.py  Static drop of each tile instance through both levels
# ---------------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
TILES = [f"u_tile{bank}" for bank in range(8)]
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

TILE_DATABASE = "build/lsq_tile/6_final.odb"

# 3 % of the supply at 1.25 times the virus power, and the drop is linear
# in the current
LIMIT_PCT = 2.4
SCALE = 1.25


def fail(message):
    print(f"ir_sum: FAIL {message}")
    sys.exit(1)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def read_run(folder):
    """Power corner, supply and tile database of one signoff run, from its report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"{path} has no {name} check")
    total = next((item for item in checks["power"].get("items", []) if item.get("name") == "total"), None)
    corner = re.search(r"\bcorner (\S+)", total.get("text", "")) if total else None
    if not corner:
        fail(f"{path}: the power check gives no total with its corner")
    figures = report.get("figures", {})
    share, drop = figures.get("ir_drop_pct"), figures.get("ir_drop_mv")
    if not (is_number(share) and is_number(drop) and share > 0):
        fail(f"{path} has no ir_drop_pct and ir_drop_mv figures")
    return corner.group(1), drop / share / 10.0, report.get("inputs", {}).get(TILE_DATABASE)


def read_voltages(folder, net):
    """Rows of instance, x, y and voltage of one net's voltage file."""
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for row in reader:
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{path}: unparsed line {reader.line_num}: {','.join(row)}")
    if not rows:
        fail(f"{path} holds no voltage")
    return rows


def worst(rows, reference):
    """The largest drop of the rows, with its row."""
    return max((abs(voltage - reference), (name, x, y)) for name, x, y, voltage in rows)


def main():
    parser = argparse.ArgumentParser(description="Top drop at each tile plus the tile's own drop")
    parser.add_argument("--tile-run", default=os.path.join(ROOT, "build/signoff/lsq_tile"),
                        help="signoff --out folder of the tile, fed at one pattern of sites")
    parser.add_argument("--instance-runs",
                        help="signoff --out folder of each instance's own tile run, with {instance} "
                             "for its name (build/signoff/lsq_tile_{instance}); replaces --tile-run")
    parser.add_argument("--top-run", default=os.path.join(ROOT, "build/signoff/lsq_top"),
                        help="signoff --out folder of the top")
    args = parser.parse_args()

    top_corner, top_supply, _ = read_run(args.top_run)
    if args.instance_runs:
        if "{instance}" not in args.instance_runs:
            fail(f"--instance-runs {args.instance_runs} holds no {{instance}}")
        tile_runs = {name: args.instance_runs.format(instance=name) for name in TILES}
    else:
        tile_runs = {name: args.tile_run for name in TILES}
    databases = {}
    for folder in sorted(set(tile_runs.values())):
        tile_corner, tile_supply, database = read_run(folder)
        if tile_corner != top_corner or abs(tile_supply - top_supply) > 5e-4:
            fail(f"the tile's power in {folder} ran at {tile_corner} ({tile_supply:.3f} V) "
                 f"and the top's at {top_corner} ({top_supply:.3f} V)")
        databases.setdefault(database, []).append(folder)
    if len(databases) > 1:
        fail("the tile runs read different tile databases: "
             + "; ".join(f"{(key or 'none')[:12]} in {' '.join(folders)}" for key, folders in databases.items()))
    supply = top_supply
    limit = LIMIT_PCT / 100 * supply

    # The top sees each tile as one supply node per net, joined to all of
    # its M6 pins and so to every stack site on them: that node's drop is
    # the top's drop at the sites.
    sums = []
    print(f"{'instance':<10} {'net':<4} {'top_mV':>7} {'tile_mV':>8} {'sum_mV':>7} {'sum_pct':>8} "
          f"{'x1.25_pct':>9}  tile worst at")
    for net in NETS:
        reference = supply if net == "VDD" else 0.0
        own = {folder: worst(read_voltages(folder, net), reference) for folder in set(tile_runs.values())}
        top_rows = read_voltages(args.top_run, net)
        spine_rows = [row for row in top_rows if row[0] not in TILES]
        for name in TILES:
            rows = [row for row in top_rows if row[0] == name]
            if not rows:
                fail(f"the top's {net} voltage file has no row for {name}")
            top_drop, _ = worst(rows, reference)
            tile_drop, tile_at = own[tile_runs[name]]
            total = top_drop + tile_drop
            sums.append((total, name, net))
            print(f"{name:<10} {net:<4} {1e3 * top_drop:>7.2f} {1e3 * tile_drop:>8.2f} {1e3 * total:>7.2f} "
                  f"{100 * total / supply:>8.3f} {SCALE * 100 * total / supply:>9.3f}  "
                  f"{tile_at[0]} ({tile_at[1]:g}, {tile_at[2]:g})")
        if spine_rows:
            spine_drop, spine_at = worst(spine_rows, reference)
            print(f"{'spine':<10} {net:<4} {1e3 * spine_drop:>7.2f} {'':>8} {1e3 * spine_drop:>7.2f} "
                  f"{100 * spine_drop / supply:>8.3f} {SCALE * 100 * spine_drop / supply:>9.3f}  "
                  f"top's own run, at {spine_at[0]}")

    feeds = "each instance's own sites" if args.instance_runs else "one pattern of sites for every instance"
    print(f"tile runs fed at {feeds}; static drop is linear in the current, so the x1.25 column "
          f"is {SCALE:g} times the sum, against {SCALE * LIMIT_PCT:g} %")
    total, name, net = max(sums)
    summary = (f"worst sum {1e3 * total:.2f} mV at {name} {net}, {100 * total / supply:.3f} % of "
               f"{supply:.3f} V (power corner {top_corner}), limit {LIMIT_PCT} % ({1e3 * limit:.2f} mV); "
               f"{SCALE * 100 * total / supply:.3f} % at {SCALE:g} x virus power, limit {SCALE * LIMIT_PCT:g} %")
    if total > limit:
        fail(summary)
    print(f"ir_sum: PASS {summary}")


if __name__ == "__main__":
    main()
