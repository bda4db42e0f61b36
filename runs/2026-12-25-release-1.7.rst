.. ==========================================================================
.. 2026-12-25-release-1.7.rst -- release 1.7 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.7
=====================================

Release 1.7 keeps release 1.6's RTL and layout and prepares speed grade
138, which runs every functional clock 1.2 times faster on the same
footprint. The testbench now takes the camera and host periods beside the
core period and derives every clock-dependent time from them. The grade has
its own constraints by mode, design descriptions and sign-off
configurations, and release 1.6's layout was timed at the grade as a study
(run record "Release 1.6 at Grade 138"). The Interface Specification now
gives the exact release of the host domain (Section 11.1), and the bench
checks it at every host reset and restart, so the top's mutant 33 is
caught. The first fall of ``rst_n`` now reaches the design in every run.

The figures of the 115.2 MHz grade come from one clone of the repository
at commit ``e391aa5``, with ``build/`` linked to an empty folder and a
clean work tree. ``make signoff SIGNOFF_FLAGS=--record`` laid out and
signed off the partition, laid out and signed off the top, and ran every
check in ``scripts/``. The release bars of both levels and ``make
handoff`` then ran in the same clone, on the same build. The hand-off
read-back gave the same table as release 1.6's, and
``handoff-shift-1.5-bad`` still refuses release 1.5's shift constraints. The seed
regressions ran in a second clone at the same commit, and the grade's
sign-off function runs in the main work tree at the same commit. The
commits after ``e391aa5`` change only records, the README and the
Specification's text.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                               Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              132 min 51 s  both levels PASS, every check passes
- partition sign-off                                               ``SIGNOFF PASS bis_view: 29 passed``
- top sign-off, DRC  6,079 s                                        ``SIGNOFF PASS odell_bis: 30 passed``
- ``make checks``                                     about 13 min  every check passes
``signoff run signoff/bis_view.toml --release``      12 min 0 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     26 min 50 s   ``SIGNOFF PASS odell_bis: 31 passed``
``make handoff``                                      9 min 55 s    both sets written, every read-back passes
``make seeds SEEDS=4300-4499 SEEDS_JOBS=8``          37 min 23 s   3,245 runs, 0 failed (at ``f1d6ce3``, Section 9)
``make seeds SEEDS=4200-4299 GRADE=138``             29 min 43 s   1,645 runs, 0 failed (at ``f1d6ce3``)
==================================================== ============= ==================================================

The release bars and the hand-off ran beside each other and beside the
seed regressions and a CI run, so their times are longer than at release
1.6. The top's sign-off ended as follows (excerpt of its log, checks in the
order they finished)::

   PASS  bench         21 of 21 items passed, 144 s
   PASS  slack         48 of 48 items passed, 166 s
   PASS  coverage      23 of 23 items passed, 232 s
   PASS  gatesim       24 of 24 items passed, 819 s
   PASS  power         8 of 8 items passed, 957 s
   PASS  mutants       2 of 2 items passed, 1648 s
   PASS  lvs           12 of 12 items passed, 1728 s
   PASS  drc           3 of 3 items passed, 6079 s
   SIGNOFF PASS odell_bis: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending``  is empty. The GDS and DEF of both levels and the top's
synthesis have release 1.6's SHA-256 (``d7aebfca…`` and ``c66d368c…`` for
the partition, ``939a11f2…`` and ``f35c39ea…`` for the top, ``cf20b4da…``
for the top's synthesis).

2. Changes to the Testbench
===========================

Every change to ``tb/`` and ``tests/`` against release 1.6 (``git diff
--stat 2ec3547 e391aa5 -- tb/ tests/``) is given below. The RTL and the
reference model are  unchanged. Every run, check, bound, assertion and named
seed case of release 1.6 stays.

.. code-block:: text

    tb/Makefile.inc                | 104 +++++++-
    tb/bis_score_pkg.sv           |  37 ++-
    tb/odell_bis_tb.sv            | 586 +++++++++++++++++++++++++++++++++++++-----
    tb/seeds.py                    |  15 +-
    tests/powerup/view_regs.patch |  41 +++
    5 files changed, 696 insertions(+), 87 deletions(-)

==================== ======================================================================
File                 What the change adds
==================== ======================================================================
``odell_bis_tb.sv``  ``+cam_period_ns`` and ``+host_period_ns`` beside ``+period_ns``, every
                     clock-dependent time derived from the three periods, the refusal of a
                     set that the Interface Specification does not allow, the host domain
                     release check of Interface Section 11.1 with an access in the first
                     cycle that each host port accepts, the exact row step at the end of
                     ``waitstop``, and the wait of ``seek_watch`` moved clear of the step
                     of the first ``rst_n`` fall
``bis_score_pkg.sv`` scoreboard bounds that were fixed at the 115.2 MHz periods, now set
                     from the run's periods
``Makefile.inc``     ``GRADE=138``, ``BENCH_CAM_PERIOD`` and ``BENCH_HOST_PERIOD`` in every
                     bench target, ``make bench-periods-bad``, ``make powerup-reset-bad``,
                     mutant 33 in ``make mutants-bad``, the grade's list of sign-off runs
``seeds.py``         the camera and host periods of a seed regression
``view_regs.patch``  a deliberate fault that only the first fall of ``rst_n`` shows
==================== ======================================================================

After the release run, commit ``042bcb3`` adds 14 lines to
``odell_bis_tb.sv`` and one named case to ``tb/seed_cases.txt``, which mend
a fault of the host release step found by the seed regression (Section 9).

3. Bench Clocks
===============

Each time in the bench that follows from a clock is written from that
clock's period. A time that is not a whole number of cycles keeps its
115.2 MHz value, multiplied by the ratio of the run's period to the
default, which is exactly 1 at the defaults. Line times, strobe spacing
around the tag window, stop lengths, waits, watchdogs, the restart and
waitstop steps, packet spacing, the host phase and the scoreboard's stop,
settle, stream and rejoin bounds follow the periods. Bounds that the
Interface Specification gives in cycles stay in cycles, and its figures in
ns stay in ns: the encoder's 20 ns setup and 40 ns hold, the 80 ns minimum
of ``host_rst_n``, and the 25 ns strobe release of ``strobereset``. The
``drift`` run sets each camera clock off 1.5 core periods, since its
tolerance is stated against ``core_clk``, so at grade 138 its cameras run at
10.8495 ns nominal rather than 10.850 ns.

At the default periods the 16 runs of ``make bench`` and the 12 of ``make
bench-signoff`` printed the same logs as release 1.6's bench at commit
``ce09195``, which holds the bench clocks and the power-up fix but not yet
the host release check; only the simulator's closing lines differ. The host
release check then adds its lines, a packet in the first cycle that
``cfg_ready`` accepts where none was waiting, and the ``waitstop`` step
(run record "Host Domain Release").

The bench refuses a set of periods that the Interface Specification does not
allow. ``make bench-periods-bad`` (in CI) runs three such sets, and each is
refused with a bench error::

   ERROR 0.000 ns: bench: cam0_clk at 13.023 ns and 0.0 ppm is -253.4 ppm off 1.5 core_clk periods of 8.680 ns, more than 200 ppm
   ERROR 0.000 ns: bench: host_clk at 8.000 ns is faster than core_clk at 8.680 ns
   ERROR 0.000 ns: bench: 8 host_clk cycles of 10.500 ns outlast the bench's host reset of 80.0 ns

The third rule is the bench's own: its host reset is the 80 ns minimum of
the Interface Specification, which covers 8 ``host_clk`` cycles only up to
a 10 ns period.

4. Power-up Reset Edge
======================

The simulator keeps one record of the last value of ``rst_n`` for every
process that waits on one of its edges, and a process that starts to wait
renews it. ``seek_watch`` began its wait in the time step in which
``rst_n`` falls at 1 ns, so the record was 0 before the design's reset
triggers were evaluated, and the fall never reached an asynchronous reset.
The core synchronizers were first cleared at their first clock edge
(4.34 ns), the host ones at 10.10 ns, and the camera activity synchronizers
only at a camera edge during reset. ``seek_watch`` now starts its wait 1 ps
later, and a probe of every ``reset_sync`` shows each cleared at 1.000 ns.

``tests/powerup/view_regs.patch`` is a deliberate fault: each view's
register bank is cleared by ``rst_n`` itself, behind a gate that stays shut
while ``rst_n`` is low, to a wrong value of K0. Only the asynchronous clear
at the first fall sets the wrong value. ``make powerup-reset-bad`` (in CI)
runs ``crossing``, which never writes K0, on the copy::

   ERROR 37882.946 ns: row 262127: column 0 expected 463 got 341
   BENCH FAIL crossing: 408 errors
   powerup-reset-bad: crossing fails on the copy of tests/powerup/view_regs.patch

Release 1.6's bench (``tb/`` and ``model/`` of ``2b5737e``) passes the same
run on the same copy, with the log of the unpatched design. No register of
the design itself differs at the ports between the two cases, since its
gates open during reset and its synchronized resets start at 0 in the
simulator.

5. Host Domain Release
======================

Section 11.1 of the Interface Specification gives the ``core_clk`` edge on
which the host domain is released after a rise of ``host_rst_n``, a
``host_clk`` restart and ``rst_n``, the rows sent and dropped around it,
and the first ``cfg_ready`` and ``strip_valid``. The bench checks it at
every release of every run but the two capture runs: 53 releases in the
sixteen runs of ``make bench``, and 53 in sign-off's twelve (the ``INFO
... host domain release`` lines of their logs at ``e391aa5``). Run record "Host Domain
Release" gives the rule, the count by run, and what stays unchecked.
``make mutant-bad-33`` (in CI) fails ``waitstop-resetupper`` on the
mutant's copy at both grades::

   ERROR 307093.146 ns: row 16: expected row 17, the row before was decided one edge ahead of the host domain's release
   BENCH FAIL waitstop: 1 errors

6. Mutants
==========

The draw follows the RTL text, which has not changed, so release 1.6's
draw came again in every run, at both grades. The scores are given in the
following table.

=========================== =============== =============== ===============
Figure                      Release 1.6     Release 1.7     Grade 138
=========================== =============== =============== ===============
Top, drawn caught           26 of 30        27 of 30        27 of 30
Top, control caught         19 of 20        19 of 20        19 of 20
Partition, drawn caught     30 of 30        30 of 30        30 of 30
Partition, control caught   20 of 20        20 of 20        20 of 20
=========================== =============== =============== ===============

The top's drawn mutants that survived release 1.6 are given in the
following table, with their state now.

====== ========================================= ================== =================================
Mutant Change                                    Release 1.6        Release 1.7, both grades
====== ========================================= ================== =================================
6      ``u_view3``'s write pointer bit 4         survives, proved   survives, proved unobservable
       synchronizer, first stage never reset     unobservable
16     ``cfg_rx`` ``spare_data[11]`` stuck at 0  survives, proved   survives, proved unobservable
                                                 unobservable
24     ``flush`` inverted in ``u_view3``'s       survives, proved   survives, proved unobservable
       partial-line gate enable                  unobservable
33     ``host_down`` released three cycles early survives, no check caught by ``waitstop-resetupper``
100    ``!advance`` inverted in ``cfg_rx``'s     survives, proved   survives, proved unobservable
       spare gate enable (control)               unobservable
====== ========================================= ================== =================================


Sign-off reports the top's score as ``27 of 30 caught (4 others proved
equivalent, 2 set aside)``. The three drawn survivors are mutants 6, 16 and
24 and the control survivor is 100, each proved to change no output under
legal inputs (run record "Surviving Mutants of the Top").

7. Speed Grade 138
==================

``signoff/bis_view_138.toml`` and ``signoff/odell_bis_138.toml`` include
the grade's locked limits and the settings common to both grades
(``signoff/bis_view.common.toml``, ``signoff/odell_bis.common.toml``),
which the 115.2 MHz configurations include too. Their design descriptions,
``designs/bis_view_138.json`` and ``designs/odell_bis_138.json``, are made
by ``scripts/grade_design.py`` from the 115.2 MHz ones, with the grade's
periods and its bench plusargs, and ``make grade-designs-check`` (in CI)
fails when a committed file differs. The grade's constraints carry every
bound of one core period at 7.233 ns, each with its reason written again
for the grade's periods, and its shift constraints are the 115.2 MHz
grade's. The grade's function runs, at commit ``e391aa5``, are given below.

Each ran ``signoff run CONFIGURATION --only
lock,design,bench,coverage,mutants`` with its own ``--out``.

=============================== ============ ================== =============== ================
Configuration                   Time         Verdict            Coverage (%)    Mutants
=============================== ============ ================== =============== ================
``signoff/odell_bis_138.toml``  9 min 46 s   PARTIAL, 5 passed  99.01 / 96.50   27/30, 19/20
``signoff/bis_view_138.toml``   4 min 10 s   PARTIAL, 5 passed  99.55 / 97.06   30/30, 20/20
=============================== ============ ================== =============== ================

Both equal the 115.2 MHz grade's scores and coverage in the release run.
The twelve runs took 63 s at the top and 68 s in the partition's run, and
the top's run printed 768 core cycles a row. CI runs ``lock``, ``design``
and ``bench`` of both grade configurations (``make ci-grade-top``, ``make
ci-grade-view``).

``make seeds SEEDS=4200-4299 GRADE=138 SEEDS_JOBS=5`` ran the sixteen runs
over 100 seeds and the named cases at the grade's periods, at commit
``f1d6ce3``: 1,645 runs, 0 failed, in 29 min 43 s. ``resetupper`` came out
0, 1, 2 and 3 rows past the first strobe's row on 4, 91, 3 and 2 seeds,
against its bound of 4. The first run of the same range, at ``e391aa5``,
had also passed all its 1,644 runs.

Release 1.6's layout at the grade misses setup at the top: -0.115 ns on
three host input endpoints in sign-off, and -0.196 ns on 11 endpoints flat
(TNS -1.670 ns). The partition passes (+0.411 ns). Run record "Release
1.6 at Grade 138" gives the slack by path class, the 20 worst paths and
the fix of each class; these are a study on the 115.2 MHz grade's layout.

8. Figures against Release 1.6
==============================

Every figure of both levels' sign-off reports equals release 1.6's but
those in the following table (both ``report.json`` files compared key by
key, 85 figures of the partition and 89 of the top).

=================================== ================ ================ ==========================================
Figure                              Release 1.6      Release 1.7      Why it moved
=================================== ================ ================ ==========================================
Top mutants, drawn                  26 of 30         27 of 30         mutant 33 caught (Section 6)
Runs' simulation time, partition    75.9 s           65.0 s           machine load; the runs add the host
                                                                      release checks and the waitstop step
Runs' simulation time, top          75.1 s           61.0 s           as above
Power, partition                    12.0674 mW       12.0672 mW       workload activity with ``strip_ready``
                                                                      held for the first word
Power, top (estimate)               92.6901 mW       92.6893 mW       as above
=================================== ================ ================ ==========================================

Unchanged, as read in this run: top func setup and hold +1.431 / +0.056
ns, shift +9.396 / +0.056 ns; partition +1.815 / +0.073 ns, shift +18.172
/ +0.073 ns; 30,398 timed endpoints at the top; coverage 99.55 / 97.06% in
the partition and 99.01 / 96.50% at the top; IR drop, die areas, 768
cycles a row, and DRC with 0 violations (the top's DRC took 6,079 s
against 5,499 s, with the machine shared).

9. Seed Regression
==================

``make seeds SEEDS=4300-4499 SEEDS_JOBS=8`` at commit ``e391aa5`` ran the
sixteen runs over 200 fresh seeds and every named case at the default
periods. One of 3,244 runs failed::

   FAIL waitstop seed 4318: ERROR 218989.657 ns: no camera starts its lines clear of the strobes
   seeds: 3244 runs, 1 failed; table build/bench/seeds/seeds.tsv

It is a bench fault. The host release step at the end of ``waitstop``
takes as its reference a camera whose line starts already lie between
500 ns and 0.8 of a line minus 700 ns after a strobe, and on seed 4318 no
camera's did. It happened on this one seed of the 300 run at both grades. The step now
first restarts camera 0 at 0.3 of a line after a strobe, as it restarts
the others, and waits for it to rejoin (commit ``042bcb3``). Seed 4318 is a
named case (``release-step-placement``). Sign-off's twelve runs never take
the new branch: their logs at both grades are the same before and after
the fix, so the sign-off figures of this record, made at ``e391aa5``,
stand for the fixed bench.

The whole range ran again at ``f1d6ce3``, with the fix: 3,245 runs, 0
failed, in 37 min 23 s::

   seeds: 3245 runs, 0 failed; table build/bench/seeds/seeds.tsv
   SEEDS PASS

The new branch was taken once, on seed 4318. ``resetupper`` printed its
first row at the following distances past the first strobe's row, against
its bound of 4 (Interface Specification, Section 8).

=========== ===== ===== ===== ===== =====
Rows past   0     1     2     3     4
=========== ===== ===== ===== ===== =====
Seeds       9     182   2     1     6
=========== ===== ===== ===== ===== =====

The bound was reached on seeds 4323, 4325, 4347, 4369, 4414 and 4485, so
it still has no margin over every seed.

10. Continuous Integration
==========================

``make ci`` now also runs ``lock``, ``design`` and ``bench`` of both
grade-138 configurations, ``bench-signoff-list-138``,
``grade-designs-check`` and its bad case, ``bench-periods-bad``,
``powerup-reset-bad``, and mutant 33 within ``make mutants-bad``. No check
was dropped.

On a clean clone of ``f1d6ce3`` with an empty HOME, ``.ci/run`` passed in
16 min 4 s (``ci: every step passed``) with only the top's release bar
running beside it, and in 24 min 54 s on another clean clone of the same
commit while the release bars, the hand-off and a seed regression shared
the machine. Release 1.6's CI took 13 min 52 s on a quiet machine.

11. Not Run and Open
====================

The following were not run, or stay open.

* ``make top-decks``, ``make integration-clocks`` and ``make
  integration-figures`` were not run again, since the GDS of both levels
  equals release 1.6's; the Integration Notes keep release 1.6's figures.
* Grade 138 has no layout. Its gate-level runs, power, equivalence, layout
  and deck checks were not run, and its sign-off timing is a study on
  release 1.6's layout.
* The first row after a host release is checked exactly only in
  ``waitstop``. The strip word check of the first cycle was not seen to
  fail on a bad copy, and the ``cfg_ready`` check was seen to fail only on
  a copy made by hand.
* The capture runs keep the 115.2 MHz bounds, and ``GRADE`` does not change
  them. ``RESET_LEAD``, ``ENABLE_LEAD`` and ``CFG_LATENCY`` each follow one
  clock's ratio.
* The synchronized resets still start at 0 in the simulator, with no fall,
  so the RTL's gates that open during reset are still needed there.
* The proofs of mutants 6, 16, 24 and 100 take ``scan_mode`` at 0.
* 22 gates never hold live in a sign-off run, 14 unreachable holds stay
  counted as uncovered, and one reachable branch of ``row_out`` is not
  covered.
* Sign-off's twelve runs took 65 s in the partition's and 61 s in the
  top's sign-off, over the 40 s after which sign-off notes that gate-level
  runs and mutants slow down.
* No test generator was run, the top's density stays under the kit's
  minimum until the chip assembly adds fill, ``make -n`` of ``make eco``
  still runs the start commit's make, and the static IR drop assumes that
  the chip grid feeds every TopMetal2 strap.
