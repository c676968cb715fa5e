#!/usr/bin/env python3
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, type=pathlib.Path)
parser.add_argument("--period-ps", required=True, type=int)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

design = json.loads(args.source.read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_smp"]
if len(clocks) != 1:
    raise SystemExit(f"GRADE DESIGN FAIL: {args.source} has {len(clocks)} clk_smp entries")
clocks[0]["period_ns"] = clocks[0]["target_ns"] = args.period_ps / 1000
design["flow"]["sdc"] = [args.sdc]

# Written only when it changes, so that its date stays with its content.
text = json.dumps(design, indent=2) + "\n"
if not args.out.exists() or args.out.read_text() != text:
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
