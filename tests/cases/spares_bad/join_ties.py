#!/usr/bin/env python3
# ==========================================================================
# join_ties.py -- one island's tie-low loads moved onto one tie cell
# ==========================================================================

import re
import sys

NAME = re.compile(r"^\s*-\s+(\S+)")
PIN  = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(lines):
    """Lines of a DEF section grouped by statement."""
    group = []
    for line in lines:
        group.append(line)
        if line.rstrip().endswith(";"):
            yield group
            group = []
    if group:
        raise SystemExit("join_ties: a statement has no end")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.read().split("\n")
    island = next((match.group(1) for line in lines
                   for match in [re.search(r"spare_(r\d+c\d+)_low_1\b", line)] if match), None)
    if island is None:
        raise SystemExit(f"join_ties: no island of {source} has a second tie-low net")
    extra_net = re.compile(rf"spare_{island}_low_[1-9]\d*$")
    extra_tie = re.compile(rf"spare_{island}_tielo_[1-9]\d*$")

    start = {name: lines.index(next(line for line in lines if line.startswith(name + " ")))
             for name in ("COMPONENTS", "NETS")}
    ends = {name: lines.index(f"END {name}") for name in start}

    # Loads of the other tie-low nets, less their tie cells
    moved = []
    for group in statements(lines[start["NETS"] + 1:ends["NETS"]]):
        if extra_net.match(NAME.match(group[0]).group(1)):
            head = " ".join(group).split(" + ")[0]
            moved += [f"( {inst} {pin} )" for inst, pin in PIN.findall(head) if not extra_tie.match(inst)]

    output = lines[:start["COMPONENTS"] + 1]
    kept = [group for group in statements(lines[start["COMPONENTS"] + 1:ends["COMPONENTS"]])
            if not extra_tie.match(NAME.match(group[0]).group(1))]
    output[-1] = f"COMPONENTS {len(kept)} ;"
    output += [line for group in kept for line in group]
    output += lines[ends["COMPONENTS"]:start["NETS"] + 1]
    nets = []
    for group in statements(lines[start["NETS"] + 1:ends["NETS"]]):
        name = NAME.match(group[0]).group(1)
        if extra_net.match(name):
            continue
        if name == f"spare_{island}_low_0":
            group = [group[0].replace(name, f"{name} {' '.join(moved)}", 1)] + group[1:]
        nets.append(group)
    output[-1] = f"NETS {len(nets)} ;"
    output += [line for group in nets for line in group]
    output += lines[ends["NETS"]:]
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"join_ties: {len(moved)} loads of island {island} moved onto spare_{island}_tielo_0")


if __name__ == "__main__":
    main()
