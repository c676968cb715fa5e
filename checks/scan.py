#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1_reg$")


class Library:
    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.size = {}
        self.pin_center = defaultdict(dict)
        for path in paths:
            macro = pin = None
            box = None
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif len(words) >= 4 and words[0] == "SIZE" and macro:
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif len(words) >= 2 and words[0] == "PIN" and macro:
                        pin = words[1]
                        box = None
                    elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                        self.directions[macro][pin] = words[1]
                    elif words[:1] in (["RECT"], ["POLYGON"]) and macro and pin:
                        numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        if box is None:
                            box = [min(xs), min(ys), max(xs), max(ys)]
                        else:
                            box = [min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys)]
                    elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                        if box is not None:
                            self.pin_center[macro][pin] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        pin = None


# DEF orientation as a map of a point in the cell, before the shift back into the placed box
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def routed_length(net, text):
    # Sum of the segment lengths of every path of the net's regular wiring, in DEF units.
    tokens = re.findall(r"[()]|[^\s()]+", text)
    total = 0
    routing = False
    point = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "+":
            routing = tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            point = None
            position += 3 if routing else 2
        elif not routing:
            position += 1
        elif token == "NEW":
            point = None
            position += 2
        elif token in ("RECT", "VIRTUAL"):
            close = tokens.index(")", position)
            if token == "VIRTUAL":
                point = (int(tokens[position + 2]), int(tokens[position + 3]))
            position = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"net {net}: cannot read routing point ( {' '.join(values)} )")
            if point is None and "*" in values[:2]:
                raise ValueError(f"net {net}: routing path starts with a * coordinate")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                total += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            position = close + 1
        else:
            # a via, or TAPER
            position += 1
    return total


class Design:
    def __init__(self, def_path, library):
        with open(def_path) as file:
            text = file.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ValueError("no UNITS DISTANCE MICRONS")
        self.dbu = int(units.group(1))
        self.library = library
        self.master = {}
        self.placement = {}
        for statement in section(text, "COMPONENTS"):
            words = statement.split()
            self.master[words[1]] = words[2]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if place:
                self.placement[words[1]] = (int(place.group(1)), int(place.group(2)), place.group(3))
        self.port_location = {}
        self.port_net = {}
        self.port_direction = {}
        self.output_ports = defaultdict(list)
        for statement in section(text, "PINS"):
            words = statement.split()
            net = re.search(r"\+ NET (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            shape = re.search(r"\+ LAYER \S+ (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                if shape:
                    x += (int(shape.group(1)) + int(shape.group(3))) // 2
                    y += (int(shape.group(2)) + int(shape.group(4))) // 2
                self.port_location[words[1]] = (x, y)
            if net:
                self.port_net[words[1]] = net.group(1)
                self.port_direction[words[1]] = direction.group(1) if direction else None
                if self.port_direction[words[1]] == "OUTPUT":
                    self.output_ports[net.group(1)].append(words[1])

        self.net_of = {}
        self.sinks = defaultdict(list)
        self.driver = {}
        self.terminals = defaultdict(list)
        self.supply = set()
        self.wire = {}
        for statement in section(text, "NETS"):
            head, _, tail = statement.partition("+")
            words = head.split()
            net = words[1]
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                self.supply.add(net)
            if re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", statement):
                self.wire[net] = routed_length(net, "+" + tail)
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                self.terminals[net].append((inst, pin))
                if inst == "PIN":
                    if self.port_direction.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                macro = self.master.get(inst)
                if macro is None:
                    raise ValueError(f"net {net}: unknown component {inst}")
                direction = library.directions.get(macro, {}).get(pin)
                if direction is None:
                    raise ValueError(f"no LEF direction for {macro} pin {pin}")
                self.net_of[(inst, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))
        self.directions = library.directions
        self.stitch_nets = {}

    def root(self, net, through):
        # Walk back to a port through cells that only pass the signal on.
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = self.master[inst]
            inputs = [name for name, direction in self.directions[master].items()
                      if direction == "INPUT" and (inst, name) in self.net_of]
            if through == "clock" and "CLK" in inputs:
                net = self.net_of[(inst, "CLK")]
            elif PASS_THROUGH.match(master) and inputs == ["A"]:
                net = self.net_of[(inst, "A")]
            else:
                return None
        return None

    def reach(self, net):
        # Scan path sinks of a net, through buffers and inverters.
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            found.extend(("PIN", port) for port in self.output_ports[net] if port.startswith("scan_out["))
            for inst, pin in self.sinks[net]:
                master = self.master[inst]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((inst, pin))
                elif master.startswith("DLL") and pin == "D":
                    found.append((inst, pin))
                elif master.startswith("AND2") and self.output_port(inst):
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in self.net_of:
                    queue.append(self.net_of[(inst, "Y")])
        return found

    def output_port(self, inst):
        net = self.net_of.get((inst, "Y"))
        if net is None:
            return None
        for kind, port in self.reach(net):
            if kind == "PIN":
                return port
        return None

    def location(self, inst, pin):
        if inst == "PIN":
            return self.port_location.get(pin)
        place = self.placement.get(inst)
        master = self.master[inst]
        center = self.library.pin_center.get(master, {}).get(pin)
        if place is None or center is None or master not in self.library.size or place[2] not in ORIENTATIONS:
            return None
        x, y, orientation = place
        turn = ORIENTATIONS[orientation]
        width, height = self.library.size[master]
        corners = [turn(*corner) for corner in ((0, 0), (width, height))]
        px, py = turn(*center)
        return (round(x + (px - min(c[0] for c in corners)) * self.dbu),
                round(y + (py - min(c[1] for c in corners)) * self.dbu))

    def stitch_sink(self, inst, pin):
        # SI pins, lockup latch and scan_out gate inputs, and buffers that feed only these
        if inst == "PIN":
            return False
        master = self.master[inst]
        if master.startswith("SDFH"):
            return pin == "SI"
        if master.startswith("DLL"):
            return True
        if master.startswith("AND2"):
            return self.output_port(inst) is not None
        if PASS_THROUGH.match(master) and pin == "A" and (inst, "Y") in self.net_of:
            return self.stitch_only(self.net_of[(inst, "Y")])
        return False

    def stitch_only(self, net):
        if net not in self.stitch_nets:
            self.stitch_nets[net] = False
            self.stitch_nets[net] = (bool(self.sinks[net]) and not self.output_ports[net]
                                     and all(self.stitch_sink(inst, pin) for inst, pin in self.sinks[net]))
        return self.stitch_nets[net]


def hpwl(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def wire_share(design, limit, placed=False):
    errors = []
    print()
    print("stitch wire" + (" on the placed DEF, half-perimeter estimate, not judged" if placed else ""))
    if placed:
        design.wire = {}
        for net, terminals in design.terminals.items():
            points = [design.location(inst, pin) for inst, pin in terminals]
            if len(points) > 1 and None not in points:
                design.wire[net] = hpwl(points)
    if not design.wire:
        print("  no net carries routing: the DEF is not routed, so the share is not measured")
        return ["stitch wire: the DEF has no routing on its nets"]
    signal = [net for net in design.terminals if net not in design.supply]
    unrouted = {net for net in signal if net not in design.wire and len(design.terminals[net]) > 1}
    total = sum(design.wire.get(net, 0) for net in signal)

    only = [net for net in signal if design.stitch_only(net)]
    stitch_routed = sum(design.wire.get(net, 0) for net in only)
    if unrouted:
        errors.append(f"stitch wire: {len(unrouted)} multi-pin signal nets without routing, first {sorted(unrouted)[0]}")

    # A functional net that also feeds a stitch pin is charged with the growth of its
    # bounding box, because its routing cannot be split between the two uses.
    mixed = 0
    increase = 0
    for net in signal:
        if net in only or not any(design.stitch_sink(inst, pin) for inst, pin in design.sinks[net]):
            continue
        points = [(inst, pin, design.location(inst, pin)) for inst, pin in design.terminals[net]]
        unplaced = [f"{inst}/{pin}" for inst, pin, point in points if point is None]
        if unplaced:
            errors.append(f"stitch wire: net {net} has no location for {unplaced[0]}")
            continue
        functional = [point for inst, pin, point in points if not design.stitch_sink(inst, pin)]
        mixed += 1
        increase += hpwl([point for _, _, point in points]) - (hpwl(functional) if functional else 0)

    stitch = stitch_routed + increase
    share = 100.0 * stitch / total if total else float("inf")
    print(f"  stitch-only nets                 {len(only):6}  routed wire   {stitch_routed / design.dbu:9.1f} um")
    print(f"  functional nets with stitch pins {mixed:6}  HPWL increase {increase / design.dbu:9.1f} um (estimate)")
    print(f"  stitch wire                                    {stitch / design.dbu:17.1f} um")
    print(f"  signal nets                      {len(signal):6}  routed wire   {total / design.dbu:9.1f} um")
    print(f"  multi-pin signal nets without routing {len(unrouted)}")
    print(f"  stitch share                                   {share:16.2f} % (limit {limit:.2f} %)")
    if total == 0:
        errors.append("stitch wire: no routed signal wire")
    elif share > limit:
        errors.append(f"stitch wire is {share:.2f}% of the routed signal wire, above the {limit:.2f}% limit")
    return errors


def trace(design, index, errors):
    flops, lockups, end = [], [], None
    port = f"scan_in[{index}]"
    net = design.port_net.get(port)
    if net is None:
        errors.append(f"{port}: no port")
        return flops, lockups, end
    visited = set()
    while True:
        found = design.reach(net)
        if len(found) != 1:
            errors.append(f"chain {index}: {len(found)} scan sinks after {flops[-1] if flops else port}: {found[:4]}")
            return flops, lockups, end
        inst, pin = found[0]
        if inst == "PIN":
            errors.append(f"chain {index}: {port} reaches {pin} without the test_mode gate")
            return flops, lockups, end
        if inst in visited:
            errors.append(f"chain {index}: loop at {inst}")
            return flops, lockups, end
        visited.add(inst)
        master = design.master[inst]
        if master.startswith("SDFH"):
            flops.append(inst)
            net = design.net_of.get((inst, "QN"))
        elif master.startswith("DLL"):
            lockups.append((len(flops), inst))
            net = design.net_of.get((inst, "Q"))
        else:
            other = "B" if pin == "A" else "A"
            gate_input = design.net_of.get((inst, other))
            if gate_input is None or design.root(gate_input, "data") != "test_mode":
                errors.append(f"chain {index}: scan_out gate {inst} is not on test_mode")
            end = design.output_port(inst)
            return flops, lockups, end
        if net is None:
            errors.append(f"chain {index}: {inst} output is open")
            return flops, lockups, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stitch-limit", type=float, default=3.0,
                        help="largest stitch wire, in percent of the routed signal wire")
    parser.add_argument("--spare-flops", help="pattern of spare scan flops, which must stay out of the chains")
    parser.add_argument("--placed", action="store_true",
                        help="placed DEF: judge the chains alone, since the wire share needs routing")
    args = parser.parse_args()

    try:
        design = Design(args.def_path, Library(args.lef))
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read the design: {error}")

    errors = []
    scan_flops = sorted(name for name, master in design.master.items() if master.startswith("SDFH"))
    if not scan_flops:
        sys.exit("FAIL: no SDFH flops")
    spare_pattern = re.compile(args.spare_flops) if args.spare_flops else None
    spares = [flop for flop in scan_flops if spare_pattern and spare_pattern.fullmatch(flop)]
    if spare_pattern and not spares:
        errors.append(f"no spare flop matches {args.spare_flops}")
    scan_flops = [flop for flop in scan_flops if flop not in spares]
    domain = {}
    for flop in scan_flops + spares:
        clock = design.net_of.get((flop, "CLK"))
        domain[flop] = design.root(clock, "clock") if clock else None
        if flop in spares:
            continue
        if domain[flop] is None:
            errors.append(f"{flop}: clock has no root port")
        enable = design.net_of.get((flop, "SE"))
        if enable is None or design.root(enable, "data") != "scan_en":
            errors.append(f"{flop}: SE is not on scan_en")

    # CHAINS
    for prefix in ("scan_in[", "scan_out["):
        count = sum(1 for port in design.port_net if port.startswith(prefix))
        if count != CHAINS:
            errors.append(f"{count} {prefix[:-1]} ports for {CHAINS} chains")
    seen = defaultdict(int)
    lengths = []
    lockup_total = 0
    for index in range(CHAINS):
        flops, lockups, end = trace(design, index, errors)
        for flop in flops:
            seen[flop] += 1
        lengths.append(len(flops))
        lockup_total += len(lockups)
        if end is not None and end != f"scan_out[{index}]":
            errors.append(f"chain {index}: ends on {end}")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            errors.append(f"chain {index}: ends on synchronizer first stage {flops[-1]}")
        for position, latch in lockups:
            if position and SYNC_FIRST_STAGE.search(flops[position - 1]):
                errors.append(f"chain {index}: synchronizer first stage {flops[position - 1]} drives {latch}")

        # Every domain change needs a latch on the launching clock.
        latch_at = dict(lockups)
        for position in range(1, len(flops)):
            source, target = flops[position - 1], flops[position]
            if domain[source] == domain[target]:
                continue
            latch = latch_at.get(position)
            if latch is None:
                errors.append(f"chain {index}: {domain[source]} to {domain[target]} at {target} without a lockup latch")
                continue
            clock = design.net_of.get((latch, "CLK"))
            if clock is None or design.root(clock, "clock") != domain[source]:
                errors.append(f"chain {index}: lockup {latch} is not clocked by {domain[source]}")
        domains = []
        for flop in flops:
            if not domains or domains[-1] != domain[flop]:
                domains.append(domain[flop])
        print(f"chain {index:2} length {len(flops):4} lockups {len(lockups)} domains {' '.join(map(str, domains))}")

    # COVERAGE
    for flop in scan_flops:
        if seen[flop] != 1:
            errors.append(f"{flop}: in {seen[flop]} chains")
    for flop in spares:
        if seen[flop]:
            errors.append(f"spare {flop}: in {seen[flop]} chains")
        for pin in ("SE", "SI"):
            net = design.net_of.get((flop, pin))
            if net is not None and design.root(net, "data") == "scan_en":
                errors.append(f"spare {flop}: {pin} on scan_en")
    if spares:
        print(f"spare flops {len(spares)}, in no chain")
    if max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)}")
    left_out = sorted(name for name, master in design.master.items()
                      if re.match(r"^(DFF|DHL|SDF)", master) and not master.startswith("SDFH"))
    print(f"scan flops {len(scan_flops)}, chained {sum(lengths)}, lockup latches {lockup_total}")
    print(f"left out of the chains: {len(left_out)}")
    for name in left_out:
        print(f"  {name} ({design.master[name]})")

    print(f"chains {CHAINS}, lengths {min(lengths)} to {max(lengths)}")

    if args.placed:
        wire_errors = wire_share(design, float("inf"), placed=True)
    else:
        wire_errors = wire_share(design, args.stitch_limit)

    if errors or wire_errors:
        for error in errors[:40]:
            print("FAIL:", error)
        if len(errors) > 40:
            print(f"FAIL: {len(errors) - 40} more")
        for error in wire_errors:
            print("FAIL:", error)
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
