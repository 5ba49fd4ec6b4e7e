#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_mix.py  Cell count and threshold-voltage mix of a netlist
# ---------------------------------------------------------------------------
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+\\?(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_]\S*)\s+\\?\S+\s*\($")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
FLAVOUR = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT = 25.0


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = modules.setdefault(match.group(1), collections.Counter())
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current is not None and match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                current[match.group(1)] += 1
    return modules


# Kept modules are written once, so each cell counts once per instance path
def flatten(modules, name, cache):
    if name in cache:
        return cache[name]
    total = collections.Counter()
    for child, count in modules[name].items():
        if child in modules:
            for cell, number in flatten(modules, child, cache).items():
                total[cell] += count * number
        else:
            total[child] += count
    cache[name] = total
    return total


def main(path, top=None):
    modules = read_modules(path)
    if not modules:
        sys.exit(f"cell_mix: no module in {path}")
    children = {child for body in modules.values() for child in body}
    top = top or next(name for name in modules if name not in children)
    cells = flatten(modules, top, {})

    flavours = collections.Counter()
    blocks = collections.Counter()
    flops = 0
    for cell, count in cells.items():
        match = KIT_CELL.search(cell)
        if not match:
            blocks[cell] += count
            continue
        flavours[FLAVOUR[match.group(1)]] += count
        if cell.startswith(("DFF", "SDF")):
            flops += count
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"cell_mix: no kit cell under {top} in {path}")

    print(f"netlist       {path}")
    print(f"top           {top}")
    print(f"cells         {total}")
    print(f"flops         {flops}")
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            print(f"{flavour:<13} {flavours[flavour]:>7}  {100.0 * flavours[flavour] / total:5.1f}%")
    for name, count in sorted(blocks.items()):
        print(f"block         {name} x{count}")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "met" if share <= SLVT_LIMIT else "MISSED"
    print(f"SLVT share    {share:.1f}% against at most {SLVT_LIMIT:.0f}%: {verdict}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
