"""LEF and DEF reading shared by the own checks."""

import re
from collections import defaultdict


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

    def area(self, master):
        return self.size[master][0] * self.size[master][1]

    def direction(self, master, pin):
        return self.directions.get(master, {}).get(pin)

    def pins(self, master, direction):
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)


# DEF

def units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    return int(match.group(1))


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


def components(text, path):
    master = {}
    placement = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or (len(words) > 3 and words[3] != "+"):
            raise ValueError(f"{path}: unparsed component '{statement[:60]}'")
        name = unescape(words[1])
        master[name] = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
        if place:
            placement[name] = (int(place.group(1)), int(place.group(2)), place.group(3))
        elif re.search(r"\+ (PLACED|FIXED|COVER) ", statement):
            raise ValueError(f"{path}: unparsed placement of {name}")
    return master, placement


def connections(statement, path, master):
    # PIN stands for a port
    words = statement.split()
    net = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise ValueError(f"{path}: net {net}: unparsed connection at '{' '.join(words[index:index + 5])}'")
        inst, pin = unescape(words[index + 1]), unescape(words[index + 2])
        if inst != "PIN" and inst not in master:
            raise ValueError(f"{path}: net {net} connects {inst}, which is no component")
        pins.append((inst, pin))
        index += 4
    return net, pins
