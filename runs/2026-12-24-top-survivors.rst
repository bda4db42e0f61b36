.. ==========================================================================
.. 2026-12-24-top-survivors.rst -- surviving mutants of the top
.. ==========================================================================

=====================================
Surviving Mutants of the Top
=====================================

Release 1.5's sign-off left six mutants of the top's draw alive: 6, 7, 16,
24 and 33 of the 30 drawn, and 100 of the 20 control mutants. The draw
follows the RTL text, which has not changed, so the same mutants are drawn
here. Mutant 7 is now caught by the seam run. Mutants 6, 16, 24 and 100 are
proved to change nothing the top can show under legal inputs, so no test
can catch them. Mutant 33 changes only when rows resume after a host domain
reset, which the Odell-BIS Interface Specification leaves open, and stays a
survivor.

The sign-off figures come from ``signoff run ... --only
lock,design,bench,coverage,mutants -j 2`` at commit ``2460884`` of this
branch, with the output folders ``build/signoff/top.fn2`` and
``build/signoff/view.fn2``.

1. Results
==========

The sign-off results are given in the following table, against the
release 1.5 run.

=========================== =============== ===============
Figure                      Release 1.5     ``2460884``
=========================== =============== ===============
Top, drawn mutants caught   25 of 30        26 of 30
Top, control caught         19 of 20        19 of 20
Top lines, branches         98.93%, 93.44%  98.93%, 93.44%
Partition, drawn caught     30 of 30        30 of 30
Partition, control caught   20 of 20        20 of 20
Partition lines, branches   99.31%, 91.42%  99.31%, 91.42%
Seam run, simulated time    326 us          366 us
=========================== =============== ===============

The twelve runs took 55 s together in both sign-off runs, which shared the
machine with each other.

2. Mutant 7
===========

Mutant 7 holds bit 2 of ``u_seam2.zero_sad`` at 0, and that sum is read only
by the margin compare. The seam run now ends with a step of its own. Seam 2
gets a texture that every line repeats, and the bench computes the sums of
Section 7.5 from the scene, because after ``rst_n`` the coefficients and
offsets are 0 and each view sends its camera pixels unchanged. It picks a
texture whose zero-shift sum has bit 2 set, with a single least sum at
another shift, applies ``rst_n`` and sets ``SEAM_MARGIN`` one below the lead
of that shift. The default loop gain of 2 then moves view 3 by four quarter
pixels, which the bench checks. On the mutant the residual is lost:

.. code-block:: text

   ERROR 366094.068 ns: row 43: offset of view 3 is 0, previous 0, residual 1, sums 11951 11346 13204 0
   ERROR 366407.839 ns: seam 2: view 3 never took residual 1 with margin 13203
   BENCH FAIL seam: 2 errors

``make mutants-bad`` applies ``tests/mutants/7.patch``, which reaches
``u_seam2`` alone through a parameter, builds the bench on that copy and
requires the seam run to pass on the design and fail on the copy.

3. Mutants Proved Unobservable
==============================

Each proof runs on the copy made by the mutant's patch, with the legal
inputs written as assumptions in the check, and each is seen to fail once
those are dropped. ``make formal-mutants`` runs them, and ``make formal``
takes them in. The proofs are listed in the following table.

======== ====================== ================================================ ==========================
Mutant   Proof                  Legal inputs assumed                             Bad input, counterexample
======== ====================== ================================================ ==========================
16, 100  ``formal/spare.sby``   core clock outruns ``host_clk`` (Section 2)      ``host_clk`` faster
24       ``formal/flush.sby``   view resets from the top's ``view_ctrl``         free partition resets
6        ``formal/pointer.sby`` ``view_ctrl`` resets, core clock outruns the     free partition resets
                                camera clock (Section 2)
======== ====================== ================================================ ==========================

The spare word of ``cfg_rx`` loads only when the configuration FIFO refuses
a word. With the core clock faster than ``host_clk``, a rising core edge
lies between any two host edges, the FIFO never fills, and the copy's
``spare_valid`` never rises, even with metastable synchronizer stages. A cover streams 12 words back to back after a reset. In simulation
of the resets, crossing and restart runs, the host half left reset 10.8 to
19.7 ns after the raw host reset, the core half 8.9 to 17.4 ns after it, and
``host_down`` fell 34.7 to 51.8 ns after it, over 35 releases. The FIFO
never held more than 4 words. No window exists in which the host half takes
words while the core half is held.

Mutant 24 keeps the partial line through a flush. The sequencer part proves
that with ``view_ctrl`` every flush ends only after a datapath reset, which
clears the line. The copies part takes that as given and holds the design's
and the mutant's partial-line group equal outside a flush.

Mutant 6 leaves the first stage of bit 4 of the write pointer's synchronizer
unreset. ``view_ctrl`` holds the write half in reset whenever the read half
is, and runs the gated core clock while both are held, so the stage is 0 at
every release. The proof compares both pointer pairs' flags and addresses.

4. Mutant 33
============

Mutant 33 lets ``host_down`` fall one cycle after the link is seen up
instead of four. Rows decided in those three cycles go out instead of being
dropped. Section 11 of the Interface Specification releases the host domain
"once ``host_rst_n`` is 1 and the host clock runs" and gives no latency,
and the bench accepts either outcome after a host reset, so no check of the
specification can tell the two apart. ``tests/mutants/33.patch`` makes it.

5. Not Covered
==============

The following were not run or not proved.

* The proofs take ``scan_mode`` at 0. In capture, where every reset follows
  ``rst_n`` directly, a probe of mutant 6 after a mid-capture ``rst_n``
  showed the read half popping 32 stale words ahead of the writer, and the
  real line read whole behind them, because both clocks are ``scan_clk``.
  An extra capture step that held camera 3's line start into that window
  passed on the mutant, and was not kept.
* The spare word proof models the two reset synchronizers and bit
  synchronizers of ``cfg_rx`` alone, not the host stop detector.
* The top's sign-off falls short of 29 of 30 drawn and 20 of 20 control,
  because four of the six survivors change no output.
