.. ==========================================================================
.. 2026-12-24-power-1.4.rst -- power of release 1.4 and the gating plan
.. ==========================================================================

=====================
Power of Release 1.4
=====================

Release 1.4 draws 17.28 mW in a partition and 129.27 mW at the top with its
four partitions, at the workload run. Clock and register power is 81.6% of
the partition and 76.6% of the top, and the only clock gate is each
partition's root gate. This record breaks the power down by group, unit and
clock, measures how often each register group loads, and plans the clock
gates of the next release from both.

Every power figure comes from release 1.4's clean sign-off at commit
``ee9c630`` (run record "Release 1.4"): sign-off's power check on the final
netlists with extracted parasitics, at the typical corner (typ_1p20V_25C),
with the activity of the run ``workload``, seed 1, over 256,276 ns or
29,525 core cycles. ``make power-breakdown`` (``scripts/power_breakdown.py``)
read that sign-off's folders, named by ``POWER_SIGNOFF``. It classes each
instance as sign-off's timer did, and its group totals equal sign-off's at
both levels. The top with partitions is an estimate on the partitions' own
figures: each ``bis_view`` counts with the 17.28 mW of its own run, as
sign-off counts it. The duties come from ``make power-duty`` at this commit,
whose RTL is release 1.4's, on the same run and seed (Section 3).

1. Power by Group
=================

The power of each level is given by group in the following table, in mW.
Sign-off counts the partitions among the macros of the top, and the last
column puts the partitions' own groups in their place.

============= ======== =============== =====================
Group         bis_view odell_bis alone odell_bis with four
                                       partitions (estimate)
============= ======== =============== =====================
Clock         4.252    11.588          28.597
Registers     9.849    31.045          70.442
Combinational 1.199    6.150           10.947
SRAMs         1.978    11.370          19.283
Partitions    --       69.115          --
Total         17.279   129.268         129.268
============= ======== =============== =====================

The clock group holds every cell with a clock on an output (buffers, the
clock muxes and the root gate), and the register group every flop and
latch, so a flop's own clock pin is counted among the registers. An idle
``sg13g2_sdfrbpq_1`` draws 4.81 uW at 115.2 MHz, almost all of it at its
clock pin, against 4.31 uW for the mean flop of that cell in the partition.

2. Power by Unit
================

Registers take the unit of their name. A clock buffer is shared among the
units whose registers it clocks, by their number. A combinational cell
takes the unit of the registers and SRAMs that its cone reaches, and 0.046
mW in the partition and 0.859 mW at the top reach several units and stay
unattributed. The ten largest units of each level are given in the
following two tables, in mW.

============ ===== ========= ============= ===== ===== =====
Unit         Clock Registers Combinational SRAMs Total Share
============ ===== ========= ============= ===== ===== =====
u_warp       1.917 4.879     0.708         --    7.504 43.4%
u_resampler  0.873 2.053     0.225         --    3.152 18.2%
u_cam_fifo   0.592 1.150     0.122         --    1.863 10.8%
u_line_odd   0.118 0.263     0.031         0.988 1.400 8.1%
u_line_even  0.118 0.256     0.019         0.990 1.382 8.0%
u_line_store 0.254 0.609     0.027         --    0.890 5.2%
u_regs       0.222 0.369     0.000         --    0.591 3.4%
bis_view     0.068 0.103     0.001         --    0.171 1.0%
u_capture    0.028 0.095     0.010         --    0.133 0.8%
unattributed --    --        0.046         --    0.046 0.3%
============ ===== ========= ============= ===== ===== =====

======================== ===== ========= ============= ===== ========= ====== =====
Unit                     Clock Registers Combinational SRAMs Partition Total  Share
======================== ===== ========= ============= ===== ========= ====== =====
u_view0 to u_view3, each 0.043 --        --            --    17.279    17.32  13.4%
u_strip_store            1.793 5.135     1.652         7.953 --        16.533 12.8%
u_row_out                1.456 3.893     0.788         --    --        6.137  4.7%
u_out_fifo               0.604 1.797     0.172         3.418 --        5.990  4.6%
u_seam0                  1.325 3.641     0.245         --    --        5.210  4.0%
u_seam1                  1.313 3.671     0.220         --    --        5.204  4.0%
u_seam2                  1.343 3.454     0.169         --    --        4.966  3.8%
u_blend2                 0.539 1.419     0.474         --    --        2.432  1.9%
u_blend1                 0.536 1.409     0.409         --    --        2.354  1.8%
u_blend3                 0.535 1.407     0.412         --    --        2.354  1.8%
======================== ===== ========= ============= ===== ========= ====== =====

``u_blend0`` (2.347 mW) and ``u_cfg_rx`` (2.297 mW) follow. A partition's
clock is the mean share of the top's clock buffers that drive its
``core_clk`` pin (0.028 to 0.053 mW).

3. Registers by Clock and Their Duty
====================================

``make power-duty`` builds the bench as ``make bench`` does, with
``tb/power_duty.sv`` bound into the RTL, and runs ``+test=workload
+seed=1``. A counter sits on each group of registers that one
``always_ff`` block loads under one condition, in every unit of
``rtl/view`` and ``rtl/top``, and on the wrappers' FIFOs and SRAM output
registers. It counts the edges of the group's clock at which the condition
is true (its duty) and those at which any of its registers changes. A
change after an edge whose condition was false would show the condition
written too narrow, and the target fails on one. None of the 533 counters
has one.
``runs/power_duty.tsv`` lists every group with its condition, duty, flops,
clock and sign-off power, the partition's rows for the four views together.
Each unit's registers are given by clock in the following table, by the
duty of their groups. In the partition ``clk_core`` is the root-gated core
clock and ``clk_free`` the ungated one.

======================= ========= ===== ====== ========== =========== ==========
Unit                    Clock     Flops mW     Every edge Duty >= 75% Duty < 75%
======================= ========= ===== ====== ========== =========== ==========
u_warp                  clk_core  979   4.879  164        92          723
u_resampler             clk_core  464   2.053  38         --          426
u_cam_fifo              cam_clk   376   1.030  12         364         --
u_cam_fifo              clk_core  24    0.120  12         --          12
u_line_store            clk_core  140   0.609  58         --          82
u_line_even, u_line_odd clk_core  120   0.519  120        --          --
u_regs                  clk_free  74    0.369  --         --          74
bis_view                clk_free  24    0.096  --         --          24
bis_view                cam_clk   1     0.007  1          --          --
u_capture               cam_clk   21    0.095  11         10          --
reset and flush stages  all three 14    0.064  14         --          --
u_seam0 to u_seam2      core_clk  2,376 10.766 132        --          2,244
u_blend0 to u_blend3    core_clk  1,204 5.643  132        --          1,072
u_strip_store           core_clk  1,021 5.135  926        --          95
u_row_out               core_clk  824   3.893  1          21          802
u_out_fifo              host_clk  241   1.223  53         60          128
u_out_fifo              core_clk  103   0.573  21         32          50
u_cfg_rx                host_clk  179   0.819  11         16          152
u_cfg_rx                core_clk  147   0.730  40         --          107
odell_bis               core_clk  172   0.678  172        --          --
u_view_ctrl0 to 3       core_clk  100   0.567  12         48          40
u_seam_loop             core_clk  71    0.346  --         --          71
u_row_sched             core_clk  63    0.267  27         --          36
u_enc_sync              core_clk  53    0.217  29         --          24
u_host_ctrl             both      22    0.134  10         12          --
reset stages            both      8     0.040  8          --          --
======================= ========= ===== ====== ========== =========== ==========

"Every edge" counts the registers loaded unconditionally and the
synchronizer stages. The largest groups are given in the following table,
with the condition under which each loads and its duty over the run.

================ ============================== ===== ======== ========================================== ========= =====
Unit             Registers                      Flops Clock    Load condition                             Duty      mW
================ ============================== ===== ======== ========================================== ========= =====
u_seam0 to 2     ``right_line``                 1,920 core_clk ``right_pass || left_pass``                0.147     8.393
u_strip_store    ``bank_wdata``, ``bank_wmask`` 512   core_clk every edge                                 1         2.606
u_blend0 to 3    ``word_data[r]``               480   core_clk a read word into ``r``, or ``merge_in[r]`` 0.30-0.32 1.940
u_row_out        finished-row queue             330   core_clk ``row_done``                               0.0012    1.483
u_strip_store    ``u_strip0-3.rdata``, wrapper  240   core_clk every edge                                 1         1.148
u_row_out        ``raw_data``, ``raw_short``    244   core_clk ``raw_push``, an entry also ``raw_tail``   0.359     1.030
u_warp           near and far words             240   clk_core a word returned at the window's address    0.099     1.014
u_seam0 to 2     ``sad``                        192   core_clk ``row_go_q || diff_valid || scan_active``  0.077     0.962
u_cam_fifo       ``u_fifo.store``, wrapper      352   cam_clk  ``wr_push``                                0.989     0.941
u_warp           start products                 146   clk_core ``row_start`` in IDLE, LINEAR, SQUARE      0.025     0.705
odell_bis        ``enc_view``, ``row_pos_view`` 172   core_clk every edge                                 1         0.678
u_row_out        ``acc``                        96    core_clk HEAD, or SEND with ``load || pop``         0.673     0.660
u_out_fifo       ``queue_data``                 128   host_clk ``queue_push``                             0.000     0.567
u_cfg_rx         ``u_fifo.store``, wrapper      128   host_clk ``wr_push``                                0.0012    0.555
u_resampler      line tags and spans            126   clk_core ``line_done``                              0.0013    0.548
u_line_even, odd ``rdata``, wrapper             120   clk_core every edge                                 1         0.518
u_warp           position and slope             70    clk_core ``emit``, and steps of the start           0.614     0.408
u_warp           row parameters                 69    clk_core ``row_start``                              0.0012    0.330
================ ============================== ===== ======== ========================================== ========= =====

The run releases 35 rows, whose 768 cycles each take 26,880 of its 29,525,
and each warp emits 512 pixels a row, in 512 of the row's cycles. The
datapath groups that load on ``take``, ``emit`` or ``fetch_take`` thus have
a duty of 0.61 over the run and 0.67 over a streaming row. The savings
below use the duty over the run, over which sign-off takes the power. The
partitions' root gate, ``u_core_clock_gate``, is enabled in 0.998 of the
core cycles.

4. SRAM Enables
===============

``power_sram`` counters in the same run compare each SRAM's enable at its
pins with the access that its arbiter granted in the cycle before
(``runs/power_sram.tsv``). The duties of the 13 SRAMs are given in the
following table, the line memories for the four views together.

============================ ======== ====== ===== ===== ====================== ========
SRAM                         Clock    Enable Write Read  Enabled, no access due Macro mW
============================ ======== ====== ===== ===== ====================== ========
``u_line_even``, each view   clk_core 0.156  0.056 0.101 0                      0.990
``u_line_odd``, each view    clk_core 0.156  0.055 0.101 0                      0.988
``u_strip_store.u_strip0``   core_clk 0.198  0.103 0.095 0                      1.817
``u_strip_store.u_strip1``   core_clk 0.239  0.133 0.106 0                      2.132
``u_strip_store.u_strip2``   core_clk 0.240  0.133 0.107 0                      2.173
``u_strip_store.u_strip3``   core_clk 0.194  0.100 0.093 0                      1.831
``u_out_fifo.u_ram``, port A core_clk 0.670  0.670 --    0                      3.418
``u_out_fifo.u_ram``, port B host_clk 0.772  --    0.772 0                      (with A)
============================ ======== ====== ===== ===== ====================== ========

No enable is held without an access due, and every word read is taken by a
window or the return queue. The single-port wrappers drive ``A_REN`` with
``~write``, so an idle edge finds ``A_REN`` high, which the Liberty charges
0.310 pJ (256x64) or 0.354 pJ (512x64) a rising edge against 0 with
``A_REN`` low. That is about 30 uW a line memory and 32 uW a strip bank
(estimate), the only SRAM saving left at the enables.

5. Registers Left on a Free-Running Clock
=========================================

The registers in the following table keep their clock whatever their duty.

===================== ============================= ==============================================================
Registers             Flops                         Why
===================== ============================= ==============================================================
``reset_sync`` stages 12 a partition, 8 top         A reset must release on the next edges of its own clock
``sync_bit`` stages   26 a partition, 68 top        A synchronizer must sample every edge
Activity toggles      ``cam_alive``, ``host_alive`` They toggle on every edge as the witness that the clock runs
``cam_capture``       21 a partition                First flops at the camera pins, timed against the camera
                                                    clock there; ``active`` and ``sent`` load at 0.989 anyway
FIFO pointers, stores 376 a partition, 180 top      Pointers by rule; the stores sit in ``rtl/lib/async_fifo.sv``,
                                                    which stays unchanged (the camera store loads at 0.989)
After a crossing      ``pos_capture`` 24,           ``enc_pos`` is held only 40 ns after its strobe, and a FIFO
                      ``head_*``, ``packet_*`` 34,  word is read as its synchronized pointer allows; both are
                      output FIFO ``rd_data`` 32    timed against the ungated clock
Reset outputs         ``u_view_ctrl*`` 40,          They drive the partitions' resets and root gate enables,
                      ``u_host_ctrl`` 4             whose edges the reset table of the Odell-BIS Interface
                                                    Specification, Section 10, counts
===================== ============================= ==============================================================

6. Gating Plan
==============

A gate is worth its cost when the clock power that it removes exceeds its
own. Sign-off gives 4.81 uW for an idle ``sg13g2_sdfrbpq_1`` flop and 1.29
uW for a clock pin's share of its leaf buffer, 6.10 uW a flop, and 6.56 uW
for the ``sg13g2_slgcp_1`` of the root gate (3.41 uW in the cell, 3.15 uW on
its output net). A gate in front of n flops of duty d saves
n (1 - d) 6.10 uW - 6.56 uW, which breaks even at n (1 - d) = 1.1. Its
enable logic and the buffer behind it add about as much again, and the
estimate needs a margin, so a group needs n (1 - d) >= 3. At the
datapath's duty of 0.61 over the run that is 8 flops, the smallest group
worth a gate.

``runs/power_duty.tsv`` estimates each group's saving (``gate_saving_uW``)
from its own flops: on each cycle that the gate closes, each flop's
sign-off power (at most the idle flop's) and its leaf share, less the
gate's 6.56 uW. Every group that has at least 8 flops and a duty below 0.75
and is not in Section 5 is gated, each by a ``clock_gate`` on its own load
condition. The warp's output buffer, the blends' pixel buffers and
``row_out``'s return queue are gated by entry, on the write and its
pointer. The finished-row queue and the output FIFO's prefetch queue load
so seldom that one gate each serves them better. The following table sums
the gates by unit.
All savings are estimates.

============= ====== ========= ========== ================================================================ =========== =============
Unit          Gates  Flops     Clock      Groups and enables                                               Duty        Saving (est.)
============= ====== ========= ========== ================================================================ =========== =============
u_warp        21     705       clk_core   start products, row parameters (``row_start``), near and far     0.001-0.614 3.18 mW
                                          words (4), position and slope, pick stage, output buffer by
                                          entry (8), window bases (2), ``x_count``, ``out_count``, output
u_resampler   11     411       clk_core   line tags (``line_done``), ``line_tag``, ``wr_data`` and the     0.001-0.660 1.86 mW
                                          write port (``word_done``), ``pack``, the decision's pending,
                                          remainder, trial, ``seen_row``, published and position registers
u_regs        5      74        clk_free   each register on ``cfg_wr`` and its address                      0.000       0.42 mW
u_line_store  3      82        clk_core   ``write_data`` (``wr_valid``), ``mem_addr[m]`` on its access     0.11-0.16   0.38 mW
bis_view      1      24        clk_free   ``enc_held`` on ``enc_tick``                                     0.003       0.12 mW
**bis_view**  **41** **1,296**                                                                                         **5.96 mW**
u_seam0 to 2  12     2,235     core_clk   ``right_line``, ``sad``, best and residual registers             0.002-0.147 10.91 mW
u_row_out     10     789       core_clk   finished-row queue, return queue by entry (4), row, ``acc``,     0.001-0.672 3.74 mW
                                          last row, read addresses, queue pointers
u_blend0 to 3 44     964       core_clk   ``word_data[r]`` and their tags (4 a view), pixel buffer by      0.051-0.607 3.26 mW
                                          entry (4 a view), step, port register, ``rx_count``
u_out_fifo    2      160       host, core ``queue_data`` (``queue_push``), ``spare_data``                  0.000       0.90 mW
u_cfg_rx      3      80        core, host top registers, ``cfg_addr`` and ``cfg_wdata``, ``spare_data``    0.000-0.001 0.46 mW
u_strip_store 3      95        core_clk   row registers (``row_go``), row state, ``step_x``                0.001-0.608 0.44 mW
u_seam_loop   3      71        core_clk   history and settings (``row_go``), offsets                       0.001-0.002 0.40 mW
u_row_sched   1      18        core_clk   ``row_pos``                                                      0.001       0.09 mW
**odell_bis** **78** **4,412**                                                                                         **20.20 mW**
============= ====== ========= ========== ================================================================ =========== =============

The expected power of each level is given in the following table against
its target, 15% below release 1.4. The top counts its own saving and four
partitions'.

========= =========== ========= =============== ===============
Level     Release 1.4 Target    Expected (est.) Change (est.)
========= =========== ========= =============== ===============
bis_view  17.28 mW    14.69 mW  11.32 mW        -5.96 mW, -34%
odell_bis 129.27 mW   109.88 mW 85.23 mW        -44.04 mW, -34%
========= =========== ========= =============== ===============

Half the estimated saving still meets both targets. Driving ``A_REN`` low
on idle edges would save about 0.06 mW more in a partition and 0.37 mW at
the top with its partitions (estimate). Three enables are deep and need their timing checked
first: the warp's near and far words (an 8-bit address compare of the
returned word), the resampler's decision registers (``restart`` holds an
18-bit compare of ``row_pos``), and ``row_out``'s ``acc`` (``load`` holds a
compare of the fill level).

Some large groups stay ungated under the rules. ``bank_wdata`` and
``bank_wmask`` (512 flops, 2.61 mW) load on every edge and matter only on a
write. The broadcast copies ``enc_view`` and ``row_pos_view`` (172 flops,
0.68 mW) load on every edge by design, to take their reset value. The SRAM
wrappers' output registers (120 flops in a partition, 0.52 mW, and 240 at
the top, 1.15 mW) load on every edge, as do the warp's interpolation stages
(153 flops), and its sample stages load on ``front_go`` at 0.944. The
command FIFO's store (128 flops, 0.56 mW, duty 0.0012) sits in the
unchanged wrapper.

7. What Was Run
===============

``make power-breakdown`` and ``make power-duty`` ran at this commit with
``POWER_SIGNOFF`` naming the folder of release 1.4's clean sign-off, in
seconds. The breakdown was seen to fail on a copy of the partition's folder
with ``power/instances.tsv`` cut short, and ``make power-duty``'s table on a
copy of the probe with ``right_line``'s condition cut to ``right_pass``. No
layout, sign-off or gate-level run was made, and no gate was inserted. The
duties come from the RTL, while sign-off's activity came from the final
netlists in the same run and seed. The savings are estimates that leave
out the enable logic, the tree that the router builds behind each gate and
the gates' timing, and ``A_REN`` low was not tried.
