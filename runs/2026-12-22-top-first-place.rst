.. ==========================================================================
.. 2026-12-22-top-first-place.rst -- first placement of the top level
.. ==========================================================================

======================================
Top Level, First Placement
======================================

The top level ``odell_bis`` was taken from synthesis through detailed
placement with the four partitions as hard macros. Each partition was read
as its first abstract, made from the partition's placed database with ideal
clocks inside, so every figure below that crosses a partition pin is an
estimate. Timing is at the slow corner with 5% derates on cells and nets and
ideal clocks.

1. Floorplan
============

The die follows from the partition outline of 999.84 x 752.22 um, as the
following table shows.

=============================== =========================
Item                            Value
=============================== =========================
Die                             4,134.24 x 1,341.90 um
Core margin                     7.68 um (x), 7.56 um (y)
Channels between partitions     39.84 um
South strip                     26.46 um, six rows of cells
Band above the partitions       548.10 um
Gaps between north macros       69.53 um
Top cell area after scan        685,707 um2
Row utilization, placed         62.3%
=============================== =========================

All 48 camera pins stand straight under the partition pins that their nets
reach. The grid check found every shape of VDD and VSS connected, the
partitions' TopMetal1 pins included.

2. Timing Before and After Setup Repair
=======================================

The first legal placement, with port buffers and electrical repair only,
missed ``core_clk`` on two registers. The failing-path list gave the
following lines.

::

   u_seam0.sad[103]  from u_row_sched.row_go   -1127.5 ps  4 gates  18 buffers  1651 um apart, 2785 um of wire
   u_view3/enc_pos[8] from u_enc_sync.enc_pos[8] -260.7 ps  0 gates  17 buffers  4090 um apart, 6163 um of wire

The ``row_go`` pulse fans out from ``row_sched`` to the SAD lanes of all three
seam searches, and timing-driven placement had left a chain of ten small
buffers on it ahead of the lane logic of ``u_seam0``. The encoder broadcast
runs from the west edge to the corridor of ``u_view3`` at the east end.

A setup repair after the first legal placement, as in the partition's flow,
rebuilt both buffer trees (1,249 buffers removed, 580 inserted, 5,308 cells
resized) and was followed by a second legalization. The results are given
in the following table.

=================== =================== ==================
Figure              Electrical repair   With setup repair
=================== =================== ==================
core_clk WNS (ns)   -1.127              +1.154
core_clk TNS (ns)   -1.388              0.000
host_clk WNS (ns)   +2.775              +2.920
strip_clk WNS (ns)  +4.162              +4.236
cam0_clk..cam3_clk  +2.324              +2.324
Standard cells      43,688              43,156
Cell area (um2)     756,795             751,483
=================== =================== ==================

The worst ``core_clk`` path is now the 512x64 read of ``u_strip3``, whose
data leaves the macro 6.82 ns after the clock with the late derate. The
encoder broadcast keeps 3.52 ns, ``row_pos`` to ``u_view3`` 1.43 ns,
``row_ready`` of ``u_view3`` into ``row_sched`` 1.56 ns and the seam loop from
``u_seam2`` to ``u_seam_loop`` 2.82 ns.

3. Other Findings
=================

The first scan stitching stopped because timing-driven placement had put a
buffer between the two stages of ``u_view_ctrl3.u_sync_alive``. The net from
every synchronizer's first stage is now kept free of buffers before global
placement (37 nets), and the stitching joins each first stage to its own
second stage in the chain.

The endpoint check of the top stages failed as intended on the database
before stitching, where 6,666 scan data pins were open, and passed after
it. It exempts only the forwarded ``strip_clk`` port and pins reached from
asynchronous inputs under a ``set_max_delay``.

The early sign-off run (lock, sdc, constrained, exceptions) passed in both
modes, on the synthesized netlist and on the placed DEF, with the abstract as
the partition's Liberty. The sign-off configuration of the top was not yet in
the tree, so the run used one with the same limits, modes and macros. With
the abstract, the shift mode first failed on the partitions' camera clock
pins, which have no clock in shift. The camera clock ports are now held at 0
in shift, since each partition takes ``scan_clk`` at its camera clock root.

4. Not Checked
==============

Hold, the clock trees, global and detailed routing, IR drop, timing in shift
mode after stitching and the equivalence of the stitched netlist were not
run. The partition abstract has no arcs against ``scan_clk``, so the shift
paths through the partition pins are not timed at this level.
