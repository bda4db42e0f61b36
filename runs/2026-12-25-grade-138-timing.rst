.. ==========================================================================
.. 2026-12-25-grade-138-timing.rst -- release 1.6's layout timed at grade 138
.. ==========================================================================

=====================================
Release 1.6 at Grade 138
=====================================

Speed grade 138 runs every functional clock 1.2 times faster than the
115.2 MHz product: ``core_clk`` at 7.233 ns, the camera clocks at 10.850 ns
and ``host_clk`` with ``strip_clk`` at 8.333 ns, with setup uncertainty at
3% of each period. Scan shift stays at 40 ns. The grade has no layout of its
own yet, so release 1.6's routed partition and top were timed against the
grade's constraints. **Every figure in this record is a study on the
115.2 MHz grade's layout**, which was repaired for 8.680 ns. None of them is
a sign-off of grade 138.

The build was a copy of release 1.6's routed build (the clean sign-off at
``ea4eb50``), with no layout step run again. Sign-off read the grade's
configurations, ``signoff/bis_view_138.toml`` and
``signoff/odell_bis_138.toml``, which point at release 1.6's netlists, DEF
and GDS. Flat timing read both routed netlists with their extracted
parasitics, as ``make checks`` does. Every run was pinned to four cores,
one at a time.

1. Runs
=======

The runs are given in the following table. ``make`` was given ``-o`` for
the routed netlists and SPEF files (``-o`` for the partition's database in
the views run), so that it took them as built. Without it the flow's stages
would have been checked again, and the layout was not to be touched.

=================================================================== ======== ======= ==========================================
Command                                                             Commit   Time    Verdict
=================================================================== ======== ======= ==========================================
``signoff run signoff/bis_view_138.toml --only timing``             8f77cc8  72 s    ``SIGNOFF PARTIAL``, 8 passed
``signoff run signoff/odell_bis_138.toml --only timing``            8f77cc8  231 s   ``SIGNOFF FAIL``, slack 47 of 48
``make check-flat-timing-138``                                      bbc8367  2 min   func slow fails, the other three pass
``make check-flat-timing CHECK_PATH_CLASSES=1`` (115.2 MHz)         bbc8367  2 min   all four pass
``make view-abstract-138``                                          5289108  15 s    views written, equal to release 1.6's
``signoff run signoff/odell_bis_138.toml --only lock,design``       bbc8367  2 s     ``SIGNOFF PARTIAL``, 2 passed
``signoff run signoff/bis_view_138.toml --only lock,design``        bbc8367  1 s     ``SIGNOFF PARTIAL``, 2 passed
Query of ``cfg_valid``'s worst paths (``sta``, not committed)        bbc8367  --      worst hold +0.348 ns, fast corner
=================================================================== ======== ======= ==========================================

Each sign-off run wrote to ``build/signoff/NAME.timing`` and the flat runs
to ``build/checks/flat_timing_138`` and ``build/checks/flat_timing``. The
query loaded the design as ``scripts/sta_load.tcl`` does for the flat runs,
with ``constraints/odell_bis_138_func.sdc``, and asked for the worst setup
and hold path from ``cfg_valid`` at each corner. Its time was not taken.
The top's sign-off ended as follows::

   FAIL  slack        47 of 48 items passed, 126 s
           fail setup/func/slow_1p08V_125C: -0.11497 ns (at least 0), cfg_valid to u_cfg_rx.spare_data[2]$_DFFE_PP_/D; 3 of 14147 endpoints miss, by 0.2339 ns in all
   PASS  clocks       10 of 10 items passed, 231 s
   PASS  sdc          26 of 26 items passed, 231 s
   PASS  constrained  19 of 19 items passed, 231 s
   PASS  exceptions   3 of 3 items passed, 231 s
   figures: period_ns=7.233 setup_slack_ns=-0.11497 hold_slack_ns=0.056061 timed_endpoints=30398 exceptions=23 excepted_endpoints=296 max_delays_ns=23.233

The grade's constraints were read without a name that matches nothing, and
every exception keeps its written reason (checks ``sdc``, ``constrained``
and ``exceptions`` at both levels).

2. Sign-off Slack
=================

The following table sets the grade's sign-off slack beside release 1.6's.
Release 1.6's column comes from its clean sign-off at ``ea4eb50`` (run
record "Release 1.6"), which gives no recovery or removal figure. The top's figures rest on the partition's timing
views, as at release 1.6.

============================================= ================== ==================== =======================================================
Figure                                        Release 1.6 (ns)   Grade 138 (ns)       Worst path at grade 138
============================================= ================== ==================== =======================================================
``bis_view``, func setup, slow                +1.815             +0.411               ``row_pos[3]`` to ``u_resampler.divisor[15]``
``bis_view``, func hold, fast                 +0.073             +0.073               ``u_line_store.write_lanes[1]`` to ``u_line_odd``
``bis_view``, recovery, slow / removal, fast  --                 +3.989 / +0.215      reset synchronizers of the datapath and ``cam_alive``
``bis_view``, shift setup / hold              +18.172 / +0.073   +18.172 / +0.073     unchanged
``odell_bis``, func setup, slow               +1.431             -0.115 (3 endpoints, TNS -0.234) ``cfg_valid`` to ``u_cfg_rx.spare_data[2]``
``odell_bis``, func hold, fast                +0.056             +0.056               ``u_strip_store.bank_wdata[2]`` to bank 0
``odell_bis``, recovery, slow / removal, fast --                 +0.968 / +0.250      ``u_core_rst_sync`` to ``u_view_ctrl0.state[2]``
``odell_bis``, partition minimum period, slow --                 +0.255               ``u_view0/core_clk``, view's minimum period 6.978
``odell_bis``, shift setup / hold             +9.396 / +0.056    +9.396 / +0.056      unchanged
============================================= ================== ==================== =======================================================

The partition passes at the grade. Its worst setup path is a port budget
(3.0 ns outside, as at 115.2 MHz). The top misses on three host input
paths. Hold, removal and shift are unchanged, as they must be, since no
figure of theirs follows the functional periods.

3. Flat Timing by Path Class
============================

``check-flat-timing-138`` classes every endpoint by its worst path of each
check: where it is launched and captured (port, top, partition), whether it
starts at an SRAM, ends at a clock gate enable or runs through the top's
seam loop (``u_seam0`` to ``u_seam2``, ``u_seam_loop``). The following
table gives setup and recovery at the slow corner, and hold and removal at
the fast corner, for both grades on the same layout and with the same
script. Camera capture is the one class whose worst hold lies at the slow
corner, and its row gives that figure.

================================ ========= ============= =========== ======= ========== ============= ===========
Class                            Endpoints 115.2 setup   138 setup   Failing TNS (ns)   Hold, both    Endpoints
                                           (ns)          (ns)                           grades (ns)   (hold)
================================ ========= ============= =========== ======= ========== ============= ===========
Inside a partition               16,964    +1.443        +0.039      0       0          +0.052        18,267
Inside a partition, SRAM read    480       +1.843        +0.440      0       0          +1.776        480
Inside the top                   8,149     +1.227        -0.176      7       -1.177     +0.051        8,369
Inside the top, SRAM read        272       +1.391        -0.013      1       -0.013     +1.604        272
Inside the top, seam loop        4,974     +2.022        +0.618      0       0          +0.081        4,983
Partition to top                 98        +2.323        +0.919      0       0          +0.577        48
Top to partition                 1,375     +1.901        +0.497      0       0          +0.254        73
Top to partition, seam loop      1         +3.261        +1.857      0       0          --            --
Camera capture                   44        +6.616        +4.511      0       0          +0.986        44
Host inputs, ``host_clk``        206       +1.421        -0.196      3       -0.480     +0.235        27
Host outputs, ``strip_clk``      34        +4.102        +2.485      0       0          +0.103        34
Clock gate enables               123       +2.136        +0.732      0       0          +0.323        123
Clock crossings, bounded         153       +4.553        +3.106      0       0          --            --
Encoder inputs, bounded          25        +8.023        +6.576      0       0          --            --
Resets, bounded release          62        +4.167        +2.720      0       0          --            --
Resets, recovery / removal       4,895     +2.253        +0.849      0       0          +0.213        4,863
================================ ========= ============= =========== ======= ========== ============= ===========

At grade 138, 11 endpoints miss setup, all at the top, with a TNS of
-1.670 ns (``core_clk`` -1.190 ns, ``host_clk`` -0.480 ns). The fast
corner, and both corners in shift, pass. Shift gives +14.619 ns setup and
+0.039 ns hold, as at 115.2 MHz. ``scan_en`` is a constant in both modes of
the flat runs, and is timed only by ``make check-scan-enable`` on the shift
constraints, which the grade shares with 115.2 MHz. That check was not run
again, and its figures (+14.755 / +0.385 ns at the top) stand unchanged. A
class takes each endpoint by its worst path. Of the 80 registers of
``u_warp.seam_q`` in the four partitions, one has its worst path from
``u_seam_loop``, 39 from ``u_row_sched.row_go`` (their load enable) and the
rest from inside the partition. The flat worst setup inside a partition (+0.039 ns) lies below the
partition's own sign-off (+0.411 ns at a port), because sign-off reads the
flow platform's cell Liberty and the flat runs the kit's, as explained in
run record "Release 1.6".

4. Worst Paths
==============

The 20 worst setup paths of the grade's flat run at the slow corner fall on
four groups, as the following table shows. Depth counts the cells after the
launching register, and cell delay includes its clock to output.

=========================================================================== ====== ============= ===== ============ ============
Path                                                                        Paths  Slack (ns)    Depth Cell (ns)    Wire (ns)
=========================================================================== ====== ============= ===== ============ ============
``cfg_valid`` to ``u_cfg_rx.spare_data[*]``                                 8      -0.196 to     14    5.25 to 5.48 0.03
                                                                                   +0.036
``u_blend1.word_state[0][1]`` to ``u_strip_store.bank_wmask[141..147]``     7      -0.176 to     18    6.43         0.11
                                                                                   -0.126
``u_strip_store.u_strip1``, ``u_strip2`` read data to ``rdata``             4      -0.013 to     0 to  6.82 to 6.97 0.00 to 0.02
                                                                                   +0.013        2
``u_view0/u_warp.phase[0]`` to ``u_warp.pos_high[19]``                      1      +0.039        43    6.52         0.03
=========================================================================== ====== ============= ===== ============ ============

Every one is cell delay. Wire delay stays under 0.12 ns, because the
repeaters of long routes count as cells. The ``cfg_valid`` path holds six
``sg13g2_dlygate4sd3_1`` and one ``sg13g2_dlygate4sd2_1`` of hold repair,
4.16 ns of its 5.48 ns. Three of them sit on ``cfg_valid`` alone, and four
behind the spare word's input mux, which they share with ``cfg_data``
(excerpt of the same report)::

                            4.000    4.000 ^ input external delay
     1    0.004    0.062    0.680    4.911 ^ hold19449/X (sg13g2_dlygate4sd3_1)
     1    0.005    0.136    0.181    7.158 ^ _44004_/Y (sg13g2_a22oi_1)
     1    0.005    0.047    0.353    9.515 v hold21039/X (sg13g2_dlygate4sd2_1)
                                    -0.196   slack (VIOLATED)

The ``blend`` path crosses the top from ``u_blend1`` to the strip store.
It is launched 0.527 ns after its capture clock and drives 131 fF from one
undersized gate (excerpt of ``func.slow.classes.setup.rpt``)::

   3.797    3.797   clock network delay (propagated)
     6    0.131    1.217    1.068    6.922 v _32692_/Y (sg13g2_nand2b_1)
     8    0.040    0.497    0.728    7.650 ^ rebuffer20774/Y (sg13g2_inv_1)
     1    0.088    0.286    0.324    8.821 ^ rebuffer8040/X (sg13g2_buf_2)
   3.270   10.503   clock network delay (propagated)
                                    -0.176   slack (VIOLATED)

The strip banks' read paths are the macro's access time, 6.48 ns at the
slow corner and 6.80 ns with 5% OCV (Odell-BIS Specification, Section 5.5),
into a register at the macro's pins. The 7.233 ns period less 0.217 ns of
uncertainty leaves 0.2 ns for the register's setup and the clock skew.

5. Fixes by Class
=================

The grade's own layout will take the fixes in the following table, each
class at the cheapest step that closes it. Every figure comes from the
grade's flat run at ``bbc8367`` (``func.slow.classes.tsv`` and
``func.fast.classes.tsv``), except the one marked as the query's. A useful
skew is named only with its reason.

================================= ========================================================================================
Class                             Fix at the grade's layout
================================= ========================================================================================
Host inputs, ``host_clk``         Sizing. Swap one of ``cfg_valid``'s three port-side ``dlygate4sd3`` cells for a
                                  ``dlygate4sd2`` (0.60 against 0.35 ns at the slow corner), which gains about 0.25 ns.
                                  ``cfg_valid``'s worst hold is +0.348 ns at the fast corner (query, into
                                  ``u_cfg_rx.spare_valid``), which pays for the shorter cell. The four shared cells
                                  stay, since ``cfg_data``'s hold at these flops is only +0.29 to +0.35 ns. No RTL
                                  change.
Inside the top                    Sizing and placement first: ``_32692_`` (``nand2b_1``, 1.07 ns into 131 fF) and the
                                  ``inv_1`` behind it. Timing repair at 7.233 ns should find the 0.18 ns. Then the clock
                                  tree: the capture clock of ``bank_wmask`` is 0.527 ns ahead of the launch in
                                  ``u_blend1``. Delaying the ``bank_wmask`` registers by up to 0.3 ns is allowed, because
                                  their own outputs into the banks have +5.35 ns setup at the slow corner and the
                                  endpoint's hold is +0.86 ns at the fast corner. No RTL stage: a register on this path
                                  adds an edge to the seam word's read-modify-write, which must reach its bank within six
                                  core cycles of the port register (Odell-BIS Specification, Section 4.2). The
                                  ``a_seam_six_cycles`` assertion counts exactly those six edges.
Inside the top, SRAM read         Clock tree. Clock strip banks 1 and 2 (and 3 if it comes out as close) 0.15 ns early.
                                  The read gains 0.15 ns, and the bank inputs lose it: their worst setup is +0.382 ns
                                  (bank 3), +2.895 ns (bank 2) and +4.987 ns (bank 1) at the slow corner, and their hold
                                  only grows. The read data keeps about +2.0 ns hold at the fast corner. The Odell-BIS
                                  Specification, Section 5.5, foresees this early clock. A read pipeline stage would add
                                  a cycle to every bank read, the seam word's included, and is not needed.
Inside a partition                None needed (+0.039 ns flat, +0.411 ns sign-off). The partition's timing repair at
                                  7.233 ns will widen it. The 43-deep ``u_warp`` position path is the one to watch.
Top to partition, partition to    None needed (+0.497 ns and +0.919 ns). The 3.0 ns port budgets of the partition stay,
top, seam loop                    and leave the partition 4.0 ns of each boundary path.
Camera capture, host outputs      None needed (+4.511 ns and +2.485 ns setup, hold unchanged).
Clock gate enables                None needed (+0.732 ns setup, +0.323 ns hold).
``scan_en``                       None needed. Shift is unchanged at 40 ns.
Resets                            None needed (+0.849 ns recovery, +0.213 ns removal, bounded release +2.720 ns).
================================= ========================================================================================

No class needs a floorplan change or an RTL pipeline stage. The cycle
figures of the Odell-BIS Interface Specification hold at the grade, because
every ratio of the clocks is kept. A row is still 768 core cycles and 512
camera cycles (5,555 ns), and 666.6 host cycles. The camera and host
activity toggles change every 1.5 and 1.15 core cycles, so the stop
detector's 48 cycles still detect a stop within 64 (Section 11).

6. Constraints of the Grade
===========================

Each exception of the 115.2 MHz grade was carried over and its reason
checked at the new periods, as the following table shows. The shift
constraints of both levels source the 115.2 MHz files, since scan shift is
unchanged. The partition's drive, load and derates are shared as before.

============================================ ============ ============ =====================================================
Exception                                    115.2 MHz    Grade 138    Reason at grade 138
============================================ ============ ============ =====================================================
Gray pointers, camera FIFO and host FIFOs    8.680 ns     7.233 ns     One core period, shorter than the camera (10.850 ns)
                                                                       and host (8.333 ns) periods, so the Gray bits of one
                                                                       pointer land within one cycle of either source clock
Activity toggles, ``cam_rst_n``              8.680 ns     7.233 ns     As above, one bound a crossing
``rst_n``, ``host_rst_n``, partition resets  8.680 ns     7.233 ns     Released through reset synchronizers
``cam_alive`` out of the partition           4.340 ns     3.616 ns     Half a core period, rounded down
``enc_pos``, ``enc_strobe``                  8.680 ns     7.233 ns     Captured two to three core cycles (14.5 to 21.7 ns)
                                                                       after the strobe reaches its synchronizer, at most
                                                                       28.9 ns with the skew bound, inside the encoder's
                                                                       20 ns setup and 40 ns hold window
============================================ ============ ============ =====================================================

There is no multicycle path in either grade. The proof that
``cfg_rx``'s spare word never loads (run record "Surviving Mutants of the
Top", Section 3) assumes that the core clock outruns ``host_clk``, which
holds at 138.24 against 120 MHz, each within 200 ppm, by the same ratio as
115.2 against 100 MHz. The grade has abstract constraints of its own
(``constraints/*_138_abstract.sdc``) for its timing views.

7. Timing Views of the Partition
================================

The top reads the partition as its timing views, written at release 1.6
from the 115.2 MHz abstract constraints. They hold arcs, setup and hold
checks against the clock pins, clock tree paths and a minimum period for
each clock (6.978 ns for ``core_clk`` at the slow corner). None of these is
a period of the constraints.
``make view-abstract-138`` wrote the three corners again from the grade's
abstract constraints into ``build/bis_view/abstract_138``. Every Liberty
file, insertion file and the LEF are byte-identical to release 1.6's
(``bis_view_slow.lib`` SHA-256 ``c0b910aa00d7f7f7...`` in both folders), so
the grade's configuration reads the views of ``build/bis_view/abstract``.
The top's minimum-period check against them gives +0.255 ns at the slow
corner (Section 2).

8. Not Run
==========

No layout step ran, and no figure here comes from a layout repaired for
7.233 ns. Sign-off ran only its timing group at the grade, and its design
and lock checks. The grade's bench, coverage, mutant, power and gate-level
runs were not run, because the testbench does not yet take the camera and
host periods (``+cam_period_ns``, ``+host_period_ns``). The fixes of
Section 5 were not tried. ``check-scan-enable``, ``check-clock-tree`` and
``check-reset-slack`` were not run at the grade, and the clock insertion
and skew are release 1.6's. Hold and removal do not follow the periods,
and the study's figures of both, read from its own runs, equal release
1.6's.
