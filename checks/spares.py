#!/usr/bin/env python3
"""Spare cell groups of the base layout."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

MACRO_MASTER = "fakeram7_64x21"
GROUP_CELL = re.compile(r"^spare_g(\d{2,})_(\w+)$")
FLOP = re.compile(r"^(DFF|SDF)")
NOT_LOGIC = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROTATED = ("W", "E", "FW", "FE")
CHANNEL_REACH_UM = 3.0

# role: master pattern; the flop's master is the chains' own, found in the layout
ROLES = {
    "tie": r"TIELOx1_ASAP7_75t_\w+",
    "nand2_0": r"NAND2x1_ASAP7_75t_\w+",
    "nand2_1": r"NAND2x1_ASAP7_75t_\w+",
    "nor2_0": r"NOR2x1_ASAP7_75t_\w+",
    "nor2_1": r"NOR2x1_ASAP7_75t_\w+",
    "inv_0": r"INVx1_ASAP7_75t_\w+",
    "inv_1": r"INVx1_ASAP7_75t_\w+",
    "aoi22": r"AOI22x1_ASAP7_75t_\w+",
    "oai22": r"OAI22x1_ASAP7_75t_\w+",
    "buf": r"BUFx2_ASAP7_75t_\w+",
    "flop": None,
}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class Library:
    def __init__(self, paths):
        self.size = {}
        self.kind = {}
        self.directions = defaultdict(dict)
        for path in paths:
            macro = pin = None
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro, pin = words[1], None
                    elif macro and not pin and len(words) >= 2 and words[0] == "CLASS":
                        self.kind[macro] = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and len(words) >= 2 and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                        self.directions[macro][pin] = words[1]
                    elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                        self.directions[macro][pin] = "SUPPLY"
                    elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                        pin = None
        if not self.size:
            raise ValueError("no MACRO with a SIZE in the LEF files")

    def area(self, master):
        return self.size[master][0] * self.size[master][1]

    def pins(self, master, direction):
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)


# DEF

def statements(text, section):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    parts = match.group(2).split(";")
    if parts[-1].strip():
        raise ValueError(f"{section} ends inside a statement")
    found = [part.strip() for part in parts[:-1]]
    for statement in found:
        if not statement.startswith("- "):
            raise ValueError(f"{section}: unparsed statement '{statement[:60]}'")
    if len(found) != int(match.group(1)):
        raise ValueError(f"{section} declares {match.group(1)}, {len(found)} read")
    return found


class Layout:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise ValueError(f"{path}: no UNITS")
        self.unit = int(match.group(1))

        self.master = {}
        self.placement = {}
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            if len(words) < 3 or (len(words) > 3 and words[3] != "+"):
                raise ValueError(f"{path}: unparsed component '{statement[:60]}'")
            name = unescape(words[1])
            self.master[name] = words[2]
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if place:
                self.placement[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
            elif re.search(r"\+ (PLACED|FIXED|COVER) ", statement):
                raise ValueError(f"{path}: unparsed placement of {name}")

        self.net_of = {}
        self.net_pins = defaultdict(list)
        for statement in statements(text, "NETS"):
            words = statement.split()
            net = unescape(words[1])
            index = 2
            while index < len(words) and words[index] != "+":
                if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                    raise ValueError(f"{path}: net {net}: unparsed connection at '{' '.join(words[index:index + 5])}'")
                inst, pin = unescape(words[index + 1]), unescape(words[index + 2])
                if inst != "PIN" and inst not in self.master:
                    raise ValueError(f"{path}: net {net} connects {inst}, which is no component")
                self.net_pins[net].append((inst, pin))
                if inst != "PIN":
                    self.net_of[inst, pin] = net
                index += 4
        if not self.master or not self.net_pins:
            raise ValueError(f"{path}: no components or no nets")

    def box(self, inst, library):
        # Placed box in DBU, or None when the cell is unplaced or has no LEF size.
        place = self.placement.get(inst)
        size = library.size.get(self.master[inst])
        if place is None or size is None:
            return None
        x, y, orient = place
        width, height = (size[1], size[0]) if orient in ROTATED else size
        return (x, y, x + round(width * self.unit), y + round(height * self.unit))


def listing(items, count=5):
    return "; ".join(items[:count]) + (f"; and {len(items) - count} more" if len(items) > count else "")


def write_table(args, centres, channel_of, unit):
    lines = [f".. Generated by checks/spares.py from {args.def_path}. Do not edit.", "",
             f"Spare groups of run {args.run or 'unnamed'}, centres in um from the die's lower left corner.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - group", "     - x", "     - y", "     - place"]
    for number, (cx, cy) in sorted(centres.items()):
        place = f"macro channel, {channel_of[number]}" if number in channel_of else "grid"
        lines += [f"   * - spare_g{number}", f"     - {cx / unit:.2f}", f"     - {cy / unit:.2f}", f"     - {place}"]
    with open(args.table, "w") as file:
        file.write("\n".join(lines) + "\n")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of a layout.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="tech, cell and macro LEF files")
    parser.add_argument("--min-groups", type=int, default=60)
    parser.add_argument("--max-groups", type=int, default=70)
    parser.add_argument("--area-pct-min", type=float, default=0.5)
    parser.add_argument("--area-pct-max", type=float, default=1.5)
    parser.add_argument("--max-distance-um", type=float, default=15.0,
                        help="farthest a flop may be from the nearest group centre")
    parser.add_argument("--halo-um", type=float, default=1.08)
    parser.add_argument("--group-radius-um", type=float, default=8.0)
    parser.add_argument("--table", help="also write the groups' places as a table for the documents")
    parser.add_argument("--run", help="the run named in the table's caption")
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        layout = Layout(args.def_path)
    except (OSError, ValueError) as error:
        print(f"SPARES FAIL: cannot read the inputs: {error}")
        return 1
    unit = layout.unit
    results = []
    percent = farthest = None

    def check(name, passed, detail):
        results.append((name, passed, detail))

    # GROUP CELLS
    groups = defaultdict(dict)
    strays = []
    for inst in layout.master:
        match = GROUP_CELL.match(inst)
        if match:
            groups[match.group(1)][match.group(2)] = inst
        elif inst.startswith("spare_"):
            strays.append(inst)
    spare_cells = {inst for cells in groups.values() for inst in cells.values()}
    flops = sorted(inst for inst, master in layout.master.items() if FLOP.match(master) and inst not in spare_cells)
    chain_masters = Counter(layout.master[inst] for inst in flops if layout.master[inst].startswith("SDFH"))
    chain_master = chain_masters.most_common(1)[0][0] if chain_masters else None

    # GROUP COUNT
    check("group count", args.min_groups <= len(groups) <= args.max_groups,
          f"{len(groups)} groups, allowed {args.min_groups} to {args.max_groups}")

    # GROUP MAKEUP
    wrong = [f"{inst} is in no group" for inst in sorted(strays)]
    if chain_master is None:
        wrong.append("no SDFH flop outside the groups, so the chains' master is unknown")
    for number, cells in sorted(groups.items()):
        missing = sorted(set(ROLES) - set(cells))
        extra = sorted(set(cells) - set(ROLES))
        if missing:
            wrong.append(f"spare_g{number} has no {', '.join(missing)}")
        if extra:
            wrong.append(f"spare_g{number} has extra {', '.join(extra)}")
        for role, inst in sorted(cells.items()):
            if role not in ROLES:
                continue
            master = layout.master[inst]
            if role == "flop" and master != chain_master:
                wrong.append(f"{inst} is {master}, the chains use {chain_master}")
            elif role != "flop" and not re.fullmatch(ROLES[role], master):
                wrong.append(f"{inst} is {master}")
    check("group makeup", not wrong and groups, listing(wrong) if wrong
          else f"{len(groups)} groups of {len(ROLES)} cells, flop {chain_master}" if groups else "no spare group")

    # TIE NETS
    loose = []
    for number, cells in sorted(groups.items()):
        net = f"spare_g{number}_low"
        tie = cells.get("tie")
        wanted = set()
        if tie is None:
            loose.append(f"{net}: no tie cell")
        else:
            outputs = library.pins(layout.master[tie], "OUTPUT")
            if not outputs:
                loose.append(f"{tie}: no LEF output pin")
            for pin in outputs:
                wanted.add((tie, pin))
                if layout.net_of.get((tie, pin)) != net:
                    loose.append(f"{tie} {pin} is on {layout.net_of.get((tie, pin)) or 'no net'}, not {net}")
        for role, inst in sorted(cells.items()):
            if role == "tie":
                continue
            master = layout.master[inst]
            if master not in library.directions:
                loose.append(f"{inst}: no LEF pins for {master}")
            for pin in library.pins(master, "INPUT"):
                wanted.add((inst, pin))
                if layout.net_of.get((inst, pin)) != net:
                    loose.append(f"{inst} {pin} is on {layout.net_of.get((inst, pin)) or 'no net'}, not {net}")
        outside = sorted(set(layout.net_pins.get(net, [])) - wanted)
        if outside:
            loose.append(f"{net} also reaches {' '.join(outside[0])}"
                         + (f" and {len(outside) - 1} more" if len(outside) > 1 else ""))
    check("tied inputs", not loose and groups, listing(loose) if loose
          else "every input on its group's tie net, each tie net driven by its tie cell alone" if groups
          else "no spare group")

    # OPEN OUTPUTS
    driving = []
    for number, cells in sorted(groups.items()):
        for role, inst in sorted(cells.items()):
            if role == "tie":
                continue
            for pin in library.pins(layout.master[inst], "OUTPUT"):
                net = layout.net_of.get((inst, pin))
                if net is not None and len(layout.net_pins[net]) > 1:
                    driving.append(f"{inst} {pin} drives {net}")
    check("open outputs", not driving and groups, listing(driving) if driving
          else "no output of a group cell has a load" if groups else "no spare group")

    # CELL PLACES
    boxes = {}
    unplaced = []
    for inst in spare_cells | set(flops):
        box = layout.box(inst, library)
        if box is None:
            unplaced.append(inst)
        else:
            boxes[inst] = box
    centres = {}
    for number, cells in sorted(groups.items()):
        points = [centre(boxes[inst]) for inst in cells.values() if inst in boxes]
        if len(points) == len(cells):
            centres[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if unplaced:
        check("placed", False, f"{len(unplaced)} spare cells or flops unplaced or without a LEF size, "
                               f"first {sorted(unplaced)[0]}")
    else:
        check("placed", True, f"{len(spare_cells)} spare cells and {len(flops)} flops")

    # SPARE AREA
    unsized = sorted({master for inst, master in layout.master.items()
                      if inst in layout.placement and master not in library.size})
    if unsized:
        check("spare area", False, f"no LEF size for {', '.join(unsized[:5])}")
    else:
        cells = [inst for inst in layout.placement if library.kind.get(layout.master[inst]) == "CORE"
                 and not NOT_LOGIC.match(layout.master[inst])]
        cell_area = sum(library.area(layout.master[inst]) for inst in cells)
        spare_area = sum(library.area(layout.master[inst]) for inst in spare_cells if inst in layout.placement)
        percent = 100.0 * spare_area / cell_area if cell_area else float("inf")
        check("spare area", cell_area > 0 and args.area_pct_min <= percent <= args.area_pct_max,
              f"{spare_area:.2f} um2, {percent:.2f}% of {cell_area:.0f} um2 of standard cells "
              f"(fill, taps and decaps left out), allowed {args.area_pct_min:g}% to {args.area_pct_max:g}%")

    # FLOP DISTANCE
    placed_flops = [inst for inst in flops if inst in boxes]
    if not centres or not placed_flops:
        check("flop distance", False, f"{len(centres)} placed groups, {len(placed_flops)} placed flops")
    else:
        farthest, worst = -1.0, None
        for inst in placed_flops:
            x, y = centre(boxes[inst])
            nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()) / unit
            if nearest > farthest:
                farthest, worst = nearest, inst
        check("flop distance", farthest <= args.max_distance_um,
              f"farthest flop {worst} is {farthest:.2f} um from a group centre, limit {args.max_distance_um:g} um "
              f"({len(placed_flops)} flops)")

    # MACRO HALOS
    macros = sorted(inst for inst, master in layout.master.items() if master == MACRO_MASTER)
    placed_macros = [(inst, layout.box(inst, library)) for inst in macros if layout.box(inst, library)]
    macro_boxes = [box for _, box in placed_macros]
    halo = round(args.halo_um * unit)
    inside = []
    for inst in sorted(spare_cells):
        if inst not in boxes:
            continue
        x1, y1, x2, y2 = boxes[inst]
        for macro, (mx1, my1, mx2, my2) in placed_macros:
            if x1 < mx2 + halo and x2 > mx1 - halo and y1 < my2 + halo and y2 > my1 - halo:
                inside.append(f"{inst} within {args.halo_um:g} um of {macro}")
                break
    check("macro halos", not inside and len(placed_macros) == len(macros) > 0, listing(inside) if inside
          else f"no spare cell within {args.halo_um:g} um of the {len(placed_macros)} placed of {len(macros)} macros")

    # GROUP SPREAD
    # The reach is taken to each cell's farthest corner, so that the whole cell lies inside.
    spread = {}
    for number, (cx, cy) in centres.items():
        spread[number] = max(math.hypot(x - cx, y - cy) for inst in groups[number].values()
                             for x in boxes[inst][0::2] for y in boxes[inst][1::2]) / unit
    if spread:
        widest = max(spread, key=spread.get)
        check("group radius", spread[widest] <= args.group_radius_um and len(spread) == len(groups),
              f"widest spare_g{widest} reaches {spread[widest]:.2f} um from its centre, "
              f"limit {args.group_radius_um:g} um"
              + (f"; {len(groups) - len(spread)} groups without a centre" if len(spread) != len(groups) else ""))
    else:
        check("group radius", False, "no placed group")

    # CHANNEL GROUPS
    channel_of = {}
    columns = sorted({box[0] for box in macro_boxes})
    banks = sorted({box[1] for box in macro_boxes})
    if len(macros) != 12 or len(macro_boxes) != 12 or len(columns) != 4 or len(banks) != 3:
        check("channel groups", False, f"{len(macro_boxes)} placed macros in {len(columns)} columns and "
                                       f"{len(banks)} bank rows, 12 in 4 and 3 expected")
    else:
        gaps = []
        for left, right in zip(columns, columns[1:]):
            gaps.append((max(box[2] for box in macro_boxes if box[0] == left),
                         min(box[0] for box in macro_boxes if box[0] == right)))
        boundaries = []
        for lower, upper in zip(banks, banks[1:]):
            boundaries.append((max(box[3] for box in macro_boxes if box[1] == lower)
                               + min(box[1] for box in macro_boxes if box[1] == upper)) / 2)
        reach = CHANNEL_REACH_UM * unit
        empty = []
        for gap_index, (gap_x1, gap_x2) in enumerate(gaps):
            for boundary_index, boundary in enumerate(boundaries):
                serving = [number for number, (cx, cy) in sorted(centres.items())
                           if gap_x1 < cx < gap_x2 and abs(cy - boundary) <= reach]
                for number in serving:
                    channel_of[number] = f"gap {gap_index + 1}, boundary {boundary_index + 1}"
                if not serving:
                    empty.append(f"x {gap_x1 / unit:.2f} to {gap_x2 / unit:.2f} at y {boundary / unit:.2f}")
        check("channel groups", not empty,
              f"no group in the channel {'; '.join(empty)}" if empty
              else f"{len(channel_of)} groups serve the {len(gaps) * len(boundaries)} channel crossings "
                   f"of {len(gaps)} column gaps and {len(boundaries)} bank boundaries")

    # REPORT
    print(f"{'group':10} {'x um':>8} {'y um':>8}  place")
    for number, (cx, cy) in sorted(centres.items()):
        print(f"{'spare_g' + number:10} {cx / unit:8.2f} {cy / unit:8.2f}  {channel_of.get(number, 'grid')}")
    print()
    if args.table:
        write_table(args, centres, channel_of, unit)
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = [f"{name}: {detail}" for name, passed, detail in results if not passed]
    if failed:
        print(f"SPARES FAIL: {listing(failed, 3)}")
        return 1
    print(f"SPARES PASS: {len(groups)} groups of {len(ROLES)} cells, {percent:.2f}% of the standard-cell area, "
          f"farthest flop {farthest:.2f} um from a group, {len(channel_of)} channel groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
