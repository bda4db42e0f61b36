#!/usr/bin/env python3
# ==========================================================================
# plan.py -- map the new cones onto the routed netlist
# ==========================================================================

import argparse
import json
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def arguments():
    parser = argparse.ArgumentParser(description="Edits that give the routed netlist the new cones.")
    parser.add_argument("--cones", required=True, help="cone file of the functional difference")
    parser.add_argument("--netlist", required=True, help="netlist of the start database")
    parser.add_argument("--liberty", required=True, help="cell library")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the blocks")
    parser.add_argument("--plan", required=True, help="edit list for the patch step")
    parser.add_argument("--report", required=True, help="JSON summary")
    parser.add_argument("--prefix", default="eco_", help="start of new cell and net names")
    parser.add_argument("--exhaustive", type=int, default=20,
                        help="largest support that a match is proved on by every input value")
    return parser.parse_args()


def read_cones(path):
    points, cells, leaves = [], {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "point":
            points.append((words[2], words[3], words[4]))
        elif words[0] == "cell":
            pins = line.split("{", 1)[1].rsplit("}", 1)[0].split()
            cells[words[1]] = (words[2], dict(zip(pins[0::2], pins[1::2])))
        elif words[0] == "leaf":
            leaves[words[1]] = (words[2], words[3], None if words[4] == "-" else words[4])
    return points, cells, leaves


def single_input_cell(cell):
    """0 for a buffer, 1 for an inverter, None for other cells."""
    inputs, outputs = cell.inputs(), cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell.functions.get(outputs[0], "").replace(" ", "")
    if function == inputs[0]:
        return 0
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
        return 1
    return None


def braced(name):
    return "{" + name + "}"


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Signals are compared on random words first. Every register, port and
# block pin gets the same word in both netlists, seeded by its name.
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def random_word(identity):
    return random.Random(zlib.crc32(repr(identity).encode())).getrandbits(WIDTH)


class Logic:
    """Values of nets behind leaves, for a netlist or a cone of one."""

    def __init__(self, cells, drivers, leaf_of):
        self.cells = cells
        self.drivers = drivers
        self.leaf_of = leaf_of

    def values(self, nets, leaf_value, mask):
        cache = {}
        stack = list(nets)
        while stack:
            net = stack[-1]
            if net in cache:
                stack.pop()
                continue
            leaf = self.leaf_of(net)
            if leaf is not None:
                cache[net] = leaf_value(leaf) & mask
                stack.pop()
                continue
            master, pins, output = self.drivers[net]
            cell = self.cells[master]
            missing = [pins[pin] for pin in cell.inputs() if pins[pin] not in cache]
            if missing:
                stack.extend(missing)
                continue
            values = {pin: cache[pins[pin]] for pin in cell.inputs()}
            cache[net] = netlist.evaluate(cell.functions[output], values, mask)
            stack.pop()
        return cache

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                memo[current] = frozenset() if leaf[0] == "const" else frozenset([leaf])
                stack.pop()
                continue
            master, pins, _ = self.drivers[current]
            inputs = [pins[pin] for pin in self.cells[master].inputs()]
            missing = [item for item in inputs if item not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[current] = frozenset().union(*[memo[item] for item in inputs])
            stack.pop()
        return memo[net]


def exhaustive_words(support):
    """A word for each leaf that runs through every combination of the support."""
    rows = 1 << len(support)
    mask = (1 << rows) - 1
    words = {}
    for bit, leaf in enumerate(sorted(support, key=repr)):
        period = 1 << (bit + 1)
        block = ((1 << (period // 2)) - 1) << (period // 2)
        words[leaf] = block * (mask // ((1 << period) - 1))
    return words, mask


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

def main():
    options = arguments()
    cells = netlist.read_liberty(options.liberty, {})
    for lef in options.lef:
        netlist.read_lef_macros(lef, cells)
    points, cone, leaves = read_cones(options.cones)
    if not points:
        raise SystemExit(f"plan: {options.cones} lists no changed point, so there is nothing to patch")
    design = netlist.Netlist(options.netlist, cells)

    # Start netlist: every net by the leaves behind it
    def start_leaf(net):
        edge = design.leaf(net)
        if edge is None:
            return None
        kind, name, pin = edge
        return ("const", name, None) if kind == "const" else (kind, name, pin)

    start_drivers = {}
    for name, (master, pins) in design.instances.items():
        if design.kind(name) not in ("logic", "tie"):
            continue
        for pin in cells[master].outputs():
            if pin in pins:
                start_drivers[pins[pin]] = (master, pins, pin)
    start = Logic(cells, start_drivers, start_leaf)

    def word(leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        return random_word(leaf)

    # Register, port and block outputs are indexed too, ahead of their
    # buffered copies, so that new loads hang on the copy nearest the source.
    start_leaves = [net for net, source in design.driver.items() if net not in start_drivers
                    and start_leaf(net) is not None and start_leaf(net)[0] != "const"]
    start_values = start.values(list(start_drivers) + start_leaves, word, MASK)
    by_value = {}
    for net in sorted(start_leaves):
        by_value.setdefault(start_values[net], []).append((False, net))
    for net in sorted(start_drivers):
        master = start_drivers[net][0]
        through = single_input_cell(cells[master]) == 0
        by_value.setdefault(start_values[net], []).append((through, net))

    # New cones, on the same leaves
    cone_drivers = {}
    for name, (master, pins) in cone.items():
        for pin in cells[master].outputs():
            cone_drivers[pins[pin]] = (master, pins, pin)

    def cone_leaf(net):
        if net in leaves:
            kind, name, pin = leaves[net]
            return (kind, name, pin)
        if net.startswith("const"):
            return ("const", net[-1], None)
        return None

    new = Logic(cells, cone_drivers, cone_leaf)
    new_values = new.values(list(cone_drivers), word, MASK)

    # Leaves on the start netlist's nets
    mapped = {}
    for net, (kind, name, pin) in leaves.items():
        if kind == "port":
            start_net = design.resolve(name)
            if start_net not in design.driver:
                raise SystemExit(f"plan: no port {name} in {options.netlist}")
        else:
            if name not in design.instances or design.kind(name) != kind:
                raise SystemExit(f"plan: no {kind} {name} in {options.netlist}")
            start_net = design.instances[name][1].get(pin)
            if start_net is None:
                raise SystemExit(f"plan: {name} has no net on {pin}")
        mapped[net] = (start_net, 0, "leaf")

    # Each cone net onto a start net of the same function or its complement,
    # proved on every input value where the support allows it
    new_support, start_support = {}, {}
    proved, simulated = 0, 0
    for net in sorted(cone_drivers):
        value = new_values[net]
        support = new.support(net, new_support)
        candidates = [(0, through, start_net) for through, start_net in by_value.get(value, [])]
        candidates += [(1, through, start_net) for through, start_net in by_value.get(value ^ MASK, [])]
        for parity, through, start_net in sorted(candidates):
            if start.support(start_net, start_support) != support:
                continue
            if len(support) <= options.exhaustive:
                words, mask = exhaustive_words(support)
                new_word = new.values([net], lambda leaf: words.get(leaf, 0), mask)[net]
                start_word = start.values([start_net], lambda leaf: words.get(leaf, 0), mask)[start_net]
                if new_word != start_word ^ (mask if parity else 0):
                    continue
                proved += 1
                how = "proved"
            else:
                ones = bin(value).count("1")
                if not WIDTH // 100 < ones < WIDTH - WIDTH // 100:
                    continue
                simulated += 1
                how = "simulated"
            mapped[net] = (start_net, parity, how)
            break

    # Cells from the changed pins back to the mapped nets
    def source(net):
        """The net ahead of any buffers that drive this one."""
        while net in start_drivers and single_input_cell(cells[start_drivers[net][0]]) == 0:
            master, pins, _ = start_drivers[net]
            net = pins[cells[master].inputs()[0]]
        return net

    added, new_nets = [], []
    carried = {}
    inverted = {}

    def carrier(net):
        """A net of the patched netlist that carries a cone net's signal."""
        if net in carried:
            return carried[net]
        if net in mapped:
            start_net, parity, _ = mapped[net]
            start_net = source(start_net)
            if not parity:
                carried[net] = start_net
                return start_net
            if start_net not in inverted:
                number = len(inverted)
                inverted[start_net] = f"{options.prefix}net_inv_{number}"
                new_nets.append(inverted[start_net])
                added.append((f"{options.prefix}inv_{number}", "sg13g2_inv_1",
                              [("A", start_net), ("Y", inverted[start_net])]))
            carried[net] = inverted[start_net]
            return carried[net]
        master, pins, output = cone_drivers[net]
        driver = next(name for name, (_, cell_pins) in cone.items() if cell_pins is pins)
        connections = [(pin, carrier(pins[pin])) for pin in cells[master].inputs()]
        net_name = options.prefix + "net_" + net.strip("_\\")
        new_nets.append(net_name)
        added.append((options.prefix + driver.strip("_\\"), master, connections + [(output, net_name)]))
        carried[net] = net_name
        return net_name

    sys.setrecursionlimit(20000)
    connections = []
    for register, pin, net in points:
        target = carrier(net)
        if design.instances[register][1].get(pin) != target:
            connections.append((register, pin, target))

    reused = sorted({mapped[net][0] for net in carried if net in mapped and mapped[net][2] != "leaf"})
    with open(options.plan, "w") as handle:
        handle.write(f"# start nets reused {len(reused)}, cells added {len(added)}, "
                     f"pins reconnected {len(connections)}\n")
        for net in new_nets:
            handle.write(f"net {braced(net)}\n")
        for cell_name, master, pins in added:
            pin_list = " ".join(f"{pin} {braced(net)}" for pin, net in pins)
            handle.write(f"cell {braced(cell_name)} {master} {{{pin_list}}}\n")
        for register, pin, target in connections:
            handle.write(f"connect {braced(register)} {pin} {braced(target)}\n")

    summary = {
        "cone_cells": len(cone),
        "cone_nets_matched": len([net for net in mapped if mapped[net][2] != "leaf"]),
        "matches_proved": proved,
        "matches_simulated": simulated,
        "start_nets_reused": reused,
        "added": len(added),
        "reconnected": len(connections),
        "added_cells": {cell_name: master for cell_name, master, _ in added},
    }
    with open(options.report, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")
    print(f"plan: {len(cone)} cone cells, {summary['cone_nets_matched']} cone nets matched "
          f"({proved} proved, {simulated} by simulation), {len(reused)} start nets reused, "
          f"{len(added)} cells added, {len(connections)} pins reconnected")


if __name__ == "__main__":
    main()
