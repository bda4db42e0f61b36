#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py -- scan chains of a netlist and their shift testbench
# ==========================================================================

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S", re.S)

BUFFERS   = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTERS = re.compile(r"sg13g2_inv_\w+$")
LATCHES   = re.compile(r"sg13g2_dll\w*$")
AND_GATES = re.compile(r"sg13g2_and2_\w+$")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------------------

def tokens_of(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def split_statements(tokens, strict):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement and strict:
                raise NetlistError(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
            statement = []
            yield ["endmodule"]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"text after the last statement: {' '.join(statement[:8])}")


def parse_range(tokens, at):
    if at < len(tokens) and tokens[at] == "[":
        close = tokens.index("]", at)
        msb, lsb = "".join(tokens[at + 1:close]).split(":")
        return (int(msb), int(lsb)), close + 1
    return None, at


def parse_netlists(paths, ports_only=False):
    """Modules of structural netlists, or only the ports of cell models."""
    modules = {}
    module = None
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for statement in split_statements(tokens_of(text), not ports_only):
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                name = statement[1]
                module = {"name": name, "ports": [], "ranges": {}, "directions": {}, "instances": [], "assigns": []}
                modules[name] = module
                if "(" in statement:
                    close = statement.index(")") if ")" in statement else len(statement)
                    module["ports"] = [token for token in statement[statement.index("(") + 1:close] if token != ","]
                continue
            if module is None:
                raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:8])}")
            if head == "endmodule":
                module = None
            elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1") and "=" not in statement:
                at = 1
                while at < len(statement) and statement[at] in ("wire", "reg", "logic", "signed"):
                    at += 1
                bits, at = parse_range(statement, at)
                for name in statement[at:]:
                    if name == ",":
                        continue
                    if bits:
                        module["ranges"][name] = bits
                    if head in ("input", "output", "inout"):
                        module["directions"][name] = head
            elif ports_only:
                continue
            elif head == "assign":
                equal = statement.index("=")
                module["assigns"].append((statement[1:equal], statement[equal + 1:]))
            else:
                parse_instance(module, statement, path)
    return modules


def parse_instance(module, statement, path):
    at = 1
    if statement[at] == "#":
        depth = 0
        while True:
            depth += {"(": 1, ")": -1}.get(statement[at], 0)
            at += 1
            if depth == 0 and statement[at - 1] == ")":
                break
    name = statement[at]
    if statement[at + 1] != "(" or statement[-1] != ")":
        raise NetlistError(f"{path}: not an instance: {' '.join(statement[:8])}")
    body = statement[at + 2:-1]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{path}: connection by order in {name}")
        pin = body[position + 1]
        depth = 0
        end = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            if depth == 0:
                break
            end += 1
        pins[pin] = body[position + 3:end]
        position = end + 1
    module["instances"].append((statement[0], name, pins))


def expand(module, tokens):
    """Bits of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expand(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return bits + expand(module, part)
    constant = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", tokens[0])
    if constant:
        width = int(constant.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
        digits = constant.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = tokens[0]
    if len(tokens) > 1 and tokens[1] == "[":
        select = "".join(tokens[2:tokens.index("]")])
        if ":" in select:
            msb, lsb = (int(value) for value in select.split(":"))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [f"{name}[{int(select)}]"]
    if name in module["ranges"]:
        msb, lsb = module["ranges"][name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    return expand(module, [port])


# --------------------------------------------------------------------------
# Flat connectivity
# --------------------------------------------------------------------------

class Design:
    def __init__(self, modules, models, top):
        self.modules = modules
        self.models = models
        self.parent = {}
        self.cells = []
        if top not in modules:
            raise NetlistError(f"no module {top} among the netlists")
        self.top = modules[top]
        self.flatten(self.top, "", {})
        self.nets = {}
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                self.nets.setdefault(pins[pin], []).append((index, pin))
        self.ports = {}
        for port in self.top["ports"]:
            for bit in port_bits(self.top, port):
                self.ports[bit] = (self.top["directions"].get(port, "input"), self.find(bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, prefix, binding):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module['name']}: assign of unequal widths")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.union(net_of(left_bit), net_of(right_bit))

        for master, name, pins in module["instances"]:
            if master in self.modules:
                child = self.modules[master]
                child_binding = {}
                for pin, tokens in pins.items():
                    child_bits = port_bits(child, pin)
                    parent_bits = expand(module, tokens)
                    if parent_bits and len(parent_bits) != len(child_bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(parent_bits)} bits for {len(child_bits)}")
                    for child_bit, parent_bit in zip(child_bits, parent_bits):
                        child_binding[child_bit] = net_of(parent_bit)
                self.flatten(child, f"{prefix}{name}/", child_binding)
                continue
            if master not in self.models:
                raise NetlistError(f"{prefix}{name}: no model of {master}")
            model = self.models[master]
            flat_pins = {}
            for pin, tokens in pins.items():
                if pin not in model["directions"]:
                    raise NetlistError(f"{prefix}{name}: {master} has no pin {pin}")
                model_bits = port_bits(model, pin)
                parent_bits = expand(module, tokens)
                if parent_bits and len(parent_bits) != len(model_bits):
                    raise NetlistError(f"{prefix}{name}.{pin}: {len(parent_bits)} bits for {len(model_bits)}")
                for model_bit, parent_bit in zip(model_bits, parent_bits):
                    flat_pins[model_bit] = net_of(parent_bit)
            self.cells.append((prefix + name, master, flat_pins))

    def direction(self, index, pin):
        model = self.models[self.cells[index][1]]
        return model["directions"][re.sub(r"\[\d+\]$", "", pin)]


# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

def is_scan_flop(model):
    return "SCD" in model["directions"] and "SCE" in model["directions"]


def buffered(design, net):
    """Nets that carry the value of net through buffers and inverter pairs."""
    parity = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for index, pin in design.nets.get(current, []):
            master = design.cells[index][1]
            output = None
            if pin == "A" and BUFFERS.match(master):
                output, flip = design.cells[index][2].get("X"), 0
            elif pin == "A" and INVERTERS.match(master):
                output, flip = design.cells[index][2].get("Y"), 1
            if output and output not in parity:
                parity[output] = parity[current] ^ flip
                pending.append(output)
    return {found for found, inverted in parity.items() if not inverted}


def next_links(design, net, mode_nets, out_ports):
    """Scan inputs and scan outputs that a net reaches through the scan path."""
    links = []
    pending = [(net, 0, ())]
    seen = {net}
    while pending:
        current, inverted, lockups = pending.pop()
        for port in out_ports.get(current, []):
            links.append(("port", port, inverted, lockups))
        for index, pin in design.nets.get(current, []):
            path, master, pins = design.cells[index]
            if design.direction(index, pin) != "input":
                continue
            model = design.models[master]
            step = None
            if is_scan_flop(model):
                if pin == "SCD":
                    links.append(("flop", index, inverted, lockups))
            elif BUFFERS.match(master) and pin == "A":
                step = (pins.get("X"), inverted, lockups)
            elif INVERTERS.match(master) and pin == "A":
                step = (pins.get("Y"), inverted ^ 1, lockups)
            elif LATCHES.match(master) and pin == "D":
                step = (pins.get("Q"), inverted, lockups + (index,))
            elif AND_GATES.match(master) and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A")
                if other in mode_nets:
                    step = (pins.get("X"), inverted, lockups)
            if step and step[0] and step[0] not in seen:
                seen.add(step[0])
                pending.append(step)
    return links


def trace_chains(design, scan_in, scan_out, scan_mode, spares):
    mode_bits = [bit for bit in design.ports if re.sub(r"\[\d+\]$", "", bit) == scan_mode]
    if len(mode_bits) != 1:
        raise NetlistError(f"no single port {scan_mode}")
    mode_nets = buffered(design, design.ports[mode_bits[0]][1])
    out_ports = {}
    for bit, (direction, net) in design.ports.items():
        if re.sub(r"\[\d+\]$", "", bit) == scan_out:
            out_ports.setdefault(net, []).append(bit)

    chains = []
    on_chain = set()
    def bit_order(item):
        match = re.match(r"(.*)\[(\d+)\]$", item[0])
        return (match.group(1), int(match.group(2))) if match else (item[0], -1)

    for bit, (direction, net) in sorted(design.ports.items(), key=bit_order):
        if re.sub(r"\[\d+\]$", "", bit) != scan_in or direction != "input":
            continue
        flops = []
        lockups = []
        inverted = 0
        while True:
            links = next_links(design, net, mode_nets, out_ports)
            if len(links) != 1:
                where = design.cells[flops[-1]][0] if flops else bit
                names = [design.cells[link[1]][0] if link[0] == "flop" else link[1] for link in links]
                raise NetlistError(f"chain from {bit}: {where} leads to {len(links)} scan inputs {names[:4]}")
            kind, target, link_inverted, link_lockups = links[0]
            inverted ^= link_inverted
            lockups += [(len(flops), latch) for latch in link_lockups]
            if kind == "port":
                chains.append({"in": bit, "out": target, "flops": flops, "lockups": lockups, "inverted": inverted})
                break
            if target in on_chain:
                raise NetlistError(f"chain from {bit} meets {design.cells[target][0]} a second time")
            on_chain.add(target)
            flops.append(target)
            net = design.cells[target][2].get("Q")
            if net is None:
                raise NetlistError(f"{design.cells[target][0]} drives nothing from Q")
    if not chains:
        raise NetlistError(f"no chain starts at {scan_in}")

    loose = []
    spare = []
    for index, (path, master, pins) in enumerate(design.cells):
        if not is_scan_flop(design.models[master]):
            continue
        if any(fnmatch.fnmatchcase(path, pattern) for pattern in spares):
            if index in on_chain:
                raise NetlistError(f"spare flop {path} is on a chain")
            spare.append(path)
        elif index not in on_chain:
            loose.append(path)
    return chains, loose, spare


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def write_bench(path, design, chains, holds, clock):
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + 16
    inputs = []
    outputs = []
    for port in design.top["ports"]:
        bits = design.top["ranges"].get(port)
        width = abs(bits[0] - bits[1]) + 1 if bits else 1
        declared = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if design.top["directions"].get(port) == "input":
            inputs.append((port, declared, width))
        else:
            outputs.append((port, declared))

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(chain["flops"])) for chain in chains) + "};",
        "  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain["inverted"]) for chain in chains) + "};",
        "",
    ]
    for port, declared, width in inputs:
        lines.append(f"  logic {declared}{port};")
    for port, declared in outputs:
        lines.append(f"  wire  {declared}{port};")
    lines += ["", f"  {design.top['name']} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in design.top["ports"]))
    lines += ["  );", "",
              "  bit pattern  [CHAINS][CYCLES];",
              "  bit observed [CHAINS][CYCLES];",
              "  int faults;",
              "",
              "  task automatic drive(int cycle);"]
    for port, declared, width in inputs:
        if port == clock:
            continue
        if port in holds:
            lines.append(f"    {port} = {width}'d{holds[port]};")
        else:
            lines.append(f"    {port} = {width}'($urandom);")
    for index, chain in enumerate(chains):
        lines.append(f"    {chain['in']} = pattern[{index}][cycle];")
    lines.append("  endtask")
    lines += ["", "  task automatic sample(int cycle);"]
    for index, chain in enumerate(chains):
        lines.append(f"    observed[{index}][cycle] = {chain['out']};")
    lines.append("  endtask")
    lines += [
        "",
        "  // A scan-in bit enters the first flop at the next rising edge, so after",
        "  // LENGTH edges it shows at the chain's output.",
        "  initial begin",
        f"    {clock} = 1'b0;",
        "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = 1'($urandom);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      drive(cycle);",
        "      #10;",
        "      sample(cycle);",
        "      #10;",
        f"      {clock} = 1'b1;",
        "      #20;",
        f"      {clock} = 1'b0;",
        "    end",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      int mismatches;",
        "      int shifted;",
        "      int start_ones;",
        "      mismatches = 0;",
        "      start_ones = 0;",
        "      for (int cycle = 0; cycle < LENGTH[chain]; cycle++) start_ones += observed[chain][cycle];",
        "      shifted = -1;",
        "      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++)",
        "        if (observed[chain][cycle] != (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) mismatches++;",
        "      for (int lag = 0; lag < CYCLES - 16 && shifted < 0; lag++) begin",
        "        bit same;",
        "        same = 1'b1;",
        "        for (int cycle = lag; cycle < CYCLES && same; cycle++)",
        "          same = observed[chain][cycle] == (pattern[chain][cycle - lag] ^ INVERTED[chain]);",
        "        if (same) shifted = lag;",
        "      end",
        "      $display(\"chain %0d: %0d flops traced, %0d cycles from scan input to output, %0d of %0d bits wrong, start state %0d ones\",",
        "               chain, LENGTH[chain], shifted, mismatches, CYCLES - LENGTH[chain], start_ones);",
        "      if (mismatches != 0 || shifted != LENGTH[chain]) begin",
        "        faults++;",
        "        $display(\"chain %0d does not shift as traced\", chain);",
        "      end",
        "    end",
        "    if (faults == 0) begin",
        "      $display(\"SCAN SHIFT PASS\");",
        "    end else begin",
        "      $display(\"SCAN SHIFT FAIL\");",
        "      $error(\"%0d of %0d chains do not shift as traced\", faults, CHAINS);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--clock", default="scan_clk")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", action="append", default=[], help="instance pattern of spare flops, on no chain")
    parser.add_argument("--spread", type=float, help="largest excess of the longest chain over the mean, percent")
    args = parser.parse_args()

    try:
        models = parse_netlists(args.models, ports_only=True)
        modules = parse_netlists(args.netlist)
        design = Design(modules, models, args.top)
        chains, loose, spare = trace_chains(design, args.scan_in, args.scan_out, args.scan_mode, args.spares)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1

    holds = dict(hold.split("=") for hold in args.hold)
    missing = [port for port in list(holds) + [args.clock] if port not in design.top["ports"]]
    if missing:
        print(f"SCAN SHIFT FAIL: {args.top} has no port {missing}")
        return 1
    with open(args.chains, "w") as report:
        report.write(f"# Scan chains of {args.top} in shift order, from {args.scan_in} to {args.scan_out}, "
                     f"traced from the netlist by scripts/scan_shift.py.\n")
        report.write("# Each flop line gives its position from the scan input; a lockup latch line "
                     "stands ahead of the flop at its position.\n")
        for index, chain in enumerate(chains):
            report.write(f"chain {index} {chain['in']} -> {chain['out']}: {len(chain['flops'])} flops, "
                         f"{len(chain['lockups'])} lockup latches, {'inverted' if chain['inverted'] else 'upright'}\n")
            latches = {}
            for position, latch in chain["lockups"]:
                latches.setdefault(position, []).append(latch)
            for position, cell in enumerate(chain["flops"] + [None]):
                for latch in latches.get(position, []):
                    report.write(f"  {position:5d} lockup {design.cells[latch][0]}\n")
                if cell is not None:
                    report.write(f"  {position:5d} {design.cells[cell][0]}\n")
    for index, chain in enumerate(chains):
        print(f"chain {index} {chain['in']} -> {chain['out']}: {len(chain['flops'])} flops, "
              f"{len(chain['lockups'])} lockup latches")
    cycles = write_bench(args.bench, design, chains, holds, args.clock)
    lengths = [len(chain["flops"]) for chain in chains]
    mean = sum(lengths) / len(lengths)
    print(f"{sum(lengths)} scan flops on {len(chains)} chains, {cycles} shift cycles, "
          f"longest {max(lengths)} ({100 * (max(lengths) / mean - 1):+.2f}% over the mean of {mean:.1f})")
    if args.spares:
        print(f"{len(spare)} spare flops ({' '.join(args.spares)}) on no chain")
    status = 0
    if loose:
        print(f"SCAN SHIFT FAIL: {len(loose)} scan flops on no chain, e.g. {loose[:3]}")
        status = 1
    if args.spread is not None and max(lengths) > mean * (1 + args.spread / 100):
        print(f"SCAN SHIFT FAIL: the longest chain holds {max(lengths)} flops, over {args.spread}% above "
              f"the mean of {mean:.1f}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
