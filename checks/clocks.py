#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

MODES = ("func", "bist")
CORNERS = ("ss", "ff")
CLOCK = "clk_smp"
MACROS = 12
INSERTION_PS = 350.0
SKEW_PS = 80.0
REQUIRED = ("registers", "flop")
ROUNDING_PS = 0.15

NUMBER = r"-?\d+(?:\.\d+)?"
HEADER = re.compile(r"^CLOCKS (\S+) (\S+) (extracted|placement) (\S+)$")
SUMMARY = re.compile(rf"^SUMMARY (\S+) (\S+) (\S+) (\S+) count (\d+) insertion ({NUMBER})\.\.({NUMBER}) "
                     rf"skew ({NUMBER}) slew ({NUMBER})$")
SINK = re.compile(rf"^SINK (\S+) (flop|sram|icg) (\S+) late ({NUMBER}) early ({NUMBER}) slew ({NUMBER})$")
LOST = re.compile(r"^(UNCLOCKED|STOPPED|OTHER) (flop|sram|icg) (\S+)(?: (\S+))?$")


class Report:
    def __init__(self, path, mode, corner):
        self.summary = {}
        self.sinks = defaultdict(list)
        self.lost = defaultdict(list)
        self.errors = []
        with open(path) as file:
            lines = file.read().splitlines()
        if not lines or not HEADER.match(lines[0]):
            self.errors.append(f"{path}: no CLOCKS header")
            return
        header = HEADER.match(lines[0])
        if header.group(1, 2) != (mode, corner):
            self.errors.append(f"{path}: made for {header.group(1)} {header.group(2)}")
        self.parasitics = header.group(3)
        body = lines[1:]
        if body and body[-1] == "END":
            body.pop()
        else:
            self.errors.append(f"{path}: no END line, the report is cut short")
        for number, line in enumerate(body, 2):
            summary = SUMMARY.match(line)
            sink = SINK.match(line)
            lost = LOST.match(line)
            if summary:
                if summary.group(1, 2) != (mode, corner):
                    self.errors.append(f"{path}:{number}: summary for {summary.group(1)} {summary.group(2)}")
                values = [float(value) for value in summary.group(6, 7, 8, 9)]
                self.summary[summary.group(3, 4)] = (int(summary.group(5)), *values)
            elif sink:
                clock, group = sink.group(1, 2)
                late = float(sink.group(4))
                self.sinks[clock, group].append(late)
                if group != "icg":
                    self.sinks[clock, "registers"].append(late)
            elif lost:
                self.lost[lost.group(1)].append(lost.group(3))
            else:
                self.errors.append(f"{path}:{number}: unparsed line: {line[:80]}")

        # Summaries must agree with the sink lines under them.
        for key in set(self.summary) | set(self.sinks):
            lates = self.sinks.get(key, [])
            if key not in self.summary:
                self.errors.append(f"{path}: {' '.join(key)} has sinks but no SUMMARY")
                continue
            count, first, last, skew, _ = self.summary[key]
            if count != len(lates):
                self.errors.append(f"{path}: {' '.join(key)} SUMMARY count {count}, {len(lates)} SINK lines")
            elif count and max(abs(first - min(lates)), abs(last - max(lates)),
                               abs(skew - (max(lates) - min(lates)))) > ROUNDING_PS:
                self.errors.append(f"{path}: {' '.join(key)} SUMMARY does not match its SINK lines")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder with clocks_MODE_CORNER.txt")
    parser.add_argument("--insertion", type=float, default=INSERTION_PS, help="ps")
    parser.add_argument("--skew", type=float, default=SKEW_PS, help="ps")
    parser.add_argument("--spare", help="pattern of the clock pins of spare flops, which are tied and unclocked")
    args = parser.parse_args()
    spare = re.compile(args.spare) if args.spare else None

    misses = 0

    def judge(passed, text):
        nonlocal misses
        print("PASS" if passed else "FAIL", text)
        if not passed:
            misses += 1

    # READ
    reports = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.reports, f"clocks_{mode}_{corner}.txt")
            if not os.path.isfile(path):
                judge(False, f"{mode} {corner}: no report {path}")
                continue
            report = Report(path, mode, corner)
            for error in report.errors:
                judge(False, error)
            if not report.errors:
                reports[mode, corner] = report

    # LIMITS
    for (mode, corner), report in reports.items():
        label = f"{mode} {corner}"
        if report.parasitics != "extracted":
            print(f"NOTE {label}: {report.parasitics} parasitics")
        for group in REQUIRED:
            count = report.summary.get((CLOCK, group), (0,))[0]
            judge(count > 0, f"{label} {CLOCK} {group}: {count} sinks")
        sram = report.summary.get((CLOCK, "sram"), (0,))[0]
        judge(sram == MACROS, f"{label} {CLOCK} SRAM clock pins: {sram} of {MACROS}")
        for kind, pins in sorted(report.lost.items()):
            spares = [pin for pin in pins if kind == "UNCLOCKED" and spare and spare.fullmatch(pin)]
            others = [pin for pin in pins if pin not in spares]
            if spares:
                print(f"INFO {label}: {len(spares)} spare flop clock pins tied and unclocked")
            if others:
                judge(False, f"{label}: {len(others)} clock pins {kind.lower()}, first {others[0]}")
        if spare and not any(spare.fullmatch(pin) for pin in report.lost.get("UNCLOCKED", [])):
            judge(False, f"{label}: no unclocked spare flop clock pin matches {args.spare}")
        if (CLOCK, "registers") not in report.summary:
            continue
        count, first, last, skew, slew = report.summary[CLOCK, "registers"]
        judge(last <= args.insertion, f"{label} {CLOCK} insertion {first:.1f}..{last:.1f} ps, "
              f"limit {args.insertion:.0f} ps")
        judge(skew <= args.skew, f"{label} {CLOCK} skew {skew:.1f} ps over {count} flops and SRAMs, "
              f"limit {args.skew:.0f} ps")

    # SINK COUNTS
    keys = sorted(set(key for report in reports.values() for key in report.summary))
    for key in keys:
        counts = {label: report.summary.get(key, (0,))[0] for label, report in reports.items()}
        if len(set(counts.values())) > 1:
            listed = ", ".join(f"{mode} {corner} {count}" for (mode, corner), count in sorted(counts.items()))
            judge(False, f"{' '.join(key)} sink count differs: {listed}")

    # OTHER CLOCKS AND CLOCK GATES
    for (mode, corner), report in reports.items():
        for (clock, group), (count, first, last, skew, slew) in report.summary.items():
            if group == "registers" or (clock == CLOCK and group != "icg"):
                continue
            print(f"INFO {mode} {corner} {clock} {group}: {count} sinks, insertion {first:.1f}..{last:.1f} ps, "
                  f"skew {skew:.1f} ps, slew {slew:.1f} ps")

    if misses:
        print(f"FAIL: {misses} misses")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
