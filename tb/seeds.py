#!/usr/bin/env python3
"""Seed regression of the odell_bis bench.

Runs every bench run over a range of seeds, and every named case of
tb/seed_cases.txt, with the bench binary that `make bench` builds and each
run's own arguments, where only the seed changes (for runs that start from
a random state, Verilator's seed too, and for a run that plays a second
scenario, that scenario's seed too). Writes one table: run, seed,
verdict, first error, time. Exits 1 when any run fails, when a run cannot
be started, or when the table cannot be written.

Usage:
  seeds.py --bin BIN --args FILE --period NS --out DIR --jobs N
           [--cam-period NS] [--host-period NS]
           [--seeds A-B] [--runs R1,R2] [--cases FILE]

--period is core_clk's, --cam-period and --host-period those of the
cameras and host_clk (13.020 and 10.000 unless given).

--args FILE holds one line per run: RUN ARG ARG ... (written by make).
A run passes when its last line of its own is BENCH PASS and no line says
BENCH FAIL, %Error or Assertion failed, the rule of `make bench`.
"""

import argparse
import concurrent.futures as cf
import os
import re
import subprocess
import sys
import time

FAIL_RE = re.compile(r"BENCH FAIL|%Error|Assertion failed")
FIRST_RE = re.compile(r"^(ERROR|%Error|\[.*\] %Error|.*Assertion failed|BENCH FAIL)")
TIMEOUT_S = 600


def parse_args_file(path):
    runs = {}
    with open(path) as f:
        for line in f:
            parts = line.split()
            if not parts:
                continue
            runs[parts[0]] = parts[1:]
    if not runs:
        sys.exit(f"seeds: no runs in {path}")
    return runs


def with_seed(args, seed):
    out, seen = [], False
    for a in args:
        if a.startswith("+seed="):
            out.append(f"+seed={seed}")
            seen = True
        elif a.startswith("+verilator+seed+"):
            out.append(f"+verilator+seed+{seed}")
        elif a.startswith("+then_seed="):
            out.append(f"+then_seed={seed}")
        else:
            out.append(a)
    if not seen:
        raise ValueError(f"no +seed= among {args}")
    return out


def parse_cases(path):
    """Named cases: RUN SEED NAME... ; '#' starts a comment."""
    cases = []
    if not path:
        return cases
    with open(path) as f:
        for n, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            parts = line.split(None, 2)
            if len(parts) < 3 or not parts[1].isdigit():
                sys.exit(f"seeds: {path}:{n}: unparsed line: {line}")
            cases.append((parts[0], int(parts[1]), parts[2]))
    return cases


def run_one(binary, args, periods, log):
    period, cam_period, host_period = periods
    cmd = [binary] + args + [f"+cam_period_ns={cam_period}", f"+host_period_ns={host_period}",
                             f"+period_ns={period}"]
    start = time.time()
    try:
        with open(log, "w") as f:
            rc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT,
                                timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return "FAIL", f"time-out after {TIMEOUT_S} s", time.time() - start
    except OSError as e:
        return "FAIL", f"could not start: {e}", time.time() - start
    seconds = time.time() - start
    with open(log, errors="replace") as f:
        lines = f.read().splitlines()
    own = [l for l in lines if not l.startswith("- ")]
    ok = bool(own) and own[-1].strip() == "BENCH PASS" and \
        not any(FAIL_RE.search(l) for l in lines)
    if ok:
        return "pass", "", seconds
    first = next((l for l in lines if FIRST_RE.match(l)), None)
    if first is None:
        first = own[-1] if own else "no output"
        first = f"exit {rc}, last line: {first}"
    return "FAIL", first.strip()[:220], seconds


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--bin", required=True)
    ap.add_argument("--args", required=True)
    ap.add_argument("--period", required=True)
    ap.add_argument("--cam-period", default="13.020")
    ap.add_argument("--host-period", default="10.000")
    ap.add_argument("--out", required=True)
    ap.add_argument("--jobs", type=int, required=True)
    ap.add_argument("--seeds", default="")
    ap.add_argument("--runs", default="")
    ap.add_argument("--cases", default="")
    o = ap.parse_args()

    if not os.access(o.bin, os.X_OK):
        sys.exit(f"seeds: no bench binary {o.bin}")
    runs = parse_args_file(o.args)
    names = [r for r in o.runs.split(",") if r] or list(runs)
    for r in names:
        if r not in runs:
            sys.exit(f"seeds: unknown run {r}")

    jobs = []  # (run, seed, case name)
    if o.seeds:
        m = re.fullmatch(r"(\d+)(?:-(\d+))?", o.seeds)
        if not m:
            sys.exit(f"seeds: --seeds wants A or A-B, not {o.seeds}")
        a, b = int(m.group(1)), int(m.group(2) or m.group(1))
        for s in range(a, b + 1):
            for r in names:
                jobs.append((r, s, ""))
    for r, s, name in parse_cases(o.cases):
        if r not in runs:
            sys.exit(f"seeds: case {name}: unknown run {r}")
        jobs.append((r, s, name))
    if not jobs:
        sys.exit("seeds: nothing to run (give --seeds or --cases)")

    os.makedirs(os.path.join(o.out, "logs"), exist_ok=True)
    results = {}
    with cf.ThreadPoolExecutor(max_workers=o.jobs) as ex:
        futs = {}
        for r, s, name in jobs:
            log = os.path.join(o.out, "logs", f"{r}-{s}.log")
            periods = (o.period, o.cam_period, o.host_period)
            futs[ex.submit(run_one, o.bin, with_seed(runs[r], s), periods, log)] = (r, s, name)
        for fut in cf.as_completed(futs):
            results[futs[fut]] = fut.result()

    table = os.path.join(o.out, "seeds.tsv")
    fails = 0
    with open(table, "w") as f:
        f.write("run\tseed\tcase\tverdict\tseconds\tfirst error\n")
        for key in jobs:
            r, s, name = key
            verdict, first, sec = results[key]
            fails += verdict != "pass"
            f.write(f"{r}\t{s}\t{name or '-'}\t{verdict}\t{sec:.1f}\t{first}\n")
    per_run = {}
    for (r, s, name), (verdict, _, _) in results.items():
        n, f_ = per_run.get(r, (0, 0))
        per_run[r] = (n + 1, f_ + (verdict != "pass"))
    for r in names:
        if r in per_run:
            n, f_ = per_run[r]
            print(f"{r:14s} {n:5d} runs  {f_:3d} failed")
    for key in jobs:
        verdict, first, _ = results[key]
        if verdict != "pass":
            r, s, name = key
            print(f"FAIL {r} seed {s}{' (' + name + ')' if name else ''}: {first}")
    print(f"seeds: {len(jobs)} runs, {fails} failed; table {table}")
    print("SEEDS PASS" if fails == 0 else "SEEDS FAIL")
    return 1 if fails else 0


if __name__ == "__main__":
    sys.exit(main())
