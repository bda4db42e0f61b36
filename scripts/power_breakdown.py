#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py -- sign-off power by group, unit and clock
# ==========================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_PINS    = {"SCD", "SCE"}
RESET_PINS   = {"RESET_B", "SET_B"}
CLOCK_PINS   = {"CLK", "GATE_N", "GATE"}
GROUPS       = ("clock", "registers", "combinational", "macros")

UNIT     = re.compile(r"(u_\w+?)\.")
INDEX    = re.compile(r"\[\d+\]")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
CONNECT  = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DECLARE  = re.compile(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)
ASSIGN   = re.compile(r"assign\s+(\S+)\s*=\s*(\S+)$")


class InputError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        return handle.read().split("\n")


# --------------------------------------------------------------------------
# Sign-off outputs
# --------------------------------------------------------------------------

def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    lines = read_lines(path)
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}:1: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            power[fields[0]] = (fields[1], float(fields[5]))
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not power:
        raise InputError(f"{path}: no instance")
    return power


def read_classes(folder):
    """Registers and clock cells as the sign-off timer listed them."""
    path = os.path.join(folder, "power", "clocks.log")
    registers, clock_cells, clocks = set(), set(), {}
    finished = False
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("sequential", "clock"):
            (registers if fields[1] == "sequential" else clock_cells).add(fields[2])
        elif fields[0] == "CLOCK" and len(fields) == 4:
            clocks[fields[1]] = float(fields[2]) * 1e9
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not finished or not registers or not clocks:
        raise InputError(f"{path}: incomplete")
    return registers, clock_cells, clocks


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    tail = False
    for number, line in enumerate(read_lines(path), 1):
        if tail or not line:
            continue
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("foreach {objects setter}"):
            tail = True
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not tail or not activity:
        raise InputError(f"{path}: incomplete")
    return activity


def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as handle:
        report = json.load(handle)
    keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    figures = report.get("figures", {})
    if "top" not in report or any(key not in figures for key in keys):
        raise InputError(f"{path}: no top or power figures")
    return report["top"], figures


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.inputs, self.outputs = set(), set()
        alias = {}
        text = "\n".join(read_lines(path))
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("module "):
                statement = statement[statement.index(")") + 1:].strip()
                if not statement:
                    continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            declared = DECLARE.match(statement)
            if declared:
                kind, _, high, low, names = declared.groups()
                for name in names.split(","):
                    name = plain(name)
                    bits = [name] if high is None else [f"{name}[{bit}]" for bit in
                                                        range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    if kind == "input":
                        self.inputs.update(bits)
                    elif kind == "output":
                        self.outputs.update(bits)
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                alias[plain(assigned.group(1))] = plain(assigned.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise InputError(f"{path}: unparsed statement: {statement[:80]}")
            cell, name = instance.group(1), plain(instance.group(2))
            pins = {}
            for pin, nets in CONNECT.findall(instance.group(3)):
                nets = nets.strip()
                bits = nets[1:-1].split(",") if nets.startswith("{") else [nets]
                for index, net in enumerate(bits):
                    net = plain(net)
                    if net and not re.match(r"\d+'[bh]", net):
                        pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = net
            self.cells[name] = cell
            self.pins[name] = pins

        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for port in self.outputs:
            self.loads[resolve(port)].append((None, port))
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                net = resolve(net)
                pins[pin] = net
                if self.cells[name].startswith("sg13g2_") and pin in CELL_OUTPUTS:
                    self.driver[net] = (name, pin)
        # A macro's pin is a load when another pin or a port drives its net.
        for name, pins in self.pins.items():
            standard = self.cells[name].startswith("sg13g2_")
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin) and (standard or net in self.driver or net in self.inputs):
                    self.loads[net].append((name, pin))

    def output_nets(self, name):
        return [net for pin, net in self.pins[name].items() if self.driver.get(net) == (name, pin)]


# --------------------------------------------------------------------------
# Classes and units
# --------------------------------------------------------------------------

def own_unit(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if name.startswith("spare_"):
        return "spare cells"
    if name.startswith("scan_lockup_"):
        return "scan lockup latches"
    return None


def classify(power, registers, clock_cells, blocks):
    classes = {}
    for name, (cell, watts) in power.items():
        if cell in blocks:
            classes[name] = "partitions"
        elif not cell.startswith("sg13g2_"):
            # sign-off takes a hardened block's power from its own run
            if watts == 0.0:
                raise InputError(f"{name} ({cell}) has no power here: give the sign-off folder of {cell} first")
            classes[name] = "macros"
        elif name in clock_cells:
            classes[name] = "clock"
        elif name in registers:
            classes[name] = "registers"
        else:
            classes[name] = "combinational"
    return classes


def attribute(netlist, power, classes, top):
    """Unit of each instance, with the way it was found."""
    units = {}

    def sink_unit(name, pin):
        if name is None:
            return "output ports"
        if classes.get(name) == "partitions":
            return "partition inputs"
        if pin in SCAN_PINS:
            return "scan"
        if pin in RESET_PINS:
            return "reset tree"
        return own_unit(name) or top

    cone = {}

    def combinational(name):
        return name is not None and classes.get(name) == "combinational"

    def cone_units(start):
        # post-order walk through combinational cells to the pins they reach
        stack, visiting = [(start, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in cone:
                continue
            loads = [load for net in netlist.output_nets(current) for load in netlist.loads.get(net, [])]
            if not expanded:
                visiting.add(current)
                stack.append((current, True))
                stack.extend((name, False) for name, _ in loads
                             if combinational(name) and name not in cone and name not in visiting)
                continue
            found = set()
            for name, pin in loads:
                found |= cone.get(name, set()) if combinational(name) else {sink_unit(name, pin)}
            cone[current] = found
        return cone[start]

    sinks = {}

    def clock_sinks(name):
        if name in sinks:
            return sinks[name]
        counts = defaultdict(int)
        for net in netlist.output_nets(name):
            for load, pin in netlist.loads.get(net, []):
                if load is None:
                    counts["output ports"] += 1
                elif classes.get(load) == "clock":
                    for unit, count in clock_sinks(load).items():
                        counts[unit] += count
                elif pin in CLOCK_PINS or classes.get(load) in ("macros", "partitions"):
                    counts[own_unit(load) or (load if classes.get(load) == "partitions" else top)] += 1
        sinks[name] = counts
        return counts

    for name, (cell, watts) in power.items():
        kind = classes[name]
        named = own_unit(name)
        if named:
            units[name] = ({named: 1.0}, "name")
        elif kind == "partitions":
            units[name] = ({name: 1.0}, "partition")
        elif kind == "registers":
            units[name] = ({top: 1.0}, "name")
        elif name not in netlist.cells:
            units[name] = ({"physical cells": 1.0}, "physical only")
        elif kind == "clock":
            counts = clock_sinks(name)
            total = sum(counts.values())
            units[name] = ({unit: count / total for unit, count in counts.items()} if total else {"clock tree": 1.0},
                           "clock sinks")
        else:
            found = cone_units(name) or {"no load"}
            units[name] = ({next(iter(found)) if len(found) == 1 else "several units": 1.0},
                           "cone" if len(found) == 1 else "cone, several units")
    return units


def clock_domain(netlist, classes, name, clocks):
    """Clock port and the gates on the way to a register's clock pin."""
    pin = next((pin for pin in ("CLK", "GATE_N", "A_CLK") if pin in netlist.pins.get(name, {})), None)
    if pin is None:
        return "none"
    roots, gates = set(), []
    stack, seen = [netlist.pins[name][pin]], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in clocks:
            roots.add(net)
            continue
        driver = netlist.driver.get(net)
        if driver is None or classes.get(driver[0]) != "clock":
            continue
        if netlist.cells[driver[0]].startswith("sg13g2_slgcp"):
            gates.append(own_unit(driver[0]) or driver[0])
        for input_pin, input_net in netlist.pins[driver[0]].items():
            if input_pin in ("A", "A0", "A1", "CLK"):
                stack.append(input_net)
    label = "+".join(sorted(roots)) or "constant"
    return label + "".join(f" via {gate}" for gate in sorted(set(gates)))


# --------------------------------------------------------------------------
# One level
# --------------------------------------------------------------------------

def breakdown(folder, blocks):
    top, figures = read_report(folder)
    power = read_power(folder)
    registers, clock_cells, clocks = read_classes(folder)
    activity = read_activity(folder)
    netlist = Netlist(os.path.join(folder, "layout", "final.v"))

    classes = classify(power, registers, clock_cells, blocks)

    group_mw = dict.fromkeys(GROUPS + ("partitions",), 0.0)
    for name, (cell, watts) in power.items():
        group_mw[classes[name]] += 1e3 * (blocks[cell]["total"] if classes[name] == "partitions" else watts)

    # sign-off counts partitions among its macros
    signoff = {"clock": figures["clock_power_mw"], "registers": figures["sequential_power_mw"],
               "combinational": figures["combinational_power_mw"], "macros": figures["macro_power_mw"]}
    mine = dict(group_mw, macros=group_mw["macros"] + group_mw["partitions"])
    mine["total"] = sum(group_mw.values())
    signoff["total"] = figures["power_mw"]
    for key, value in signoff.items():
        if abs(mine[key] - value) > max(1e-3, 1e-5 * value):
            raise InputError(f"{folder}: {key} {mine[key]:.4f} mW against sign-off's {value:.4f} mW")

    units = attribute(netlist, power, classes, top)
    unit_mw = defaultdict(lambda: dict.fromkeys(GROUPS + ("partitions",), 0.0))
    for name, (cell, watts) in power.items():
        mw = 1e3 * (blocks[cell]["total"] if classes[name] == "partitions" else watts)
        for unit, share in units[name][0].items():
            unit_mw[unit][classes[name]] += mw * share

    # registers by clock and their change rate
    flops = []
    for name in registers:
        if name not in power or classes[name] != "registers":
            continue
        clock_rate = activity.get(f"{name}.CLK", activity.get(f"{name}.GATE_N", (0.0, 0.0)))[0] / 2
        q_rate = activity.get(f"{name}.Q", (None, None))[0]
        if q_rate is None:
            raise InputError(f"{folder}: no activity of {name}.Q")
        register = INDEX.sub("", name.split("$")[0])
        flops.append({"name": name, "register": register, "unit": next(iter(units[name][0])),
                      "cell": power[name][0], "mw": 1e3 * power[name][1],
                      "domain": clock_domain(netlist, classes, name, clocks),
                      "change": q_rate / clock_rate if clock_rate else 0.0})

    # buffers that drive register clock pins, and the pins they drive
    leaves = [0.0, 0]
    for name, kind in classes.items():
        if kind != "clock" or name not in netlist.cells:
            continue
        pins = sum(1 for net in netlist.output_nets(name) for load, pin in netlist.loads.get(net, [])
                   if load is not None and classes.get(load) in ("registers", "macros") and pin in CLOCK_PINS | {"A_CLK", "B_CLK"})
        if pins:
            leaves[0] += power[name][1]
            leaves[1] += pins

    return {"top": top, "leaves": leaves, "figures": figures, "power": power, "classes": classes, "units": units,
            "group_mw": group_mw, "unit_mw": unit_mw, "flops": flops, "clocks": clocks,
            "total": figures["power_mw"] / 1e3,
            "block_groups": {key: value / 1e3 for key, value in group_mw.items()}}


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def table(title, header, rows, out):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = [title, "  ".join(str(h).ljust(w) for h, w in zip(header, widths))]
    lines.append("  ".join("-" * w for w in widths))
    for row in rows:
        lines.append("  ".join(str(c).rjust(w) if isinstance(c, str) and re.match(r"[-+]?[\d.,]+%?$", c)
                               else str(c).ljust(w) for c, w in zip(row, widths)))
    out.append("\n".join(lines) + "\n")


def mw(value):
    return f"{value:.3f}"


def report(levels, blocks, out_dir):
    out = []

    # groups at both levels
    header = ["group"] + [level["top"] for level in levels]
    partitioned = [level for level in levels if level["group_mw"]["partitions"]]
    for level in partitioned:
        header.append(f"{level['top']} with partitions")
    rows = []
    for group in GROUPS + ("partitions", "total"):
        row = [group]
        for level in levels:
            value = sum(level["group_mw"].values()) if group == "total" else level["group_mw"][group]
            row.append(mw(value))
        for level in partitioned:
            expanded = dict(level["group_mw"])
            for name, kind in level["classes"].items():
                if kind == "partitions":
                    for key, value in blocks[level["power"][name][0]]["groups"].items():
                        expanded[key] += 1e3 * value
                    expanded["partitions"] -= 1e3 * blocks[level["power"][name][0]]["total"]
            row.append(mw(sum(expanded.values()) if group == "total" else expanded[group]))
        rows.append(row)
    table("Power by group (mW); sign-off's macros are macros plus partitions", header, rows, out)

    for level in levels:
        total = sum(level["group_mw"].values())
        rows = []
        for unit, groups in sorted(level["unit_mw"].items(), key=lambda item: -sum(item[1].values())):
            value = sum(groups.values())
            rows.append([unit] + [mw(groups[g]) for g in GROUPS + ("partitions",)] +
                        [mw(value), f"{100 * value / total:.1f}%"])
        table(f"{level['top']}: power by unit (mW)", ["unit"] + list(GROUPS) + ["partitions", "total", "share"], rows, out)

        basis = defaultdict(lambda: [0, 0.0])
        for name, (shares, how) in level["units"].items():
            key = (level["classes"][name], how)
            basis[key][0] += 1
            basis[key][1] += 1e3 * level["power"][name][1]
        rows = [[kind, how, str(count), mw(value)] for (kind, how), (count, value) in sorted(basis.items())]
        table(f"{level['top']}: how each instance was classed and attributed", ["class", "unit from", "instances", "mW"],
              rows, out)

        domains = defaultdict(lambda: [0, 0.0])
        for flop in level["flops"]:
            domains[(flop["unit"], flop["domain"])][0] += 1
            domains[(flop["unit"], flop["domain"])][1] += flop["mw"]
        rows = [[unit, domain, str(count), mw(value)] for (unit, domain), (count, value) in
                sorted(domains.items(), key=lambda item: -item[1][1])]
        table(f"{level['top']}: registers by unit and clock", ["unit", "clock", "flops", "mW"], rows, out)

        registers = defaultdict(list)
        for flop in level["flops"]:
            registers[(flop["unit"], flop["register"], flop["domain"])].append(flop)
        rows = []
        for (unit, register, domain), bits in sorted(registers.items(), key=lambda item: -sum(f["mw"] for f in item[1])):
            changes = [f["change"] for f in bits]
            rows.append([unit, register, str(len(bits)), domain, mw(sum(f["mw"] for f in bits)),
                         f"{sum(changes) / len(changes):.4f}", f"{max(changes):.4f}"])
        path = os.path.join(out_dir, f"{level['top']}_registers.tsv")
        with open(path, "w") as handle:
            handle.write("# generated by scripts/power_breakdown.py\n")
            handle.write("unit\tregister\tbits\tclock\tmW\tchange_mean\tchange_max\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        table(f"{level['top']}: the 25 register groups of most power; change is Q changes a clock cycle, "
              f"mean and largest bit (all {len(rows)} in {path})",
              ["unit", "register", "bits", "clock", "mW", "change", "max"], rows[:25], out)

        # clock pin of an idle flop, the leaf buffers and the gate cell
        power = level["power"]
        rows = []
        for cell in sorted({f["cell"] for f in level["flops"] if f["cell"].startswith("sg13g2_sdf")}):
            idle = sorted(1e6 * power[f["name"]][1] for f in level["flops"] if f["change"] < 1e-3 and f["cell"] == cell)
            if idle:
                rows.append(["idle_flop", cell, "flop with Q changing below 0.001 a cycle (median)", str(len(idle)),
                             f"{idle[len(idle) // 2]:.2f}"])
        leaves = level["leaves"]
        if leaves[1]:
            rows.append(["leaf_share", "-", "leaf clock buffers, per register or macro clock pin", str(leaves[1]),
                         f"{1e6 * leaves[0] / leaves[1]:.2f}"])
        gates = [1e6 * watts for name, (cell, watts) in power.items() if cell.startswith("sg13g2_slgcp")]
        if gates:
            rows.append(["gate", "sg13g2_slgcp_1", "clock gate (mean)", str(len(gates)), f"{sum(gates) / len(gates):.2f}"])
        table(f"{level['top']}: clock cost of a register and of a gate (uW)", ["item", "cell", "what", "count", "uW"],
              rows, out)
        with open(os.path.join(out_dir, f"{level['top']}_clock_cost.tsv"), "w") as handle:
            handle.write("# generated by scripts/power_breakdown.py\nitem\tcell\tcount\tuW\n")
            for row in rows:
                handle.write("\t".join(row[:2] + row[3:]) + "\n")

        path = os.path.join(out_dir, f"{level['top']}_instances.tsv")
        with open(path, "w") as handle:
            handle.write("# generated by scripts/power_breakdown.py\n")
            handle.write("instance\tcell\tclass\tunit\tunit_from\tclock\tmW\n")
            domains = {f["name"]: f["domain"] for f in level["flops"]}
            for name, (cell, watts) in level["power"].items():
                shares, how = level["units"][name]
                unit = ",".join(f"{u}:{s:.3f}" if s < 1 else u for u, s in shares.items())
                handle.write(f"{name}\t{cell}\t{level['classes'][name]}\t{unit}\t{how}\t{domains.get(name, '-')}"
                             f"\t{1e3 * watts:.6f}\n")

    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power of sign-off folders by group, unit and clock.")
    parser.add_argument("folders", nargs="+", help="sign-off folders, a partition's before the level that holds it")
    parser.add_argument("--out", default="build/power/breakdown", help="folder of the tables")
    args = parser.parse_args()
    try:
        os.makedirs(args.out, exist_ok=True)
        blocks, levels = {}, []
        for folder in args.folders:
            level = breakdown(folder, blocks)
            levels.append(level)
            blocks[level["top"]] = {"total": level["total"], "groups": level["block_groups"]}
        text = report(levels, blocks, args.out)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    with open(os.path.join(args.out, "power_breakdown.txt"), "w") as handle:
        handle.write("# generated by scripts/power_breakdown.py\n\n" + text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
