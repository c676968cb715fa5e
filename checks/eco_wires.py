#!/usr/bin/env python3

import argparse
import re
import sys

ROUTING = re.compile(r"^\+ (ROUTED|FIXED|COVER|NOSHIELD)$")


def read_nets(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    statement = []
    for token in match.group(2).split():
        if token != ";":
            statement.append(token)
            continue
        if len(statement) < 2 or statement[0] != "-":
            sys.exit(f"{path}: unparsed net statement starting {' '.join(statement[:6])}")
        name = statement[1]
        words = statement[2:]
        start = next((index for index, word in enumerate(words[:-1])
                      if ROUTING.match(f"{word} {words[index + 1]}")), len(words))
        nets[name] = (" ".join(words[:start]), " ".join(words[start:]))
        statement = []
    if statement:
        sys.exit(f"{path}: NETS section ends inside a statement")
    if len(nets) != int(match.group(1)):
        sys.exit(f"{path}: NETS declares {match.group(1)} nets, {len(nets)} read")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Wires of the nets the ECO did not reroute, before and after.")
    parser.add_argument("--before", required=True, help="DEF of the routed database")
    parser.add_argument("--after", required=True, help="DEF of the ECO database")
    parser.add_argument("--rerouted", required=True, help="nets the ECO routed, one a line")
    parser.add_argument("--removed", help="nets the ECO removed with their cells, one a line")
    parser.add_argument("--reworked", help="write here the nets whose wires the router reworked unasked; "
                        "without it such a net fails")
    args = parser.parse_args()

    with open(args.rerouted) as file:
        rerouted = {line.strip() for line in file if line.strip()}
    removed = set()
    if args.removed:
        with open(args.removed) as file:
            removed = {line.strip() for line in file if line.strip()}
    before = read_nets(args.before)
    after = read_nets(args.after)

    failures = []
    reworked = []
    compared = 0
    for name, (connections, wire) in sorted(before.items()):
        if name in rerouted:
            continue
        if name not in after:
            if name not in removed:
                failures.append(f"REMOVED {name}")
            continue
        if name in removed:
            failures.append(f"KEPT {name} (listed as removed)")
            continue
        compared += 1
        if after[name][1] != wire and args.reworked and after[name][0] == connections:
            reworked.append(name)
        elif after[name][1] != wire:
            failures.append(f"WIRE {name}")
        elif after[name][0] != connections:
            failures.append(f"CONNECTIONS {name}")
    for name in sorted(rerouted):
        if name not in after:
            failures.append(f"MISSING {name} (listed as rerouted)")
        elif not after[name][1] and after[name][0].count("(") > 1:
            # A net with a single pin has nothing to route.
            failures.append(f"UNROUTED {name} (listed as rerouted)")

    for line in failures[:50]:
        print(line)
    if args.reworked:
        with open(args.reworked, "w") as file:
            file.write("".join(f"{name}\n" for name in reworked))
        for name in reworked:
            print(f"REWORKED {name}")
        print(f"nets reworked by the router, unasked: {len(reworked)}")
    print(f"nets before {len(before)}, after {len(after)}, rerouted {len(rerouted)}, removed {len(removed)}")
    print(f"nets compared {compared}, differing or missing {len(failures)}")
    print("ECO WIRES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
