.. ==========================================================================
.. 2026-12-24-gate-duty.rst -- clock gate duty over the sign-off runs
.. ==========================================================================

================================
Clock Gate Duty over Sign-off
================================

Release 1.5 placed 123 clock gates in the flat design, 21 in each partition
with its root gate and 39 at the top (Odell-BIS Specification, Section
6.1). Each gate opens on its register group's own load condition. This
record measures, for every gate and every sign-off run, how often the gate
opens, how often its registers then take a new value, and how often it
holds them shut while their load data differs from what they hold. It then
lists the gates that never load and accounts for the branches that the
gates leave without coverage.

``make gate-duty`` ran at commit ``9c43d79``, on the RTL of release 1.5
and the bench of release 1.6. It builds the bench of ``make bench`` with
the probe ``tb/power_duty.sv`` bound in, runs the twelve sign-off runs of
design.json (``bench.plusargs``), three of which play ``resetupper``,
``stopreset`` and ``strobereset`` after their own scenario, and writes
``runs/gate_duty.tsv`` (1,476 rows, one per gate and run). An earlier run at
commit ``2ffad46``, before those scenarios were chained and before the seam
run gained its margin step, ran the three scenarios alone and gave the same
gates in every list below. No row has a miss, so no register changed behind a shut gate
in any run, and every run passed. ``make gate-duty-bad`` then fed the table three broken copies of
the ``workload`` log and saw each refused::

   gate_duty: build/gates/bad/failed/workload.log:11: the run failed: BENCH FAIL
   gate_duty: workload: no row for u_view2.u_warp.u_far_clock_gate
   gate_duty: build/gates/bad/cut/workload.log:235: unparsed line: GATE duty odell_bis_tb.dut.u_row_out.u_gate_state ...
   gate-duty-bad: every bad log refused

1. What Is Counted
==================

The probe counts on every rising edge of the gate's input clock while the
group's reset is released. The columns of the table are given below.

============== ==============================================================
Column         Count
============== ==============================================================
``cycles``     edges of the gate's input clock out of reset
``open``       edges with the enable at 1
``loads``      open edges across which the group's registers change
``closed``     edges with the enable at 0
``live_holds`` closed edges at which the compared registers differ from the
               data of their load branch
``misses``     closed edges across which the registers change, which must be
               0 and fails the target otherwise
============== ==============================================================

The compared registers and their data are named in each row
(``compared``). They are the value that the group's load branch would
write at that edge were its condition true: the input data for a plain
register (``spare_data`` against ``cfg_data``), the addressed field for a
register file (``k0`` against ``cfg_wdata`` when ``cfg_addr`` is
``ADDR_K0``), and the next count for a counter (``x_count + 1``). A live
hold is therefore an edge at which only the enable keeps the group's
value, and a counter's every closed edge is live. The root gate of each
partition is measured on three registers behind it that load on every
open edge (``pixel_valid``, ``busy_seen`` and ``wr_valid`` of the
resampler). A reset between two edges disarms the load count, so that the
reset of a group behind a shut gate is not taken for a load.

2. Gates per Run
================

The number of gates that never open, never load and never hold live in
each run is given in the following table (123 gates in each run).

====================== ========== ========== ============
Run                    Never open Never load No live hold
====================== ========== ========== ============
workload               3          3          29
restart                3          3          25
waitstop-resetupper    3          3          25
offsets                3          3          29
resets                 3          3          22
crossing               27         27         49
config                 3          3          25
seam                   7          7          32
backpressure-stopreset 1          1          24
capturereset           3          3          25
rowwrap                3          3          25
drift-strobereset      3          3          24
====================== ========== ========== ============

Every gate that opens in a run also loads in it. The three gates that
stay shut in most runs are ``cfg_rx``'s spare word gate and both gates of
``out_fifo`` (spare word and prefetch queue). The two ``out_fifo`` gates
load only in ``backpressure``, the one run in which the host stalls the
output. ``crossing`` disables view 3, so its 21 gates and the pixel buffer
gate of ``u_blend3`` stay shut. ``seam`` writes no view register, so the
four configuration gates stay shut.

3. Gates That Never Load
========================

Over all twelve runs, only one gate never loads, ``u_cfg_rx.u_spare_clock_gate``.
It needs a configuration word refused by a full FIFO, which no legal input
gives: the proof of run record "Surviving Mutants of the Top", Section 3,
shows that the spare word never loads while the core clock outruns
``host_clk``. Every other gate loads in at least one sign-off
run, so no test was added for a gate that never loads.

The resampler's partial-line gate loads in every run that streams (1.29
million loads over the runs, with ``put``). What no run reaches is the
flush term of its enable, a flush that clears a line begun without a
further pixel, which is the case of mutant 24 of release 1.5 (run record
"Release 1.5", Section 5). The table counts a gate, not each term of its
enable, so such a term is not shown by it. Run record "Surviving Mutants of
the Top", Section 3, proves that this term changes nothing that the top
can show, since every flush ends with a datapath reset.

The gates whose closed edges are never live over all runs are given in the
following table, with the reason for each. No input can make them live
after reset, so no test was added.

==================================== ========= ===========================================================
Gate                                 Instances Reason
==================================== ========= ===========================================================
``u_core_clock_gate`` (root)         4         ``view_ctrl`` shuts it only with ``core_rst_n`` and
                                               ``cam_rst_n`` asserted, its own assertion, so every register
                                               behind it holds its reset value and the camera FIFO is empty
``u_resampler.u_decide_clock_gate``  4         ``restart`` opens it on every move of ``row_pos`` and every
                                               finished line, the only changes of ``seen_row`` and the tags
                                               that the comparison reads
``u_warp.u_window_clock_gate``       4         ``window_base_d`` takes a new value only under
                                               ``window_move``, which is the enable
``u_warp.u_near_clock_gate``,        8         ``near_data_d`` and ``far_data_d`` take a new value only
``u_warp.u_far_clock_gate``                    under ``near_change`` and ``far_change``, which are the
                                               enables
``u_encoder_clock_gate``             2 (of 4)  ``enc_pos`` and ``enc_tick`` reach a view from one register
                                               pair at the top and change together, so ``enc_pos`` differs
                                               from ``enc_held`` with ``enc_tick`` low only after the
                                               random power-up of ``resets``, once in views 0 and 2
==================================== ========= ===========================================================

The gates of the window, near and far words, and ``row_go`` of
``row_sched``, ``in_flight`` of ``row_out`` and ``view_cfg_wr`` of
``cfg_rx``, are registers with no condition of their own behind their gate.
For the first three the table shows no live hold in any run, which is the
check that their gate alone is right. The last three are compared together
with registers that keep their own condition, so their own live holds are
not separated here.

4. Coverage
===========

The branches that release 1.5 left uncovered were read from its sign-off
folders and checked against the RTL. Of the 23 in the partition, 22 are the
hold arm of a gated register's condition (an ``else`` or a ``case``
default), and 1 is the default of ``warp``'s phase, uncovered at release
1.4 too. Of the 47 at the top, which covers the partitions as well, 37 are
gated holds: the same 22 and 15 in top units. A gated hold can be excluded
when its gate opens only when the branch's own condition is true, or in
reset, where the reset branch wins, so that no input reaches the arm. All
37 are of that kind.

``scan_en`` opens every gate, and a simulator of the RTL would take these
arms with it raised. In shift the flops take the scan chain instead, which
the RTL does not model, and the same runs are replayed on the netlists with
chains, where a shift outside reset would lose the state. No run raises it,
and the exclusions are written for function mode.

Sign-off matches an exclusion's text against the source line of every
branch of the unit, and leaves out both arms of each ``if`` that it
matches. A trial at ``da29ba0`` showed this: ``if (wr_valid) begin`` in
``line_store`` left out 2 points, and ``resampler.sv:228`` or a text with
the arm's kind matched none. An exclusion therefore takes the covered arm of
its ``if`` with it, and a text that recurs on another line of the unit
takes that line's branches too. Where the hold's line text recurs on a line
whose branches are reachable, it was not excluded. The exclusions are 13
entries for 16 branches in ``signoff/bis_view.toml``, and the same 13 and
6 entries for 7 more branches in ``signoff/odell_bis.toml`` (23
branches). Each reason names its lines, its gate and the gate's enable.
They are given in the following table.

=============== ========================== =========== ==================================
Unit            Gate                       Lines       Enable
=============== ========================== =========== ==================================
``bis_view``    ``u_encoder_clock_gate``   202         ``enc_tick`` or reset
``line_store``  ``u_write_clock_gate``     112         ``wr_valid``
``resampler``   ``u_partial_clock_gate``   178         ``flush``, ``put`` or reset
``resampler``   ``u_pack_clock_gate``      241         ``put``
``resampler``   ``u_tag_clock_gate``       191         ``line_start`` or reset
``resampler``   ``u_word_clock_gate``      228         ``word_done`` or reset
``resampler``   ``u_lines_clock_gate``     287         ``line_done`` or reset
``resampler``   ``u_decide_clock_gate``    469         ``restart``, not ``SETTLED``, reset
``resampler``   ``u_result_clock_gate``    511         ``row_start``, ``restart``,
                                                       ``publish`` or reset
``view_regs``   ``u_config_clock_gate``    48, 55      ``cfg_wr`` to one of five
                                                       addresses, or reset
``warp``        ``u_row_clock_gate``       92          ``row_start`` or reset
``warp``        ``u_sequence_clock_gate``  281         ``emit`` in ``RUN``
``warp``        ``u_position_clock_gate``  380, 400    steps 0 and 1 in ``SQUARE``,
                                                       ``emit`` in ``RUN``
``warp``        ``u_pick_clock_gate``      843         ``fetch_take`` or reset
``blend``       ``u_step_clock_gate``      386         ``row_go_q``, ``take`` or reset
``blend``       ``u_port_clock_gate``      433         ``take``
``out_fifo``    ``u_spare_clock_gate``     130         ``!advance && accept``
``out_fifo``    ``u_queue_clock_gate``     169         ``queue_push``
``row_out``     ``u_return_clock_gate``    372         ``raw_push``
``seam_loop``   ``u_offset_clock_gate``    122         ``row_go``, ``update`` or reset
``seam_search`` ``u_line_clock_gate``      83          ``right_pass || left_pass``
=============== ========================== =========== ==================================

The 14 gated holds left counted, though no input reaches them, are given in
the following table with the line that shares their text.

=============== =========================== =========================================
Unit            Lines                       Text shared with
=============== =========================== =========================================
``warp``        256, 322                    ``if (row_start) begin``, line 677
                                            (window, reachable), and line 92
``warp``        357, 413                    ``default: ;``, line 221
``warp``        365                         ``if (step == 4'd0) begin``, line 375
``warp``        980                         ``if (product_valid)``, line 990
``blend``       261                         ``if (fifo_push) begin``, line 243
``cfg_rx``      108 (else)                  its own ``if`` arm, reachable by a refused
                                            configuration word
``row_out``     143, 208                    ``if (row_done) begin``, line 157, and
                                            ``if (queue_pop) begin``, lines 160 and 242
``seam_loop``   67                          ``end else if (row_go) begin``, line 120
``seam_search`` 145, 178                    ``if (scan_active) begin``, line 160
``strip_store`` 147                         ``if (row_go) begin``, lines 126 and 543
=============== =========================== =========================================

The 10 other uncovered branches at the top were not excluded. Eight were
uncovered at release 1.4 as well: ``blend``'s and ``warp``'s unused state
codes, ``row_out``'s ``host_down`` in ``HEAD``, ``strip_store``'s two
``put_high_4`` arms, and ``cfg_rx``'s two ``advance`` arms and spare ``if``
arm of a refused word. ``cfg_rx``'s spare block, its own ``always_ff`` since
release 1.5, waits for the same refused word of the other change. One is
new and can be reached: ``row_out.sv:268``, the
``else`` of ``in_flight == '0`` in ``CUT``. Its gate also opens on
``rd_valid && return_last``, so the arm is taken when the last word of a
row returns in ``CUT``, which needs ``host_down`` to rise between the issue
and the return of a row's last read. Release 1.4 took it on any edge in
``CUT`` with a read in flight. No run reaches it now, and no test was added
for it here.

Coverage was measured with ``signoff run ... --only
lock,design,bench,coverage`` at commit ``42c380a``, the partition into
``build/signoff/view.cov`` and the top into ``build/signoff/top.cov``. The
figures before are release 1.5's sign-off, and the same command at
``da29ba0`` gave the partition's again (``build/signoff/view.base``). They
are given in the following table.

=========== ================ ================= ================== ==================
Level       Branches before  Branches after    Lines before       Lines after
=========== ================ ================= ================== ==================
bis_view    91.42% (245/268) 97.06% (231/238)  99.31% (720/725)   99.55% (670/673)
odell_bis   93.44% (655/701) 96.50% (634/657)  98.93% (1669/1687) 99.01% (1598/1614)
=========== ================ ================= ================== ==================

Both runs passed every coverage item and every exclusion matched. The
partition left out 30 branch points, the 16 holds and 14 covered arms of
the same ``if`` statements, and 52 line points, of which 2 were uncovered
(the two defaults). The top left out 44 branch points (23 holds, 21 covered
arms) and 73 line points, 2 of them uncovered. The line figures after are
therefore over fewer lines, not more lines reached::

   view.cov  branches 97.059 % (at least 90), 231 of 238 covered; not rtl/view/warp.sv:256 (else) ...
   top.cov   branches 96.499 % (at least 90), 634 of 657 covered; not rtl/top/blend.sv:261 (else) ...

5. Not Run and Open
===================

The gate-level runs of sign-off and its mutants were not run, since no RTL
and no bench run changed. The table measures the RTL only. It counts a
gate, not each term of its enable, so a term that never loads (the
partial-line flush) is hidden when another term of the same gate loads.
The root gate is measured on three registers behind it, not on all of
them, and ``row_go``, ``in_flight`` and ``view_cfg_wr`` are compared
together with registers that keep their own condition. Fourteen gated
holds stay counted because sign-off cannot name their line alone, and
``row_out.sv:268`` stays uncovered and reachable.
