.. ==========================================================================
.. 2026-12-23-bench-signoff.rst -- testbench, mutants and coverage at both levels
.. ==========================================================================

======================================
Testbench, Mutants and Coverage
======================================

The self-checking testbench of ``odell_bis`` was run through the function
checks of sign-off at both levels, with the bench, mutants and coverage
groups. The RTL was that of commit ``992482a`` with the uncommitted timing
changes of the view and the top that stood in the tree at the time, so the
figures below hold for that state and are to be taken again once those
changes are committed.

1. Runs
=======

The bench has eleven runs. Each one compares every pixel and header word of
every row with the reference model, and the table gives the wall time of
each run on its own.

============= =========== ================= =======================================================
Run           Time (s)    Rows exact        What it adds
============= =========== ================= =======================================================
model         0.0         --                Self-check of the reference model
workload      1.3         34                Sustained rows, the throughput figure of 768 cycles
restart       2.0         56                16 camera stops and 4 host clock stops in 49,942 cycles
waitstop      1.2         25                Stops while a row waits for the camera and while it streams
offsets       1.7         40 of 43          Grid offsets at their bounds, lines landing while a view streams
steep         0.5         12                Slopes up to 3.5 and turning back, longest row gap 796 cycles
resets        1.2         26                Random start state, every reset at its minimum length
crossing      1.7         44                15 host resets across packets, row words and whole rows
config        2.2         56                Every register, a view written while disabled
seam          1.7         42                Capture range, shallow ramps and a narrowed window
backpressure  1.0         17                ``strip_ready`` low, 7 rows dropped and counted
============= =========== ================= =======================================================

The three rows of the offsets run that were not compared used a line whose
tag was taken while its ``GRID_OFFSET`` changed, and so has two possible
values.

2. Mutants and Coverage
=======================

The figures of the mutants and coverage checks are given in the following
table. Each bar was met.

============ ================= ================= =============== ===============
Level        All mutants       Control mutants   Lines           Branches
============ ================= ================= =============== ===============
odell_bis    26 of 30          20 of 20          99.1%           98.6%
bis_view     29 of 30          20 of 20          99.7%           99.2%
============ ================= ================= =============== ===============

The surviving mutants are listed in the following table with the reason
that no test reaches them.

========== =================================================== ==================================================
Level      Mutant                                              Reason
========== =================================================== ==================================================
odell_bis  First stage of a pointer synchronizer of a camera   The read clock runs for at least four cycles of
           FIFO never reset                                    every reset, while the write pointer is zero
odell_bis  Tick of the encoder copy of view 0 stuck at 1       The copy of the position changes only with its
                                                               tick, so the view takes the same value each cycle
odell_bis  A bit of the spare word of ``cfg_rx`` stuck at 0    The spare word is used only when the FIFO is
                                                               full, and the core side drains it faster than
                                                               ``host_clk`` fills it
odell_bis  ``host_down`` released three cycles early           Which row is the first after a host reset is
                                                               not defined to the cycle
bis_view   Scan clock of the camera clock root stuck at 0      Scan mode is not simulated by the bench
========== =================================================== ==================================================

The uncovered lines are the default arms of state machines whose other
codes no input reaches, the spare word of ``cfg_rx``, a seam reservation
that takes both new words of a bank in one cycle, and a host reset that
falls in the single cycle in which ``row_out`` starts a row.

3. What the Runs Decided
========================

The resets run stopped at the first camera clock edge on
``a_release_two_edges`` of a reset synchronizer, from a random start state
before any reset had acted. A run that starts from a random state now
switches assertions off at time zero and on again once the views are live,
within 1,000 ns of the last camera's first edge after ``rst_n``. With the
assertions on at the release of ``rst_n`` the run still stops at 403 ns,
and with a one-stage synchronizer in place of the two-stage one it stops
at 55,192 ns on the same assertion, so the check stays in force. The gate
simulation of the partition had failed in 16 of its 20 items for the same
reason, and now passes in all 22.

Every mutant that survived the first pass and could be reached was
answered with a test. Encoder positions now carry junk outside their
stable window, which caught a capture on every cycle but the strobe's. Seam
overlaps with shallow ramps give sums one shift apart that differ by about
61, which caught a stuck bit of the least sum. Warp coefficients are drawn
for each run instead of round values, which caught the low bits of ``K1``
times ``CENTRE`` left out. The offsets run caught an angular weight taken on
every cycle instead of at the row's start. A packet after ``rst_n`` with its
two words apart caught a decoder that rewrote the last packet from before
the reset.

The scoreboard paired a line with the next line of known tag instead of its
neighbour, and expected a view to be present when it no longer held the
bracketing lines among its three. Both were found by the offsets run and
mended. The throughput figure rounded twice and read 769 for a mean of
768.04 cycles a row, and it now rounds once.
