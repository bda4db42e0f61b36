#!/usr/bin/env python3
# ==========================================================================
# reset_report.py -- reset pin groups, their slack and release
# ==========================================================================

import argparse
import csv
import sys


def read_pins(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"reset report: {path} lists no pin")
    return {row["pin"]: row for row in rows}


def number(text):
    return None if text in ("", "-") else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    slow = read_pins(args.slow)
    fast = read_pins(args.fast)
    if set(slow) != set(fast):
        sys.exit("reset report: the two corners list different pins")

    # ----------------------------------------------------------------------
    # Groups by the start of the slow corner's worst path
    # ----------------------------------------------------------------------

    groups = {}
    for pin, row in slow.items():
        if row["check"] in ("tied", "untimed"):
            key = (row["check"], row["start"])
        else:
            key = ("timed", row["start"])
        group = groups.setdefault(key, {
            "start": row["start"], "kind": key[0], "clock": row["clock"], "period": number(row["period"]),
            "checks": set(), "pins": 0, "recovery": None, "recovery_pin": "", "removal": None,
            "removal_pin": "", "release": None, "release_pin": ""})
        group["pins"] += 1
        group["checks"].add(row["check"])
        slack = number(row["slack"])
        if slack is not None and (group["recovery"] is None or slack < group["recovery"]):
            group["recovery"], group["recovery_pin"] = slack, pin
        release = number(row["release"])
        if release is not None and (group["release"] is None or release > group["release"]):
            group["release"], group["release_pin"] = release, pin
        removal = number(fast[pin]["slack"])
        if removal is not None and (group["removal"] is None or removal < group["removal"]):
            group["removal"], group["removal_pin"] = removal, pin

    # ----------------------------------------------------------------------
    # Verdicts
    # ----------------------------------------------------------------------

    # A group passes with no negative slack at either corner and, when a
    # register launches it, a release inside one period of that register's clock.
    faults = 0
    lines = []
    for key in sorted(groups, key=lambda key: (key[0] != "timed", groups[key]["start"])):
        group = groups[key]
        reasons = []
        if group["kind"] == "untimed":
            reasons.append("untimed")
        if group["recovery"] is not None and group["recovery"] < 0:
            reasons.append("recovery")
        if group["removal"] is not None and group["removal"] < 0:
            reasons.append("removal")
        if group["release"] is not None and group["period"] is not None and group["release"] > group["period"]:
            reasons.append("release")
        verdict = "FAIL " + ",".join(reasons) if reasons else "pass"
        if verdict != "pass":
            faults += 1
        lines.append(group | {"verdict": verdict})

    def show(value):
        return "-" if value is None else f"{value:.3f}"

    with open(args.report, "w") as report:
        report.write("Reset pins by the start of their worst path: recovery at the slow corner, removal at the fast one,\n")
        report.write("release from the launching clock edge at the slow corner against one period of that clock (ns).\n\n")
        header = f"{'start':<62} {'clock':<9} {'pins':>5} {'check':<16} {'recovery':>9} {'removal':>9} {'release':>8} {'period':>7}  verdict"
        report.write(header + "\n")
        for group in lines:
            checks = ",".join(sorted(group["checks"]))
            report.write(f"{group['start']:<62} {group['clock']:<9} {group['pins']:>5} {checks:<16} "
                         f"{show(group['recovery']):>9} {show(group['removal']):>9} {show(group['release']):>8} "
                         f"{show(group['period']):>7}  {group['verdict']}\n")
        report.write("\nWorst pins\n")
        for group in lines:
            if group["kind"] != "timed":
                continue
            report.write(f"{group['start']}\n")
            report.write(f"  recovery {show(group['recovery']):>8}  {group['recovery_pin']}\n")
            report.write(f"  removal  {show(group['removal']):>8}  {group['removal_pin']}\n")
            report.write(f"  release  {show(group['release']):>8}  {group['release_pin']}\n")

    with open(args.report) as report:
        print(report.read())
    total = sum(group["pins"] for group in lines)
    if faults:
        print(f"RESET SLACK FAIL: {faults} of {len(lines)} pin groups fail ({total} pins)")
        return 1
    print(f"RESET SLACK PASS: {len(lines)} pin groups, {total} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
