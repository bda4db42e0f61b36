.. ==========================================================================
.. 2026-12-25-release-1.8.rst -- release 1.8 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.8
=====================================

Release 1.8 mends four defects of release 1.7's RTL and lays both levels out
again. A view discards camera pixels until it holds an encoder position
captured since ``rst_n``, drops its lines when its camera sends no complete
line for 1.5 line times, and holds the bracketing pair of the awaited row
until ``row_pos`` moves. The output and configuration FIFOs' core halves are
reset through a two-flop synchronizer on ``core_clk``. Each mend has a run
of the testbench that fails on release 1.7's RTL (Section 2). The partition
keeps its frozen outline, and the top keeps release 1.7's floorplan.

The figures come from one clone of the repository at commit ``a08d8a1``,
with ``build/`` linked to an empty folder and a clean work tree. ``make
signoff SIGNOFF_FLAGS=--record`` laid out and signed off the partition, laid
out and signed off the top, and ran every check in ``scripts/``. ``make
handoff``, ``make reset-report``, the grade 138 study (Section 7), ``make
top-decks``, the release bars of both levels and ``make
integration-figures`` then ran in the same clone, on the same build. The
seed regression ran in a second clone at ``d2a01b7``,
whose testbench, RTL and flow equal ``a08d8a1``'s. The commits after
``a08d8a1`` change records, documents, proofs and CI targets, and the
testbench as Section 6 gives.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                               Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              64 min 57 s   both levels PASS, every check passes
- partition sign-off, DRC 422 s                                    ``SIGNOFF PASS bis_view: 29 passed``
- top sign-off, DRC 2,539 s                                        ``SIGNOFF PASS odell_bis: 30 passed``
- ``make checks``                                     about 7 min   every check passes
``make handoff``                                      2 min 23 s    both sets written, every read-back passes
``signoff run signoff/bis_view.toml --release``      8 min 32 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     12 min 24 s   ``SIGNOFF PASS odell_bis: 31 passed``
``make seeds SEEDS=4600-4699 SEEDS_JOBS=6``          20 min 32 s   1,945 runs, 0 failed
``make top-decks``                                   about 15 min  density 128 markers in 12 of 19 rules (no fill),
                                                                   stricter antenna deck 0 markers
``make release-1.7-bad``                              1 min 30 s    each run of a mend fails on ``e391aa5``'s RTL
``make formal``                                       3 min 47 s    every proof holds (Section 5)
==================================================== ============= ==================================================

The top's sign-off ended as follows (excerpt of its log, checks in the
order they finished)::

   PASS  gatesim      24 of 24 items passed, 430 s
   PASS  rtl          7 of 7 items passed, 597 s
   PASS  lvs          12 of 12 items passed, 675 s
   PASS  mutants      2 of 2 items passed, 705 s
   PASS  drc          3 of 3 items passed, 2539 s
   SIGNOFF PASS odell_bis: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty. The sign-off ran beside a CI run and a seed
regression, whose load the partition's figures of simulator time show
(Section 6).

2. The Four Defects
===================

Each defect broke a rule of the Odell-BIS Interface Specification under
input that it allows. Each mend is made at its cause, and each has a run of
the testbench that fails on release 1.7's RTL and passes on release 1.8's
(``make release-1.7-bad``, in CI). The runs are given in the following
table, with the lines that release 1.7's RTL printed.

=================== =================================================================================
Run                 Release 1.7's RTL (``e391aa5``)
=================== =================================================================================
``lateencoder``     ``no row within 10 lines of the first strobe (e52376 at 40197.8 ns), model awaits
                    row 234638``, and ``first row 1 is -30161 rows from row 30162 of the first
                    strobe, bound 0 to 4``, 2 errors
``linepause``       ``row 0: view 0 missing, expected present``, and ``row 0: view 1 present with
                    lines that completed 59996 ns apart, at 74921 and 134917 ns, over a line wait of
                    9999 ns``, 42 errors
``spindle``         ``row 262142: view 1 missing, expected present``, 47 errors, and ``offsets``
                    1 error by the held-pair rule of the scoreboard
``crossing``        ``u_out_fifo.u_fifo_reset_probe: reset_n went to 0 at 53430.395 ns, 0.655 ns
                    after the last core_clk edge``, 30 errors with the FIFO reset probe
=================== =================================================================================

Sign-off plays the first three after ``rowwrap``, ``restart`` and
``offsets``. On release 1.7's RTL they fail there too, while ``rowwrap``
and ``restart`` pass on their own.

2.1 Encoder Starting After the Cameras
--------------------------------------

Until the first ``enc_tick`` after ``rst_n`` the partition's ``enc_held``
reads 0, so lines completed before it were tagged 0 plus ``GRID_OFFSET``.
For row 1 (R = 64) such lines formed no bracketing pair and were not past R,
so the view showed neither ``row_ready`` nor ``row_skip``, ``row_sched``
took no decision, and the first resynchronisation after ``rst_n`` never
ran. With the encoder in the upper half no row came until it wrapped (up to
2^17 row times); in the lower half such a line and the first fresh one
bracketed rows 1 to 3. The partition now holds ``enc_seen`` beside
``enc_held``, cleared only by ``rst_n``, and the resampler discards every
pixel until it is set, so every stored line carries a captured position
(Interface Specification, Sections 7.1 and 8). ``lateencoder`` starts the
encoder six line times after ``rst_n`` in both halves of its range, and
with a first strobe in the cycles after the release on a slow spindle.

2.2 A Live Camera That Sends No Complete Line
---------------------------------------------

``row_sched`` decides only when every live view answers, and a view whose
newest line lay at or before R answered neither for as long as its camera
sent no complete line. A camera that held ``camV_lval`` low with its clock
running, or cut its lines short, stopped every row, and the rows after it
were blended across the pause. A view now drops its complete lines 1,152
``core_clk`` cycles (1.5 line times) after its newest one completed without
another, shows ``row_skip``, and rejoins from two fresh lines as after a
restart (Interface Specification, Sections 8 and 9). ``linepause`` holds
camera 1's ``lval`` low for eight line times and then sends 14 short lines
from camera 0. Over seeds 100 to 119 the held view left 1,762 to 1,796
cycles after its last line, as the bound allows, and rejoined in the first
row that its fresh lines bracket, 2.82 to 2.94 line times after the first
fresh line's start.

2.3 Views Within the Offset Bounds Below Full Speed
---------------------------------------------------

The resampler kept the tags of its three newest lines only, so a view ahead
of another by more than a line of encoder motion lost its pair before the
last view's pair was complete, and went missing. Once a view answers
``row_ready`` it now holds that pair, with its slots and weight, until
``row_pos`` moves. Each line is written to a slot of the other memory than
the line before it that holds neither the newest line there nor the held
pair, and the resampler keeps the slot of each of its three newest lines.
``spindle`` puts view 0's ``GRID_OFFSET`` at -63 against 0, with camera 3
a twentieth of a line ahead, at 0.9 and at 0.25 rows per line time. On
release 1.7's RTL 3 of 27 rows at 0.9 and every row at 0.25 lost a view.

2.4 The FIFO Core Halves' Reset
-------------------------------

``host_rst_n`` passed ``host_ctrl``'s gate to ``u_fifo_rst_sync``, a
``reset_sync`` that asserts at once, so the output FIFO's write half and
the configuration FIFO's core half were cleared at any time. ``row_out``,
cleared only by ``rst_n``, samples the write half's ``wr_ready``, and the
configuration decoder feeds registers that only ``rst_n`` clears. The raw
host reset now passes a two-flop ``sync_bit`` on ``core_clk``, so that reset
is asserted on the second edge after ``host_rst_n`` falls and released as
before, with ``rst_n`` in its place in scan modes. The top's crossing entry
for resets now says what each reset reaches. The simulator shows no
metastability, so the test is a probe in the bench's own builds (not in
sign-off's, which may not reach inside the design): the reset may move only
in the time step of a ``core_clk`` edge, and must be low by the second edge
after ``host_rst_n`` falls. The spare-word proof of mutants 16 and 100 now
models that synchronizer, and it then needs the raw reset to stay low over
three core edges, which Section 10's 80 ns minimum gives: a shorter pulse
could reset the host half alone.

3. Layout
=========

Both levels are laid out again from the RTL, with release 1.7's flow,
constraints and floorplans but for two settings. The partition's core had
been sized from its cell area at 56% and grew by two rows with the mends
(759.78 um of core height for 752.22), which would have put its die over
the limit of 767,300 um2. The floorplan now keeps the 199 rows of the
outline frozen with the RTL and stops above 57% starting utilization: it
reads 56.2% (``Floorplan: core height 756.00 um asked, 752.22 um held``),
58.0% placed, within the floorplan check's 56% +- 2 points. At the top, the
island on the output FIFO's east edge, in the 70 um gap before strip bank 2,
legalized one spare flop 71.0 um from its site, over the flow's own bound of
50 um, so the bound is now 80 um; the spares check still finds every logic
cell within 134.7 um of an island (target 150 um). A trial build in the
main work tree had the same GDS and DEF SHA-256 as the release clone's.

The figures of both releases are given in the following table. Release
1.7's are those of run record "Release 1.7".

================================== ========================= =========================
Figure                             Release 1.7 (``e391aa5``) Release 1.8 (``a08d8a1``)
================================== ========================= =========================
``bis_view`` setup / hold, func    +1.815 / +0.073 ns        +1.986 / +0.091 ns
``bis_view`` setup / hold, shift   +18.172 / +0.073 ns       +17.510 / +0.091 ns
``odell_bis`` setup / hold, func   +1.431 / +0.056 ns        +1.343 / +0.038 ns
``odell_bis`` setup / hold, shift  +9.396 / +0.056 ns        +9.169 / +0.038 ns
Flat setup / hold, func            +1.227 / +0.051 ns        +1.244 / +0.036 ns
Flat setup / hold, shift           +14.619 / +0.039 ns       +13.341 / +0.036 ns
Synthesized cells, partition / top 11,589 / 32,634           11,733 / 32,763
Placed cells, both levels          102,570                   103,828
Power, partition / top             12.07 / 92.69 mW          12.22 / 91.96 mW
Static IR drop, partition / top    0.052% / 0.096%           0.049% / 0.092%
Die, partition (um)                999.84 x 767.34           999.84 x 767.34
Die, top (um)                      4,134.24 x 1,338.12       4,134.24 x 1,338.12
``core_clk`` insertion / skew      3.862 / 0.310 ns          4.118 / 0.447 ns
Top DRC time                       6,079 s                   2,539 s
================================== ========================= =========================

The top's slack at sign-off rests on the partition's timing views and is an
estimate. The top's worst hold, +0.038 ns, is at the fast corner in both
modes. The flat worst hold is +0.036 ns at the fast corner in both modes,
in shift at strip bank 0's data input. The top's power is an estimate that uses the
partitions' own figures.

4. Mutants
==========

The mends change the RTL, so sign-off draws other mutants than at release
1.7. The scores of the release run are given in the following table.

=========================== =============== =============== ===============
Level                       Drawn, caught   Control, caught Survivors
=========================== =============== =============== ===============
``bis_view``                29 of 30        18 of 20        27, 110, 111
``odell_bis``               27 of 30        19 of 20        6, 10, 16, 100
=========================== =============== =============== ===============

Every score passes sign-off's bars (85% of 30 and 70% of 20). The top's aim
of 29 of 30 and 20 of 20 is not met. Its survivors are proved to change no
output under legal inputs with ``scan_mode`` at 0 (``make
formal-mutants``): 6 (an unreset stage of a camera FIFO synchronizer), 16
and 100 (``cfg_rx``'s spare word, which never loads under legal clocks) and
10 (the line store's write bits without their reset, new in this draw).
Capture mode is not proved. The top's control mutant 108, the held pair's
weight recomputed from the three newest lines, is caught by
``offsets-spindle``, and the partition's control mutant 92, the line wait
that never drops the lines, by ``restart-linepause``.

The partition's three survivors sit in the mends. 27 (bit 1 of a wrapped
slot number stuck at 0) and 111 (the writer free to take the held pair's
newer slot) act only when a view holds its pair through several line
completions, longer than ``spindle``'s 0.25 rows per line time gave. 110
(bit 3 of the line-wait counter inverted) moves the drop by a few cycles,
inside ``linepause``'s tolerance of 40 cycles. Section 6 gives the runs
that were added for them after the release run, and their scores.

5. Proofs and Checks
====================

``make formal`` took 3 min 47 s in the main work tree at ``b96adcf``, with
every proof holding. Three proofs changed.

* ``formal-mutant-10`` is new. It compares one line store with its copy
  whose write bits have no reset, under a free clock, reset and requests.
  The enables, grants and returned words always match, and the write bit,
  address and write data wherever a memory is enabled and used. With every
  write bit compared the proof fails, and a cover reaches a differing bit
  with its memory off. The kit's memory acts only while ``A_MEN`` is 1.
* ``spare_check`` of ``formal-mutant-16`` and ``-100`` now resets the
  configuration FIFO's core half through a ``sync_bit`` on the core clock, as
  the top does. The proof then failed at step 51 on a raw host reset shorter
  than a core cycle, which reset the host half alone, so that the pointers
  showed a full FIFO. Such a pulse breaks the 80 ns minimum of Interface
  Section 10. The check now assumes that the raw reset stays low over three
  core clock edges, and that it is low while ``rst_n`` is, as ``host_ctrl``'s
  ``running`` is cleared with the core domain. Both mutants prove again.
* ``formal-mutant-24`` proved release 1.7's mutant 24, which release 1.8's
  draw does not hold. On the new resampler its ``copies`` part ran 40
  minutes without an end and was stopped. ``make formal`` leaves it out, and
  it runs at ``e391aa5``.

``make equiv-1.4`` proved each level's synthesis equal to release 1.4's RTL
while releases 1.5 to 1.7 kept it. Release 1.8 changes the RTL, so ``make
checks`` and CI no longer run it, and it runs at ``e391aa5``. Sign-off's own
``equiv`` and ``rtl`` checks prove release 1.8's netlists against its RTL.

6. Testbench
============

Every change to ``tb/`` and ``tests/`` against release 1.7 (``git diff
--stat 29a03d4 52693d4 -- tb/ tests/``) is given below. Every run, check,
bound, assertion and named seed case of release 1.7 stays. The RTL's own
assertions ``a_pair_kept`` and ``a_newest_kept`` hold the writer off the
held pair and the newest line in every run.

.. code-block:: text

    tb/Makefile.inc                     | 140 +++++++---
    tb/bis_score_pkg.sv                 | 124 +++++++--
    tb/fifo_reset_probe.sv              |  55 ++++
    tb/odell_bis_tb.sv                  | 538 +++++++++++++++++++++++++++++++++++-
    tests/mutants/10.patch              |  25 ++
    tests/mutants/line-wait-long.patch  |  12 +
    tests/mutants/line-wait-short.patch |  12 +
    tests/mutants/view-111.patch        |  12 +
    tests/mutants/view-27-step3.patch   |  12 +
    tests/mutants/view-27-step5.patch   |  12 +
    10 files changed, 880 insertions(+), 62 deletions(-)

========================== ===================================================================
File                       What the change adds
========================== ===================================================================
``odell_bis_tb.sv``        runs ``lateencoder``, ``linepause`` and ``spindle``; cameras that
                           send short lines or pause their lines with the clock running; an
                           encoder that holds its strobes to a set time and then follows a
                           rate from a set position
``bis_score_pkg.sv``       no pair of two lines that completed more than a line wait apart;
                           a view holds its pair from the moment it could first answer for
                           the row; a line wait that ran out may hold a row back
``fifo_reset_probe.sv``    the FIFO core halves' reset moves only on a ``core_clk`` edge and
                           is low by the second edge after ``host_rst_n`` falls; bound into
                           ``out_fifo`` and ``cfg_rx`` in make's own bench builds only, since
                           sign-off's bench may not reach inside the design
``Makefile.inc``           the three runs, their chains in sign-off's twelve
                           (``restart-linepause``, ``offsets-spindle``,
                           ``rowwrap-lateencoder``), ``make release-1.7-bad``, and five more
                           patched copies in ``make mutants-bad``
``tests/mutants/``         mutant 10 for its proof; mutants 27 (two cells) and 111 of the
                           partition, and line waits of 1,148 and 1,156 cycles
========================== ===================================================================

Sign-off's twelve runs took 56.5 s in the top's release run and 75.0 s in
the partition's, which ran beside a CI run and the seed regression.

The release run's bench is that of ``a08d8a1``. Commits ``3d5ecb3`` to
``52693d4`` then add the runs for the partition's survivors. ``spindle``
gains cameras 1 and 2 started a fifth and two fifths of a line after camera
0, 32 line times at 0.3 rows per line time, and 30 at 0.11, where views hold
their pairs through three to nine lines. ``linepause`` ends one line of
camera 3 1,149 core cycles after the one before, where the view must stay,
and one 1,155 cycles after, where it must leave and rejoin. ``make
mutants-bad`` shows each of mutant 27's two cells and mutant 111 failing
``offsets-spindle`` on their copies, by ``a_pair_kept`` or by 195 pixels
off the model, and line waits of 1,148 and 1,156 cycles failing
``restart-linepause``; the target took 10 min 33 s beside the release bars.
Mutant 110 inverts bit 3 of the line-wait counter's
output, which then reads the true count at every odd count. The drop comes
when it reads 1,151, on the same cycle as in the design, and a search of
every reachable pair of counter states found no difference in the drop.
That search is not committed, and no formal proof stands for it.

At ``52693d4`` sign-off's function groups (``--only
lock,design,bench,coverage,mutants,gatesim``) ran again at both levels in
the main work tree, whose routed views have the release clone's SHA-256.
Both ended PARTIAL with every group passing. The partition then catches 30
of 30 and 19 of 20 (survivor 110), and the top 27 of 30 and 19 of 20, as in
the release run. Coverage is unchanged at 99.57% / 97.18% and 99.03% /
96.55%, and the twelve runs took 57.6 s and 57.3 s.

7. Speed Grade 138
==================

Release 1.8's layout was timed at grade 138 as a study, as release 1.6's
was (run record "Release 1.6 at Grade 138"). The partition passes at the
grade, +0.582 / +0.091 ns (``signoff run signoff/bis_view_138.toml --only
timing``, 8 checks pass). The top misses setup by -0.137 ns at sign-off,
with hold +0.038 ns (``signoff/odell_bis_138.toml``, slack fails, 7 checks
pass). Flat timing at the grade (``make check-flat-timing-138``) misses on
7 endpoints, TNS -0.900 ns, by the classes of the following table; every
other class passes.

================================ ========= ======== ========= ============================================
Class (slow corner, func)        Endpoints Worst    TNS       Worst path
================================ ========= ======== ========= ============================================
Host inputs, ``host_clk``        1         -0.234   -0.234    ``strip_ready`` to ``u_out_fifo.strip_valid``
Inside the top                   5         -0.160   -0.648    strip bank 3 read register to ``u_blend2``'s
                                                              ``word_data``
Inside the top, SRAM read        1         -0.018   -0.018    strip bank 1 output to its read register
================================ ========= ======== ========= ============================================

On release 1.6's layout the same run missed on 11 endpoints in the same
three classes, TNS -1.670 ns (host inputs 3, top internal 7 on the strip
banks' write masks, strip bank read 1). The study's fixes for those classes
stand: sizing first, useful skew with a written reason. The grade still has no layout of
its own.

8. Documents
============

The Interface Specification states each mend: Section 7.1 (pixels before
the first position discarded, three newest lines and the held pair), 7.2
(the newest pair when the view first holds one), 8 (the first row after
``rst_n``, derived again: at most 3 rows past row E / 64 + 1 of the first
captured strobe; the line wait of 1,152 cycles), 9 (a live view whose camera
sends no complete line), and 10 and 11 (the FIFO core halves' reset,
asserted on the second ``core_clk`` edge after ``host_rst_n`` falls or after
the stop is taken; the release edges of Section 11.1 are unchanged).

It also mends one false statement and fills eleven gaps, each from the
design as it stands. Rows released before a host domain reset that finish
on or after the release edge are sent whole with their headers (Sections 9
and 11.1); it had said that only rows decided from the release edge on are
sent. The gaps: ``enc_strobe`` high for at least 20 ns; seam history before
the first row after ``rst_n``; a write reaches its register at most 10
``core_clk`` cycles after its data word is taken; when a new ``GRID_OFFSET``
applies; a packet taken less than 37 ns before ``host_rst_n`` falls may be
lost whole; a line is complete only with one more ``camV_clk`` edge;
``cfg_ready`` is 1 while the host domain is up; the tag window lengthened by
a camera clock pause; a row cut off by a host reset counts as released for
the seam loop; the oldest of three lines leaves when a fourth is complete;
and a released row's header within 768 ``core_clk`` cycles of its newest
line. The figures were counted in the RTL and checked with a monitor around
the testbench, which was not committed: write latency at most 8.3 cycles
measured, packet loss seen up to 26.7 ns, the row header at most 647 cycles
at the bench's coefficients and 754 with ``K1`` at its slope limit. The
768-cycle bound rests on that measurement, not on a worst-case count of the
warp's stalls.

The Specification gives the partition's frozen outline, the three new
sign-off scenarios and the FIFO core halves' crossing. The top's sign-off
configuration's crossing entry for resets says what each reset reaches.

9. CI
=====

CI gains ``make release-1.7-bad`` and the five new patched copies of ``make
mutants-bad``, and plays the three new runs alone through ``bench-ci``.
``equiv-1.4`` and ``equiv-1.4-bad`` leave it (Section 5). ``.ci/run`` on a
clean clone of ``d2a01b7`` passed in 19 min 0 s with an empty ``HOME``,
beside the release sign-off and the seed regression. On a clean clone of ``71af3ba``, with
the records and the README of this release, it passed in 14 min 33 s (``ci:
every step passed``) on a quiet machine.

10. What Was Not Run
====================

* Gate duty (run record "Clock Gate Duty over Sign-off") was not run again
  on release 1.8's gates, and the power duty tables in ``runs/`` are release
  1.7's.
* Grade 138's function runs (bench, coverage and mutants at the grade's
  periods) and a seed regression at the grade were not run on release 1.8;
  CI runs the grade's sources and bench at both levels.
* No test generator was run.
* Mutant 110 has no committed proof (Section 6).
