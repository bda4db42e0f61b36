.. ==========================================================================
.. 2026-12-24-seed-regression.rst -- seed regression of release 1.4
.. ==========================================================================

===================================
Seed Regression of Release 1.4
===================================

Every run of ``make bench`` and of sign-off's bench uses one fixed seed, so
release 1.3's bench verdict held for those seeds only. ``make seeds`` runs
every run of ``make bench`` over a range of seeds with each run's own
arguments, where only the seed changes (for ``resets`` the Verilator seed
too), and writes one table of run, seed, verdict, time and first error. It
fails when any run fails. ``make bench-seed TEST=run SEED=n`` reruns one
case. Every seed that failed on release 1.3 is a named case in
``tb/seed_cases.txt``, which ``make seeds`` and CI's ``make seeds-ci`` run
every time.

1. Release 1.3 over Seeds 100 to 299
=====================================

``make seeds SEEDS=100-299 SEEDS_JOBS=14`` at commit ``10583f7`` (release
1.3's RTL and bench, with the new target) took 10 min 25 s for 3,000 runs,
and 43 failed. ``rowwrap`` with seed 59, listed as failing in release 1.3's
README, is added to the cases. The failures fall into seven causes, given
in the following table with the seeds that show them. Each was traced with
probes or a waveform at the failing time, in a copy of the bench.

=================== ====== ======================================================= ===================
Case name           Runs   Seeds                                                   Class
=================== ====== ======================================================= ===================
strobe-in-reset     2      ``resets`` 105, ``stopreset`` 291                       design fault
drive-race          5      ``offsets`` 111 and 259, ``seam`` 111, ``resets`` 192,  bench fault
                           ``rowwrap`` 59
tag-offset-write    18     ``offsets`` 100, 110, 115, 128, 130, 143, 171, 176,     bench fault
                           184, 185, 204, 220, 232, 242, 282, 290, 295, 296
tag-strobe          6      ``resets`` 126, 161, 225, 231, 282, 288                 bench fault
host-reset-sample   6      ``crossing`` 119, 125, 162, 218, 237, 274               bench fault
seam-window-version 3      ``seam`` 108, 228, 230                                  bench fault
restart-rejoin      4      ``restart`` 151, 185, 199, 280                          bench fault and
                                                                                   specification gap
=================== ====== ======================================================= ===================

2. Causes
=========

2.1 Strobe During rst_n (Design Fault)
---------------------------------------

``stopreset`` 291 stops with ``only 0 of 4 rows arrived``. Its strobe rises
at 50,070.40 ns with the bus at ``000019``, while ``core_rst_n`` is 0.
``core_rst_n`` rises at 50,113.98 ns and the strobe falls at 50,130.40 ns,
when the bus turns to junk (``204dc9``). The synchronizer and
``strobe_last`` were cleared to 0, so the strobe, still high at the release,
reads as a rising edge (``rtl/top/enc_sync.sv``, ``strobe_sync &
~strobe_last``), and ``pos_capture`` takes the junk about 78 ns after the
edge. The first decision after ``rst_n`` then takes that row whichever way
it lies (Interface Section 8), ``row_pos`` moves from 0 to ``0x08138`` with
the encoder near row 1, and every view shows ``row_skip`` until the encoder
catches up. ``resets`` 105 is the same sequence (junk ``796753``,
``row_pos`` to ``0x1e59e``, the encoder near row ``0x5f``).

The strobe now crosses the synchronizer inverted, so the cleared flops read
as a high strobe and a strobe that rose during ``rst_n`` shows no edge at the
release. Interface Section 2 states that such a strobe is not captured. The
change is one inverter and the two inputs of the rise gate swapped, with no
new register. The new run ``strobereset`` releases ``rst_n`` 25 ns after a
strobe's rising edge with the bus 2^16 rows ahead after its hold. On release
1.3's RTL it fails (``make strobereset-bad``, in CI)::

   ERROR 124807.701 ns: no row within 10 lines of the first strobe (fffd61 at 58095.8 ns), model awaits row 262134
   BENCH FAIL strobereset: 1 errors

On the new RTL the first row comes 1 row past the row of the next strobe.

2.2 Drive in a Clock Edge's Time Step
--------------------------------------

``rowwrap`` 59 drops ``enc_strobe`` at 5,637.660 ns, the instant of a
``core_clk`` rising edge. The bench's drive ran first, so the first flop of
``u_enc_sync.u_sync_strobe`` took the new 0 while ``a_no_miss`` sampled the
old 1, and the assertion fired two edges later. ``offsets`` 259 is the same
on the strobe's rise (1,783.740 ns). ``offsets`` and ``seam`` 111 release
``host_rst_n`` at 273.420 ns, on a ``core_clk`` edge, into
``u_host_ctrl.u_sync_link``, and ``resets`` 192 releases ``rst_n`` at
847,753.900 ns, on a ``core_clk`` edge, so that ``u_core_rst_sync`` took the
release one edge before ``a_release_two_edges`` counted it. The synchronizers
and their assertions are right. The bench now places every clock edge on an
even picosecond and every drive of ``rst_n``, ``host_rst_n``, ``enc_strobe``
and ``enc_pos`` on an odd one, and reports any such drive on an even
picosecond as an error. No RTL assertion changed.

2.3 Lines with Two Legal Tags
-----------------------------

Interface Section 7.1 lets a line that starts within 40 cycles after a
strobe, or 20 before it, carry the position before or after the strobe, and
a line that starts while its ``GRID_OFFSET`` write crosses carry either
offset. The scoreboard marked such lines inexact but then knew one tag. In
``offsets`` 100 the write of ``GRID_OFFSET`` to ``0xFFC1`` for views 0 to 2
lands at 263,317 to 263,357 ns, and their next lines carry the new offset,
so row 24 is first bracketed by lines that end at 277,330 to 277,695 ns.
``row_sched`` released it at 277,833.8 ns and its header came at 283,187
ns, as for every row. The release check took only view 3's line (267,348
ns) as the reference and reported the header 15,840 ns late. In ``resets``
126 a strobe comes 18 ns after view 3's held line starts, and in 225 the
RTL kept the older tag (``0x968``) where the bench held only the newer
(``0x988``), so ``row 38: view 2 present without both bracketing lines``.
Each line now records its other legal tag, and the release and bracket
checks accept either. No bound changed.

2.4 host_rst_n Between Sample and Edge
---------------------------------------

The host model decides a transfer 0.1 ns before each ``host_clk`` edge and
records it at the edge. In ``crossing`` 119, ``host_rst_n`` fell 36 ps
before the edge at 323,477.300 ns, after the sample. The chip's host domain
was already in reset at the edge and took no word, but the model recorded
``7e3f62af`` into the emptied row, and every later row was off by one word.
The model now takes back a transfer when either reset has fallen by the
edge, as the reset acts at once.

2.5 Seam Window of the Wrong Version
------------------------------------

In ``seam`` 108 the write of ``SEAM_WINDOW`` to 5 reaches the register at
291,357 ns, between row 19's update (290,593 ns, window 128, offsets
``-8 -8 4``) and row 20's release (293,301 ns). Row 20 carries the offsets
formed under window 128, and its own update clamps to ``-5 -5 4``, as
Interface Section 7.6 and Section 4 state. The check compared row 20's
offsets with the window of the versions that its pixels may use. It now
takes a held offset as it is and a new one against the windows from the
previous row's update on.

2.6 Camera Stopped Before Its Rejoin
------------------------------------

The restart run freed each camera three line times after its restart and
stopped it again soon after. In ``restart`` 199 view 0 restarts at
113,033.7 ns, its first bracketing pair is complete at 132,147.1 ns, and the
next stop is detected at 133,719.7 ns, before row 262,138 is decided at
133,841.3 ns, so the view is missing from it as Section 9 states. The
specification gave no bound for the rejoin, and Section 11 now gives one:
four line times from the restart, plus the rest of a row that the view was
streaming at the stop. The run now keeps a camera running for that bound
and the two late rows that its check allows. The stops move in 166 of 200
seeds, by up to 23 us.

3. After the Fixes
==================

The traced range was run again on the fixed RTL and bench, with the new run
``strobereset``. Every one of the 15 runs passed on seeds 100 to 299, and
``strobereset``, ``crossing``, ``stopreset``, ``resets`` and
``capturereset`` again with the host model's fix and every named case
(1,044 runs, 0 failed). The regression of the release commit, on a range not
used while tracing, is in run record "Release 1.4".

4. Weaknesses
=============

The following were found while tracing and are not fixed.

* Rows whose view has a line with two legal tags skip the pixel comparison,
  as before. A line whose tag is unknown for another reason (a strobe within
  100 ns of a reset release) has no second tag, and one with both a strobe
  and an offset write keeps one alternative.
* The encoder's strobe placement does not see the start of a line that a
  held camera starts later, so ``resets`` still puts strobes on line starts.
* The window check passes a held offset whatever the window, so only the
  offset check catches a missing clamp, and it is skipped after a row whose
  pixels were not compared.
* Two clock edges in one time step are not kept apart. The bench shows no
  failure from it.
* ``row_sched`` trusts the first capture after ``rst_n`` completely. A bad
  capture holds output for up to 2^17 rows until the next ``rst_n``, as the
  specification states.
* The specification gives no minimum high or low time of ``enc_strobe``.
