#!/usr/bin/env python3

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) (\S+) (\S+) flops (\d+) lockups (\d+) polarity ([01])$")
LINK = re.compile(r"^(\d+) (\d+) (flop|lockup) (\S+) ([01]) (\S+) (\S+)$")
OUTSIDE = re.compile(r"^outside (\S+) (\S+) (\S+)$")


def read_chains(path):
    """Chain headers, links and the flops outside the chains, each without its cell master,
    since a threshold swap changes the master and not the order."""
    chains, links, outside = [], [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            if match := CHAIN.match(line):
                chains.append(match.groups())
            elif match := LINK.match(line):
                index, position, kind, clock, polarity, _master, instance = match.groups()
                links.append((index, position, kind, clock, polarity, instance))
            elif match := OUTSIDE.match(line):
                outside.append((match.group(1), match.group(3)))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not chains or not links:
        sys.exit(f"{path}: no chain read")
    counted = sum(int(chain[3]) + int(chain[4]) for chain in chains)
    if counted != len(links):
        sys.exit(f"{path}: chain headers count {counted} links, {len(links)} read")
    return chains, links, outside


def main():
    parser = argparse.ArgumentParser(description="Scan chain order of the ECO layout against the release's.")
    parser.add_argument("--before", required=True, help="chain table traced in the release layout")
    parser.add_argument("--after", required=True, help="chain table traced in the ECO layout")
    args = parser.parse_args()
    before = read_chains(args.before)
    after = read_chains(args.after)
    failures = 0
    for name, old, new in zip(("chain", "link", "outside"), before, after):
        if len(old) != len(new):
            print(f"{name} lines: {len(old)} before, {len(new)} after")
            failures += 1
        for first, second in zip(old, new):
            if first != second:
                if failures < 20:
                    print(f"{name}: before {' '.join(first)}; after {' '.join(second)}")
                failures += 1
    chains, links, outside = after
    if failures:
        print(f"CHAIN ORDER FAIL: {failures} differences between {args.before} and {args.after}")
        return 1
    print(f"CHAIN ORDER PASS: {len(chains)} chains, {len(links)} links and {len(outside)} flops outside the chains "
          f"in {args.after} equal {args.before} (cell masters not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
