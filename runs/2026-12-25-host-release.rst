.. ==========================================================================
.. 2026-12-25-host-release.rst -- host domain release latency and mutant 33
.. ==========================================================================

=====================================
Host Domain Release
=====================================

Mutant 33 of the top's sign-off draw lets ``host_down`` fall one cycle after
the link is seen up instead of four, so rows decided in those three cycles
go out instead of being dropped. The Odell-BIS Interface Specification gave
no latency for the release, and the bench accepted either outcome, so the
mutant survived (run record "Surviving Mutants of the Top", Section 4).

The specification now gives the release edge of ``core_clk`` for a rise of
``host_rst_n``, a host clock restart and ``rst_n``, the rule for rows decided
around it, and the first ``cfg_ready`` and ``strip_valid`` after it
(Interface Specification, Section 11.1). The RTL and the reference model
are unchanged.

1. Checks
=========

The bench predicts each release from its own edges. It counts the
``core_clk`` edges after a rise of ``host_rst_n`` and after the
``host_clk`` edge of the 16th toggle change of a run, and the ``host_clk``
edges after the host ports' reset rises. At every release of every run but
the two capture runs it checks the following.

* ``cfg_ready`` is 0 before the third ``host_clk`` edge after the host
  ports' reset rises, and 1 after it. A word is offered for the edge after,
  and is taken there. Where no packet of the run waits, a packet to target
  6 is queued, and the random draw of the idle ``cfg_data`` is still made,
  so the run's stimulus after it is unchanged.
* ``strip_ready`` is held at 1 from the release edge to the first strip
  word, which must start a row.

The exact row rule is checked where the bench knows the cycle of a row's
decision. At the end of ``waitstop`` the cameras are placed against the
strobes so that one camera completes its lines last, and that camera stops
twice while a row waits for it. The row is then decided on the 52nd
``core_clk`` edge after the camera's last edge, and ``host_rst_n`` rises so
that the release edge is that edge (the row must be the first sent) or the
edge after it (the next row must be the first sent). Each time the bench's
predicted release edge must equal the planned one.

2. Results
==========

The runs below were made at commit ``4c565dd``, and ``make bench``, ``make
bench-signoff``, ``make mutants-bad`` and ``make seeds`` were repeated at
``a0a2a1c`` with the same figures. The host releases checked
in each run of ``make bench`` and ``make bench-signoff`` are given in the
following table, counted from the ``INFO`` lines of the logs.

======================== ======== ============= ==============
Run                      Releases Packets added Exact row rule
======================== ======== ============= ==============
workload                 1        0             --
restart                  5        0             --
waitstop                 3        2             2
offsets                  1        0             --
resets                   14       0             --
crossing                 16       15            --
config                   1        0             --
seam                     2        1             --
backpressure             1        0             --
capture, capturereset    0        0             --
rowwrap                  1        0             --
drift                    1        0             --
stopreset                2        0             --
resetupper               3        2             --
strobereset              2        0             --
waitstop-resetupper      6        4             2
backpressure-stopreset   3        0             --
drift-strobereset        3        0             --
======================== ======== ============= ==============

``make bench`` and ``make bench-signoff`` pass every run. ``make seeds
SEEDS=4200-4219 SEEDS_JOBS=4`` gives 364 runs, 0 failed, with the named
cases. Before the cameras were placed against the strobes, seven of the
twenty ``waitstop`` seeds found no moment where one camera alone held a
row, and failed. ``make waitstop-resetupper-bad`` and ``make
drift-strobereset-bad`` still fail only by the added scenario, and ``make
restart-sim`` passes.

``make mutant-bad-33`` passes ``waitstop-resetupper`` on the design and
fails it on the mutant's copy, where the row decided one edge before the
release goes out:

.. code-block:: text

   ERROR 307093.146 ns: row 16: expected row 17, the row before was decided one edge ahead of the host domain's release
   BENCH FAIL waitstop: 1 errors
   mutant-bad-33: waitstop-resetupper fails on mutant 33

A copy of the RTL with ``cfg_ready`` held one ``host_clk`` edge later after
its reset, built by hand, fails ``workload`` at its first release:

.. code-block:: text

   ERROR 429.998 ns: cfg_ready is 0 on host_clk edge 3 after the host domain's raw reset
   BENCH FAIL workload: 1 errors

3. Time
=======

Each run was started alone, one after another, with the binaries before
and after the change, on a machine that others shared. Only ``waitstop``
simulates longer, and the wall times of the other runs differ by the load
of the machine alone. The runs whose time changed are given in the
following table.

======================== =================== ===================
Run                      Simulated, before   Simulated, after
======================== =================== ===================
waitstop                 222 us, 2.9 s       319 us, 3.4 s
waitstop-resetupper      391 us, 4.2 s       487 us, 5.3 s
======================== =================== ===================

4. Not Checked
==============

* The first row after a release is checked exactly only in ``waitstop``.
  At the other releases the bench does not know the cycle in which a row is
  decided, which rests on the partition's decision time, so it checks only
  the dropped count's bound after a host reset, as before.
* A ``host_clk`` edge or a camera edge in the same time step as a
  ``core_clk`` edge leaves the synchronizer's outcome open. The bench then
  skips the ``cfg_ready`` checks of that release, or plays the ``waitstop``
  step again. No run of this record met such a step.
* A gap of ``host_clk`` between 7 and 52 ``core_clk`` cycles is not
  predicted, and no run makes one.
* The capture runs are not judged, because every reset synchronizer there
  passes ``rst_n``.
* The strip word check was not seen to fail on a bad copy.
* The checks were written before the bench took the camera and host
  periods. Once both changes were in one tree (commit ``e391aa5``), ``make
  bench-signoff GRADE=138`` passed all twelve runs, and ``make mutant-bad-33
  GRADE=138`` failed ``waitstop-resetupper`` on the mutant's copy at the
  grade (``ERROR 255867.554 ns: row 16: expected row 17``).
