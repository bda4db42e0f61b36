.. ==========================================================================
.. 2026-12-23-restart-sim.rst -- clock stop and restart simulation
.. ==========================================================================

=====================================
Clock Stop and Restart Simulation
=====================================

The requirements (Clock stop and restart) ask for one simulation of fewer
than 50,000 core cycles with four random-phase stops and restarts of each
camera clock and of the host clock, in which the other views' rows are
bit-exact to the reference model and the restarted view is exact within two
rows. The testbench's ``restart`` run does this. It was run alone on
2026-12-23, on the working tree at commit ``8d5f2b2`` with the bench changes
of this record, with the following command::

    make restart-sim BENCH_DIR=build/bench_dev

The run prints its record on lines that begin with ``RECORD``
(``build/bench_dev/restart-sim.log``). It fails when it reaches 50,000
cycles, when a clock stops other than four times, or when a restarted view
is not exact by the third row received from the first row that its fresh
lines bracket. The target fails on a failed run and on a log that lacks any
part of the record. The run took 2.2 s.

1. Results
==========

The figures of the run are given in the following table.

+------------------------------------+----------------------+------------------------------------------+
| Condition                          | Bound                | Figure                                   |
+====================================+======================+==========================================+
| Four random-phase stops and        | 4 of each clock,     | 4 of each clock, 20 in all; 49,942       |
| restarts of each camera clock and  | fewer than 50,000    | cycles of 8.680 ns (seed 3)              |
| of ``host_clk``, in one simulation | core cycles          |                                          |
+------------------------------------+----------------------+------------------------------------------+
| The other views' rows bit-exact to | every row            | 56 rows received (53 whole, 3 cut off by |
| the reference model                |                      | a host clock stop), 56 compared, 56      |
|                                    |                      | bit-exact                                |
+------------------------------------+----------------------+------------------------------------------+
| The restarted view exact           | within two rows      | 16 of 16 restarts exact at the first row |
|                                    |                      | received that the fresh lines bracket (0 |
|                                    |                      | rows late)                               |
+------------------------------------+----------------------+------------------------------------------+

The run is laid out to end 500 ns before the 50,000th core cycle, so its
length is set by the run and the bound is a check against a longer layout.
Every row is compared with the model, a cut row in the words that arrived.
View 0 was present and bit-exact in 42 rows and missing in 14, view 1 in 45
and 11, view 2 in 48 and 8, and view 3 in 42 and 14. The presence check
holds each view absent once its camera has stopped, and present from the
second row after it holds exactly tagged lines of its own.

2. Stops and Restarts
=====================

Each stop and restart is given in the following table. The phase is the
fraction of a ``core_clk`` period since its last rising edge, taken at the
clock's last edge before the stop and at its first edge after it. "Back at"
is the first row in which the restarted view was present and bit-exact, or
for ``host_clk`` the first whole row received after the restart. Rows 21, 22
and 32 were dropped while ``host_clk`` was stopped, so two views came back at
the first row received after the first row that their fresh lines bracket.

============  ==============  =====  ============  =====  ============  ==================================  =======================
Clock         Last edge (ns)  Phase  Restart (ns)  Phase  Stopped (ns)  Stopped after                       Back at
============  ==============  =====  ============  =====  ============  ==================================  =======================
``cam1_clk``  53,161.6        0.11   57,259.2      0.19   4,097.6       pixel 356                           row 262138
``cam0_clk``  67,455.1        0.82   76,680.2      0.63   9,225.2       pixel 238                           row 262141
``host_clk``  85,759.7        0.65   87,723.7      0.91   1,963.9       between packet words, row word 435  row 262139, whole
``cam3_clk``  101,660.1       0.49   106,602.5     0.90   4,942.4       pixel 447                           row 1
``cam2_clk``  115,577.6       0.89   118,173.5     0.96   2,596.0       pixel 485                           row 3
``cam3_clk``  135,311.6       0.40   140,789.2     0.45   5,477.5       pixel 311                           row 6
``cam0_clk``  148,667.8       0.13   153,617.7     0.39   4,949.9       pixel 133                           row 8
``cam1_clk``  164,544.0       0.19   171,235.1     0.04   6,691.0       pixel 410                           row 11
``host_clk``  183,103.7       0.39   184,327.2     0.36   1,223.5       between packet words, row word 98   row 11, whole
``cam2_clk``  198,207.5       0.46   199,727.0     0.53   1,519.5       pixel 111                           row 15
``cam1_clk``  215,997.8       0.04   222,081.3     0.91   6,083.5       pixel 146                           row 18
``cam3_clk``  229,195.0       0.45   236,862.3     0.79   7,667.4       pixel 498                           row 23 (21, 22 dropped)
``cam2_clk``  246,716.2       0.03   250,717.5     0.00   4,001.3       pixel 167                           row 23
``host_clk``  262,337.2       0.68   265,906.5     0.89   3,569.2       between packet words, row word 0    row 23, whole
``cam0_clk``  279,612.3       0.89   291,591.5     0.99   11,979.2      pixel 231                           row 29
``cam3_clk``  294,918.5       0.29   306,003.4     0.35   11,084.9      pixel 461                           row 31
``cam1_clk``  310,461.1       0.91   314,899.3     0.22   4,438.2       pixel 510                           row 33 (32 dropped)
``host_clk``  328,406.5       0.35   331,017.7     0.18   2,611.3       between packet words, row word 33   row 33, whole
``cam2_clk``  345,333.8       0.50   349,825.1     0.93   4,491.3       pixel 274                           row 37
``cam0_clk``  358,996.0       0.49   361,739.5     0.56   2,743.5       pixel 346                           row 40
============  ==============  =====  ============  =====  ============  ==================================  =======================

Camera clocks stop low after a falling edge, at any pixel of a line.
``host_clk`` stops between the two words of a packet, which is sent again
from its first word after the restart.

3. Checks Seen to Fail
======================

Each new check was seen to fail once on the changed input in the following
table. The bench changes were made in copies outside the repository.

+------------------------------------+----------------------------------------------------------------+
| Input changed for the trial        | Result                                                         |
+====================================+================================================================+
| Cycle check set to fail at 49,900  | restart run fails: ``restart run took 49942 core cycles``      |
| cycles                             |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Three rounds of stops in place of  | restart run fails: ``camera 0 stopped 3 times`` (and each      |
| four                               | clock), ``12 camera restarts reported, expected 16``           |
+------------------------------------+----------------------------------------------------------------+
| Rejoin bound set to 0 rows         | resets run fails 7 times: ``view 0 restarted at 1092033.7 ns:  |
|                                    | exact from row 137, 1 rows late``                              |
+------------------------------------+----------------------------------------------------------------+
| ``make restart-sim                 | the run passes, the target fails: ``record incomplete (0       |
| BENCH_ARGS_restart="+test=workload | stops, 0 rejoins, 0 host restarts, 0 views)``                  |
| +seed=1"``                         |                                                                |
+------------------------------------+----------------------------------------------------------------+

4. Gate-Level Simulation in Sign-off
====================================

The sign-off configurations have no bench or gate-level section of their
own. The runs come from the bench entry of the design description of each
level, and both levels list this run as ``+test=restart +seed=3``. The
gate-level check of sign-off runs every such run on the synthesized and the
final netlist, from three random start states and from all ones, so it runs
this run too. The whole sign-off of the top in "Top Level, Whole Sign-off
Open" ran the bench as it was before these changes, and passed this run on
both netlists from all four starts. It has not been run with the changed
bench. The bench check of sign-off alone (``signoff run
signoff/odell_bis.toml --only bench``) passed with the changed bench, 20 of
20 items in 24 s.

5. Not Checked Here
===================

The detection of a stopped clock within 64 core cycles is not measured by
this run. The ``resets`` run stops each clock for 64 core cycles from edge
to edge and so shows that such a stop is detected, but not the time from
the clock's last edge (Odell-BIS Specification, Section 10.2). Recovery and
removal slack on every asynchronous reset pin come from static timing, not
from simulation. Their last figures, +2.890 ns and +0.213 ns over 15,533
reset pins, are those of the second run in "Project Checks, First Runs", on
views of commit ``b054edf`` with uncommitted changes, and they were not
taken again for this record.
