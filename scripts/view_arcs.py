#!/usr/bin/env python3
# ==========================================================================
# view_arcs.py -- arcs of both modes in the partition's timing views
# ==========================================================================

import argparse
import fnmatch
import re
import sys

# Pins, the pin each arc is related to, and the arc types that must be there
REQUIRED = [
    ("scan_out[*]",    "scan_clk", ["rising_edge"]),
    ("scan_in[*]",     "scan_clk", ["setup_rising", "hold_rising"]),
    ("scan_en",        "scan_clk", ["setup_rising", "hold_rising"]),
    ("vout_pix[*]",    "core_clk", ["rising_edge"]),
    ("vout_valid",     "core_clk", ["rising_edge"]),
    ("vout_first",     "core_clk", ["rising_edge"]),
    ("row_ready",      "core_clk", ["rising_edge"]),
    ("row_skip",       "core_clk", ["rising_edge"]),
    ("cfg_wr",         "core_clk", ["setup_rising", "hold_rising"]),
    ("cfg_addr[*]",    "core_clk", ["setup_rising", "hold_rising"]),
    ("cfg_wdata[*]",   "core_clk", ["setup_rising", "hold_rising"]),
    ("enc_pos[*]",     "core_clk", ["setup_rising", "hold_rising"]),
    ("enc_tick",       "core_clk", ["setup_rising", "hold_rising"]),
    ("row_pos[*]",     "core_clk", ["setup_rising", "hold_rising"]),
    ("row_go",         "core_clk", ["setup_rising", "hold_rising"]),
    ("seam_offset[*]", "core_clk", ["setup_rising", "hold_rising"]),
    ("vout_ready",     "core_clk", ["setup_rising", "hold_rising"]),
    ("core_clk_en",    "core_clk", ["setup_rising", "hold_rising"]),
    ("cam_pix[*]",     "cam_clk",  ["setup_rising", "hold_rising"]),
    ("cam_lval",       "cam_clk",  ["setup_rising", "hold_rising"]),
    ("cam_alive",      "cam_clk",  ["rising_edge"]),
    ("rst_n",          "core_clk", ["setup_rising"]),
    ("core_rst_n",     "core_clk", ["setup_rising"]),
    ("cam_rst_n",      "cam_clk",  ["setup_rising"]),
]

CLOCK_PINS = ["core_clk", "cam_clk", "scan_clk"]


def read_arcs(path):
    pins = {}
    pin = None
    arc = None
    with open(path) as lib:
        for number, line in enumerate(lib, 1):
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
            if match:
                pin = match.group(1)
                pins.setdefault(pin, set())
                arc = None
                continue
            if re.match(r"\s*timing\s*\(\s*\)", line):
                if pin is None:
                    raise SystemExit(f"view_arcs: {path}:{number}: timing group outside a pin")
                arc = {"related": None, "type": None}
                continue
            if arc is None:
                continue
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r'\s*timing_type\s*:\s*"?([^";]+)"?\s*;', line)
            if match:
                arc["type"] = match.group(1)
            if arc["type"] is not None and (arc["related"] is not None or arc["type"].endswith("clock_tree_path")):
                pins[pin].add((arc["related"], arc["type"]))
                arc = None
    if not pins:
        raise SystemExit(f"view_arcs: {path}: no pins read")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+")
    options = parser.parse_args()

    failures = 0
    for path in options.libs:
        pins = read_arcs(path)
        print(f"{path}: {len(pins)} pins, {sum(len(arcs) for arcs in pins.values())} arc kinds")
        for pattern, related, kinds in REQUIRED:
            names = [name for name in pins if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))]
            if not names:
                print(f"FAIL  {pattern}: no such pin")
                failures += 1
                continue
            for kind in kinds:
                missing = [name for name in names if (related, kind) not in pins[name]]
                verdict = "FAIL" if missing else "pass"
                failures += bool(missing)
                detail = f", missing on {', '.join(missing[:4])}" if missing else ""
                print(f"{verdict}  {pattern} {kind} from {related}: {len(names) - len(missing)} of {len(names)} pins{detail}")
        for clock in CLOCK_PINS:
            kinds = {kind for _, kind in pins.get(clock, set())}
            missing = {"max_clock_tree_path", "min_clock_tree_path"} - kinds
            verdict = "FAIL" if missing else "pass"
            failures += bool(missing)
            print(f"{verdict}  {clock} clock tree paths" + (f", missing {', '.join(sorted(missing))}" if missing else ""))

    if failures:
        print(f"VIEW ARCS FAIL: {failures} items")
        return 1
    print("VIEW ARCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
