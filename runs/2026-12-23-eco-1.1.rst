.. ==========================================================================
.. 2026-12-23-eco-1.1.rst -- functional ECO of the top for release 1.1
.. ==========================================================================

=====================================
Row Release ECO of the Top Level
=====================================

Release 1.1 corrects the row release rule of ``row_sched`` and patches
release 1.0's routed top with the corrected logic alone. The partition is
not changed. Figures are from ``make eco`` on the working tree of commit
``a3190d1`` (build of that session) unless a row names the clean run of
release 1.1 (run record Release 1.1).

1. The Fault and Its Failing Run
================================

Release 1.0's ``row_sched`` set the awaited row to the encoder's next row
whenever every live view showed ``row_skip``, also when that row lay behind
the awaited one. The Odell-BIS Interface Specification, Section 8, moves it
only on a positive 18-bit signed difference. The bench run ``rowwrap``
starts just before the encoder position wraps, disables every view, moves
the encoder 2^17 - 1 and 2^17 rows ahead and 4 rows behind, and then lets
lines of every view arrive 8 rows ahead and 4 rows behind. On release 1.0's
``row_sched`` (bench built with ``BENCH_RTL`` naming a file list that takes
``row_sched`` from commit ``6b0bc20``) it fails in all three phases::

   ERROR 34502.872 ns: row 262143: expected row 1, the first row after rst_n, held while the position lies before the wrap
   ERROR 114502.872 ns: row 3: expected row 6, held while no view was live and then every view showed row_skip
   ERROR 187832.872 ns: row 12: passed over although view 0 held both its lines from 142340 ns
   ERROR 187832.872 ns: row 10: row number does not increase (previous 11)
   ERROR 188505.352 ns: row 10 follows row 11 while the encoder lay behind the awaited row
   BENCH FAIL rowwrap: 10 errors

The reference model had no awaited row of its own, so it did not share the
fault. It now holds the rule of Section 8 (``awaited_row``), with eight
self-check cases that include leads of exactly 2^17 - 1 and 2^17 rows. The
fix (commit ``7f197bb``) changes only the next-state logic of ``row_pos``
and adds no register. The rule holds the awaited row at 1 after ``rst_n``
until the encoder's row passes it, so every run now lets the encoder climb
forward in three strobes after each ``rst_n``.

2. The Two Former Misses
========================

``stopreset`` and ``capturereset`` failed on assertions of the crossing
wrappers, and in both the design was right. ``a_release_seen`` of
``reset_sync`` sampled ``rst_in_n`` only at clock edges and missed a reset
pulse while the clock was stopped. ``a_rd_gray_one_step``, ``a_no_miss``
and ``a_no_spurious`` compared with ``$past()`` values taken before a reset
that came while the read clock was gated in capture. Each wrapper now counts
its clock edges from the falling edge of its own reset, and its checks look
back only over edges after that reset. The count is kept in assertion action
blocks, which synthesis drops, and the partition's synthesized netlist is
byte-identical to release 1.0's (SHA-256 ``08a37fb4...``). Both runs pass.

``make lib-sim-bad`` builds the wrapper self-check with seven broken copies
made by sed from the real units. Each must fail its named assertions, and
each did::

   [54000] %Error: sync_bit.sv:54: Assertion failed in lib_tb.u_sync_bit.a_no_spurious: 'assert' failed.
   [89000] %Error: sync_bit.sv:61: Assertion failed in lib_tb.u_sync_bit.a_no_miss: 'assert' failed.
   [1950000] %Error: sync_bit.sv:54: Assertion failed in lib_tb.u_fifo.u_ptr.g_rd_gray[2].u_sync.a_no_spurious: 'assert' failed.
   [93000] %Error: async_fifo_ptr.sv:140: Assertion failed in lib_tb.u_fifo.u_ptr.a_wr_gray_one_step: 'assert' failed.
   [137000] %Error: async_fifo_ptr.sv:145: Assertion failed in lib_tb.u_fifo.u_ptr.a_rd_gray_one_step: 'assert' failed.
   [33000] %Error: reset_sync.sv:72: Assertion failed in lib_tb.u_reset_sync.a_release_two_edges: 'assert' failed.
   [56000] %Error: reset_sync.sv:72: Assertion failed in lib_tb.u_wr_reset.a_release_two_edges: 'assert' failed.
   [48000] %Error: reset_sync.sv:77: Assertion failed in lib_tb.u_reset_sync.a_release_seen: 'assert' failed.
   [208000] %Error: async_fifo.sv:80: Assertion failed in lib_tb.u_fifo.a_rd_data_held: 'assert' failed.

The lines are, in order, a one-stage synchronizer (two lines), an unreset
first stage, binary pointers (two lines), a reset released without its
clock, a reset released after one edge, a reset held, and a pop without
ready. ``make formal`` still proves all four wrappers and ``make
formal-bad`` still refutes their broken variants.

3. The Patch
============

``make eco`` runs one script a step and writes a database after each. The
steps are given in the following table.

=========== ============================================================ ===========================================
Step        What it does                                                 Result
=========== ============================================================ ===========================================
start       Reads release 1.0's routed database, rebuilt from commit     5 partition views equal, 106,754 instances,
            ``6b0bc20`` by ``make release-1.0``, and compares the        41,524 routed nets
            partition views with the current ones byte for byte
diff        Proves, point by point, which register and block inputs of   21,641 points, 21,623 equal, 18 changed
            the two synthesized netlists differ (Yosys ``equiv`` and     (``u_row_sched.row_pos[0..17]``), 0
            ``sat`` on cut netlists; an undecided point fails)           undecided; 184 cells in the new cones
plan, patch Copies the new cones, reconnects the 18 ``D`` pins and       123 cells and nets added, 46 dead cells
            removes what nothing reads; the netlist is then compared     and nets removed, 195 nets touched
            with the start and with the new synthesis
place       Places the new cells with every start cell fixed, then       no start cell moved; new cells 5.1 um from
            puts fill back                                               their seeds on average; 122 fill cells out,
                                                                         142 in
route       Incremental global and detailed route of the changed nets    195 nets, 0 markers, 0 unrouted, 0 antenna
check,final Timing in both modes at slow and fast on extracted wires,    0 scenes with negative slack, 0 limit
            slew, load and fanout limits, final views and GDS            faults; final netlist equals the new
                                                                         synthesis at the 18 points and the start
                                                                         elsewhere (34,812 points)
=========== ============================================================ ===========================================

The registers keep their names, so the scan chains and the clock tree are
those of release 1.0 and no register was added.

``make eco-diff-bad`` gives the change search a bad input: the start's own
netlist, which still holds the old cones, against the new synthesis at the
18 changed points, where no difference may remain. In the release 1.1 run
(commit ``d1a3f61``) it refused it with ``diff: 18 points differ where none
may``. The ECO's steps ran three times in that clone (run record Release
1.1, Section 1) and gave the same final DEF and GDS each time.

4. Frozen Figures
=================

Sign-off's ``frozen`` check compares the final DEF with release 1.0's and
keeps placement, pins, pin order, outline and the clock tree. The 46
removed gates are listed under ``except``. Its figures are given in the
following table.

===================== ===================== =====================================
Figure                ``make eco`` session  Clean run of release 1.1
===================== ===================== =====================================
``cells_added``       123                   123
``cells_removed``     46                    46
``cells_resized``     0                     0
``cells_moved``       0                     0
``nets_rerouted``     258                   258
===================== ===================== =====================================

``nets_rerouted`` counts every net whose wires differ from the start,
including nets whose Metal1 wires met a new cell; the ECO's own count of
nets with changed connections is 89. ``equiv`` proves the patched netlist
against the resynthesized RTL.

5. Timing Before and After
==========================

The worst slacks of the flow's final reports (kit Liberty, extracted
wires) are given in the following table. The patched logic lies on none of
the worst paths, which are those of release 1.0.

=========== ========= ============== ==============
Mode        Corner    Release 1.0    After the ECO
=========== ========= ============== ==============
func setup  slow      +1.038 ns      +1.038 ns
func hold   fast      +0.085 ns      +0.085 ns
shift setup slow      +11.041 ns     +11.041 ns
shift hold  fast      +0.059 ns      +0.059 ns
=========== ========= ============== ==============

Sign-off's ``slack`` check on the patched top gives func +1.258 / +0.090 ns
and shift +11.127 / +0.090 ns, the figures of release 1.0 (estimates, on
the partition's timing views).

6. Partition
============

No partition logic changed. The clean run's partition GDS, LEF and Liberty
views have the checksums of the release 1.0 record (run record Release
1.1, Section 3).

7. Not Done or Not Checked
==========================

- The check step stops where repair would be needed. It has no repair of
  its own, and none was needed here.
- The incremental global route re-guided nets around congestion, and the
  detailed router moved the wires of 17 nets outside the touched set.
- The change search compares register inputs with register outputs free,
  so logic that differs only in unreachable states would also be flagged.
  Here it flagged exactly the 18 ``row_pos`` inputs. One reused net was
  matched by random simulation alone, because its support spans more than
  20 leaves; the full comparison of the final netlist covers it.
- The ECO's stages rerun by file dates, not by content stamps as the flow's
  stages do. A fresh build makes them all.
- The start database needs the repository's history down to commit
  ``6b0bc20``; a copy of the tree without its history cannot make it.
- The awaited row after ``rst_n`` is row 1. With the encoder anywhere in the
  upper half of its range, Section 8 holds it there until the encoder
  passes row 1, up to 2^17 rows. This follows the specification as written.
