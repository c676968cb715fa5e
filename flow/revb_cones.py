#!/usr/bin/env python3
"""Functional patch of an ECO: the fan-in cones that differ between two synthesized netlists.

Both netlists come from the same synthesis script and settings. Every register input, macro
input, clock gate input and output port is an endpoint, and its cone is hashed through the
combinational cells down to registers, macros, clock gates, input ports and tie cells, by cell
type and pin. Cells of the new netlist that match --kept (the ID straps) are leaves whose value
is free, so that every endpoint they reach counts as changed, and the plan adds each of them
under its own name. An endpoint whose hash differs is a changed endpoint. The plan lists the new
netlist's cells in the union of the changed cones, each connection as a new net, a register or
macro output, or an input port, and the endpoints to reconnect. Names are written as OpenDB
holds them: an escaped identifier keeps its brackets escaped.

The plan is written only when every endpoint of one netlist has a partner in the other, and
the run stops on any line it cannot read.
"""
import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


class PlanError(Exception):
    pass


# LIBERTY
def output_pins(paths, functions=None):
    """Output pin names of every cell in the Liberty files, and each output's function."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = set()
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(3)):
                    pins.add(pin.group(2))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                    if functions is not None and function:
                        functions[(name, pin.group(2))] = function.group(1)
            outputs[name] = pins
    return outputs


def is_output(outputs_of, master, pin):
    return pin.split("[")[0] in outputs_of[master]


# NETLIST
def odb_name(token):
    """An identifier as OpenDB holds it."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise PlanError(f"{path}: expected one flat module, found {len(modules)}")
    inputs, outputs = set(), set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = odb_name(name)
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    if re.search(r"^\s*assign\s", text, re.M):
        raise PlanError(f"{path}: assign statements are not read")
    cells = {}
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), odb_name(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [bit for bit in net.strip("{} ").split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, net)]
            for pin_name, bit in connections:
                if re.match(r"\s*\d+'", bit):
                    raise PlanError(f"{path}: constant {bit.strip()} on {name}/{pin_name}")
                pins[pin_name] = odb_name(bit)
        left = re.sub(r"\.(\w+)\(([^()]*)\)", "", body).replace(",", "").strip()
        if left:
            raise PlanError(f"{path}: cannot read the connections of {name}: {left[:60]}")
        cells[name] = (master, pins)
    if not cells:
        raise PlanError(f"{path}: no cells read")
    return inputs, outputs, cells


class Netlist:
    def __init__(self, path, outputs_of, kept=None):
        self.path = path
        self.kept = kept
        self.inputs, self.outputs, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs_of:
                raise PlanError(f"{path}: no Liberty cell {master}")
            for pin, net in pins.items():
                if is_output(outputs_of, master, pin):
                    if net in self.driver:
                        raise PlanError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.outputs_of = outputs_of
        self.hashes = {}

    def leaf(self, net):
        """A cone leaf as the plan names it, or None for a combinational driver."""
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.cells[name][0]
            if SEQUENTIAL.match(master):
                return f"reg {name} {pin}"
            if self.kept and self.kept.match(name):
                return f"kept {name} {pin}"
            if TIE.match(master):
                return f"tie {master}"
            return None
        if net in self.inputs:
            return f"port {net}"
        raise PlanError(f"{self.path}: net {net} has no driver")

    def cone_hash(self, net):
        """Hash of the logic that drives a net, computed without recursion."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.hashes[top] = hashlib.sha1(leaf.encode()).hexdigest()
                stack.pop()
                continue
            name, out_pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = sorted((pin, source) for pin, source in pins.items() if not is_output(self.outputs_of, master, pin))
            pending = [source for _, source in inputs if source not in self.hashes]
            if pending:
                if len(stack) > 1_000_000:
                    raise PlanError(f"{self.path}: combinational loop near {name}")
                stack.extend(pending)
                continue
            key = master + ":" + out_pin + "(" + ",".join(f"{pin}={self.hashes[source]}" for pin, source in inputs) + ")"
            self.hashes[top] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def endpoints(self):
        """Endpoint name to the net that feeds it."""
        points = {}
        for name, (master, pins) in self.cells.items():
            if SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if not is_output(self.outputs_of, master, pin):
                        points[f"pin {name} {pin}"] = net
        for port in self.outputs:
            points[f"port {port}"] = port
        return points

    def cone_cells(self, net):
        """Combinational cells that drive a net, nearest first."""
        found, stack = [], [net]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or self.leaf(top) is not None:
                continue
            seen.add(top)
            name, _ = self.driver[top]
            master, pins = self.cells[name]
            found.append(name)
            stack.extend(source for pin, source in pins.items() if not is_output(self.outputs_of, master, pin))
        return found


# PROOF
# A cone whose hash differs may still compute the same function, since ABC maps each unit anew.
# Each such endpoint is proved equal or different by z3 over the shared leaves; an undecided or
# unread answer stops the run.
def smt_of_function(text, inputs):
    """A Liberty function (!, ', *, &, +, |, ^, parentheses) as an SMT-LIB term."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise PlanError(f"cannot read the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                raise PlanError(f"unbalanced function '{text}'")
        elif token in inputs:
            term = inputs[token]
        else:
            raise PlanError(f"function '{text}' names {token}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        raise PlanError(f"cannot read the function '{text}'")
    return term


def smt_cone(netlist, net, prefix, functions, leaves, lines, named):
    """Definitions for every net in a cone, leaves first; returns the net's SMT name."""
    order, stack, seen = [], [(net, False)], set()
    while stack:
        top, ready = stack.pop()
        if ready:
            order.append(top)
            continue
        if top in seen:
            continue
        seen.add(top)
        stack.append((top, True))
        if netlist.leaf(top) is None:
            name, _ = netlist.driver[top]
            master, pins = netlist.cells[name]
            stack.extend((source, False) for pin, source in pins.items() if not is_output(netlist.outputs_of, master, pin))
    for top in order:
        if (prefix, top) in named:
            continue
        leaf = netlist.leaf(top)
        if leaf is not None:
            if leaf.startswith("tie "):
                term = "true" if "TIEHI" in leaf else "false"
            else:
                if leaf not in leaves:
                    leaves[leaf] = f"l{len(leaves)}"
                    lines.append(f"(declare-const {leaves[leaf]} Bool)")
                term = leaves[leaf]
        else:
            name, out_pin = netlist.driver[top]
            master, pins = netlist.cells[name]
            if (master, out_pin) not in functions:
                raise PlanError(f"no Liberty function for {master}/{out_pin}")
            inputs = {pin: named[(prefix, source)] for pin, source in pins.items()
                      if not is_output(netlist.outputs_of, master, pin)}
            term = smt_of_function(functions[(master, out_pin)], inputs)
        named[(prefix, top)] = f"{prefix}{len(named)}"
        lines.append(f"(define-fun {named[(prefix, top)]} () Bool {term})")
    return named[(prefix, net)]


def prove(old, new, old_points, new_points, candidates, functions):
    """The candidates whose functions differ."""
    if not candidates:
        return []
    lines, leaves, named, checks = ["(set-option :produce-models false)"], {}, {}, []
    for point in candidates:
        a = smt_cone(old, old_points[point], "a", functions, leaves, lines, named)
        b = smt_cone(new, new_points[point], "b", functions, leaves, lines, named)
        checks.append(f"(push 1)(assert (not (= {a} {b})))(check-sat)(pop 1)")
    script = "\n".join(lines + checks) + "\n"
    try:
        result = subprocess.run(["z3", "-in", "-T:600"], input=script, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PlanError(f"z3 did not run: {error}")
    answers = result.stdout.split()
    if result.returncode not in (0, 1) or len(answers) != len(candidates) or set(answers) - {"sat", "unsat"}:
        raise PlanError(f"z3 answered {result.stdout.strip()[:200]!r} {result.stderr.strip()[:200]!r} "
                        f"for {len(candidates)} proofs")
    return [point for point, answer in zip(candidates, answers) if answer == "sat"]


def plan(old, new, functions):
    old_points, new_points = old.endpoints(), new.endpoints()
    if set(old_points) != set(new_points):
        only_old = sorted(set(old_points) - set(new_points))[:5]
        only_new = sorted(set(new_points) - set(old_points))[:5]
        raise PlanError(f"endpoints differ: only in {old.path}: {only_old}; only in {new.path}: {only_new}")
    candidates = [point for point in sorted(new_points)
                  if old.cone_hash(old_points[point]) != new.cone_hash(new_points[point])]
    changed = prove(old, new, old_points, new_points, candidates, functions)
    cells = []
    for point in changed:
        for name in new.cone_cells(new_points[point]):
            if name not in cells:
                cells.append(name)
    return old_points, new_points, candidates, changed, cells


def write_plan(out, old, new, changed, cells, new_points, prefix):
    nets = {}

    def ref(net):
        leaf = new.leaf(net)
        if leaf is not None:
            return leaf
        if net not in nets:
            nets[net] = f"{prefix}_net_{len(nets)}"
        return f"net {nets[net]}"

    lines = [f"# Generated by flow/revb_cones.py from {old.path} and {new.path}: do not edit.",
             f"# endpoints whose function changed {len(changed)}, cells {len(cells)}"]
    for point in changed:
        lines.append(f"endpoint {point} {ref(new_points[point])}")
    for name in cells:
        master, pins = new.cells[name]
        lines.append(f"cell {prefix}_{name.strip('_').replace(chr(92), '')} {master} {name}")
        for pin, net in sorted(pins.items()):
            lines.append(f"pin {prefix}_{name.strip('_').replace(chr(92), '')} {pin} {ref(net)}")
    if new.kept:
        for name in sorted(name for name in new.cells if new.kept.match(name)):
            lines.append(f"keep {name} {new.cells[name][0]}")
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="release netlist")
    parser.add_argument("--new", required=True, help="revised netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="revb", help="name prefix of the plan's cells and nets")
    parser.add_argument("--kept", help="pattern of the new netlist's cells kept as they are")
    args = parser.parse_args()
    try:
        functions = {}
        outputs_of = output_pins(args.liberty, functions)
        kept = re.compile(args.kept) if args.kept else None
        old, new = Netlist(args.old, outputs_of), Netlist(args.new, outputs_of, kept)
        old_points, new_points, candidates, changed, cells = plan(old, new, functions)
        if not changed:
            raise PlanError("no endpoint changed: the netlists are alike")
        write_plan(args.out, old, new, changed, cells, new_points, args.prefix)
    except (PlanError, OSError) as error:
        print(f"CONES FAIL: {error}")
        return 1
    kept_count = sum(1 for name in new.cells if kept and kept.match(name))
    print(f"endpoints {len(new_points)}, different structure {len(candidates)}, different function "
          f"{len(changed)}, cone cells {len(cells)}, kept cells {kept_count}")
    for point in changed:
        print(f"  changed {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
