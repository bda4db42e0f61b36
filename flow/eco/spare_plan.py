#!/usr/bin/env python3
# ==========================================================================
# spare_plan.py -- metal-only patch onto the spare islands
# ==========================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(r\d+c\d+)_([a-z0-9]+)_(\d+)$")


def arguments():
    parser = argparse.ArgumentParser(description="Map a gate-level patch onto unused spare cells.")
    parser.add_argument("--patch", required=True, help="patch description")
    parser.add_argument("--netlist", required=True, help="routed start netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed start DEF, for places")
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks")
    parser.add_argument("--max-fanout", type=int, default=8, help="loads a clock or reset net may reach")
    parser.add_argument("--leaf-reach", type=float, default=150.0,
                        help="um from a register to the buffer of a leaf that it may join")
    parser.add_argument("--plan", required=True, help="plan for the patch stage")
    parser.add_argument("--rename", required=True, help="spare registers by their RTL names")
    parser.add_argument("--report", required=True, help="JSON summary")
    parser.add_argument("--text", required=True, help="table of the spares used")
    return parser.parse_args()


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_patch(path):
    """Lines: register NAME PIN=NET ..., gate KIND PIN=NET ..., rewire INSTANCE PIN=NET."""
    items = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind not in ("register", "gate", "rewire", "clock", "reset") or len(words) < 3:
            raise SystemExit(f"spare_plan: {path}:{number}: cannot read: {line.strip()}")
        if kind in ("clock", "reset"):
            items.append((kind, words[1], {"like": words[2]}, number))
            continue
        pins = {}
        for word in words[2:]:
            pin, equals, net = word.partition("=")
            if not equals or not net:
                raise SystemExit(f"spare_plan: {path}:{number}: cannot read pin {word}")
            pins[pin] = net
        items.append((kind, words[1], pins, number))
    return items


def read_places(path):
    """Lower-left corner of every placed instance, in DEF units, and the units."""
    places = {}
    units = None
    inside = False
    for line in open(path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    if units is None or not places:
        raise SystemExit(f"spare_plan: {path} holds no units or no placed component")
    return places, units


# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

def buffer_like(cells, master):
    cell = cells[master]
    return len(cell.inputs()) == 1 and len(cell.outputs()) == 1 and not cell.sequential


def tree_nets(design, cells, net):
    """Every net of the buffer tree that the net belongs to, from its root."""
    while True:
        source = design.driver.get(net)
        if source is None or source[0] != "cell":
            break
        master, pins = design.instances[source[1]]
        if not buffer_like(cells, master):
            break
        net = pins[cells[master].inputs()[0]]
    nets = []
    stack = [net]
    while stack:
        current = stack.pop()
        nets.append(current)
        for name, _ in design.loads.get(current, []):
            master, pins = design.instances[name]
            if buffer_like(cells, master):
                stack.append(pins[cells[master].outputs()[0]])
    return nets


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    options = arguments()
    cells = netlist.read_liberty(options.liberty, {})
    for lef in options.lef:
        netlist.read_lef_macros(lef, cells)
    design = netlist.Netlist(options.netlist, cells)
    places, units = read_places(options.def_file)
    patch = read_patch(options.patch)

    def place_of(instance):
        if instance not in places:
            raise SystemExit(f"spare_plan: no place for {instance} in {options.def_file}")
        return places[instance]

    # Unused spares by island and kind: every input still on the island's
    # tie nets and every output open
    islands = {}
    for name, (master, pins) in design.instances.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        island, kind, _ = match.groups()
        if kind in ("tielo", "tiehi"):
            continue
        ties = re.compile(rf"spare_{island}_(low|high)(_\d+)?$")
        cell = cells[master]
        if any(not ties.match(pins.get(pin) or "") for pin in cell.inputs()):
            continue
        if any(pin in pins and design.loads.get(pins[pin]) for pin in cell.outputs()):
            continue
        islands.setdefault(island, {}).setdefault(kind, []).append(name)
    if not islands:
        raise SystemExit(f"spare_plan: no unused spare in {options.netlist}")
    island_places = {}
    for island, kinds in islands.items():
        members = [place_of(name) for names in kinds.values() for name in names]
        island_places[island] = (sum(x for x, _ in members) / len(members),
                                 sum(y for _, y in members) / len(members))
    unused_before = {island: {kind: len(names) for kind, names in kinds.items()}
                     for island, kinds in islands.items()}

    # Start nets, new nets and their drivers in the patch
    def start_net(net):
        name = net[1:]
        if name not in design.driver:
            raise SystemExit(f"spare_plan: the start netlist has no driven net {name}")
        return name

    new_drivers, new_loads = {}, {}
    anchors = []
    references = {}
    for kind, name, pins, number in patch:
        if kind in ("clock", "reset"):
            references[(kind, name)] = pins["like"]
            continue
        if kind == "rewire":
            if name not in design.instances:
                raise SystemExit(f"spare_plan: line {number}: no instance {name}")
            anchors.append(place_of(name))
            for pin, net in pins.items():
                if not net.startswith("@"):
                    new_loads.setdefault(net, []).append((name, pin))
            continue
        master_kinds = {kind_name for kinds in islands.values() for kind_name in kinds}
        spare_kind = "flop" if kind == "register" else name
        if spare_kind not in master_kinds:
            raise SystemExit(f"spare_plan: line {number}: the islands hold no {spare_kind}")
        sample = next(names[0] for kinds in islands.values() for kind_name, names in kinds.items()
                      if kind_name == spare_kind)
        cell = cells[design.instances[sample][0]]
        for pin, net in pins.items():
            if pin not in cell.directions:
                raise SystemExit(f"spare_plan: line {number}: {spare_kind} has no pin {pin}")
            if net.startswith("@"):
                source = design.driver[start_net(net)]
                if source[0] == "cell":
                    anchors.append(place_of(source[1]))
                if cell.directions[pin] == "output":
                    raise SystemExit(f"spare_plan: line {number}: a spare may not drive start net {net}")
            elif cell.directions[pin] == "output":
                if net in new_drivers:
                    raise SystemExit(f"spare_plan: line {number}: net {net} has two drivers")
                new_drivers[net] = number
            else:
                new_loads.setdefault(net, []).append(number)
    for net in set(new_loads) | set(new_drivers):
        if net not in new_drivers:
            raise SystemExit(f"spare_plan: patch net {net} has no driver")
        if net not in new_loads:
            raise SystemExit(f"spare_plan: patch net {net} has no load")
    if not anchors:
        raise SystemExit("spare_plan: the patch touches no placed start cell")
    centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    # Registers first, then gates, each on the nearest island that still
    # holds its kind
    chosen = {}
    order = [item for item in patch if item[0] == "register"] + [item for item in patch if item[0] == "gate"]
    for kind, name, pins, number in order:
        spare_kind = "flop" if kind == "register" else name
        candidates = sorted((distance(island_places[island], centre), island) for island, kinds in islands.items()
                            if kinds.get(spare_kind))
        if not candidates:
            raise SystemExit(f"spare_plan: line {number}: no unused {spare_kind} is left")
        island = candidates[0][1]
        instance = islands[island][spare_kind].pop(0)
        chosen[number] = (instance, island, spare_kind)

    # Clock leaf and reset net of each register: the nearest leaf of the
    # reference register's tree with room for one more load, and the reset
    # net of the nearest register on the reference's reset tree
    def reference_net(kind, register, pin):
        like = references.get((kind, register))
        if like is None:
            raise SystemExit(f"spare_plan: register {register} has no {kind} line")
        if like not in design.instances:
            raise SystemExit(f"spare_plan: no reference register {like}")
        return design.instances[like][1][pin], like

    # A register takes the nearest leaf of its reference's clock tree that
    # has room for one more load. Where no leaf buffer within leaf_reach has, a spare
    # buffer from the nearest island becomes a new leaf, fed from the nearest
    # net of the level above with room, and every register of the patch that
    # needs one shares it.
    new_leaf = {}
    plan_lines, renames, used = ["metal_only"], [], []

    def clock_leaf(clock, like, here):
        nets = tree_nets(design, cells, clock)
        leaves, above = [], []
        for net in nets:
            loads = design.loads.get(net, [])
            sinks = [load for load in loads if cells[design.instances[load[0]][0]].sequential]
            if len(loads) >= options.max_fanout:
                continue
            driver = design.driver.get(net)
            if sinks and driver and driver[0] == "cell" and driver[1] in places:
                leaves.append((distance(places[driver[1]], here), net))
                continue
            near = min((distance(places[load], here) for load, _ in loads if load in places), default=None)
            if near is not None and not sinks:
                above.append((near, net))
        if leaves and min(leaves)[0] <= options.leaf_reach * units:
            near, net = min(leaves)
            return "@" + net, f"leaf {net}, {near / units:.1f} um from its buffer"
        if "net" in new_leaf:
            new_leaf["loads"] += 1
            if new_leaf["loads"] >= options.max_fanout:
                raise SystemExit("spare_plan: the new clock leaf is full")
            return new_leaf["net"], new_leaf["note"]
        if not above:
            raise SystemExit(f"spare_plan: no net of {like}'s clock tree has room for a load")
        near, feed = min(above)
        candidates = sorted((distance(island_places[island], here), island) for island, kinds in islands.items()
                            if kinds.get("buf"))
        if not candidates:
            raise SystemExit("spare_plan: no unused buf is left for a clock leaf")
        island = candidates[0][1]
        buffer = islands[island]["buf"].pop(0)
        net = f"clknet_spare_{island}"
        plan_lines.insert(1, f"net {{{net}}}")
        plan_lines.append(f"connect {{{buffer}}} A {{{feed}}}")
        plan_lines.append(f"connect {{{buffer}}} X {{{net}}}")
        new_leaf.update(net=net, loads=1, note=f"new leaf {net} on {buffer}, fed from {feed}")
        used.append({
            "instance": buffer,
            "island": island,
            "kind": "buf",
            "master": design.instances[buffer][0],
            "signal": f"{net} (clock leaf from {feed}; no leaf within {options.leaf_reach:.0f} um "
                      f"had room under the fanout limit)",
            "x_um": place_of(buffer)[0] / units,
            "y_um": place_of(buffer)[1] / units,
            "from_centre_um": distance(place_of(buffer), centre) / units,
        })
        return net, new_leaf["note"]

    for net in sorted(new_drivers):
        plan_lines.append(f"net {{{net}}}")
    for kind, name, pins, number in patch:
        if kind == "rewire":
            for pin, net in pins.items():
                target = start_net(net) if net.startswith("@") else net
                plan_lines.append(f"connect {{{name}}} {pin} {{{target}}}")
            continue
        if kind not in ("register", "gate"):
            continue
        instance, island, spare_kind = chosen[number]
        here = place_of(instance)
        connections = dict(pins)
        notes = {}
        if kind == "register":
            clock, like = reference_net("clock", name, "CLK")
            clock_net, note = clock_leaf(clock, like, here)
            connections["CLK"] = clock_net
            notes["clock"] = note

            reset, like = reference_net("reset", name, "RESET_B")
            neighbours = []
            for net in tree_nets(design, cells, reset):
                if len(design.loads.get(net, [])) >= options.max_fanout:
                    continue
                for load, pin in design.loads.get(net, []):
                    if pin == "RESET_B" and load in places:
                        neighbours.append((distance(places[load], here), net, load))
            if not neighbours:
                raise SystemExit(f"spare_plan: no net of {like}'s reset tree has room for a load")
            _, reset_net, neighbour = min(neighbours)
            connections["RESET_B"] = "@" + reset_net
            notes["reset"] = f"{reset_net}, as {neighbour}"
            renames.append((instance, name))
        for pin, net in sorted(connections.items()):
            target = start_net(net) if net.startswith("@") else net
            plan_lines.append(f"connect {{{instance}}} {pin} {{{target}}}")
        signal = name if kind == "register" else next(net for pin, net in pins.items()
                                                       if cells[design.instances[instance][0]].directions[pin]
                                                       == "output")
        used.append({
            "instance": instance,
            "island": island,
            "kind": spare_kind,
            "master": design.instances[instance][0],
            "signal": signal,
            "x_um": here[0] / units,
            "y_um": here[1] / units,
            "from_centre_um": distance(here, centre) / units,
            **notes,
        })

    with open(options.plan, "w") as handle:
        handle.write(f"# spares used {len(used)}, nets added {len(new_drivers)}\n")
        handle.write("\n".join(plan_lines) + "\n")
    with open(options.rename, "w") as handle:
        for instance, name in renames:
            handle.write(f"{instance} {name}\n")

    left = {}
    for island, kinds in islands.items():
        for kind, names in kinds.items():
            left[kind] = left.get(kind, 0) + len(names)
    used_by_kind = {}
    for item in used:
        used_by_kind[item["kind"]] = used_by_kind.get(item["kind"], 0) + 1
    summary = {
        "centre_um": [centre[0] / units, centre[1] / units],
        "used": used,
        "used_by_kind": used_by_kind,
        "left_by_kind": left,
        "islands_touched": sorted({item["island"] for item in used}),
        "unused_before": sum(sum(kinds.values()) for kinds in unused_before.values()),
    }
    with open(options.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    with open(options.text, "w") as handle:
        handle.write(f"{'Instance':30} {'Island':8} {'Kind':6} {'x um':>9} {'y um':>9} {'from centre':>11}  Signal\n")
        for item in used:
            handle.write(f"{item['instance']:30} {item['island']:8} {item['kind']:6} {item['x_um']:9.2f} "
                         f"{item['y_um']:9.2f} {item['from_centre_um']:11.1f}  {item['signal']}\n")
            for key in ("clock", "reset"):
                if key in item:
                    handle.write(f"{'':30} {key}: {item[key]}\n")
    print(f"spare_plan: {len(used)} spares on islands {', '.join(summary['islands_touched'])}, "
          f"{len(new_drivers)} nets added, patch centre "
          f"({centre[0] / units:.1f}, {centre[1] / units:.1f}) um, farthest spare "
          f"{max(item['from_centre_um'] for item in used):.1f} um from it")


if __name__ == "__main__":
    main()
