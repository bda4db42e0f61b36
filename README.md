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

![Routed view partition](doc/bis_view_route.png)

The picture is the routed view partition, drawn by `make view-picture`.

## Targets and results

Each measured figure names the run record in `runs/` and the commit it was
measured on. Figures that rest on the partition's timing views at the top
level are estimates until flat timing confirms them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 768 core cycles a row | 768 (workload run) | bench-signoff, b8daebb |
| Sign-off, `bis_view` | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes, three corners | view-signoff-pass, d951656 |
| Sign-off, `odell_bis` | SIGNOFF PASS | SIGNOFF OPEN: every check passes but `constrained` (shift-mode `scan_out` endpoints, listed) | top-signoff-open |
| Setup slack, `bis_view` | not negative | +2.110 ns | view-signoff-pass, d951656 |
| Hold slack, `bis_view` | not negative | +0.055 ns (fast corner) | view-signoff-pass, d951656 |
| Flat setup / hold across both levels | not negative | +0.938 / +0.061 ns (func), +12.706 / +0.043 ns (shift) | project-checks, b054edf |
| Recovery / removal, every reset pin | not negative | +2.890 / +0.213 ns | project-checks, b054edf |
| `core_clk` insertion / skew, flat | 5.1 / 0.7 ns | 3.686 / 0.351 ns | project-checks, b054edf |
| Camera clock insertion / skew, flat | 4.6 / 0.6 ns | about 1.56 / 0.059 ns | project-checks, b054edf |
| `host_clk` insertion / skew, flat | 2.7 / 0.6 ns | 1.281 / 0.020 ns | project-checks, b054edf |
| Static IR drop, partition | 2% | 0.053% | view-signoff-pass, d951656 |
| Partition starting utilization | 56% | 55.8% (placed 59.1%) | view-first-place, view-signoff-pass |
| Channels between partitions | at most 40 um | 39.84 um | top-first-place, project-checks |
| Placed cells, both levels | about 77,000 | 92,675 (`SEAM_SHIFTS` 4) | 65f37b9 |
| Coverage, lines / branches | 90% / 90% | 99.1% / 98.6% top, 99.7% / 99.2% partition | bench-signoff, view-signoff-pass |
| Mutants caught | 26 of 30, 14 of 20 control | 26 / 20 top, 29 / 20 partition | bench-signoff |

The placed total is 20% over the stated size because the top needs about
three times its planned 13,000 cells, while a partition needs fewer than its
planned 16,000 (doc/plan.rst, Section 2). `SEAM_SHIFTS` is 4, which brings
the total nearest the stated size; nothing was added or removed to reach a
number.

## Outlines

| Level | Die (um) | Core (um) | Run |
|---|---|---|---|
| `bis_view` | 999.84 x 767.34 | 984.48 x 752.22 | view-signoff-pass |
| `odell_bis` | 4,134.24 x 1,341.90 | see the run record | top-signoff-open |

## RTL freeze

The RTL is frozen at commit `d951656`. Later changes to it go through the
ECO flow of the requirements.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `bis_pkg`, wrappers in `lib/`, the partition in `view/`, the top in `top/` |
| `model/`, `tb/` | Reference model and the self-checking top-level testbench |
| `formal/` | Model checks of the crossing wrappers with two asynchronous clocks |
| `constraints/` | SDC of each level, by mode (`func`, `shift`) |
| `flow/` | Stage scripts of the layout flow, one per stage |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `doc/` | Specification, interface specification, design review |
| `runs/` | Table of runs, recorded sign-off figures, and a record of each run that decided something |

## Building and testing

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, SymbiYosys, and the sign-off command `signoff`, which
judges the design. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs, is

    make ci

It runs the sign-off groups lock, design, bench, coverage and mutants at
both levels, the model checks of the crossing wrappers, the partition's flow
through placement with its equivalence proof and floorplan checks, the early
sign-off of both levels' constraints, and the project's checks on their bad
inputs. `make signoff` rebuilds every level from a clean checkout to GDS,
runs the whole sign-off of each level and the project's own checks
(`make checks`). `build/` holds every result and is never committed.

## Status

`bis_view` is signed off. `odell_bis` is routed to GDS with the partitions
as hardened blocks, and its whole sign-off gives SIGNOFF OPEN: one item, the
shift-mode `scan_out` endpoints that the partition's timing views leave
without an arc, stands in `signoff/pending` with its figure. The top is
therefore not signed off.
