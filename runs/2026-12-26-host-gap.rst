.. ==========================================================================
.. 2026-12-26-host-gap.rst -- host clock gaps and the host release checks
.. ==========================================================================

=====================================
Host Clock Gaps and Release Checks
=====================================

Line 71 of ``host_ctrl`` reads ``if (quiet >= GAP_CYCLES)``. With ``>``
in its place, a ``host_clk`` change after a gap of exactly 8 cycles with no
change counts into the run before it instead of beginning a new run, and
the host ports leave reset too early. Every run of CI passed on that copy,
because the bench gave up its prediction of the release at any gap of
``host_clk`` between 7 and 52 ``core_clk`` periods, and no run made one.
Two checks of the host release had also never failed on a committed bad
input, and the capture runs kept the 115.2 MHz grade's bounds. The RTL and
the reference model are unchanged. The Interface Specification, Section
11, now says how a gap is counted.

1. Changes
==========

* **Gap rule.** A change comes after a gap of N cycles when N + 1 rising
  edges of ``core_clk`` fall between its clock edge and that of the change
  before, and a change after a gap of 8 or more cycles begins a new run
  (Interface Specification, Section 11). The bench predicts the release by
  this count of edges: 8 edges or fewer continue the run, 9 to 48 begin a
  new one, and 49 or more are a stop. A gap of 8, 9, 48 or 49 edges whose
  ``host_clk`` edge shares a time step with a ``core_clk`` edge leaves that
  release unjudged, with an ``INFO`` line.
* **Gap scenario.** The ``resets`` run, one of sign-off's twelve, ends with
  two ``host_clk`` stops. After the 10th edge of each restart the next edge
  is held until 8 and then 9 rising edges of ``core_clk`` lie between the
  two, a quarter period after a falling edge. The bench checks its own
  prediction against the plan: the clock seen running at the restart's
  16th edge, then at its 26th.
* **Ports before the raw release.** From the first ``rst_n`` on,
  ``cfg_ready`` and ``strip_valid`` must be 0 at every ``host_clk`` edge
  while the bench holds the host ports' raw reset asserted. Before, the
  bench judged ``cfg_ready`` only from the predicted raw release on.
* **First strip word.** The first word after a release must also have bits
  31:30 at 0, as header word 0 has. Before, the check failed only when
  words had come between the cut and the release edge.
* **Capture bounds.** The capture runs take every bound of the scoreboard,
  and the bench's own time ratios, from the 40 ns period of ``scan_clk``.
  Before, only the line waits followed it. Every run now prints its bounds.

2. Bad Inputs
=============

Each copy below is a patch in ``tests/mutants``, and ``make mutants-bad``
requires the named run to fail on it with the named error. The lines are
from the runs of ``make mutants-bad`` at commit ``3985cbe``.

================ ================================ ========== ===========================================
Copy             Fault                            Run        First error of the check
================ ================================ ========== ===========================================
host-gap         line 71, ``quiet > GAP_CYCLES``  resets     ``cfg_ready 1 strip_valid 0 before the host
                                                             domain's raw reset is released``, at
                                                             1,338,437.870 ns, then three of ``cfg_ready
                                                             rose 0 host_clk edges after ...``
cfg-ready-late   ``cfg_ready`` one ``host_clk``   workload   ``cfg_ready is 0 on host_clk edge 3 after
                 edge late after its reset                   the host domain's raw reset``, at 429.998 ns
out-fifo-reset   the output FIFO's core half on   crossing   ``the first word after a host domain
                 ``core_rst_n`` alone                        release does not start a row: bits 31:30
                                                             are 11``, at 53,582.846 ns
================ ================================ ========== ===========================================

On host-gap the second restart's run goes on across its gap, so the clock
is seen running at the 16th edge, ten ``host_clk`` edges early. On
out-fifo-reset the words of the row cut by ``host_rst_n`` stay in the FIFO
and come out 23 ns after the release edge. The FIFO reset probe fails
first there, at 53,455.780 ns, and the row checks and an assertion of the
FIFO's pointers fail after the first-word check. A wrong expected error
given to ``make mutant-bad-cfg-ready-late`` makes the target fail with
``no error "..."``.

3. Results
==========

At commit ``3985cbe``:

* ``make bench``: all 19 runs pass. ``make bench-signoff``: all 12 pass.
* ``make seeds SEEDS=4700-4729 SEEDS_JOBS=8``: 615 runs with the named
  cases, 0 failed, in 5 min 30 s. Each of the 38 ``resets`` runs predicts
  the clock running at the 16th and the 26th edge, and no release of any
  run is left unjudged by a gap.
* ``make mutants-bad``: each of the ten copies fails its run with its
  error, in 10 min 27 s.
* ``make ci-function-top`` and ``make ci-function-view``: ``bench``,
  ``coverage`` and ``mutants`` pass at both levels. Sign-off notes "the
  runs took 62 s in all" at the top and 69 s in the partition. The
  mutants' survivors are those of release 1.8: 6, 10, 16 and 100 at the
  top, 110 in the partition.

``.ci/run`` on a clean clone of ``41b5ee0`` (this record's commit), with an
empty HOME: every step passed, in 18 min 42 s.

4. Not Checked
==============

* The camera clocks' detector in ``view_ctrl`` has the same gap rule and
  the same line. No run makes a camera gap of 8 or 9 cycles, so the same
  fault there is not known to be caught.
* No run makes a ``host_clk`` gap of 48 or 49 edges, the bound of a stop.
* The first-word check's test of ``strip_ready`` reads the bench's own
  drive and has not been seen to fail.
* A first word whose bits 31:30 are 0 passes the first-word check whatever
  it is; the row checks judge the rest of its row.
