.. ==========================================================================
.. 2026-12-23-project-checks.rst -- first runs of the project's own checks
.. ==========================================================================

=====================================
Project Checks, First Runs
=====================================

The six checks of ``scripts/`` were run twice on the routed views of both
levels (``build/*/final``). The first run took the views of commit
``992482a`` with the flow's uncommitted stage scripts, in which the top was
routed before the partition's last route. The second took the views that
the flow wrote next, at commit ``b054edf`` with uncommitted changes to the
top's RTL and stage scripts. Both netlists link in both runs,
and every driven net of the SPEF files is annotated. Flat timing was also
run on the placed views with placement estimates. Each check was seen to
fail on its faulty input in ``tests/cases``.

1. Results
==========

The results of both runs are given in the following table. Slack is setup
at the slow corner and hold at the fast one unless a corner is named.

===================== ============================== ==============================
Check                 First run                      Second run
===================== ============================== ==============================
Flat timing, func     pass: setup +0.632 ns, hold    pass: setup +0.938 ns, hold
                      +0.078 ns (``core_clk``)       +0.061 ns (``core_clk``)
Flat timing, shift    FAIL: hold -0.907 ns slow,     pass: setup +12.706 ns, hold
                      -0.432 ns fast                 +0.043 ns
Clock trees           pass: ``core_clk`` 3.915 ns,   pass: ``core_clk`` 3.686 ns,
                      skew 0.392 ns                  skew 0.351 ns; cameras 1.565 ns,
                                                     0.059 ns; ``host_clk`` 1.281 ns,
                                                     0.020 ns
Top floorplan         pass: utilization 55.9%,       pass: utilization 55.7%,
                      channels 39.84 um              channels 39.84 um
Reset pins            pass: recovery +2.041 ns,      pass: 15,533 pins in 37 groups,
                      removal +0.217 ns              recovery +2.890 ns, removal
                                                     +0.213 ns, release 4.937 ns of
                                                     8.680 ns at most
X after reset         pass                           pass: 74,732 samples over 20,000
                                                     core cycles, 7,566 row words
Scan shift            pass                           pass: partition chains of 1,119
                                                     and 1,118 flops, top chains of
                                                     3,290 flops, 10 chains in all
===================== ============================== ==============================

The floorplan check of the second run first failed while the partition's
abstract was being rewritten (a 763.56 um abstract against a 767.34 um
layout) and passed once the new abstract was in place. The check now also
holds the top's other macros clear of the partitions at their present size.

2. Hold in Shift Mode
=====================

In the first run, flat timing in shift mode missed hold. The worst path
leaves the last flop of a partition chain for ``scan_out[7]``::

   2.591 ^ u_view3/enc_held[23]$_DFFE_PN0P_/CLK
   3.467 v scan_out[7] (out)
   4.324 ^ u_cfg_rx.u_fifo.store[1][5]$_DFFE_PP_/CLK   (reference of the output budget)
  -0.907   slack (VIOLATED)

In shift, ``scan_clk`` reaches the partitions' registers through their
``scan_clk`` pins after about 2.6 ns, and the top's registers through the
top's scan tree and the ``host_clk`` and ``core_clk`` muxes after about
4.3 ns. The port budgets count from the mean arrival, which the top's
registers set, so the partition chain ends at ``scan_out[5]`` to
``scan_out[7]`` and the partition chain heads behind ``scan_in`` miss hold
by up to 0.9 ns. The failing endpoints fall into the classes in the
following table.

================================ ========= =========
Endpoints                        Slow      Fast
================================ ========= =========
Top to partition, ``D`` pin      102       148
Partition to top, ``D`` pin      9         32
Inside a partition, ``D`` pin    2         3
Top to partition chain head      3         4
Partition chain end to port      2         3
================================ ========= =========

The ``D`` pins are not selected while ``scan_en`` is 1, but the kit's hold
checks on ``D`` carry no condition on ``SCE``, so they are timed. The chain
heads and ends are true shift paths. The views of the second run meet hold
in shift with +0.197 ns at the slow corner and +0.043 ns at the fast one.
What changed in the flow between the two routes was not traced here, and
the margin at the fast corner is small.

3. Placement Estimates
======================

On the placed views with ideal clocks, flat timing in func mode gave setup
+0.119 ns and hold -0.694 ns on ``core_clk`` at the slow corner, the hold
misses being the SRAM inputs before the clock tree. The first estimate
found that the flow named some nets like instances (``reset_tree_99``,
``scan_lockup_0_402``), which makes a SPEF reader drop those nets' inner
nodes. ``scripts/estimate_parasitics.tcl`` now renames such nets and writes
its netlist from the same database. The routed SPEF files read clean.

4. Not Checked
==============

The typical corner, crosstalk and the scan capture cycle were not run. The
clock tree check takes late arrivals with the 5% derate and keeps SRAM clock
pins out of the skew. Release at the reset pins is checked for paths that a
register launches. Paths from the ``rst_n`` and ``host_rst_n`` ports are
bounded by the constraints and have no release figure.
