#!/usr/bin/env python3
"""ID straps of the metal-programmable ID fields, read from a netlist or a layout."""

import argparse
import re
import sys
from collections import defaultdict

from lefdef import Library, components, connections, statements, unescape, units

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_")
HIGH_MASTER = re.compile(r"^TIEHIx1_ASAP7_75t_\w+$")
LOW_MASTER = re.compile(r"^TIELOx1_ASAP7_75t_\w+$")
STRAP_CELL = re.compile(r"^(.*\.u_strap)\.(.*)$")

# field: generate block and width
FIELDS = {
    "version": ("u_tap.g_version", 4),
    "manufacturer": ("u_tap.g_manufacturer", 11),
    "revision": ("u_apb.g_revision", 8),
}


def endpoint(field, bit):
    if field == "version":
        return (f"u_tap.data_shift[{28 + bit}]_reg", "D")
    if field == "manufacturer":
        return (f"u_tap.data_shift[{1 + bit}]_reg", "D")
    return ("PIN", f"apb_prdata[{bit}]")


class Design:
    def __init__(self):
        self.master = {}
        self.pins = defaultdict(dict)
        self.net_pins = defaultdict(list)
        self.port_direction = {}
        self.placement = {}
        self.rows = set()
        self.unit = None

    def connect(self, inst, pin, net):
        self.pins[inst][pin] = net
        self.net_pins[net].append((inst, pin))


# VERILOG

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|[A-Za-z_][A-Za-z0-9_$]*|[()\[\]{},;.:=]",
    re.S)
CONSTANT = re.compile(r"^(\d*)'")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Tokens:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        self.path = path
        self.items = []
        line = 1
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                break
            token = match.group()
            position = match.end()
            if token[0].isspace() or token.startswith(("//", "/*")):
                line += token.count("\n")
            else:
                self.items.append((token, line))
        if position != len(text):
            raise ValueError(f"{path}:{line}: cannot read '{text[position:position + 30].split(chr(10))[0]}'")
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def line(self):
        return self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"{self.path}:{self.line()}: expected {expected or 'more'}, found {token}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"^[A-Za-z_]", token) or token in KEYWORDS:
            raise ValueError(f"{self.path}:{self.line()}: expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ValueError(f"{self.path}:{self.line()}: expected a number, found {token}")
        return int(token)


def bit_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = tokens.number()
    low = high
    if tokens.peek() == ":":
        tokens.take(":")
        low = tokens.number()
    tokens.take("]")
    return high, low


def expand(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(tokens, vectors):
    # Bits of a connection, most significant first; None stands for a constant bit.
    token = tokens.peek()
    if token == ")":
        return []
    if token == "{":
        tokens.take("{")
        bits = expression(tokens, vectors)
        while tokens.peek() == ",":
            tokens.take(",")
            bits += expression(tokens, vectors)
        tokens.take("}")
        return bits
    if token is not None and "'" in token:
        tokens.take()
        width = CONSTANT.match(token).group(1)
        return [None] * (int(width) if width else 1)
    name = tokens.name()
    span = bit_range(tokens)
    if span is None:
        return expand(name, vectors.get(name))
    return expand(name, span)


def read_verilog(path):
    tokens = Tokens(path)
    design = Design()
    vectors = {}
    aliases = []

    tokens.take("module")
    tokens.name()
    if tokens.peek() == "(":
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.name()
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
    tokens.take(";")

    while True:
        line = tokens.line()
        token = tokens.peek()
        if token is None:
            raise ValueError(f"{path}: no endmodule")
        if token == "endmodule":
            tokens.take()
            break
        if token in ("input", "output", "inout", "wire"):
            kind = tokens.take()
            span = bit_range(tokens)
            names = [tokens.name()]
            while tokens.peek() == ",":
                tokens.take(",")
                names.append(tokens.name())
            tokens.take(";")
            for name in names:
                if span is not None:
                    vectors[name] = span
                if kind != "wire":
                    for bit in expand(name, span):
                        design.port_direction[bit] = kind.upper()
            continue
        if token == "assign":
            tokens.take()
            left = expression(tokens, vectors)
            tokens.take("=")
            right = expression(tokens, vectors)
            tokens.take(";")
            if len(left) != len(right):
                raise ValueError(f"{path}:{line}: assign of {len(right)} bits to {len(left)}")
            aliases += [(a, b) for a, b in zip(left, right) if a is not None and b is not None]
            continue
        if token in KEYWORDS or not re.match(r"^[A-Za-z_\\]", token):
            raise ValueError(f"{path}:{line}: unparsed statement at '{token}'")
        master = tokens.name()
        inst = tokens.name()
        if inst in design.master:
            raise ValueError(f"{path}:{line}: instance {inst} twice")
        design.master[inst] = master
        tokens.take("(")
        while tokens.peek() != ")":
            tokens.take(".")
            pin = tokens.name()
            tokens.take("(")
            bits = expression(tokens, vectors)
            tokens.take(")")
            for index, net in enumerate(bits):
                if net is not None:
                    design.connect(inst, pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]", net)
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
    if tokens.peek() is not None:
        raise ValueError(f"{path}:{tokens.line()}: more than one module")

    for port in design.port_direction:
        design.net_pins[port].append(("PIN", port))

    # NET ALIASES
    if aliases:
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        merged = defaultdict(list)
        for net, pins in design.net_pins.items():
            merged[root(net)] += pins
        design.net_pins = merged
        for inst, pins in design.pins.items():
            for pin, net in pins.items():
                pins[pin] = root(net)
    return design


# DEF

def read_def(path):
    with open(path) as file:
        text = file.read()
    design = Design()
    design.unit = units(text, path)
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) ", text, re.M):
        design.rows.add(int(match.group(2)))
    if not design.rows:
        raise ValueError(f"{path}: no ROW")

    design.master, design.placement = components(text, path)

    for statement in statements(text, "PINS"):
        words = statement.split()
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if len(words) < 2 or not direction:
            raise ValueError(f"{path}: unparsed pin '{statement[:60]}'")
        design.port_direction[unescape(words[1])] = direction.group(1)

    for statement in statements(text, "NETS"):
        net, pins = connections(statement, path, design.master)
        for inst, pin in pins:
            if inst == "PIN":
                design.net_pins[net].append(("PIN", pin))
            else:
                design.connect(inst, pin, net)
    return design


# STRAP LIST

def read_expected(path):
    expected = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+) (version|manufacturer|revision) (\d+) ([01])", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            name, field, bit, value = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
            block, width = FIELDS[field]
            if name != f"{block}[{bit}].u_strap" or bit >= width:
                raise ValueError(f"{path}:{number}: {name} is not {field} bit {bit}")
            if name in expected:
                raise ValueError(f"{path}:{number}: {name} listed twice")
            expected[name] = (field, bit, value)
    if not expected:
        raise ValueError(f"{path}: no strap listed")
    return expected


# FORWARD TRACING

def reach(design, library, net):
    # Endpoints fed by a net through combinational cells.
    found = set()
    queue = [net]
    seen = {net}
    while queue:
        for inst, pin in design.net_pins.get(queue.pop(), []):
            if inst == "PIN":
                if design.port_direction.get(pin) == "OUTPUT":
                    found.add((inst, pin))
                continue
            master = design.master[inst]
            if library.direction(master, pin) != "INPUT":
                continue
            if SEQUENTIAL.match(master):
                found.add((inst, pin))
                continue
            for other, next_net in design.pins[inst].items():
                if library.direction(master, other) == "OUTPUT" and next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return found


def other_pins(design, net, inst, pin):
    return [item for item in design.net_pins.get(net, []) if item != (inst, pin)] if net is not None else []


def adjacency(design, library, high, low):
    places = [design.placement.get(high), design.placement.get(low)]
    if None in places:
        return ["pair not placed"]
    (x1, y1, orient1), (x2, y2, orient2) = places
    if y1 != y2 or orient1 != orient2:
        return [f"pair not in one row and orientation ({y1} {orient1}, {y2} {orient2})"]
    if y1 not in design.rows:
        return [f"pair at y {y1} is on no row"]
    left, right = sorted([(x1, high), (x2, low)])
    size = library.size.get(design.master[left[1]])
    if size is None:
        return [f"no LEF size for {design.master[left[1]]}"]
    if right[0] != left[0] + round(size[0] * design.unit):
        return [f"pair not abutting: {left[1]} at x {left[0]}, {right[1]} at x {right[0]}"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Count the ID straps and read their values.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="flat Verilog netlist, synthesized or final")
    source.add_argument("--def", dest="def_path", help="layout DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--straps", required=True,
                        help="expected values, the output of flow/id_values.py straps")
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        if not library.directions:
            raise ValueError("no MACRO with pins in the LEF files")
        expected = read_expected(args.straps)
        design = read_def(args.def_path) if args.def_path else read_verilog(args.netlist)
    except (OSError, ValueError) as error:
        print(f"STRAPS FAIL: cannot read the inputs: {error}")
        return 1

    reasons = []
    if not design.master:
        reasons.append("no instance in the design")

    # PIN DIRECTIONS
    unknown = sorted({(design.master[inst], pin) for inst, pins in design.pins.items() for pin in pins
                      if library.direction(design.master[inst], pin) is None})
    if unknown:
        reasons.append(f"{len(unknown)} pins without a LEF direction, first {unknown[0][0]} {unknown[0][1]}")

    # STRAP CELLS
    found = defaultdict(dict)
    for inst, master in design.master.items():
        match = STRAP_CELL.match(inst)
        if match:
            found[match.group(1)][match.group(2)] = master
    for strap in sorted(set(found) - set(expected)):
        reasons.append(f"{strap} is not a listed strap ({', '.join(sorted(found[strap]))})")
    for strap, cells in sorted(found.items()):
        for cell in sorted(set(cells) - {"u_high", "u_low"}):
            reasons.append(f"extra strap cell {strap}.{cell}")
    count = len(set(found) & set(expected))
    if len(expected) != 23 or count != 23:
        reasons.append(f"{count} of the {len(expected)} listed straps found, 23 expected")

    # STRAP VALUES
    rows = []
    values = {}
    endpoints = {}
    for strap, (field, bit, wanted) in expected.items():
        end = endpoint(field, bit)
        endpoints[strap] = end
        value = None
        reached = "no"
        cells = found.get(strap, {})
        high, low = f"{strap}.u_high", f"{strap}.u_low"
        problems = []
        if "u_high" not in cells or "u_low" not in cells:
            problems.append("pair incomplete: " + (", ".join(sorted(cells)) or "no cell"))
        else:
            if not HIGH_MASTER.match(cells["u_high"]):
                problems.append(f"u_high is {cells['u_high']}")
            if not LOW_MASTER.match(cells["u_low"]):
                problems.append(f"u_low is {cells['u_low']}")
            high_net = design.pins[high].get("H")
            low_net = design.pins[low].get("L")
            high_loads = other_pins(design, high_net, high, "H")
            low_loads = other_pins(design, low_net, low, "L")
            if bool(high_loads) == bool(low_loads):
                problems.append("both outputs loaded" if high_loads else "both outputs open")
            else:
                value = 1 if high_loads else 0
                net, loads = (high_net, high_loads) if value else (low_net, low_loads)
                if value != wanted:
                    problems.append(f"value {value}, expected {wanted}")
                for inst, pin in loads:
                    if inst == "PIN":
                        problems.append(f"net {net} reaches port {pin} directly")
                    elif library.direction(design.master[inst], pin) != "INPUT":
                        problems.append(f"net {net} has another driver {inst} {pin}")
                    elif BUFFER.match(design.master[inst]):
                        problems.append(f"net {net} feeds buffer {inst}")
                if end in reach(design, library, net):
                    reached = "yes"
                else:
                    problems.append(f"{end[0]} {end[1]} not reached")
                values[strap] = value
            if design.unit is not None:
                problems += adjacency(design, library, high, low)
        for problem in problems:
            reasons.append(f"{strap}: {problem}")
        rows.append((strap, field, bit, "-" if value is None else value, wanted, f"{end[0]} {end[1]}", reached))

    # TIE COPIES
    # A tie cell outside the pairs that reaches a strap's endpoint means the bit's logic was
    # split off the strap, as a tie-fanout repair does.
    targets = {end: strap for strap, end in endpoints.items()}
    for inst, master in sorted(design.master.items()):
        if not TIE.match(master) or STRAP_CELL.match(inst):
            continue
        for pin, net in design.pins[inst].items():
            if library.direction(master, pin) != "OUTPUT":
                continue
            for end in sorted(reach(design, library, net) & set(targets)):
                reasons.append(f"{targets[end]}: tie cell {inst} also reaches {end[0]} {end[1]}")

    # REPORT
    print(f"{'strap':33} {'field':12} {'bit':>3} {'value':>5} {'expected':>8}  {'endpoint':32} reached")
    for strap, field, bit, value, wanted, end, reached in rows:
        print(f"{strap:33} {field:12} {bit:3} {value!s:>5} {wanted:8}  {end:32} {reached}")
    for reason in reasons:
        print(f"FAIL  {reason}")
    if reasons:
        shown = "; ".join(reasons[:4]) + (f"; and {len(reasons) - 4} more" if len(reasons) > 4 else "")
        print(f"STRAPS FAIL: {shown}")
        return 1
    field_value = {field: 0 for field in FIELDS}
    for strap, (field, bit, _) in expected.items():
        field_value[field] |= values[strap] << bit
    print(f"STRAPS PASS: {count} straps, IDCODE fields version 0x{field_value['version']:X} "
          f"manufacturer 0x{field_value['manufacturer']:03X}, APB ID low byte 0x{field_value['revision']:02X}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
