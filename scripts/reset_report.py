#!/usr/bin/env python3
# ==========================================================================
# reset_report.py -- reset pin groups, their slack and release
# ==========================================================================

import argparse
import csv
import datetime
import os
import sys
import textwrap

COLUMNS = ["pin", "check", "slack", "start", "clock", "period", "release", "domain"]


def read_pins(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"reset report: {path} has the columns {reader.fieldnames}, not {COLUMNS}")
        rows = list(reader)
    if not rows:
        sys.exit(f"reset report: {path} lists no pin")
    for row in rows:
        if None in row or any(value is None for value in row.values()):
            sys.exit(f"reset report: {path} has a line that does not parse: {row}")
    return {row["pin"]: row for row in rows}


def number(text):
    return None if text in ("", "-") else float(text)


def show(value):
    return "-" if value is None else f"{value:.3f}"


# ==========================================================================
# Groups
# ==========================================================================

# Pins are grouped by the start of the slow corner's worst path and by the
# clock that captures them.
def make_groups(slow, fast):
    groups = {}
    for pin, row in slow.items():
        kind = row["check"] if row["check"] in ("tied", "untimed") else "timed"
        key = (kind, row["start"], row["domain"])
        group = groups.setdefault(key, {
            "start": row["start"], "domain": row["domain"], "kind": kind, "clock": row["clock"],
            "period": number(row["period"]), "checks": set(), "pins": [], "recovery": None,
            "recovery_pin": "", "removal": None, "removal_pin": "", "release": None, "release_pin": ""})
        group["pins"].append(pin)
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

    # A group passes with no negative slack at either corner and, when a
    # register launches it, a release inside one period of that register's clock.
    ordered = []
    for key in sorted(groups, key=lambda key: (key[0] != "timed", key[1], key[2])):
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
        group["verdict"] = "FAIL " + ",".join(reasons) if reasons else "pass"
        ordered.append(group)
    return ordered


# ==========================================================================
# Outputs
# ==========================================================================

def write_report(path, groups):
    with open(path, "w") as report:
        report.write("Reset pins by the start of their worst path and their clock: recovery at the slow corner,\n")
        report.write("removal at the fast one, release from the launching clock edge at the slow corner against\n")
        report.write("one period of that clock (ns).\n\n")
        report.write(f"{'start':<62} {'domain':<9} {'clock':<9} {'pins':>5} {'check':<16} {'recovery':>9} "
                     f"{'removal':>9} {'release':>8} {'period':>7}  verdict\n")
        for group in groups:
            checks = ",".join(sorted(group["checks"]))
            report.write(f"{group['start']:<62} {group['domain']:<9} {group['clock']:<9} {len(group['pins']):>5} "
                         f"{checks:<16} {show(group['recovery']):>9} {show(group['removal']):>9} "
                         f"{show(group['release']):>8} {show(group['period']):>7}  {group['verdict']}\n")
        report.write("\nWorst pins\n")
        for group in groups:
            if group["kind"] != "timed":
                continue
            report.write(f"{group['start']} ({group['domain']})\n")
            report.write(f"  recovery {show(group['recovery']):>8}  {group['recovery_pin']}\n")
            report.write(f"  removal  {show(group['removal']):>8}  {group['removal_pin']}\n")
            report.write(f"  release  {show(group['release']):>8}  {group['release_pin']}\n")


def write_pins(path, slow, fast, groups):
    group_of = {pin: group for group in groups for pin in group["pins"]}
    with open(path, "w") as listing:
        listing.write("\t".join(["pin", "start", "domain", "check", "recovery", "removal", "release",
                                 "clock", "period"]) + "\n")
        for pin in sorted(slow):
            row = slow[pin]
            group = group_of[pin]
            listing.write("\t".join([pin, group["start"], group["domain"], row["check"], row["slack"],
                                     fast[pin]["slack"], row["release"], row["clock"], row["period"]]) + "\n")


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def write_summary(path, groups, verdict, commit, views, estimate):
    name = os.path.basename(path)
    if commit.endswith("-dirty"):
        source = f"commit ``{commit[:-len('-dirty')]}`` with uncommitted changes"
    else:
        source = f"commit ``{commit}``"
    parasitics = ("parasitics estimated from placement, so every figure is an estimate" if estimate
                  else "parasitics extracted at the slow and fast corners")
    today = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d")
    origin = textwrap.fill(
        f"Generated by ``make reset-report`` on {today} at {source}, from the "
        + ("layouts " if estimate else "routed views ")
        + ", ".join(f"``{view}``" for view in views) + f", with {parasitics}.",
        width=78, break_long_words=False, break_on_hyphens=False)

    def literal(value):
        return f"``{value}``" if value not in ("", "-") else "-"

    header = ["Reset", "Domain", "Pins", "Recovery", "Removal", "Release", "Clock", "Cycle", "Verdict"]
    rows = []
    for group in groups:
        start = literal(group["start"]) if group["kind"] == "timed" else group["start"]
        rows.append([start, literal(group["domain"]), f"{len(group['pins']):,}", show(group["recovery"]),
                     show(group["removal"]), show(group["release"]), literal(group["clock"]),
                     show(group["period"]), group["verdict"]])
    banner = "=" * 74
    title = "Reset Slack Summary"
    text = [
        f".. {banner}",
        f".. {name} -- reset pin groups, generated by make reset-report",
        f".. {banner}",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        origin,
        "",
        "Every asynchronous reset pin of both levels is timed flat. The pins are",
        "grouped in the following table by the reset that reaches them, named by",
        "the start of the worst path at the slow corner, and by the clock domain",
        "that captures them. Recovery is the worst slack at the slow corner and",
        "removal the worst at the fast one. Release runs from the clock edge that",
        "launches the synchronizer's output to the last pin of the group at the",
        "slow corner, and is held against one cycle of that synchronizer's clock.",
        "A dash marks a figure that does not apply, such as the release of a",
        "reset port, or a check that the constraints do not time, such as removal",
        "from a reset port or across clock domains. Every figure is in ns.",
        "",
        rst_table(header, rows),
        "",
        f"The check gives ``{verdict}``.",
        "",
    ]
    with open(path, "w") as summary:
        summary.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--report")
    parser.add_argument("--pins")
    parser.add_argument("--summary")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--views", nargs="+", default=[])
    parser.add_argument("--estimate", type=int, default=0)
    args = parser.parse_args()
    if args.summary and not args.views:
        sys.exit("reset report: a summary needs the views it was made from")

    slow = read_pins(args.slow)
    fast = read_pins(args.fast)
    if set(slow) != set(fast):
        sys.exit("reset report: the two corners list different pins")

    groups = make_groups(slow, fast)
    faults = sum(group["verdict"] != "pass" for group in groups)
    total = len(slow)
    if faults:
        verdict = f"RESET SLACK FAIL: {faults} of {len(groups)} pin groups fail ({total} pins)"
    else:
        verdict = f"RESET SLACK PASS: {len(groups)} pin groups, {total} pins"

    if args.report:
        write_report(args.report, groups)
        with open(args.report) as report:
            print(report.read())
    if args.pins:
        write_pins(args.pins, slow, fast, groups)
    if args.summary:
        write_summary(args.summary, groups, verdict, args.commit, args.views, args.estimate)
        with open(args.summary) as summary:
            print(summary.read())
    print(verdict)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
