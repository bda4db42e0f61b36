.. ==========================================================================
.. 2026-12-23-spare-islands.rst -- spare-cell islands at both levels
.. ==========================================================================

==================
Spare-Cell Islands
==================

The spare stage ``3_4_spares`` (``flow/common/spares.tcl``) was added
between detailed placement and the clock tree at both levels, and both
levels were built through it to routing at commit ``97bd89d``. The settings
changed the flow's configuration, so each level was rebuilt from synthesis.
The partition's figures are compared with the same commit's build before the
change, at ``5981926``. The top is compared with a control build of the same
inputs whose clock tree stage reads ``3_3_place.odb``, since the new partition
views changed the top's synthesis and placement.

1. Runs
=======

The runs are given in the following table.

====================================================================== =========== ==========================================
Command                                                                Time        Verdict
====================================================================== =========== ==========================================
``make view-route``, from synthesis                                    55 s        routed, 0 antenna violations
``make check-floorplan``                                               seconds     17 passed, 0 failed
``signoff run signoff/bis_view.toml --only slack,electrical``          45 s        ``slack`` and ``electrical`` pass
``signoff run signoff/bis_view.toml --only equiv,rtl,structure,``      2 min 21 s  all seven pass
``constrained,clocks,placement,gatesim``
``make view-picture``                                                  seconds     448 spare cells marked
``make top-route``, from synthesis                                     3 min 45 s  routed, 0 antenna violations; shift hold
                                                                                   fails (Section 3)
``make top-picture``                                                   seconds     1,372 spare cells marked
``make spares``                                                        9 s         ``SPARES PASS`` at both levels
``make spares-bad``                                                    seconds     refused: ``FAIL bis_view count: 31
                                                                                   islands against 32``
====================================================================== =========== ==========================================

The spare stage's own log gives the grid and how far the legalizer moved
each spare from its island's site, as follows.

.. code-block:: text

   bis_view   Spares: 32 islands on a grid of 7 x 6 cells of 140.6 x 125.4 um, 2 moved onto free rows
   bis_view   Spares: 448 cells, the farthest 42.7 um from its island's site (spare_r2c1_flop_0)
   odell_bis  Spares: 98 islands on a grid of 30 x 10 cells of 137.3 x 132.7 um, 32 moved onto free rows
   odell_bis  Spares: 1372 cells, the farthest 44.8 um from its island's site (spare_r6c8_flop_0)

The script was also run by hand on faulty partition layouts made under
``build/checks/bad``: a missing DEF, a component line with a stray word
(``unparsed component``), a DEF with every island removed (``no spare
islands``) and a gate joined to a tie net (``tie: spare_r2c2_low reaches a
cell outside island r2c2``). It failed on each.

2. Islands
==========

``make spares`` measured the routed layouts (``build/*/final``) as the
following table gives. Cell area counts every standard cell but fill.

=============================== ================================ ================================
Figure                          ``bis_view``                     ``odell_bis``
=============================== ================================ ================================
Islands (target)                32 (32)                          98 (98)
Spare cells                     448                              1,372
Count by kind                   64 ``inv``, ``nand2``, ``nor2``; 196 ``inv``, ``nand2``, ``nor2``;
                                32 of every other kind           98 of every other kind
Spare area                      5,806.1 um2 of 257,648.4 um2     17,781.1 um2 of 761,833.9 um2
Share (target 1% to 3%)         2.25%                            2.33%
Largest distance (target 150)   131.8 um, ``_16674_`` to         136.1 um, ``_28683_`` to
                                ``r3c5``                         ``r7c12``
Spares in the routed netlist    448 of 448                       1,372 of 1,372
=============================== ================================ ================================

Every spare input of both levels is on its own island's tie net, driven by
the island's tie cell alone, and every spare output is open, so no repair,
clock tree or fill stage buffered, removed or resized a spare. The flow's
repair warns at each stage that the 32 (98) tie-low nets hold too many pins
and leaves them, as they are ``dont_touch``, and sign-off's electrical check
passes the partition with them.

3. Timing Before and After
==========================

The partition's worst slack at the flow's final stage (extracted, slow
corner for setup and fast for hold) and at sign-off is given in the
following table.

================================= ============== ============== ==========
Figure                            Before         With islands   Change
================================= ============== ============== ==========
Flow, ``core_clk`` setup          +1.773 ns      +1.698 ns      -75 ps
Flow, ``core_clk`` hold           +0.043 ns      +0.046 ns      +3 ps
Flow, ``cam_clk`` setup           +5.697 ns      +5.698 ns      +1 ps
Flow, ``cam_clk`` hold            +0.135 ns      +0.135 ns      0 ps
Sign-off ``slack``, setup         +2.110 ns      +2.047 ns      -63 ps
Sign-off ``slack``, hold          +0.055 ns      +0.058 ns      +2 ps
================================= ============== ============== ==========

Placement is identical in both builds. The setup loss appears with the clock
tree (+1.972 against +1.906 ns after the tree's repair), where the tree
buffers and repair cells are legalized around the islands, and it stays on
the same path, ``u_warp.phase[2]`` to ``u_warp.pos_high[18]``. Of the 75 ps,
68 ps lie on the data path, whose repair cells were sized and placed
differently, and the clock skew changed by 3 ps. A trial with a pitch of
155 um (35 islands) lost 43 ps on the same path, so the loss follows the
disturbance of the layout and not one island. The "before" sign-off figure
is release 1.1's record of the same partition.

The top's worst slack by scene at its final stage is given in the following
table, against the control build without islands.

================== ================= ================= ==========
Scene              Control           With islands      Change
================== ================= ================= ==========
func_slow setup    +0.835 ns         +0.927 ns         +92 ps
func_fast hold     +0.038 ns         +0.036 ns         -2 ps
shift_slow hold    +0.141 ns         +0.081 ns         -60 ps
shift_fast hold    +0.038 ns         -0.041 ns, 8 fail -79 ps
================== ================= ================= ==========

The clock trees and repair came out almost the same in both (``4_2_repair``
within 2 ps in every scene). The difference appears at global routing,
where the estimated mean arrival of the ``core_clk`` tree in shift rose by
0.1 ns, so the chain of delay buffers ahead of the host clock mux took one
more buffer. The eight misses are the first stages of the Gray-pointer
synchronizers in ``u_cfg_rx`` and ``u_out_fifo``, launched on the
``core_clk`` tree and captured on the ``host_clk`` tree, both from
``scan_clk``. Hold repair at global routing left them short of its margin
in both builds, and the extracted wires then took the islands' build below
zero.

4. Failed or Not Checked
========================

- The partition's setup slack is 75 ps lower at the flow's final stage and
  63 ps lower at sign-off, more than a few picoseconds, although still
  +1.698 ns and +2.047 ns.
- The top's own flow misses hold in shift at the fast corner by 41 ps at
  eight synchronizer first stages, where the control passes. The released
  top is the ECO on release 1.0's layout and holds no islands, so sign-off
  of the top does not see this.
- ``scripts/scan_shift.py`` counts the spare flops as scan flops on no
  chain. Run by hand on the routed partition's netlist it gave ``SCAN SHIFT
  FAIL: 32 scan flops on no chain``, so ``make check-scan-shift`` fails once
  the partition has islands. The floorplan check, run by hand on
  ``3_4_spares.def`` rather than on ``3_3_place.def``, fails in the same
  way (2237 of 2269 scan flops on the chains) and reads 58.3% utilization
  against 56% plus or minus 2 points.
- ``make spares`` and ``make spares-bad`` are not part of ``make checks``
  or ``make ci``, since the top's islands are only in the flow's own top,
  which neither builds.
- The top's routed picture was not redrawn. The islands were checked on
  ``make top-picture`` (placed) and on a picture of the routed top drawn
  outside ``doc/``, where magenta is less distinct against the band's
  routing.
- No whole sign-off, no ``make checks`` and no top sign-off check was run.
