.. ==========================================================================
.. 2026-12-22-view-route-signoff.rst -- partition routed and signed off
.. ==========================================================================

=========================================
View Partition, Routing and Sign-off Run
=========================================

The view partition ``bis_view`` was taken from its placement through the
clock trees, global and detailed routing, fill, the GDS merge and its timing
views, and the whole sign-off was run on the result. The RTL was that of
commit ``992482a`` with the uncommitted edits of ``bis_view.sv``,
``resampler.sv`` and ``warp.sv`` (the camera reset synchronizer
``u_flush_sync``), which left the RTL files unchanged through the second
sign-off run. The flow from synthesis to GDS takes about 30 s on 4 threads.

1. Flow After Placement
=======================

Each stage starts from the database of the one before and saves its own, as
the following table lists.

=================== ==================================== =========================================
Stage               Script                               Result
=================== ==================================== =========================================
``4_1_cts``         ``flow/view/clock_tree.tcl``         Clock roots at their pins, trees, repair
                                                         at the slow and fast corners in both modes
``5_1_grt``         ``flow/common/global_route.tcl``     Global routes, repair on them, antennas
``5_2_route``       ``flow/common/detail_route.tcl``     Fill cells, detailed routes, route checks
``final/``          ``flow/common/final.tcl``            DEF, netlist, SDC, SPEF by corner
``final/*.gds``     ``flow/common/merge_gds.py``         GDS with the kit's cell and SRAM layouts
``abstract/``       ``flow/common/abstract.tcl``         LEF and Liberty per corner, one a session
=================== ==================================== =========================================

The stage figures are given in the following table. Setup and hold are the
worst over the slow and fast corners in the functional mode, from wire
estimates up to global routing and from the flow's own extraction after it.

=========== ========== ========== ============ ============ ========== =========
Stage       Cells      Area (um2) Utilization  core_clk WNS Hold (ns)  Overflow
=========== ========== ========== ============ ============ ========== =========
Placement   13,139     425,865    57.8%        +1.854       +0.465     n/a
Clock tree  13,805     436,148    59.2%        +1.762       +0.101     n/a
Global      13,892     436,805    59.3%        +1.645       +0.100     1 track
Routed      13,892     436,805    59.3%        +1.570       +0.049     n/a
=========== ========== ========== ============ ============ ========== =========

Cells and area count the SRAMs and no fill. The routed layout holds 24,827
fill cells, 435 clock buffers and 284 hold cells, and the router left
0 markers, 0 wiring faults and 0 antenna violations.

2. Clock Trees
==============

The core clock mux and the root gate stand in the two rows under the
``core_clk`` pin, and the camera clock mux above the ``cam_clk`` pin. The
trees as sign-off measures them (mean arrival at the registers) are given
in the following table.

=========== =========== =========== =========== ===============================
Clock       Slow (ns)   Typical     Fast (ns)   Tree
=========== =========== =========== =========== ===============================
core_clk    2.021       1.272       0.857       1,835 sinks, 278 leaf buffers,
                                                depth 14 to 16, skew 45 ps
cam_clk     0.969       0.611       0.410       403 sinks, 57 leaf buffers,
                                                depth 6, skew 27 ps
=========== =========== =========== =========== ===============================

The port registers lie within 20 ps of the mean on ``core_clk`` and 12 ps
on ``cam_clk`` at the slow corner. The tree taps the SRAM clock pins early
(0.82 ns against 2.2 ns at the registers), so the reads keep 2.07 ns at the
slow corner. These are the partition's own insertions. The flat figures
from the top's ports add the top's trunks.

3. Runs That Decided Something
==============================

3.1 Clock mux copied into the tree
----------------------------------

The first tree copied the camera clock mux into its branches
(``clone_6_u_cam_clock_mux_u_mux``, an ``sg13g2_mux2_1``), so the scan
clock fanned out to several muxes and the wrapper no longer stood alone.
The tree builder now copies no gates. The core tree then kept a skew of
55 ps and the camera tree 28 ps.

3.2 Hold in scan shift across the two trees
-------------------------------------------

The first partial sign-off run timed the routed layout in both modes::

   fail hold/shift/slow_1p08V_125C: -0.15619 ns (at least 0), u_cam_fifo.u_fifo.u_ptr.wr_gray[4]$_DFFE_PN0P_/Q to u_cam_fifo.u_fifo.u_ptr.g_wr_gray[4].u_sync.sync_stage1$_DFF_PN0_/D; 6 of 4355 endpoints miss
   fail output_hold/shift/fast_1p32V_m40C: -0.052582 ns (at least 0), cam_alive$_DFF_PN0_/Q to cam_alive

In shift both trees run from ``scan_clk``, and the camera tree reaches its
registers about 0.6 ns before the core tree, so the Gray pointers into the
core domain and the ``cam_alive`` output missed hold. The flow had repaired
the functional mode alone. From the clock tree on, every stage now reads
the shift constraints as a second mode with a scene at each corner, and
hold repair pads these paths. The worst hold in shift became +0.064 ns at
the fast corner.

3.3 Parasitics missing on 172 nets
----------------------------------

Sign-off read no parasitics for the reset tree::

   fail slow_1p08V_125C: 172 of 14250 loaded nets have no or partial parasitics (unrouted or open?): reset_tree_1, reset_tree_10, ...

The nets were routed and extracted, but each buffer of the reset tree and
its output net had the same name (``reset_tree_10``), as did the lockup
latch and its net, and the timer did not match the extracted nets to their
pins. The buffers are now ``reset_buffer_N`` on nets ``reset_branch_N``,
and the lockup latch drives ``scan_lockup_out_C_P``. All 3 corners then
passed the parasitics check.

3.4 Port buffers
----------------

Sign-off's electrical check wants a buffer between every switching port
and the logic. Placement now puts a buffer on every port and keeps it
through repair, and adds by hand the buffers of the two ``scan_out`` ports,
which the functional constraints hold constant. The floorplan check traces
the scan chains through those buffers. The first whole run passed
``port_buffers``.

3.5 Utilization at placement and the camera inputs
--------------------------------------------------

With the new camera reset synchronizer and the port buffers, the placed
utilization rose to 58.05%, just outside the floorplan check's band::

   FAIL layout:utilization: 58.0% of the core, target 56% +- 2 points

Placement repaired hold with ideal clocks, which added 121 delay cells at
the SRAM inputs, although their hold depends on where the tree taps the
SRAM clock pins (0.82 ns against 2.2 ns at the registers). Hold at the SRAM
inputs is now left to the stage after the tree, which pads them against the
built tree, and the placed utilization is 57.8%. Placement still
pads the camera inputs for the planned 4.6 ns camera insertion. The tree
gives 0.97 ns, so the clock tree stage takes those 55 delay cells off again
and repairs hold against the built tree. The figures before and after both
changes are given in the following table.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Delay cells at SRAM inputs, placed  121              0
Placed utilization                  58.05%           57.8%
Cells on each camera input, routed  port buffer, 5   port buffer
Camera input hold, slow             +1.747 ns        +1.296 ns
Camera input hold, fast             +1.853 ns        +1.665 ns
Worst hold after routing, fast      +0.051 ns        +0.064 ns
=================================== ================ ================

3.6 Endpoint timed only by a bound
----------------------------------

The stage check at scan stitching stopped on the new synchronizer::

   constraints leave endpoints untimed:
   Warning: There is 1 unconstrained endpoint.
     u_flush_sync.sync_stage1$_DFF_PN0_/D

The timer lists an endpoint that only the ``set_max_delay`` from the
unclocked ``cam_rst_n`` reaches, although that bound times it (8.32 ns of
slack). Sign-off counts such an endpoint as timed. The stage check now
passes an endpoint with a path of finite slack, and still failed when the
reset bound was taken out of a copy of the constraints.

3.7 Ring of wire
----------------

The router left one ring within a net (``net1883``, two vias on the same
Metal1 pin of an inverter), which the router's clean-up counts and cannot
open. A ring is neither an open nor a short, and sign-off's routing check
passed it. The route check now counts rings apart and fails on router
markers, opens and antenna violations. On a copy with three gates moved by
2.4 um it failed with 28 markers and 8 opens.

4. Whole Sign-off
=================

The second whole run (``signoff run signoff/bis_view.toml --record``) took
7 min 13 s. Its summary lines are::

   PASS  lock, design, size, placement, structure, grid, antenna, macros, crossings, equiv,
         bench (15 of 15), parasitics, corners, slack (42 of 42), electrical (19 of 19), coverage,
         constrained, clocks, exceptions, sdc, routing, power, ir, rtl, mutants, lvs, drc
   FAIL  gatesim      4 of 20 items passed, 184 s
           fail synth/test=workload,seed=1: fails from seed3: %Error: reset_sync.sv:51: Assertion failed in odell_bis_tb.dut.u_fifo_rst_sync.a_release_two_edges: 'assert' failed.
   N/A   frozen, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL bis_view (not signed off): 27 passed; failed: gatesim

The main figures are given in the following table.

=========================== ===================================================
Figure                      Value
=========================== ===================================================
Setup slack                 +2.005 ns (func, slow), +18.19 ns (shift, slow)
Hold slack                  +0.064 ns (SRAM data input, fast, both modes)
Recovery, removal           +5.359 ns (slow), +0.209 ns (fast, ``cam_alive``)
Port skew                   20 ps (``core_clk``), 12 ps (``cam_clk``), slow
Clock slew                  54 ps at typical
Placed cells                13,890 (``placed_cells``), 59.3% utilization
Die, core                   999.84 x 763.56 um, 984.48 x 748.44 um
Wire length                 614,481 um on Metal1 to Metal5
Power                       17.14 mW (workload, typical)
Static IR drop              0.054% VDD, 0.058% VSS (limit 2%)
DRC, LVS                    862 rules, 0 markers; 38,719 instances, 0 faults
=========================== ===================================================

Every gate-level failure is the same assertion of the top level's reset
synchronizer ``u_fifo_rst_sync``, at 4 ns from the third random start
state, before any reset has acted. The model and reset runs pass from every
start. The row ``bis_view:gatesim:*`` in the list of open items holds it
until the assertion waits for a first reset.

5. Not Checked
==============

The IR drop was taken with ideal supplies on all 13 TopMetal1 pin shapes of
each net, so the top's grid adds its own drop. DRC did not check density,
and the SRAMs are black boxes in DRC and LVS. The scan shift simulation
through the chains, flat timing with the top and the insertion measured
from the top's ports are run by the project's own scripts, not here.
