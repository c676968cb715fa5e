#!/usr/bin/env python3
"""Port margins of one sign-off run, for the integration notes.

Reads the per-endpoint slack rows of the sign-off's timing sessions (timing/MODE/CORNER/sta.tsv
in the run's folder) and prints, for each port group, the least setup and hold slack of a path
that starts or ends at one of its ports. It reports only; it judges nothing. A missing session,
a row that does not parse or a group with no path stops it with an error.
"""
import argparse
import sys
from pathlib import Path

# Port groups of the Sorrento-STR interface and the direction their paths are read in.
GROUPS = [
    ("s_axis_* inputs", "from", "s_axis_"),
    ("m_axis_* outputs", "to", "m_axis_"),
    ("APB inputs", "from", "apb_p"),
    ("APB outputs", "to", "apb_p"),
]
SETUP = {"from": "setup", "to": "output setup"}
HOLD = {"from": "hold", "to": "output hold"}


class MarginError(Exception):
    pass


def read_session(path):
    if not path.is_file():
        raise MarginError(f"missing timing session {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise MarginError(f"{path}:{number}: slack row with {len(fields)} fields")
        try:
            value = float(fields[4])
        except ValueError:
            raise MarginError(f"{path}:{number}: slack '{fields[4]}' is not a number")
        rows.append((fields[2], value, fields[5], fields[6]))
    if not rows:
        raise MarginError(f"no slack rows in {path}")
    return rows


def worst(rows, check, side, prefix):
    best = None
    for kind, value, end, start in rows:
        pin = start if side == "from" else end
        if kind == check and pin.startswith(prefix) and (best is None or value < best[0]):
            best = (value, start, end)
    if best is None:
        raise MarginError(f"no {check} path {side} a port {prefix}*")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", type=Path, required=True, help="the sign-off run's folder (--out)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    args = parser.parse_args()
    try:
        setup_rows = read_session(args.run / "timing" / args.mode / args.setup_corner / "sta.tsv")
        hold_rows = read_session(args.run / "timing" / args.mode / args.hold_corner / "sta.tsv")
        print(f"port margins in mode {args.mode}: setup at {args.setup_corner}, hold at {args.hold_corner}")
        for name, side, prefix in GROUPS:
            for label, rows, check in (("setup", setup_rows, SETUP[side]), ("hold", hold_rows, HOLD[side])):
                value, start, end = worst(rows, check, side, prefix)
                print(f"  {name:18} {label:5} {value * 1000:+8.1f} ps  {start} -> {end}")
    except MarginError as error:
        print(f"PORT MARGINS FAILED: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
