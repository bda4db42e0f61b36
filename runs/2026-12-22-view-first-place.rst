.. ==========================================================================
.. 2026-12-22-view-first-place.rst -- first placement of the view partition
.. ==========================================================================

=====================================
View Partition, First Placement
=====================================

The view partition ``bis_view`` was taken from the RTL of commit ``fe6a3de``
through synthesis, floorplan, scan replacement, power grid, global
placement, scan stitching and detailed placement. Timing is at the slow
corner with 5% derates on cells and nets, wire estimates from the kit's
per-layer values and ideal clocks. The block abstract written from this
placement (LEF and Liberty at three corners) has ideal clocks inside, so
every top-level figure that rests on it is an estimate.

1. Size and Floorplan
=====================

The outline follows from the cell area after scan replacement, as the
following table shows.

=================================== =============================
Item                                Value
=================================== =============================
Cells after synthesis               11,657 (2,048 registers, 2 SRAMs)
Cell area after scan replacement    218,330 um2
SRAM area                           186,361 um2
Core                                984.48 x 737.10 um
Die                                 999.84 x 752.22 um
Starting utilization                55.8%
Placed cells (``placed_cells``)     13,368 (13,366 cells, 2 SRAMs)
Placed cell area                    232,096 um2
Placed utilization                  57.7%
=================================== =============================

The partition is smaller than the stated 16,000 cells, in line with the
plan's own estimate of about 10,000 cells before scan and repair. Of the
placed cells, 302 are tie cells (mostly the SRAMs' BIST inputs), 148 are
delay cells and 171 are reset tree buffers.

2. Timing
=========

The slack at placement is given in the following table. Hold at the camera
inputs is taken against the planned camera insertion of 4.6 ns, set as
ideal latency on the clock pins of the camera registers.

============ ============ ============ ============ ===================
Clock        WNS (ns)     TNS (ns)     Hold (ns)    Timed endpoints
============ ============ ============ ============ ===================
core_clk     +0.841       0.000        +0.856       4,922
cam_clk      +5.037       0.000        +0.581       853
============ ============ ============ ============ ===================

The worst ``core_clk`` paths lie in the warp's radial position update and in
the resampler's angular divisor::

     0.841  u_warp.square[1]/Q -> u_warp.square[37]/D
     0.858  u_warp.slope[1]/Q -> u_warp.slope[27]/D
     0.867  u_warp.square[0]/Q -> u_warp.position[39]/D
     0.875  u_resampler.seen_row[1]/Q -> u_resampler.divisor[21]/D

The SRAM reads keep 1.93 ns (``u_line_even``) and 2.09 ns (``u_line_odd``)
from a macro delay of 5.48 ns with the late derate. The input ports keep
2.05 ns (``row_go``) to 4.81 ns (``enc_pos``) of their 3.0 ns budgets.

3. Runs That Decided Something
==============================

3.1 Power grid
--------------

The first grid had Metal5 straps over the whole core. ``pdngen`` stopped::

   [WARNING PDN-0178] Remaining channel (7.6800, 150.9800) - (992.1600, 166.5400) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs along the Metal1 rails and never crosses them, and the via
stacks from the rails to TopMetal1 could not pass under a Metal5 strap. Two
layouts of the straps failed alike. The Metal5 straps now stand only over
the SRAMs, where they cross every Metal4 supply pin, and the rails reach
TopMetal1 directly. Both supply nets pass the connectivity check.

3.2 Technology LEF
------------------

The early sign-off run could not read the placed DEF::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

Sign-off reads the kit through the flow platform's technology LEF, which
names the TopMetal1 via rule ``viagen56``. The flow now reads the same
technology LEF, and the DEF reads back in sign-off.

3.3 Reset trees
---------------

Repair had built the datapath reset as a chain of ``sg13g2_buf_1`` cells,
twelve deep. The synchronizer now moves to the centre of its 817 loads and a
tree is cut from there in a grid of groups of at most eight, and the tree is
kept from later repair. The results are given in the following table.

=============================== =============== ===============
Figure                          Repair chain    Balanced tree
=============================== =============== ===============
Latest release (ns)             4.89            2.52
Earliest release (ns)           not measured    1.45
Worst recovery slack (ns)       3.20            5.62
Buffers on the reset            145             150
=============================== =============== ===============

Removal was timed with ideal clocks only, so the fast corner still has to
show it once the clock tree is built.

3.4 Synchronizers and scan
--------------------------

Each of the 17 first stages of a synchronizer drove the scan input of an
unrelated flop as well as its second stage. The stitching now places each
second stage right after its first stage, so the first stage feeds one flop
alone, and the nets between the stages are kept free of buffers from global
placement on. Both chains hold 1,024 flops, chain 0 crosses from the camera
tree to the core tree through one lockup latch, and both outputs are gated
by ``scan_mode``.

3.5 Checks seen to fail
-----------------------

The stage check failed first on two scan data pins that ``scan_in`` reached
without an input delay, and on the supply check of unlegalized cells. The
scan inputs now take the core budget in the functional mode, and the supply
check of the grid alone is used before legalization. It failed again on
the supply pins of the new reset tree buffers until they were connected.
The floorplan check failed on a DEF whose ``u_line_even`` was turned to R0,
and fails on the settings in ``tests/cases/floorplan_bad``. The equivalence
check proved the stitched netlist equal to the RTL in 4 s, and ended with
exit 2 on a copy with one NAND gate changed into a NOR.

4. Not Checked
==============

Clock trees, routing, IR drop, the fast corner and the shift mode were not
run by the flow. Synthesis inferred no clock gates (``SEQ-011``), so the
root gate is the partition's only clock gate. The early sign-off run on the
placed DEF failed only in ``sdc``, since the partition's configuration does
not yet give its port budgets, drivers and loads. With those entries added
in a configuration that includes the partition's own, lock, sdc,
constrained and exceptions passed in both modes (SIGNOFF PARTIAL).
