#!/usr/bin/env python3
# ==========================================================================
# views_table.py -- outline, pins and partition places of the views
# ==========================================================================

import argparse
import os
import re
import sys

ROW_SITE  = re.compile(r"^SITE\s+(\S+)")
ROW_SIZE  = re.compile(r"^SIZE\s+(\S+)\s+BY\s+(\S+)")
POINT     = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
SHAPE     = re.compile(rf"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*\s+{POINT}\s+{POINT}")
PLACEMENT = re.compile(rf"\+\s+(?:PLACED|FIXED|COVER)\s+{POINT}\s+(\w+)")
COMPONENT = re.compile(rf"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+{POINT}\s+(\w+)")
COLUMNS   = "level kind name layer x0 y0 x1 y1 at"
LEGEND    = ["Rows: the die and the core of each level; each pin shape with its layer,",
             "and for a signal pin its edge and place along it, counted from the west",
             "or the south (E2 is the third on the east edge); each partition at the",
             "top with its cell, box and orientation. Lengths are in um."]


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_sites(paths):
    """Width and height in um of each SITE of the LEF files."""
    sites = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = ROW_SITE.match(line)
                if match:
                    name = match.group(1)
                    continue
                match = ROW_SIZE.match(line)
                if match and name:
                    sites[name] = (float(match.group(1)), float(match.group(2)))
                if line.startswith("END") and name and line.split()[-1] == name:
                    name = None
    return sites


def statements(lines, start):
    """Statements of the DEF section that begins at line index start."""
    text = []
    for line in lines[start + 1:]:
        stripped = line.strip()
        if not text and stripped.startswith("END "):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise InputError("the DEF ends inside a section")


def orient(x, y, orientation):
    """A point of a pin shape turned as the pin's placement says."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in turns:
        raise InputError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path, sites):
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = units = die = None
    rows = []
    pins = {}
    components = []
    for at, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            points = [tuple(map(int, point)) for point in re.findall(POINT, line)]
            if len(points) != 2:
                raise InputError(f"{path}: DIEAREA is not a rectangle")
            die = points[0] + points[1]
        elif words[0] == "ROW":
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY":
                raise InputError(f"{path}:{at + 1}: unparsed row: {line.strip()}")
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                         int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0,
                         int(words[12]) if len(words) > 12 and words[10] == "STEP" else 0))
        elif words[0] == "PINS":
            for text in statements(lines, at):
                name = re.match(r"-\s+(\S+)", text)
                if not name:
                    raise InputError(f"{path}: unparsed pin: {text[:80]}")
                shapes = []
                for port in re.split(r"\+\s+PORT\b", text):
                    placement = PLACEMENT.search(port)
                    for layer, x0, y0, x1, y1 in SHAPE.findall(port):
                        if not placement:
                            raise InputError(f"{path}: pin {name.group(1)} has a shape without a place")
                        px, py, turn = int(placement.group(1)), int(placement.group(2)), placement.group(3)
                        corners = [orient(int(x), int(y), turn) for x, y in ((x0, y0), (x1, y1))]
                        xs = [px + x for x, _ in corners]
                        ys = [py + y for _, y in corners]
                        shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                if "POLYGON" in text:
                    raise InputError(f"{path}: pin {name.group(1)} has a polygon, which this table does not hold")
                if not shapes:
                    raise InputError(f"{path}: pin {name.group(1)} has no placed shape")
                pins.setdefault(name.group(1), []).extend(shapes)
        elif words[0] == "COMPONENTS":
            for text in statements(lines, at):
                match = COMPONENT.match(text)
                if match:
                    name, master, x, y, turn = match.groups()
                    components.append((name, master, int(x), int(y), turn))
    for what, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if value is None:
            raise InputError(f"{path}: no {what} line")
    if not rows:
        raise InputError(f"{path}: no ROW")
    if not pins:
        raise InputError(f"{path}: no PINS")

    # The core is the box of the rows, each as wide as its sites and one
    # site high.
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"{path}: no LEF gives the site {site}")
        width, height = (round(size * units) for size in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    return {"design": design, "units": units, "die": die, "core": core, "pins": pins, "components": components}


# --------------------------------------------------------------------------
# Table
# --------------------------------------------------------------------------

def edge_of(box, die):
    """The die edge that a pin lies on, or '-' for one inside."""
    x0, y0, x1, y1 = box
    gaps = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    edge, gap = min(gaps.items(), key=lambda item: item[1])
    return edge if gap <= 0 else "-"


def table_rows(views):
    """Rows of the table: for each level the die, the core, every pin shape
    with its edge and place in the edge's order, and the partitions placed
    at the top."""
    rows = []
    for level, view in views:
        scale = view["units"]

        def um(*values):
            return [f"{value / scale:.3f}" for value in values]

        rows.append([level, "die", "-", "-", *um(*view["die"]), "-"])
        rows.append([level, "core", "-", "-", *um(*view["core"]), "-"])

        # Signal pins take their order along each edge: west to east on the
        # south and north edges, south to north on the west and east edges.
        places = {}
        single = {name: shapes[0] for name, shapes in view["pins"].items() if len(shapes) == 1}
        by_edge = {}
        for name, (_, x0, y0, x1, y1) in single.items():
            edge = edge_of((x0, y0, x1, y1), view["die"])
            if edge != "-":
                along = (x0 + x1) if edge in "NS" else (y0 + y1)
                by_edge.setdefault(edge, []).append((along, name))
        for edge, entries in by_edge.items():
            for order, (_, name) in enumerate(sorted(entries)):
                places[name] = f"{edge}{order}"
        for name in sorted(view["pins"]):
            for layer, x0, y0, x1, y1 in sorted(view["pins"][name]):
                rows.append([level, "pin", name, layer, *um(x0, y0, x1, y1), places.get(name, "-")])

    # The partitions at the top, by the partition's own die
    top = views[0][1]
    for level, view in views[1:]:
        width = view["die"][2] - view["die"][0]
        height = view["die"][3] - view["die"][1]
        for name, master, x, y, turn in sorted(top["components"]):
            if master != view["design"]:
                continue
            dx, dy = (height, width) if turn in ("E", "W", "FE", "FW") else (width, height)
            scale = top["units"]
            rows.append([views[0][0], "place", name, master,
                         *[f"{value / scale:.3f}" for value in (x, y, x + dx, y + dy)], turn])
    return rows


def format_rows(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return [" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != len(COLUMNS.split()):
                raise InputError(f"{path}:{number}: unparsed row: {line.strip()}")
            rows.append(words)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def compare(current, reference):
    """Differences by level, kind and name, in the reference's order, for
    the levels that the current rows hold."""
    def grouped(rows):
        groups = {}
        for row in rows:
            groups.setdefault(tuple(row[:3]), []).append(row[3:])
        return groups

    levels = {row[0] for row in current}
    now, then = grouped(current), grouped([row for row in reference if row[0] in levels])
    faults = []
    for key, values in then.items():
        if key not in now:
            faults.append(f"{' '.join(key)}: missing, against {' '.join(values[0])}")
        elif sorted(now[key]) != sorted(values):
            faults.append(f"{' '.join(key)}: {'; '.join(' '.join(value) for value in sorted(now[key]))} "
                          f"against {'; '.join(' '.join(value) for value in sorted(values))}")
    for key, values in now.items():
        if key not in then:
            faults.append(f"{' '.join(key)}: not in the reference, {' '.join(values[0])}")
    return faults


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", help="the top's DEF; without it only the partition is compared")
    parser.add_argument("--view-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give the row sites")
    parser.add_argument("--write", help="table to write")
    parser.add_argument("--title", default="outline, pins and partition places", help="title of the written table")
    parser.add_argument("--header", action="append", default=[], help="comment line for the written table")
    parser.add_argument("--against", help="table to compare with")
    args = parser.parse_args()
    if bool(args.write) == bool(args.against):
        parser.error("give exactly one of --write and --against")
    if args.write and not args.top_def:
        parser.error("a table is written from both levels")

    try:
        sites = read_sites(args.lef)
        view = read_def(args.view_def, sites)
        views = [(view["design"], view)]
        if args.top_def:
            top = read_def(args.top_def, sites)
            views.insert(0, (top["design"], top))
        rows = table_rows(views)
        if args.top_def and not any(row[1] == "place" for row in rows):
            raise InputError(f"{args.top_def}: no instance of {view['design']}")
        if args.write:
            rule = "# " + "=" * 74
            lines = [rule, f"# {os.path.basename(args.write)} -- {args.title}", rule, ""]
            lines += [f"# {line}".rstrip() for line in args.header + [""] + LEGEND] + ["", f"# {COLUMNS}"]
            lines += format_rows(rows)
            with open(args.write, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"VIEWS TABLE {args.write}: {len(rows)} rows")
            return 0
        faults = compare(rows, read_table(args.against))
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1

    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in ("pin", "place")}
    print(f"views: {' and '.join(level for level, _ in views)}, {counts['pin']} pin shapes, "
          f"{counts['place']} partitions, against {args.against}")
    for fault in faults[:30]:
        print(f"FAIL {fault}")
    if len(faults) > 30:
        print(f"FAIL and {len(faults) - 30} more")
    print("VIEWS PASS" if not faults else f"VIEWS FAIL: {len(faults)} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
