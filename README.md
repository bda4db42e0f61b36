# Odell-BIS

Odell-BIS is the multi-view bevel image stitcher of a wafer edge inspection
processor. Four cameras view the spinning wafer's edge (top, both bevels,
bottom). Each of four identical view partitions, `bis_view`, captures one
camera's 10-bit pixel stream, resamples its lines onto an angular grid locked
to the spindle encoder, and warps them (quadratic radial remap, bilinear
interpolation). The top level, `odell_bis`, blends the four views into one
row of 1,856 pixels, registers each seam by a sum-of-absolute-differences
search fed back to the warps, and sends the rows to the host. It is built in
IHP SG13G2 at 115.2 MHz with 13 SRAMs.

![Routed top level](doc/odell_bis_route.png)

The picture is the routed top, 4,134.24 x 1,338.12 um, with the four
partitions along the south edge, the four strip banks and the output FIFO
along the north edge, drawn by `make top-picture-route`. The partition's own
picture is `doc/bis_view_route.png`.

**Release 1.1.** Every figure below comes from one clean `make signoff` at
commit `d1a3f61` (run record "Release 1.1"), unless
the row names another run. Both levels give SIGNOFF PASS there and every
check in `scripts/` passes. The release bars of both levels (`signoff run
--release`) give SIGNOFF PASS on the same build, and `make handoff` writes
and reads back both hand-off sets. Release 1.1 corrects the row
release rule of `row_sched` by an ECO on release 1.0's routed top, which
keeps every other cell where release 1.0 put it (run record
"Row Release ECO of the Top Level"). The partition is that of release 1.0, with
the same checksums.

## Releases

Each release is named by the commit of its figures, since a tag does not
travel with the main branch. The releases are given in the following table.

| Release | Commit of its figures | Run record | What changed |
|---|---|---|---|
| 1.0 | `0d1e4d4` (documents at `6b0bc20`) | "Release 1.0" | first release |
| 1.1 | `d1a3f61` | "Release 1.1", "Row Release ECO of the Top Level" | row release rule of Interface Section 8 by an ECO of the top; wrapper assertions; runs `rowwrap` and `drift` |

A release is built from its commit in a work tree of its own, with its
`build/` linked to an empty folder, by `make signoff` there. For release 1.1:

```
git worktree add ../odell-bis-1.1 d1a3f61
ln -s /path/to/empty/folder ../odell-bis-1.1/build
make -C ../odell-bis-1.1 signoff
```

Release 1.0 is built the same way from `6b0bc20`. Release 1.1's make
builds release 1.0's routed top from `6b0bc20` by itself before its ECO, so
the repository's history must reach that commit.

The top's ECO starts from the routed top that `make top-route` leaves in
`build/odell_bis` at an earlier commit, named by `ECO_START_COMMIT` in the
Makefile. This is release 1.0's `6b0bc20` until release 1.2 lands.
`make eco` unpacks that commit by `git archive` into
`build/eco-start/<hash>/src`, builds its routed top there with the commit's
own Makefile, and patches it in `build/odell_bis/eco/`. With
`ECO_START_DIR=build/odell_bis` the ECO starts from this tree's own routed
top instead and works in `build/odell_bis/eco_local/`. When the current
synthesis has no changed point against the start's, `make eco` says so and
ends without writing a patched database, DEF or GDS. Its steps rerun when
the content of their inputs changes, as the flow's stages do, so a rebuilt
start with the same content reruns none of them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `bis_view` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | clean sign-off |
| Sign-off, `odell_bis` | SIGNOFF PASS | SIGNOFF PASS, 31 checks (with `frozen`) | clean sign-off |
| ECO of the top against release 1.0 | placement, pins, pin order, outline and clock tree kept | 123 cells added, 46 removed, 0 resized, 0 moved; 258 nets rerouted | clean sign-off (`frozen`) |
| Setup / hold, `bis_view`, func | not negative | +2.110 / +0.055 ns | clean sign-off |
| Setup / hold, `bis_view`, shift | not negative | +18.098 / +0.055 ns | clean sign-off |
| Setup / hold, `odell_bis`, func | not negative | +1.258 / +0.090 ns (estimate: partition timing views) | clean sign-off |
| Setup / hold, `odell_bis`, shift | not negative | +11.127 / +0.090 ns (estimate: partition timing views) | clean sign-off |
| Flat setup / hold, both levels, func | not negative | +1.039 / +0.043 ns | clean sign-off, `make checks` |
| Flat setup / hold, both levels, shift | not negative | +15.797 / +0.043 ns (port bounds +11.040 ns) | clean sign-off, `make checks` |
| Recovery / removal, every reset pin, flat | not negative | +2.619 / +0.171 ns, 15,537 pins | clean sign-off, `make reset-report` |
| Reset release within one synchronizer cycle | within the cycle | at most 5.300 of 8.680 ns | run record "Reset Slack Summary" (`make reset-report`) |
| `core_clk` insertion / skew, flat | 5.1 / 0.7 ns | 3.247 / 0.129 ns | clean sign-off, `make checks` |
| Camera clock insertion / skew, flat | 4.6 / 0.6 ns | 1.397 / 0.029 ns | clean sign-off, `make checks` |
| `host_clk` insertion / skew, flat | 2.7 / 0.6 ns | 1.149 / 0.021 ns | clean sign-off, `make checks` |
| Partition starting utilization | 56% | 55.7% (59.1% routed) | clean sign-off, `make checks` |
| Channels between partitions | at most 40 um | 39.84 um | clean sign-off, `make checks` |
| Die area, `bis_view` | at most 767,300 um2 | 767,217 um2 (999.84 x 767.34 um) | clean sign-off |
| Die area, `odell_bis` | at most 5,548,000 um2 | 5,532,109 um2 (4,134.24 x 1,338.12 um) | clean sign-off |
| Static IR drop, `bis_view` | 2% (its share) | 0.053% | clean sign-off |
| Static IR drop, `odell_bis` | 1% (its share) | 0.088% | clean sign-off |
| Cells, both levels | about 77,000 | 78,722 synthesized, 97,666 placed (`SEAM_SHIFTS` 4) | clean sign-off |
| Throughput | at most 768 core cycles a row | 768 (workload run) | clean sign-off |
| Clock stop and restart | under 50,000 cycles, 4 stops of each clock, other views exact, rejoin within 2 rows | 49,942 cycles, 20 stops, 56 rows exact, every rejoin 0 rows late | run record "Clock Stop and Restart Simulation" |
| Coverage, lines / branches | 90% / 90% | 99.15% / 98.68% top, 99.71% / 99.21% partition | clean sign-off |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 and 20 of 20 top, 30 of 30 and 20 of 20 partition | clean sign-off |
| Power at the workload | -- | 129.4 mW top with partitions, 17.3 mW a partition | clean sign-off |

The top's slack from sign-off rests on the partition's timing views, so it
is an estimate. Flat timing of both netlists confirms it: every path between
the levels meets hold in shift by +0.188 ns or more, and the flat worst of
+0.043 ns lies inside a partition, at an SRAM input. Sign-off reads the flow
platform's cell Liberty, the flow and the checks the kit's, which explains
the rest of the difference (run record "Clean Sign-off of Both Levels",
Section 5).

The placed total is 27% over the stated size because the top needs about
three times its planned 13,000 cells, while a partition needs fewer than its
planned 16,000 (Odell-BIS Specification, Section 2). `SEAM_SHIFTS` is 4, which brings
the synthesized total nearest the stated size; nothing was added or removed
to reach a number.

## Closed

- Both levels signed off in one clean run: `make signoff` from a fresh clone
  at `d1a3f61`, SIGNOFF PASS at both levels, every check in `scripts/`
  passing; the release bars of both levels pass, and `make handoff` writes
  and reads back both sets. `signoff/pending` is empty.
- The row release rule of the interface specification (Section 8): the run
  `rowwrap` fails on release 1.0's `row_sched` and passes on release 1.1's;
  the top is patched by `make eco` on release 1.0's routed top, and
  sign-off's `frozen` check holds placement, pins, pin order, outline and
  clock tree to release 1.0 (123 cells added, 46 removed, none moved).
- The former misses `stopreset` and `capturereset` pass: their assertions in
  the crossing wrappers now look back only over clock edges after the unit's
  last reset, and `make lib-sim-bad` shows each failing on a broken copy of
  its unit. The design was right in both.
- `stopreset` holds `host_rst_n` as the reset table of the Odell-BIS
  Interface Specification (Section 10) asks. The reset falls with `rst_n`
  while `host_clk` is stopped and is released after eight whole cycles of
  the restarted clock (2,284.6 ns in all in `make bench`). With release
  1.0's `a_release_seen` put back in a copy of `reset_sync`, the run still
  fails at `u_toggle_rst_sync`, as it did at release 1.0.
- The bench holds `scan_clk` at 0 while `scan_mode` is 0, and the run
  `drift` runs every camera clock and `host_clk` off nominal, within the 200
  ppm that the interface specification states, so each crossing slips
  through every phase of `core_clk`.
- The partition's timing views carry the arcs of both modes (`make
  check-view-arcs`); hand-off views of both levels (`make handoff`), read
  back in fresh timer sessions.

## Open

- Four top mutants survive (26 of 30, the bar is 26); Odell-BIS Specification,
  Section 10.2, gives why no port shows them.
- Sign-off's bench runs take 49 s in all at the partition and 50 s at the
  top (run record Release 1.1),
  over the 40 s after which sign-off notes that gate-level runs and mutants
  slow down. It is a note, not a failure.
- Sign-off takes twelve runs, so `stopreset` is not among them. It runs in
  `make bench`, and in `make ci` through `make bench-ci`. In sign-off
  `capturereset`, which begins as `capture` does, stands for both.
- After `rst_n` the awaited row is row 1. With the encoder in the upper half
  of its range, Section 8 holds it there until the encoder passes row 1, up
  to 2^17 rows. This follows the specification as written; the bench lets
  the encoder climb to row 1 after each `rst_n`.
- `scan_en` is constant in both modes and so untimed; its tree is repaired
  for slew only.
- The stricter antenna deck and the kit's density deck are not part of
  `make signoff`; both were run by hand on release 1.1's top GDS (run record
  Release 1.1, Section 5). The antenna deck found no violation. The top's
  GDS holds no fill: its densities lie under the kit's minimum on Activ,
  Metal1 to Metal5, TopMetal1 and TopMetal2, and fill is left to the chip
  assembly.
- A dry run (`make -n`) of `make eco`, or of a target that needs it, still
  runs the start commit's own make for real, because make runs a line that
  names `$(MAKE)` even under `-n`. In the release 1.1 run this rebuilt
  release 1.0's routed top, and the ECO's steps, which then went by file
  dates, were redone with byte-identical results (run record Release 1.1,
  Section 1). The steps now go by content stamps and are not redone.
- The static IR drop assumes that the chip grid feeds every TopMetal2 strap
  of the top along its length (Odell-BIS Integration Notes, Section 6).
- In the flow's own stages the shift budgets' mean arrival can take an SRAM
  clock pin among the partition's registers; this moves only the flow's
  repair targets, not what sign-off judges.

## Building

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD and
OpenSTA, KLayout, Yosys, Verilator, SymbiYosys, and the sign-off command
`signoff`, which judges the design. Only its SIGNOFF PASS counts as signed
off. `build/` holds every result and is never committed.

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command, which CI runs: sign-off groups lock, design, bench, coverage and mutants at both levels, the bench run `stopreset`, model checks of the crossing wrappers, the partition's flow with its equivalence proof, floorplan and early sign-off checks, and the project's checks on bad inputs | about 15 min |
| `make signoff` | The partition from a clean checkout to GDS and its whole sign-off, release 1.0's top rebuilt from its commit, the ECO of the top, its whole sign-off, then `make checks` (`SIGNOFF_FLAGS=--record` records the figures in `runs/`) | about 2 h 25 min (partition 16 min, ECO 20 min, top sign-off 90 min, checks 18 min) |
| `make eco` | The top's ECO on the routed top of `ECO_START_COMMIT`, one database a step, in `build/odell_bis/eco/`, or only the change search when no point changed | about 11 min, 20 min with the start's own build |
| `make eco-start` | The routed top of `ECO_START_COMMIT`, built from its commit under `build/eco-start/` | about 9 min |
| `make release-1.0` | Release 1.0's routed top, built from commit `6b0bc20` under `build/eco-start/` and linked as `build/release-1.0`, where sign-off's `frozen` check reads it | about 9 min |
| `make lib-sim-bad` | The wrapper self-check on seven broken copies of the wrappers, each of which must fail its named assertions | about 2 min |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC of both levels into `build/handoff/`, read back in fresh timer sessions | about 3 min, and about 13 min when the ECO's steps rerun |
| `make restart-sim` | The clock stop and restart simulation and its record | seconds |
| `make reset-report` | Flat recovery and removal of every reset pin, and `runs/reset_slack_summary.rst` | about 3 min |
| `make bench` | Every run of the testbench | about 1 min |
| `make spares` | The spare-cell islands of both routed levels against their targets (Odell-BIS Specification, Section 9.5); `make spares-bad` shows the check refusing a layout with one island removed | seconds |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `bis_pkg`, wrappers in `lib/`, the partition in `view/`, the top in `top/` |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench |
| `formal/` | Model checks of the crossing wrappers with two asynchronous clocks |
| `constraints/` | SDC of each level by mode (`func`, `shift`), and the constraints of the timing views |
| `flow/` | Stage scripts of the layout flow, one per stage, the top's ECO (`flow/eco/`) and the hand-off views |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Table of runs, recorded sign-off figures, and a record of each run that decided something |
