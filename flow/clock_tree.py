#!/usr/bin/env python3
"""Tree view of a clock from the table that flow/clock_tree.tcl writes.

Prints each clock buffer with its location, fanout and input arrival, down to the last stage
whose loads are all leaves, which is summarised by the spread of its leaves' input arrivals; then
every leaf by the arrival range of its registers, and the earliest and latest registers with the
buffers on their path. Arrivals are late rise arrivals in ps."""

import argparse
import collections
import re
import sys

NODE = re.compile(r"^NODE (\S+) (\S+) (-?[\d.]+) (-?[\d.]+) (\S+) (none|-?[\d.]+)$")


def kind(name, master, macro):
    if name.startswith(("clkbuf", "delaybuf")):
        return "buffer"
    if master.startswith("ICG"):
        return "gate"
    if master == macro:
        return "sram"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--clock", default="clk_smp", help="the clock whose tree is shown: the buffers that "
                        "its port drives carry its name")
    parser.add_argument("--macro", default="fakeram7_64x21")
    parser.add_argument("--extremes", type=int, default=10)
    args = parser.parse_args()

    nodes = {}
    children = collections.defaultdict(list)
    lines = open(args.table).read().splitlines()
    if not lines or not lines[0].startswith("CLOCK_TREE ") or not lines[-1].startswith("END "):
        sys.exit(f"{args.table}: not a complete clock tree table")
    for number, line in enumerate(lines[1:-1], 2):
        match = NODE.match(line)
        if not match:
            sys.exit(f"{args.table}:{number}: unparsed line: {line[:80]}")
        name, master, x, y, driver, arrival = match.groups()
        name, driver = name.replace("\\", ""), driver.replace("\\", "")
        nodes[name] = dict(master=master, x=float(x), y=float(y), driver=driver,
                           arrival=None if arrival == "none" else float(arrival),
                           kind=kind(name, master, args.macro))
        children[driver].append(name)
    if int(lines[-1].split()[1]) != len(nodes):
        sys.exit(f"{args.table}: END counts {lines[-1].split()[1]} lines, {len(nodes)} read")

    def path(name):
        steps = []
        while name in nodes:
            name = nodes[name]["driver"]
            if name in nodes:
                steps.append(name)
        return steps[::-1]

    def gated(name):
        return any(nodes[step]["kind"] == "gate" for step in path(name))

    def is_leaf(name):
        loads = children.get(name, [])
        return bool(loads) and all(nodes[load]["kind"] != "buffer" for load in loads)

    print(lines[0])
    print()
    print("TREE (input arrival, location, loads)")

    def show(name, depth):
        node = nodes[name]
        loads = children.get(name, [])
        buffers = [load for load in loads if nodes[load]["kind"] in ("buffer", "gate")]
        arrival = "-" if node["arrival"] is None else f"{node['arrival']:.1f}"
        print(f"{'  ' * depth}{name} {node['master']} in {arrival} at ({node['x']:.1f}, {node['y']:.1f}): "
              f"{len(buffers)} buffers and gates, {len(loads) - len(buffers)} other")
        if buffers and all(is_leaf(load) for load in buffers if nodes[load]["kind"] == "buffer") \
                and all(nodes[load]["kind"] == "buffer" for load in buffers):
            inputs = sorted(nodes[load]["arrival"] for load in buffers if nodes[load]["arrival"] is not None)
            if inputs:
                print(f"{'  ' * (depth + 1)}{len(buffers)} leaves, inputs at {inputs[0]:.1f}..{inputs[-1]:.1f}")
            return
        for load in sorted(buffers):
            show(load, depth + 1)

    roots = [root for root in sorted(children["PORT"])
             if nodes[root]["kind"] in ("buffer", "gate") and root.endswith("_" + args.clock)]
    if not roots:
        sys.exit(f"{args.table}: no buffer of {args.clock} on a port")
    for root in roots:
        show(root, 0)

    def in_tree(name):
        steps = path(name)
        return bool(steps) and steps[0] in roots

    print()
    print("LEAVES (register arrivals, count, leaf, branch, location)")
    leaves = collections.defaultdict(list)
    for name, node in nodes.items():
        if node["kind"] in ("register", "sram") and node["arrival"] is not None and in_tree(name):
            leaves[node["driver"]].append(node["arrival"])
    rows = []
    for leaf, arrivals in leaves.items():
        node = nodes.get(leaf)
        where = f"({node['x']:.1f}, {node['y']:.1f})" if node else "-"
        branch = "gated" if leaf in nodes and (gated(leaf) or nodes[leaf]["kind"] == "gate") else "ungated"
        rows.append((min(arrivals), max(arrivals), len(arrivals), leaf, branch, where))
    for row in sorted(rows):
        print("%7.1f %7.1f %4d %s %s %s" % row)

    registers = sorted((node["arrival"], name) for name, node in nodes.items()
                       if node["kind"] in ("register", "sram") and node["arrival"] is not None and in_tree(name))
    for title, chosen in (("EARLIEST", registers[:args.extremes]), ("LATEST", registers[-args.extremes:])):
        print()
        print(f"{title} REGISTERS (arrival, name, location, path from the port)")
        for arrival, name in chosen:
            node = nodes[name]
            print(f"{arrival:7.1f} {name} ({node['x']:.1f}, {node['y']:.1f}) " + " > ".join(path(name)))


if __name__ == "__main__":
    main()
