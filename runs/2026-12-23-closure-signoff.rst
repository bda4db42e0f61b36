.. ==========================================================================
.. 2026-12-23-closure-signoff.rst -- clean sign-off of both levels
.. ==========================================================================

=====================================
Clean Sign-off of Both Levels
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
``0d1e4d4``, with ``build/`` linked to an empty folder. It rebuilt the
partition and the top to GDS, ran the whole sign-off of each level and then
the project's checks. It ended with exit 0 after 50 min 48 s (four threads a
tool), of which the top's DRC deck took 38 min. Both levels give
SIGNOFF PASS and every check passes. ``signoff/pending`` is empty. The
recorded figures are in ``runs/signoff.csv``.

The same command ran three times before, as the following table shows. The
flow and its layouts were the same in all of them, and so were the sign-off
figures; only the project's checks changed.

============ ===================================================================
Commit       Outcome
============ ===================================================================
``a3ac565``  SIGNOFF PASS at both levels; the checks timed the placed views,
             because they chose their views when make started (fixed in
             ``d6a8ed8``, which runs them in a make of their own)
``51d497b``  SIGNOFF PASS at both levels, every check passing, but the flat
             checks counted each partition net's wire capacitance twice in the
             functional mode (Section 6)
``96bced4``  stopped: the first fix read the partitions' parasitics only after
             the constraints, which moved the shift budgets' reference and gave
             -0.049 ns of hold at ``scan_in`` as an artifact
``0d1e4d4``  this run
============ ===================================================================

1. Verdicts
===========

The verdict lines and figures of both whole runs are::

   SIGNOFF PASS bis_view: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_row_cycles=768 synth_cells=11515 die_area_um2=7.6722e+05 core_area_um2=7.4055e+05
            cell_area_um2=2.5157e+05 wire_length_um=6.1855e+05 power_mw=17.341 period_ns=8.68
            setup_slack_ns=2.1099 hold_slack_ns=0.055401

   SIGNOFF PASS odell_bis: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_row_cycles=768 synth_cells=32570 die_area_um2=5.5321e+06 core_area_um2=5.4493e+06
            cell_area_um2=7.3338e+05 wire_length_um=3.25e+06 power_mw=129.67 period_ns=8.68
            setup_slack_ns=1.2581 hold_slack_ns=0.089828

Some check lines of the top's run are::

   PASS  slack        48 of 48 items passed, 72 s
   PASS  constrained  19 of 19 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  ir           2 of 2 items passed, 349 s
   PASS  mutants      2 of 2 items passed, 427 s
   PASS  lvs          12 of 12 items passed, 500 s
   PASS  drc          3 of 3 items passed, 2258 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s

The project's checks end with::

   FLAT TIMING PASS (func and shift, slow and fast corners)
   CLOCK TREE PASS: every clock within its insertion delay and skew
   FLOORPLAN TOP PASS
   RESET SLACK PASS: 45 pin groups, 15537 pins
   X AFTER RESET PASS
   SCAN SHIFT PASS (partition chains of 1,119 and 1,118 flops; top chains of 3,292 flops)
   VIEW ARCS PASS

2. Figures Before and After
===========================

The following table compares the top's last whole run before this work
(commit ``cff3a29``, SIGNOFF OPEN) with this run. The partition's figures
are those of ``d951656`` again, since its layout did not change.

=================================== ================= ================= ===================
Figure                              ``cff3a29``       ``0d1e4d4``       Limit or goal
=================================== ================= ================= ===================
Verdict, ``odell_bis``              OPEN (1 row)      PASS              PASS
Setup slack, func, slow (ns)        +1.444            +1.258            not negative
Hold slack, func, fast (ns)         +0.061            +0.090            not negative
Setup slack, shift, slow (ns)       no arc to         +11.127           not negative
                                    ``scan_out``
Hold slack, shift, fast (ns)        as above          +0.090            not negative
Flat hold, shift, fast (ns)         +0.043            +0.043            not negative
Flat hold, partition chain heads,   +0.046            +0.200            not negative
shift, fast (ns)
Die (um)                            4,134.24 x        4,134.24 x        5,548,000 um2
                                    1,341.90          1,338.12
Die area (um2)                      5,547,756         5,532,109         5,548,000
Placed cells, top                   43,263            41,549            --
Synthesized cells, top              33,490            32,570            --
Static IR drop, top                 0.076%            0.088%            1% (own share)
Power at the workload (mW)          129.8             129.7             --
=================================== ================= ================= ===================

The outline of the top is 3.78 um lower than at RTL freeze. The floorplan
sizes the top band from the synthesized cell area, which fell by 920 cells
once the partition's new timing views reached synthesis. Both die-area
goals hold (``bis_view`` 767,217 um2 of 767,300).

3. Partition Timing Views with Shift Arcs
=========================================

The open row of ``cff3a29`` came from the partition's timing views, which
were written under the functional constraints. ``scan_mode`` then held
``scan_out`` at 0, so the Liberty had no ``scan_clk`` arc and the top's
shift mode could not time the chain ends. The views are now written from
``constraints/bis_view_abstract.sdc``, which defines ``core_clk``,
``cam_clk`` and ``scan_clk`` and leaves ``scan_mode`` and ``scan_en`` free,
one corner a session. The following table counts the arc kinds of the slow
view before and after (from ``scripts/view_arcs.py`` and a count of the
timing groups).

======================================== ======== =======
Arcs of ``bis_view_slow.lib``            Before   After
======================================== ======== =======
Timing groups                            227      472
``scan_clk`` to ``scan_out``             0        2 pins
``scan_in`` setup and hold, ``scan_clk`` 0        2 pins
``scan_en`` setup and hold, ``scan_clk`` 0        1 pin
``scan_clk`` clock tree paths            0        2
Functional arcs missing                  --       0
======================================== ======== =======

``make check-view-arcs`` fails on the old views (six items) and passes on
these. The functional arcs are all present, but their values moved by up to
12 ps (hold of the ``core_clk`` inputs), since with the select of the clock
muxes free the timer takes the worse of both select states. The recovery
arcs of ``rst_n`` now also cover the scan bypass into every reset pin of the
partition (2.3 ns more setup against ``cam_clk``), which is pessimistic in
the functional mode. The top's functional mode holds ``scan_clk`` at 0, as
the interface specification now states, so the views' ``scan_clk`` arcs
stay out of it.

The first top route with these views failed the ``electrical`` check (329
pins over the slew limit at the slow corner, all ``SCE`` pins behind a chain
of ``sg13g2_buf_1`` on ``scan_en``). ``scan_en`` is constant in both modes,
so only the placement stage repaired its tree. The repairs after the clock
tree and at global route now include the constant ports (``40d2d8d``), and
the check passes.

4. Scan Clock Balance and Shift Hold
====================================

Between the two routes of the last record, the shift hold margin between
the levels changed by more than 0.9 ns. The cause is that the top aimed each
partition's ``scan_clk`` pin at the shift arrival of its ``core_clk`` pin,
as if the partition's trees from both pins were alike. They are not: inside
the partition, ``scan_clk`` reaches the ``core_clk`` registers 0.39 ns later
than ``core_clk`` does (mean 2.436 against 2.046 ns at the slow corner,
from ``bis_view_slow_insertion.tcl``, which each view run now writes). The
top's scan clock script now has a stated target: scan_clk must reach the
partition's ``core_clk`` registers at the mean shift arrival of the top's
own ``core_clk`` registers. After global route it gives::

   Clock: u_view0 registers at 4.045 ns in shift (pin 1.609 + insertion 2.436), top registers at 4.010 ns, difference +0.035 ns
   Clock: u_view1 registers at 4.034 ns in shift (pin 1.599 + insertion 2.436), top registers at 4.010 ns, difference +0.024 ns
   Clock: u_view2 registers at 4.023 ns in shift (pin 1.587 + insertion 2.436), top registers at 4.010 ns, difference +0.013 ns
   Clock: u_view3 registers at 3.970 ns in shift (pin 1.534 + insertion 2.436), top registers at 4.010 ns, difference -0.041 ns

The flat shift hold margin on the final views is given by endpoint class in
the following table (``make check-flat-timing``, fast corner, ns).

======================================== ========= ======= ===============
Class                                    Endpoints Worst   Before (``cff3a29``)
======================================== ========= ======= ===============
Inside a partition, SRAM input           1,048     +0.043  +0.043
Inside the top, D pin                    6,488     +0.057  --
Inside the top, SRAM input               612       +0.085  --
Port ``scan_in`` to top, SCD pin         2         +0.099  --
Inside a partition, SCD pin              8,940     +0.101  --
Inside a partition, D pin                8,786     +0.120  --
Inside the top, SCD pin                  6,582     +0.123  --
Port ``host_rst_n`` to top, D pin        1         +0.156  --
Top to partition, D pin                  90        +0.188  +0.152
Port ``scan_in`` to partition, SCD pin   8         +0.200  +0.046
Top to port ``scan_out``                 2         +0.428  --
Partition to top, D pin                  52        +0.619  +0.178
Top to partition, clock gate enable      4         +0.767  --
Partition to port ``scan_out``           8         +0.802  +0.350
Port ``rst_n`` to partition, D pin       4         +0.906  --
Unclassified                             0         --      --
======================================== ========= ======= ===============

Every class between the levels gained margin, and the smallest of them is
now +0.188 ns. The worst shift hold of the whole design, +0.043 ns, is an
SRAM data input inside a partition, whose own sign-off gives +0.055 ns; it
does not depend on the balance between the levels. The "before" column is
from the class table of the snapshot views of ``cff3a29``.

5. Sign-off Against Flat Timing
===============================

Sign-off's shift slack of the top, +11.127 ns setup and +0.090 ns hold, and
the project's flat timing, +11.040 ns on the port bounds ("unclocked") and
+0.043 ns hold, differ for two reasons:

1. Sign-off times the top with the partition's timing views and does not
   see paths inside a partition, where the flat worst hold lies.
2. Sign-off reads the cell Liberty of the flow platform (revision 0.1.3),
   while the flow and the project's checks read the kit's ``libs.ref``
   (revision 0.1.4). At ``u_cfg_rx.u_fifo.u_ptr.g_rd_gray[0].u_sync``
   (shift, fast corner) the same netlist, parasitics and constraints give
   hold +0.109 ns with the platform's Liberty, as sign-off reports, and
   +0.057 ns with the kit's. Flat timing with sign-off's own extracted
   parasitics gave +0.057 ns too, and the top alone with the partition's
   timing views gave +0.057 ns, so neither the parasitics nor the views
   account for the difference.

The flow repairs against the kit's Liberty, the more pessimistic of the two
at this endpoint, and was not moved to the platform's copy.

6. Parasitics Counted Twice in the Flat Checks
==============================================

The flat checks read the parasitics before the constraints, for the mean
clock arrival that the port budgets count from, and again after them, so
that the port loads count. In the functional mode the second read with
``-path`` added each partition net's wire capacitance again: the net
``u_view0/_05658_`` carried 0.0568 pF against the 0.0284 pF of its SPEF.
The top's own nets and the shift mode were not affected. The checks now read
the constraints, the parasitics once, and the constraints again
(``0d1e4d4``). The following table gives the figures that moved, from the
runs at ``51d497b`` and ``0d1e4d4`` on the same layout.

=========================================== ================= =================
Figure (functional mode unless named)       ``51d497b``       ``0d1e4d4``
=========================================== ================= =================
Flat setup, slow (ns)                       +0.938            +1.039
Flat hold, fast (ns)                        +0.061            +0.043
``core_clk`` insertion / skew, slow (ns)    3.582 / 0.464     3.247 / 0.129
Camera clock insertion / skew, slow (ns)    1.559 / 0.059     1.397 / 0.029
Worst reset recovery, slow (ns)             +2.619            +2.619
Worst reset removal, fast (ns)              +0.114            +0.171
Reset pin groups                            48                45
Flat setup / hold, shift (ns)               +15.797 / +0.043  +15.797 / +0.043
=========================================== ================= =================

The flat setup of +1.039 ns now equals what the hand-off read-back gives
from the stand-alone SDC. The flat hold of +0.043 ns is 18 ps below the
figure of the faulty checks, so that figure was optimistic.

7. Other Runs
=============

The kit's antenna deck, made stricter as the layout notes of sign-off
describe (a diode counts only on the net it joins), ran on the top's GDS of
the trial run, whose layout equals this run's. It found 0 violations in
13 min 29 s. It is not part of ``make signoff``. Metal density of the top's
GDS was not checked (the DRC check notes "density was not checked").

``make check-view-arcs`` is part of ``make checks`` and passes in this run.

8. What Is Open
===============

Nothing is pending. The following weaknesses are known and listed:

- Two bench runs are listed misses that fail on the RTL's own assertions
  (``stopreset`` and ``capturereset``, Odell-BIS Specification, Section
  10.2). Neither is among the runs that sign-off reads.
- Four top mutants survive (26 of 30), each with its reason in the
  specification's test section.
- ``scan_en`` is untimed, since it is constant in both modes.
- ``row_sched`` moves the awaited row to the encoder's next row whenever
  every live view skips, where the interface specification (Section 8)
  moves it only forward; no bench run reaches the case in which they
  differ. The RTL is unchanged in this release.
- The functional bench runs keep ``scan_clk`` running, which the interface
  specification now rules out while ``scan_mode`` is 0.
