.. ==========================================================================
.. 2026-12-25-release-1.6.rst -- release 1.6 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.6
=====================================

Release 1.6 keeps release 1.5's RTL and layout and strengthens what judges
them. Release 1.5's top was SIGNOFF OPEN on its mutant score (25 of 30
against a bar of 26), because no sign-off run made the gated registers of
the new survivors load, and its hand-off read-back in shift found the 16
flops of ``cfg_rx``'s spare word unclocked. The testbench now plays all
fifteen scenarios inside sign-off's twelve runs, the seam run catches one
more survivor, and four survivors are proved to change no output under
legal inputs. The shift constraints hold no port that reaches a clock gate
enable, and flat timing and the read-back fail on any unclocked flop or
gate. The layout rebuilt from the new constraints is byte-identical to
release 1.5's.

The figures come from one clone of the repository at commit ``ea4eb50``,
with ``build/`` linked to an empty folder and a clean work tree. ``make
signoff SIGNOFF_FLAGS=--record`` laid out and signed off the partition,
laid out and signed off the top, and ran every check in ``scripts/``. The
release bars of both levels, ``make handoff``, ``make top-decks``, ``make
integration-clocks`` and ``make integration-figures`` then ran in the same
clone, on the same build. The seed regression ran in a second clone at the
same commit.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              127 min 32 s  both levels PASS, every check passes
- partition sign-off                                               ``SIGNOFF PASS bis_view: 29 passed``
- top sign-off, DRC 5,499 s                                        ``SIGNOFF PASS odell_bis: 30 passed``
- ``make checks``                                    about 15 min  every check passes
``signoff run signoff/bis_view.toml --release``      8 min 15 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     18 min 44 s   ``SIGNOFF PASS odell_bis: 31 passed``
``make handoff``                                     6 min 26 s    both sets written, every read-back passes
``make integration-clocks``                          3 min 41 s    every run passes
``make top-decks``                                   28 min 37 s   stricter antenna 0 markers (31 rules); density
                                                                   132 markers in 13 of 20 rules (no fill)
``make seeds SEEDS=4000-4199 SEEDS_JOBS=6``          47 min 46 s   3,244 runs, 0 failed
==================================================== ============= ==================================================

The top's sign-off ended as follows (excerpt of its log, checks in the
order they finished)::

   PASS  bench        21 of 21 items passed, 186 s
   PASS  slack        48 of 48 items passed, 210 s
   PASS  coverage     23 of 23 items passed, 308 s
   PASS  sdc          26 of 26 items passed, 482 s
   PASS  constrained  19 of 19 items passed, 482 s
   PASS  gatesim      24 of 24 items passed, 686 s
   PASS  power        8 of 8 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  lvs          12 of 12 items passed, 1350 s
   PASS  drc          3 of 3 items passed, 5499 s
   SIGNOFF PASS odell_bis: 30 passed; not applicable: frozen, rebuilt, faults, record

``signoff/pending`` is empty, and the top's verdict moves from SIGNOFF
OPEN at release 1.5 to SIGNOFF PASS. The handoff, decks and clock runs
went beside the release bars, which ran one at a time. The layout of both
levels equals release 1.5's: the GDS and DEF of both levels and the top's
synthesis have release 1.5's SHA-256 (``d7aebfca…`` and ``c66d368c…`` for
the partition, ``939a11f2…`` and ``f35c39ea…`` for the top, ``cf20b4da…``
for the top's synthesis).

2. Changes to the Testbench
===========================

Every change to ``tb/`` against release 1.5 (``git diff --stat 1816b75
ea4eb50 -- tb/``) is given below. Every run, check, bound, assertion and
named seed case of release 1.5 stays, and the sixteen runs of ``make
bench`` print the same logs as at release 1.5 but for the seam run's new
step.

.. code-block:: text

    tb/Makefile.inc    | 113 +++++++++++++---
    tb/odell_bis_tb.sv | 302 ++++++++++++++++++++++++++++++++++++++----------
    tb/power.mk        |  46 +++++++-
    tb/power_duty.py   | 138 +++++++++++++++++++++-
    tb/power_duty.sv   | 213 +++++++++++++++++++++++++++++++
    tb/seeds.py        |   5 +-
    6 files changed, 749 insertions(+), 68 deletions(-)

=================== ======================================================================
File                What the change adds
=================== ======================================================================
``odell_bis_tb.sv`` a second scenario after a run's own (``+then=RUN +then_seed=N``), from
                    a chip reset, with its own scoreboard, watchdog, bounds and verdict;
                    a margin step at the end of the seam run that needs every bit of the
                    zero-shift sum of seam 2 (Interface Specification, Sections 5.1 and
                    7.5)
``Makefile.inc``    ``make bench-signoff`` and ``bench-signoff-list`` (sign-off's runs),
                    the chained runs' bad cases on release 1.2's and 1.3's RTL, and ``make
                    mutants-bad`` on patched copies of the RTL
``power_duty.sv``   one probe bound to each of the 123 clock gates
``power_duty.py``   the gate table and its checks (``--gates``)
``power.mk``        ``make gate-duty`` over sign-off's runs and ``make gate-duty-bad``
``seeds.py``        a chained run's second seed follows the run's seed
=================== ======================================================================

3. Fifteen Scenarios in Twelve Runs
===================================

Sign-off takes twelve runs, so release 1.5's ``stopreset``, ``resetupper``
and ``strobereset`` never met a mutant. Three sign-off runs now play one of
them after their own scenario, from a new chip reset, each with its own
pass criteria and the bounds of its standalone run. Any scenario's errors
fail the run (``BENCH FAIL scenario``). The workload run is unchanged. The
runs are given in the following table.

=== =================================================================== ==============================
No. Sign-off plusargs                                                   Scenarios
=== =================================================================== ==============================
1   ``+test=workload +seed=1``                                          workload
2   ``+test=restart +seed=3``                                           restart
3   ``+test=waitstop +seed=9 +then=resetupper +then_seed=17``           waitstop, then resetupper
4   ``+test=offsets +seed=10``                                          offsets
5   ``+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+11`` resets
6   ``+test=crossing +seed=5``                                          crossing
7   ``+test=config +seed=6``                                            config
8   ``+test=seam +seed=7``                                              seam
9   ``+test=backpressure +seed=8 +then=stopreset +then_seed=12``        backpressure, then stopreset
10  ``+test=capturereset +seed=14``                                     capturereset, for capture too
11  ``+test=rowwrap +seed=15``                                          rowwrap
12  ``+test=drift +seed=16 +then=strobereset +then_seed=18``            drift, then strobereset
=== =================================================================== ==============================

Each host passes on the old RTL by itself, so the chained runs' bad cases
fail by the added scenario alone: ``make waitstop-resetupper-bad`` on
release 1.2's RTL (``c321fc2``) and ``make drift-strobereset-bad`` on
release 1.3's (``8c3df5e``), both in CI. ``make bench`` and ``make seeds``
still run the sixteen runs alone.

The twelve runs took 75.9 s in the partition's sign-off and 75.1 s in the
top's (``rtl_simulation_s``), against 58.2 s and 58.7 s at release 1.5,
with the machine shared with the seed regression. Sign-off notes that runs
over 40 s make gate-level runs and mutants slow. The three chained
scenarios add 394 us of simulated time, and the seam run's margin step
40 us.

4. Mutants
==========

The draw follows the RTL text, which has not changed, so release 1.5's
draw comes again. Its six survivors at the top are answered as the
following table gives (run record "Surviving Mutants of the Top").

======= ===================================================== ========================================= =====================================
Mutant  Change                                                Answer                                    Shown by
======= ===================================================== ========================================= =====================================
7       ``u_seam2.zero_sad[2]`` stuck at 0                    caught by ``seam``                        ``make mutants-bad`` (patch 7)
6       first stage of ``u_view3``'s write pointer bit 4      proved to change no pointer flag or       ``make formal-mutant-6``
        synchronizer never reset                              address under ``view_ctrl``
16      ``cfg_rx`` ``spare_data[11]`` stuck at 0              proved: the spare word never loads while  ``make formal-mutant-16``
                                                              the core clock outruns ``host_clk``
24      ``flush`` inverted in ``u_view3``'s partial-line      proved: every flush ends with a datapath  ``make formal-mutant-24``
        gate enable                                           reset under ``view_ctrl``
33      ``host_down`` released three cycles early             survives: the Interface Specification,    ``tests/mutants/33.patch``, no run
                                                              Section 11, gives no latency of the
                                                              release, and either outcome is legal
100     ``!advance`` inverted in ``cfg_rx``'s spare gate      proved, as 16                             ``make formal-mutant-100``
        enable (control)
======= ===================================================== ========================================= =====================================

On mutant 7 the seam run prints::

   ERROR 366094.068 ns: row 43: offset of view 3 is 0, previous 0, residual 1, sums 11951 11346 13204 0
   ERROR 366407.839 ns: seam 2: view 3 never took residual 1 with margin 13203
   BENCH FAIL seam: 2 errors

Each proof runs on the copy made by the mutant's patch, with its legal
inputs as assumptions, and fails with a counterexample once they are
dropped. The proofs take ``scan_mode`` at 0; capture is not proved.

The release run's mutant figures are given in the following table, against
release 1.5's clean run.

=========================== =============== ===============
Figure                      Release 1.5     Release 1.6
=========================== =============== ===============
Top, drawn caught           25 of 30        26 of 30
Top, control caught         19 of 20        19 of 20
Partition, drawn caught     30 of 30        30 of 30
Partition, control caught   20 of 20        20 of 20
=========================== =============== ===============

Sign-off reports the top's score as ``26 of 30 caught (4 others proved
equivalent, 2 set aside)``, which meets its bar of 26 with no margin, and
the top's mutants check passes, so ``signoff/pending`` is empty. The aims of
29 of 30 and 20 of 20 are not met: four survivors are proved to change no
output, and mutant 33 changes only what the specification leaves open.

5. Clock Gates and Coverage
===========================

``make gate-duty`` ran every sign-off run with a probe on each of the 123
clock gates and wrote ``runs/gate_duty.tsv`` (run record "Clock Gate Duty
over Sign-off", at commit ``9c43d79``, whose bench equals the release's).
Every gate but one loads in some sign-off run. ``u_cfg_rx.u_spare_clock_gate``
never loads, and the proof of mutants 16 and 100 shows that no legal input
loads it. 22 gates never hold their registers against different load data
(a live hold) in any run: the four root gates, the four ``decide`` gates,
the twelve window, near and far word gates of the warps, and the encoder
gates of views 1 and 3. That record gives the reason for each. Its per-run
table is the gate load table of this release. No register changed behind a
shut gate in any run.

The implicit holds of gated registers, which no input reaches once the gate
shuts on the register's own condition, take sign-off coverage exclusions,
each with its reason in the sign-off configuration. Sign-off matched 14
exclusions to 30 points in the partition and 20 exclusions to 44 points at
the top, and each matches. 14 such holds stay counted, because their line
text also stands on reachable lines. Coverage in the release run is given
in the following table.

=================== =================== ===================
Level               Release 1.5         Release 1.6
=================== =================== ===================
Partition lines     99.31% (720/725)    99.55% (670/673)
Partition branches  91.42% (245/268)    97.06% (231/238)
Top lines           98.93% (1669/1687)  99.01% (1598/1614)
Top branches        93.44% (655/701)    96.50% (634/657)
=================== =================== ===================

The exclusions also take covered arms of the same ``if`` statements and
their lines out of the count, so part of the rise comes from counting
fewer points. One reachable branch has lost its coverage since release 1.4
(``row_out``'s cut of a row whose last read is in flight when ``host_down``
rises), and no run was added for it.

6. Shift Timing
===============

Release 1.5's shift constraints held every functional input at 0,
``cfg_valid`` and ``strip_ready`` among them. ``cfg_valid`` reaches the
enable of ``cfg_rx``'s spare word gate, so the timer took that gate's
output as constant although ``scan_en`` opens it, and no clock reached the
16 spare word flops. Sign-off's own shift timing of release 1.5 did not
time them either. Its table of register clock pins marks them unclocked
(the fifth column), where a neighbour in ``out_fifo`` is clocked, and no
slack row names them::

   register  u_cfg_rx.spare_data[11]$_DFFE_PP_/CLK  0  0  0  0  0.039597  0.038356
   register  u_out_fifo.spare_data[0]$_DFFE_PP_/CLK 0  0  1  0  0.077099  0.063583

In that table (``timing/shift/slow_1p08V_125C/sta.tsv`` of release 1.5's
top sign-off) 6,593 of 6,711 register clock pins are clocked. The 118
others are the 98 spare flops, the four partitions' ``cam_clk`` pins and
these 16. Sign-off passed, since its checks count timed endpoints, not
unclocked registers.

The timer shows that of the held inputs only ``cfg_valid`` (the spare word
gate) and ``strip_ready`` (``out_fifo``'s queue gate) reach a clock gate
enable. Both are now timed at the scan ports' budget, in the SDC and in the
top's sign-off configuration. The other held inputs reach only functional
D pins, which ``scan_en`` deselects, and each constant of shift has its
reason beside it. With the new constraints, sign-off's shift timing of the
same layout clocks 6,609 of the 6,711 pins, and times the spare word flops::

   register  u_cfg_rx.spare_data[11]$_DFFE_PP_/CLK  0  0  1  0  0.039597  0.038356
   sink      scan_clk  u_cfg_rx.spare_data[11]$_DFFE_PP_/CLK  5.263503
   slack     min  hold  0  0.374177  u_cfg_rx.word_data[3]$_DFFE_PP_/SCD  u_cfg_rx.spare_data[11]$_DFFE_PP_/Q

Flat timing now counts every register and clock gate without a clock and
fails on any but the spare flops (and the lockup latches in func), and the
hand-off read-back does the same for each set. The bad cases are:

* ``check-flat-timing-bad`` and ``handoff-unclocked-bad`` (both in ``make
  checks-bad`` and CI): a gated scan flop behind an enable held at 0, as
  release 1.5 held ``cfg_valid``.
* ``handoff-shift-1.5-bad`` (part of ``make handoff``): the top's set read
  back in shift with release 1.5's shift constraints, written from commit
  ``1816b75``, must be refused for exactly the 16 spare word flops.

The constraint change does not move the layout: the flow rebuilt from it
gives release 1.5's DEF and GDS of both levels, byte for byte (Section 7).

7. Figures against Release 1.5
===============================

Every figure of both levels' sign-off reports equals release 1.5's but
those in the following table (both ``report.json`` files compared key by
key). The layout, the power and every slack of the functional mode are
unchanged, so power is within 1% of release 1.5's, in fact equal.

================================================ ================ ================ ======================================
Figure                                           Release 1.5      Release 1.6      Why it moved
================================================ ================ ================ ======================================
Top verdict                                      OPEN             PASS             mutant score at the bar
Top mutants, drawn / control                     25/30, 19/20     26/30, 19/20     seam margin step (mutant 7)
Coverage, partition lines / branches             99.31 / 91.42%   99.55 / 97.06%   exclusions of unreachable holds
Coverage, top lines / branches                   98.93 / 93.44%   99.01 / 96.50%   exclusions of unreachable holds
Runs' simulation time, partition / top           58.2 / 58.7 s    75.9 / 75.1 s    chained scenarios, seam step, load
Top timed endpoints                              30,361           30,398           spare word flops timed in shift
Top ``scan_clk`` mean arrival, slow (shift)      5.17737 ns       5.17757 ns       16 more flops in the mean
Top port skew                                    0.27796 ns       0.27776 ns       as above
Flat shift setup, slow                           +14.617 ns       +14.619 ns       budgets count from the mean arrival
Flat shift hold, fast                            +0.043 ns        +0.039 ns        as above (``scan_in[9]`` to
                                                                                   ``u_cfg_rx.head_addr[3]``)
Flat shift, register clock pins clocked          not counted      15,561 of 15,787 new count; the rest are spare flops
Hand-off read-back, top in shift                 FAIL (3 corners) pass             ``cfg_valid`` no longer held
================================================ ================ ================ ======================================

Unchanged, as read in this run: power 12.07 mW a partition and 92.69 mW at
the top with its partitions (an estimate, as the partitions count at their
own figure), against targets of 14.69 and 109.88 mW; top func setup and
hold +1.431 / +0.056 ns; top shift +9.396 / +0.056 ns; partition +1.815 /
+0.073 ns and shift +18.172 / +0.073 ns; flat func +1.227 / +0.051 ns with
123 gate enables at +2.136 / +0.323 ns; ``core_clk`` insertion and skew
3.862 / 0.310 ns; IR drop 0.052% and 0.096%; 768 cycles a row; die areas,
spare islands and chains as at release 1.5. The top's ``scan_en`` check
reads +14.755 / +0.385 ns flat (release 1.5: +14.754 / +0.388 ns), since
its budget also counts from the mean arrival.

8. Seed Regression
==================

``make seeds SEEDS=4000-4199 SEEDS_JOBS=6`` ran the sixteen runs of ``make
bench`` over 200 fresh seeds, and every named case of ``tb/seed_cases.txt``,
in a clone at commit ``ea4eb50``. All 3,244 runs passed, in 47 min 46 s,
beside the release's sign-off run::

   seeds: 3244 runs, 0 failed; table build/bench/seeds/seeds.tsv
   SEEDS PASS

``resetupper`` printed its first row at the following distances past the
first strobe's row, against its bound of 4 (Interface Specification,
Section 8).

=========== ===== ===== ===== ===== =====
Rows past   0     1     2     3     4
=========== ===== ===== ===== ===== =====
Seeds       13    179   2     2     4
=========== ===== ===== ===== ===== =====

The bound was reached on seeds 4009, 4132, 4145 and 4158, as on
seed 3079 at release 1.5, so it still has no margin over every seed.

9. Hand-off and Integration Notes
=================================

``make handoff`` wrote both sets and read each back in a fresh timer
session per mode and corner. Every session passes, the top's shift
sessions among them, and no flop or gate is unclocked in any (the top in
shift: 6,595 clocked registers, 98 spare flops unclocked). Release 1.5's
top failed all three shift sessions. ``handoff-shift-1.5-bad``, part of
``make handoff``, read the same set with release 1.5's shift constraints
and refused it::

   FAIL unclocked: u_cfg_rx.u_spare_clock_gate.u_gate/GCLK
   handoff-shift-1.5-bad: the reader refused release 1.5's shift constraints (16 spare word flops unclocked)

The read-back's summary is given below.

.. code-block:: text

   level      mode   corner   setup_ns    hold_ns  result
   bis_view   func   slow       1.443      0.187  pass
   bis_view   func   typ        3.093      0.113  pass
   bis_view   func   fast       3.555      0.052  pass
   bis_view   shift  slow      18.148      0.187  pass
   bis_view   shift  typ       18.438      0.113  pass
   bis_view   shift  fast      18.595      0.052  pass
   odell_bis  func   slow       1.227      0.144  pass
   odell_bis  func   typ        3.029      0.095  pass
   odell_bis  func   fast       3.893      0.051  pass
   odell_bis  shift  slow       9.303      0.090  pass
   odell_bis  shift  typ       11.941      0.076  pass
   odell_bis  shift  fast      13.394      0.040  pass
   bis_view   views  all            -          -  pass
   odell_bis  views  all            -          -  pass

The Integration Notes now give this release's figures wholly, as ``make
integration-figures`` read them from the release build after ``make
top-decks`` and ``make integration-clocks`` had run there: the hand-off
sets, the partition's view arcs, the top's DRC, the kit's density and
stricter antenna decks on this release's top GDS, the top's clock trees at
the fast corner, and the ``strip_clk`` delay.

10. Continuous Integration
==========================

``make ci`` runs its independent steps four at a time (``CI_JOBS``,
``make -j 4 --output-sync=target``), each with its own threads pinned, and
each sign-off function run is a step of its own. No check was dropped; the
chained runs' bad cases, ``make mutants-bad``, the proofs of the mutants and
the new bad cases of flat timing, the read-back and the ``strip_clk``
figure were added. Two rules that worked only in order were mended on the
way: the partition's insertion files and ``spares-bad``'s DEF now have
rules of their own.

On a clean clone of ``ea4eb50`` with an empty HOME, ``.ci/run`` passed in
19 min 3 s (``ci: every step passed``), sharing the machine with the
release run's partition sign-off. On a clean clone of ``44e3a6e``, which
adds only records and documents, it passed in 13 min 52 s with the release
run done. Release 1.5's CI took 24 min 19 s on
this machine and 23 min 13 s on the CI host.

11. Not Run and Open
====================

The following were not run, or stay open.

* The aims of 29 of 30 and 20 of 20 mutants at the top are not met
  (Section 4). The score sits at sign-off's bar of 26 with no margin.
* The proofs of mutants 6, 16, 24 and 100 take ``scan_mode`` at 0, and the
  spare word proof models ``cfg_rx`` and its synchronizers alone.
* 22 gates never hold live in a sign-off run, 14 unreachable holds stay
  counted as uncovered, and one reachable branch of ``row_out`` lost its
  coverage with the gates (Section 5).
* The first fall of ``rst_n`` at 1 ns does not reach the design in any
  run's simulation, which starts from its power-up state; only a chained
  scenario starts 2 ps after its reset for that reason.
* The twelve runs take about 75 s together, over sign-off's note of 40 s.
* No test generator was run. The top's density stays under the kit's
  minimum until the chip assembly adds fill.
* ``gate-duty`` and ``integration-figures`` run outside CI, since they need
  a run or a release build; their bad cases ran once each
  (``gate-duty-bad``, ``integration-figures-bad``), and
  ``integration-clocks-bad`` runs in ``make checks-bad``.
