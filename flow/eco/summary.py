#!/usr/bin/env python3
# ==========================================================================
# summary.py -- cells and wires changed between two DEF files
# ==========================================================================

import argparse
import fnmatch
import json
import re


def arguments():
    parser = argparse.ArgumentParser(description="Cells added, removed, resized and moved, and nets rerouted.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--fill", action="append", default=[], help="fill masters (glob)")
    parser.add_argument("--report", required=True, help="JSON summary")
    parser.add_argument("--text", required=True, help="text summary")
    return parser.parse_args()


def statements(path, section):
    """The statements of one DEF section, each joined into one line."""
    inside = False
    current = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            inside = words[0] == section
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        cells[words[1]] = (words[2], place.groups()[1:] if place else None)
    return cells


def nets(path):
    routes = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        routing = text.split("+ ROUTED", 1)
        routes[name] = routing[1] if len(routing) > 1 else ""
    return routes


def main():
    options = arguments()
    start_cells = components(options.start)
    final_cells = components(options.final)

    def fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in options.fill)

    start_logic = {name: item for name, item in start_cells.items() if not fill(item[0])}
    final_logic = {name: item for name, item in final_cells.items() if not fill(item[0])}
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    common = set(start_logic) & set(final_logic)
    resized = sorted(name for name in common if start_logic[name][0] != final_logic[name][0])
    moved = sorted(name for name in common if start_logic[name][1] != final_logic[name][1])
    fill_start = {name for name, item in start_cells.items() if fill(item[0])}
    fill_final = {name for name, item in final_cells.items() if fill(item[0])}

    start_routes = nets(options.start)
    final_routes = nets(options.final)
    rerouted = sorted(name for name in set(start_routes) & set(final_routes)
                      if start_routes[name] != final_routes[name])
    new_nets = sorted(set(final_routes) - set(start_routes))
    gone_nets = sorted(set(start_routes) - set(final_routes))

    summary = {
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "fill_added": len(fill_final - fill_start),
        "fill_removed": len(fill_start - fill_final),
        "nets_rerouted": len(rerouted),
        "nets_added": len(new_nets),
        "nets_removed": len(gone_nets),
        "added": added,
        "removed": removed,
        "resized": resized,
        "moved": moved,
        "rerouted": rerouted,
    }
    with open(options.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    with open(options.text, "w") as handle:
        for key in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "fill_added",
                    "fill_removed", "nets_rerouted", "nets_added", "nets_removed"):
            handle.write(f"{key:<14} {summary[key]:6d}\n")
    print(open(options.text).read(), end="")


if __name__ == "__main__":
    main()
