#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# views_readback.py  Hand-off views read back by the tools
# ---------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
MODELS = [f"{corner}{suffix}" for corner in CORNERS for suffix in ("", "_early")]
FILES = {"lsq_top": ["lsq_top.gds", "lsq_top.lef", *[f"lsq_top_{model}.lib" for model in MODELS],
                     "lsq_top.v", "lsq_tile.v", "lsq_top.spef", "lsq_tile.spef",
                     "lsq_top_func.sdc", "lsq_top_shift.sdc"],
         "lsq_tile": [*[f"lsq_tile_{model}.lib" for model in MODELS],
                      "lsq_tile.v", "lsq_tile.spef", "lsq_tile_func.sdc"]}
CHECKS = {"lsq_top": ["files", "lef", "pins", "gds", "sdc", "liberty"],
          "lsq_tile": ["files", "liberty"]}
TILES = 8
GROUPS = {"lsq_top": ["agu_", "dc_", "fwd_", "viol_", "disp_", "rob_", "ring_", "scan_"],
          "lsq_tile": ["load_", "store_", "alloc_", "flush_", "drain_", "fwd_", "viol_", "scan_"]}

# A model may read a port's slack at most this much above flat timing
OPTIMISM_PS = 2.0


# An SDC line whose object is not in the design
UNMATCHED = re.compile(r"^Warning \d+: .* line \d+, \w+ '.*' not found\.$", re.M)


class Failure(Exception):
    pass


def run_tool(command, log_path, env=None):
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=env, text=True).returncode
    with open(log_path, errors="replace") as log:
        text = log.read()
    return status, text


def tool_failure(name, status, text, log_path):
    tool_errors = re.findall(r"^\[ERROR (\S+)\] (.*)$", text, re.M)
    found = re.findall(rf"^{name}: FAIL (.*)$", text, re.M)
    if found and tool_errors and found[-1] == tool_errors[-1][0]:
        return f"{tool_errors[-1][0]} {tool_errors[-1][1]}"
    if found:
        return found[-1]
    return f"exit {status}, see {log_path}"


# ===========================================================================
# Abstract
# ===========================================================================
def read_outline(args, source, log_name):
    log_path = os.path.join(args.work, log_name)
    env = dict(os.environ, VIEWS_LEF_SOURCE=source, TECH_LEF=args.tech_lef)
    status, text = run_tool([args.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                             "scripts/views_lef.tcl"], log_path, env)
    if status != 0 or "views_lef: done" not in text:
        raise Failure(f"{source}: {tool_failure('views_lef', status, text, log_path)}")
    macros = re.findall(r"^macro (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if len(macros) != 1:
        raise Failure(f"{source}: {len(macros)} macro lines in {log_path}")
    name, kind, width, height = macros[0]
    pins = {}
    for line in re.findall(r"^pin (.*)$", text, re.M):
        fields = line.split()
        if len(fields) < 3:
            raise Failure(f"{source}: unparsed line 'pin {line}'")
        pins[fields[0]] = (fields[1], fields[2], tuple(fields[3:]))
    return {"name": name, "class": kind, "size": (float(width), float(height)), "pins": pins}


def check_lef(args, facts):
    abstract = read_outline(args, os.path.join(args.views, "lsq_top.lef"), "lef_abstract.log")
    database = read_outline(args, args.top_db, "lef_database.log")
    facts["database"] = database
    facts["abstract"] = abstract
    problems = []
    if abstract["name"] != database["name"]:
        problems.append(f"macro {abstract['name']}, database {database['name']}")
    if abstract["class"] != "BLOCK":
        problems.append(f"class {abstract['class']}, not BLOCK")
    for axis, lef_size, db_size in zip("xy", abstract["size"], database["size"]):
        if abs(lef_size - db_size) > 0.0005:
            problems.append(f"size in {axis} {lef_size:.4f} um, database {db_size:.4f} um")
    if len(abstract["pins"]) != len(database["pins"]):
        problems.append(f"{len(abstract['pins'])} pins, database {len(database['pins'])}")
    missing = sorted(set(database["pins"]) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(database["pins"]))
    if missing:
        problems.append(f"{len(missing)} pins missing, such as {' '.join(missing[:5])}")
    if extra:
        problems.append(f"{len(extra)} pins not in the database, such as {' '.join(extra[:5])}")
    differ = [name for name in sorted(set(abstract["pins"]) & set(database["pins"]))
              if abstract["pins"][name] != database["pins"][name]]
    if differ:
        name = differ[0]
        problems.append(f"{len(differ)} pins differ in direction, use or layers, such as {name}: "
                        f"{' '.join(abstract['pins'][name][2])} against {' '.join(database['pins'][name][2])}")
    if problems:
        raise Failure("; ".join(problems))
    layers = {}
    for direction, use, pin_layers in abstract["pins"].values():
        for layer in pin_layers:
            layers[layer] = layers.get(layer, 0) + 1
    spread = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    width, height = abstract["size"]
    return (f"{abstract['name']} {abstract['class']} {width:.3f} by {height:.3f} um, "
            f"{len(abstract['pins'])} pins as in the database ({spread})")


# ===========================================================================
# Ports of the netlist, abstract and models
# ===========================================================================
def netlist_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {module} \((.*?)\);(.*?)^\s*\S+ \S+ \(", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no module {module} with a port list")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.replace(",", " ").split():
            ports.append((direction, width, name))
    if not ports:
        raise Failure(f"{path}: no port declarations in {module}")
    return ports


def port_bits(ports):
    bits = []
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            step = 1 if high >= low else -1
            bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        else:
            bits.append(name)
    return bits


def liberty_pins(path, cell):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{cell}"?\s*\)', text, re.M)
    if not start:
        raise Failure(f"{path}: no cell {cell}")
    if text.rstrip()[-1:] != "}" or text.count("{") != text.count("}"):
        raise Failure(f"{path}: braces do not close, the file is cut short")
    return re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text[start.end():], re.M)


def check_pins(args, facts):
    bits = set(port_bits(netlist_ports(os.path.join(args.views, "lsq_top.v"), "lsq_top")))
    problems = []
    if "abstract" in facts:
        signal = {name for name, (direction, use, layers) in facts["abstract"]["pins"].items()
                  if use not in ("POWER", "GROUND")}
        if signal != bits:
            problems.append(f"abstract and netlist differ in {len(signal ^ bits)} signal pins, "
                            f"such as {' '.join(sorted(signal ^ bits)[:5])}")
    for model in MODELS:
        pins = set(liberty_pins(os.path.join(args.views, f"lsq_top_{model}.lib"), "lsq_top"))
        signal = pins - {"VDD", "VSS"}
        if signal != bits:
            problems.append(f"lsq_top_{model}.lib and netlist differ in {len(signal ^ bits)} pins, "
                            f"such as {' '.join(sorted(signal ^ bits)[:5])}")
    tile_bits = port_bits(netlist_ports(os.path.join(args.views, "lsq_tile.v"), "lsq_tile"))
    if problems:
        raise Failure("; ".join(problems))
    return (f"{len(bits)} signal ports in the netlist, abstract and the six models; "
            f"lsq_tile netlist {len(tile_bits)} ports")


# ===========================================================================
# Layout
# ===========================================================================
def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def child_counts(cell):
    counts = {}
    for inst in cell.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    return counts


def check_gds(args, facts):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failure("no klayout module in this python (run it with $PYTHON_EXE)")
    path = os.path.join(args.views, "lsq_top.gds")
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["lsq_top"]:
        raise Failure(f"{path} has top cells {' '.join(tops) or 'none'}, expected lsq_top alone")
    top = layout.cell("lsq_top")
    tile = layout.cell("lsq_tile")
    if tile is None:
        raise Failure(f"{path} holds no cell lsq_tile")
    placed = child_counts(top).get("lsq_tile", 0)
    parents = [layout.cell(index).name for index in tile.each_parent_cell()]
    if placed != TILES or parents != ["lsq_top"]:
        raise Failure(f"{path} holds {placed} lsq_tile instances in lsq_top "
                      f"(parents {' '.join(parents)}), expected {TILES}")

    problems = []
    box = top.dbbox()
    outline = "outline not compared, no database read"
    if "database" in facts:
        width, height = facts["database"]["size"]
        outline = "as the database's die"
        if abs(box.width() - width) > 0.0005 or abs(box.height() - height) > 0.0005:
            problems.append(f"lsq_top spans {box.width():.4f} by {box.height():.4f} um, "
                            f"database die {width:.4f} by {height:.4f} um")

    # The tile cell must be the tile's own layout, not an abstract
    tile_layout = kdb.Layout()
    tile_layout.read(args.tile_gds)
    source = tile_layout.cell("lsq_tile")
    if source is None:
        raise Failure(f"{args.tile_gds} holds no cell lsq_tile")
    compared = 0
    missing = []
    doubled = []
    differ = []
    for index in [source.cell_index()] + list(source.called_cells()):
        cell = tile_layout.cell(index)
        merged = layout.cell(cell.name)
        if merged is None:
            missing.append(cell.name)
            continue
        merged_counts = layer_counts(layout, merged)
        source_counts = layer_counts(tile_layout, cell)
        if merged_counts == {key: 2 * count for key, count in source_counts.items()}:
            doubled.append(cell.name)
        elif merged_counts != source_counts or child_counts(merged) != child_counts(cell):
            differ.append(cell.name)
        else:
            compared += 1
    for names, text in ((missing, "missing"), (doubled, "with every shape twice"),
                        (differ, "with other shapes or placements")):
        if names:
            problems.append(f"{len(names)} cells of the tile {text}, such as {' '.join(sorted(names)[:4])}")
    if problems:
        raise Failure(f"against {args.tile_gds}: " + "; ".join(problems))
    return (f"top cell lsq_top {box.width():.3f} by {box.height():.3f} um ({outline}), {placed} lsq_tile instances, "
            f"{compared} cells of the tile equal to {args.tile_gds}, {layout.cells()} cells in all")


# ===========================================================================
# Constraints
# ===========================================================================
def sdc_figures(args, sdc, name):
    log_path = os.path.join(args.work, f"{name}.log")
    written = os.path.join(args.work, f"{name}.sdc")
    env = dict(os.environ, VIEWS_DIR=args.views, VIEWS_SDC=sdc, VIEWS_TILE_VIEWS=args.tile_views,
               VIEWS_SDC_OUT=written, PLATFORM_DIR=args.platform)
    status, text = run_tool([args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                             "scripts/views_sdc.tcl"], log_path, env)
    if status != 0:
        raise Failure(f"{sdc}: {tool_failure('views_sdc', status, text, log_path)}")
    unmatched = UNMATCHED.findall(text)
    if unmatched:
        raise Failure(f"{sdc}: {unmatched[0]}")
    figures = {}
    for name, corner, value in re.findall(r"^figure (\S+)\s+(\S+) (\S+)$", text, re.M):
        figures[(name, corner)] = float(value)
    if len(figures) != 10:
        raise Failure(f"{sdc}: {len(figures)} figures in {log_path}, expected 10")
    with open(written) as handle:
        commands = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    return figures, commands


def check_sdc(args, facts, report):
    signoff = {}
    report_path = os.path.join(args.signoff_run, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            signoff = json.load(handle).get("figures", {})

    lines = []
    problems = []
    report.append("\nHand-off SDC on the hand-off netlist and parasitics of the top, the tile as its "
                  f"Liberty view (ps), beside the sign-off run's figures from {report_path}\n")
    report.append(f"{'Mode':<6} {'Corner':<6} {'Setup WNS':>10} {'Sign-off':>10} {'Hold WNS':>10} {'Sign-off':>10}")
    for mode in ("func", "shift"):
        sdc = os.path.join(args.views, f"lsq_top_{mode}.sdc")
        figures, written = sdc_figures(args, sdc, f"sdc_{mode}")
        with open(sdc) as handle:
            source = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
        differ = [pair for pair in zip(written, source) if pair[0] != pair[1]]
        if differ or len(written) != len(source):
            first = differ[0] if differ else ("", "")
            problems.append(f"{mode}: {len(differ)} of {len(source)} lines read back otherwise "
                            f"({len(written)} written back), such as '{first[1]}' as '{first[0]}'")
        for corner in ("SS", "FF"):
            cells = []
            for kind in ("setup", "hold"):
                value = signoff.get(f"{kind}_slack_{mode}_{corner}_ns")
                cells.append(f"{figures[(kind + '_wns', corner)]:+10.2f} "
                             f"{'--' if value is None else format(1000 * value, '+.2f'):>10}")
            report.append(f"{mode:<6} {corner:<6} " + " ".join(cells))
        lines.append(f"{mode} setup {figures[('setup_wns', 'SS')]:+.2f} ps at SS, "
                     f"hold {figures[('hold_wns', 'FF')]:+.2f} ps at FF")
    if problems:
        raise Failure("; ".join(problems))
    return ("both modes read without an unmatched object and write back line for line as handed off; "
            + ", ".join(lines))


# ===========================================================================
# Timing models against flat timing
# ===========================================================================
def write_wrapper(args, path):
    ports = netlist_ports(os.path.join(args.views, f"{args.level}.v"), args.level)
    names = [name for direction, width, name in ports]
    with open(path, "w") as handle:
        handle.write(f"module {args.level}_model ({', '.join(names)});\n")
        for direction, width, name in ports:
            handle.write(f" {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        handle.write(f"\n {args.level} u_model ({connections});\nendmodule\n")


# The ports keep the hand-off SDC's clocks, mode, loads and clock domains.
# Their budgets are set to zero, and the derates, uncertainty, drivers and
# crossing bounds are left out, because the model holds none of them and the
# level above applies its own.
KEPT = ("create_clock", "set_propagated_clock", "set_case_analysis", "set_load")
LEFT_OUT = ("current_design", "set_clock_uncertainty", "set_timing_derate", "set_driving_cell",
            "set_max_delay", "set_false_path")


def write_port_constraints(args, path):
    source = os.path.join(args.views, f"{args.level}_func.sdc")
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")
    kept = []
    clocks = {}
    sources = set()
    domains = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command in KEPT:
            kept.append(line)
            match = re.match(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]$", line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
                sources.add(match.group(3))
            elif command == "create_clock":
                raise Failure(f"{source}: unparsed line {number}")
        elif command in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]+)\}\]$", line)
            if not clock or not port:
                raise Failure(f"{source}: unparsed line {number}")
            domains.setdefault((command, port.group(1)), set()).add(clock.group(1))
        elif command not in LEFT_OUT:
            raise Failure(f"{source}: unparsed line {number} ({command})")
    if len(clocks) < 1 or not domains:
        raise Failure(f"{source}: no clock or no port budget")
    with open(path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
        groups = " ".join(f"-group {{{clock}}}" for clock in clocks)
        if len(clocks) > 1:
            handle.write(f"set_clock_groups -asynchronous {groups}\n")
        for (command, port), port_clocks in sorted(domains.items()):
            for order, clock in enumerate(sorted(port_clocks)):
                add = " -add_delay" if order else ""
                handle.write(f"{command} 0 -clock {clock}{add} [get_ports {{{port}}}]\n")
    return sources


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise Failure(f"{path}: unparsed line {number}")
            name, direction, setup, hold = fields
            slacks[name] = (direction,
                            None if setup == "none" else float(setup),
                            None if hold == "none" else float(hold))
    if not slacks:
        raise Failure(f"{path} is empty")
    return slacks


def run_ports(args, side, corner, port_sdc, wrapper):
    tables = {kind: os.path.join(args.work, f"ports_{side}{suffix}_{corner}.txt")
              for kind, suffix in (("plain", ""), ("ideal", "_ideal"))}
    log_path = os.path.join(args.work, f"ports_{side}_{corner}.log")
    env = dict(os.environ, VIEWS_SIDE=side, VIEWS_CORNER=corner, VIEWS_DIR=args.views, VIEWS_LEVEL=args.level,
               VIEWS_PORT_SDC=port_sdc, VIEWS_WRAPPER=wrapper, VIEWS_TABLE=tables["plain"],
               VIEWS_IDEAL_TABLE=tables["ideal"], PLATFORM_DIR=args.platform)
    for table in tables.values():
        if os.path.exists(table):
            os.remove(table)
    status, text = run_tool([args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                             "scripts/views_ports.tcl"], log_path, env)
    if status != 0:
        raise Failure(f"{side} at {corner}: {tool_failure('views_ports', status, text, log_path)}")
    unmatched = UNMATCHED.findall(text)
    if unmatched:
        raise Failure(f"{side} at {corner}: {unmatched[0]}")
    notes = dict(re.findall(r"^(flat_cells|unannotated_drivers|tile_pin_loads) (.*)$", text, re.M))
    result = {"plain": read_slacks(tables["plain"]), "notes": notes}
    if side == "flat" and args.level != "lsq_tile":
        result["ideal"] = read_slacks(tables["ideal"])
    return result


def group_of(level, port):
    for prefix in GROUPS[level]:
        if port.startswith(prefix):
            return prefix
    return "other"


def compare_corner(model, flat, ideal, sources, level, corner, report):
    rows = {}
    problems = []
    compared = 0
    worst = {}
    for port, (direction, *model_slacks) in sorted(model.items()):
        if port in sources:
            continue
        if port not in flat:
            problems.append(f"{port} is not in the flat netlist")
            continue
        for kind, index in (("setup", 0), ("hold", 1)):
            model_slack = model_slacks[index]
            flat_slack = flat[port][1 + index]
            if model_slack is None and flat_slack is None:
                continue
            if model_slack is None or flat_slack is None:
                problems.append(f"{port} {kind}: a path on one side only "
                                f"(model {model_slack}, flat {flat_slack})")
                continue
            compared += 1
            optimism = model_slack - flat_slack
            if optimism > OPTIMISM_PS:
                problems.append(f"{port} {kind}: model {model_slack:.1f}, flat {flat_slack:.1f} ps, "
                                f"{optimism:+.1f} ps optimistic")
            row = rows.setdefault((group_of(level, port), direction, kind), {"ports": 0})
            row["ports"] += 1
            if "optimism" not in row or optimism > row["optimism"][0]:
                row["optimism"] = (optimism, port)
            if "pessimism" not in row or optimism < row["pessimism"][0]:
                row["pessimism"] = (optimism, port)
            if kind not in worst or optimism > worst[kind][0]:
                worst[kind] = (optimism, port)

            # Diagnosis only: what ideal edges at the tile pins would change
            if ideal is not None:
                ideal_slack = ideal[port][1 + index]
                edge = 0.0 if ideal_slack is None else ideal_slack - flat_slack
                if "edge" not in row or abs(edge) > abs(row["edge"][0]):
                    row["edge"] = (edge, port)

    report.append(f"\nModels {level}_{corner}_early.lib (min) and {level}_{corner}.lib (max) against flat "
                  f"timing at {corner}, func mode. Each figure is the model's slack less flat slack "
                  f"(positive: the model is optimistic), with the port where it is largest, in ps. "
                  f"A port fails above {OPTIMISM_PS:+.1f} ps.\n")
    titles = ["Most optimistic", "Most pessimistic"] + (["Tile pin edges, flat"] if ideal is not None else [])
    header = f"{'Group':<7} {'Dir':<6} {'Check':<5} {'Ports':>5}"
    for title in titles:
        header += f"  {title:<27}"
    report.append(header)
    for key in sorted(rows):
        row = rows[key]
        line = f"{key[0]:<7} {key[1]:<6} {key[2]:<5} {row['ports']:>5}"
        for field in ("optimism", "pessimism", "edge")[:len(titles)]:
            value, port = row[field]
            line += f"  {value:+7.1f} {port:<19.19}"
        report.append(line)
    return compared, worst, problems


def check_liberty(args, facts, report):
    wrapper = os.path.join(args.work, "model_wrapper.v")
    write_wrapper(args, wrapper)
    port_sdc = os.path.join(args.work, "ports_func.sdc")
    sources = write_port_constraints(args, port_sdc)

    lines = []
    problems = []
    typical = run_ports(args, "model", "TT", port_sdc, wrapper)
    lines.append(f"TT read, {len(typical['plain'])} ports timed, not compared")
    for corner in ("SS", "FF"):
        model = run_ports(args, "model", corner, port_sdc, wrapper)
        flat = run_ports(args, "flat", corner, port_sdc, wrapper)
        report.append(f"\nflat {corner}: {flat['notes'].get('flat_cells', '?')} cells, unannotated drivers "
                      f"{flat['notes'].get('unannotated_drivers', '?')}"
                      + (f", {flat['notes'].get('tile_pin_loads', '?')} tile pin loads with ideal edges"
                         if "ideal" in flat else ""))
        compared, worst, corner_problems = compare_corner(model["plain"], flat["plain"], flat.get("ideal"),
                                                          sources, args.level, corner, report)
        problems.extend(f"{corner} {problem}" for problem in corner_problems)
        if not compared:
            problems.append(f"{corner}: no port compared")
            continue
        lines.append(f"{corner} {compared} checks, model less flat at most "
                     + ", ".join(f"{worst[kind][0]:+.1f} ps on {kind} ({worst[kind][1]})"
                                 for kind in ("setup", "hold") if kind in worst))
    if problems:
        report.append("\nMisses:\n" + "\n".join(problems))
        raise Failure(f"{len(problems)} port checks optimistic by more than {OPTIMISM_PS:.1f} ps or one-sided, "
                      f"such as {problems[0]}; " + "; ".join(lines))
    return "; ".join(lines)


# ===========================================================================
# Main
# ===========================================================================
def check_files(args, facts):
    files = FILES[args.level]
    missing = [name for name in files if not os.path.isfile(os.path.join(args.views, name))]
    empty = [name for name in files if name not in missing and os.path.getsize(os.path.join(args.views, name)) == 0]
    if missing or empty:
        raise Failure(" ".join([f"no file {os.path.join(args.views, name)}" for name in missing]
                               + [f"empty file {os.path.join(args.views, name)}" for name in empty]))
    return f"{len(files)} files in {args.views}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="lsq_top", choices=sorted(CHECKS))
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--top-db", default="build/lsq_top/6_final.odb")
    parser.add_argument("--tile-gds", default="build/lsq_tile/6_final.gds")
    parser.add_argument("--tile-views", default="build/lsq_tile/views")
    parser.add_argument("--signoff-run", default="build/signoff/lsq_top")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--checks", default="")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.platform = os.environ.get("PLATFORM_DIR", f"{flow_home}/platforms/asap7")
    args.tech_lef = os.environ.get("TECH_LEF", f"{args.platform}/lef/asap7_tech_1x_201209.lef")
    args.openroad = os.environ.get("OPENROAD", "openroad")
    args.sta = os.environ.get("STA", "sta")
    os.makedirs(args.work, exist_ok=True)

    chosen = args.checks.split(",") if args.checks else CHECKS[args.level]
    unknown = [name for name in chosen if name not in CHECKS[args.level]]
    if unknown:
        sys.exit(f"views_readback: FAIL unknown check {' '.join(unknown)}")

    facts = {}
    summary = []
    report = []
    failed = []
    functions = {"files": check_files, "lef": check_lef, "pins": check_pins, "gds": check_gds,
                 "sdc": lambda args, facts: check_sdc(args, facts, report),
                 "liberty": lambda args, facts: check_liberty(args, facts, report)}
    for name in CHECKS[args.level]:
        if name not in chosen:
            continue
        try:
            line = f"views_readback: {name:<8} PASS {functions[name](args, facts)}"
        except Failure as failure:
            line = f"views_readback: {name:<8} FAIL {failure}"
            failed.append(name)
        except (OSError, ValueError, RuntimeError) as error:
            line = f"views_readback: {name:<8} FAIL {error}"
            failed.append(name)
        print(line, flush=True)
        summary.append(line)

    report_path = os.path.join(args.work, "readback.rpt")
    with open(report_path, "w") as handle:
        handle.write("\n".join([f"Hand-off views in {args.views}"] + summary + report) + "\n")
    if failed:
        print(f"views_readback: FAIL in {' '.join(failed)}, report {report_path}")
        sys.exit(1)
    print(f"views_readback: PASS, report {report_path}")


if __name__ == "__main__":
    main()
