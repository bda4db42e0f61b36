.. ==========================================================================
.. integration.rst -- placing odell_bis and its partitions
.. ==========================================================================

==================================
Odell-BIS Integration Notes
==================================

Odell-BIS is delivered as one hard block, ``odell_bis``, which the chip
integrator places on the chip. It holds four copies of the hardened view
partition ``bis_view`` (``u_view0`` to ``u_view3``) in a row along its south
edge, five SRAMs of its own along its north edge, and its logic in the band
between them. The top level is the integrator of the partition, so the
partition's figures below are what the top relies on, and the top's figures
are what the chip relies on. The ports' function and protocols are those of
the Odell-BIS Interface Specification, and the architecture is that of the
Odell-BIS Specification.

The two blocks are given in the following table, with the verdicts of
the whole sign-off and of the release bar that ran on the release build of
release 1.8 (run record "Release 1.8").

============= ==================== ===================== ============================ ============================
Block         Placed in            Die (um)              Whole sign-off               Release bar
============= ==================== ===================== ============================ ============================
``odell_bis`` the chip             4,134.24 x 1,338.12   SIGNOFF PASS, 30 checks      SIGNOFF PASS, 31 checks
                                                         pass                         pass
``bis_view``  ``odell_bis``, 4 x   999.84 x 767.34       SIGNOFF PASS, 29 checks      SIGNOFF PASS, 30 checks
                                                         pass                         pass
============= ==================== ===================== ============================ ============================

Every figure of these notes that a build holds is printed by ``make
integration-figures``, which names the report that each figure was read
from (Section 11). The figures given here are those that it printed on the
release build of release 1.8, commit a08d8a1, the build of run record
"Release 1.8", after ``make top-decks`` and ``make integration-clocks`` had
run in the same build. Its hand-off manifests name commit a08d8a1. The
supply is 1.2 V nominal, and the corners are those of sign-off: slow
(1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).

Releases 1.0 and 1.1 share the layout of commit 0d1e4d4, which release 1.1
changed only by an ECO of the top. Release 1.2 lays both levels out again
from release 1.1's RTL, with spare-cell islands and balanced scan chains,
and keeps the outline, pins and pin order of both levels (run record
"Release 1.2"). Release 1.3 is a metal-only ECO of release 1.2's routed top
on twelve spare cells, which implement the first resynchronisation after
``rst_n`` (Odell-BIS Interface Specification, Section 8). Release 1.4 is a
metal-only ECO of release 1.3's routed top on one spare inverter, so that a
strobe that rose during ``rst_n`` is not captured (Odell-BIS Interface
Specification, Section 2, and run record "Release 1.4").

Release 1.5 lays both levels out again from RTL that holds both fixes and
adds explicit clock gates, 20 in the partition beside its root gate and 39
at the top (Section 2.3, and Odell-BIS Specification, Section 6.1). Both
levels keep release 1.4's outlines, pins, pin order and partition places,
which ``make check-views`` found equal. Each spare island ties its inputs
within itself, at most 8 to a tie cell. The top's
lockup latches behind the partition chains take their clock from each
partition's ``scan_clk`` pin net, and ``scan_en`` has a buffer tree of its
own at each level with a shift timing report of its own (Section 8.2). The
logic of the 1.3 and 1.4 patches now comes from synthesis, so its
registers are on the scan chains and no spare cell is in use.

Release 1.6 keeps release 1.5's RTL and layout byte for byte, and changes
the testbench, the project's checks and the shift constraints, which no
longer hold an input that reaches a clock gate enable (Section 3.2).
Release 1.7 keeps release 1.6's RTL and layout and prepares speed grade 138
(run record "Release 1.7"). Release 1.8 lays both levels out again from
RTL in which each partition discards camera pixels until it has captured an
encoder position since ``rst_n``, bounds the wait for a camera's next line
and holds the pair of the awaited row, and in which the top asserts the
reset of the FIFO core halves on a ``core_clk`` edge (Section 4, and
Odell-BIS Interface Specification, Sections 7, 8, 10 and 11). Both levels
keep the outlines, pins, pin order and partition places of release 1.4
(Section 1).

A few figures of release 1.0 were measured outside the build on its views
and have no report in a later build. They were not measured again, and the
sections that use them say so. Apart from these and the history above, no
figure of another release is quoted.

1. Outlines and Pins
====================

1.1 Partitions in the Top
-------------------------

The partitions stand in a row at the same height, all in orientation R0, as
the following table shows. The positions are the lower left corners in the
top's routed DEF, equal to release 1.4's (``make check-views``). The
channels between them are 39.84 um wide, within the 40 um that ``make
check-floorplan-top`` allows, and the south strip below them is 26.46 um
high.

=========== ================ ================ ===========
Instance    x (um)           y (um)           Orientation
=========== ================ ================ ===========
``u_view0`` 7.68             34.02            R0
``u_view1`` 1,047.36         34.02            R0
``u_view2`` 2,087.04         34.02            R0
``u_view3`` 3,126.72         34.02            R0
=========== ================ ================ ===========

Every signal pin of both levels is 0.20 um wide and reaches 0.72 um in from
the edge, and the pins of a group stand at a pitch of 1.44 um on alternating
layers. Metal2 and Metal4 carry the north and south pins, Metal3 and Metal5
the west and east pins.

1.2 Top Pins
------------

The top has 153 signal pins. They were counted from the PINS section of the
routed DEF, by edge and layer, as the following table shows. Every pin's
layer, shape and place, and the pin order along each edge, equal release
1.4's (``make check-views``).

====== ====== ====== ====== ====== =====
Edge   Metal2 Metal3 Metal4 Metal5 Total
====== ====== ====== ====== ====== =====
South  24     0      24     0      48
West   0      13     0      12     25
North  29     0      28     0      57
East   0      12     0      11     23
All    53     25     52     23     153
====== ====== ====== ====== ====== =====

The port groups lie along the edges as in the following table, from the same
DEF. Positions are pin centres along the edge, x on the north and south edges
and y on the west and east edges, from the die's lower left corner. Each
camera group stands directly under the camera pins of its partition.

====== ========================================================================== ===== =========================
Edge   Ports                                                                      Pins  Position (um)
====== ========================================================================== ===== =========================
South  ``cam0_clk``, ``cam0_lval``, ``cam0_pix[9:0]``                             12    x 901.92 to 917.76
South  ``cam1_clk``, ``cam1_lval``, ``cam1_pix[9:0]``                             12    x 1,941.60 to 1,957.44
South  ``cam2_clk``, ``cam2_lval``, ``cam2_pix[9:0]``                             12    x 2,981.28 to 2,997.12
South  ``cam3_clk``, ``cam3_lval``, ``cam3_pix[9:0]``                             12    x 4,020.96 to 4,036.80
West   ``enc_strobe``, ``enc_pos[23:0]``                                          25    y 942.48 to 976.92
North  ``host_rst_n``, ``host_clk``, ``cfg_valid``, ``cfg_ready``,                20    x 1,667.04 to 1,694.40
       ``cfg_data[15:0]``
North  ``rst_n``, ``core_clk``                                                    2     x 2,066.40 to 2,067.84
North  ``strip_clk``, ``strip_valid``, ``strip_ready``, ``strip_data[31:0]``      35    x 2,428.80 to 2,477.76
East   ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[9:0]``,                23    y 943.74 to 975.24
       ``scan_out[9:0]``
====== ========================================================================== ===== =========================

The supply pins are the top's horizontal TopMetal2 straps (Section 6).

1.3 Partition Pins
------------------

The partition has 117 signal pins, all in the east corridor of its outline.
They were counted from its LEF abstract, and the routed DEF of the same
partition gives the same pins, equal to release 1.4's (``make
check-views``). The counts by edge and layer are
given in the following table.

====== ====== ====== =====
Edge   Metal2 Metal4 Total
====== ====== ====== =====
North  53     52     105
South  6      6      12
All    59     58     117
====== ====== ====== =====

The groups are given in the following table, in order from west to east.
Positions are x in the partition's own frame. In the top, add the instance's x
from Section 1.1.

====== ============================================================================= ===== =====================
Edge   Ports                                                                         Pins  x (um)
====== ============================================================================= ===== =====================
North  ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]`` 7     827.52 to 836.16
North  ``rst_n``, ``core_rst_n``, ``cam_rst_n``, ``core_clk``, ``core_clk_en``,      6     837.60 to 844.80
       ``cam_alive``
North  ``cfg_wr``, ``cfg_addr[5:0]``, ``cfg_wdata[15:0]``                            23    846.24 to 877.92
North  ``enc_tick``, ``enc_pos[23:0]``                                               25    879.36 to 913.92
North  ``row_go``, ``row_pos[17:0]``, ``row_ready``, ``row_skip``                    21    915.36 to 944.16
North  ``seam_offset[9:0]``                                                          10    945.60 to 958.56
North  ``vout_ready``, ``vout_valid``, ``vout_first``, ``vout_pix[9:0]``             13    960.00 to 977.28
South  ``cam_clk``, ``cam_lval``, ``cam_pix[9:0]``                                   12    894.24 to 910.08
====== ============================================================================= ===== =====================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so at the
top only TopMetal2 crosses a partition. Over its own area the top uses Metal1
to TopMetal1 for cells and signals and TopMetal2 for its supply.

2. Clocks
=========

2.1 Top Clock Ports
-------------------

Each clock port of the top enters through a buffer at its pin. A clock mux
that selects ``scan_clk`` in test follows, in the top for ``core_clk`` and
``host_clk`` and inside each partition for its camera clock. Insertion delay
is the latest arrival at a register clock pin, with the 5% late derate, flat
across both levels from the top's port. Skew is the spread of those arrivals.
SRAM clock pins hang on the trees early by design, so they are kept out of the
skew. The arrivals of the registers behind a clock gate include the gate and
the subtree that it drives (Section 2.3). The slow corner's figures of the
following table come from ``make check-clock-tree``, and the fast corner's
from the same script in ``make integration-clocks``, both flat on the routed
netlists with their extracted parasitics. The periods are those of the
constraints as sign-off read them. The limits are the same at both corners.

============ ====== ====== ============== ========== ============== ========== =================
Clock port   Period Sinks  Insertion,     Skew, slow Insertion,     Skew, fast Limit (ns)
             (ns)          slow (ns)      (ns)       fast (ns)      (ns)       insertion, skew
============ ====== ====== ============== ========== ============== ========== =================
``core_clk`` 8.680  13,601 3.671 to 4.118 0.447      1.548 to 1.679 0.132      5.1, 0.7
``cam0_clk`` 13.020 402    1.384 to 1.415 0.030      0.583 to 0.598 0.016      4.6, 0.6
``cam1_clk`` 13.020 402    1.383 to 1.413 0.030      0.582 to 0.597 0.016      4.6, 0.6
``cam2_clk`` 13.020 402    1.383 to 1.413 0.030      0.582 to 0.598 0.016      4.6, 0.6
``cam3_clk`` 13.020 402    1.383 to 1.413 0.030      0.582 to 0.597 0.016      4.6, 0.6
``host_clk`` 10.000 425    1.408 to 1.455 0.048      0.585 to 0.598 0.013      2.7, 0.6
``scan_clk`` 40.000 --     not measured   --         not measured   --         none
============ ====== ====== ============== ========== ============== ========== =================

The ``core_clk`` sinks are the top's 6,161 registers and the 1,860 of each
partition. Its SRAM clock pins lie at 3.43 to 3.80 ns (slow) and 1.40 to
1.60 ns (fast), and the ``host_clk`` pin of the output FIFO at 0.76 and
0.31 ns. The clock gates are not counted as sinks. The ``core_clk`` tree
keeps the least margin, 0.982 ns of insertion and 0.253 ns of skew at the
slow corner. The largest clock slew at the typical corner is 66.9 ps at the
top (``u_strip_store.bank_wdata[184]``) and 53.6 ps in the partition
(``u_cam_fifo.u_fifo.store[24][0]``), against a limit of 150 ps (sign-off's
``clocks`` check).

The spread of ``scan_clk`` over the scan flops of both levels in shift was
measured only on release 1.0's views, outside the build, and has not been
measured since. Flat timing in shift meets hold on every path with the
``scan_clk`` tree as built (Section 10.2).

``strip_clk`` is ``host_clk`` forwarded through the host tree and the
``sg13g2_buf_8`` of ``u_strip_clk_buf``, nine cells from the ``host_clk``
port to the ``strip_clk`` port. Its delay is given in the following table,
as ``make integration-clocks`` reads it from the capture clock path of the
strip outputs in the functional mode. The early figure is that of the
setup check and the late one that of the hold check, each with its 5%
derate.

====== ========== =========
Corner Early (ns) Late (ns)
====== ========== =========
slow   1.379      1.558
fast   0.569      0.649
====== ========== =========

In shift ``strip_clk`` forwards ``scan_clk``, and that delay was not
measured. The top's timing view gives ``strip_clk`` as a combinational arc
(Section 12.3).

2.2 Partition Clock Pins
------------------------

The partition's trees start at clock muxes just inside its pins. The
``core_clk`` pin runs the ungated core clock and, behind the root clock gate,
the datapath and its clock gates (Section 2.3). At the top, each partition
adds its arrivals to the top's trunk up to its pin.

The partition's timing views come with the arrivals of each clock pin at the
partition's registers, which the view run writes beside them for each corner
(``bis_view_CORNER_insertion.tcl``). They are late rising arrivals of an
ideal edge at the pin, since the views carry no port driver. In shift
``scan_clk`` reaches the registers of each functional clock through that
clock's own mux, so its arrival is given for each set. The means and ranges
are given in the following table.

============ ============== ===== ====================== ====================== ======================
Clock pin    Registers      Count Slow (ns)              Typical (ns)           Fast (ns)
                                  range (mean)           range (mean)           range (mean)
============ ============== ===== ====================== ====================== ======================
``core_clk`` ``core_clk``   1,860 2.351 to 2.475 (2.417) 1.478 to 1.567 (1.530) 0.985 to 1.057 (1.025)
``scan_clk`` ``core_clk``   1,860 2.610 to 2.734 (2.676) 1.610 to 1.699 (1.661) 1.040 to 1.112 (1.080)
``cam_clk``  ``cam_clk``    402   1.168 to 1.198 (1.181) 0.736 to 0.757 (0.746) 0.498 to 0.513 (0.505)
``scan_clk`` ``cam_clk``    402   1.625 to 1.655 (1.638) 0.985 to 1.006 (0.995) 0.630 to 0.646 (0.638)
``scan_clk`` every register 2,262 1.625 to 2.734 (2.492) 0.985 to 1.699 (1.543) 0.630 to 1.112 (1.002)
============ ============== ===== ====================== ====================== ======================

Arrivals with a ``sg13g2_buf_4`` driving each pin, as the partition's
constraints set it, and the arrivals at the partition's two SRAM clock pins
were measured outside the build on release 1.0's partition and have not
been measured since.

In shift the partitions' registers and the top's registers all take
``scan_clk``, and the chain heads, chain ends and unselected data pins
between the levels hold only if both see it at about the same time. The top's
flow therefore aims each partition's ``scan_clk`` pin, with ``sg13g2_buf_2``
delay buffers before it, so that ``scan_clk`` reaches the partition's
``core_clk`` registers at the mean shift arrival of the top's own
``core_clk`` registers (``flow/top/scan_clock.tcl``). The partition's part
of that sum is its slow arrival from ``scan_clk`` to those registers,
2.676 ns, which is 0.259 ns longer than from ``core_clk``. The figures of
the following table were logged at the slow corner, with parasitics
estimated from the global routes, by the global routing stage of the top.
Flat timing in shift gives at least +0.039 ns of hold at the fast corner on
every class of path between the levels (``make check-flat-timing``), at a
data pin of a partition's warp that a top register drives
(``u_view1/u_warp.vout_valid``).

=========== ==================== =================== ===================== ===============
Instance    ``scan_clk`` pin     Partition registers Top ``core_clk``      Difference (ns)
            (ns)                 (ns)                registers (ns)
=========== ==================== =================== ===================== ===============
``u_view0`` 3.276                5.952               5.934                 +0.018
``u_view1`` 3.219                5.895               5.934                 -0.039
``u_view2`` 3.208                5.885               5.934                 -0.049
``u_view3`` 3.239                5.915               5.934                 -0.019
=========== ==================== =================== ===================== ===============

``scan_clk`` must be held at 0 while ``scan_mode`` is 0 (Odell-BIS Interface
Specification, Section 2). The top's functional constraints hold it at 0,
which keeps the ``scan_clk`` arcs of the partition's timing views out of the
functional mode.

2.3 Clock Gates
---------------

Registers that load in only some cycles are clocked through gates of their
own (Odell-BIS Specification, Section 6.1). Every gate is a ``clock_gate``
wrapper on ``sg13g2_slgcp_1``, named ``u_GROUP_clock_gate`` in the unit
that owns its registers. It hangs on a leaf net of its clock's tree and
drives a subtree of its own, so the gate stands between the trunk and its
registers in every clock tree figure above. The camera clocks have no gate.
The gates of each level are given in the following table by the clock that
they take, as the routed netlists connect them.

============= ================================ ===== ===========================================================
Level         Clock                            Gates Units
============= ================================ ===== ===========================================================
``bis_view``  ``core_clk``, the root gate      1     ``u_core_clock_gate``, enabled by ``core_clk_en``
              just inside the pin
``bis_view``  ``core_clk``, behind the root    18    ``u_warp`` 9, ``u_resampler`` 7, ``u_line_store`` 2
              gate
``bis_view``  ``core_clk``, ungated            2     ``u_regs``, and the held encoder position
                                                     (``u_encoder_clock_gate``)
``odell_bis`` ``core_clk``                     37    ``u_blend0`` to ``u_blend3`` 4 each, ``u_seam0`` to
                                                     ``u_seam2`` 3 each, ``u_row_out`` 6, ``u_seam_loop`` 2,
                                                     ``u_cfg_rx``, ``u_out_fifo``, ``u_row_sched`` and
                                                     ``u_strip_store`` 1 each
``odell_bis`` ``host_clk``                     2     ``u_cfg_rx`` (spare word), ``u_out_fifo`` (prefetch queue)
============= ================================ ===== ===========================================================

With its four partitions the top holds 123 gates. The test enable of every
gate is ``scan_en``, so with ``scan_en`` at 1 every gate is open and every
scan flop takes each ``scan_clk`` edge. No gate enable is driven from
outside the top. The chip must hold ``scan_mode`` and ``scan_en`` at 1 for
the whole shift, and switch ``scan_en`` only within the window of
Section 8.2. Each gate's enable is formed inside its level and timed
against its clock in the functional mode. Flat timing gives the enables
of the 123 gates a worst setup of +1.562 ns at the slow corner
(``u_blend1.u_word_clock_gate``) and a worst hold of +0.311 ns at the fast
corner (``u_blend0.u_buffer_clock_gate``), ``make check-flat-timing``.

3. Port Budgets
===============

3.1 Reference of Each Budget
----------------------------

A budget is the external part of a port path, as the SDC of each mode gives
it. The top's functional ports are timed against their clock at the pin, as
source-synchronous interfaces. The partition's core interface and both levels'
shift ports use the sign-off command's Tcl procedure ``at_mean_arrival``.
Before the clock tree it names the clock alone. Once the tree is built it adds
a reference pin whose arrival is the mean arrival of that clock at the
registers, at every corner. The budget then counts from that mean arrival, not
from the clock pin. An input budget of 3.0 ns thus lets the data reach the pin
3.0 ns after the clock reaches the block's registers. The mean arrivals at the
port registers, as sign-off measured them, are given in the following
table.

============= ============ ===== ============= ================ =============
Level         Clock        Mode  Slow (ns)     Typical (ns)     Fast (ns)
============= ============ ===== ============= ================ =============
``odell_bis`` ``scan_clk`` shift 5.423         3.306            2.106
``bis_view``  ``core_clk`` func  2.336         1.470            0.980
``bis_view``  ``scan_clk`` shift 2.346         1.446            0.937
============= ============ ===== ============= ================ =============

The reference pin is the clock pin of the register whose arrival lies
nearest that mean. Sign-off chooses it at each corner, while the
stand-alone constraints of the hand-off sets fix one register for every
corner (Section 12.2). The registers that sign-off chose and those that
the hand-off sets fix are given in the following table, each by its clock
pin ``CLK``.

============= ===== ================ =================================================
Level         Mode  Corner           Reference register
============= ===== ================ =================================================
``odell_bis`` shift slow             ``u_row_out.acc[22]$_DFFE_PN0P_``
``odell_bis`` shift typical          ``u_blend0.word_data[101]$_DFFE_PP_``
``odell_bis`` shift fast             ``u_blend1.in_pix[5]$_DFF_P_``
``odell_bis`` shift hand-off, every  ``u_cfg_rx.u_fifo.u_ptr.rd_gray[3]$_DFFE_PN0P_``
``bis_view``  func  slow             ``u_line_even.rdata[21]$_DFF_P_``
``bis_view``  func  typical          ``u_resampler.wr_data[12]$_DFFE_PP_``
``bis_view``  func  fast             ``u_resampler.tag[2][9]$_DFFE_PN0P_``
``bis_view``  func  hand-off, every  ``u_warp.buffer_store[2][6]$_DFFE_PP_``
``bis_view``  shift slow             ``u_line_even.rdata[37]$_DFF_P_``
``bis_view``  shift typical          ``u_line_even.rdata[37]$_DFF_P_``
``bis_view``  shift fast             ``u_regs_reset.sync_stage2$_DFF_PN0_``
``bis_view``  shift hand-off, every  ``u_line_even.rdata[37]$_DFF_P_``
============= ===== ================ =================================================

Referred to the ``scan_clk`` pin, the top's shift budgets therefore let
``scan_in`` change no earlier than 5.423 ns (slow corner) and no later than
18.106 ns (fast corner) after the edge. ``scan_en`` keeps a window of its
own (Section 8.2).

3.2 Top Level
-------------

The budgets of the top's ports in the functional mode are given in the
following table, as the stand-alone constraints of the hand-off set give
them (Section 12.2). A path bound is a ``set_max_delay`` with no hold
check, and in the functional mode it ignores clock latency.

===== ========================================== ============ ============ ==========================================
Dir   Ports                                      Max (ns)     Min (ns)     Counts from
===== ========================================== ============ ============ ==========================================
in    ``camV_pix[9:0]``, ``camV_lval``           6.5          2.0          ``camV_clk`` edge at its pin
in    ``cfg_data[15:0]``, ``cfg_valid``,         4.0          0.0          ``host_clk`` edge at its pin
      ``strip_ready``
out   ``strip_data[31:0]``, ``strip_valid``,     4.5          0.0          ``strip_clk`` edge at its output pin
      ``cfg_ready``
in    ``rst_n``, ``host_rst_n``                  8.680 bound  none         the pin, to each reset synchronizer
in    ``enc_pos[23:0]``, ``enc_strobe``          8.680 bound  none         the pin, to the encoder synchronizer
in    ``scan_in[9:0]``, ``scan_mode``,           held at 0    held at 0    not timed
      ``scan_en``, ``scan_clk``
out   ``scan_out[9:0]``                          constant 0   constant 0   not timed
===== ========================================== ============ ============ ==========================================

The encoder port is asynchronous. ``enc_pos`` must be stable from 20 ns before
to 40 ns after the rising edge of ``enc_strobe``, and strobes must be at least
100 ns apart (Odell-BIS Interface Specification, Section 2).

The budgets of the shift mode are given in the following table, from the
same set.

===== ========================================== ============ ============ ==========================================
Dir   Ports                                      Max (ns)     Min (ns)     Counts from
===== ========================================== ============ ============ ==========================================
in    ``scan_in[9:0]``, ``rst_n``,               16.0         0.0          mean ``scan_clk`` arrival (Section 3.1)
      ``host_rst_n``, ``cfg_valid``,
      ``strip_ready``
out   ``scan_out[9:0]``                          16.0         0.0          mean ``scan_clk`` arrival (Section 3.1)
out   ``strip_data[31:0]``, ``strip_valid``,     16.0 bound   none         ``scan_clk`` edge at its pin
      ``cfg_ready``
in    ``scan_mode``, ``scan_en``                 held at 1    held at 1    not timed
in    ``camV_clk``, ``camV_pix``, ``camV_lval``, held at 0    held at 0    not timed
      ``enc_pos``, ``enc_strobe``, ``cfg_data``
===== ========================================== ============ ============ ==========================================

``cfg_valid`` and ``strip_ready`` reach the enables of the spare word gate
of ``u_cfg_rx`` and the prefetch queue gate of ``u_out_fifo``, so in shift
they take the budget of ``scan_in`` and are never held. A gate whose enable
is held at 0 passes no clock in the timer, although ``scan_en`` opens it,
and the registers behind it would go untimed.

In shift ``strip_clk`` forwards ``scan_clk``. Every input is driven by a
``sg13g2_buf_4`` and every output drives 20 fF in both modes. Sign-off does
not time ``scan_en``, which the shift constraints hold at 1. ``make
check-scan-enable`` times it with the budget of ``scan_in`` (Section 8.2).

3.3 Partition
-------------

The partition's budgets are given in the following table, from the
stand-alone constraints of both modes in its hand-off set. They bind the
partition's own sign-off. At the top, every path through a partition pin is
timed through the partition's timing views and again flat across both
netlists, so the budgets are not repeated there.

===== ===== ================================================== ============ ============ =====================================
Mode  Dir   Ports                                              Max (ns)     Min (ns)     Counts from
===== ===== ================================================== ============ ============ =====================================
func  in    ``cam_pix[9:0]``, ``cam_lval``                     6.5          2.0          ``cam_clk`` edge at its pin
func  in    ``core_clk_en``, ``cfg_wr``, ``cfg_addr[5:0]``,    3.0          0.3          mean ``core_clk`` arrival
            ``cfg_wdata[15:0]``, ``enc_pos[23:0]``,
            ``enc_tick``, ``row_pos[17:0]``, ``row_go``,
            ``seam_offset[9:0]``, ``vout_ready``,
            ``scan_in[1:0]``
func  out   ``row_ready``, ``row_skip``, ``vout_pix[9:0]``,    3.0          0.0          mean ``core_clk`` arrival
            ``vout_valid``, ``vout_first``
func  in    ``rst_n``, ``core_rst_n``, ``cam_rst_n``           8.680 bound  none         the pin, to each reset synchronizer
func  out   ``cam_alive``                                      4.340 bound  none         its register, to the pin
func  in    ``scan_mode``, ``scan_en``                         held at 0    held at 0    not timed
shift in    every input but the three clocks                   16.0         0.0          mean ``scan_clk`` arrival
shift out   every output                                       16.0         0.0          mean ``scan_clk`` arrival
shift in    ``scan_mode``, ``scan_en``                         held at 1    held at 1    not timed
===== ===== ================================================== ============ ============ =====================================

A boundary path between a top register and a partition register gets 3.0 ns on
each side of the pin, which leaves the partition about 5.4 ns of the 8.680 ns
period. ``scan_in`` takes the same budget in the functional mode only so that
the scan data pins stay timed.

4. Resets
=========

The minimum lengths below are those of the Odell-BIS Interface Specification,
Section 10 (top ports) and Section 3 (partition pins). Each reset asserts
asynchronously and is released in each clock domain by a reset synchronizer
after two edges of that domain's clock (Odell-BIS Specification, Section 7).
The core halves of the output and configuration FIFOs and the packet
decoder are the exception. ``host_rst_n`` reaches them through a two-flop
synchronizer that also asserts it, on the second ``core_clk`` edge (Odell-BIS
Interface Specification, Section 11). The top's reset ports are given in the
following table.

============== ================================== ===================================== ===========================================
Port           Clears                             Minimum length                        Released
============== ================================== ===================================== ===========================================
``rst_n``      everything, registers and seam     16 cycles of ``core_clk``, with       in every domain after two edges of its
               offsets included                   ``core_clk`` running                  clock
``host_rst_n`` host domain, both halves of the    8 cycles of ``host_clk``, and at      once ``host_rst_n`` is 1 and ``host_clk``
               output and configuration FIFOs,    least 80 ns                           is seen running
               the packet decoder, the row being
               sent
============== ================================== ===================================== ===========================================

The reset pins of the partition, which the top drives, are given in the
following table.

============== ========================== =========================== =======================================
Pin            Driven from                Minimum length              Released
============== ========================== =========================== =======================================
``rst_n``      the top's ``rst_n``        as the top's ``rst_n``      with the top's ``rst_n``
``core_rst_n`` ``view_ctrl`` of the view, 4 ``core_clk`` cycles, with at least 4 cycles after ``core_clk_en``
               in the top                 ``core_clk_en`` at 1        rises
``cam_rst_n``  ``view_ctrl`` of the view, 4 ``core_clk`` cycles       together with ``core_rst_n``
               in the top
============== ========================== =========================== =======================================

The Interface Specification sets no order between ``rst_n`` and
``host_rst_n``. After ``rst_n`` rises, release follows in this order
(Odell-BIS Interface Specification, Sections 8 and 11):

1. Every reset synchronizer releases its domain after two edges of its clock.
   Every camera clock and the host clock then count as stopped.
2. Each camera clock is taken as running after 16 changes of its activity
   toggle with no gap of 8 or more ``core_clk`` cycles. For each such view
   whose ``VIEW_ENABLE`` bit is 1, ``core_clk_en`` rises, and four cycles
   later ``core_rst_n`` and ``cam_rst_n`` are released together. The view is
   live from then on.
3. The host domain is released once ``host_rst_n`` is 1 and ``host_clk`` is
   taken as running in the same way.

From release 1.3 the first row released after ``rst_n`` follows the first
captured encoder position wherever it lies in the encoder's range, and only
``rst_n`` arms this again (Odell-BIS Interface Specification, Section 8).
Release 1.2 could hold row 1 for up to 2^17 rows when that position lay in
the upper half of the range. From release 1.4 a rise of ``enc_strobe``
while ``rst_n`` is 0 is not captured after the release (Odell-BIS
Interface Specification, Section 2).

The testbench's resets run drives each reset alone, together and at its
minimum length, from a random start state (run record "Testbench, Mutants
and Coverage"). Sign-off's bench ran it (``test=resets``, seed 4) in the
top's whole run, and it passed. In shift ``rst_n`` drives every reset pin of both levels through the synchronizers' bypass and is held at 1
while the chains shift (Section 8).

Every asynchronous reset pin of both levels is timed flat by
``make check-reset-slack`` on the routed views. Recovery is the worst slack at the slow corner and
removal the worst at the fast one. Release runs from the clock edge that
launches a synchronizer's output to the last pin of its group at the slow
corner, and must fit in one cycle of that synchronizer's clock. The check's
44 pin groups are condensed by kind of reset in the following table. Every
figure is in ns.

======================================== ====== ====== ======== ======= ================
Reset                                    Groups Pins   Recovery Removal Release / cycle
======================================== ====== ====== ======== ======= ================
``rst_n`` and ``host_rst_n`` ports, to   6      20     +4.208   none    none
the first stage of each synchronizer
Top synchronizers and                    5      1,025  +2.290   +0.246  5.754 / 8.680
``u_host_ctrl.running``
Partition synchronizers, four            20     3,916  +5.165   +0.209  2.926 / 8.680
partitions
``core_rst_n`` and ``cam_rst_n`` from    12     32     +4.009   +0.230  3.632 / 8.680
``u_view_ctrlV``
Tied to 1                                1      10,880 none     none    none
======================================== ====== ====== ======== ======= ================

Every group passes, 15,873 pins in all. The tied pins include the reset pins
of the spare flops. The worst recovery and the longest release are those of
the 865 pins behind ``u_core_rst_sync``. The registers that carried the
patch of release 1.3 (``u_row_sched.enc_seen`` and
``u_row_sched.resync_done``) are ordinary registers among these pins.

The worst removal is that of the ``cam_alive`` register of each partition,
which the partition's own ``cam_clk`` synchronizer ``u_alive_reset`` resets,
equal in all four. Removal is not timed from the reset ports or across clock
domains, because the constraints do not time it there. The committed Reset
Slack Summary, which ``make reset-report`` writes by pin group, gives the
same groups, as it was written on the release build.

5. Clock Stop and Restart
=========================

A camera clock or ``host_clk`` may stop and restart at any time and in any
phase while ``rst_n`` is released (Odell-BIS Interface Specification, Section
11). Each drives an activity toggle that is synchronized into ``core_clk``. A
clock is taken as stopped when its toggle has not changed for 48 ``core_clk``
cycles, within 64 cycles of its last edge, and as running again after 16
changes with no gap of 8 or more cycles. Detection counts ``core_clk`` cycles,
so it needs ``core_clk`` running. The specification defines no stop of
``core_clk`` itself.

What the chip sees at the top's ports is given in the following table.

=================== =====================================================================================
Event               At the ports
=================== =====================================================================================
camera V stops      ``camV_clk`` stops. A row that view V is streaming is finished from its line store.
                    From the next row on, view V is flagged missing (bit 18 + V of header word 0), its
                    columns outside the seams get ``FILL``, and its neighbours write their seam columns
                    at full weight.
camera V restarts   ``camV_clk`` runs again. View V captures from the next ``camV_lval`` and rejoins at
                    the first row that its fresh lines bracket. Its seams take no residual until it has
                    been present in three consecutive released rows.
host stop or reset  ``host_clk`` stops or ``host_rst_n`` is 0. ``cfg_ready`` and ``strip_valid`` fall,
                    the row being sent is cut off and never resent, and every row is dropped.
host restart        ``host_clk`` runs and ``host_rst_n`` is 1. Output resumes with the first row
                    finished after the release. Its header counts the rows dropped, and the first
                    configuration word starts a new packet.
=================== =====================================================================================

``strip_clk`` is ``host_clk`` forwarded, so it stops with it. ``scan_mode`` is
static (Interface Specification, Section 2). It selects the clocks at plain
``sg13g2_mux2_2`` cells, which are not glitch-free, and no switch of it with
clocks running was simulated.

The top sequences each partition's pins on a camera stop as in the following
table (Odell-BIS Interface Specification, Section 11). A view disable follows
the same steps with ``VIEW_ENABLE`` in place of the clock.

==== ============================================== =============== ============== =============
Step Condition                                      ``core_clk_en`` ``core_rst_n`` ``cam_rst_n``
==== ============================================== =============== ============== =============
1    stop detected                                  1               1              0
2    the view is not streaming                      1               0              0
3    4 cycles after step 2                          0               0              0
4    the clock runs again and step 3 is done        1               0              0
5    4 cycles after step 4                          1               1              1
==== ============================================== =============== ============== =============

Sign-off's bench plays the restart run (``test=restart``, seed 3) in the
top's whole run, followed by ``linepause`` (seed 20), and the run passed.
Its restart part made 16 camera stops and 4 host clock stops in 49,942
core cycles, and every one of the 58 rows that it received was bit-exact
against the model.

6. Power Grid
=============

6.1 Layers
----------

The grid of each level is given in the following table, from the routed
DEFs.

============= ========== ================ ============ ============= ===============================================
Level         Layer      Direction        Width (um)   Pitch (um)    Where
============= ========== ================ ============ ============= ===============================================
``bis_view``  Metal1     rails            0.44         row height    every row
``bis_view``  Metal5     horizontal       2.2          9.0           over the two SRAMs, crossing their Metal4
                                                                     supply pins
``bis_view``  TopMetal1  vertical         2.2          75.6          whole outline, the supply pins
``odell_bis`` Metal1     rails            0.44         row height    every row of the top
``odell_bis`` Metal5     horizontal       2.2          30.0          over the five SRAMs
``odell_bis`` TopMetal1  vertical         2.2          75.6          over the top's rows and SRAMs, joining the
                                                                     rails to TopMetal2
``odell_bis`` TopMetal2  horizontal       4.0          60.0, VDD and whole die width, the supply pins
                                                       VSS 4.0 apart
============= ========== ================ ============ ============= ===============================================

Each partition's 13 VDD and 13 VSS TopMetal1 straps are its supply pins, and
the top's TopMetal2 straps cross and join them. The top has 22 VDD straps,
centred at y = 11.56 + 60 k um (k = 0 to 21), and 22 VSS straps at y = 19.56 +
60 k um (k = 0 to 21), each 4.0 um wide and 4,134.24 um long (routed DEF).
Each strap is a pin over its whole length and ends at both
the west and the east edge. The chip grid connects to these straps in
TopMetal2, at those edges or in line with them. TopMetal2 is the kit's top
metal, and the top uses every layer below it over its whole area.

6.2 IR Drop
-----------

The static IR-drop limit of 3% per rail is divided between the levels, because
their drops add (Odell-BIS Specification, Section 9.3). The limits and the
measured drops are given in the following table. Each level's figure takes its
own pins as ideal supplies. The drops are the worst of each net in the
static analysis of the whole sign-off.

==================== ========= ========================= ==============================
Level                Limit     Measured, VDD / VSS       Ideal supplies
==================== ========= ========================= ==============================
``bis_view``         2%        0.049% / 0.046%           13 TopMetal1 pin shapes a net
                               (0.583 / 0.552 mV)
``odell_bis``        1%        0.092% / 0.080%           66 TopMetal2 pin shapes a net
                               (1.107 / 0.960 mV),
                               estimate
chip grid            none      not measured              none
==================== ========= ========================= ==============================

The top's figure draws the whole 91.96 mW, each partition at its own 12.22 mW,
and is marked as an estimate because it rests on the partitions' own figures.
It feeds every TopMetal2 strap over its whole length, so the drop along the
straps from wherever the chip connects them is in neither figure. That drop,
and the chip grid's own, are outside the 3% and were not measured, because no
chip grid exists yet.

7. Memories
===========

The design holds the 13 SRAMs of the following table, all from the kit's SRAM
library. Positions are lower left corners from the routed DEFs, in the
top's frame for the top's own SRAMs and in the partition's
frame for the line stores.

============================================ ================================ ===================== ===========
Instance                                     Model                            Position (um)         Orientation
============================================ ================================ ===================== ===========
``u_strip_store.u_strip0.u_macro``           RM_IHPSG13_1P_512x64_c2_bm_bist  (7.68, 1,137.78)      R0
``u_strip_store.u_strip1.u_macro``           RM_IHPSG13_1P_512x64_c2_bm_bist  (861.60, 1,137.78)    R0
``u_out_fifo.u_ram.u_macro``                 RM_IHPSG13_2P_256x32_c2_bm_bist  (1,715.52, 1,190.70)  R0
``u_strip_store.u_strip2.u_macro``           RM_IHPSG13_1P_512x64_c2_bm_bist  (2,487.84, 1,137.78)  R0
``u_strip_store.u_strip3.u_macro``           RM_IHPSG13_1P_512x64_c2_bm_bist  (3,341.76, 1,137.78)  R0
``u_viewV/u_line_even.u_macro``, V = 0 to 3  RM_IHPSG13_1P_256x64_c2_bm_bist  (7.68, 7.56)          MX
``u_viewV/u_line_odd.u_macro``, V = 0 to 3   RM_IHPSG13_1P_256x64_c2_bm_bist  (7.68, 641.00)        R0
============================================ ================================ ===================== ===========

Every BIST input of every SRAM (``A_BIST_*``, and ``B_BIST_*`` on the two-port
memory) is tied inactive in the RTL wrappers, and ``A_DLY`` and ``B_DLY`` are
tied to 1. No memory BIST controller exists, and the arrays are on no scan
chain, so the SRAMs are untested by any production test of this design. Only
the output register at each macro's pins is scanned.

8. Scan
=======

8.1 Chains
----------

Scan is full, with scan flops swapped in after the floorplan and chains
stitched by location. Each partition has two chains of its own, from its
``scan_in[1:0]`` to its ``scan_out[1:0]``. At the top, each of
``scan_in[7:0]`` enters one partition chain, whose output passes a lockup
latch into a segment of top flops, taken from the core clock tree nearest
the partition's scan pins, that ends on the matching ``scan_out`` port. The
top's other flops form two chains of their own on ``scan_in[9:8]`` and
``scan_out[9:8]``. The ports and their order are those of release 1.1. The
chains of the following table were traced by ``make check-scan-shift`` on
the routed netlists, which shifted through every chain with no wrong bit.

========== ================================= ============ ============ ================
Chain      Ports                             Partition    Top flops    Lockup latches
                                             flops
========== ================================= ============ ============ ================
0, 2, 4, 6 ``scan_in[2V]`` to                1,131 each   432 each     2 each
           ``scan_out[2V]``, ``u_viewV``
1, 3, 5, 7 ``scan_in[2V+1]`` to              1,131 each   432 each     1 each
           ``scan_out[2V+1]``, ``u_viewV``
8          ``scan_in[8]`` to                 --           1,565        0
           ``scan_out[8]``
9          ``scan_in[9]`` to                 --           1,565        1
           ``scan_out[9]``
All        10 chains                         9,048        6,586        13
========== ================================= ============ ============ ================

Every chain holds 1,563 or 1,565 flops, at most 0.1% over the mean of
1,563.4. A lockup latch stands where each partition chain
leaves its partition, where the partition's first chain passes from the
camera tree to the core tree, and where chain 9 passes from the core tree
to the host tree. No chain ends on a synchronizer's first stage.

Each latch behind a partition chain is clocked through a ``sg13g2_buf_2``
of its own from the net of that partition's ``scan_clk`` pin, behind the
delay buffers that aim the pin (Section 2.2), so it takes the partition's
own branch of the scan clock, not the ``scan_clk`` port net. Flat timing
in shift gives these eight latches a hold of at least +1.180 ns at the
fast corner (``make check-flat-timing``). The spare flops of both levels
are on no chain, 226 at the top and 32 in each partition, and none is in
use (Section 8.4). The test enables of the 123 clock gates join the 15,634
scan flops, so ``scan_en`` has 15,757 loads.

The hand-off set of each level holds its chain order, with every flop in
shift order and each lockup latch at its place, as the scan check's script
traces it from the set's netlist (``odell_bis_scan_chains.txt`` and
``bis_view_scan_chains.txt``).

``make scan-wire`` estimates the top's scan wiring as the Manhattan
distance between neighbours in each chain, from the ports through the
routed top's cells. It prints its estimate and leaves no report in a build,
so ``make integration-figures`` does not read it and these notes give no
figure for it.

8.2 Shift Protocol
------------------

The shift mode is entered and run as follows (Odell-BIS Interface
Specification, Section 2, and Odell-BIS Specification, Sections 6, 7 and 10):

1. ``scan_mode`` is set to 1 and held for the whole test. Every clock root
   then takes ``scan_clk``, and ``rst_n`` drives every reset pin directly.
2. ``rst_n`` is held at 1 while the chains shift. The top's shift constraints
   hold the camera clocks and the functional inputs at 0, except
   ``cfg_valid`` and ``strip_ready``, which are timed as scan inputs
   (Section 3.2), and the shift
   simulation held only ``scan_mode``, ``scan_en`` and ``rst_n`` while every
   other input switched at random.
3. With ``scan_en`` at 1, every clock gate is open, ``scan_clk`` runs at up
   to 25 MHz (40 ns), and ``scan_in`` and ``scan_out`` keep the budgets of
   Section 3.2.
4. ``scan_en`` falls for the capture cycles and rises again before the next
   shift, each time within its window below. The capture cycles themselves
   are timed by no mode of the constraints.

Outside test ``scan_mode`` is 0, ``scan_clk`` must be held at 0, and
``scan_out`` is 0 (Odell-BIS Interface Specification, Section 2).

``scan_en`` is constant in both modes of the constraints, so sign-off does not
time its switching. It reaches every ``SCE`` pin of the scan flops and clock
gates through a buffer tree of its own at each level, at most 8 loads a net
and every sink at the same depth. The partition's tree has 327 buffers and
inverters and puts its 2,283 sinks at depth 3. The top's has 949, hangs
below the port's own buffer and puts its 6,629 sinks at depth 5 (its 6,586
scan flops, its 39 gates and the ``scan_en`` pins of the four partitions).
``make check-scan-enable`` times ``scan_en`` against ``scan_clk`` in a copy
of each level's shift constraints without its case analysis, with the
budget of ``scan_in``: a change from 0.0 to 16.0 ns after the mean arrival
of ``scan_clk`` at the registers. It times each level alone and the top
flat with its partitions, at every ``SCE`` pin, and reached every one. The
worst slacks are given in the following table.

============= ====== ======== ======================= =======================
Level         Corner SCE pins Setup (ns)              Hold (ns)
============= ====== ======== ======================= =======================
``bis_view``  slow   2,283    +19.299                 +0.533
``bis_view``  fast   2,283    +21.418                 +0.160
``odell_bis`` slow   15,757   +14.460                 +1.178
``odell_bis`` fast   15,757   +19.480                 +0.405
============= ====== ======== ======================= =======================

The top's rows are timed flat with the partitions and count their pins.
The worst setup at the top, at both corners, is at the root gate of
``u_view2`` (``u_view2/u_core_clock_gate``). The chip must switch
``scan_en`` within 0.0 to 16.0 ns of the mean arrival of ``scan_clk`` at
the registers, as the check took it from the reference register that it
chose at each corner. That window referred to the ``scan_clk`` pin is not
among the figures that ``make integration-figures`` prints, so it is not
given here. The shift constraints hold no input that reaches a clock gate
enable (Section 3.2). Were a gate's enable held at 0, the check would hold
that gate open, as ``scan_en`` does in shift, to time the flops behind it.

8.3 Shift Time
--------------

The longest chain sets the shift length. At 25 MHz a pattern takes 1,565 x
40 ns = 62.60 us to shift, with the unload of one pattern overlapping the
load of the next, plus its capture cycles. A partition alone shifts in
1,131 x 40 ns = 45.24 us. The number of patterns, the fault coverage and
the capture timing were not measured, because no test patterns have been
generated and no capture mode is constrained.

8.4 Spare Cells
---------------

Both levels hold islands of spare cells for metal-only patches (Odell-BIS
Specification, Sections 9.5 and 9.6). The layout is made from RTL that
holds the fixes of releases 1.3 and 1.4, so no spare is in use. Each island
holds 17 cells and ties every spare input within itself, on four tie-low
cells and one tie-high cell, with at most 8 inputs on a tie cell, the
library's fanout limit. The islands are given in the following table, as
``make spares`` measured them.

============= ======= =========== ============ =================== ================ ==============
Level         Islands Spare cells Spare flops  Share of cell area  Largest distance Largest tie
                                                                   to an island     fanout
============= ======= =========== ============ =================== ================ ==============
``bis_view``  32      544         32           2.43%               133.6 um         8
``odell_bis`` 98      1,666       98           2.60%               134.7 um         8
============= ======= =========== ============ =================== ================ ==============

The targets are 1% to 3% of the standard-cell area, 150 um and a fanout of
8. The spare flops keep their clock, ``SCE`` and ``SCD`` tied low, so they
are on no clock tree and no scan chain, and no pattern can load or observe
them. The logic that spares carried in releases 1.3 and 1.4 is now
synthesized, on the scan chains and on the core tree.

9. Power
========

The power at the testbench's workload run is given in the following table.
It is sign-off's figure ``power_mw`` with its breakdown, in the functional
mode at the typical corner, with activity from the run ``test=workload,
seed=1`` over 256,275.747 ns, in the whole sign-off of each level.

============= ========== ========== =========== ============== =========
Level         Total (mW) Clock (mW) Registers   Combinational  Macros
                                    (mW)        (mW)           (mW)
============= ========== ========== =========== ============== =========
``odell_bis`` 91.96,     7.88       17.69       6.15           60.24
              estimate
``bis_view``  12.22      3.44       5.58        1.22           1.98
============= ========== ========== =========== ============== =========

The top's macro figure holds the four partitions at 12.22 mW each, taken
from their own run, and the top's five SRAMs at the remaining 11.37 mW. The
top's total rests on those partition figures and is therefore an estimate.
It is about 77 mA at 1.2 V. Leakage is 0.011 mW at the top and 0.004 mW in
a partition at the typical corner. The comparison with release 1.4 is that
of run record "Release 1.5". The activity comes from a simulation without
cell delays, so glitch power is left out. Power at the slow and fast
corners, leakage at 125 C and peak current were not measured, because
sign-off reports power at the typical corner only.

10. Limits of the Views
=======================

10.1 Items
----------

The following table lists what the views leave out or take from estimates, and
what stands in for it.

============================================ ==============================================================================
Item                                         State
============================================ ==============================================================================
Sign-off of both levels                      Both levels pass their whole run and their release bar (Introduction).
                                             Sign-off finds every shift endpoint of the top constrained,
                                             ``scan_out[0]`` to ``scan_out[7]`` included.
Partition timing views                       Carry the arcs of both modes, ``scan_clk`` to ``scan_out``, and setup and
                                             hold of ``scan_in`` and ``scan_en`` against ``scan_clk``. They are written
                                             one corner a session from the partition's abstract constraints, which
                                             define the clocks of both modes and leave ``scan_mode`` and ``scan_en``
                                             free. ``make check-view-arcs`` passed on the three views (Section 10.3).
Functional arcs of the partition views       Up to 12 ps away from views written in the functional mode alone, because
                                             the select of the clock muxes is free and both select states count
                                             (release 1.0's views, run record "Clean Sign-off of Both Levels").
Recovery arcs of ``rst_n`` in the views      Include the scan bypass into every reset pin of the partition, which is
                                             pessimistic in the functional mode (2.3 ns more setup against ``cam_clk``
                                             on release 1.0's views).
Top timing, power and IR at sign-off         Rest on the partition's abstract and its own figures, so they are estimates.
                                             Flat timing of both netlists covers them (Section 10.2).
``scan_en`` switching and the capture cycle  Not timed by sign-off. ``make check-scan-enable`` times ``scan_en`` in
                                             shift (Section 8.2). The capture cycle is not timed.
Clock gate enables                           Timed in the functional mode by flat timing, and held open by ``scan_en`` in
                                             shift (Section 2.3).
``scan_clk`` in shift, ``strip_clk`` in      Measured on release 1.0's views only, or not at all (Sections 2.1 and
shift, partition pins with their driver      2.2).
Insertion delay at the typical corner        Not measured at the top. The partition's arrival files give it for the
                                             partition (Section 2.2).
Crosstalk                                    Not analysed. Neither sign-off nor the project's checks time it.
Power at the slow and fast corners, glitches Not measured (Section 9).
IR drop along the top's TopMetal2 straps     Not measured (Section 6.2).
SRAM arrays                                  Black boxes in the partition's DRC and LVS, and untested (Section 7).
Spare cells                                  None in use. The spare flops are on no scan chain (Section 8.4).
Top DRC                                      Run by sign-off with the partitions and the top's SRAMs as black boxes,
                                             without density. The stricter antenna deck runs outside sign-off
                                             (Section 10.3).
Metal density and fill                       The top's GDS holds no fill, and the kit's density deck reports the layers
                                             under their minimum density (Section 10.3). Fill is left to the chip
                                             assembly.
Parasitics in the flat checks                Read once for each level in both modes, since commit 0d1e4d4. The earlier
                                             double count is described in run record "Clean Sign-off of Both Levels".
Views of the top for the chip                See Section 12.
============================================ ==============================================================================

10.2 Sign-off against Flat Timing
---------------------------------

Sign-off times the top with the partition's timing views, while
``make check-flat-timing`` times both routed netlists flat with their
extracted parasitics. Their worst slacks are given in the following
table.

===== ===== ====== ============================ ==================================
Mode  Check Corner Sign-off of the top (ns)     Flat timing (ns)
===== ===== ====== ============================ ==================================
func  setup slow   +1.343                       +1.244 (top)
func  hold  fast   +0.038                       +0.036 (top, SRAM input)
shift setup slow   +9.169                       +9.066 (port bounds),
                                                +13.341 (``scan_clk``, ``rst_n``
                                                to a partition's clock gate
                                                enable)
shift hold  fast   +0.038                       +0.036 (top, SRAM input)
===== ===== ====== ============================ ==================================

Sign-off and flat timing find the same worst setup path in the functional
mode, from the output register of strip bank 3 to a blend unit
(``u_strip_store.u_strip3.rdata[49]`` to ``u_blend2.word_data[109]``).
Both worst setup paths of the shift mode are the port bound of
``strip_data[14]``. The worst hold of
both, in both modes, is the strip store's write data into bank 0
(``u_strip_store.bank_wdata[0]`` to ``u_strip_store.u_strip0.u_macro``),
where sign-off gives +0.038 ns and flat timing +0.036 ns at the fast corner.
Sign-off reads the cell Liberty of the flow platform (revision 0.1.3),
while the flow and the project's checks read the kit's ``libs.ref``
(revision 0.1.4). On release 1.0's views a query at another endpoint traced
a gap of this size to the two Liberty revisions, with the same netlist,
parasitics and constraints. The gaps at these two endpoints were not
traced. The flow repairs against the kit's Liberty, the more pessimistic of
the two there.

Among the port paths, flat timing's worst shift hold is +0.138 ns, from
``scan_in`` to the scan data pin of a partition's chain head
(``u_view2/u_warp.near_valid[1]``), with the minimum budget of 0.0 ns
(Section 3.2). Inside a partition flat timing gives at least +0.084 ns of
hold in shift, at an SRAM input of the line store. Every class of shift
hold endpoint is given with its worst slack in the output of ``make
integration-figures``.

10.3 Design Rules and View Arcs
-------------------------------

The whole sign-off checks the top's GDS with the kit's DRC decks, with the
partitions and the top's SRAMs as black boxes, and the partition's own
whole run checks the partition's GDS. The decks of the top's whole run are
given in the following table, from the report databases in sign-off's DRC
folder of the top. Each deck ran as a KLayout run of its own, several side
by side, so their run times add up to more than the check's 2,539 s.

=================================== ====== ======= ============
Deck                                Rules  Markers Run time (s)
=================================== ====== ======= ============
``front``, front-end layer tables   41     0       216
``back``, main table                540    0       220
``wells``, NWell and NBuLay         9      0       121
``extra0``, the kit's extra rules   179    0       2,075
``extra1``, the kit's extra rules   1      0       227
``extra2``, the kit's extra rules   1      0       488
``extra3``, the kit's extra rules   1      0       464
``extra4``, the kit's extra rules   2      0       1,089
``extra5``, the kit's extra rules   88     0       255
All, as the check                   862    0       2,539
=================================== ====== ======= ============

The top's release bar ran 590 rules without the kit's extra rules, which it
leaves out for a design of over 10,000 cells, and found no violation in
718 s. Neither run checks density. Sign-off's own antenna check, on the
routed database, found no net that breaks an antenna rule.

``make top-decks`` runs the kit's density deck and its antenna deck made
stricter (a diode counts only on the net that it joins) on the top's GDS,
which by its checksum is the hand-off set's ``odell_bis.gds``. Both decks
ran side by side on two threads each. Their results are given in the
following table.

==================== ====== ======= ============
Deck                 Rules  Markers Run time (s)
==================== ====== ======= ============
Stricter antenna     31     0       796
Density              19     128     719
==================== ====== ======= ============

The top's GDS holds no fill, so every layer that the density deck checks
lies under its minimum, as the following table gives by rule. Fill is left
to the chip assembly.

=========== ======= ===============================================================
Rule        Markers Minimum
=========== ======= ===============================================================
``AFil.g``  1       global Activ density 35%
``M1.j``    1       global Metal1 density 35%
``M2.j``    1       global Metal2 density 35%
``M2Fil.h`` 30      Metal2 and Metal2 filler coverage in any 800 x 800 um window
``M3.j``    1       global Metal3 density 35%
``M3Fil.h`` 30      Metal3 and Metal3 filler coverage in any 800 x 800 um window
``M4.j``    1       global Metal4 density 35%
``M4Fil.h`` 30      Metal4 and Metal4 filler coverage in any 800 x 800 um window
``M5.j``    1       global Metal5 density 35%
``M5Fil.h`` 30      Metal5 and Metal5 filler coverage in any 800 x 800 um window
``TM1.c``   1       global TopMetal1 density 25%
``TM2.c``   1       global TopMetal2 density 25%
=========== ======= ===============================================================

``make check-view-arcs`` reads the partition's three timing views, 117 pins
and 436 arc kinds in each, and passed on every one of its 41 items in each
view. These are the output arcs and setup and hold checks of every group
of pins against its clock, ``scan_clk`` to ``scan_out`` and the setup and
hold of ``scan_in`` and ``scan_en`` against ``scan_clk`` among them, and
the clock tree paths of ``core_clk``, ``cam_clk`` and ``scan_clk``.

11. Rebuilding the Views
========================

Each view is rebuilt by the make target of the following table. Every result
is written under ``build/`` and is never committed. The reset summary is the
exception, since ``make reset-report`` writes it among the run records.

==================================================== ============================ ====================================
View                                                 Target                       Folder
==================================================== ============================ ====================================
Partition DEF, netlist, parasitics by corner, GDS    ``make view-route``          ``build/bis_view/final``
Partition LEF abstract, timing views and arrival     ``make view-abstract``       ``build/bis_view/abstract``
files by corner
Top DEF, netlist, parasitics by corner, GDS          ``make top-route``           ``build/odell_bis/final``
Release 1.4's routed top and its table of outlines,  ``make release-1.4``         ``build/release-1.4``
pins and partition places
Both levels to GDS, whole sign-off of each, checks   ``make signoff``             ``build/signoff``, ``build/checks``
Outlines, pins, pin order and partition places       ``make check-views``         ``build/checks/views.log``
against release 1.4's (Section 1)
Partitions in the top (Section 1.1)                  ``make check-floorplan-top`` ``build/checks/floorplan_top``
Clock insertion and skew (Section 2.1)               ``make check-clock-tree``    ``build/checks/clock_tree``
Reset pins and their summary (Section 4)             ``make reset-report``        ``build/checks/reset_slack``, Reset
                                                                                  Slack Summary
Scan chains (Section 8.1)                            ``make check-scan-shift``    ``build/checks/scan_shift``
``scan_en`` in shift (Section 8.2)                   ``make check-scan-enable``   ``build/checks/scan_enable``
Spare cells (Section 8.4)                            ``make spares``              ``build/checks/spares``
Flat timing of both levels, clock gate enables       ``make check-flat-timing``   ``build/checks/flat_timing``
(Sections 2.3 and 10)
Arcs of the partition's timing views (Section 10.3)  ``make check-view-arcs``     ``build/checks/view_arcs.log``
Hand-off views (Section 12)                          ``make handoff``             ``build/handoff``
Kit's density and stricter antenna decks on the      ``make top-decks``           ``build/checks/decks``
top's GDS (Section 10.3)
Clock trees at the fast corner, ``strip_clk`` delay  ``make integration-clocks``  ``build/checks/integration_clocks``
(Section 2.1)
Every figure of these notes that a build holds, by   ``make integration-figures`` ``build/checks``
section, with its report                                                          (``integration_figures.txt``)
==================================================== ============================ ====================================

The top is taken from ``make top-route``. ``make eco`` still patches the
routed top of an earlier release, as releases 1.1, 1.3 and 1.4 did, and no
part of the current layout uses it. The checks read
``build/bis_view/final`` and ``build/odell_bis/final`` by default, and
``CHECK_VIEW_FINAL`` and ``CHECK_TOP_FINAL`` name other routed views.
``make signoff`` rebuilds every level from a clean checkout. In the whole
run the top's DRC took 2,539 s, most of it the kit's extra rules, which the
release bar leaves out at this size, and there it took 718 s. The
partition's DRC took 422 s in its whole run. ``make check-view-arcs`` is
part of ``make checks``. On the release build ``make top-decks`` took
13 min 16 s and ``make integration-clocks`` 1 min 44 s, so neither is.

11.1 Figures of the Notes
-------------------------

``make integration-figures`` reads the reports of a build and prints each
figure of these notes by section, with the report that it was read from,
into ``build/checks/integration_figures.txt``. ``INTEGRATION_BUILD`` names
the build folder. ``INTEGRATION_DECKS`` and ``INTEGRATION_CLOCKS`` name the
output of ``make top-decks`` and ``make integration-clocks``, by default in
the same build. The command checks that the decks ran on that build's top
GDS and that the clock runs read its netlists, by their SHA-256
checksums. It fails with a message, and writes nothing, when a report, a
section of a report or a line that it reads is missing or does not parse.
It is not part of ``make checks``, since it reads their results. The
sources are given in the following table, by section, as paths within the
build.

=============== ==================================================================== ===========================
Section         Report                                                               Made by
=============== ==================================================================== ===========================
Introduction,   ``signoff/LEVEL.full/report.json``, ``signoff/LEVEL.release/``       ``make signoff`` and the
2.1, 3.1, 4,    ``report.json``, ``signoff/LEVEL.full/timing``, ``ir`` and           release bars
5, 6.2, 9,      ``bench``
10.2, 11
1.1 to 1.3,     Routed DEFs, the partition's LEF abstract, ``checks/floorplan_top``, ``make view-route``,
6.1, 7          ``checks/views.log``                                                 ``make top-route``,
                                                                                     ``make checks``
2.1             ``checks/clock_tree`` (slow), ``checks/integration_clocks`` (fast    ``make checks``, ``make
                and ``strip_clk``)                                                   integration-clocks``
2.2             ``bis_view/abstract/bis_view_CORNER_insertion.tcl``, the top's       ``make view-abstract``,
                global routing log, ``checks/flat_timing``                           ``make top-route``
2.3, 10.2       ``checks/flat_timing``                                               ``make checks``
4               ``checks/reset_slack/reset_slack.rpt``                               ``make checks``
8.1 to 8.4      ``checks/scan_shift``, ``checks/scan_enable/runs``,                  ``make checks``
                ``checks/spares``
10.3            ``signoff/odell_bis.full/drc``, ``signoff/odell_bis.release/``       ``make signoff``, ``make
                ``report.json``, ``checks/view_arcs.log``, ``checks/decks``          checks``, ``make
                                                                                     top-decks``
3.2, 3.3, 12    ``handoff/LEVEL``, ``handoff/read_back``                             ``make handoff``
=============== ==================================================================== ===========================

``make integration-figures-bad`` copies a build as links, removes the top's
DRC report of the kit's extra rules (``extra0.lyrdb``), and passes only when
the command refuses the copy for that report::

   integration_figures.py: FAIL signoff/odell_bis.full/drc/extra0.lyrdb: missing

It needs a whole build, so it is not part of ``make checks-bad``. ``make
integration-clocks-bad`` runs the ``strip_clk`` script on the design of the
faulty clock tree case (``tests/cases/clock_tree_bad``), which forwards no
``strip_clk``, and passes only when the script refuses it.

11.2 Run of These Figures
-------------------------

The figures of these notes were printed by the following commands, with
their defaults, in the clone of the release build of release 1.8 at commit
a08d8a1 (run record "Release 1.8"). The same build holds the results of
``make signoff``, which ran ``make checks``, of the release bars of both
levels and of ``make handoff``.

::

   make top-decks
   make integration-clocks
   make integration-figures

The following were not run for these notes:

- ``make scan-wire``, which leaves no report in a build.
- The spread of ``scan_clk`` over the scan flops in shift, and the delay of
  ``strip_clk`` in shift.
- The partition's clock arrivals with a driver on each pin.
- Any figure that Section 10.1 gives from release 1.0's views.

12. Hand-off Views
==================

Each level is handed over as one set of files, which ``make handoff`` writes
into ``build/handoff/bis_view`` and ``build/handoff/odell_bis`` from the
routed views of the flow. The chip integrator reads the set of
``odell_bis``, and the top reads the set of ``bis_view`` for its four
partitions. No file of a set is committed. ``make handoff`` writes only the
files whose inputs have changed, and then reads both sets back
(Section 12.4).

By default the sets are made from the flow's own outputs in
``build/bis_view`` and ``build/odell_bis``.
``HANDOFF_VIEW_FINAL``, ``HANDOFF_VIEW_ABSTRACT``, ``HANDOFF_TOP_FINAL`` and
``HANDOFF_TOP_DB`` on the make command line name other routed views, and a
set is written again when they change.

12.1 Files
----------

The files of each set are listed in the following table, where ``LEVEL``
stands for ``bis_view`` or ``odell_bis``, ``CORNER`` for ``slow``, ``typ``
and ``fast``, and ``MODE`` for ``func`` and ``shift``.

=========================== ============== ========================================== ===============================================
File                        Form           Content                                    Made by
=========================== ============== ========================================== ===============================================
``LEVEL.gds``               GDSII          Layout with every cell and SRAM drawn in,  Copy of the flow's merged GDS
                                           and the top with the partitions' layout
``LEVEL.lef``               LEF            Outline, signal and supply pins with their The partition's is the flow's abstract. The
                                           antenna figures, and every layer in use    top's is written from its routed database in
                                           blocked over the whole outline             the same way.
``LEVEL_CORNER.lib``        Liberty        One cell with the port checks, output and  Written from the routed database and its
                                           combinational arcs of both modes, clock    parasitics, one corner a session (Section 12.3)
                                           tree delays, pin loads and limits
``LEVEL.v``                 Verilog        Gate-level netlist without fill cells. The Copy of the flow's netlist
                                           top holds the partitions as cells.
``LEVEL_pwr.v``             Verilog        The same netlist with the supply pins of   Written from the routed database
                                           every instance (``VDD!``, ``VSS!`` and
                                           ``VDDARRAY!`` on the SRAMs)
``LEVEL_CORNER.spef``       SPEF           Extracted parasitics with coupling         Copy of the flow's extraction
                                           capacitance
``LEVEL_MODE.sdc``          SDC            Constraints of one mode that stand alone   Written from the routed netlist (Section 12.2)
``LEVEL_scan_chains.txt``   text           Scan chains in shift order, every flop and Traced from the set's netlist by the scan
                                           lockup latch at its place                  check's script (Section 8.1)
``manifest.tsv``            tab-separated  One row for each file above                Written from a record that each file's rule
                                                                                      keeps
=========================== ============== ========================================== ===============================================

The partition's LEF blocks Metal1 to TopMetal1 and has its supply pins on
TopMetal1. The top's blocks Metal1 to TopMetal2 and has its supply pins on
TopMetal2.

The sets hold exactly these thirteen files and the manifest each, 91 MB for
the partition and 315 MB for the top. By the checksums of their manifests,
each GDS and the partition's LEF and three timing views are the files that
the whole sign-off of their level judged. The manifests name commit a08d8a1
with a changed work tree, since the ``--record`` run of ``make signoff``
rewrites the sign-off record before the hand-off runs. The checksums are
given in the following table, as the manifests give them. The last column
gives whether the file equals the one that sign-off read, where
``make integration-figures`` compares them.

=============================== ================================================================ ===================
File                            SHA-256                                                          Sign-off's input
=============================== ================================================================ ===================
``bis_view.gds``                1c9bfb27f560e2b510d4ab293070d98e819dd6af450d22937000a752f25b3211 equal
``bis_view.lef``                78fea61f19e4fb76ef3d139b6516bc7b188fdc9742c697fdcd163dcf2f91c349 equal
``bis_view_fast.lib``           d836660b1fb1d781ecc5cf260f83f31b0bad0d83f7c09c548bcb3eafa1788e06 equal
``bis_view_slow.lib``           3ac0e57ea0c7bef463a24920e49861c25300e9d115221c6e9a830fe36108e35f equal
``bis_view_typ.lib``            5de442b846f5b2156a0064ca310d25b42ae22521c33e58abfd7dff8f88eab037 equal
``bis_view.v``                  2f21da8411d95dae0010f74de4c382d55683317a812d416c665a643e15a91018 --
``bis_view_pwr.v``              1ee1989f7562db77a9f4440640cadcae9eb3252fd433884701b34dc80e19cf0c --
``bis_view_fast.spef``          574681819b83f0e4b9d90a8eaae45ca2a558288c57827301433e716d9be4eeac --
``bis_view_slow.spef``          d66f86544aac8eca6b6e713d164a7451cd94a81ffabcffa52be4b4233e899d81 --
``bis_view_typ.spef``           75fc3784fe478318211ddd4567ad884fb0e1aa58503945bcbf3ec1163b8d4fb7 --
``bis_view_func.sdc``           798520367c436f2baba1413e6efad4995d6443a0a7dec667c8d13514555f4aed --
``bis_view_shift.sdc``          d045ef70e8d0b0a1cbb90975542e4ee454f6739eeca5580d2204597b0ab29dc9 --
``bis_view_scan_chains.txt``    ceba9d606a273f96ed1a6f66be8c1dbffb9e7793b96a4b793b664e6f093849bd --
``odell_bis.gds``               6c0498700f86bf38a5e215ecd769b40b781b2d7b45413a234a8e8b3df1fff3af equal
``odell_bis.lef``               8cadfb8f438dd1507bab3e471ea8da6ab1a0538e6df1fdf8285736949c7547a6 --
``odell_bis_fast.lib``          d028cefe0704ea93f3b8892278606622c711d3a94a5b9ccf0e3c335cc9b200a5 --
``odell_bis_slow.lib``          d8c472811e0a1a0bb1f49949949bedfc36bf5af0b1b17a202b5f8bfddeef4a4d --
``odell_bis_typ.lib``           6d732ad669e1c76153cb9d5d66a076e8afcdfe981ba1b1f719bfc40072dce726 --
``odell_bis.v``                 6985af7c364c8c455cb75ded83b3c8f90bdbc257439dceefd735da8ad9e70ce1 --
``odell_bis_pwr.v``             4bd6c396fe85114eed9923a277acf0d560ea73ed9d00cf1ae0fd9c2984a247de --
``odell_bis_fast.spef``         d3b446a915d5308eba54f774fe87b4a894d9a42997e1dd94fff7dc7e8bb2df42 --
``odell_bis_slow.spef``         d4454f16c05320aeb3b2505a5ce120bf726644d037ac2eb2c7a5c520d7a59644 --
``odell_bis_typ.spef``          58da9009dd3a795b02e488e9a337ebf775b685670f7daeaed8677e3b7f4266c2 --
``odell_bis_func.sdc``          4d9a917f165965723b179d43862802724daa0b3c5076750119458434a7cabd9f --
``odell_bis_shift.sdc``         d73d130acde83b13f895563cd26f149e0538859840587abbf510696a1146bd8d --
``odell_bis_scan_chains.txt``   d7840e2647180d8c18a850acb5d9d732d917643a536b2b18c2f6c89c43447143 --
=============================== ================================================================ ===================

Each row of the manifest gives the file's name, its content, the file it
was made from, the commit (``git rev-parse HEAD``) and whether the work tree
held uncommitted changes when it was written, the make target, and its
SHA-256 checksum.

The flow extracts the top with the kit's nominal rules, and scales the
capacitance by 1.12 for the slow corner and 0.88 for the fast one. The
typical corner's scale is 1.00, so the top's ``odell_bis_typ.spef`` is its
nominal extraction. Resistance is nominal at every corner of both levels.

12.2 Constraints
----------------

The constraints of each mode are written by OpenROAD, as sign-off reads
them. The session reads the routed netlist with the kit's Liberty and the
parasitics of the slow and fast corners, then the project's constraints of
the mode as the flow reads them behind the built clock tree, with every
clock propagated, and writes them with ``write_sdc``. The parasitics are read
first, because the port budgets are measured on them. In a session of the
router the partition's shift budgets took an SRAM clock pin
(``u_line_odd.u_macro/A_CLK``) as their reference, which sign-off does not
count among the clock's registers, so the router does not write these
files.

The written file holds plain SDC commands only. Every budget that counts
from the mean clock arrival (Section 3.1) is written against the clock with
``-reference_pin`` on the clock pin of the register nearest that mean at the
slow and fast corners together. The loops, wildcards and the common file of
drive, load and derates are written out port by port. What the written file
leaves out is given in the following table.

=========================================== ====================================================================
Item                                        In the written file
=========================================== ====================================================================
Comments                                    None. The reason for each case analysis and exception stays in the
                                            project's constraints (``constraints/LEVEL_MODE.sdc``).
Reference register of each budget           Fixed for every corner. Sign-off chooses it again at each corner.
Units                                       Not stated. Times are in ns and loads in pF, as in the kit's Liberty.
Derates                                     ``set_timing_derate -early 0.95`` and ``-late 1.05``, without
                                            ``-cell_delay`` or ``-net_delay``, which applies them to both
Other mode                                  Absent. Each mode's file is read alone.
Wire estimates, cells not to use            Absent, since they are not constraints
=========================================== ====================================================================

The registers that the sets fix are given in Section 3.1.
Read in OpenROAD one corner a session, as sign-off reads them, the written
files and the project's constraints gave equal worst setup and hold slacks
in both modes at the slow and fast corners on both levels. The worst port
paths differed by at most 1.7 ps, from the reference register that each
corner chooses. That comparison was made once, on copies of the routed views
of release 1.0's layout at commit a3ac565, and has not been repeated
since.

12.3 Timing Views
-----------------

The timing views of both levels are written one corner a session, because
with several corners loaded the fast view takes the slow corner's delays.
They are written from constraints that define every clock of both modes and
leave ``scan_mode`` and ``scan_en`` free, and without port drivers, which the
parent times itself. Each view therefore holds checks and output arcs
against the functional clocks and against ``scan_clk``. The top's views read
the partitions by their views in the partition's set. The parent selects one
mode by its own constraints and holds the clock pins of the other mode at 0,
as the top does for its partitions.

The arcs that each level's views hold by clock are given in the following
table, as counted by the read-back (Section 12.4). The counts are equal at
the three corners.

============= ============================ ============= =====================
Level         Clock                        Setup checks  Clock-to-output arcs
============= ============================ ============= =====================
``bis_view``  ``core_clk``                 85            32
``bis_view``  ``cam_clk``                  16            2
``bis_view``  ``scan_clk``                 97            34
``odell_bis`` ``core_clk``                 35            18
``odell_bis`` ``cam0_clk`` to ``cam3_clk`` 15 each       none
``odell_bis`` ``host_clk``                 22            70
``odell_bis`` ``scan_clk``                 101           88
============= ============================ ============= =====================

``strip_clk`` leaves the top's view as a combinational arc from
``host_clk`` and from ``scan_clk``, and the parent creates it as a generated
clock on its own pin.

12.4 Read-back
--------------

``make handoff`` ends by reading each set in one fresh OpenSTA session
(``sta``) for each mode and corner, twelve sessions, four at a time. A
session reads the set's netlist, parasitics and constraints, the kit's cell
and SRAM Liberty of its corner, and for the top the partition's timing
views from the partition's set, and nothing else. A session fails for any
of the causes in the following table.

============================================= ===========================================================
Cause                                         Seen as
============================================= ===========================================================
A file is missing, or a read ends in an error ``FAIL read``
A read warns, as the timer does of a name     ``FAIL unmatched`` for a name, ``FAIL read`` otherwise
that matches nothing
The constraints source a file or call a       ``FAIL read``. The session has no ``source`` while it reads
procedure of the sign-off command's SDC file  the constraints, and none of those procedures.
A loaded net has no parasitics                ``FAIL parasitics``
A flop, latch or clock gate that no clock     ``FAIL unclocked``. Unused spare flops, whose clock is
reaches                                       tied, and the lockup latches in the functional mode are
                                              only listed.
An endpoint that no setup check or path       ``FAIL unconstrained``
bound times
Several clocks on a register, a loop, or a    ``FAIL setup``
faulty generated clock
A warning or error anywhere in the log        The make rule fails the session.
============================================= ===========================================================

The timer lists some endpoints as unconstrained that pass, because a path
bound or one of their checks times them. These are the synchronizers behind
asynchronous inputs and the partition pins whose views also check them
against the other mode's clock. Ports that a path bound times in place of a
port delay, and the partition clock pins of the other mode, are listed as
notes. A further session for each level reads its three timing views and
fails unless each holds setup checks against every clock of both modes,
output arcs from the clocks that drive outputs, and exactly the signal pins
of its LEF.

``make handoff-bad`` reads a small set whose constraints name a port that
its netlist lacks (``tests/cases/handoff_bad``). It passes only when the
session refuses the set for that name::

   FAIL unmatched: constraints: Warning 366: constraints.sdc line 19, port 'frame_sync' not found.

``make handoff-unclocked-bad`` reads a small set whose shift constraints
hold a clock gate's enable at 0 (``tests/cases/unclocked_bad``), and passes
only when the session refuses it with ``FAIL unclocked: data_reg/CLK``.
``make handoff`` ends with ``handoff-shift-1.5-bad``, which writes the top's
shift constraints of release 1.5 (commit 1816b75) for the top's set and
reads them back at the slow corner. Those constraints hold ``cfg_valid`` at
0, which shuts the spare word gate of ``u_cfg_rx``, and the target passes
only when the session refuses them for exactly the 16 spare word flops.
Its last lines on the release build were::

   FAIL unclocked: u_cfg_rx.u_spare_clock_gate.u_gate/GCLK
   handoff-shift-1.5-bad: the reader refused release 1.5's shift constraints (16 spare word flops unclocked)

The read-back of the sets is given in the following table. The slacks are
the worst of each session. Those of the top rest on the partition's timing
views and are estimates.

============= ======= ======== ================ ================ ========
Level         Mode    Corner   Setup slack (ns) Hold slack (ns)  Result
============= ======= ======== ================ ================ ========
``bis_view``  func    slow     +1.659           +0.235           pass
``bis_view``  func    typ      +3.023           +0.150           pass
``bis_view``  func    fast     +3.461           +0.084           pass
``bis_view``  shift   slow     +17.347          +0.235           pass
``bis_view``  shift   typ      +18.513          +0.150           pass
``bis_view``  shift   fast     +18.618          +0.084           pass
``odell_bis`` func    slow     +1.244           +0.158           pass
``odell_bis`` func    typ      +3.010           +0.081           pass
``odell_bis`` func    fast     +3.865           +0.036           pass
``odell_bis`` shift   slow     +9.066           +0.158           pass
``odell_bis`` shift   typ      +11.777          +0.081           pass
``odell_bis`` shift   fast     +13.263          +0.036           pass
============= ======= ======== ================ ================ ========

Every session passed, the top's shift sessions and the view session of
each level included. No endpoint was unconstrained in any, and the unused
spare flops were the only unclocked ones. The sessions' logs are in
``build/handoff/read_back``, with one line a session in ``summary.txt``.

12.5 What the Views Leave Out
-----------------------------

What each view leaves out is given in the following table.

==================== ==========================================================================================
View                 Left out
==================== ==========================================================================================
GDS                  Metal fill, which the flow does not insert
LEF                  Every shape inside the outline, since each layer is blocked whole
Timing views         Paths inside the level, path exceptions given with ``-through`` or ``-to`` (the views
                     are then tighter than the level), and power tables. The top's view cannot show that
                     ``u_view0/seam_offset`` is tied to 0.
Netlists             Fill cells. The plain netlist has no supply pins.
Parasitics           Corner resistance. Only the capacitance is scaled by corner.
Constraints          The items of Section 12.2
==================== ==========================================================================================
