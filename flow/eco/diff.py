#!/usr/bin/env python3
# ==========================================================================
# diff.py -- compare pin functions of two gate netlists
# ==========================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Functional difference of two netlists by compare point.")
    parser.add_argument("--old", required=True, help="netlist before the change")
    parser.add_argument("--new", required=True, help="netlist after the change")
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks")
    parser.add_argument("--work", required=True, help="folder for the cut netlists and logs")
    parser.add_argument("--cones", help="file for the changed points, if any, and the new netlist's cones")
    parser.add_argument("--report", help="JSON summary")
    parser.add_argument("--only", help="compare only the points of this cone file")
    parser.add_argument("--expect", default="any",
                        help="none, or a cone file: fail unless nothing, or exactly its points, changed")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each prover run")
    parser.add_argument("--added", action="store_true",
                        help="take registers that only the new netlist holds as changed points")
    parser.add_argument("--rename", help="file of INSTANCE NAME lines: a spare register read under its RTL name")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Cut netlists
# --------------------------------------------------------------------------

def point_name(point):
    kind, name, pin = point
    return f"{name}/{pin}" if kind == "pin" else name


def leaf_name(leaf):
    kind, name, pin = leaf
    return f"{kind}:{name}" + (f"/{pin}" if pin else "")


def write_cut(design, side, points, leaf_index, point_index, path):
    """Registers and blocks cut out: their outputs become inputs, their inputs outputs."""
    cells, leaves = design.cone([design.resolve(net) for net in points.values()])
    wire = {}

    def signal(net):
        if net not in wire:
            wire[net] = f"{side}_{len(wire)}"
        return wire[net]

    body = []
    for net, leaf in sorted(leaves.items()):
        kind, name, pin = leaf
        if kind == "const":
            body.append(f"  assign {signal(net)} = 1'b{name};")
            continue
        master = design.cells[design.instances[name][0]] if kind in ("register", "macro") else None
        inverted = master is not None and master.functions.get(pin, "").strip() in ("IQN", "!IQ")
        index = leaf_index[leaf_name((kind, name, pin if kind != "register" else "Q"))]
        body.append(f"  assign {signal(net)} = {'~' if inverted else ''}leaf_{index};")
    for number, (name, (master, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({signal(net)})" for pin, net in sorted(pins.items())
                                if design.cells[master].directions.get(pin) in ("input", "output"))
        body.append(f"  {master} {side}_cell_{number} ({connections});")
    for point, net in points.items():
        # The prover proves each point assuming that every other point holds.
        # Where a point's net lies in another's cone (a register's enable
        # that is also a register's D), that one could pass on the strength
        # of a point that differs. An XOR with 0 gives each point a signal
        # of its own that no cone holds.
        body.append(f"  assign point_{point_index[point]} = {signal(design.resolve(net))} ^ 1'b0;")
    ports = [f"leaf_{index}" for index in sorted(leaf_index.values())]
    ports += [f"point_{index}" for index in sorted(point_index.values())]
    with open(path, "w") as handle:
        handle.write(f"module {side} ({', '.join(ports)});\n")
        for index in sorted(leaf_index.values()):
            handle.write(f"  input leaf_{index};\n")
        for index in sorted(point_index.values()):
            handle.write(f"  output point_{index};\n")
        for net in sorted(wire.values()):
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    return cells, leaves


def leaves_of(design, points):
    _, leaves = design.cone([design.resolve(net) for net in points.values()])
    names = set()
    for leaf in leaves.values():
        kind, name, pin = leaf
        if kind == "const":
            continue
        if kind == "undriven":
            raise SystemExit(f"diff: {design.path}: net {name} in a cone has no driver")
        names.add(leaf_name((kind, name, pin if kind != "register" else "Q")))
    return names


# --------------------------------------------------------------------------
# Prover runs
# --------------------------------------------------------------------------

def run_yosys(script, log, timeout):
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", script], capture_output=True,
                                text=True, timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise SystemExit(f"diff: the prover ran out of time ({timeout} s), see {log}")
    if result.returncode:
        raise SystemExit(f"diff: the prover failed, see {log}\n{result.stderr[-2000:]}")
    return open(log).read()


def prove(work, liberty, point_count, timeout):
    script = os.path.join(work, "equiv.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"read_verilog {work}/old.v {work}/new.v\n")
        handle.write("hierarchy -check\nflatten\nequiv_make old new equiv\nhierarchy -top equiv\n")
        handle.write("equiv_simple\ntee -o " + os.path.join(work, "equiv_status.txt") + " equiv_status\n")
    run_yosys(script, os.path.join(work, "equiv.log"), timeout)
    status = open(os.path.join(work, "equiv_status.txt")).read()
    total = re.search(r"Found (\d+) \$equiv cells", status)
    if total is None or int(total.group(1)) != point_count:
        raise SystemExit(f"diff: the prover holds {total and total.group(1)} points, not {point_count}")
    return sorted({int(index) for index in re.findall(r"Unproven \$equiv .*?\\point_(\d+)_gold", status)})


def confirm(work, liberty, unproven, timeout):
    """A counterexample for each point that equiv_simple left unproven, on cuts of those points alone."""
    script = os.path.join(work, "confirm.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n")
        handle.write(f"read_verilog {work}/confirm_old.v {work}/confirm_new.v\n")
        handle.write("hierarchy -check\nflatten\nmiter -equiv -flatten -make_outputs -ignore_gold_x old new miter\n")
        handle.write("hierarchy -top miter\n")
        for index in unproven:
            handle.write(f"sat -prove gold_point_{index} gate_point_{index} -timeout {timeout}\n")
    log = run_yosys(script, os.path.join(work, "confirm.log"), timeout * len(unproven) + 600)
    verdicts = {}
    for index, text in zip(unproven, re.split(r"Executing SAT pass", log)[1:]):
        if "model found: FAIL" in text:
            verdicts[index] = "differs"
        elif "no model found: SUCCESS" in text:
            verdicts[index] = "equal"
        else:
            verdicts[index] = "undecided"
    for index in unproven:
        verdicts.setdefault(index, "undecided")
    return verdicts


# --------------------------------------------------------------------------
# Cone file
# --------------------------------------------------------------------------

def write_cones(design, changed, path):
    """Changed points, then the new netlist's cells and leaves behind them."""
    nets = {point: design.resolve(design.points()[point]) for point in changed}
    cells, leaves = design.cone(list(nets.values()))
    with open(path, "w") as handle:
        handle.write(f"# changed points {len(changed)}, cells {len(cells)}, leaves {len(leaves)}\n")
        for point, net in sorted(nets.items()):
            kind, name, pin = point
            handle.write(f"point {kind} {name} {pin if pin else '-'} {net}\n")
        for name, (master, pins) in sorted(cells.items()):
            connections = " ".join(f"{pin} {net}" for pin, net in sorted(pins.items()))
            handle.write(f"cell {name} {master} {{{connections}}}\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            handle.write(f"leaf {net} {kind} {name} {pin if pin else '-'}\n")
    return cells, leaves


def read_points(path):
    points = []
    for line in open(path):
        words = line.split()
        if words and words[0] == "point":
            points.append((words[1], words[2], None if words[3] == "-" else words[3]))
    return points


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.work, exist_ok=True)

    cells = netlist.read_liberty(options.liberty, {})
    for lef in options.lef:
        netlist.read_lef_macros(lef, cells)
    old = netlist.Netlist(options.old, cells)
    new = netlist.Netlist(options.new, cells)
    if options.rename:
        renames = dict(line.split()[:2] for line in open(options.rename) if line.split() and line[0] != "#")
        if not renames:
            raise SystemExit(f"diff: {options.rename} lists no name")
        found = old.rename(renames) | new.rename(renames)
        if found != set(renames):
            raise SystemExit(f"diff: no instance {sorted(set(renames) - found)[:5]} in either netlist")

    # Matching by name
    old_points = old.points()
    new_points = new.points()
    wanted = set(read_points(options.only)) if options.only else None

    def kept(point):
        return wanted is None or point in wanted

    only_old = sorted(point_name(p) for p in old_points if p not in new_points and kept(p))
    only_new = sorted(point_name(p) for p in new_points if p not in old_points and kept(p))
    added = []
    if options.added:
        added = sorted(p for p in new_points if p not in old_points and kept(p)
                       and p[0] == "pin" and new.kind(p[1]) == "register")
        only_new = sorted(point_name(p) for p in new_points if p not in old_points and kept(p) and p not in added)
    added_registers = {point[1] for point in added}
    if only_old or only_new:
        raise SystemExit(f"diff: unmatched points, old only {only_old[:10]} ({len(only_old)}), "
                         f"new only {only_new[:10]} ({len(only_new)})")
    common = sorted(p for p in old_points if p in new_points and kept(p))
    if wanted is not None and not wanted:
        raise SystemExit(f"diff: {options.only} lists no point to compare")
    if wanted is not None and len(common) != len(wanted):
        raise SystemExit(f"diff: {len(wanted) - len(common)} of the listed points are missing")

    old_leaves = leaves_of(old, {p: old_points[p] for p in common})
    new_leaves = leaves_of(new, {p: new_points[p] for p in common})
    for names, other, side in ((old_leaves, new, "new"), (new_leaves, old, "old")):
        for name in names:
            kind, _, rest = name.partition(":")
            instance = rest.split("/")[0]
            if kind in ("register", "macro") and instance not in other.instances \
                    and not (side == "old" and instance in added_registers):
                raise SystemExit(f"diff: leaf {name} has no match in the {side} netlist")

    leaf_index = {name: index for index, name in enumerate(sorted(old_leaves | new_leaves))}
    point_index = {point: index for index, point in enumerate(common)}
    write_cut(old, "old", {p: old_points[p] for p in common}, leaf_index, point_index,
              os.path.join(options.work, "old.v"))
    write_cut(new, "new", {p: new_points[p] for p in common}, leaf_index, point_index,
              os.path.join(options.work, "new.v"))

    # Proof
    unproven = prove(options.work, options.liberty, len(common), options.timeout)
    verdicts = {}
    if unproven:
        subset = [common[index] for index in unproven]
        subset_index = {point: point_index[point] for point in subset}
        write_cut(old, "old", {p: old_points[p] for p in subset}, leaf_index, subset_index,
                  os.path.join(options.work, "confirm_old.v"))
        write_cut(new, "new", {p: new_points[p] for p in subset}, leaf_index, subset_index,
                  os.path.join(options.work, "confirm_new.v"))
        verdicts = confirm(options.work, options.liberty, unproven, options.timeout)
    undecided = [point_name(common[index]) for index, verdict in verdicts.items() if verdict == "undecided"]
    changed = [common[index] for index, verdict in sorted(verdicts.items()) if verdict == "differs"] + added
    registers = sorted({point[1] for point in changed if point[0] == "pin"
                        and new.kind(point[1]) == "register"})

    summary = {
        "old": options.old,
        "new": options.new,
        "points": len(common),
        "leaves": len(leaf_index),
        "proved_equal": len(common) - len(changed) - len(undecided),
        "changed_points": [point_name(point) for point in changed],
        "changed_registers": registers,
        "added_registers": sorted(added_registers),
        "undecided": undecided,
        "seconds": round(time.time() - started, 1),
    }
    if options.cones:
        cone_cells, cone_leaves = write_cones(new, changed, options.cones)
        summary["cone_cells"] = len(cone_cells)
        summary["cone_leaves"] = len(cone_leaves)
    if options.report:
        with open(options.report, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")

    print(f"diff: {len(common)} points, {summary['proved_equal']} equal, {len(changed) - len(added)} changed, "
          f"{len(added)} added, {len(undecided)} undecided, {summary['seconds']} s")
    for point in changed:
        print(f"diff: changed {point_name(point)}")
    if undecided:
        raise SystemExit(f"diff: undecided points {undecided[:10]}")
    if options.expect == "none" and changed:
        raise SystemExit(f"diff: {len(changed)} points differ where none may")
    if options.expect not in ("any", "none"):
        listed = set(read_points(options.expect))
        if set(changed) != listed:
            raise SystemExit(f"diff: {len(changed)} points differ, {len(listed)} are listed")


if __name__ == "__main__":
    main()
