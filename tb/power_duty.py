#!/usr/bin/env python3
# ==========================================================================
# power_duty.py -- tables of the power probe's workload run
# ==========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

DUTY  = re.compile(r"POWER duty (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) \| (.*?) \| (.*)$")
SRAM  = re.compile(r"POWER sram (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) \| (.*)$")
VIEW  = re.compile(r"odell_bis_tb\.dut\.(u_view\d+)\.(.*)$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")

LEVELS = ("bis_view", "odell_bis")


class InputError(Exception):
    pass


def place(path):
    """Level, view and scope of a bound probe, from its instance path."""
    scope = path.rsplit(".", 1)[0]
    if not scope.startswith("odell_bis_tb.dut"):
        raise InputError(f"probe outside the design: {path}")
    view = VIEW.match(scope + ".")
    if view:
        return "bis_view", view.group(1), view.group(2).rstrip(".")
    return "odell_bis", "", scope[len("odell_bis_tb.dut"):].lstrip(".")


def read_log(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    groups, memories = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("POWER "):
                continue
            duty, sram = DUTY.match(line), SRAM.match(line)
            if duty:
                path_, width, cycles, loads, changes, misses, registers, condition = duty.groups()
                level, view, scope = place(path_)
                groups.append({"level": level, "view": view, "scope": scope, "registers": " ".join(registers.split()),
                               "condition": " ".join(condition.split()), "bits": int(width),
                               "counts": [int(cycles), int(loads), int(changes), int(misses)]})
            elif sram:
                path_, cycles, enables, writes, idle, wasted, memory = sram.groups()
                level, view, scope = place(path_)
                memories.append({"level": level, "view": view, "scope": scope, "memory": memory,
                                 "counts": [int(cycles), int(enables), int(writes), int(idle), int(wasted)]})
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not groups or not memories:
        raise InputError(f"{path}: no probe output")
    return groups, memories


def merge_views(rows, key):
    """Partition rows summed over the views, top rows as they are."""
    merged = {}
    for row in rows:
        name = (row["level"], row["scope"]) + tuple(row[k] for k in key)
        if name not in merged:
            merged[name] = dict(row, views=0, counts=[0] * len(row["counts"]))
        merged[name]["views"] += 1
        merged[name]["counts"] = [a + b for a, b in zip(merged[name]["counts"], row["counts"])]
    return list(merged.values())


# --------------------------------------------------------------------------
# Sign-off power of the registers
# --------------------------------------------------------------------------

def read_breakdown(folder):
    flops, macros, costs = {}, {}, {}
    for level in LEVELS:
        path = os.path.join(folder, f"{level}_instances.tsv")
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        flops[level], macros[level], costs[level] = {}, {}, {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if line.startswith("#") or fields[0] == "instance":
                    continue
                if len(fields) != 7:
                    raise InputError(f"{path}: unparsed line: {line[:80]}")
                if fields[2] == "registers":
                    flops[level][fields[0].split("$")[0]] = (fields[5], fields[1], 1e3 * float(fields[6]))
                elif fields[2] == "macros":
                    macros[level][fields[0]] = float(fields[6])
        path = os.path.join(folder, f"{level}_clock_cost.tsv")
        if not os.path.isfile(path):
            raise InputError(f"{path}: missing")
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not line.startswith("#") and fields[0] != "item":
                    costs[level][(fields[0], fields[1])] = float(fields[3])
    # the top has no clock gate yet, so it takes the partition's
    gates = [value for level in LEVELS for (item, _), value in costs[level].items() if item == "gate"]
    if not gates or any(("leaf_share", "-") not in costs[level] for level in LEVELS):
        raise InputError(f"{folder}: clock cost incomplete")
    for level in LEVELS:
        costs[level]["gate"] = gates[0]
    return flops, macros, costs


def saving(names, level_flops, level_costs, duty):
    """A gate in front of the flops saves, on each cycle that it closes,
    each flop's clock pin (no more than an idle flop of its cell draws) and
    its share of the leaf buffers, and costs its own power."""
    pins = 0.0
    for name in names:
        _, cell, microwatts = level_flops[name]
        pins += min(microwatts, level_costs.get(("idle_flop", cell), microwatts))
    per_cycle = pins + len(names) * level_costs[("leaf_share", "-")]
    return per_cycle * (1 - duty) - level_costs["gate"]


def references(registers):
    return [part.strip() for part in registers.strip("{}").split(",") if part.strip()]


def elements(groups):
    """Element count of every indexed register, from the probe's own references."""
    count = defaultdict(int)
    for group in groups:
        for reference in references(group["registers"]):
            indexed = INDEX.match(reference)
            if indexed:
                key = (group["level"], group["scope"], indexed.group(1))
                count[key] = max(count[key], int(indexed.group(2)) + 1)
    return count


def match(flops, scope, reference, count):
    """Flops of one reference. A packed array is one flat vector in the
    netlist, so its element i is the i-th slice of that vector."""
    name = f"{scope}.{reference}" if scope else reference
    whole = [flop for flop in flops if flop == name or flop.startswith(name + "[")]
    indexed = INDEX.match(reference)
    if not indexed or any(flop.startswith(name + "[") for flop in flops):
        return whole
    parent = f"{scope}.{indexed.group(1)}" if scope else indexed.group(1)
    bits = sorted((int(flop[len(parent) + 1:-1]), flop) for flop in flops
                  if flop.startswith(parent + "[") and flop.endswith("]") and flop[len(parent) + 1:-1].isdigit())
    if not bits or count <= 1 or len(bits) == count:
        return whole
    width = (bits[-1][0] + 1) // count
    index = int(indexed.group(2))
    return [flop for bit, flop in bits if index * width <= bit < (index + 1) * width]


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def write(path, header, rows, source):
    with open(path, "w") as handle:
        handle.write(f"# generated by make power-duty (tb/power_duty.py) from {source}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")


def duty_rows(groups, breakdown):
    flops, _, costs = breakdown or (None, None, None)
    count = elements(groups)
    rows = []
    for group in merge_views(groups, ("registers", "condition")):
        cycles, loads, changes, misses = group["counts"]
        if not cycles:
            raise InputError(f"{group['scope']} {group['registers']}: its clock never ran")
        row = [group["level"], group["scope"] or group["level"], group["registers"], group["condition"],
               group["bits"], f"{loads / cycles:.4f}", f"{changes / cycles:.4f}", misses]
        if flops:
            level_flops = flops[group["level"]]
            names = {flop for reference in references(group["registers"])
                     for flop in match(level_flops, group["scope"], reference,
                                       count[(group["level"], group["scope"], INDEX.sub(r"\1", reference))])}
            clocks = sorted({level_flops[name][0] for name in names})
            milliwatts = sum(level_flops[name][2] for name in names) / 1e3
            estimate = saving(names, level_flops, costs[group["level"]], loads / cycles)
            row += [len(names), "+".join(clocks) or "-", f"{milliwatts:.4f}", f"{estimate:.1f}"]
        rows.append(row)
    header = ["level", "unit", "registers", "condition", "bits", "duty", "change", "misses"]
    if flops:
        header += ["flops", "clock", "mW", "gate_saving_uW"]
    return header, rows


def sram_rows(memories, breakdown):
    macros = breakdown[1] if breakdown else None
    rows = []
    for memory in merge_views(memories, ("memory",)):
        cycles, enables, writes, idle, wasted = memory["counts"]
        if not cycles:
            raise InputError(f"{memory['memory']}: its clock never ran")
        name, port = memory["memory"].split()[0], " ".join(memory["memory"].split()[1:]) or "single port"
        instance = f"{memory['scope']}.{name}" if memory["scope"] else name
        row = [memory["level"], instance, port, cycles // memory["views"], f"{enables / cycles:.4f}",
               f"{writes / cycles:.4f}", f"{(enables - writes) / cycles:.4f}", idle, wasted]
        if macros:
            row.append(f"{macros[memory['level']].get(instance + '.u_macro', 0.0):.4f}")
        rows.append(row)
    header = ["level", "instance", "port", "cycles", "enable", "write", "read", "enabled_not_due", "reads_unused"]
    if macros:
        header.append("macro_mW")
    return header, rows


def main():
    parser = argparse.ArgumentParser(description="Tables of the power probe's workload run.")
    parser.add_argument("log", help="log of the workload run with the probe")
    parser.add_argument("--breakdown", help="folder of scripts/power_breakdown.py for the power columns")
    parser.add_argument("--run", default="", help="the run's plusargs, for the tables' first line")
    parser.add_argument("--out", default="runs", help="folder of power_duty.tsv and power_sram.tsv")
    args = parser.parse_args()
    source = f"the run {args.run or args.log}, partition rows the four views together"
    if args.breakdown:
        source += ", power from sign-off's power/instances.tsv"
    try:
        groups, memories = read_log(args.log)
        breakdown = read_breakdown(args.breakdown) if args.breakdown else None
        write(os.path.join(args.out, "power_duty.tsv"), *duty_rows(groups, breakdown), source)
        write(os.path.join(args.out, "power_sram.tsv"), *sram_rows(memories, breakdown), source)
    except InputError as error:
        print(f"power_duty: {error}", file=sys.stderr)
        return 1

    # A register that changed at an edge where its group's condition was
    # false shows the condition to be wrong, and so its duty.
    wrong = [group for group in groups if group["counts"][3]]
    for group in wrong:
        where = ".".join(part for part in (group["view"], group["scope"]) if part) or group["level"]
        print(f"power_duty: {where} {group['registers']} changed {group['counts'][3]} times outside "
              f"{group['condition']}", file=sys.stderr)
    if wrong:
        return 1
    print(f"power_duty: {len(groups)} groups, {len(memories)} memory ports, no change outside a condition, "
          f"tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
