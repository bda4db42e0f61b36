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
along the north edge, drawn by `make top-picture-route`. Spare-cell islands
are marked in magenta, and the clock gates with the gated clock nets at
their outputs in yellow. The partition's own picture is
`doc/bis_view_route.png`. `doc/odell_bis_patch.png` and
`doc/odell_bis_patch_1_4.png` show the metal-only patches of releases 1.3
and 1.4 on their spare cells, drawn at those releases.

**Release 1.6.** Every figure below comes from one clean `make signoff` at
commit `ea4eb50` (run record "Release 1.6"), unless the row names another
run. Release 1.6 keeps release 1.5's RTL and layout, byte for byte, and
strengthens what judges them. Sign-off's twelve runs now play all fifteen
scenarios of the testbench, the seam run catches one more of release 1.5's
surviving mutants, and four survivors are proved to change no output under
legal inputs. Every clock gate's duty is measured in every sign-off run.
The shift constraints hold no port that reaches a clock gate enable, so
every flop is timed in shift, and flat timing and the hand-off read-back
fail on any unclocked flop or gate. Both levels give SIGNOFF PASS, with
`signoff/pending` empty.

## Releases

Each release is named by the commit of its figures, since a tag does not
travel with the main branch. The releases are given in the following table.

| Release | Commit of its figures | Run record | What changed |
|---|---|---|---|
| 1.0 | `0d1e4d4` (documents at `6b0bc20`) | "Release 1.0" | first release |
| 1.1 | `d1a3f61` | "Release 1.1", "Row Release ECO of the Top Level" | row release rule of Interface Section 8 by an ECO of the top; wrapper assertions; runs `rowwrap` and `drift` |
| 1.2 | `c321fc2` | "Release 1.2", "Spare-Cell Islands" | full respin of both levels: spare-cell islands, ten scan chains of 1,553 or 1,554 flops, `stopreset` as the interface states, ECO steps by content and by start commit |
| 1.3 | `8c3df5e` | "Release 1.3" | first resynchronisation after `rst_n` (Interface Section 8) by a metal-only ECO of release 1.2's top on its spare cells; run `resetupper` |
| 1.4 | `ee9c630` | "Release 1.4", "Seed Regression of Release 1.4" | seed regression with every failure traced and fixed at its cause; strobe during `rst_n` not captured (Interface Section 2) by a metal-only ECO of release 1.3's top on one spare; run `strobereset` |
| 1.5 | `1816b75` | "Release 1.5", "Power of Release 1.4", "Layout Try for Release 1.5" | clock gating at both levels in a full-layer respin with release 1.4's outlines and pins; proofs against release 1.4's RTL; tie cells within each island, lockup latches on the scan clock tree, a `scan_en` tree with its shift timing; the top's mutant score open |
| 1.6 | `ea4eb50` | "Release 1.6", "Surviving Mutants of the Top", "Clock Gate Duty over Sign-off" | release 1.5's layout judged anew: fifteen scenarios in sign-off's twelve runs, a test or a proof for each surviving mutant, every clock gate's duty, every flop timed in shift; both levels SIGNOFF PASS |

A release is built from its commit in a work tree of its own, with its
`build/` linked to an empty folder, by `make signoff` there. For release 1.1:

```
git worktree add ../odell-bis-1.1 d1a3f61
ln -s /path/to/empty/folder ../odell-bis-1.1/build
make -C ../odell-bis-1.1 signoff
```

Release 1.0 is built the same way from `6b0bc20`, release 1.2 from
`c321fc2`, release 1.3 from `8c3df5e`, release 1.4 from `ee9c630`, and
releases 1.5 and 1.6 from their commits in the table. `make release-1.4` builds release
1.4's routed top from `ee9c630` and checks its checksum. Release 1.1's make builds release 1.0's routed top from `6b0bc20` by
itself before its ECO, release 1.3's builds release 1.2's from `c321fc2`,
and release 1.4's builds release 1.3's from `8c3df5e`, which in turn builds
release 1.2's, so the repository's history must reach those commits.

Release 1.5 lays both levels out again with the whole flow (`make
view-route`, `make top-route`), and sign-off, the checks and the hand-off
read `build/odell_bis/final`. The top's ECO of `flow/eco` is kept for later
metal-only changes: it starts from the routed top of `ECO_START_COMMIT` in
the Makefile, unpacked by `git archive` into `build/eco-start/<hash>/src` and
built there with that commit's own Makefile, maps a gate-level patch written
for the spare kinds (`ECO_PATCH`) onto the nearest unused spares, and
patches it in `build/odell_bis/eco/`. Its steps rerun when the content of
their inputs changes, as the flow's stages do.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, `bis_view` | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bar 30 | clean sign-off |
| Sign-off, `odell_bis` | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bar 31 | clean sign-off |
| Power at the workload, `bis_view` | at most 14.69 mW (15% below release 1.4) | 12.07 mW, as at release 1.5 (17.28 mW at release 1.4) | clean sign-off |
| Power at the workload, `odell_bis` | at most 109.88 mW (15% below release 1.4) | 92.69 mW with the partitions' own figures, an estimate, as at release 1.5 (129.27 mW at release 1.4) | clean sign-off |
| Function against release 1.4 | equal at every output and register | both levels' synthesis proved equal to release 1.4's RTL; a copy with one gate enable inverted is found unequal | `make equiv-1.4`, `make equiv-1.4-bad` |
| Outlines, pins, pin order, partition places | release 1.4's | equal | `make check-views` |
| Bench over seeds | every run passes on every seed | 3,244 runs of seeds 4000 to 4199 and the named cases, 0 failed | `make seeds` at `ea4eb50` |
| First row after `rst_n`, encoder in the upper half | at most 4 rows past the first captured strobe's row (Interface Section 8) | 1 row (`resetupper`, Makefile's seed); at most 4 over seeds 4000 to 4199 (seeds 4009, 4132, 4145, 4158) | `make bench`, `make seeds` |
| Setup / hold, `bis_view`, func | not negative | +1.815 / +0.073 ns | clean sign-off |
| Setup / hold, `bis_view`, shift | not negative | +18.172 / +0.073 ns | clean sign-off |
| Setup / hold, `odell_bis`, func | not negative | +1.431 / +0.056 ns (estimate: partition timing views) | clean sign-off |
| Setup / hold, `odell_bis`, shift | not negative | +9.396 / +0.056 ns (estimate: partition timing views) | clean sign-off |
| Flat setup / hold, both levels, func | not negative | +1.227 / +0.051 ns | clean sign-off, `make checks` |
| Flat setup / hold, both levels, shift | not negative, every flop clocked | +14.619 / +0.039 ns (port bounds +9.303 ns); 15,561 of 15,787 register clock pins clocked, the rest spare flops | clean sign-off, `make checks` |
| Clock gate enables, flat, func | not negative | 123 gates, setup +2.136 ns (slow), hold +0.323 ns (fast) | clean sign-off, `make checks` |
| `scan_en` at every `SCE` pin, shift | not negative | +14.755 / +0.385 ns at the top flat, +0.142 ns hold in the partition | clean sign-off, `make checks` |
| Recovery / removal, every reset pin, flat | not negative | +2.253 / +0.213 ns, 15,773 pins | clean sign-off, `make checks` |
| Reset release within one synchronizer cycle | within the cycle | at most 5.824 of 8.680 ns | clean sign-off, `make checks` |
| `core_clk` insertion / skew, flat | 5.1 / 0.7 ns | 3.862 / 0.310 ns | clean sign-off, `make checks` |
| Camera clock insertion / skew, flat | 4.6 / 0.6 ns | 1.521 / 0.053 ns | clean sign-off, `make checks` |
| `host_clk` insertion / skew, flat | 2.7 / 0.6 ns | 2.005 / 0.240 ns | clean sign-off, `make checks` |
| Partition starting utilization | 56% | 55.8% at the floorplan (60.7% routed) | clean sign-off, `make checks` |
| Channels between partitions | at most 40 um | 39.84 um | clean sign-off, `make checks` |
| Die area, `bis_view` | at most 767,300 um2 | 767,217 um2 (999.84 x 767.34 um) | clean sign-off |
| Die area, `odell_bis` | at most 5,548,000 um2 | 5,532,109 um2 (4,134.24 x 1,338.12 um) | clean sign-off |
| Static IR drop, `bis_view` | 2% (its share) | 0.052% | clean sign-off |
| Static IR drop, `odell_bis` | 1% (its share) | 0.096% | clean sign-off |
| Cells, both levels | about 77,000 | 78,990 in the synthesis, 102,570 placed with 3,842 spares (`SEAM_SHIFTS` 4) | clean sign-off |
| Spare islands | count by kind, 1-3% of cell area, 150 um to any logic cell, at most 8 inputs a tie cell | 32 islands, 2.47%, 133.0 um partition; 98 islands, 2.59%, 135.4 um top; no spare used; largest tie fanout 8 | clean sign-off, `make checks` (`make spares`) |
| Scan chains | ten, longest at most 3% over the mean, every flop but the spares | 1,553 or 1,555 flops, +0.10%; 1,555 shift cycles, 62.20 us a pattern at 25 MHz | clean sign-off, `make checks` |
| Throughput | at most 768 core cycles a row | 768 (workload run) | clean sign-off |
| Clock stop and restart | 4 stops of each clock, other views exact, rejoin within 2 rows | 20 stops, 58 rows checked against the model, each view's first row at most 2 rows after the first certain one, as at release 1.4 | sign-off's run `restart` in the clean sign-off |
| Coverage, lines / branches | 90% / 90%, and not below release 1.5 | 99.01% / 96.50% top, 99.55% / 97.06% partition, with 20 and 14 exclusions of unreachable gated holds | clean sign-off |
| Mutants caught | 85% of 30, 70% of 20 control; aim 29 of 30 and 20 of 20 at the top | 26 of 30 and 19 of 20 top, with 6, 16, 24 and 100 proved unobservable and 33 open; 30 of 30 and 20 of 20 partition | clean sign-off, `make formal-mutants` |
| Scenarios in sign-off's runs | all fifteen in twelve runs | all fifteen; `stopreset`, `resetupper` and `strobereset` play after `backpressure`, `waitstop` and `drift` | clean sign-off |
| Clock gates loading in sign-off's runs | all 123 | 122; `cfg_rx`'s spare word gate is proved never to load under legal inputs | `make gate-duty` at `9c43d79` |
| Hand-off read-back, both levels, both modes | every session passes, no unclocked flop | every session passes; the top's set with release 1.5's shift constraints is refused for its 16 spare word flops | `make handoff` in the release clone |
| CI | about 20 min | 13 min 52 s on a clean clone (19 min 3 s beside the release run) | `.ci/run` at `44e3a6e` and `ea4eb50` |

The top's slack from sign-off rests on the partition's timing views, so it
is an estimate. Flat timing of both netlists confirms it; the flat worst
hold in shift, +0.039 ns, is a scan input into a top flop at the fast
corner. Sign-off reads the flow
platform's cell Liberty, the flow and the checks the kit's, which explains
the rest of the difference (run record "Clean Sign-off of Both Levels",
Section 5). Every figure is compared with release 1.5's, and the moves are
explained, in run record "Release 1.6", Section 7.

The placed total is 33% over the stated size because the top needs about
three times its planned 13,000 cells, while a partition needs fewer than its
planned 16,000 (Odell-BIS Specification, Section 2), and the spare islands
add 3,842 cells. `SEAM_SHIFTS` is 4, which brings the synthesized total
nearest the stated size; nothing was added or removed to reach a number.

## Closed

- Release 1.6, release 1.5's RTL and layout signed off in one clean run:
  `make signoff` from a fresh clone at `ea4eb50`, SIGNOFF PASS at both
  levels with `signoff/pending` empty; every check in `scripts/` passes;
  the release bars of both levels pass; `make handoff` writes both sets and
  reads them back in both modes; the GDS and DEF of both levels equal
  release 1.5's.
- All fifteen scenarios of the testbench play inside sign-off's twelve runs
  (`+then=RUN +then_seed=N`), each with its own checks, bounds and verdict,
  and the chained runs fail on release 1.2's and 1.3's RTL by the added
  scenario alone (in CI). The workload run is unchanged.
- Each surviving mutant of release 1.5's top has an answer: mutant 7 fails
  the seam run (`make mutants-bad`, in CI), and mutants 6, 16, 24 and 100
  are proved to change no output under legal inputs, each on its patched
  copy (`make formal-mutants`, in CI); mutant 33 stays open (see Open).
- Every clock gate's duty in every sign-off run is measured (`make
  gate-duty`, `runs/gate_duty.tsv`); every gate but `cfg_rx`'s spare word
  gate loads, and the gates that never hold live have their reasons (run
  record "Clock Gate Duty over Sign-off"). The unreachable holds of gated
  registers take sign-off coverage exclusions with their reasons, and
  coverage is above release 1.5's at both levels.
- Every flop is timed in shift: the shift constraints hold no port that
  reaches a clock gate enable, each constant has its reason, and sign-off's
  shift timing now clocks `cfg_rx`'s 16 spare word flops, which it did not
  at release 1.5 (run record "Release 1.6", Section 6). Flat timing and the
  hand-off read-back fail on an unclocked flop or gate, with bad cases in
  `make checks-bad` and in `make handoff` (release 1.5's constraints).
- CI runs its independent steps four at a time and passed in 13 min 52 s
  on a clean clone (release 1.5: 24 min 19 s).
- The Integration Notes give release 1.6's figures wholly, read by `make
  integration-figures` from the release build.
- Release 1.5, both levels laid out again with clock gates and signed off
  in one clean run at `1816b75`: SIGNOFF PASS for `bis_view` and SIGNOFF
  OPEN for `odell_bis` on its mutant score, closed at release 1.6.
- Clock gating at both levels (Odell-BIS Specification, Section 6.1): 20
  gates in the partition beside its root gate and 39 at the top, each on
  its register group's own load condition with `scan_en` as test enable.
  The workload power is 12.07 mW a partition (target 14.69 mW, release 1.4
  17.28 mW) and 92.69 mW at the top with its partitions (target 109.88 mW,
  release 1.4 129.27 mW). Run record "Power of Release 1.4" gives the
  analysis and plan, and `make power-duty` measures every load condition's
  and gate's duty over the workload run.
- Both levels' synthesis is proved equal to release 1.4's RTL at every
  output and register (`make equiv-1.4`, in CI and `make checks`), and
  `make equiv-1.4-bad` sees the proof fail on a copy with one gate enable
  inverted at each level.
- The logic of release 1.3's and 1.4's patches comes from the RTL's
  synthesis, so its flops are on the scan chains; no spare is used.
- No tie cell drives more than 8 inputs (four tie-low cells an island), and
  `make spares` fails above 8; the lockup latches behind the partition
  chains take `scan_clk` from each partition's `scan_clk` pin net, behind
  its delay buffers; `scan_en` has a buffer tree at both levels, every sink
  at one depth, and `make check-scan-enable` times it against `scan_clk` at
  every `SCE` pin of flops and gates; `make check-views` holds both levels
  to release 1.4's outlines, pins, pin order and partition places
  (Odell-BIS Specification, Section 9.2), and `make release-1.4` builds
  release 1.4's routed top, checks its checksum and writes that table again.
  Each check has a bad case in `make checks-bad`.
- Flat timing lists each clock gate with the worst setup and hold of its
  enable in func (`make check-flat-timing`).
- Release 1.4, a metal-only change of release 1.3's routed top, signed off
  in one clean run: `make signoff` from a fresh clone at `ee9c630`, SIGNOFF
  PASS at both levels with `frozen` passing at the top against release
  1.3, every check in `scripts/` passing; the release bars of both levels
  pass, and `make handoff` writes and reads back both sets.
  `signoff/pending` is empty.
- The seed regression: 3,000 runs of seeds 100 to 299 on release 1.3 failed
  43 times in seven causes, each traced with a probe at the failing time and
  written up in run record "Seed Regression of Release 1.4". Every failing
  seed is a named case in `tb/seed_cases.txt`, rerun by `make seeds` and by
  CI. `rowwrap` with seed 59 was a bench drive in the time step of a clock
  edge, as were four more; the bench now keeps drives and edges on odd and
  even picoseconds and checks it.
- A strobe that rose during `rst_n` was captured from an unheld bus after the
  release (a design fault). The run `strobereset` fails on release 1.3's RTL
  (`make strobereset-bad`, in CI) and passes now.
- The change search of the ECO proved each point assuming the others equal,
  and found 8 of this change's 26 points; each point now has a signal of its
  own, and release 1.3's search still finds its 18 changed and 6 added.
- The settle wait of `row_sched` is 8 cycles in the RTL and in the Odell-BIS
  Interface Specification, Section 8, which gives its reason; that section
  also derives `resetupper`'s bound of 4 rows, and Section 11 bounds the
  rejoin after a restart.
- `runs/reset_slack_summary.rst` gives release 1.4's reset groups.
- Release 1.3, a metal-only change of release 1.2's routed top, signed off
  in one clean run: `make signoff` from a fresh clone at `8c3df5e`, SIGNOFF
  PASS at both levels with `frozen` passing at the top (base layers, pins,
  pin order, outline, and TopMetal1, TopVia2 and TopMetal2 held), every
  check in `scripts/` passing; the release bars of both levels pass, and
  `make handoff` writes and reads back both sets. `signoff/pending` is
  empty.
- The first row after `rst_n` (Odell-BIS Interface Specification, Section
  8): once a position has been captured, the first decision without a ready
  view takes the encoder's row whichever way it lies, so the first row is
  released within 4 rows of the first strobe's row instead of up to 2^17
  rows later. The run `resetupper` checks it against the model; `make
  resetupper-bad`, which CI runs, shows it failing on release 1.2's RTL.
- The fix is made on twelve spare cells of two islands next to `row_sched`
  (Odell-BIS Specification, Section 9.6): no cell was added, removed,
  resized or moved, and only Metal1 to Metal5 and Via1 to Via4 changed
  (`make gds-layers`). The patch is proved equal to the new RTL's synthesis
  at its 24 changed points, and sign-off's `equiv` matches the spare flops
  to the new registers by function. `make spares` counts the spares used and
  left by kind against the list in `flow/top/spare_use.tcl`.
- The stricter antenna deck and the kit's density deck ran on release 1.4's
  top GDS (`make top-decks`): no antenna violation; 132 density markers, as
  on release 1.3, from a GDS without fill (see Open).
- The top's shift setup move from release 1.1 to 1.2 (1.395 ns) is traced
  in full (run record "Top Shift Setup from Release 1.1 to 1.2").
- Release 1.2, both levels laid out again and signed off in one clean run:
  `make signoff` from a fresh clone at `c321fc2`, SIGNOFF PASS at both
  levels, every check in `scripts/` passing; the release bars of both
  levels pass, and `make handoff` writes and reads back both sets.
  `signoff/pending` is empty.
- Spare-cell islands at both levels, placed by a stage of their own after
  placement and before the clock trees (Odell-BIS Specification, Section
  9.5), checked by `make spares` and marked in magenta in both layout
  pictures; `make spares-bad` shows the check refusing a layout with one
  island removed.
- Ten scan chains of 1,553 or 1,554 flops on `scan_in[9:0]` and
  `scan_out[9:0]`: each partition chain leads into a segment of top flops
  near its scan pins (Odell-BIS Specification, Section 10.1). A pattern
  shifts in 1,554 cycles instead of 3,292. The scan check fails a chain more
  than 3% over the mean and a spare flop on a chain, and both hand-off sets
  hold their chain order.
- The ECO's steps rerun by the content of their inputs, and `make eco`
  starts from the routed top of `ECO_START_COMMIT`, now release 1.2's
  commit; started there with the current RTL it reports no changed point
  and writes no patched database.
- The row release rule of the interface specification (Section 8), since
  release 1.1: the run `rowwrap` fails on release 1.0's `row_sched` and
  passes on release 1.1's.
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

- The top catches 26 of 30 drawn mutants and 19 of 20 control mutants,
  which passes sign-off's bars (26 and 14) but not this release's aim of 29
  and 20. Of the survivors, mutants 6, 16, 24 and 100 are proved to change
  no output under legal inputs, each on its patched copy with `scan_mode` at
  0 (`make formal-mutants`). Capture mode is not proved. Mutant 33 releases
  `host_down` three cycles early. The Odell-BIS Interface Specification,
  Section 11.1, now gives the release edge, and the sign-off run
  `waitstop-resetupper` fails on the mutant's copy (`make mutant-bad-33`,
  part of `make mutants-bad`). Sign-off's mutant step has not been run
  since, so the top's score above is still release 1.6's, at sign-off's bar
  with no margin.
- 22 gates never hold their registers against different load data in any
  sign-off run, and 14 unreachable holds of gated registers stay counted as
  uncovered branches, because their line text also stands on reachable
  lines (run record "Clock Gate Duty over Sign-off"). One reachable branch
  lost its coverage with the gates: `row_out`'s cut of a row whose last
  read is in flight when `host_down` rises. The exclusions hold for func
  only: with `scan_en` at 1 every gate opens.
- Sign-off's twelve runs take about 75 s together in the simulator, over
  the 40 s after which sign-off notes that gate-level runs and mutants slow
  down; it is a note, not a failure. In every run the first fall of `rst_n`
  at 1 ns does not reach the design in the simulator, which starts from its
  power-up state; a second scenario of a run starts 2 ps after its reset
  falls for that reason. Moving the first run's reset the same way would
  change every run and seed case, and was not done.
- The top's DRC is the long pole of its sign-off: the kit's extra rules run
  flat on one core each and are left out of the release bars at this size
  (run record "Release 1.2", Section 5). Top sign-off stops unless the
  partition's passing whole run on its current GDS is present, since
  without it the partitions are checked flat inside the top and the
  latch-up rules take four to five times as long.
- The bound of `resetupper`, 4 rows past the first strobe's row, is derived
  in the Odell-BIS Interface Specification, Section 8. One seed of 100 to
  299 reached 4 on release 1.3, so the bound has no margin in every seed.
- The seed regression's weaknesses, listed in run record "Seed Regression of
  Release 1.4", Section 4: rows with a line of two legal tags skip the pixel
  comparison, the encoder's strobes can fall on a held camera's line start,
  the seam window check passes a held offset, two clock edges in one time
  step are not kept apart, and the specification gives no minimum width of
  `enc_strobe`. A bad first capture after `rst_n` can still hold output for
  up to 2^17 rows, as the specification states.
- The largest groups left on a free-running clock load on every cycle by
  their RTL (the strip banks' write data and masks, the seam searches'
  differences, the interpolation stages), so they cannot be gated on their
  own conditions (run record "Power of Release 1.4", Section 5).
- The top's density: the kit's density deck finds Activ and Metal1 to
  TopMetal2 under their minimum densities (132 markers in 13 of 20 rules on
  release 1.6's GDS, `make top-decks` in the release clone), because the GDS
  holds no fill. Fill is left to the chip assembly. The stricter antenna
  deck finds no marker.
- No test generator was run, so the stuck-at coverage of the chains is not
  known.
- A dry run (`make -n`) of `make eco`, or of a target that needs it, still
  runs the start commit's own make for real, because make runs a line that
  names `$(MAKE)` even under `-n`.
- The static IR drop assumes that the chip grid feeds every TopMetal2 strap
  of the top along its length (Odell-BIS Integration Notes, Section 6).
- The Integration Notes give release 1.6's figures from its release build.
  Not measured there: the scan wiring, the spread of `scan_clk` and the
  `strip_clk` delay in shift, and the partition's clock arrivals with a
  driver on each pin.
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
| `make ci` | The test command, which CI runs, four steps at a time (`CI_JOBS`): sign-off groups lock, design, bench, coverage and mutants at both levels, the list of sign-off's runs against `make bench-signoff`, the bench runs `stopreset`, `resetupper` and `strobereset` alone, the seed regression's CI slice (`make seeds-ci`), `resetupper` on release 1.2's RTL and `strobereset` on release 1.3's, alone and inside the sign-off runs that play them, which must fail, the runs that must fail on the top's surviving mutants (`make mutants-bad`), model checks of the crossing wrappers and the proofs of the unobservable mutants, the partition's flow with its equivalence proof, floorplan and early sign-off checks, both levels' synthesis proved against release 1.4's RTL with a bad copy that must fail, and the project's checks on bad inputs | about 14 min |
| `make signoff` | Both levels from a clean checkout to GDS, each with its whole sign-off, the partition first, then `make checks` (`SIGNOFF_FLAGS=--record` records the figures in `runs/`) | about 2 h (partition 17 min, top to GDS 4 min, top sign-off 90 min of which DRC 5,391 s, checks 13 min) |
| `make equiv-1.4` | Both levels' synthesis against release 1.4's RTL, unpacked from `ee9c630`, in two proofs each; `make equiv-1.4-bad` shows the proof failing on a copy with one gate enable inverted at each level | about 5 min |
| `make eco` | The top's ECO on the routed top of `ECO_START_COMMIT`: the change search, the patch of `ECO_PATCH` mapped onto spares, and one database a step in `build/odell_bis/eco/`, or only the change search when no point changed | about 13 min, 17 min with the start's own build |
| `make eco-start` | The routed top of `ECO_START_COMMIT`, built from its commit under `build/eco-start/` | about 9 min |
| `make release-1.0` | Release 1.0's routed top, built from commit `6b0bc20` under `build/eco-start/` and linked as `build/release-1.0` | about 9 min |
| `make release-1.2` | Release 1.2's routed top, built from commit `c321fc2` and linked as `build/release-1.2` | about 9 min |
| `make release-1.3` | Release 1.3's routed top, built from commit `8c3df5e` by its own `make eco` and linked as `build/release-1.3`, which the ECO of `ECO_START_COMMIT` starts from | about 30 min |
| `make resetupper-bad` | The run `resetupper` on release 1.2's RTL, unpacked from `c321fc2`, which must fail | under 1 min |
| `make strobereset-bad` | The run `strobereset` on release 1.3's RTL, unpacked from `8c3df5e`, which must fail | under 1 min |
| `make seeds SEEDS=A-B` | Every run of `make bench` over seeds A to B, and every named case of `tb/seed_cases.txt`, at `SEEDS_JOBS` runs side by side (8 unless given); one table in `build/bench/seeds/seeds.tsv`; fails on any failed run. `make seeds-ci` is CI's slice, `make bench-seed TEST=run SEED=n` one case | about 10 min for 200 seeds at 14 jobs |
| `make gds-layers` | The top's GDS against release 1.3's, cell by cell and layer by layer; `make gds-layers-bad` shows it refusing a moved cell | under 1 min |
| `make top-decks` | The kit's density deck and its antenna deck made stricter, on the top's GDS | about 27 min |
| `make integration-figures` | Every figure that the Integration Notes quote, read from one release build, with the decks of `make top-decks` and the clocks of `make integration-clocks` (fast-corner clock trees and the `strip_clk` delay); `make integration-figures-bad` shows it refusing a build with one DRC report removed | seconds |
| `make lib-sim-bad` | The wrapper self-check on seven broken copies of the wrappers, each of which must fail its named assertions | about 2 min |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, stand-alone SDC and scan chain order of both levels into `build/handoff/`, read back in fresh timer sessions, which fail on an unclocked flop or gate; `make handoff-shift-1.5-bad`, part of it, shows the top's set refused with release 1.5's shift constraints, and `make handoff-unclocked-bad` a small set with a gate's enable held at 0 | about 5 min |
| `make restart-sim` | The clock stop and restart simulation and its record | seconds |
| `make power-breakdown` | Sign-off's power of both levels by group, unit and clock, from the sign-off folders in `POWER_SIGNOFF` (`build/signoff` unless given) | seconds |
| `make power-duty` | The load duty of every register group, SRAM enable and clock gate over the workload run, into `runs/power_duty.tsv` and `runs/power_sram.tsv`, with sign-off's power when both sign-off folders are there; fails on a register that changes outside its group's condition | about 1 min |
| `make gate-duty` | Every clock gate's open, loading and live closed cycles in each of sign-off's twelve runs, into `runs/gate_duty.tsv`; fails on a failed run, a gate without a row, an unparsed probe line or a register that changes behind a shut gate. `make gate-duty-bad`, after it, shows the table refusing three broken logs | about 3 min |
| `make reset-report` | Flat recovery and removal of every reset pin, and `runs/reset_slack_summary.rst` | about 3 min |
| `make bench` | Every run of the testbench, each scenario alone | about 1 min |
| `make bench-signoff` | The twelve runs that sign-off takes, three of which play a second scenario after their own (`+then=RUN +then_seed=N`); `make bench-signoff-list` checks that both levels' design files list exactly these | about 1 min |
| `make mutants-bad` | The run that catches each caught survivor of release 1.5 on a copy of the RTL with that mutant patched in (`tests/mutants/`), which must fail, and on the design, which must pass | about 3 min |
| `make formal-mutants` | The proofs that mutants 6, 16, 24 and 100 change no output under legal inputs, each on its patched copy and each seen to fail with the legal-input assumption dropped (part of `make formal`) | about 5 min |
| `make release-1.4` | Release 1.4's routed top, built from commit `ee9c630` by its own `make eco` and linked as `build/release-1.4`; its top GDS must have release 1.4's SHA-256, and the views table written from it must equal `flow/views_1_4.txt` | about 39 min |
| `make check-views` | Die, core, pins, pin order and partition places of both levels against release 1.4's (`flow/views_1_4.txt`); `make check-views-bad` shows it refusing a partition with one pin moved | seconds |
| `make check-scan-enable` | `scan_en` against `scan_clk` in shift at every `SCE` pin, each level alone and the top flat, at both corners; `make check-scan-enable-bad` shows it refusing `scan_en` 39 ns late | about 2 min |
| `make spares` | The spare-cell islands of both routed levels against their targets (Odell-BIS Specification, Section 9.5), and the largest fanout of any tie cell against 8; `make spares-bad` shows the check refusing a layout with one island removed and one with an island's tie-low loads on one cell | seconds |
| `make scan-wire` | The top's scan wiring estimated from the placed cells in chain order; `SCAN_WIRE_DEF` and `SCAN_WIRE_CHAINS` can name another release's layout | seconds |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `bis_pkg`, wrappers in `lib/`, the partition in `view/`, the top in `top/` |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench |
| `formal/` | Model checks of the crossing wrappers with two asynchronous clocks |
| `constraints/` | SDC of each level by mode (`func`, `shift`), and the constraints of the timing views |
| `flow/` | Stage scripts of the layout flow, one per stage, the top's ECO (`flow/eco/`), the hand-off views, and release 1.4's views table |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `doc/` | Specification, interface specification, integration notes, design review |
| `runs/` | Table of runs, recorded sign-off figures, and a record of each run that decided something |
