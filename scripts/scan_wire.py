#!/usr/bin/env python3
# ==========================================================================
# scan_wire.py -- top-level scan wire length of a placed top
# ==========================================================================

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN       = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CHAIN     = re.compile(r"^chain (\d+) (\S+) -> (\S+): (\d+) flops")
ELEMENT   = re.compile(r"^\s+(\d+) (?:lockup )?(\S+)$")


class WireError(Exception):
    pass


def read_def(path):
    units = None
    cells = {}
    pins = {}
    section = None
    pending_pin = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section == "components" and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    raise WireError(f"{path}: unread component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "pins":
                match = PIN.match(line)
                if match:
                    pending_pin = match.group(1).replace("\\", "")
                place = PIN_PLACE.search(line)
                if place and pending_pin:
                    pins[pending_pin] = (int(place.group(1)), int(place.group(2)))
                    pending_pin = None
    if not units or not cells or not pins:
        raise WireError(f"{path}: no units, components or pins")
    return units, cells, pins


def read_lef_pins(path, pin_names):
    offsets = {}
    text = open(path).read()
    for name in pin_names:
        match = re.search(r"PIN " + re.escape(name) + r"\n(.*?)END " + re.escape(name), text, re.S)
        rect = match and re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", match.group(1))
        if not rect:
            raise WireError(f"{path}: no shape of pin {name}")
        x0, y0, x1, y1 = map(float, rect.groups())
        offsets[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return offsets


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = CHAIN.match(line)
            if match:
                chains.append({"in": match.group(2), "out": match.group(3), "elements": []})
                continue
            match = ELEMENT.match(line)
            if not match or not chains:
                raise WireError(f"{path}: unread chain line: {line.rstrip()}")
            chains[-1]["elements"].append(match.group(2))
    if not chains:
        raise WireError(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-lef", required=True, help="abstract of the partition, for its scan pins")
    args = parser.parse_args()

    try:
        units, cells, pins = read_def(args.def_file)
        chains = read_chains(args.chains)
        offsets = read_lef_pins(args.block_lef, ["scan_in[0]", "scan_out[0]"])
    except (WireError, OSError) as error:
        print(f"SCAN WIRE FAIL: {error}")
        return 1

    # A partition is entered at its scan_in pins and left at its scan_out
    # pins, which stand within a few um of each other.
    def block_pin(block, pin):
        master, x, y, orient = cells[block]
        if orient != "N":
            raise WireError(f"{block} is placed {orient}")
        return (x / units + offsets[pin][0], y / units + offsets[pin][1])

    total = 0.0
    try:
        for chain in chains:
            if chain["in"] not in pins or chain["out"] not in pins:
                raise WireError(f"no port {chain['in']} or {chain['out']}")
            points = [tuple(value / units for value in pins[chain["in"]])]
            inside = None
            for name in chain["elements"]:
                block = name.split("/")[0] if "/" in name else None
                if block != inside:
                    if inside:
                        points.append(block_pin(inside, "scan_out[0]"))
                    if block:
                        points.append(block_pin(block, "scan_in[0]"))
                    inside = block
                if block:
                    continue
                if name not in cells:
                    raise WireError(f"no cell {name} in the layout")
                points.append((cells[name][1] / units, cells[name][2] / units))
            if inside:
                points.append(block_pin(inside, "scan_out[0]"))
            points.append(tuple(value / units for value in pins[chain["out"]]))
            length = sum(abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(points, points[1:]))
            total += length
            print(f"chain {chain['in']} -> {chain['out']}: {length:.0f} um")
    except WireError as error:
        print(f"SCAN WIRE FAIL: {error}")
        return 1
    print(f"scan wire at the top: {total:.0f} um (Manhattan between neighbours, estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
