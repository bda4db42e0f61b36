#!/usr/bin/env python3
# ==========================================================================
# grade_design.py -- design descriptions of a speed grade
# ==========================================================================

"""Write the design descriptions of speed grade 138.

designs/odell_bis_138.json is made from design.json and
designs/bis_view_138.json from designs/bis_view.json. Each takes the
grade's clock periods (period_ns and target_ns), the grade's functional
SDC as its flow's constraints, and bench plusargs that carry the camera
and host periods. A first key, "generated", names this script and the
source. Everything else is copied as it stands.

    grade_design.py                 write both files
    grade_design.py --check         compare the committed files with the output
    grade_design.py --source DIR    read the base descriptions from DIR
"""

import argparse
import difflib
import json
import os
import sys

GRADE = "138"

PERIODS = {
    "core_clk": 7.233,
    "cam_clk":  10.85,
    "cam0_clk": 10.85,
    "cam1_clk": 10.85,
    "cam2_clk": 10.85,
    "cam3_clk": 10.85,
    "host_clk": 8.333,
    "scan_clk": 40.0,
}

# The bench learns the camera and host periods from these. Sign-off adds
# the core period itself.
BENCH_PLUSARGS = "+cam_period_ns=10.850 +host_period_ns=8.333"

LEVELS = [
    ("design.json",          "designs/odell_bis_138.json", "odell_bis"),
    ("designs/bis_view.json", "designs/bis_view_138.json", "bis_view"),
]


class GradeError(Exception):
    pass


def grade(base, base_name, level):
    if "generated" in base:
        raise GradeError(f"{level}: the base description is itself generated")
    design = {"generated": f"by scripts/grade_design.py from {base_name}, at grade {GRADE}; do not edit"}
    design.update(json.loads(json.dumps(base)))

    for clock in design["clocks"]:
        port = clock["port"]
        if port not in PERIODS:
            raise GradeError(f"{level}: clock {port} has no period at grade {GRADE}")
        clock["period_ns"] = PERIODS[port]
        clock["target_ns"] = PERIODS[port]

    sdc = design["flow"]["sdc"]
    expected = [f"constraints/{level}_func.sdc"]
    if sdc != expected:
        raise GradeError(f"{level}: flow sdc is {sdc}, expected {expected}")
    design["flow"]["sdc"] = [f"constraints/{level}_{GRADE}_func.sdc"]

    plusargs = design["bench"]["plusargs"]
    if any("_period_ns=" in entry for entry in plusargs):
        raise GradeError(f"{level}: the base plusargs already carry a period")
    design["bench"]["plusargs"] = [f"{entry} {BENCH_PLUSARGS}" for entry in plusargs]
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--source", default=".")
    parser.add_argument("--target", default=".")
    args = parser.parse_args()

    status = 0
    for base_name, grade_name, level in LEVELS:
        try:
            with open(os.path.join(args.source, base_name)) as handle:
                wanted = text(grade(json.load(handle), base_name, level))
        except (OSError, ValueError, KeyError, GradeError) as error:
            print(f"grade_design.py: FAIL {base_name}: {error}")
            return 1

        path = os.path.join(args.target, grade_name)
        if not args.check:
            with open(path, "w") as handle:
                handle.write(wanted)
            print(f"grade_design.py: wrote {path}")
            continue

        try:
            with open(path) as handle:
                committed = handle.read()
        except OSError as error:
            print(f"grade_design.py: FAIL {path}: {error}")
            status = 1
            continue
        if committed == wanted:
            print(f"grade_design.py: pass {path}")
        else:
            print(f"grade_design.py: FAIL {path} differs from the output for {base_name}")
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), wanted.splitlines(True),
                                                       path, "generated", n=1))
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
