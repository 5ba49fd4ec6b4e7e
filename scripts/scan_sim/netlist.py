# ---------------------------------------------------------------------------
# netlist.py  Reader for flat gate-level Verilog netlists
# ---------------------------------------------------------------------------
import re

TOKEN = re.compile(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{}(),.=]|\S")
DECLARATION = ("input", "output", "inout", "wire", "supply0", "supply1")
CONSTANT = re.compile(r"^(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, msb, lsb) in self.ports.items():
            if port_direction == direction:
                bits += bit_names(name, msb, lsb)
        return bits


def bit_names(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "")
    if base in "bB":
        bits = digits
    elif base in "hH":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def name_of(token):
    return token.rstrip() if token.startswith("\\") else token


def expand(tokens, position, module):
    """Bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if CONSTANT.match(token):
        return constant_bits(token), position + 1
    name = name_of(token)
    position += 1
    if position < len(tokens) and tokens[position].startswith("["):
        select = [int(value) for value in re.findall(r"\d+", tokens[position])]
        msb, lsb = select[0], select[-1]
        return bit_names(name, msb, lsb) if len(select) == 2 else [f"{name}[{msb}]"], position + 1
    if name in module.widths and module.widths[name] is not None:
        return bit_names(name, *module.widths[name]), position
    return [name], position


def parse_statement(statement, module):
    tokens = TOKEN.findall(statement)
    if not tokens:
        return
    keyword = tokens[0]
    if keyword in DECLARATION:
        width = None
        names = tokens[1:]
        if names and names[0].startswith("["):
            width = tuple(int(value) for value in re.findall(r"\d+", names[0]))
            names = names[1:]
        for name in (name_of(token) for token in names if token != ","):
            module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, *(width or (None, None)))
        return
    if keyword == "assign":
        equal = tokens.index("=")
        left, _ = expand(tokens, 1, module)
        right, _ = expand(tokens, equal + 1, module)
        if len(left) != len(right):
            raise ValueError(f"assign of {len(right)} bits to {len(left)}: {statement.strip()[:80]}")
        module.assigns += list(zip(left, right))
        return
    cell, instance = tokens[0], name_of(tokens[1])
    if tokens[2] != "(":
        raise ValueError(f"statement not understood: {statement.strip()[:80]}")
    pins = {}
    position = 3
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            raise ValueError(f"pin {pin} of {instance} not understood")
        position += 3
        bits = []
        if tokens[position] != ")":
            bits, position = expand(tokens, position, module)
        pins[pin] = bits
        position += 2 if position + 1 < len(tokens) and tokens[position + 1] == "," else 1
    module.instances.append((cell, instance, pins))


def read(path):
    """Modules of a netlist file, keyed by name."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read(), flags=re.S)
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)\s*(\(.*?\))?\s*;", chunk, flags=re.S)
        if not header:
            if chunk.strip():
                raise ValueError(f"{path}: text outside a module")
            continue
        module = Module(name_of(header.group(1)))
        for statement in chunk[header.end():].split(";"):
            parse_statement(statement, module)
        modules[module.name] = module
    return modules


BIT_PIN = re.compile(r"\.\\(\w+)\[(\d+)\]\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)\s*,?")


def join_bit_pins(path, block, ports, out_path):
    """Copy of a netlist whose block instances connect bus ports whole.

    OpenROAD writes a hardened block's bus pins one bit at a time as escaped
    names (.\\scan_in[0] (net)), which no simulator binds to the block's
    bus ports.
    """
    with open(path) as netlist:
        text = netlist.read()

    def rewrite(match):
        bits = {}
        for name, index, net in BIT_PIN.findall(match.group(2)):
            bits.setdefault(name, {})[int(index)] = net.strip() + (" " if net.startswith("\\") else "")
        if not bits:
            return match.group(0)
        body = BIT_PIN.sub("", match.group(2)).rstrip().rstrip(",")
        joined = []
        for name, nets in bits.items():
            _, msb, lsb = ports[name]
            order = bit_names(name, msb, lsb)
            missing = [bit for bit in order if int(bit.split("[")[1][:-1]) not in nets]
            if missing:
                raise ValueError(f"{match.group(1)}: {' '.join(missing)} not connected")
            joined.append(f".{name}({{{', '.join(nets[int(bit.split('[')[1][:-1])] for bit in order)}}})")
        separator = ",\n    " if body.strip() else ""
        return f"{block} {match.group(1)} ({body}{separator}{', '.join(joined)});"

    pattern = re.compile(rf"\b{block}\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", flags=re.S)
    with open(out_path, "w") as out:
        out.write(pattern.sub(rewrite, text))
