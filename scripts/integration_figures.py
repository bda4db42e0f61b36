#!/usr/bin/env python3
# ==========================================================================
# integration_figures.py -- Integration Notes figures from one build folder
# ==========================================================================

import argparse
import collections
import csv
import glob
import hashlib
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

CORNERS      = ("slow", "typ", "fast")
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
VIEWS        = ("u_view0", "u_view1", "u_view2", "u_view3")
SRAM_MODELS  = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
                "RM_IHPSG13_1P_256x64_c2_bm_bist")
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}
EDGE_ORDER   = ("south", "west", "north", "east")

# Port groups of the top and of the partition, as the tables of Sections
# 1.2 and 1.3 list them
TOP_GROUPS = [
    ("south", "cam0", r"cam0_(clk|lval|pix\[\d+\])"),
    ("south", "cam1", r"cam1_(clk|lval|pix\[\d+\])"),
    ("south", "cam2", r"cam2_(clk|lval|pix\[\d+\])"),
    ("south", "cam3", r"cam3_(clk|lval|pix\[\d+\])"),
    ("west",  "encoder", r"enc_(strobe|pos\[\d+\])"),
    ("north", "host and configuration", r"host_rst_n|host_clk|cfg_(valid|ready|data\[\d+\])"),
    ("north", "reset and core clock", r"rst_n|core_clk"),
    ("north", "strip output", r"strip_(clk|valid|ready|data\[\d+\])"),
    ("east",  "scan", r"scan_(clk|mode|en|in\[\d+\]|out\[\d+\])"),
]
VIEW_GROUPS = [
    ("north", "scan", r"scan_(clk|mode|en|in\[\d+\]|out\[\d+\])"),
    ("north", "resets and core clock", r"rst_n|core_rst_n|cam_rst_n|core_clk|core_clk_en|cam_alive"),
    ("north", "configuration", r"cfg_(wr|addr\[\d+\]|wdata\[\d+\])"),
    ("north", "encoder", r"enc_(tick|pos\[\d+\])"),
    ("north", "row", r"row_(go|pos\[\d+\]|ready|skip)"),
    ("north", "seam offset", r"seam_offset\[\d+\]"),
    ("north", "video out", r"vout_(ready|valid|first|pix\[\d+\])"),
    ("south", "camera", r"cam_(clk|lval|pix\[\d+\])"),
]


class FigureError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise FigureError(message)


def read_text(build, relative):
    path = os.path.join(build, relative)
    need(os.path.isfile(path), f"{relative}: missing")
    with open(path, errors="replace") as handle:
        text = handle.read()
    need(text.strip(), f"{relative}: empty")
    return text


def match(pattern, text, source, what):
    found = re.search(pattern, text, re.M)
    need(found, f"{source}: no {what}")
    return found


def ns(value):
    return f"{value:.3f}"


def um(value):
    return f"{value:,.2f}"


def bus_names(names):
    buses = collections.OrderedDict()
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(index)
    parts = []
    for base, indices in buses.items():
        if indices == [None]:
            parts.append(base)
            continue
        indices = sorted(index for index in indices if index is not None)
        if indices == list(range(indices[0], indices[-1] + 1)):
            parts.append(f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]")
        else:
            parts.append(f"{base}[" + ",".join(map(str, indices)) + "]")
    return ", ".join(parts)


# ==========================================================================
# Sources
# ==========================================================================

# --------------------------------------------------------------------------
# Sign-off report of one level and run
# --------------------------------------------------------------------------

def read_report(build, level, run):
    source = f"signoff/{level}.{run}/report.json"
    try:
        report = json.loads(read_text(build, source))
    except json.JSONDecodeError as error:
        raise FigureError(f"{source}: not JSON ({error})")
    for key in ("verdict", "figures", "checks", "inputs"):
        need(key in report, f"{source}: no section '{key}'")
    report["source"] = source
    return report


def figure(report, key):
    need(key in report["figures"], f"{report['source']}: no figure '{key}'")
    value = report["figures"][key]
    need(isinstance(value, (int, float)), f"{report['source']}: figure '{key}' is not a number")
    return value


def check(report, name):
    need(name in report["checks"], f"{report['source']}: no check '{name}'")
    return report["checks"][name]


# --------------------------------------------------------------------------
# Sign-off's constraints as read at one corner: budget references
# --------------------------------------------------------------------------

def read_effective_sdc(build, level, mode, corner):
    source = f"signoff/{level}.full/timing/{mode}/{CORNER_NAMES[corner]}/effective.sdc"
    text = read_text(build, source)
    return source, sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)))


# --------------------------------------------------------------------------
# Sign-off's worst path of one check, mode and corner
# --------------------------------------------------------------------------

def read_worst_path(build, level, mode, corner, kind):
    source = f"signoff/{level}.full/timing/{mode}/{CORNER_NAMES[corner]}/{kind}.rpt"
    text = read_text(build, source)
    paths = re.findall(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)",
                       text, re.S | re.M)
    need(paths, f"{source}: no path with a slack")
    start, end, slack = min(paths, key=lambda path: float(path[2]))
    return source, float(slack), start, end


# --------------------------------------------------------------------------
# Static IR drop of one net
# --------------------------------------------------------------------------

def read_ir(build, level, net):
    log = f"signoff/{level}.full/ir/{net}.log"
    supply = float(match(r"^Supply voltage\s*:\s*(\S+) V", read_text(build, log), log, "supply voltage").group(1))
    source = f"signoff/{level}.full/ir/{net}.voltage.csv"
    rows = list(csv.DictReader(read_text(build, source).splitlines()))
    need(rows and "Voltage" in rows[0], f"{source}: no Voltage column")
    try:
        voltages = [float(row["Voltage"]) for row in rows]
    except (TypeError, ValueError):
        raise FigureError(f"{source}: a voltage does not parse")
    if net == "VDD":
        need(supply > 0, f"{log}: supply of {net} is not positive")
        return source, supply - min(voltages)
    return source, max(voltages)


# --------------------------------------------------------------------------
# Restart run of sign-off's bench
# --------------------------------------------------------------------------

def read_restart(build):
    pattern = os.path.join(build, "signoff/odell_bis.full/bench/run.test=restart,*.log")
    paths = sorted(glob.glob(pattern))
    need(len(paths) == 1, f"signoff/odell_bis.full/bench: {len(paths)} restart runs, 1 expected")
    source = os.path.relpath(paths[0], build)
    text = read_text(build, source)
    run = match(r"^RECORD run restart, seed (\d+), (\d+) core cycles", text, source, "run line")
    rows = match(r"^RECORD rows\s+(\d+) received, (\d+) whole, (\d+) compared with the model, (\d+) bit-exact",
                 text, source, "rows line")
    stops = collections.Counter(re.findall(r"^RECORD stop\s+(cam\d_clk|host_clk)\s+\d", text, re.M))
    need(stops, f"{source}: no stop lines")
    return {"source": source, "seed": int(run.group(1)), "cycles": int(run.group(2)),
            "camera_stops": sum(count for clock, count in stops.items() if clock.startswith("cam")),
            "host_stops": stops["host_clk"], "received": int(rows.group(1)), "exact": int(rows.group(4))}


# --------------------------------------------------------------------------
# Clock tree check
# --------------------------------------------------------------------------

def read_clock_tree(build, source, corner):
    text = read_text(build, source)
    need(re.search(rf"^Clock trees at the {corner} corner", text, re.M), f"{source}: not a report of the {corner} corner")
    need(re.search(r"^clock\s+sinks\s+insertion", text, re.M), f"{source}: no table header")
    clocks = {}
    for line in text.splitlines():
        found = re.match(r"^(\S+_clk)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(.+?)\s+(pass|FAIL)$", line)
        if not found:
            continue
        srams = found.group(8)
        if srams != "-":
            need(re.fullmatch(r"\S+ to \S+", srams), f"{source}: SRAM range '{srams}' does not parse")
        clocks[found.group(1)] = {
            "sinks": int(found.group(2)), "insertion": float(found.group(3)), "insertion_limit": float(found.group(4)),
            "earliest": float(found.group(5)), "skew": float(found.group(6)), "skew_limit": float(found.group(7)),
            "srams": srams, "verdict": found.group(9)}
    for clock in ("core_clk", "cam0_clk", "cam1_clk", "cam2_clk", "cam3_clk", "host_clk"):
        need(clock in clocks, f"{source}: no row for {clock}")
    return source, clocks


# --------------------------------------------------------------------------
# Flat timing report of one mode and corner
# --------------------------------------------------------------------------

def read_flat(build, mode, corner):
    source = f"checks/flat_timing/{mode}.{corner}.txt"
    text = read_text(build, source)
    need(re.search(r"^clock\s+setup_wns", text, re.M), f"{source}: no table header")
    clocks = {}
    for found in re.finditer(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\d+)$", text, re.M):
        hold = None if found.group(5) == "-" else float(found.group(5))
        clocks[found.group(1)] = {"setup": float(found.group(2)), "hold": hold}
    need(clocks, f"{source}: no clock rows")

    # Clock gate enables have a table of their own, not worst paths
    gates = []
    if "gate_enable" in clocks:
        del clocks["gate_enable"]
        table = match(r"^Clock gate enables: (\d+) gates, worst setup and hold \(ns\)\n((?:\s+-?[\d.]+\s+\S+\s+\S+\n?)+)",
                      text, source, "clock gate enable table")
        for line in table.group(2).splitlines():
            setup, hold, gate = line.split()
            gates.append((float(setup), None if hold == "-" else float(hold), gate))
        need(len(gates) == int(table.group(1)), f"{source}: {len(gates)} gate rows for {table.group(1)} gates")
    worst = {}
    for found in re.finditer(r"^Worst (setup|hold) paths to (\S+)\n\s+(-?[\d.]+)\s+(\S+) -> (\S+)$", text, re.M):
        worst[(found.group(1), found.group(2))] = (float(found.group(3)), found.group(4), found.group(5))
    for clock, row in clocks.items():
        need(("setup", clock) in worst, f"{source}: no worst setup path to {clock}")
        if row["hold"] is not None:
            need(("hold", clock) in worst, f"{source}: no worst hold path to {clock}")
    return source, clocks, worst, gates


def read_hold_classes(build, corner):
    source = f"checks/flat_timing/shift.{corner}.hold_classes.txt"
    text = read_text(build, source)
    classes = {}
    for found in re.finditer(r"^(\S.*?)\s+(\d+)\s+(-?[\d.]+)\s+(\S+)$", text, re.M):
        classes[found.group(1)] = (int(found.group(2)), float(found.group(3)), found.group(4))
    need(classes, f"{source}: no class rows")
    need(re.search(r"^Unclassified\s+0\s", text, re.M), f"{source}: unclassified endpoints, or no Unclassified row")
    return source, classes


# --------------------------------------------------------------------------
# Reset slack report
# --------------------------------------------------------------------------

def read_reset_report(build):
    source = "checks/reset_slack/reset_slack.rpt"
    text = read_text(build, source)
    header = match(r"^start\s+domain\s+clock\s+pins\s+check\s+recovery\s+removal\s+release\s+period\s+verdict$",
                   text, source, "table header")
    body = text[header.end():].split("\n\n")[0]
    row_pattern = re.compile(r"^(.+?)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(pass|FAIL)$")

    def number(text):
        return None if text == "-" else float(text)

    groups = []
    for line in body.strip().splitlines():
        found = row_pattern.match(line)
        need(found, f"{source}: row does not parse: {line.strip()}")
        groups.append({"start": found.group(1), "domain": found.group(2), "clock": found.group(3),
                       "pins": int(found.group(4)), "recovery": number(found.group(6)),
                       "removal": number(found.group(7)), "release": number(found.group(8)),
                       "period": number(found.group(9)), "verdict": found.group(10)})
    need(groups, f"{source}: no pin groups")
    worst_pins = {}
    for found in re.finditer(r"^(\S+) \((\S+)\)\n((?:  \S+ .*\n?)+)", text[header.end():], re.M):
        pins = {}
        for line in found.group(3).splitlines():
            parts = line.split()
            if len(parts) == 3:
                pins[parts[0]] = (float(parts[1]), parts[2])
        worst_pins[(found.group(1), found.group(2))] = pins
    need(worst_pins, f"{source}: no worst pins")
    return source, groups, worst_pins


# --------------------------------------------------------------------------
# Scan shift check of one level, and the top's traced chains
# --------------------------------------------------------------------------

def read_scan_run(build, level):
    source = f"checks/scan_shift/{level}/run.log"
    text = read_text(build, source)
    need(re.search(r"^SCAN SHIFT PASS", text, re.M), f"{source}: no SCAN SHIFT PASS")
    chains = {}
    for found in re.finditer(r"^chain (\d+) (\S+) -> (\S+): (\d+) flops, (\d+) lockup latches$", text, re.M):
        chains[int(found.group(1))] = {"in": found.group(2), "out": found.group(3),
                                       "flops": int(found.group(4)), "lockups": int(found.group(5))}
    need(chains, f"{source}: no chain lines")
    total = match(r"^(\d+) scan flops on (\d+) chains, (\d+) shift cycles, longest (\d+) "
                  r"\(\+([\d.]+)% over the mean of ([\d.]+)\)$", text, source, "chain summary")
    spares = match(r"^(\d+) spare flops .* on no chain$", text, source, "spare flop line")
    need(int(total.group(2)) == len(chains), f"{source}: {len(chains)} chain lines for {total.group(2)} chains")
    wrong = re.findall(r"^chain \d+: .* (\d+) of \d+ bits wrong", text, re.M)
    need(len(wrong) == len(chains), f"{source}: {len(wrong)} shift results for {len(chains)} chains")
    need(all(count == "0" for count in wrong), f"{source}: a chain shifted a wrong bit")
    return {"source": source, "chains": chains, "flops": int(total.group(1)), "longest": int(total.group(4)),
            "over_mean": float(total.group(5)), "mean": float(total.group(6)), "spares": int(spares.group(1))}


def read_scan_chains(build):
    source = "checks/scan_shift/odell_bis/chains.txt"
    text = read_text(build, source)
    chains = {}
    current = None
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        found = re.match(r"^chain (\d+) (\S+) -> (\S+): (\d+) flops, (\d+) lockup latches", line)
        if found:
            current = chains.setdefault(int(found.group(1)), {"partition": 0, "top": 0, "lockups": 0,
                                                               "stated": int(found.group(4))})
            continue
        found = re.match(r"^\s*(\d+) (lockup )?(\S+)$", line)
        need(found and current is not None, f"{source}: line does not parse: {line.strip()}")
        if found.group(2):
            current["lockups"] += 1
        elif re.match(r"u_view\d/", found.group(3)):
            current["partition"] += 1
        else:
            current["top"] += 1
    need(chains, f"{source}: no chains")
    for number, chain in chains.items():
        need(chain["partition"] + chain["top"] == chain["stated"],
             f"{source}: chain {number} lists {chain['partition'] + chain['top']} flops, states {chain['stated']}")
    return source, chains


# --------------------------------------------------------------------------
# scan_en in shift, each level at each corner
# --------------------------------------------------------------------------

def read_scan_enable(build, level, corner):
    source = f"checks/scan_enable/runs/{level}.{corner}.log"
    text = read_text(build, source)
    need(re.search(r"^SCAN ENABLE PASS", text, re.M), f"{source}: no SCAN ENABLE PASS")
    tree = match(r"^tree\s+(\d+) buffers and inverters, sinks by depth \{(\d+) (\d+)\}, at most (\d+) loads a net",
                 text, source, "tree line")
    pins = match(r"^sce pins\s+(\d+) of scan flops, (\d+) of clock gates, (\d+) not reached", text, source,
                 "sce pins line")
    need(pins.group(3) == "0", f"{source}: {pins.group(3)} SCE pins not reached")
    worst = {}
    for kind in ("setup", "hold"):
        found = match(rf"^{kind}\s+worst ([+-][\d.]+) ns over (\d+) pins, (\d+) negative, at (\S+)$", text, source,
                      f"{kind} line")
        worst[kind] = (float(found.group(1)), int(found.group(2)), found.group(4))
    return {"source": source, "buffers": int(tree.group(1)), "depth": int(tree.group(2)),
            "sinks": int(tree.group(3)), "fanout": int(tree.group(4)), "flops": int(pins.group(1)),
            "gates": int(pins.group(2)), "worst": worst}


# --------------------------------------------------------------------------
# Spare cells of one level
# --------------------------------------------------------------------------

def read_spares(build, level):
    source = f"checks/spares/{level}.log"
    text = read_text(build, source)
    need(re.search(rf"^SPARES PASS {level}$", text, re.M), f"{source}: no SPARES PASS")
    head = match(rf"^{level}: (\d+) islands, (\d+) spare cells, (\d+) used$", text, source, "island line")
    flops = match(r"^\s+flop\s+\S+\s+(\d+)\s", text, source, "flop row")
    tie = match(r"^\s+largest tie fanout (\d+) ", text, source, "tie fanout line")
    area = match(r"^\s+area .*: ([\d.]+)% \(target", text, source, "area line")
    distance = match(r"^\s+largest distance ([\d.]+) um", text, source, "distance line")
    return {"source": source, "islands": int(head.group(1)), "cells": int(head.group(2)), "used": int(head.group(3)),
            "flops": int(flops.group(1)), "tie": int(tie.group(1)), "area": float(area.group(1)),
            "distance": float(distance.group(1))}


# --------------------------------------------------------------------------
# Top floorplan check
# --------------------------------------------------------------------------

def read_views(build):
    source = "checks/views.log"
    text = read_text(build, source)
    need(re.search(r"^VIEWS PASS$", text, re.M), f"{source}: no VIEWS PASS")
    found = match(r"^views: (.+), (\d+) pin shapes, (\d+) partitions, against (\S+)$", text, source, "summary line")
    return source, f"equal, {found.group(2)} pin shapes and {found.group(3)} partition places against {found.group(4)}"


def read_floorplan_top(build):
    source = "checks/floorplan_top/floorplan_top.txt"
    text = read_text(build, source)
    channels = re.findall(r"^PASS top:channel:(\S+):(\S+): ([\d.]+) um, at most ([\d.]+) um$", text, re.M)
    need(len(channels) == len(VIEWS) - 1, f"{source}: {len(channels)} channels, {len(VIEWS) - 1} expected")
    row = match(r"^PASS top:partition_row: partitions at y = \[([\d., ]+)\] um$", text, source, "partition row")
    need(not re.search(r"^FAIL", text, re.M), f"{source}: a FAIL line")
    return source, [(left, right, float(width), float(limit)) for left, right, width, limit in channels], row.group(1)


# --------------------------------------------------------------------------
# Arcs of the partition's timing views
# --------------------------------------------------------------------------

def read_view_arcs(build):
    source = "checks/view_arcs.log"
    text = read_text(build, source)
    need(re.search(r"^VIEW ARCS PASS$", text, re.M), f"{source}: no VIEW ARCS PASS")
    need(not re.search(r"^FAIL", text, re.M), f"{source}: a FAIL line")
    views = {}
    for found in re.finditer(r"^\S*bis_view_(slow|typ|fast)\.lib: (\d+) pins, (\d+) arc kinds$", text, re.M):
        views[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    for corner in CORNERS:
        need(corner in views, f"{source}: no line for the {corner} view")
    items = []
    for line in text.splitlines():
        if not line.startswith("pass "):
            continue
        found = re.match(r"^pass  (\S+) (\w+) from (\w+): (\d+) of (\d+) pins$", line) \
            or re.match(r"^pass  (\w+) (clock tree paths)$", line)
        need(found, f"{source}: line does not parse: {line}")
        if found.lastindex == 2:
            items.append((found.group(1), found.group(2), None, None, None))
        else:
            need(found.group(4) == found.group(5), f"{source}: {line}")
            items.append((found.group(1), found.group(2), found.group(3), int(found.group(4)), None))
    need(items, f"{source}: no pass line")
    need(len(items) % len(CORNERS) == 0, f"{source}: {len(items)} pass lines, not the same for each view")
    return source, views, items[:len(items) // len(CORNERS)], len(items)


# --------------------------------------------------------------------------
# KLayout report database: rules and markers by rule
# --------------------------------------------------------------------------

def read_lyrdb(build, relative):
    path = os.path.join(build, relative)
    need(os.path.isfile(path), f"{relative}: missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise FigureError(f"{relative}: not a report database ({error})")
    categories = root.find("categories")
    items = root.find("items")
    need(categories is not None and items is not None, f"{relative}: no categories or items section")
    rules = {category.findtext("name"): (category.findtext("description") or "").strip()
             for category in categories.findall("category")}
    markers = collections.Counter()
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        need(name in rules, f"{relative}: a marker of rule '{name}', which the database does not list")
        markers[name] += 1
    return rules, markers


# --------------------------------------------------------------------------
# Sign-off DRC of the top: rules, markers and run time of each deck
# --------------------------------------------------------------------------

def read_drc(build, report):
    drc = check(report, "drc")
    need(isinstance(drc.get("seconds"), (int, float)), f"{report['source']}: drc has no run time")
    deck = [item for item in drc.get("items", []) if item.get("name") == "deck"]
    need(len(deck) == 1, f"{report['source']}: drc has {len(deck)} deck items, 1 expected")
    found = re.match(r"ran (\d+) KLayout rules", deck[0].get("text", ""))
    need(found, f"{report['source']}: drc deck item does not parse: {deck[0].get('text', '')[:60]}")
    rules_run = int(found.group(1))
    folder = os.path.join(os.path.dirname(report["source"]), "drc")
    logs = sorted(glob.glob(os.path.join(build, folder, "*.log")))
    need(logs, f"{folder}: no deck log")
    decks = []
    for log in logs:
        name = os.path.basename(log)[:-4]
        source = f"{folder}/{name}.log"
        timing = match(r"KLayout DRC run for (.+) completed in ([\d.]+) seconds", read_text(build, source),
                       source, "completion line")
        rules, markers = read_lyrdb(build, f"{folder}/{name}.lyrdb")
        decks.append({"name": name, "source": f"{folder}/{name}.lyrdb", "what": timing.group(1),
                      "seconds": float(timing.group(2)), "rules": len(rules), "markers": markers})
    counted = sum(deck["rules"] for deck in decks)
    need(counted == rules_run, f"{folder}: the report databases list {counted} rules, the report ran {rules_run}")
    violations = figure_of_check(report, drc, "drc_violations")
    markers = sum(sum(deck["markers"].values()) for deck in decks)
    need(markers == violations, f"{folder}: {markers} markers in the databases, {violations} violations in the report")
    return {"status": drc.get("status"), "seconds": drc["seconds"], "rules": rules_run, "violations": violations,
            "notes": drc.get("notes", []), "decks": decks}


def figure_of_check(report, entry, key):
    value = entry.get("figures", {}).get(key, {})
    value = value.get("value") if isinstance(value, dict) else value
    need(isinstance(value, (int, float)), f"{report['source']}: no figure '{key}' in its check")
    return value


# --------------------------------------------------------------------------
# Kit decks of make top-decks on the top's GDS
# --------------------------------------------------------------------------

def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_decks(decks, gds_digest):
    need(os.path.isdir(decks), f"{decks}: no make top-decks output")
    source = "gds.sha256"
    found = match(r"^([0-9a-f]{64})  (\S+)$", read_text("", f"{decks}/{source}"), f"{decks}/{source}", "checksum line")
    need(found.group(1) == gds_digest,
         f"{decks}/{source}: the decks ran on {found.group(2)}, which is not the build's top GDS")
    results = {}
    for name in ("antenna_strict", "density"):
        log = read_text("", f"{decks}/{name}.log")
        time = re.findall(r"^real\s+(\d+)m([\d.]+)s$", log, re.M)
        need(len(time) == 1, f"{decks}/{name}.log: no run time")
        need(not re.search(r"^(ERROR|Error)", log, re.M), f"{decks}/{name}.log: an error")
        rules, markers = read_lyrdb("", f"{decks}/{name}.lyrdb")
        results[name] = {"source": f"{decks}/{name}.lyrdb", "seconds": int(time[0][0]) * 60 + float(time[0][1]),
                         "rules": rules, "markers": markers}
    need(os.path.isfile(os.path.join(decks, "antenna_strict.drc")), f"{decks}: no stricter antenna deck")
    return results


# --------------------------------------------------------------------------
# Clock trees at the fast corner and the forwarded strip_clk
# --------------------------------------------------------------------------

def read_clock_runs(clocks, netlist_digests):
    need(os.path.isdir(clocks), f"{clocks}: no make integration-clocks output")
    listed = {}
    for line in read_text("", f"{clocks}/netlists.sha256").splitlines():
        found = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
        need(found, f"{clocks}/netlists.sha256: line does not parse: {line[:60]}")
        listed[found.group(1)] = found.group(2)
    need(set(listed) == set(netlist_digests),
         f"{clocks}/netlists.sha256: the runs read {', '.join(sorted(listed.values()))}, not the build's netlists")
    for run, verdict in (("clock_tree.fast", "CLOCK TREE PASS"), ("strip_clock.slow", "STRIP CLOCK PASS"),
                         ("strip_clock.fast", "STRIP CLOCK PASS")):
        need(read_text("", f"{clocks}/{run}.status").strip() == "0", f"{clocks}/{run}.status: not 0")
        log = read_text("", f"{clocks}/{run}.log")
        need(re.search(rf"^{verdict}", log, re.M), f"{clocks}/{run}.log: no {verdict}")
        need(re.search(r"^Load: every driven net has parasitics$", log, re.M),
             f"{clocks}/{run}.log: not read with extracted parasitics")
    tree_source, tree = read_clock_tree("", f"{clocks}/clock_tree.fast.txt", "fast")
    strip = {}
    for corner in ("slow", "fast"):
        source = f"strip_clock.{corner}.txt"
        text = read_text("", f"{clocks}/{source}")
        need(re.search(rf"^strip_clk from the host_clk port at the {corner} corner", text, re.M),
             f"{clocks}/{source}: not a report of the {corner} corner")
        rows = {found.group(1): (float(found.group(2)), int(found.group(3)), found.group(4))
                for found in re.finditer(r"^(early|late)\s+(-?[\d.]+)\s+(\d+)\s+(.+)$", text, re.M)}
        need(set(rows) == {"early", "late"}, f"{clocks}/{source}: no early and late rows")
        strip[corner] = rows
    return tree_source, tree, {corner: f"{clocks}/strip_clock.{corner}.txt" for corner in strip}, strip


# --------------------------------------------------------------------------
# Failures of a read-back session
# --------------------------------------------------------------------------

def read_session_failures(build, level, mode, corner):
    source = f"handoff/read_back/{level}_{mode}_{corner}.log"
    text = read_text(build, source)
    failures = re.findall(r"^FAIL (\w+): (\S+)", text, re.M)
    need(failures, f"{source}: the session failed, and no FAIL line says why")
    causes = collections.OrderedDict()
    for cause, name in failures:
        unit = name.split(".")[0].split("/")[0]
        causes.setdefault(cause, collections.Counter())[unit] += 1
    return source, causes, frozenset(failures)



# --------------------------------------------------------------------------
# Clock arrivals that the partition's view run writes
# --------------------------------------------------------------------------

def read_insertion(build, corner):
    source = f"bis_view/abstract/bis_view_{corner}_insertion.tcl"
    text = read_text(build, source)
    sets = {}
    for found in re.finditer(r"^set view_insertion\(([\w,]+)\) \{(\d+) (\S+) (\S+) (\S+)\}$", text, re.M):
        sets[found.group(1)] = (int(found.group(2)), float(found.group(3)), float(found.group(4)),
                                float(found.group(5)))
    for key in ("core_clk", "scan_clk,core_clk", "cam_clk", "scan_clk,cam_clk", "scan_clk"):
        need(key in sets, f"{source}: no arrival of {key}")
    return source, sets


# --------------------------------------------------------------------------
# Routed top: the flow's own, or a metal-only ECO of an earlier one
# --------------------------------------------------------------------------

# The ECO reruns no global routing, so the scan clock aim comes from the
# log of its start, which the first step's stamp names.
def top_layout(build):
    if not os.path.isdir(os.path.join(build, "odell_bis/eco")):
        return "odell_bis/final", "odell_bis/logs/5_1_grt.log"
    source = "odell_bis/eco/eco_1_start.md5"
    start = match(r"^[0-9a-f]{32}  build/(\S+)/6_1_final\.odb$", read_text(build, source), source, "start database")
    return "odell_bis/eco/final", f"{start.group(1)}/logs/5_1_grt.log"


# --------------------------------------------------------------------------
# Aim of each partition's scan clock pin, from the top's global routing log
# --------------------------------------------------------------------------

def read_scan_clock_aim(build, source):
    text = read_text(build, source)
    aims = {}
    for found in re.finditer(r"^Clock: (u_view\d) registers at ([\d.]+) ns in shift \(pin ([\d.]+) \+ insertion "
                             r"([\d.]+)\), top registers at ([\d.]+) ns, difference ([+-][\d.]+) ns$", text, re.M):
        aims[found.group(1)] = tuple(float(found.group(index)) for index in range(2, 7))
    for view in VIEWS:
        need(view in aims, f"{source}: no scan clock aim of {view}")
    return source, aims


# --------------------------------------------------------------------------
# Routed DEF: die, rows, placed blocks, signal pins, supply stripes
# --------------------------------------------------------------------------

def def_section(text, name, source):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    need(found, f"{source}: no {name} section")
    return found.group(1)


def read_def(build, relative, instances):
    text = read_text(build, relative)
    scale = float(match(r"^UNITS DISTANCE MICRONS (\d+) ;", text, relative, "UNITS line").group(1))
    die = match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, relative, "DIEAREA line")
    die = (int(die.group(1)) / scale, int(die.group(2)) / scale)
    rows = [int(y) / scale for y in re.findall(r"^ROW \S+ \S+ \d+ (\d+) ", text, re.M)]
    need(rows, f"{relative}: no ROW line")

    placed = {}
    wanted = set(instances)
    for entry in def_section(text, "COMPONENTS", relative).split(";"):
        found = re.match(r"\s*- (\S+) (\S+)\s", entry)
        if not found or found.group(1) not in wanted:
            continue
        where = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        need(where and where.group(3) in ORIENTATIONS, f"{relative}: place of {found.group(1)} does not parse")
        placed[found.group(1)] = (found.group(2), int(where.group(1)) / scale, int(where.group(2)) / scale,
                                  ORIENTATIONS[where.group(3)])
    for name in instances:
        need(name in placed, f"{relative}: no component {name}")

    pins = {}
    for entry in def_section(text, "PINS", relative).split(";\n"):
        found = re.match(r"\s*- (\S+) \+ NET \S+ .*\+ USE (\w+)", entry)
        if not found:
            need(not entry.strip(), f"{relative}: pin entry does not parse: {entry.strip()[:60]}")
            continue
        if found.group(2) != "SIGNAL":
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        where = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        need(len(layers) == 1 and len(where) == 1, f"{relative}: pin {found.group(1)} is not one shape placed N")
        layer, x1, y1, x2, y2 = layers[0]
        x, y = (int(value) / scale for value in where[0])
        rect = (x + int(x1) / scale, y + int(y1) / scale, x + int(x2) / scale, y + int(y2) / scale)
        pins[found.group(1)] = (layer, rect)
    need(pins, f"{relative}: no signal pins")

    stripes = collections.defaultdict(list)
    net = None
    for line in def_section(text, "SPECIALNETS", relative).splitlines():
        found = re.match(r"\s*- (\S+)", line)
        if found:
            net = found.group(1)
            continue
        found = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
        if not found or found.group(2) == "0":
            continue
        x1, y1, x2, y2 = found.group(4, 5, 6, 7)
        x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
        x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
        direction = "horizontal" if y1 == y2 else "vertical"
        centre, extent = (y1, (x1, x2)) if direction == "horizontal" else (x1, (y1, y2))
        stripes[(found.group(1), net, found.group(3), direction)].append(
            (int(found.group(2)) / scale, round(centre, 3), extent))
    need(stripes, f"{relative}: no supply stripes")
    return {"source": relative, "die": die, "row_y": min(rows), "placed": placed, "pins": pins, "stripes": stripes}


# --------------------------------------------------------------------------
# LEF abstract: size, pins, blocked layers
# --------------------------------------------------------------------------

def read_lef(build, relative):
    text = read_text(build, relative)
    size = match(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, relative, "SIZE line")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = re.search(r"USE (\w+) ;", found.group(2))
        need(use, f"{relative}: pin {found.group(1)} has no USE")
        shapes = []
        layer = None
        for line in found.group(2).splitlines():
            layer_line = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_line:
                layer = layer_line.group(1)
            rect = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if rect:
                need(layer, f"{relative}: pin {found.group(1)} has a shape before its layer")
                shapes.append((layer, tuple(float(value) for value in rect.groups())))
        need(shapes, f"{relative}: pin {found.group(1)} has no shape")
        pins[found.group(1)] = (use.group(1), shapes)
    need(pins, f"{relative}: no PIN")
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    need(obstruction, f"{relative}: no OBS section")
    blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1))
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    rects = [tuple(float(value) for value in rect.split())
             for rect in re.findall(r"RECT\s+([^;]+);", obstruction.group(1))]
    whole = len(rects) == len(blocked) and all(rect == outline for rect in rects)
    return {"source": relative, "size": outline[2:], "pins": pins, "blocked": blocked, "whole": whole}


# --------------------------------------------------------------------------
# Stand-alone constraints of the hand-off sets
# --------------------------------------------------------------------------

def read_handoff_sdc(build, level, mode):
    source = f"handoff/{level}/{level}_{mode}.sdc"
    text = read_text(build, source).replace("\\\n", " ")
    budgets = collections.defaultdict(dict)
    references = set()
    bounds = []
    held = collections.defaultdict(list)
    for line in text.splitlines():
        command = line.split(" ", 1)[0]
        if command in ("set_input_delay", "set_output_delay"):
            found = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                             r"(?: -reference_pin \[get_pins \{([^}]+)\}\])? \[get_ports \{([^}]+)\}\]$", line)
            need(found, f"{source}: line does not parse: {line[:80]}")
            direction, value, clock, bound, reference, port = found.groups()
            if reference:
                references.add(reference)
            key = (direction, clock, "mean arrival" if reference else "clock edge at its pin")
            budgets[key].setdefault(port, {})[bound] = float(value)
        elif command == "set_max_delay":
            found = re.match(r"set_max_delay(?: -ignore_clock_latency)?\s+-(from|to) (.*) ([\d.]+)$", line)
            need(found, f"{source}: line does not parse: {line[:80]}")
            ports = re.findall(r"get_ports \{([^}]+)\}", found.group(2))
            if ports:
                bounds.append((found.group(1), float(found.group(3)), ports))
        elif command == "set_case_analysis":
            found = re.match(r"set_case_analysis ([01]) \[get_(?:ports|pins) \{([^}]+)\}\]$", line)
            need(found, f"{source}: line does not parse: {line[:80]}")
            held[found.group(1)].append(found.group(2))
    need(re.search(r"^create_clock ", text, re.M), f"{source}: no clock")
    for key, ports in budgets.items():
        for port, values in ports.items():
            need(set(values) == {"min", "max"}, f"{source}: {port} lacks a min or max budget")
    return source, budgets, sorted(references), bounds, held


# --------------------------------------------------------------------------
# Hand-off manifest and set
# --------------------------------------------------------------------------

def read_manifest(build, level):
    source = f"handoff/{level}/manifest.tsv"
    rows = {}
    for line in read_text(build, source).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        need(len(fields) == 7 and re.fullmatch(r"[0-9a-f]{64}", fields[6]), f"{source}: row does not parse: {line[:60]}")
        rows[fields[0]] = {"from": fields[2], "commit": fields[3], "tree": fields[4], "sha256": fields[6]}
    need(rows, f"{source}: no rows")
    size = os.path.getsize(os.path.join(build, source))
    for name in rows:
        path = os.path.join(build, "handoff", level, name)
        need(os.path.isfile(path), f"handoff/{level}/{name}: listed in the manifest, missing")
        size += os.path.getsize(path)
    return source, rows, size


# --------------------------------------------------------------------------
# Read-back of the hand-off sets
# --------------------------------------------------------------------------

def read_read_back(build):
    source = "handoff/read_back/summary.txt"
    text = read_text(build, source)
    need(re.search(r"^level\s+mode\s+corner\s+setup_ns\s+hold_ns\s+result$", text, re.M), f"{source}: no header")
    sessions = {}
    for found in re.finditer(r"^(\w+)\s+(func|shift)\s+(slow|typ|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\w+)$", text, re.M):
        sessions[found.group(1, 2, 3)] = (float(found.group(4)), float(found.group(5)), found.group(6))
    views = dict(re.findall(r"^(\w+)\s+views\s+all\s+-\s+-\s+(\w+)$", text, re.M))
    for level in ("bis_view", "odell_bis"):
        for mode in ("func", "shift"):
            for corner in CORNERS:
                need((level, mode, corner) in sessions, f"{source}: no session {level} {mode} {corner}")
        need(level in views, f"{source}: no views session of {level}")
    return source, sessions, views


def read_views_log(build, level):
    source = f"handoff/read_back/{level}_views.log"
    text = read_text(build, source)
    need(re.search(r"^HANDOFF VIEWS PASS$", text, re.M), f"{source}: no HANDOFF VIEWS PASS")
    arcs = {}
    for corner in CORNERS:
        line = match(rf"^{level}_{corner}\s+(.+)$", text, source, f"{corner} line").group(1)
        counts = re.findall(r"(\S+_clk) setup (\d+) out (\d+)", line)
        need(counts, f"{source}: {corner} line does not parse")
        arcs[corner] = {clock: (int(setup), int(out)) for clock, setup, out in counts}
    pins = int(match(r"^LEF signal pins (\d+)$", text, source, "LEF pin count").group(1))
    return source, arcs, pins


# ==========================================================================
# Output, in the order of the notes
# ==========================================================================

TITLES = {0: "Introduction", 1: "1. Outlines and Pins", 2: "2. Clocks", 3: "3. Port Budgets", 4: "4. Resets",
          5: "5. Clock Stop and Restart", 6: "6. Power Grid", 7: "7. Memories", 8: "8. Scan", 9: "9. Power",
          10: "10. Limits of the Views", 11: "11. Rebuilding the Views", 12: "12. Hand-off Views"}


# Lines are held until every source has been read, so that a failing source
# prints nothing but its failure, and are then sorted by section.
class Printer:
    def __init__(self):
        self.header = []
        self.lines = []

    def line(self, section, label, value, source):
        self.lines.append((tuple(int(part) for part in section.split(".")), section, label, value, source))

    def print(self):
        for text in self.header:
            print(text)
        chapter = None
        for key, section, label, value, source in sorted(self.lines, key=lambda line: line[0]):
            if key[0] != chapter:
                chapter = key[0]
                print()
                print(TITLES[chapter])
                print("-" * len(TITLES[chapter]))
            print(f"{section:<5} {label:<58} {value:<34} {source}")


def edge_of(rect, die):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if y <= 1.0:
        return "south", x
    if y >= die[1] - 1.0:
        return "north", x
    if x <= 1.0:
        return "west", y
    if x >= die[0] - 1.0:
        return "east", y
    raise FigureError(f"pin at ({x:.2f}, {y:.2f}) lies on no edge")


def pin_table(out, section, pins, die, groups, source):
    edges = {}
    for name, (layer, rect) in pins.items():
        edges[name] = edge_of(rect, die) + (layer,)
    counts = collections.Counter((edge, layer) for edge, _, layer in edges.values())
    layers = sorted({layer for _, layer in counts})
    for edge in EDGE_ORDER:
        row = [counts[(edge, layer)] for layer in layers]
        if sum(row):
            out.line(section, f"pins by edge / {edge} ({', '.join(layers)})",
                     " ".join(map(str, row)) + f", total {sum(row)}", source)
    out.line(section, "pins by edge / all", f"{len(pins)}", source)

    claimed = set()
    for edge, label, pattern in groups:
        members = [name for name in pins if re.fullmatch(pattern, name)]
        need(members, f"{source}: no pin of group {label}")
        wrong = [name for name in members if edges[name][0] != edge]
        need(not wrong, f"{source}: pins of group {label} off the {edge} edge: {', '.join(wrong[:4])}")
        claimed.update(members)
        places = sorted(edges[name][1] for name in members)
        axis = "x" if edge in ("north", "south") else "y"
        out.line(section, f"port groups / {edge} {label}",
                 f"{len(members)} pins, {axis} {um(places[0])} to {um(places[-1])}", source)
    unclaimed = sorted(set(pins) - claimed)
    need(not unclaimed, f"{source}: pins in no group: {', '.join(unclaimed[:4])}")
    return edges


def pin_geometry(pins, edges):
    widths = set()
    depths = set()
    steps = collections.Counter()
    for rect in (rect for _, rect in pins.values()):
        across, along = rect[2] - rect[0], rect[3] - rect[1]
        widths.add(round(min(across, along), 3))
        depths.add(round(max(across, along), 3))
    by_edge = collections.defaultdict(list)
    for name, (edge, place, _) in edges.items():
        by_edge[edge].append(place)
    for places in by_edge.values():
        places.sort()
        steps.update(round(b - a, 3) for a, b in zip(places, places[1:]))
    return widths, depths, steps.most_common(1)[0][0]


def grid_rows(stripes):
    rows = []
    for (layer, net, shape, direction), items in sorted(stripes.items()):
        if shape not in ("STRIPE", "FOLLOWPIN"):
            continue
        widths = sorted({width for width, _, _ in items})
        by_extent = collections.defaultdict(set)
        for _, centre, extent in items:
            by_extent[extent].add(centre)
        steps = collections.Counter()
        for centres in by_extent.values():
            centres = sorted(centres)
            steps.update(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        pitch = steps.most_common(1)[0][0] if steps else None
        rows.append((layer, net, shape, direction, widths, pitch, len(items)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the figures that the Integration Notes quote, by section.")
    parser.add_argument("build", help="build folder, such as build/ or a release's cached build")
    parser.add_argument("--decks", help="output of make top-decks on the build's top GDS (BUILD/checks/decks)")
    parser.add_argument("--clocks", help="output of make integration-clocks on the build's views "
                                         "(BUILD/checks/integration_clocks)")
    args = parser.parse_args()
    build = args.build
    need(os.path.isdir(build), f"{build}: not a folder")
    decks_dir = args.decks or os.path.join(build, "checks/decks")
    clocks_dir = args.clocks or os.path.join(build, "checks/integration_clocks")

    # Sources
    reports = {(level, run): read_report(build, level, run)
               for level in ("odell_bis", "bis_view") for run in ("full", "release")}
    top_report, view_report = reports[("odell_bis", "full")], reports[("bis_view", "full")]
    tree_source, tree = read_clock_tree(build, "checks/clock_tree/clock_tree.txt", "slow")
    flat = {(mode, corner): read_flat(build, mode, corner) for mode in ("func", "shift") for corner in ("slow", "fast")}
    classes = {"fast": read_hold_classes(build, "fast")}
    reset_source, reset_groups, reset_worst = read_reset_report(build)
    scan = {level: read_scan_run(build, level) for level in ("bis_view", "odell_bis")}
    chains_source, chains = read_scan_chains(build)
    floorplan_source, channels, partition_row = read_floorplan_top(build)
    views_source, views_result = read_views(build)
    arcs_source, arc_views, arc_items, arcs_passed = read_view_arcs(build)
    insertion = {corner: read_insertion(build, corner) for corner in CORNERS}
    top_final, grt_log = top_layout(build)
    aim_source, aims = read_scan_clock_aim(build, grt_log)
    top_srams = ["u_strip_store.u_strip0.u_macro", "u_strip_store.u_strip1.u_macro", "u_out_fifo.u_ram.u_macro",
                 "u_strip_store.u_strip2.u_macro", "u_strip_store.u_strip3.u_macro"]
    view_srams = ["u_line_even.u_macro", "u_line_odd.u_macro"]
    top_def = read_def(build, f"{top_final}/odell_bis.def", list(VIEWS) + top_srams)
    view_def = read_def(build, "bis_view/final/bis_view.def", view_srams)
    view_lef = read_lef(build, "bis_view/abstract/bis_view.lef")
    top_lef = read_lef(build, "handoff/odell_bis/odell_bis.lef")
    sdcs = {(level, mode): read_handoff_sdc(build, level, mode)
            for level in ("odell_bis", "bis_view") for mode in ("func", "shift")}
    effective = {(level, mode, corner): read_effective_sdc(build, level, mode, corner)
                 for level in ("odell_bis", "bis_view") for mode in ("func", "shift") for corner in CORNERS}
    signoff_paths = {(mode, kind, corner): read_worst_path(build, "odell_bis", mode, corner, kind)
                     for mode in ("func", "shift") for kind, corner in (("setup", "slow"), ("hold", "fast"))}
    ir = {(level, net): read_ir(build, level, net) for level in ("bis_view", "odell_bis") for net in ("VDD", "VSS")}
    restart = read_restart(build)
    manifests = {level: read_manifest(build, level) for level in ("bis_view", "odell_bis")}
    read_back_source, sessions, view_sessions = read_read_back(build)
    views_logs = {level: read_views_log(build, level) for level in ("bis_view", "odell_bis")}
    scan_enable = {(level, corner): read_scan_enable(build, level, corner)
                   for level in ("bis_view", "odell_bis") for corner in ("slow", "fast")}
    spares = {level: read_spares(build, level) for level in ("bis_view", "odell_bis")}
    failures = {key: read_session_failures(build, *key) for key, (_, _, result) in sessions.items() if result != "pass"}
    drc = {run: read_drc(build, reports[("odell_bis", run)]) for run in ("full", "release")}
    top_gds = f"{top_final}/odell_bis.gds"
    need(os.path.isfile(os.path.join(build, top_gds)), f"{top_gds}: missing")
    gds_digest = sha256_of(os.path.join(build, top_gds))
    decks = read_decks(decks_dir, gds_digest)
    netlists = [f"{top_final}/odell_bis.v", "bis_view/final/bis_view.v"]
    for netlist in netlists:
        need(os.path.isfile(os.path.join(build, netlist)), f"{netlist}: missing")
    fast_tree_source, fast_tree, strip_sources, strip = read_clock_runs(
        clocks_dir, [sha256_of(os.path.join(build, netlist)) for netlist in netlists])

    out = Printer()
    commits = {row["commit"][:7] + ("-dirty" if row["tree"] == "dirty" else "")
               for _, rows, _ in manifests.values() for row in rows.values()}
    out.header = [f"Figures of the Odell-BIS Integration Notes from {os.path.abspath(build)}",
                  f"Kit decks from {os.path.abspath(decks_dir)}",
                  f"Fast clock trees and strip_clk from {os.path.abspath(clocks_dir)}",
                  f"Hand-off manifests name commit {', '.join(sorted(commits))}"]

    # Blocks
    for level, report in (("odell_bis", top_report), ("bis_view", view_report)):
        out.line("0", f"blocks / {level} / die (um)",
                 f"{um(figure(report, 'die_width_um'))} x {um(figure(report, 'die_height_um'))}", report["source"])
        for run in ("full", "release"):
            run_report = reports[(level, run)]
            passed = sum(1 for entry in run_report["checks"].values() if entry.get("status") == "pass")
            out.line("0", f"blocks / {level} / sign-off, {run} run",
                     f"SIGNOFF {run_report['verdict']}, {passed} checks", run_report["source"])

    # Outlines and pins
    for view in VIEWS:
        model, x, y, orientation = top_def["placed"][view]
        need(model == "bis_view", f"{top_def['source']}: {view} is a {model}")
        out.line("1.1", f"partitions in the top / {view}", f"x {um(x)}, y {um(y)}, {orientation}", top_def["source"])
    for left, right, width, limit in channels:
        out.line("1.1", f"channel {left} to {right} (um)", f"{um(width)}, limit {um(limit)}", floorplan_source)
    out.line("1.1", "partition row y (um)", partition_row, floorplan_source)
    out.line("1.1", "outlines, pins and partition places against release 1.4", views_result, views_source)
    lowest = min(top_def["placed"][view][2] for view in VIEWS)
    out.line("1.1", "south strip below the partitions (um)", um(lowest - top_def["row_y"]), top_def["source"])

    top_edges = pin_table(out, "1.2", top_def["pins"], top_def["die"], TOP_GROUPS, top_def["source"])
    widths, depths, pitch = pin_geometry(top_def["pins"], top_edges)
    out.line("1.1", "top signal pins / width, depth, pitch (um)",
             f"{'/'.join(map(str, sorted(widths)))}, {'/'.join(map(str, sorted(depths)))}, {pitch}", top_def["source"])

    view_pins = {}
    for name, (use, shapes) in view_lef["pins"].items():
        if use == "SIGNAL":
            need(len(shapes) == 1, f"{view_lef['source']}: pin {name} has {len(shapes)} shapes")
            view_pins[name] = shapes[0]
    view_edges = pin_table(out, "1.3", view_pins, view_lef["size"], VIEW_GROUPS, view_lef["source"])
    widths, depths, pitch = pin_geometry(view_pins, view_edges)
    out.line("1.1", "partition signal pins / width, depth, pitch (um)",
             f"{'/'.join(map(str, sorted(widths)))}, {'/'.join(map(str, sorted(depths)))}, {pitch}",
             view_lef["source"])
    differ = [name for name in set(view_pins) | set(view_def["pins"])
              if name not in view_pins or name not in view_def["pins"]
              or view_pins[name][0] != view_def["pins"][name][0]
              or any(abs(a - b) > 0.001 for a, b in zip(view_pins[name][1], view_def["pins"][name][1]))]
    out.line("1.3", "partition pins / LEF against routed DEF",
             "same pins" if not differ else f"{len(differ)} differ ({', '.join(sorted(differ)[:3])})",
             f"{view_lef['source']}, {view_def['source']}")
    offsets = set()
    for view in VIEWS:
        index = view[-1]
        x_view = top_def["placed"][view][1]
        for name in view_pins:
            found = re.fullmatch(r"cam_(clk|lval|pix\[\d+\])", name)
            if found:
                top_pin = top_def["pins"][f"cam{index}_{found.group(1)}"][1]
                offsets.add(round((top_pin[0] + top_pin[2]) / 2 - x_view - (view_pins[name][1][0]
                                                                               + view_pins[name][1][2]) / 2, 3))
    out.line("1.2", "camera pins of the top less those of the partition (x, um)",
             ", ".join(map(str, sorted(offsets))), f"{top_def['source']}, {view_lef['source']}")
    out.line("1.3", "partition abstract / blocked layers",
             " ".join(view_lef["blocked"]) + (", whole outline" if view_lef["whole"] else ", in part"),
             view_lef["source"])

    # Clocks
    for clock in ("core_clk", "cam0_clk", "cam1_clk", "cam2_clk", "cam3_clk", "host_clk", "scan_clk"):
        out.line("2.1", f"top clock ports / {clock} / period (ns)", ns(figure(top_report, f"period_{clock}_ns")),
                 top_report["source"])
        if clock in tree:
            row = tree[clock]
            out.line("2.1", f"top clock ports / {clock} / sinks", f"{row['sinks']:,}", tree_source)
            out.line("2.1", f"top clock ports / {clock} / insertion, slow (ns)",
                     f"{ns(row['earliest'])} to {ns(row['insertion'])}", tree_source)
            out.line("2.1", f"top clock ports / {clock} / skew, slow (ns)", ns(row["skew"]), tree_source)
            out.line("2.1", f"top clock ports / {clock} / limit, insertion, skew (ns)",
                     f"{row['insertion_limit']}, {row['skew_limit']} ({row['verdict']})", tree_source)
            if row["srams"] != "-":
                out.line("2.1", f"top clock ports / {clock} / SRAM clock pins, slow (ns)", row["srams"], tree_source)
    for clock, row in fast_tree.items():
        need(row["sinks"] == tree[clock]["sinks"],
             f"{fast_tree_source}: {clock} has {row['sinks']} sinks, {tree[clock]['sinks']} at the slow corner")
        out.line("2.1", f"top clock ports / {clock} / insertion, fast (ns)",
                 f"{ns(row['earliest'])} to {ns(row['insertion'])}", fast_tree_source)
        out.line("2.1", f"top clock ports / {clock} / skew, fast (ns)", ns(row["skew"]), fast_tree_source)
        out.line("2.1", f"top clock ports / {clock} / limit at the fast corner",
                 f"{row['insertion_limit']}, {row['skew_limit']} ({row['verdict']})", fast_tree_source)
        if row["srams"] != "-":
            out.line("2.1", f"top clock ports / {clock} / SRAM clock pins, fast (ns)", row["srams"], fast_tree_source)
    for corner in ("slow", "fast"):
        rows = strip[corner]
        out.line("2.1", f"strip_clk from host_clk / {corner} (ns, early to late)",
                 f"{ns(rows['early'][0])} to {ns(rows['late'][0])}", strip_sources[corner])
        out.line("2.1", f"strip_clk from host_clk / {corner} / cells, last",
                 f"{rows['late'][1]}, {rows['late'][2]}", strip_sources[corner])
    view_core = insertion["slow"][1]["core_clk"][0]
    out.line("2.1", "core_clk sinks / top registers",
             f"{tree['core_clk']['sinks'] - len(VIEWS) * view_core:,}", f"{tree_source}, {insertion['slow'][0]}")

    labels = [("core_clk", "core_clk", "core_clk"), ("scan_clk,core_clk", "scan_clk", "core_clk"),
              ("cam_clk", "cam_clk", "cam_clk"), ("scan_clk,cam_clk", "scan_clk", "cam_clk"),
              ("scan_clk", "scan_clk", "every register")]
    for key, pin, registers in labels:
        for corner in CORNERS:
            source, sets = insertion[corner]
            count, low, mean, high = sets[key]
            out.line("2.2", f"partition arrivals / {pin} at {registers} / {corner} (ns)",
                     f"{count:,}: {ns(low)} to {ns(high)} ({ns(mean)})", source)
    sets = insertion["slow"][1]
    out.line("2.2", "partition scan_clk to core_clk registers less core_clk, slow",
             ns(sets["scan_clk,core_clk"][2] - sets["core_clk"][2]), insertion["slow"][0])
    for view in VIEWS:
        registers, pin, view_insertion, top, difference = aims[view]
        out.line("2.2", f"scan clock aim / {view} (pin, registers, top, difference)",
                 f"{ns(pin)}, {ns(registers)}, {ns(top)}, {difference:+.3f}", aim_source)
    source, _, _, gates = flat[("func", "slow")]
    if gates:
        setup, _, gate = min(gates, key=lambda row: row[0])
        out.line("2.3", "clock gates / flat func enable setup, slow (ns)", f"{setup:+.3f} ({len(gates)} gates, {gate})",
                 source)
    units = collections.Counter()
    for _, _, gate in gates:
        level, _, name = gate.rpartition("/")
        if level and level != "u_view0":
            continue
        units[("bis_view" if level else "odell_bis", name.split(".")[0])] += 1
    for level in ("bis_view", "odell_bis"):
        listed = sorted(((unit, count) for (owner, unit), count in units.items() if owner == level),
                        key=lambda item: (-item[1], item[0]))
        need(listed, f"{source}: no clock gate of {level}")
        out.line("2.3", f"clock gates / {level} by unit", f"{sum(count for _, count in listed)}: "
                 + ", ".join(f"{unit} {count}" for unit, count in listed), source)
    source, _, _, gates = flat[("func", "fast")]
    if gates:
        timed = [row for row in gates if row[1] is not None]
        need(timed, f"{source}: no clock gate with a hold slack")
        _, hold, gate = min(timed, key=lambda row: row[1])
        out.line("2.3", "clock gates / flat func enable hold, fast (ns)", f"{hold:+.3f} ({gate})", source)
    source, hold_classes = classes["fast"]
    between = {name: row for name, row in hold_classes.items()
               if name.startswith("Partition to top") or name.startswith("Top to partition")}
    need(between, f"{source}: no class between the levels")
    name, (count, worst, endpoint) = min(between.items(), key=lambda item: item[1][1])
    out.line("2.2", "flat shift hold between the levels, fast (ns)", f"{worst:+.3f} ({name}, {endpoint})", source)
    for name, (count, worst, endpoint) in sorted(hold_classes.items()):
        out.line("10.2", f"flat shift hold, fast / {name} (endpoints, ns)", f"{count:,}, {worst:+.3f} at {endpoint}",
                 source)
    for level, report in (("odell_bis", top_report), ("bis_view", view_report)):
        slews = [item for item in check(report, "clocks").get("items", [])
                 if item.get("name", "").startswith("slew/func/")]
        need(slews, f"{report['source']}: no clock slew item")
        for item in slews:
            found = re.match(r"([\d.]+) ps \(at most ([\d.]+)\), (\S+)/\S+;", item.get("text", ""))
            need(found, f"{report['source']}: clock slew item does not parse: {item.get('text', '')[:60]}")
            out.line("2.1", f"largest clock slew / {level} {item['name'].split('/')[-1]} (ps)",
                     f"{float(found.group(1)):.1f} at {found.group(3)}, limit {found.group(2)}", report["source"])

    # Port budgets and their references
    for level, report, clock, mode in (("odell_bis", top_report, "scan_clk", "shift"),
                                       ("bis_view", view_report, "core_clk", "func"),
                                       ("bis_view", view_report, "scan_clk", "shift")):
        for corner in CORNERS:
            value = figure(report, f"clock_arrival_{clock}_{mode}_{CORNER_NAMES[corner]}_ns")
            out.line("3.1", f"mean arrival / {level} {clock} {mode} / {corner} (ns)", ns(value), report["source"])
            source, references = effective[(level, mode, corner)]
            need(len(references) == 1, f"{source}: {len(references)} reference registers, 1 expected")
            out.line("3.1", f"sign-off reference / {level} {mode} / {corner}", references[0], source)
        source, _, references, _, _ = sdcs[(level, mode)]
        need(len(references) == 1, f"{source}: {len(references)} reference registers, 1 expected")
        out.line("12.2", f"hand-off reference / {level} {mode}", references[0], source)
    for corner in CORNERS:
        source, references = effective[("odell_bis", "func", corner)]
        need(not references, f"{source}: the top's functional budgets name a reference register")
    slow = figure(top_report, f"clock_arrival_scan_clk_shift_{CORNER_NAMES['slow']}_ns")
    fast = figure(top_report, f"clock_arrival_scan_clk_shift_{CORNER_NAMES['fast']}_ns")
    out.line("3.1", "top scan_in window from the scan_clk pin (ns)",
             f"{ns(slow)} (slow) to {ns(16.0 + fast)} (fast)", top_report["source"])

    for (level, mode), (source, budgets, _, bounds, held) in sdcs.items():
        section = "3.2" if level == "odell_bis" else "3.3"
        for (direction, clock, origin), ports in sorted(budgets.items()):
            by_value = collections.defaultdict(list)
            for port, values in ports.items():
                by_value[(values["max"], values["min"])].append(port)
            for (high, low), names in sorted(by_value.items()):
                out.line(section, f"{level} {mode} / {direction}, {clock} from {origin}",
                         f"max {high}, min {low}: {bus_names(sorted(names))}", source)
        for way, value, ports in bounds:
            out.line(section, f"{level} {mode} / path bound {way}", f"{value}: {bus_names(sorted(ports))}", source)
        for value, ports in sorted(held.items()):
            out.line(section, f"{level} {mode} / held at {value}", bus_names(sorted(ports)), source)

    # Resets
    kinds = collections.OrderedDict([
        ("ports", lambda start: start in ("rst_n", "host_rst_n")),
        ("top synchronizers", lambda start: not re.match(r"u_view|u_view_ctrl|constant|rst_n$|host_rst_n$", start)),
        ("partition synchronizers", lambda start: re.match(r"u_view\d/", start)),
        ("u_view_ctrlV", lambda start: start.startswith("u_view_ctrl")),
        ("tied to 1", lambda start: start.startswith("constant")),
    ])
    placed = 0
    for kind, test in kinds.items():
        members = [group for group in reset_groups if test(group["start"])]
        need(members, f"{reset_source}: no group of kind {kind}")
        placed += len(members)
        pins = sum(group["pins"] for group in members)
        recovery = [group["recovery"] for group in members if group["recovery"] is not None]
        removal = [group["removal"] for group in members if group["removal"] is not None]
        released = [group for group in members if group["release"] is not None]
        value = f"{len(members)} groups, {pins:,} pins"
        value += f", recovery {min(recovery):+.3f}" if recovery else ", recovery none"
        value += f", removal {min(removal):+.3f}" if removal else ", removal none"
        if released:
            longest = max(released, key=lambda group: group["release"] / group["period"])
            value += f", release {ns(longest['release'])} / {ns(longest['period'])}"
        out.line("4", f"reset kinds / {kind}", value, reset_source)
    need(placed == len(reset_groups), f"{reset_source}: {len(reset_groups) - placed} groups of no kind")
    failing = [group["start"] for group in reset_groups if group["verdict"] != "pass"]
    need(not failing, f"{reset_source}: failing groups {', '.join(failing[:3])}")
    out.line("4", "reset pin groups, pins", f"{len(reset_groups)}, {sum(group['pins'] for group in reset_groups):,}",
             reset_source)
    timed = [group for group in reset_groups if group["recovery"] is not None]
    worst = min(timed, key=lambda group: group["recovery"])
    out.line("4", "worst recovery / group, pins", f"{worst['start']}, {worst['pins']:,}", reset_source)
    released = [group for group in reset_groups if group["release"] is not None]
    worst = max(released, key=lambda group: group["release"])
    out.line("4", "longest release / group", f"{worst['start']}, {ns(worst['release'])}", reset_source)
    removals = [group for group in reset_groups if group["removal"] is not None]
    lowest = min(group["removal"] for group in removals)
    starts = sorted({group["start"] for group in removals if group["removal"] == lowest})
    pins = sorted({reset_worst[(group["start"], group["domain"])]["removal"][1]
                   for group in removals if group["removal"] == lowest
                   if "removal" in reset_worst.get((group["start"], group["domain"]), {})})
    need(pins, f"{reset_source}: no worst pin for the worst removal")
    out.line("4", "worst removal / groups, pins", f"{lowest:+.3f}: {', '.join(starts)}; {', '.join(pins)}",
             reset_source)

    # Bench runs, clock stop and restart
    bench = {item.get("name", ""): item.get("status") for item in check(top_report, "bench")["items"]}
    for section, test in (("4", "resets"), ("5", "restart")):
        runs = [name for name in bench if name.startswith(f"run/test={test},")]
        need(len(runs) == 1, f"{top_report['source']}: {len(runs)} bench runs of test {test}, 1 expected")
        out.line(section, f"sign-off bench / {runs[0][4:]}", bench[runs[0]], top_report["source"])
    out.line("5", "restart run / seed, core cycles", f"{restart['seed']}, {restart['cycles']:,}", restart["source"])
    out.line("5", "restart run / camera stops, host clock stops",
             f"{restart['camera_stops']}, {restart['host_stops']}", restart["source"])
    out.line("5", "restart run / rows received, bit-exact", f"{restart['received']}, {restart['exact']}",
             restart["source"])

    # Power grid and IR drop
    for level, layout in (("bis_view", view_def), ("odell_bis", top_def)):
        for layer, net, shape, direction, widths, pitch, count in grid_rows(layout["stripes"]):
            value = f"{direction}, width {'/'.join(f'{width:g}' for width in widths)}"
            value += f", pitch {pitch:g}" if pitch else ""
            out.line("6.1", f"grid / {level} {layer} {net} ({shape.lower()})", value + f", {count} shapes",
                     layout["source"])
    for net in ("VDD", "VSS"):
        straps = [item for item in top_def["stripes"][("TopMetal2", net, "STRIPE", "horizontal")]]
        need(straps, f"{top_def['source']}: no TopMetal2 strap of {net}")
        centres = sorted(centre for _, centre, _ in straps)
        lengths = {round(extent[1] - extent[0], 3) for _, _, extent in straps}
        out.line("6.1", f"top TopMetal2 straps / {net}",
                 f"{len(straps)}, y {um(centres[0])} + {centres[1] - centres[0]:g} k, "
                 f"length {'/'.join(um(length) for length in sorted(lengths))}", top_def["source"])
        shapes = [shape for shape in view_lef["pins"][net][1] if shape[0] == "TopMetal1"]
        out.line("6.1", f"partition supply pins / {net}", f"{len(shapes)} TopMetal1 straps", view_lef["source"])
    for level, report in (("bis_view", view_report), ("odell_bis", top_report)):
        drops = []
        for net in ("VDD", "VSS"):
            source, drop = ir[(level, net)]
            drops.append(drop)
            out.line("6.2", f"IR drop / {level} {net}", f"{100 * drop / 1.2:.3f}% ({1000 * drop:.3f} mV)", source)
        notes = check(report, "ir")["notes"]
        shapes = re.findall(r"(VDD|VSS) over its (\d+) pin shapes on (\w+)", " ".join(notes))
        need(len(shapes) == 2, f"{report['source']}: ir note with pin shapes does not parse")
        out.line("6.2", f"IR drop / {level} ideal supplies", ", ".join(f"{net} {count} on {layer}"
                                                                         for net, count, layer in shapes),
                 report["source"])
        out.line("6.2", f"IR drop / {level} sign-off figure", f"{figure(report, 'ir_drop_pct'):.3f}%, "
                 f"{figure(report, 'ir_drop_mv'):.3f} mV", report["source"])

    # Memories
    for layout, names in ((top_def, top_srams), (view_def, view_srams)):
        for name in names:
            model, x, y, orientation = layout["placed"][name]
            need(model in SRAM_MODELS, f"{layout['source']}: {name} is a {model}")
            out.line("7", f"SRAMs / {name}", f"{model} ({um(x)}, {um(y)}) {orientation}", layout["source"])

    # Scan
    for level in ("bis_view", "odell_bis"):
        run = scan[level]
        for number, chain in sorted(run["chains"].items()):
            out.line("8.1", f"chains / {level} chain {number} ({chain['in']} to {chain['out']})",
                     f"{chain['flops']:,} flops, {chain['lockups']} lockup latches", run["source"])
        out.line("8.1", f"chains / {level} all", f"{run['flops']:,} flops, longest {run['longest']:,}, "
                 f"+{run['over_mean']}% over {run['mean']}", run["source"])
        out.line("8.1", f"spare flops on no chain / {level}", f"{run['spares']}", run["source"])
    for number, chain in sorted(chains.items()):
        out.line("8.1", f"top chain {number} / partition flops, top flops, lockup latches",
                 f"{chain['partition']:,}, {chain['top']:,}, {chain['lockups']}", chains_source)
    out.line("8.1", "top chains / partition flops, top flops, lockup latches",
             f"{sum(chain['partition'] for chain in chains.values()):,}, "
             f"{sum(chain['top'] for chain in chains.values()):,}, "
             f"{sum(chain['lockups'] for chain in chains.values())}", chains_source)
    for (level, corner), run in scan_enable.items():
        if corner == "slow":
            out.line("8.2", f"scan_en tree / {level} (buffers, sinks at depth, loads a net)",
                     f"{run['buffers']}, {run['sinks']:,} at {run['depth']}, at most {run['fanout']}", run["source"])
        out.line("8.2", f"scan_en / {level} {corner} SCE pins (scan flops, clock gates)",
                 f"{run['flops'] + run['gates']:,} ({run['flops']:,}, {run['gates']})", run["source"])
        for kind in ("setup", "hold"):
            slack, pins, pin = run["worst"][kind]
            out.line("8.2", f"scan_en / {level} {corner} {kind} (ns)", f"{slack:+.3f} at {pin}", run["source"])
    for level, run in spares.items():
        out.line("8.4", f"spares / {level} (islands, cells, flops, used)",
                 f"{run['islands']}, {run['cells']:,}, {run['flops']}, {run['used']}", run["source"])
        out.line("8.4", f"spares / {level} (area share, largest distance, largest tie fanout)",
                 f"{run['area']:.2f}%, {run['distance']:.1f} um, {run['tie']}", run["source"])
    period = figure(top_report, "period_scan_clk_ns")
    for level in ("odell_bis", "bis_view"):
        longest = scan[level]["longest"]
        out.line("8.3", f"shift time / {level}", f"{longest:,} x {period:g} ns = {longest * period / 1000:.2f} us",
                 f"{scan[level]['source']}, {top_report['source']}")

    # Power
    for level, report in (("odell_bis", top_report), ("bis_view", view_report)):
        parts = ", ".join(f"{name} {figure(report, key):.2f}" for name, key in
                          (("clock", "clock_power_mw"), ("registers", "sequential_power_mw"),
                           ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw")))
        out.line("9", f"power / {level} total (mW)", f"{figure(report, 'power_mw'):.2f}", report["source"])
        out.line("9", f"power / {level} breakdown (mW)", parts, report["source"])
        out.line("9", f"power / {level} leakage (mW)", f"{figure(report, 'leakage_power_mw'):.3f}", report["source"])
        out.line("9", f"power / {level} workload (ns)", f"{figure(report, 'workload_ns'):,.3f}", report["source"])
    srams = figure(top_report, "macro_power_mw") - len(VIEWS) * figure(view_report, "power_mw")
    out.line("9", "power / top's own SRAMs (mW)", f"{srams:.2f}", f"{top_report['source']}, {view_report['source']}")
    out.line("9", "power / top current at 1.2 V (mA)", f"{figure(top_report, 'power_mw') / 1.2:.1f}",
             top_report["source"])
    notes = " ".join(check(top_report, "power")["notes"])
    found = match(r"each bis_view counts with the ([\d.]+) mW of its own run", notes, top_report["source"],
                  "power note on the partitions")
    out.line("9", "power / partition figure in the top's total (mW)", found.group(1), top_report["source"])

    # Limits of the views
    for level in ("odell_bis", "bis_view"):
        for name in ("drc", "lvs"):
            boxes = [note for note in check(reports[(level, "full")], name)["notes"] if note.startswith("black boxes")]
            for note in boxes:
                out.line("10.1", f"{level} {name} / black boxes", note.split(": ", 1)[1].split(" (")[0],
                         reports[(level, "full")]["source"])
    for corner in CORNERS:
        pins, kinds = arc_views[corner]
        out.line("10.1", f"partition view arcs / {corner} view (pins, arc kinds)", f"{pins}, {kinds}", arcs_source)
    for pattern, kind, related, count, _ in arc_items:
        if related is None:
            out.line("10.1", f"partition view arcs / {pattern} {kind}", "pass, every view", arcs_source)
        else:
            out.line("10.1", f"partition view arcs / {pattern} {kind} from {related}",
                     f"{count} of {count} pins, every view", arcs_source)
    out.line("10.1", "partition view arcs / pass lines", f"{arcs_passed} ({len(arc_items)} a view)", arcs_source)

    # Top DRC in sign-off and the kit's decks outside it
    for run in ("full", "release"):
        result = drc[run]
        source = reports[("odell_bis", run)]["source"]
        out.line("10.3", f"top DRC / {run} run (status, rules, violations, s)",
                 f"{result['status']}, {result['rules']}, {result['violations']}, {result['seconds']:,.0f}", source)
        for note in result["notes"]:
            if not note.startswith("black boxes"):
                out.line("10.3", f"top DRC / {run} run / note", note, source)
    antenna = check(top_report, "antenna")
    nets = [item.get("text", "") for item in antenna.get("items", []) if item.get("name") == "nets"]
    need(len(nets) == 1 and re.match(r"\d+ nets break an antenna rule", nets[0]),
         f"{top_report['source']}: antenna check has no nets item")
    out.line("10.3", "top antenna check of sign-off", f"{antenna.get('status')}, {nets[0]}", top_report["source"])
    for deck in drc["full"]["decks"]:
        out.line("10.3", f"top DRC / full run / {deck['name']} (rules, markers, s)",
                 f"{deck['rules']}, {sum(deck['markers'].values())}, {deck['seconds']:,.0f}", deck["source"])
    for name, label in (("antenna_strict", "stricter antenna deck"), ("density", "density deck")):
        result = decks[name]
        out.line("10.3", f"kit decks / {label} (rules, markers, s)",
                 f"{len(result['rules'])}, {sum(result['markers'].values())}, {result['seconds']:,.0f}",
                 result["source"])
        for rule, count in sorted(result["markers"].items()):
            out.line("10.3", f"kit decks / {label} / {rule}", f"{count}: {result['rules'][rule][:70]}",
                     result["source"])
    out.line("10.3", "kit decks / GDS against the hand-off set's",
             "equal" if manifests["odell_bis"][1]["odell_bis.gds"]["sha256"] == gds_digest else "differs",
             f"{decks_dir}/gds.sha256, {manifests['odell_bis'][0]}")
    rows = (("func", "setup", "slow"), ("func", "hold", "fast"), ("shift", "setup", "slow"), ("shift", "hold", "fast"))
    for mode, kind, corner in rows:
        signoff = figure(top_report, f"{kind}_slack_{mode}_{CORNER_NAMES[corner]}_ns")
        out.line("10.2", f"sign-off of the top / {mode} {kind} {corner} (ns)", f"{signoff:+.3f}", top_report["source"])
        source, slack, start, end = signoff_paths[(mode, kind, corner)]
        out.line("10.2", f"sign-off of the top / {mode} {kind} {corner} / worst path",
                 f"{slack:+.3f}: {start} -> {end}", source)
        source, clocks, worst, _ = flat[(mode, corner)]
        timed = {clock: row[kind] for clock, row in clocks.items() if row[kind] is not None}
        for clock, value in sorted(timed.items()):
            slack, start, end = worst[(kind, clock)]
            levels = ["partition" if re.match(r"u_view\d/", name) else "top" for name in (start, end)]
            where = f"inside the {levels[0]}" if levels[0] == levels[1] else f"{levels[0]} to {levels[1]}"
            where = where.replace("inside the partition", "inside a partition")
            out.line("10.2", f"flat timing / {mode} {kind} {corner} / {clock} (ns)",
                     f"{value:+.3f} ({where}: {start} -> {end})", source)
        clock = min(timed, key=timed.get)
        out.line("10.2", f"flat timing / {mode} {kind} {corner} / worst (ns)", f"{timed[clock]:+.3f} ({clock})", source)
    for level in ("odell_bis", "bis_view"):
        out.line("10.2", f"sign-off / {level} setup, hold worst of all (ns)",
                 f"{figure(reports[(level, 'full')], 'setup_slack_ns'):+.3f}, "
                 f"{figure(reports[(level, 'full')], 'hold_slack_ns'):+.3f}", reports[(level, "full")]["source"])

    # Rebuilding
    out.line("11", "top DRC in the whole sign-off (s)", f"{check(top_report, 'drc')['seconds']:,.0f}",
             top_report["source"])
    out.line("11", "partition DRC in the whole sign-off (s)", f"{check(view_report, 'drc')['seconds']:,.0f}",
             view_report["source"])

    # Hand-off sets
    for level in ("bis_view", "odell_bis"):
        source, rows, size = manifests[level]
        out.line("12.1", f"set / {level} files, size", f"{len(rows)} and the manifest, {size / 1e6:.0f} MB", source)
        report = reports[(level, "full")]
        judged = {os.path.basename(path): digest for path, digest in report["inputs"].items()}
        top_judged = {os.path.basename(path): digest for path, digest in top_report["inputs"].items()}
        for name, row in sorted(rows.items()):
            if name.endswith(".gds") or (level == "bis_view" and re.search(r"\.(lef|lib)$", name)):
                reference = judged.get(name) or top_judged.get(name)
                need(reference, f"{report['source']}: {name} is not among the inputs")
                out.line("12.1", f"set / {name} checksum against sign-off's input",
                         "equal" if reference == row["sha256"] else "differs", f"{source}, {report['source']}")
    for level in ("bis_view", "odell_bis"):
        source, rows, _ = manifests[level]
        for name, row in sorted(rows.items()):
            out.line("12.1", f"checksum / {name}", row["sha256"], source)
    for level in ("bis_view", "odell_bis"):
        source, level_arcs, pins = views_logs[level]
        counts = {corner: level_arcs[corner] for corner in CORNERS}
        need(counts["slow"] == counts["typ"] == counts["fast"], f"{source}: arc counts differ between corners")
        for clock, (setup, output) in sorted(counts["slow"].items()):
            out.line("12.3", f"view arcs / {level} {clock} (setup checks, clock-to-output)", f"{setup}, {output}",
                     source)
        out.line("12.3", f"view arcs / {level} LEF signal pins", f"{pins}", source)
    out.line("12.1", "top LEF / blocked layers",
             " ".join(top_lef["blocked"]) + (", whole outline" if top_lef["whole"] else ", in part"), top_lef["source"])
    supply_layers = {shape[0] for net in ("VDD", "VSS") for shape in top_lef["pins"][net][1]}
    out.line("12.1", "top LEF / supply pin layers", " ".join(sorted(supply_layers)), top_lef["source"])
    for level in ("bis_view", "odell_bis"):
        for mode in ("func", "shift"):
            for corner in CORNERS:
                setup, hold, result = sessions[(level, mode, corner)]
                out.line("12.4", f"read-back / {level} {mode} {corner} (setup, hold ns)",
                         f"{setup:+.3f}, {hold:+.3f}, {result}", read_back_source)
        out.line("12.4", f"read-back / {level} views", view_sessions[level], read_back_source)
    for (level, mode, corner), (source, causes, _) in sorted(failures.items()):
        for cause, units in causes.items():
            out.line("12.4", f"read-back / {level} {mode} {corner} / FAIL {cause}",
                     f"{sum(units.values())}: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common()),
                     source)
    if failures:
        lists = {names for _, _, names in failures.values()}
        out.line("12.4", "read-back / failing sessions, failures",
                 f"{len(failures)}, " + ("the same in each" if len(lists) == 1 else "differing between sessions"),
                 read_back_source)

    out.print()


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        sys.stdout.flush()
        print(f"integration_figures.py: FAIL {error}", file=sys.stderr)
        sys.exit(1)
