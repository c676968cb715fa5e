#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

# DEF orientation names for the LEF/odb ones used in the settings
DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def read_settings(path):
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.fullmatch(r"([A-Z_][A-Z0-9_]*)\s*=\s*(.*)", line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    body = match.group(1)
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError("no UNITS")
    unit = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        raise ValueError("no rectangular DIEAREA")
    design["die"] = [int(value) / unit for value in match.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / unit, y / unit, (x + count_x * step_x) / unit, (y + count_y * max(step_y, 1)) / unit))
    if not rows:
        raise ValueError("no ROW")
    design["rows"] = rows

    components = []
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components.append({
            "name": words[1],
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / unit for value in halo.groups()] if halo else None,
        })
    design["components"] = components

    pins = []
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins.append({
            "name": name,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
        })
    design["pins"] = pins

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise ValueError("no NETS section")
    design["net_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", nets.group(1)))
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", nargs="+", required=True,
                        help="settings files, a later one overriding an earlier")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--final", action="store_true",
                        help="routed layout: fill is left out and the tree and repair growth is allowed")
    args = parser.parse_args()

    results = []

    def check(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")

    try:
        settings = {}
        for path in args.config:
            settings.update(read_settings(path))
        sizes = read_sizes(args.lef)
        design = read_def(args.def_path)
        number = lambda key: float(settings[key])
        utilization = number("UTILIZATION")
        tolerance = number("UTILIZATION_TOLERANCE")
        growth = number("UTILIZATION_GROWTH")
        slvt_limit = number("SLVT_MAX_PCT")
        aspect = number("ASPECT_RATIO")
        die_size = (number("DIE_WIDTH"), number("DIE_HEIGHT"))
        margin = number("CORE_MARGIN")
        aspect_tolerance = number("ASPECT_TOLERANCE")
        macro_master = settings["MACRO_MASTER"]
        channel = number("MACRO_CHANNEL")
        halo = number("MACRO_HALO")
        groups = {name: settings[f"PINS_{name}"].split() for name in settings["PIN_GROUPS"].split()}
        routing = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], settings["MIN_CLOCK_LAYER"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    die_x1, die_y1, die_x2, die_y2 = design["die"]
    core_x1 = min(row[0] for row in design["rows"])
    core_y1 = min(row[1] for row in design["rows"])
    core_x2 = max(row[2] for row in design["rows"])
    core_y2 = max(row[3] for row in design["rows"])
    components = design["components"]

    # UTILIZATION
    # Fill is left out. After the tree and hold repair the cells may grow past the sizing figure.
    filled = [c for c in components if not re.match(r"(FILLER|DECAP)", c["master"])]
    missing = sorted({component["master"] for component in filled if component["master"] not in sizes})
    if missing:
        check("utilization", False, f"no LEF size for {', '.join(missing[:5])}")
    else:
        area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in filled)
        core_area = (core_x2 - core_x1) * (core_y2 - core_y1)
        percent = 100.0 * area / core_area
        low, high = (utilization, utilization + growth) if args.final else (utilization - tolerance, utilization + tolerance)
        check("utilization", low <= percent <= high,
              f"{percent:.1f}% of {core_area:.0f} um2 (cells, taps and macros {area:.0f} um2), allowed {low:g} to {high:g}")

    # THRESHOLD VOLTAGE
    logic = [c for c in filled if c["master"] != macro_master and not c["master"].startswith("TAPCELL")]
    slvt = [c for c in logic if c["master"].endswith("_SL")]
    if not logic:
        check("SLVT share", False, "no standard cells")
    else:
        share = 100.0 * len(slvt) / len(logic)
        flavors = sorted({c["master"].rsplit("_", 1)[-1] for c in logic})
        check("SLVT share", share <= slvt_limit,
              f"{len(slvt)} of {len(logic)} cells, {share:.1f}%, limit {slvt_limit:g}%, flavors {' '.join(flavors)}")

    # OUTLINE
    ratio = (die_x2 - die_x1) / (die_y2 - die_y1)
    check("outline", abs(ratio / aspect - 1) <= aspect_tolerance
          and abs(die_x2 - die_x1 - die_size[0]) < 0.001 and abs(die_y2 - die_y1 - die_size[1]) < 0.001,
          f"{die_x2 - die_x1:.3f} x {die_y2 - die_y1:.3f} um, {ratio:.4f}:1, "
          f"fixed {die_size[0]:g} x {die_size[1]:g} um at {aspect:g}:1")
    core_size = (die_size[0] - 2 * margin, die_size[1] - 2 * margin)
    # The rows end up to one row height short of the core's top edge.
    check("core", 0 <= core_size[0] - (core_x2 - core_x1) < 0.054 and 0 <= core_size[1] - (core_y2 - core_y1) < 0.27
          and abs(core_x1 - die_x1 - margin) < 0.001 and abs(core_y1 - die_y1 - margin) < 0.001,
          f"{core_x2 - core_x1:.3f} x {core_y2 - core_y1:.3f} um at ({core_x1 - die_x1:.3f}, {core_y1 - die_y1:.3f}), "
          f"fixed {core_size[0]:.2f} x {core_size[1]:.2f} um inside {margin:g} um")

    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    check("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", e.g. {unplaced[0]}" if unplaced else ""))

    # MACROS
    macros = [c for c in components if c["master"] == macro_master]
    width, height = sizes.get(macro_master, (0.0, 0.0))
    boxes = []
    for macro in macros:
        rotated = macro["orient"] in ("W", "E", "FW", "FE")
        w, h = (height, width) if rotated else (width, height)
        boxes.append((macro, macro["x"], macro["y"], macro["x"] + w, macro["y"] + h))
    check("macro count", len(macros) == 12, f"{len(macros)} {macro_master}")
    outside = [m["name"] for m, x1, y1, x2, y2 in boxes
               if x1 < core_x1 or y1 < core_y1 or x2 > core_x2 or y2 > core_y2]
    check("macros inside core", not outside, ", ".join(outside) or "all inside")
    loose = [m["name"] for m in macros if m["status"] != "FIXED"]
    check("macros fixed", not loose, ", ".join(loose) or "all fixed")

    columns = sorted({round(x1, 1) for _, x1, _, _, _ in boxes})
    planned = [DEF_ORIENT["MY"], DEF_ORIENT["R0"], DEF_ORIENT["MY"], DEF_ORIENT["R0"]]
    wrong = []
    if len(columns) != 4:
        wrong.append(f"{len(columns)} columns")
    else:
        for macro, x1, _, _, _ in boxes:
            column = columns.index(round(x1, 1))
            if macro["orient"] != planned[column]:
                wrong.append(f"{macro['name']} {macro['orient']} in column {column}")
    check("macro orientation", not wrong, "; ".join(wrong) or "columns FN N FN N, pin edges face the channels")
    if len(columns) == 4:
        gaps = [columns[1] - (columns[0] + width), columns[3] - (columns[2] + width)]
        check("pin channels", all(abs(gap - channel) <= 0.5 for gap in gaps),
              f"{gaps[0]:.2f} and {gaps[1]:.2f} um, planned {channel:g}")

    # KEEP-OUTS
    short = [m["name"] for m in macros if not m["halo"] or min(m["halo"]) < halo - 0.001]
    check("macro halos", not short, ", ".join(short) or f"every macro keeps {halo:g} um")
    intruders = []
    for component in components:
        if component["master"] == macro_master or component["x"] is None or component["master"] not in sizes:
            continue
        w, h = sizes[component["master"]]
        x1, y1, x2, y2 = component["x"], component["y"], component["x"] + w, component["y"] + h
        for _, mx1, my1, mx2, my2 in boxes:
            if x1 < mx2 + halo and x2 > mx1 - halo and y1 < my2 + halo and y2 > my1 - halo:
                intruders.append(component["name"])
                break
    check("keep-outs clear", not intruders,
          f"{len(intruders)} cells inside a macro keep-out" + (f", e.g. {intruders[0]}" if intruders else ""))

    # PINS
    lengths = {"west": die_y2 - die_y1, "east": die_y2 - die_y1, "south": die_x2 - die_x1, "north": die_x2 - die_x1}
    misplaced = []
    unplanned = []
    signal_pins = [pin for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        group = next((name for name, spec in groups.items()
                      if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in spec[3:])), None)
        if group is None:
            unplanned.append(pin["name"])
            continue
        side, start, end = groups[group][0], float(groups[group][1]), float(groups[group][2])
        if pin["x"] is None:
            misplaced.append(f"{pin['name']} unplaced")
            continue
        distances = {"west": pin["x"] - die_x1, "east": die_x2 - pin["x"], "south": pin["y"] - die_y1, "north": die_y2 - pin["y"]}
        actual = min(distances, key=distances.get)
        position = (pin["y"] - die_y1) if actual in ("west", "east") else (pin["x"] - die_x1)
        fraction = position / lengths[actual]
        if actual != side or not start - 0.01 <= fraction <= end + 0.01:
            misplaced.append(f"{pin['name']} on {actual} at {fraction:.2f}, planned {side} {start:g}-{end:g}")
    check("pin sides", not misplaced and not unplanned and signal_pins,
          "; ".join(misplaced[:5] + [f"{name} in no group" for name in unplanned[:5]])
          or f"{len(signal_pins)} pins in {len(groups)} groups")

    # ROUTING LAYERS
    numbers = [layer_number(name) for name in routing]
    pin_layers = {pin["layer"] for pin in signal_pins}
    too_high = sorted(name for name in pin_layers | design["net_layers"] if (layer_number(name) or 99) > 7)
    settings_ok = None not in numbers and numbers[0] >= 1 and numbers[1] <= 7 and numbers[2] >= numbers[0]
    check("signal layers", settings_ok and not too_high,
          f"settings {routing[0]}-{routing[1]} (clock from {routing[2]}), pins on {', '.join(sorted(pin_layers))}"
          + (f"; above M7: {', '.join(too_high)}" if too_high else ""))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
