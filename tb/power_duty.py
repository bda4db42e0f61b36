#!/usr/bin/env python3
# ==========================================================================
# power_duty.py -- tables of the power probe's runs
# ==========================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

DUTY  = re.compile(r"POWER duty (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) \| (.*?) \| (.*)$")
SRAM  = re.compile(r"POWER sram (\S+) (\d+) (\d+) (\d+) (\d+) (\d+) \| (.*)$")
VIEW  = re.compile(r"odell_bis_tb\.dut\.(u_view\d+)\.(.*)$")
INDEX = re.compile(r"^(.*)\[(\d+)\]$")
GATE  = re.compile(r"GATE duty odell_bis_tb\.dut\.(\S+)\.u_gate_\w+ (u_\w+_clock_gate) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+) (\d+)"
                   r" \| (.*?) \| (.*)$")
ENABLE = re.compile(r"POWER duty odell_bis_tb\.dut\.(\S+_clock_gate)\.u_power_enable ")
FAILED = re.compile(r"BENCH FAIL|%Error|Assertion failed")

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


# --------------------------------------------------------------------------
# Clock gates over the sign-off runs
# --------------------------------------------------------------------------

def read_run_args(path):
    runs = {}
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        for line in handle:
            name, _, plusargs = line.strip().partition(" ")
            if name:
                runs[name] = plusargs
    return runs


def read_gate_log(path):
    """Gate rows of one run, and every gate instance the design holds."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    gates, rows, verdict = set(), {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if FAILED.search(line):
                raise InputError(f"{path}:{number}: the run failed: {line[:80]}")
            if line.startswith("POWER "):
                enable = ENABLE.match(line)
                if enable:
                    gates.add(enable.group(1))
                elif not DUTY.match(line) and not SRAM.match(line):
                    raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
            elif line.startswith("GATE "):
                gate = GATE.match(line)
                if not gate:
                    raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
                unit, instance = gate.group(1), gate.group(2)
                name = f"{unit}.{instance}"
                if name in rows:
                    raise InputError(f"{path}:{number}: second row of {name}")
                counts = [int(value) for value in gate.groups()[2:9]]
                rows[name] = {"bits": counts[0], "counts": counts[1:], "registers": " ".join(gate.group(10).split()),
                              "held": " ".join(gate.group(11).split())}
            elif line and not line.startswith("- "):
                verdict = line
    if verdict != "BENCH PASS":
        raise InputError(f"{path}: the run did not end in BENCH PASS")
    return gates, rows


def gate_rows(runs, folder, count):
    header = ["run", "level", "gate", "registers", "bits", "compared", "cycles", "open", "loads", "closed", "live_holds",
              "duty", "misses"]
    rows = []
    for run in runs:
        gates, found = read_gate_log(os.path.join(folder, f"{run}.log"))
        if len(gates) != count:
            raise InputError(f"{run}: {len(gates)} clock gates in the design, {count} expected")
        if set(found) != gates:
            missing = sorted(gates - set(found)) or sorted(set(found) - gates)
            raise InputError(f"{run}: no row for {', '.join(missing)}")
        for name in sorted(gates):
            row = found[name]
            cycles, opens, loads, closes, live, misses = row["counts"]
            if misses:
                raise InputError(f"{run}: {name} changed {misses} times with its gate shut")
            level = "bis_view" if name.startswith("u_view") else "odell_bis"
            rows.append([run, level, name, row["registers"], row["bits"], row["held"], cycles, opens, loads, closes,
                         live, f"{opens / cycles:.4f}" if cycles else "-", misses])
    return header, rows


def never(rows, column):
    """Gates whose column stays 0 in every run."""
    by_gate = defaultdict(list)
    for row in rows:
        by_gate[row[2]].append(row[column])
    return sorted(gate for gate, values in by_gate.items() if not any(values))


def gates_main(args):
    runs = args.gates.split()
    try:
        arguments = read_run_args(args.args)
        unknown = [run for run in runs if run not in arguments]
        if unknown:
            raise InputError(f"no plusargs for {', '.join(unknown)}")
        if args.signoff:
            with open(args.signoff) as handle:
                signoff = json.load(handle)["bench"]["plusargs"]
            left = [plusargs for plusargs in signoff if plusargs not in {arguments[run] for run in runs}]
            if left:
                raise InputError(f"sign-off runs not taken: {'; '.join(left)}")
        header, rows = gate_rows(runs, args.logs, args.count)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"gate_duty: {error}", file=sys.stderr)
        return 1
    source = "the runs " + "; ".join(f"{run} ({arguments[run]})" for run in runs)
    with open(os.path.join(args.out, "gate_duty.tsv"), "w") as handle:
        handle.write(f"# generated by make gate-duty (tb/power_duty.py --gates) from {source}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(cell) for cell in row) + "\n")

    # per run and overall
    print(f"{'run':<14} {'gates':>5} {'never open':>10} {'never load':>10} {'no live hold':>12}")
    for run in runs:
        part = [row for row in rows if row[0] == run]
        print(f"{run:<14} {len(part):>5} {sum(1 for row in part if not row[7]):>10} "
              f"{sum(1 for row in part if not row[8]):>10} {sum(1 for row in part if not row[10]):>12}")
    for label, column in (("never loads", 8), ("never holds live", 10)):
        names = never(rows, column)
        print(f"{label} in any run: {len(names)}")
        for name in names:
            print(f"  {name}")
    print(f"gate_duty: {len(rows)} rows, {len(rows) // len(runs)} gates in {len(runs)} runs, "
          f"table in {args.out}/gate_duty.tsv")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tables of the power probe's workload run.")
    parser.add_argument("log", nargs="?", help="log of the workload run with the probe")
    parser.add_argument("--breakdown", help="folder of scripts/power_breakdown.py for the power columns")
    parser.add_argument("--run", default="", help="the run's plusargs, for the tables' first line")
    parser.add_argument("--out", default="runs", help="folder of power_duty.tsv and power_sram.tsv")
    parser.add_argument("--gates", help="runs whose logs give the clock gate table gate_duty.tsv")
    parser.add_argument("--args", help="file of run names and their plusargs")
    parser.add_argument("--logs", help="folder of the runs' logs, RUN.log")
    parser.add_argument("--signoff", help="design.json, whose sign-off runs must all be among the runs")
    parser.add_argument("--count", type=int, default=123, help="clock gates in the design")
    args = parser.parse_args()
    if args.gates:
        return gates_main(args)
    if not args.log:
        parser.error("give the workload log or --gates")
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
