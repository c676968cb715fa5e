#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys
from collections import Counter

CHAINS = 16
HERE = os.path.dirname(os.path.abspath(__file__))
SRAM_MODEL = os.path.join(HERE, "fakeram7_64x21_model.v")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH(x\d)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[().,;{}=]")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    with open(path) as file:
        return file.read()


def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in read_text(path, "model file").splitlines():
            words = line.split()
            if words[:1] == ["module"]:
                module = re.match(r"\s*module\s+(\w+)", line).group(1)
                outputs.setdefault(module, set())
            elif words[:1] == ["output"] and module:
                names = re.sub(r"^\s*output\s+(reg\s+)?(\[[^\]]*\]\s*)?", "", line).rstrip(" ;")
                outputs[module].update(name.strip() for name in names.split(","))
            elif words[:1] == ["endmodule"]:
                module = None
    return outputs


def simulation_master(cell):
    # Every Vt flavor maps onto the RVT TT model, and scan flops onto their delayed copies.
    match = CELL_SUFFIX.match(cell)
    if not match:
        return cell
    base = match.group(1)
    if SCAN_FLOP.match(base):
        return f"{base}_shift"
    return f"{base}_ASAP7_75t_R"


def scan_flop_model(text, size):
    # Flops behind a clock gate see their edge a few deltas after the others, so QN is delayed
    # by 0.1 ns and every flop captures the old SI. The timing part of the kit's model is left
    # out because its gates only feed the ignored specify block and take a third of the run time.
    match = re.search(rf"^module SDFH{size}_ASAP7_75t_R .*?^endmodule", text, re.S | re.M)
    if not match or "// Timing" not in match.group(0):
        fail(f"no SDFH{size} model with a timing part in the kit")
    function = match.group(0).split("// Timing")[0]
    function, renamed = re.subn(rf"^module SDFH{size}_ASAP7_75t_R ", f"module SDFH{size}_shift ", function)
    function, declared = re.subn(r"\n\s*wire delayed_D, delayed_SE, delayed_SI, delayed_CLK;", "", function)
    function = re.sub(r"\bdelayed_(D|SE|SI|CLK)\b", r"\1", function)
    function, delayed = re.subn(r"\bbuf \(QN, ", "buf #0.1 (QN, ", function)
    if (renamed, declared, delayed) != (1, 1, 1):
        fail(f"the kit's SDFH{size} model is not in the expected form")
    return function.rstrip() + "\nendmodule\n"


def net_name(tokens):
    if len(tokens) != 1:
        return None
    name = tokens[0]
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, text, top):
        match = re.search(rf"^module\s+{top}\b(.*?)^endmodule", text, re.S | re.M)
        if not match:
            fail(f"no module {top} in the netlist")
        body = match.group(1)
        self.inputs = set()
        self.instances = {}
        self.driver = {}
        self.aliases = {}
        tokens = TOKEN.findall(body)
        header = tokens.index(";")
        statement = []
        for token in tokens[header + 1:]:
            if token != ";":
                statement.append(token)
                continue
            self.add(statement)
            statement = []

    def add(self, words):
        if not words:
            return
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            if kind == "input":
                self.inputs.update(net_name([word]) for word in words[1:] if word != ",")
            return
        if kind == "assign":
            equal = words.index("=")
            self.aliases[net_name(words[1:equal])] = net_name(words[equal + 1:])
            return
        cell = kind
        name = net_name([words[1]])
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ".":
                pin = words[position + 1]
                depth, end = 0, position + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(words[position + 3:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)


def read_chains(path):
    lengths = Counter()
    members = []
    for number, line in enumerate(read_text(path, "chain report").splitlines(), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\d+)\s+(\S+)\s+(\S+)$", line.strip())
        if not match or int(match.group(1)) >= CHAINS:
            fail(f"{path} line {number} is not CHAIN DOMAIN INSTANCE: {line.strip()}")
        lengths[int(match.group(1))] += 1
        members.append(match.group(3).replace("\\", ""))
    missing = [index for index in range(CHAINS) if lengths[index] == 0]
    if missing:
        fail(f"{path} has no flops for chains {missing}")
    return [lengths[index] for index in range(CHAINS)], members


def trace_back(netlist, port):
    # Walk from the scan_out port to its source port, one driver at a time.
    flops = lockups = inversions = 0
    net = port
    for _ in range(100000):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        source = netlist.driver.get(net)
        if source is None:
            if re.sub(r"\[\d+\]$", "", net) in netlist.inputs:
                return net, flops, lockups, inversions, None
            return None, flops, lockups, inversions, f"net {net} has no driver"
        inst, pin = source
        cell, pins = netlist.instances[inst]
        base = CELL_SUFFIX.match(cell).group(1) if CELL_SUFFIX.match(cell) else cell
        if base.startswith("SDFH") and pin == "QN":
            flops += 1
            inversions += 1
            net = pins.get("SI")
        elif base.startswith("DLL"):
            lockups += 1
            net = pins.get("D")
        elif re.match(r"^(BUF|HB)", base):
            net = pins.get("A")
        elif base.startswith("INV"):
            inversions += 1
            net = pins.get("A")
        elif base.startswith("AND2"):
            data = [pins.get(name) for name in ("A", "B") if root(netlist, pins.get(name)) != "test_mode"]
            if len(data) != 1:
                return None, flops, lockups, inversions, f"gate {inst} has no single data input"
            net = data[0]
        else:
            return None, flops, lockups, inversions, f"path stops at {inst} ({cell})"
        if net is None:
            return None, flops, lockups, inversions, f"{inst} input is open"
    return None, flops, lockups, inversions, "path does not end"


def root(netlist, net):
    for _ in range(1000):
        while net in netlist.aliases:
            net = netlist.aliases[net]
        source = netlist.driver.get(net)
        if source is None:
            return net
        cell, pins = netlist.instances[source[0]]
        if not re.match(r"^(BUF|HB)", cell):
            return None
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="folder of the platform's Verilog cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # MODELS
    model_files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(model_files) != 5:
        fail(f"{len(model_files)} RVT TT cell model files in {args.models}, expected 5")
    model_files.append(os.path.join(args.models, "empty.v"))
    outputs = model_outputs(model_files + [SRAM_MODEL])
    seq_file = [path for path in model_files if "_SEQ_" in os.path.basename(path)]
    if len(seq_file) != 1:
        fail(f"no single SEQ model file in {args.models}")
    seq_text = read_text(seq_file[0], "model file")
    flop_models = {}
    for size in sorted(set(re.findall(r"^module SDFH(x\d+)_ASAP7_75t_R ", seq_text, re.M))):
        flop_models[f"SDFH{size}_shift"] = scan_flop_model(seq_text, size)
        outputs[f"SDFH{size}_shift"] = {"QN"}

    # NETLIST
    text = read_text(args.netlist, "netlist")
    lengths, members = read_chains(args.chains)
    netlist = Netlist(text, "sorrento_str")
    counts = Counter(cell for cell, _ in netlist.instances.values())
    unknown = sorted(cell for cell in counts if simulation_master(cell) not in outputs)
    if unknown:
        for cell in unknown:
            print(f"unknown cell {cell}: {counts[cell]} instances")
        fail(f"{len(unknown)} cell types without a simulation model")
    for inst, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net is not None and pin in outputs[simulation_master(cell)]:
                netlist.driver[net] = (inst, pin)
    absent = [name for name in members if name not in netlist.instances]
    if absent:
        fail(f"{len(absent)} chain report flops are not in the netlist, first {absent[0]}")

    # CHAIN PATHS
    table = []
    for index in range(CHAINS):
        source, flops, lockups, inversions, problem = trace_back(netlist, f"scan_out[{index}]")
        note = f"from {source}" if source else problem
        polarity = "inverted" if inversions % 2 else "not inverted"
        print(f"chain {index:2}: report {lengths[index]:4}, path {flops:4} flops, lockups {lockups}, {polarity}, {note}")
        table.append(f"{index} {lengths[index]} {inversions % 2}")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    pattern = re.compile(r"(?m)^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(\s)")
    renamed, count = pattern.subn(lambda match: match.group(1) + simulation_master(match.group(2)) + match.group(3), text)
    if count != sum(counts[cell] for cell in counts if CELL_SUFFIX.match(cell)):
        fail(f"renamed {count} cell instances in the netlist text, but parsed a different number")
    with open(os.path.join(args.out, "netlist.v"), "w") as file:
        file.write("`timescale 1ns / 10ps\n" + renamed)
    with open(os.path.join(args.out, "chains.txt"), "w") as file:
        file.write("\n".join(table) + "\n")
    with open(os.path.join(args.out, "scan_flops.v"), "w") as file:
        file.write(f"// Generated by tests/scan/prepare_shift.py from {seq_file[0]}.\n")
        file.write("`timescale 1ns / 10ps\n\n" + "\n".join(flop_models.values()))
    with open(os.path.join(args.out, "sources.f"), "w") as file:
        paths = model_files + [SRAM_MODEL, os.path.join(os.path.abspath(args.out), "scan_flops.v")]
        file.write("\n".join(paths) + "\n")
    scan_flops = sum(counts[cell] for cell in counts if cell.startswith("SDFH"))
    print(f"netlist {len(netlist.instances)} instances, {scan_flops} scan flops, {len(counts)} cell types")


if __name__ == "__main__":
    main()
