# Odell-BIS

Odell-BIS is the multi-view bevel image stitcher of a wafer edge inspection
processor. Four cameras view the spinning wafer's edge (top, both bevels,
bottom). Each of four identical view partitions, `bis_view`, captures one
camera's 10-bit pixel stream, resamples its lines onto an angular grid locked
to the spindle encoder, and warps them (quadratic radial remap, bilinear
interpolation). The top level, `odell_bis`, blends the four views into one
row of 1,856 pixels, registers each seam by a sum-of-absolute-differences
search fed back to the warps, and sends the rows to the host. It is built in
IHP SG13G2 with 13 SRAMs, at 115.2 MHz, and a second speed grade, 138, runs
every clock 1.2 times faster on the same footprint.

![Routed top level](doc/odell_bis_route.png)

The routed top, 4,134.24 x 1,338.12 um, drawn by `make top-picture-route`:
the four partitions along the south edge, the strip banks and the output
FIFO along the north edge, spare-cell islands in magenta and clock gates
with their gated nets in yellow.

**Release 1.8** mends four defects of release 1.7's RTL and lays both
levels out again. A view takes no camera pixel before the first encoder
position after `rst_n`, drops its lines when its camera sends no complete
line for 1.5 line times, and holds the bracketing pair of the awaited row
until the row is decided. The output and configuration FIFOs' core halves
are reset on a `core_clk` edge. Each defect has a run of the testbench that
fails on release 1.7's RTL. Figures come from one clean `make signoff` at
commit `a08d8a1` (run record "Release 1.8") unless a row names another run.

## Targets and results

The targets against the measured results are given below. Slack at the top
from sign-off rests on the partitions' timing views and is an estimate. Rows
marked *study* time a layout at speed grade 138, which has no layout of its
own.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `bis_view` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bar 30 | clean sign-off |
| Sign-off, `odell_bis` | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bar 31 | clean sign-off |
| Power at the workload, `bis_view` / `odell_bis` | at most 14.69 / 109.88 mW | 12.22 / 91.96 mW (top: an estimate with the partitions' own figures) | clean sign-off |
| Setup / hold, `bis_view`, func / shift | not negative | +1.986 / +0.091 ns; +17.510 / +0.091 ns | clean sign-off |
| Setup / hold, `odell_bis`, func / shift | not negative | +1.343 / +0.038 ns; +9.169 / +0.038 ns | clean sign-off |
| Flat setup / hold, func / shift | not negative, every flop clocked | +1.244 / +0.036 ns; +13.341 / +0.036 ns; 15,661 of 15,887 register clock pins clocked in shift, the rest spare flops | `make checks` in the clean sign-off |
| Clock gate enables, flat, func | not negative | 123 gates, +1.562 ns (slow) / +0.311 ns (fast) | `make checks` |
| `scan_en` at every `SCE` pin, shift | not negative | +14.460 / +0.405 ns at the top, +19.299 / +0.160 ns in the partition | `make checks` |
| Recovery / removal, every reset pin, flat | not negative | +2.290 / +0.209 ns, 15,873 pins in 44 groups | `make checks` |
| Each reset releases at every flop of its domain within one cycle of its synchronizer | within the cycle | at most 5.754 of 8.680 ns (`core_clk`), 2.552 of 13.020 ns (camera), 2.361 of 10.000 ns (`host_clk`) | `make checks` |
| `core_clk` insertion / skew, flat | 5.1 / 0.7 ns | 4.118 / 0.447 ns | `make checks` |
| Camera clock insertion / skew, flat | 4.6 / 0.6 ns | 1.415 / 0.030 ns | `make checks` |
| `host_clk` insertion / skew, flat | 2.7 / 0.6 ns | 1.455 / 0.048 ns | `make checks` |
| Partition starting utilization | 56% | 56.2% at the floorplan in the frozen outline, 58.0% placed, 61.3% routed | clean sign-off, `make checks` |
| Channels between partitions | at most 40 um | 39.84 um | clean sign-off, `make checks` |
| Die area, `bis_view` / `odell_bis` | 767,300 / 5,548,000 um2 | 767,217 / 5,532,109 um2 (999.84 x 767.34, 4,134.24 x 1,338.12 um) | clean sign-off |
| Static IR drop, `bis_view` / `odell_bis` | 2% / 1% | 0.049% / 0.092% | clean sign-off |
| Cells, both levels | about 77,000 | 79,695 in the synthesis, 103,828 placed with 3,842 spares (`SEAM_SHIFTS` 4) | clean sign-off |
| Scan chains | ten, longest at most 3% over the mean, every flop but the spares | ten at the top, 1,563 or 1,565 flops, +0.10% over the mean; two in each partition, 1,131 flops; every chain flushed without a wrong bit | `make checks` |
| Throughput | at most 768 core cycles a row | 768 | workload run |
| Spare islands | 1-3% of cell area, 150 um to any logic cell, at most 8 inputs a tie cell | 32 islands, 2.43%, 133.6 um in the partition; 98 islands, 2.60%, 134.7 um at the top; no spare used; largest tie fanout 8 | `make checks` |
| Hand-off read-back, both levels, both modes, three corners | every session passes, no unclocked flop | every session passes; release 1.5's shift constraints still refused | `make handoff` in the release clone |
| Clock stop and restart | four random-phase stops and restarts of each camera clock and of the host clock in under 50,000 cycles, the other views bit-exact, the restarted view exact within two rows | 20 stops, 58 rows checked against the model, each restarted view's first row at most 2 rows after its first certain one | sign-off's run `restart` (`restart-linepause`) |
| First row after `rst_n` (Interface Section 8) | 1 to 4 rows past the first captured strobe's row, from lines captured after it | 3, 2 and 1 rows past the first strobe's row E / 64: encoder in the upper half, in the lower half, and a first strobe 2.5 cycles after the release on a slow spindle; bit-exact from lines begun after the strobe | `make bench` |
| A live camera that sends no complete line (Interface Sections 8, 9) | rows at the row rate from the other views, the idle view back from two fresh lines | each idle view leaves after the line wait and rejoins in the first row that its fresh lines bracket, 2.83 and 2.86 line times after they began; a line 1,149 cycles after the one before keeps the view, one 1,155 cycles after drops it; the other views in every row | `make bench` |
| Views within the `GRID_OFFSET` bounds (Interface Section 5.2) | every view present at any spindle speed | every view in every row at 0.9, 0.3 and 0.11 rows per line time with offsets -63 and 0 | `make bench` |
| FIFO core halves' reset | asserted and released on `core_clk` edges | in every run of `make bench`: it moves only on an edge, and falls on the second edge after `host_rst_n` falls | `make bench` |
| Runs of the mends on release 1.7's RTL | each fails | lateencoder, linepause, spindle and the reset probe fail on `e391aa5`'s RTL, alone and in their sign-off runs | `make release-1.7-bad` |
| Host domain release (Interface Sections 11, 11.1) | exact edge at every host reset and restart | checked in every run but the two capture runs, with `host_clk` gaps of 8 and 9 `core_clk` edges in `resets`; mutant 33 fails `waitstop-resetupper`, a gap fault in `host_ctrl` fails `resets`, and `cfg_ready` one edge late and a cut row left in the output FIFO fail the two port checks (run record "Host Clock Gaps and Release Checks") | `make bench`, `make mutants-bad` |
| Coverage, lines / branches | 90% / 90% | 99.03% / 96.55% top, 99.57% / 97.18% partition | clean sign-off |
| Mutants caught, `bis_view` | 85% of 30, 70% of 20 control | 29 of 30 and 18 of 20 in the clean sign-off; 30 of 30 and 19 of 20 with the runs added after it at `52693d4` (survivor 110 drops the lines on the design's cycle, shown by a search that is not committed) | clean sign-off |
| Mutants caught, `odell_bis` | 85% of 30, 70% of 20 control; aim 29 of 30 and 20 of 20 | 27 of 30 and 19 of 20: the aim is missed; survivors 6, 10, 16 and 100 are proved unobservable with `scan_mode` at 0 | clean sign-off, `make formal-mutants` |
| Bench over seeds | every run passes | 1,945 runs, 0 failed, at `d2a01b7` | `make seeds SEEDS=4600-4699` |
| Grade 138: setup / hold, `bis_view` / `odell_bis` (*study*) | not negative | +0.582 / +0.091 ns; -0.137 ns (6 endpoints, `strip_ready` worst) / +0.038 ns | `signoff run signoff/*_138.toml --only timing` |
| Grade 138: flat setup / hold, func (*study*) | not negative | -0.234 ns, 7 endpoints at the top, TNS -0.900 ns / +0.036 ns | `make check-flat-timing-138` |
| CI | about 20 min | 18 min 42 s on a clean clone of `41b5ee0`, with an empty HOME | `.ci/run` on a clean clone |

## Releases

Each release is named by the commit of its figures. Its run record gives
what changed, its figures and what was not run. Run record "Closed Items of
Releases 1.0 to 1.6" keeps the items closed up to release 1.6.

| Release | Commit | Run record | What changed |
|---|---|---|---|
| 1.0 | `0d1e4d4` | "Release 1.0" | first release |
| 1.1 | `d1a3f61` | "Release 1.1" | row release rule by an ECO of the top |
| 1.2 | `c321fc2` | "Release 1.2" | respin: spare-cell islands, ten scan chains |
| 1.3 | `8c3df5e` | "Release 1.3" | first resynchronisation after `rst_n`, metal-only ECO |
| 1.4 | `ee9c630` | "Release 1.4" | seed regression; strobe during `rst_n`, metal-only ECO |
| 1.5 | `1816b75` | "Release 1.5" | clock gating at both levels, full-layer respin |
| 1.6 | `ea4eb50` | "Release 1.6" | fifteen scenarios in sign-off's runs; every flop timed in shift |
| 1.7 | `e391aa5` | "Release 1.7", "Release 1.6 at Grade 138", "Host Domain Release" | speed grade 138 prepared; host release latency specified and tested |
| 1.8 | `a08d8a1` | "Release 1.8" | four RTL defects mended; both levels laid out again |

A release is built from its commit in a work tree of its own, with its
`build/` linked to an empty folder:

```
git worktree add ../odell-bis-1.7 e391aa5
ln -s /path/to/empty/folder ../odell-bis-1.7/build
make -C ../odell-bis-1.7 signoff
```

The scripts of the earlier releases' ECOs and proofs that release 1.8's
layout no longer needs stay in the tree, outside the sign-off build and CI.
`make eco` patches the routed top of release 1.3 and runs as it did at
`ee9c630`. `make equiv-1.4`, which proves a level's synthesis equal to
release 1.4's RTL, and `make formal-mutant-24`, the proof of release 1.7's
top mutant 24, run at `e391aa5`.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Yosys, Verilator, SymbiYosys, and the sign-off command
`signoff`. Only its SIGNOFF PASS counts as signed off. `build/` holds every
result and is never committed. The main commands are given below; the
Makefile's comments describe the rest.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command that CI runs: both grades' sources and bench, the 115.2 MHz grade's coverage and mutants, bench slices, bad cases on earlier releases' RTL, proofs, the partition's flow through placement and the project's checks on bad inputs | about 15 min |
| `make signoff` | Both levels from a clean checkout to GDS with their whole sign-off, then `make checks` | about 65 min |
| `make bench` / `make bench-signoff` | Every run of the testbench, or sign-off's twelve; `GRADE=138` runs them at the grade's periods | about 1 min |
| `make seeds SEEDS=A-B` | Every run over a range of seeds and the named cases of `tb/seed_cases.txt`; `GRADE=138` as above | about 21 min for 100 seeds at 6 jobs |
| `make release-1.7-bad` | The runs of release 1.8's mends on release 1.7's RTL, each of which must fail | about 2 min |
| `make mutants-bad` | The runs that catch the top's former survivors (7, 33), the partition's mutants 27 and 111, line waits 4 cycles off, a gap fault in `host_ctrl` and two faults of the host ports, each failing on its patched copy | about 10 min |
| `make formal` | Model checks of the crossing wrappers and the proofs of the unobservable mutants | about 4 min |
| `make checks` | The project's own checks on the routed views: flat timing, clock trees, resets, scan, spares, views | about 7 min |
| `make check-flat-timing-138` | Flat timing of the routed views at grade 138, by path class (a study) | about 2 min |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan order of both levels, read back in fresh timer sessions | about 3 min |
| `make top-decks` | The kit's density deck and a stricter antenna deck on the top's GDS | about 15 min |

## Open

- Grade 138 has no layout of its own. The study on release 1.8's layout is
  in run record "Release 1.8", Section 7, and run record "Release 1.6 at
  Grade 138" gives each path class's fix.
- The top's mutant aim of 29 of 30 and 20 of 20 is not met: 27 of 30 and
  19 of 20. Survivors 6, 10, 16 and 100 are proved to change no output under
  legal inputs with `scan_mode` at 0 (`make formal-mutants`); capture mode
  is not proved.
- The partition's control mutant 110 (bit 3 of the line-wait counter's output
  inverted) survives. It drops the lines on the same cycle as the design,
  which a search of the counter's reachable states showed; that search is
  not committed, and no proof of it stands.
- The row latency of the Interface Specification, Section 8 (a header
  within 768 cycles), rests on the longest measured, 754 cycles with `K1`
  at its slope limit, not on a worst-case count of the warp's stalls.
- The bench's check of the first row after `rst_n` accepts 0 to 4 rows past
  row E / 64 + 1, one row more than Interface Section 8 allows; the first
  rows of its runs lie within the section's bound.
- A raw host reset shorter than three `core_clk` cycles, which the 80 ns
  minimum of Interface Section 10 excludes, could reset the host halves of
  the FIFOs alone: the core halves' synchronizer may not see it.
- The first row after a host release is checked exactly only in `waitstop`,
  where the bench knows the cycle of the row's decision; elsewhere the
  dropped count is bounded.
- 22 clock gates never held live in release 1.7's sign-off runs, and 14
  unreachable holds of gated registers stay counted as uncovered (run record
  "Clock Gate Duty over Sign-off"); the duty was not run again on release
  1.8's gates.
- Sign-off's twelve runs take 62 s together in the simulator in the top's
  function run and 69 s in the partition's (`make ci-function-top` and
  `make ci-function-view` at `3985cbe`), over the 40 s after which sign-off
  notes that gate-level runs and mutants slow down.
- The camera clocks' stop detector in `view_ctrl` has the same gap rule as
  the host clock's (Interface Section 11), but no run makes a camera gap of
  8 or 9 cycles, so the fault caught in `host_ctrl` is not known to be
  caught there. No run makes a `host_clk` gap at the bound of a stop.
- The first-word check after a host release also reads `strip_ready`,
  which the bench drives itself; that part has not been seen to fail.
- The top's density stays under the kit's minimum until the chip assembly
  adds fill: the kit's density deck finds 128 markers in 12 of 19 rules on
  release 1.8's GDS, and the stricter antenna deck none (`make top-decks`
  in the release clone).
- No test generator was run, so the stuck-at coverage of the chains is not
  known.
- `make -n` of `make eco` still runs the start commit's own make, and the
  static IR drop assumes that the chip grid feeds every TopMetal2 strap
  (Odell-BIS Integration Notes, Section 6).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `bis_pkg`, wrappers in `lib/`, the partition in `view/`, the top in `top/` |
| `model/`, `tb/`, `tests/` | Reference model, the self-checking testbench, and patched copies for bad cases |
| `formal/` | Model checks of the crossing wrappers and proofs of unobservable mutants |
| `constraints/` | SDC of each level by mode and grade |
| `flow/`, `tools/` | Layout flow by stage and the ECO; everything that names the tools (`tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of both grades, locked limits and open items |
| `designs/` | Design descriptions of the partition and of grade 138 |
| `doc/` | Specification, Interface Specification, Integration Notes, design review |
| `runs/` | Table of runs, recorded sign-off figures, and a record of each run that decided something |
