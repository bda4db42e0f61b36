#!/usr/bin/env python3
# ==========================================================================
# spares.py -- spare-cell islands of a layout against their targets
# ==========================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE  = re.compile(r"spare_(r\d+c\d+)_([a-z0-9]+?)(?:_(\d+))?$")
TIES   = ("tielo", "tiehi")
SET    = re.compile(r"set\s+((?:spare|tie)_\w+|fanout_limit)\s+(.*)$")
PLACED = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?"
                    r"(?:\s+\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?"
                    r"(?:\s+\+\s+(?:HALO|WEIGHT|REGION)\b[^+;]*)*\s*;$")
PIN    = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

def read_settings(paths):
    """The spare_*, tie_* and fanout_limit settings of Tcl config files, plain or braced values."""
    settings = {}
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        at = 0
        while at < len(lines):
            match = SET.match(lines[at].strip())
            at += 1
            if not match:
                continue
            name, value = match.groups()
            if value == "{":
                body = []
                while at < len(lines) and lines[at].strip() != "}":
                    body.append(lines[at])
                    at += 1
                if at == len(lines):
                    raise InputError(f"{path}: {name} has no closing brace")
                at += 1
                value = " ".join(body)
            settings[name] = value.strip("{} ").split()
    return settings


def targets_of(settings):
    needed = ["spare_mix", "spare_islands", "spare_area_share", "spare_max_distance", "spare_high_pins",
              "tie_low_cell", "tie_high_cell", "fanout_limit"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise InputError(f"no setting {', '.join(missing)}")
    mix = settings["spare_mix"]
    if len(mix) % 3:
        raise InputError("spare_mix is not a list of kind, cell and count")
    kinds = {mix[at]: (mix[at + 1], int(mix[at + 2])) for at in range(0, len(mix), 3)}
    low, high = (float(value) for value in settings["spare_area_share"])
    return {
        "kinds": kinds,
        "islands": int(settings["spare_islands"][0]),
        "share": (low, high),
        "distance": float(settings["spare_max_distance"][0]),
        "high_pins": set(settings["spare_high_pins"]),
        "tie_cells": {settings["tie_low_cell"][0]: "tielo", settings["tie_high_cell"][0]: "tiehi"},
        "tie_fanout": int(settings["fanout_limit"][0]),
        "used": set(settings.get("spare_used", [])),
    }


# --------------------------------------------------------------------------
# LEF and DEF
# --------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(lines, at):
    """Statements of a DEF section from line index at to its END line, and
    the index after it."""
    text = []
    start = at
    while at < len(lines):
        stripped = lines[at].strip()
        at += 1
        if not text and stripped.startswith("END "):
            return at
        if not stripped:
            continue
        if not text:
            start = at
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text)
            text = []
    raise InputError("DEF ends inside a section")


def section(lines, at, parse):
    """Runs parse on each statement of a section and returns the index after it."""
    walker = statements(lines, at)
    while True:
        try:
            number, text = next(walker)
        except StopIteration as stop:
            return stop.value
        parse(number, text)


def read_def(path):
    units = None
    components = {}
    nets = {}

    def component(number, text):
        match = PLACED.match(text)
        if not match:
            raise InputError(f"{path}:{number}: unparsed component: {text[:100]}")
        name, master, x, y, orient = match.groups()
        if x is None:
            raise InputError(f"{path}:{number}: {name} is not placed")
        components[name] = (master, int(x), int(y), orient)

    def net(number, text):
        head = text.split(" + ")[0].rstrip(" ;")
        match = re.match(r"-\s+(\S+)\s*(.*)$", head)
        if not match or PIN.sub("", match.group(2)).strip():
            raise InputError(f"{path}:{number}: unparsed net: {text[:100]}")
        nets[match.group(1)] = PIN.findall(match.group(2))

    with open(path) as handle:
        lines = handle.read().split("\n")
    at = 0
    while at < len(lines):
        words = lines[at].split()
        at += 1
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"]:
            at = section(lines, at, component)
        elif words[:1] == ["NETS"]:
            at = section(lines, at, net)
    if units is None:
        raise InputError(f"{path}: no UNITS line")
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    if not nets:
        raise InputError(f"{path}: no NETS")
    return units, components, nets


def netlist_instances(path):
    """Instance names and cells of a structural netlist."""
    instances = {}
    with open(path) as handle:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", handle.read(), re.M):
            cell, name = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            instances[name.lstrip("\\")] = cell
    return instances


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def measure(args):
    targets = targets_of(read_settings(args.config))
    masters = read_lefs(args.lef)
    units, components, nets = read_def(args.def_file)
    faults = []

    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        raise InputError(f"no LEF macro for {', '.join(missing[:5])}")

    # Spares by island and kind
    islands = defaultdict(list)
    counts = Counter()
    cells_of = defaultdict(set)
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise InputError(f"spare {name} does not follow spare_<island>_<kind>[_<n>]")
        island, kind, _ = match.groups()
        expected = targets["kinds"].get(kind, (None,))[0]
        if kind in TIES:
            expected = next(cell for cell, tie in targets["tie_cells"].items() if tie == kind)
        if expected is None:
            faults.append(f"{name}: no kind {kind} in the mix")
        elif master != expected:
            faults.append(f"{name}: {master}, not {expected}")
        islands[island].append(name)
        counts[kind] += 1
        cells_of[kind].add(master)
    if not islands:
        raise InputError("no spare islands")

    # A spare is used once an input leaves its island's tie nets or an
    # output drives a net. The used ones must be exactly those that the
    # level's spare_used setting lists.
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst.startswith("spare_"):
                pins_of[inst][pin] = net
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst in components and masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(inst)
    def own_tie(net, island, kind):
        """Whether one tie cell of the island, of the given kind if named, drives the net alone."""
        driver = drivers.get(net, [])
        if len(driver) != 1 or not driver[0].startswith(f"spare_{island}_"):
            return False
        match = SPARE.match(driver[0])
        return match is not None and match.group(2) in ((kind,) if kind else TIES)

    used = set()
    for island, names in islands.items():
        for name in names:
            if SPARE.match(name).group(2) in TIES:
                continue
            for pin, direction in masters[components[name][0]]["pins"].items():
                net = pins_of[name].get(pin)
                if direction == "INPUT" and not own_tie(net, island, None):
                    used.add(name)
                elif direction == "OUTPUT" and net is not None and len(nets.get(net, [])) > 1:
                    used.add(name)
    for name in sorted(used - targets["used"]):
        faults.append(f"used: {name} is connected, but spare_used does not list it")
    for name in sorted(targets["used"] - used):
        faults.append(f"used: spare_used lists {name}, which is " +
                      ("unused" if name in components else "not in the layout"))
    used_counts = Counter(SPARE.match(name).group(2) for name in used)
    listed_counts = Counter(SPARE.match(name).group(2) for name in targets["used"] if SPARE.match(name))

    if len(islands) != targets["islands"]:
        faults.append(f"count: {len(islands)} islands against {targets['islands']}")
    print(f"{args.level}: {len(islands)} islands, {sum(counts.values())} spare cells, {len(used)} used")
    print(f"  {'kind':<6} {'cell':<18} {'count':>6} {'target':>7} {'used':>5} {'left':>5} {'target':>7}")
    wanted = {kind: count * targets["islands"] for kind, (_, count) in targets["kinds"].items()}
    # Each island needs as many tie cells of a polarity as its spares have
    # inputs of it, tie_fanout to a cell.
    for kind in TIES:
        inputs = sum(count * sum(1 for pin, direction in masters[cell]["pins"].items()
                                 if direction == "INPUT" and (pin in targets["high_pins"]) == (kind == "tiehi"))
                     for cell, count in targets["kinds"].values() if cell in masters)
        wanted[kind] = targets["islands"] * -(-inputs // targets["tie_fanout"])
    for kind, target in wanted.items():
        cell = ",".join(sorted(cells_of[kind])) or "-"
        left = counts[kind] - used_counts[kind]
        left_target = target - listed_counts[kind]
        status = "" if counts[kind] == target and left == left_target else "  FAIL"
        print(f"  {kind:<6} {cell:<18} {counts[kind]:>6} {target:>7} {used_counts[kind]:>5} {left:>5} "
              f"{left_target:>7}{status}")
        if counts[kind] != target:
            faults.append(f"count: {counts[kind]} {kind} against {target}")
        if left != left_target:
            faults.append(f"left: {left} unused {kind} against {left_target}")

    # Ties: every input of an unused spare hangs on its own island's tie
    # cell, and every output is open.
    strays = set()
    for island, names in sorted(islands.items()):
        for name in names:
            if name in used:
                continue
            master = masters[components[name][0]]
            for pin, direction in master["pins"].items():
                net = pins_of[name].get(pin)
                kind = SPARE.match(name).group(2)
                if direction == "INPUT":
                    tie = "tiehi" if pin in targets["high_pins"] else "tielo"
                    if net is None or not own_tie(net, island, tie):
                        faults.append(f"tie: {name}/{pin} is on {net}, not driven by a {tie} of island {island} alone")
                    elif net not in strays and any(not inst.startswith(f"spare_{island}_") for inst, _ in nets[net]):
                        strays.add(net)
                        faults.append(f"tie: {net} reaches a cell outside island {island}")
                elif direction == "OUTPUT" and kind not in TIES and net is not None and len(nets[net]) > 1:
                    faults.append(f"open: {name}/{pin} drives {net}")

    # Fanout of every tie cell of the level, spare or not
    loads = {}
    for net, pins in nets.items():
        for inst in drivers.get(net, []):
            if components[inst][0] in targets["tie_cells"]:
                loads[inst] = loads.get(inst, 0) + len(pins) - 1
    if not loads:
        raise InputError("no tie cell drives a net")
    tie, fanout = max(sorted(loads.items()), key=lambda item: item[1])
    print(f"  largest tie fanout {fanout} ({tie}) over {len(loads)} tie cells (limit {targets['tie_fanout']})")
    if fanout > targets["tie_fanout"]:
        over = sum(1 for count in loads.values() if count > targets["tie_fanout"])
        faults.append(f"tie fanout: {tie} drives {fanout} inputs, over {targets['tie_fanout']}; "
                      f"{over} tie cells over the limit")

    # Area share of the standard cells, fill left out
    def area(name):
        width, height = masters[components[name][0]]["size"]
        return width * height

    cells = [name for name, (master, *_) in components.items()
             if masters[master]["class"].startswith("CORE") and "SPACER" not in masters[master]["class"]]
    spare_area = sum(area(name) for names in islands.values() for name in names)
    cell_area = sum(area(name) for name in cells)
    share = 100.0 * spare_area / cell_area
    low, high = targets["share"]
    print(f"  area {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells: {share:.2f}% "
          f"(target {low:.1f} to {high:.1f}%)")
    if not low <= share <= high:
        faults.append(f"area: {share:.2f}% outside {low:.1f} to {high:.1f}%")

    # Distance from each logic cell to the nearest island centre
    def centre(name):
        master, x, y, orient = components[name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    centres = {}
    for island, names in islands.items():
        points = [centre(name) for name in names]
        centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, None, None)
    logic = [name for name in cells if not name.startswith("spare_") and masters[components[name][0]]["class"] == "CORE"]
    for name in logic:
        x, y = centre(name)
        island, distance = min(((island, abs(x - ix) + abs(y - iy)) for island, (ix, iy) in centres.items()),
                               key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, island)
    distance, cell, island = worst
    print(f"  largest distance {distance:.1f} um from {cell} to island {island} at "
          f"({centres[island][0]:.1f}, {centres[island][1]:.1f}), over {len(logic)} logic cells "
          f"(target {targets['distance']:.1f} um)")
    if distance > targets["distance"]:
        faults.append(f"distance: {distance:.1f} um from {cell} to island {island}, over {targets['distance']:.1f} um")

    # Netlist
    if args.netlist:
        instances = netlist_instances(args.netlist)
        absent = [name for names in islands.values() for name in names
                  if instances.get(name) != components[name][0]]
        print(f"  netlist {args.netlist}: {sum(map(len, islands.values())) - len(absent)} spares present")
        if absent:
            faults.append(f"netlist: {len(absent)} spares missing, e.g. {absent[:3]}")

    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--config", action="append", required=True, help="Tcl files with the spare_* settings")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    try:
        faults = measure(args)
    except (InputError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SPARES FAIL {args.level}: {error}")
        return 1
    for fault in faults[:20]:
        print(f"FAIL {args.level} {fault}")
    if len(faults) > 20:
        print(f"FAIL {args.level} and {len(faults) - 20} more")
    print(f"SPARES {'FAIL' if faults else 'PASS'} {args.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
