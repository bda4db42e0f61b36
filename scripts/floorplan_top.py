#!/usr/bin/env python3
# ==========================================================================
# floorplan_top.py -- partition utilization and channels between partitions
# ==========================================================================

import argparse
import re
import sys

TARGET_UTILIZATION = 0.56
UTILIZATION_BAND   = 0.01
MAX_CHANNEL_UM     = 40.0
PARTITIONS         = 4


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF: sizes of sites and masters
# --------------------------------------------------------------------------

def read_lef_sizes(paths):
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(SITE|MACRO)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                continue
            target = sites if kind == "SITE" else masters
            target[name] = (float(size.group(1)), float(size.group(2)))
    return sites, masters


# --------------------------------------------------------------------------
# DEF: units, die, rows and components
# --------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x or 0) / scale, int(step_y or 0) / scale))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        components.append((name.replace("\\", ""), master, location))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": rows,
        "components": components,
    }


def core_box(layout, sites):
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + width, y + max(count_y - 1, 0) * step_y + height))
    if not boxes:
        raise CheckError("the partition layout has no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# --------------------------------------------------------------------------
# Synthesized netlist: masters of the cells
# --------------------------------------------------------------------------

def netlist_masters(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CheckError(f"{path}: no cell instance")
    return counts


def scan_twin(master, masters):
    # A kit flop sg13g2_dfXXX has the scan twin sg13g2_sdfXXX.
    match = re.match(r"(sg13g2_)(df\w+)$", master)
    if match and match.group(1) + "s" + match.group(2) in masters:
        return match.group(1) + "s" + match.group(2)
    return master


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--view-def", required=True)
    parser.add_argument("--view-netlist", required=True)
    parser.add_argument("--view-master", default="bis_view")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    faults = []

    def verdict(ok, item, text):
        lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
        if not ok:
            faults.append(item)

    try:
        sites, masters = read_lef_sizes(args.lef)
        view = read_def(args.view_def)
        top = read_def(args.top_def)

        # Starting utilization: the synthesized cells at their scan twins'
        # size and the SRAMs, over the partition's core.
        core = core_box(view, sites)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        start_area = 0.0
        for master, count in netlist_masters(args.view_netlist).items():
            twin = scan_twin(master, masters)
            if twin not in masters:
                raise CheckError(f"{master} of the synthesized netlist is in no LEF")
            width, height = masters[twin]
            start_area += count * width * height
        starting = start_area / core_area
        verdict(abs(starting - TARGET_UTILIZATION) <= UTILIZATION_BAND + 1e-9, "partition:starting_utilization",
                f"{100 * starting:.1f}% of the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                f"({start_area:.0f} um2 after scan replacement), target {100 * TARGET_UTILIZATION:.0f}% "
                f"+- {100 * UTILIZATION_BAND:.0f} point")

        placed_area = 0.0
        for name, master, location in view["components"]:
            if master not in masters:
                raise CheckError(f"{master} of the partition layout is in no LEF")
            if re.match(r"sg13g2_(fill|decap)", master):
                continue
            width, height = masters[master]
            placed_area += width * height
        lines.append(f"INFO partition:placed_utilization: {100 * placed_area / core_area:.1f}% with every "
                     f"cell the flow has added since synthesis")

        # The partition as the top sees it must be the partition's own die.
        if args.view_master not in masters:
            raise CheckError(f"no LEF holds {args.view_master}")
        view_width, view_height = masters[args.view_master]
        die = view["die"]
        verdict(abs(view_width - (die[2] - die[0])) < 1e-3 and abs(view_height - (die[3] - die[1])) < 1e-3,
                "partition:abstract", f"abstract {view_width:.2f} x {view_height:.2f} um, "
                f"layout {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

        # Channels between neighbouring partitions at the top
        placed = sorted((location, name) for name, master, location in top["components"]
                        if master == args.view_master and location)
        verdict(len(placed) == PARTITIONS, "top:partitions",
                f"{len(placed)} placed instances of {args.view_master}, {PARTITIONS} expected")
        rotated = [name for (x, y, orient), name in placed if orient not in ("N", "FN", "S", "FS")]
        if rotated:
            raise CheckError(f"partitions turned on their side: {rotated}")
        rows_apart = {round(y, 3) for (x, y, orient), name in placed}
        verdict(len(rows_apart) == 1, "top:partition_row", f"partitions at y = {sorted(rows_apart)} um")
        for (left, left_name), (right, right_name) in zip(placed, placed[1:]):
            channel = right[0] - (left[0] + view_width)
            verdict(0.0 <= channel <= MAX_CHANNEL_UM, f"top:channel:{left_name}:{right_name}",
                    f"{channel:.2f} um, at most {MAX_CHANNEL_UM:.0f} um")

        # The other macros of the top must clear the partitions at their
        # present size, which a stale abstract would hide.
        overlaps = []
        for name, master, location in top["components"]:
            if master == args.view_master or master.startswith("sg13g2_") or not location or master not in masters:
                continue
            width, height = masters[master]
            if location[2] not in ("N", "FN", "S", "FS"):
                width, height = height, width
            for (x, y, orient), view_name in placed:
                if x < location[0] + width and location[0] < x + view_width and \
                   y < location[1] + height and location[1] < y + view_height:
                    overlaps.append(f"{name} on {view_name}")
        verdict(not overlaps, "top:macro_overlap",
                f"{len(overlaps)} macros overlap a partition {overlaps[:3]}" if overlaps else "no macro overlaps a partition")
    except (CheckError, OSError) as error:
        lines.append(f"FAIL run: {error}")
        faults.append("run")

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print(f"FLOORPLAN TOP FAIL: {len(faults)} of the checks fail")
        return 1
    print("FLOORPLAN TOP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
