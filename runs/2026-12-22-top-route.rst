.. ==========================================================================
.. 2026-12-22-top-route.rst -- clock trees and routing of the top level
.. ==========================================================================

=======================================
Top Level, Clock Trees and Routing
=======================================

The top level ``odell_bis`` was taken from its placement through the clock
trees, repair against the built trees, global routing, fill, detailed
routing, extraction and the GDS merge, with the four partitions as hardened
blocks. The partitions entered as the abstract, timing views and GDS of
their routed layout as they stood during these runs. Timing in the flow
covers the functional and the shift mode at the slow and the fast corner
together, with the kit's nominal extraction rules scaled by 1.12 (slow) and
0.88 (fast) in capacitance.

1. Flow and Run Times
=====================

Each stage reads the database of the stage before it, as the following
table shows. The stage scripts are in ``flow/top``, the merge in
``flow/common``. Times are wall-clock with four threads.

=================== ============================ ==================================== =========
Stage               Script                       Content                              Time (s)
=================== ============================ ==================================== =========
``4_1_cts``         ``cts.tcl``                  Clock port buffers, trees, SRAM      14
                                                 clock pins
``4_2_repair``      ``cts_repair.tcl``           Constraints read with the tree,      16
                                                 repair of slew, setup and hold
``5_1_grt``         ``global_route.tcl``         Partition diodes, global routes,     14
                                                 repair on them, antennas
``5_2_route``       ``detail_route.tcl``         Fill, detailed routing               10
``6_1_final``       ``finish.tcl``               Name checks, final DEF and netlist,  3
                                                 extraction, timing
GDS                 ``merge_gds.py``             Routed DEF with the kit's cells and  11
                                                 SRAMs and the partitions' GDS
=================== ============================ ==================================== =========

A complete rebuild from synthesis takes about 1.5 minutes.

2. Clock Trees
==============

The tree builder is held to a skew limit of 0.25 ns, since it otherwise
spends skew on data paths. It balances the top's own flops against the
partitions' flops through the clock-tree figures of their timing views, so
the ``core_clk`` trunk reaches each partition pin about 2 ns ahead of the
top's flops. The six SRAM clock pins are taken off the trees before the build
and hung afterwards on the tree net nearest to each pin that arrives 0.40 to
0.65 ns ahead of the mean flop arrival. The figures after extraction at the
slow corner (late arrivals) are given in the following table.

=============================== ===================== ===================
Figure                          core_clk              host_clk
=============================== ===================== ===================
Top flops                       6,159                 425
Arrival, min / mean / max (ns)  3.455 / 3.557 / 3.689 1.187 / 1.212 / 1.245
Spread over the top's flops     0.233 ns              0.058 ns
Partition pins (ns)             1.373 to 1.400        none
SRAM clock pins (ns)            3.086 to 3.190        0.618 (``B_CLK``)
SRAM lead on the mean (ns)      0.37 to 0.47          0.59
=============================== ===================== ===================

Each camera clock passes one buffer at its south pin and reaches its
partition 0.17 ns after the port. The partition views give 1.86 to 2.46 ns of
``core_clk`` tree inside the partition and 1.07 to 1.60 ns of camera tree,
so the flat ``core_clk`` insertion is about 3.2 to 3.9 ns against the
stated 5.1 ns, and the flat camera insertion about 1.2 to 1.8 ns against
4.6 ns. These flat figures rest on the partitions' timing views and are
estimates. The forwarded ``strip_clk`` leaves the die 1.34 ns after
``host_clk`` enters it.

In shift ``scan_clk`` runs from the east pin along the partitions to both
clock muxes through the buffers that placement gave it, and the tree
builder leaves it so. Chains of buffers before the ``host_clk`` mux's scan
input and before each partition's ``scan_clk`` pin bring the host tree and
the partitions in line with the ``core_clk`` tree (sections 3.5 and 3.6).

3. Findings
===========

3.1 Encoder Broadcast After Extraction
--------------------------------------

The first routed run met every path in the flow's own estimates and missed
one after extraction with the slow corner's larger capacitance::

   -0.091  u_enc_sync.enc_pos[19]/Q -> u_view3/enc_pos[19]   9 buffers, 6.8 ns of wire and repeaters

Repair had built the 3.9 mm broadcast from ``sg13g2_buf_1`` repeaters with
edges of 0.75 ns, which the extra 12% of capacitance pushed over. The
estimates of each scene now scale capacitance as the extracted parasitics
do, and setup repair keeps 0.15 ns in hand.

=================== =============== ===============
Figure (func, slow) Before          After
=================== =============== ===============
WNS at 4_2_repair   +0.568 ns       +0.318 ns
WNS at 5_1_grt      +0.695 ns       +0.481 ns
WNS extracted       -0.091 ns       +0.525 ns
=================== =============== ===============

3.2 Names in the Written Netlist
--------------------------------

The sign-off checks ``structure`` and ``crossings`` stopped at reading the
netlist (``Failed to detect width for identifier \scan_out_gate_8``). The
top's scan stitching had given a net and an instance the same name, which
Verilog cannot hold apart. Three nets were renamed, and the final stage now
fails on a net that shares an instance's name. It failed as intended on the
old database (``4 nets share a name with an instance``).

The check ``parasitics`` then found 40 nets without parasitics, every one on
an instance named like ``scan_in[0]_buffer``. A bracket inside an instance
name reads as a bus bit in the parasitics file, so those pins were never
annotated. The scan port buffers now take names without brackets, and the
final stage fails on a bracketed instance name; it failed as intended on
the old database (``20 instance names hold a bus bracket``).

3.3 Tie Nets
------------

The check ``electrical`` failed on 277 pins at the slow corner::

   slew u_strip_store.u_strip3.rdata[29]/RESET_B 5.752 ns (at most 2.507)
   capacitance load_slew11760/X 356.1 fF (at most 300)

Every flop of the kit has a reset pin, so the registers without a reset
have it tied high. Global placement had buffered 1,324 tie nets into trees
that crossed the die. These buffers are now removed at placement and every
load gets its own tie cell. Left apart, the tie cells added about 4,700
cells to the top, so repair merges near neighbours again. The check then
passed at every corner and mode.

3.4 Partition Views Changing Under a Run
----------------------------------------

One extraction by the sign-off command stopped on an empty ``*CONN``
section (``STA-1670 syntax error``) on 45 nets driven by partition
outputs. The partition's abstract had been rebuilt, taller and with its pins
moved, after the top was routed on the older one. The top's stamps include
the partition's abstract, so the next build routed the top anew from
synthesis, and the extraction was clean.

3.5 Scan Clock at the Partitions
--------------------------------

The flat timing of both levels in shift (``scripts/flat_timing.tcl``)
missed hold by 0.907 ns at 118 endpoints at the slow corner and by 0.432 ns
at 190 at the fast one. In shift each partition takes ``scan_clk`` at its own
pin, about 2.6 ns after the port, and the top's flops take it through the
``core_clk`` and ``host_clk`` muxes and their trees, about 4.3 ns after. The
tree builder had also given ``scan_clk`` a tree of its own that reached the
partition pins between 0.57 and 4.61 ns.

``scan_clk`` is now left to the buffers that placement gave it, and a chain
of buffers before each partition's ``scan_clk`` pin brings it to the shift
arrival of the same partition's ``core_clk`` pin, within half a buffer. The
partition's trees behind either pin are alike. The chains are set after the
tree (0 to 20 buffers) and trimmed again on the global routes, where the
partitions' pins came within 0.04 ns of their ``core_clk`` pins.

=================== ======================== ========================
Flat timing, shift  Before                   After
=================== ======================== ========================
Hold, slow          -0.907 ns (118 ends)     +0.149 ns
Hold, fast          -0.432 ns (190 ends)     +0.043 ns
Setup, slow         +14.381 ns               +14.706 ns
=================== ======================== ========================

The figures after are those of the final layout, with the host chain of
section 3.6 in place. The flat timing in the functional mode met setup by
0.938 ns and hold by 0.149 ns (slow) and 0.054 ns (fast) on ``core_clk``.

3.6 Host Registers in Shift
---------------------------

The first whole sign-off run failed the check ``clocks`` in shift::

   port_skew/shift/slow_1p08V_125C/scan_clk: 1.7547 ns (at most 1.2),
   u_out_fifo.strip_data[17]/CLK at 2.531, mean 4.285; 105 of 1029 port registers over

In shift the ``host_clk`` tree, about 1.2 ns deep, and the ``core_clk``
tree, about 3.4 ns deep, hang on the same ``scan_clk`` net, so the registers
of the host ports took ``scan_clk`` about 1.8 ns before the scan port
registers. A chain of buffers before the scan input of the ``host_clk`` mux
now makes up the difference of the two trees' mean shift arrivals, set after
the tree and trimmed on the global routes. The functional mode does not pass
these buffers. The check then passed.

3.7 Repair Buffers in the South Strip
-------------------------------------

The same run failed the check ``electrical`` on 4 slews (up to 3.641 ns
against 2.507) and 6 loads (up to 388.9 fF against 300). Each lay on a
repeater chain that timing repair had run through the south strip under a
partition, such as the ``row_pos`` branch to ``u_view3``, with 800 um of
wire from the strip over the partition to the band on ``sg13g2_buf_1``
drivers. Global placement had already put 438 repeaters and about 60 gates
into the strip. The strip is now closed to placement from global placement
on, opens once for the camera port buffers, which then stay fixed, and keeps
a gap of 20 um beyond each partition's camera pins for the camera clock
buffers. Repair of slew and load keeps a margin of 15% ahead of routing, and
the final stage now fails on any slew, load or fanout miss after extraction;
it failed as intended on the routed database of this run
(``4 pins break a slew, load or fanout limit after extraction``).

=================== =============================== ============
Figure              Before                          After
=================== =============================== ============
Slew misses (slow)  4 pins, worst 3.641 ns          0
Load misses (slow)  6 pins, worst 388.9 fF          0
Setup WNS extracted +1.146 ns                       +1.436 ns
=================== =============================== ============

4. Results
==========

The final figures of the top, from the sign-off run on the layout of this
flow, are given in the following table.

=============================== =====================================
Item                            Value
=============================== =====================================
Die                             4,134.24 x 1,341.90 um
Core                            (7.68, 7.56) to (4,126.56, 1,334.34) um
Channels between partitions     39.84 um
Placed cells (``placed_cells``) 43,263 (top), 74,719 over both levels
Cell area                       745,308 um2
Fill cells                      66,509
Wire                            3,238,122 um, 339,385 vias
Router violations               0
Antenna violations              0 (diodes beside every partition pin)
Setup WNS, func slow            +1.444 ns (flat +0.938 ns)
Hold WNS, func fast             +0.061 ns (flat +0.054 ns)
Setup WNS, shift slow           +9.909 ns (flat +14.706 ns)
Hold WNS, shift fast            +0.061 ns (flat +0.043 ns)
Power, workload                 129.8 mW, the partitions' 17.34 mW each included
Static IR drop                  0.076% (limit 1%)
=============================== =====================================

The whole sign-off run ended ``SIGNOFF OPEN``: 29 checks passed, four had
nothing to judge (frozen, rebuilt, faults, and record, which this run
wrote), and ``constrained`` is open on its pending row. The eight
``scan_out`` ports of the partitions' chains are unconstrained in shift
because the partition's timing views carry no arc to its ``scan_out`` pins.
The views are written in the functional mode, where ``scan_mode`` holds the
AND at each ``scan_out`` at 0. A view written with ``scan_mode`` free would
carry those arcs. The DRC took 36 minutes with the partitions as black
boxes, whose own run passed on the same GDS file; an earlier run on a
partition GDS without a passing run of its own took 70 minutes and found
8,192 ``metal1_pin_Offgrid`` markers inside the partitions' SRAMs, which the
kit's SRAM layouts carry.

5. Not Checked
==============

The strict antenna deck of the kit was not run on the top's GDS, and metal
density was not checked. The merged GDS carries write dates, so two merges
of the same DEF differ in their headers alone.
