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

**Release 1.7** keeps release 1.6's RTL and layout and prepares speed grade
138: the testbench takes every clock period, the grade has its own
constraints and sign-off configurations, and release 1.6's layout is timed
at the grade as a study. The Interface Specification now gives the exact
release of the host domain (Section 11.1), which the bench checks at every
host reset and restart. Figures of the 115.2 MHz grade come from one clean
`make signoff` at commit `e391aa5` (run record "Release 1.7") unless a
row names another run.

## Targets and results

The targets of both grades against the measured results are given below.
Rows marked *study* time release 1.6's layout at grade 138, which has no
layout of its own yet. Slack at the top from sign-off rests on the
partition's timing views and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `bis_view` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bar 30 | clean sign-off |
| Sign-off, `odell_bis` | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bar 31 | clean sign-off |
| Layout against release 1.6 | unchanged | GDS and DEF of both levels equal release 1.6's (SHA-256) | clean sign-off |
| Power at the workload, `bis_view` / `odell_bis` | at most 14.69 / 109.88 mW | 12.07 / 92.69 mW (top: an estimate with the partitions' own figures) | clean sign-off |
| Setup / hold, `bis_view`, func / shift | not negative | +1.815 / +0.073 ns; +18.172 / +0.073 ns | clean sign-off |
| Setup / hold, `odell_bis`, func / shift | not negative | +1.431 / +0.056 ns; +9.396 / +0.056 ns | clean sign-off |
| Flat setup / hold, func / shift | not negative, every flop clocked | +1.227 / +0.051 ns; +14.619 / +0.039 ns, 15,561 of 15,787 clock pins clocked (the rest spare flops) | `make checks` in the clean sign-off |
| Clock gate enables, flat, func | not negative | 123 gates, +2.136 / +0.323 ns | `make checks` |
| `scan_en` at every `SCE` pin, shift | not negative | +14.755 / +0.385 ns flat | `make checks` |
| Recovery / removal, flat | not negative | +2.253 / +0.213 ns | `make checks` |
| `core_clk` insertion / skew, flat | 5.1 / 0.7 ns | 3.862 / 0.310 ns | `make checks` |
| Die area, `bis_view` / `odell_bis` | 767,300 / 5,548,000 um2 | 767,217 / 5,532,109 um2 | clean sign-off |
| Static IR drop, `bis_view` / `odell_bis` | 2% / 1% | 0.052% / 0.096% | clean sign-off |
| Throughput | at most 768 core cycles a row | 768 | workload run |
| Host domain release (Interface Section 11.1) | exact edge at every host reset and restart | checked in 14 of 16 runs (not the capture runs); mutant 33 fails `waitstop-resetupper` | `make bench`, `make mutant-bad-33` |
| Coverage, lines / branches | 90% / 90%, not below release 1.6 | 99.01% / 96.50% top, 99.55% / 97.06% partition, at both grades | clean sign-off |
| Mutants caught | 85% of 30, 70% of 20; aim 27 of 30 and 19 of 20 at the top | 27 of 30 and 19 of 20 top, at both grades (6, 16, 24 and 100 proved unobservable); 30 of 30 and 20 of 20 partition | clean sign-off |
| Bench over seeds | every run passes | 3,245 runs, 0 failed, at `f1d6ce3`; seed 4318 of `waitstop` failed on a bench fault at `e391aa5` and is now a named case | `make seeds SEEDS=4300-4499` |
| Grade 138: bench, coverage, mutants | pass, scores not below 115.2 MHz | both levels pass, with the 115.2 MHz grade's coverage and mutant scores | `signoff run signoff/*_138.toml --only lock,design,bench,coverage,mutants` |
| Grade 138: bench over seeds | every run passes | 1,645 runs, 0 failed | `make seeds SEEDS=4200-4299 GRADE=138` |
| Grade 138: setup / hold, `bis_view` (*study*) | not negative | +0.411 / +0.073 ns | `signoff run signoff/bis_view_138.toml --only timing` |
| Grade 138: setup / hold, `odell_bis` (*study*) | not negative | -0.115 ns (3 endpoints, `cfg_valid`) / +0.056 ns | `signoff run signoff/odell_bis_138.toml --only timing` |
| Grade 138: flat setup / hold, func (*study*) | not negative | -0.196 ns, 11 endpoints at the top, TNS -1.670 ns / +0.051 ns | `make check-flat-timing-138` |
| CI | about 20 min | 16 min 4 s on a clean clone of `f1d6ce3` (24 min 54 s beside the release runs) | `.ci/run` on a clean clone |

Run record "Release 1.6 at Grade 138" gives the grade's slack by path class
and the fix that the grade's layout will take for each.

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
| 138 (study) | `facfd4c` | "Release 1.6 at Grade 138" | release 1.6's layout timed at grade 138; not a product |

A release is built from its commit in a work tree of its own, with its
`build/` linked to an empty folder:

```
git worktree add ../odell-bis-1.6 ea4eb50
ln -s /path/to/empty/folder ../odell-bis-1.6/build
make -C ../odell-bis-1.6 signoff
```

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
OpenSTA, KLayout, Yosys, Verilator, SymbiYosys, and the sign-off command
`signoff`. Only its SIGNOFF PASS counts as signed off. `build/` holds every
result and is never committed. The main commands are given below; the
Makefile's comments describe the rest.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command that CI runs: both grades' sources and bench, the 115.2 MHz grade's coverage and mutants, bench slices, bad cases, proofs, the partition's flow through placement and the project's checks on bad inputs | about 16 min |
| `make signoff` | Both levels from a clean checkout to GDS with their whole sign-off, then `make checks` | about 2 h |
| `make bench` / `make bench-signoff` | Every run of the testbench, or sign-off's twelve; `GRADE=138` runs them at the grade's periods | about 1 min |
| `make seeds SEEDS=A-B` | Every run over a range of seeds and the named cases of `tb/seed_cases.txt`; `GRADE=138` as above | about 50 min for 200 seeds at 6 jobs |
| `make mutants-bad` | The runs that catch the top's former survivors (7, 33), each failing on its patched copy | about 3 min |
| `make formal` | Model checks of the crossing wrappers and the proofs of the unobservable mutants | about 5 min |
| `make checks` | The project's own checks on the routed views: flat timing, clock trees, resets, scan, spares, views | about 15 min |
| `make check-flat-timing-138` | Flat timing of the routed views at grade 138, by path class (a study) | about 2 min |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC and scan order of both levels, read back in fresh timer sessions | about 5 min |
| `make eco` | The top's metal-only ECO on the spare cells, from the routed top of `ECO_START_COMMIT` | about 13 min |
| `make top-decks` | The kit's density deck and a stricter antenna deck on the top's GDS | about 28 min |

## Open

- Grade 138 has no layout yet. On release 1.6's layout the top misses setup
  at the grade on 11 endpoints flat (host inputs and the strip banks' write
  masks), and the study gives each class's fix.
- The first row after a host release is checked exactly only in `waitstop`,
  where the bench knows the cycle of the row's decision; elsewhere the
  dropped count is bounded.
- The top's mutant aim of 29 of 30 and 20 of 20 is not met: 27 and 19 at
  both grades. Survivors 6, 16, 24 and 100 are proved to change no output
  under legal inputs with `scan_mode` at 0; capture mode is not proved (run
  record "Surviving Mutants of the Top").
- 22 clock gates never hold live in a sign-off run, and 14 unreachable holds
  of gated registers stay counted as uncovered (run record "Clock Gate Duty
  over Sign-off").
- Sign-off's twelve runs take 61 to 65 s together in the simulator, over the 40 s
  after which sign-off notes that gate-level runs and mutants slow down.
- The top's DRC takes most of its sign-off (about 90 minutes), and the top's
  density stays under the kit's minimum until the chip assembly adds fill.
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
