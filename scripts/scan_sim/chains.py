# ---------------------------------------------------------------------------
# chains.py  Scan chain lengths and polarities from a netlist
# ---------------------------------------------------------------------------
import collections
import re

from netlist import bit_names


def evaluate(function, values):
    text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: str(int(values[match.group(1)])), function)
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    return bool(eval(text, {"__builtins__": {}}))


def scan_polarity(cell, pin):
    """Whether the cell's output pin shows the inverse of SI one clock later."""
    results = []
    for scan_in in (False, True):
        values = {name: False for name in cell.pins}
        values.update(SE=True, SI=scan_in)
        state = evaluate(cell.flop["next"], values)
        values.update({cell.flop["state"]: state, cell.flop["inverse"]: not state})
        results.append(evaluate(cell.functions[pin], values))
    if results[0] == results[1]:
        raise ValueError(f"{cell.name}/{pin} does not follow SI")
    return results[1] is False


def single_input_polarity(cell, pin):
    (source,) = cell.inputs()
    low = evaluate(cell.functions[pin], {source: False})
    high = evaluate(cell.functions[pin], {source: True})
    if low == high:
        raise ValueError(f"{cell.name}/{pin} is constant")
    return source, high is False


def instance_bits(pins, ports):
    """Bit-level pin names of one instance, from its port widths where known."""
    bits = {}
    for pin, nets in pins.items():
        if pin in ports and ports[pin][1] is not None:
            bits.update(zip(bit_names(pin, ports[pin][1], ports[pin][2]), nets))
        elif len(nets) == 1:
            bits[pin] = nets[0]
        else:
            raise ValueError(f"pin {pin} has {len(nets)} bits and no known width")
    return bits


def trace(module, views, blocks, block_ports):
    """Length, inversion and start of the chain behind each scan_out bit.

    views: Liberty views of the leaf cells.  blocks: for a hardened block's
    module name, its own chains as scan_out bit -> (length, inverting).
    """
    aliases = dict(module.assigns)
    drivers = collections.defaultdict(list)
    for left, right in module.assigns:
        drivers[left].append(("assign", right, None, None))
    for cell, instance, pins in module.instances:
        if cell in blocks:
            for pin, net in instance_bits(pins, block_ports[cell]).items():
                if block_ports[cell][pin.split("[")[0]][0] == "output":
                    drivers[net].append((cell, instance, pin, pins))
        elif cell in views:
            for pin in views[cell].outputs():
                if pin in pins and pins[pin]:
                    drivers[pins[pin][0]].append((cell, instance, pin, pins))
    inputs = set(module.port_bits("input"))
    limit = len(module.instances) + len(aliases) + 1

    results = {}
    for scan_out in bit_names("scan_out", *module.ports["scan_out"][1:]):
        net, length, inverting, steps = scan_out, 0, False, 0
        while True:
            steps += 1
            if steps > limit:
                results[scan_out] = f"loop behind {scan_out}"
                break
            if len(drivers.get(net, ())) > 1:
                names = ", ".join(f"{driver[0]} {driver[1]}" for driver in drivers[net])
                results[scan_out] = f"net {net} behind {scan_out} has {len(drivers[net])} drivers ({names})"
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                expected = scan_out.replace("scan_out", "scan_in")
                results[scan_out] = (length, inverting) if net == expected else f"{scan_out} starts at {net}"
                break
            if net not in drivers:
                results[scan_out] = f"net {net} behind {scan_out} has no driver"
                break
            cell, instance, pin, pins = drivers[net][0]
            if cell in blocks:
                block_length, block_inverting = blocks[cell][pin]
                length += block_length
                inverting ^= block_inverting
                net = instance_bits(pins, block_ports[cell])[pin.replace("scan_out", "scan_in")]
                continue
            view = views[cell]
            if view.flop and "SI" in view.pins:
                length += 1
                inverting ^= scan_polarity(view, pin)
                net = pins["SI"][0] if pins.get("SI") else None
            elif len(view.inputs()) == 1:
                source, inverts = single_input_polarity(view, pin)
                inverting ^= inverts
                net = pins[source][0] if pins.get(source) else None
            else:
                results[scan_out] = f"chain reaches {cell} {instance}/{pin}"
                break
            if net is None:
                results[scan_out] = f"{instance} has an open input on the chain"
                break
    return results
