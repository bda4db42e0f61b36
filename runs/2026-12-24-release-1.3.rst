.. ==========================================================================
.. 2026-12-24-release-1.3.rst -- release 1.3 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.3
=====================================

Release 1.3 fixes the first row after ``rst_n``. With the encoder in the
upper half of its range, release 1.2 held the awaited row at row 1 until the
encoder wrapped, up to 2^17 rows with no row sent. The Odell-BIS Interface
Specification, Section 8, now states the first resynchronisation after
``rst_n``, and ``row_sched`` gains two registers for it. The fix is made as
on a chip whose base layers are already made: the top's layout is release
1.2's routed top with a patch on twelve of its spare cells, and only metal
and via layers change. The partition does not change.

The figures come from one clone of the repository at commit ``8c3df5e``,
with ``build/`` linked to an empty folder and a clean work tree. ``make
signoff SIGNOFF_FLAGS=--record`` built the partition and gave SIGNOFF PASS
for ``bis_view``, built release 1.2's routed top from commit ``c321fc2``
with that commit's own Makefile, patched it (``make eco``), gave SIGNOFF
PASS for ``odell_bis`` with ``frozen`` against release 1.2's routed top, and
ran every check in ``scripts/``. The release bars of both levels and ``make
handoff`` then ran in the same clone, on the same build.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              117 min 20 s  SIGNOFF PASS at both levels, every check passes
- partition to GDS and its sign-off                  about 15 min  ``SIGNOFF PASS bis_view: 29 passed``
- release 1.2's top from ``c321fc2``, and the ECO    about 17 min  0 cells added, removed, resized or moved
- top sign-off                                       about 76 min  ``SIGNOFF PASS odell_bis: 31 passed``, ``frozen``
                                                                   among them; DRC 4,568 s of it
- ``make checks``                                    about 9 min   every check passes, ``gds-layers`` among them
``signoff run signoff/bis_view.toml --release``      6 min 34 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     16 min 17 s   ``SIGNOFF PASS odell_bis: 32 passed``, ``frozen``
                                                                   among them; DRC 970 s without the extra rules
``make handoff``                                     3 min 46 s    both sets written and read back
``make top-decks`` (same GDS, Section 7)             26 min 28 s   antenna 0 markers; density 132 markers
==================================================== ============= ==================================================

The ``--record`` run rewrote ``runs/signoff.csv`` with this release's
figures, and the release runs pass the ``record`` check against them. CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of the same
commit in 15 min 33 s.

2. The Change
=============

Before the first capture of an encoder position, E reads 0 and r moves
from its reset value 0 to row 1. Release 1.2's rule then took the
encoder's row only if it lay after r as an 18-bit signed difference, so a
first strobe in the upper half of the range held r at row 1. Now, once a
position has been captured since ``rst_n``, the first decision that finds
no live view with ``row_ready`` takes E / 64 + 1 whichever way it lies, and
the old rule holds from then on. Only ``rst_n`` arms it again.

``row_sched`` gains ``enc_seen``, set by the strobe tick, and
``resync_done``, set by that first decision. The tick comes from the
second partition's broadcast copy ``enc_tick_view[1]``, whose register
stands about 130 um from ``row_sched``'s registers, where ``enc_tick``
itself stands at the west edge, 1.9 mm away. It comes a cycle after ``row_from_enc`` takes the
position, so ``enc_seen`` rises only once the position is held.

The change search (``flow/eco/diff.py``) compared the synthesis of the new
RTL with release 1.2's, register by register::

   diff: 21641 points, 21617 equal, 18 changed, 6 added, 0 undecided, 224.4 s

The 18 changed points are the D pins of ``row_pos``, and the 6 added are
the clock, reset and data pins of the two new registers.

3. Patch on the Spares
======================

The patch (``flow/eco/resync_patch.txt`` at commit ``8c3df5e``) is a
gate-level netlist in spare kinds. Its source is the new RTL of
``row_sched``: the next-state equations of ``enc_seen`` and ``resync_done``
and the new load enable of ``row_pos``, each written as nor2, nand2, inv and
o21ai gates. Its proof is the change
search of Section 2 and the comparisons below, which find the patched netlist
equal to the new synthesis at every changed and added point. It joins
three nets of release 1.2's netlist: ``_04606_`` (``!streaming &
!any_ready``), ``_04681_`` (``!decide``) and ``_04698_``, the old
``!(decide & !any_ready & enc_ahead)``, which the and3 ``_31683_`` folds into
``row_pos``'s load enable. The and3's input moves to the patch's output.
``flow/eco/spare_plan.py`` mapped each gate onto the nearest unused spare of
its kind, measured from the centre of the start cells that the patch
touches, at (2,010.8, 853.5) um. The spares used are given in the following
table, as ``reports/eco_3_spares.txt`` lists them.

======================== ====== ===== ============ =========================================
Spare                    Island Kind  Place (um)   RTL signal
======================== ====== ===== ============ =========================================
``spare_r6c14_flop_0``   r6c14  flop  1991, 858    ``u_row_sched.enc_seen``
``spare_r6c15_flop_0``   r6c15  flop  2123, 866    ``u_row_sched.resync_done``
``spare_r6c14_buf_0``    r6c14  buf   2005, 866    clock leaf of both flops
``spare_r6c14_nor2_0``   r6c14  nor2  1991, 877    ``!(enc_seen | enc_tick)``
``spare_r6c14_inv_0``    r6c14  inv   2008, 862    next ``enc_seen``
``spare_r6c14_nand2_0``  r6c14  nand2 2004, 862    ``!(!streaming & !any_ready & enc_seen)``
``spare_r6c14_nor2_1``   r6c14  nor2  1993, 877    ``decide & !any_ready & enc_seen``
``spare_r6c15_nor2_0``   r6c15  nor2  2131, 873    ``!(resync_done | that decision)``
``spare_r6c14_inv_1``    r6c14  inv   2006, 862    next ``resync_done``
``spare_r6c15_inv_0``    r6c15  inv   2135, 858    ``!(decide & !any_ready & enc_seen)``
``spare_r6c14_o21ai_0``  r6c14  o21ai 1989, 858    ``row_pos`` takes the encoder's row
``spare_r6c15_inv_1``    r6c15  inv   2138, 858    its complement, into ``_31683_``
======================== ====== ===== ============ =========================================

Every leaf of the top's core tree drives eight sinks, the library's fanout
limit, and the one leaf with room lies 613 um away. The planner therefore
took a spare ``buf`` as a new leaf, fed from ``clknet_15_56__f__00441_``,
the nearest net of the level above the leaves with room (seven loads, now
eight). Both flops hang on it. Their ``RESET_B`` takes the core reset net
of the nearest register on the core reset tree: ``net8558``, as
``u_row_sched.row_pos[13]``, and ``net8543``, as ``u_blend3.fifo_wr_ptr[0]``.
Their ``SCE`` and ``SCD`` stay tied low, so they are on no scan chain.

The patch stage cut 23 pins from the tie nets, added 12 nets and removed no
cell. The ECO's proof compared the patched netlist twice, with the spare
flops read under their RTL names::

   diff: 35326 points, 35302 equal, 24 changed, 0 added, 0 undecided, 243.2 s
   diff: 24 points, 24 equal, 0 changed, 0 added, 0 undecided, 5.9 s

The first compares it with the start: exactly the 24 points of the change
search differ. The second compares those points with the new RTL's
synthesis, and all are equal. Sign-off's ``equiv`` also passes: it matched
the spare flops to ``enc_seen`` and ``resync_done`` by function, so no
pending row was needed for their names.

The scan chains keep their 1,553 or 1,554 flops and their order, and the
two flops are among the 226 spare flops on no chain. Their faults are not
tested by scan. The patch's 12 cells carry 76 stuck-at faults on their
pins, 0.025% of the 298,730 of the top's 43,306 standard cells (pins of the
final netlist, counted by script, before fault collapsing). With both flops
at their reset value of 0 the o21ai passes ``_04698_`` through unchanged,
so the old enable path stays observable. No test generator was run.

4. Metal Only
=============

Sign-off's ``frozen`` check compared the patched top with release 1.2's
routed DEF, built from ``c321fc2`` by ``make eco-start`` and linked as
``build/release-1.2``. It keeps ``base_layers``, ``pins``, ``pin_order``
and ``outline`` and holds the layers TopMetal1, TopVia2 and TopMetal2, and
all seven items show 0 changes. Its figures are given in the following
table.

================= =====
Figure            Value
================= =====
``cells_added``   0
``cells_removed`` 0
``cells_resized`` 0
``cells_moved``   0
``nets_rerouted`` 26
================= =====

The ECO's own summary counts 14 existing nets whose wires changed and 12
new nets. ``make gds-layers`` compared the GDS with release 1.2's layer by
layer: the 599 cells below the top and every cell placement are the same,
and only the layers in the following table changed. Metal1 changes only in
the landing pads of new Via1 cuts. TopVia1, TopMetal1, TopVia2, TopMetal2
and every base layer are unchanged.

========== =========================== ==================================
Layer      Top's own shapes (XOR um2)  Via placements that differ
========== =========================== ==================================
Metal1     0                           30
Via1       --                          30
Metal2     50.701                      136
Via2       --                          106
Metal3     140.721                     149
Via3       --                          43
Metal4     60.058                      91
Via4       --                          48
Metal5     202.860                     48
========== =========================== ==================================

``make gds-layers-bad`` shows the comparison refusing a copy with one
standard cell moved by a micron. The route stage reported 0 markers, 0
wiring faults and 0 antenna violations, and no hold repair was needed, so
no further spare was used. The partition's GDS, LEF and Liberty keep
release 1.2's checksums (Section 9).

5. The New Run
==============

``resetupper`` releases ``rst_n`` with the encoder in the upper half of its
range and checks, against the model, that the first row is released at
most 4 rows past the row of the first captured strobe. It then disables
and enables every view, pulses ``host_rst_n`` and stops ``host_clk`` for 3
us, and checks that none of these arms the first resynchronisation again.
On release 1.2's RTL (``make resetupper-bad``, which unpacks the RTL of
``c321fc2`` and builds it with this bench) it fails::

   ERROR 70209.691 ns: no row within 10 lines of the first strobe (b30bb1 at 3499.2 ns), model awaits row 183343
   ERROR 70209.691 ns: no row was checked
   BENCH FAIL resetupper: 2 errors

On release 1.3's RTL it passes, with the first row 183344 one row past the
strobe's row 183343, 4.17 lines after it. Sign-off takes twelve runs, so
``resetupper`` runs in ``make bench`` and, with ``resetupper-bad``, in CI.
Sign-off's ``rowwrap`` now checks the first row against the model rather
than row 1, and fails on release 1.2's RTL too.

6. Figures against Release 1.2
==============================

The main figures are compared with release 1.2's clean run (run record
"Release 1.2") in the following table.

============================================== ===================== ===================== =================================
Figure                                         Release 1.2           Release 1.3           Why it moved
============================================== ===================== ===================== =================================
Sign-off checks, partition / top               29 / 30               29 / 31               ``frozen`` runs at the top
Top setup / hold, func (estimate)              +1.516 / +0.066 ns    +1.516 / +0.066 ns    --
Top setup / hold, shift (estimate)             +9.732 / +0.066 ns    +9.731 / +0.066 ns    scan_clk arrival +1 ps
Partition setup / hold                         +2.047 / +0.058 ns    +2.047 / +0.058 ns    --
Flat func setup / hold                         +1.489 / +0.046 ns    +1.489 / +0.046 ns    --
Flat shift setup / hold                        +12.836 / +0.046 ns   +12.836 / +0.046 ns   --
Flat shift port bounds                         +9.626 ns             +9.626 ns             --
Worst of the 24 changed pins, setup / hold     --                    +1.562 / +0.228 ns    flow's final stage
``core_clk`` insertion / skew, flat            3.660 / 0.273 ns      3.660 / 0.273 ns      --
Camera clocks, flat                            1.403 / 0.035 ns      1.403 / 0.035 ns      --
``host_clk``, flat                             1.171 / 0.028 ns      1.171 / 0.028 ns      --
Largest clock slew at the top (typ)            64.3 ps               70.6 ps               new leaf, at ``spare_r6c15_flop_0``
Reset pins, worst release of the core reset    15,771, 5.632 ns      15,771, 5.632 ns      2 spare pins leave the tied set
IR drop, partition / top                       0.060% / 0.099%       0.060% / 0.099%       --
Power at the workload, top                     129.25 mW             129.27 mW             the patch's switching
Wire length, top                               3,203,792 um          3,205,439 um          the patch's nets
Registers, top (synthesis)                     6,584                 6,586                 ``enc_seen``, ``resync_done``
Cells of the synthesis, top                    33,568                32,557                see below
Coverage, lines / branches, top                99.15% / 98.68%       99.16% / 98.69%       new lines covered
Mutants, top                                   26 of 30, 20 of 20    27 of 30, 20 of 20    survivor 15 now caught
Mutants, partition                             30 of 30, 20 of 20    30 of 30, 20 of 20    --
Throughput                                     768 cycles a row      768 cycles a row      --
Restart run ``restart`` in sign-off's bench     49,942 cycles         49,942 cycles         --
Spares used / left, top                        0 / 1,176             12 / 1,164            the patch
============================================== ===================== ===================== =================================

The worst paths are those of release 1.2. In func the worst setup path is
the read of strip bank 3, ``u_strip_store.u_strip3.u_macro`` to
``u_strip_store.u_strip3.rdata[20]``, +1.5157 ns, and the worst hold at the
fast corner is ``u_out_fifo.u_ptr.rd_bin[3]`` into the output FIFO's
address, +0.0664 ns. In shift the worst setup is the strip output
``strip_data[12]`` against its 16 ns bound, +9.7313 ns against +9.7319 ns:
the core tree's mean shift arrival, to which the host tree is aimed, rose
by 1.1 ps with the new leaf's two sinks. The worst shift hold at the fast
corner is +0.0665 ns. The patch's own paths have margin: the worst of its
24 changed pins has +1.562 ns of setup at the slow corner and +0.228 ns of
hold at the fast one, in the flow's final report.

Sign-off's ``size`` counts the synthesis of the current RTL, which is not
the laid-out netlist at the top: the two extra registers and their gates
led the synthesis to a netlist of 1,011 fewer cells, while the layout keeps
release 1.2's netlist with the patch.

The spares in use at the top are 4 ``inv``, 3 ``nor2``, 2 ``flop``, 1
``buf``, 1 ``nand2`` and 1 ``o21ai``, and ``make spares`` found exactly
those connected, as ``flow/top/spare_use.tcl`` lists them. It counts 192,
97, 195, 193, 98, 97, 98, 98 and 96 left of ``inv``, ``buf``, ``nand2``,
``nor2``, ``a21oi``, ``o21ai``, ``xor2``, ``mux2`` and ``flop``, each its
target less the listed ones. The partition uses none. ``make spares-bad``
shows the check refusing a spare listed as used that is still tied. The
reset release check counts the two spare flops with the core reset's 863
pins (861 in release 1.2): recovery +6.024 and +5.668 ns, removal +0.723
and +0.853 ns, release within 2.011 and 2.407 ns of the 8.680 ns cycle.

7. Decks Outside Sign-off
=========================

``make top-decks`` ran the kit's density deck and its antenna deck, made
stricter as sign-off's layout notes describe (a diode counts only on the
net it joins), with two threads each. It ran on a copy of this release's
top GDS from the working tree, whose SHA-256 ``3c93d2d9...`` equals that of
the clean run's GDS.

- The stricter antenna deck found 0 markers in 24 min 57 s.
- The density deck found 132 markers in 26 min 28 s, as on release 1.1.
  The GDS holds no fill, so every layer with a minimum lies under it over
  the whole die: Activ 31.56% (minimum 35%), Metal1 27.58%, Metal2 15.14%,
  Metal3 18.38%, Metal4 15.52% and Metal5 13.64% (minimum 35% each),
  TopMetal1 5.84% and TopMetal2 13.15% (minimum 25% each). GatPoly is at
  20.36% (minimum 15%). 120 of the markers are windows of 800 x 800 um on
  Metal2 to Metal5, and 4 on Metal1. Fill is left to the chip assembly.

8. Hand-off
===========

``make handoff`` wrote both sets and read them back in fresh timer
sessions. The partition's set equals release 1.2's file for file. At the
top, the LEF, both SDC files and the scan chain order equal release 1.2's,
and the GDS, netlists, SPEF and Liberty views differ. The read-back gave
the figures of the following table.

========== ===== ====== ========== =========
Level      Mode  Corner Setup (ns) Hold (ns)
========== ===== ====== ========== =========
bis_view   func  slow   +1.698     +0.211
bis_view   func  fast   +3.695     +0.046
bis_view   shift slow   +17.778    +0.211
odell_bis  func  slow   +1.489     +0.173
odell_bis  func  fast   +3.875     +0.057
odell_bis  shift slow   +9.626     +0.173
odell_bis  shift fast   +13.468    +0.057
========== ===== ====== ========== =========

9. Checksums
============

The layouts that sign-off judged have the SHA-256 checksums of the
following table, which its reports list among their inputs.

============================================= ================================================================
File                                          SHA-256
============================================= ================================================================
``build/bis_view/final/bis_view.gds``         4ce0df313ff1405ed8d2af131a54964ea6cab9f6a768448a6402f9692a73930a
``build/bis_view/abstract/bis_view.lef``      a47b0cb73de7d847eb30339dc158968c2b36122adbb0125cf766d2c9b2f4da13
``build/odell_bis/eco/final/odell_bis.gds``   3c93d2d95c51fbbecae0f55f9717f7969e1f5f5b4d2299bb8386fa1f55211bcf
``build/odell_bis/eco/final/odell_bis.def``   e60b1bef22b3b6b165fd5c67d8212fd8767811370b495ea2f21e48d647829f54
``build/odell_bis/synth.v``                   962d986e1862a3d73b8a30b544f3f9bf2b5ad837208357b53dd02db038ab13dc
============================================= ================================================================

The partition's GDS and LEF are release 1.2's, and its three Liberty views
have release 1.2's MD5 sums (``cef23302...`` slow, ``1064dc64...`` typ,
``eb8a609b...`` fast). The top's hand-off set is listed below as its
``manifest.tsv`` gives it. The manifests mark the work tree as dirty,
because the ``--record`` run had rewritten ``runs/signoff.csv`` in the
clone before the hand-off ran.

============================= ================================================================
File                          SHA-256
============================= ================================================================
``odell_bis.gds``             3c93d2d95c51fbbecae0f55f9717f7969e1f5f5b4d2299bb8386fa1f55211bcf
``odell_bis.lef``             a5f4d69862972eb69b943b14b2edf7dc2e3dbc94cfff2b8e6be2d331ff5241d1
``odell_bis_slow.lib``        7e1754cc7821ddf808638d6045b58b844566aa97920ddef197bc30c923ad3bc5
``odell_bis_typ.lib``         d50dd31eea222a06448f34fffc2a95e57eb49bc615900c9620976083ee79f53c
``odell_bis_fast.lib``        0a5ecd0415577917a4a334de7f1f3af2cb78344df7c617b875cad34433fa86a9
``odell_bis.v``               0be1b449f8af8fb325bdfb6a4e134116ade30e109a32d0450005b43333d09919
``odell_bis_pwr.v``           8e15066f1858f8456ce2677b536ddc767284211a779f61d0ef70122b592e67a1
``odell_bis_slow.spef``       5e5412e0d8feb37012db2b314c42d4e0ecddada31b1d91ef0968a6dc41e20647
``odell_bis_typ.spef``        47c5db54bd6ff088cef9560d60abea2816a7af5d1413b21f699fd51b0af7aa20
``odell_bis_fast.spef``       a8b4205657eebc9f54db4e642be7b0f94d01e48152cd117f598b8155af2b2ec1
``odell_bis_func.sdc``        4d9a917f165965723b179d43862802724daa0b3c5076750119458434a7cabd9f
``odell_bis_shift.sdc``       ef460b2450c85bd12c87ecec7aa0e5de8529aa88c63457fad79912822c090724
``odell_bis_scan_chains.txt`` 66f435d7063fb2868e43276f75a459ea77ecc8b326c966122d0235ed49f9d9d9
============================= ================================================================

10. Excerpt of the Top's Sign-off
=================================

The check lines of the top's whole run in ``make signoff`` are::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 35 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  bench        21 of 21 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   19 of 19 items passed, 125 s
   PASS  slack        48 of 48 items passed, 130 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  crossings    9 of 9 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  macros       15 of 15 items passed, 194 s
   PASS  clocks       10 of 10 items passed, 248 s
   PASS  exceptions   3 of 3 items passed, 249 s
   PASS  constrained  19 of 19 items passed, 249 s
   PASS  sdc          26 of 26 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 268 s
   PASS  frozen       7 of 7 items passed, 299 s
   PASS  gatesim      24 of 24 items passed, 416 s
   PASS  power        8 of 8 items passed, 427 s
   PASS  routing      6 of 6 items passed, 614 s
   PASS  ir           2 of 2 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 718 s
   PASS  lvs          12 of 12 items passed, 878 s
   PASS  drc          3 of 3 items passed, 4568 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odell_bis: 31 passed; not applicable: rebuilt, faults, record

The partition's whole run ends ``SIGNOFF PASS bis_view: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` and its release run
``SIGNOFF PASS bis_view: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. The top's release run ends ``SIGNOFF PASS odell_bis: 32
passed; not applicable: rebuilt, faults``, with ``frozen`` and ``record``
among the passed checks.

11. Not Run and Open
====================

- No test generator was run, so the scan coverage that the two non-scan
  flops cost is given as an upper bound of faults (Section 3).
- The top's density lies under the kit's minimum on every layer that has
  one, because the GDS holds no fill (Section 7).
- The top's extra DRC rules still take most of its whole run (4,568 s for
  the DRC check).
- Sign-off's ``rtl`` check rests 35 of its 21,628 compare points (bits of
  the blends' ``c_value``) on 64 random runs rather than a proof, as in
  release 1.2 (35 of 21,622).
- ``resetupper``'s bound of 4 rows is reached in some seeds, so it has no
  margin. ``rowwrap`` with seed 59, which the Makefile does not use, fails
  on ``sync_bit``'s ``a_no_miss`` assertion at 5,655 ns with release 1.2's
  bench as with this one, and was not traced.
- The lockup latches' clock buffers hang on the ``scan_clk`` port net, which
  run record "Top Shift Setup from Release 1.1 to 1.2" names as the main
  cause of release 1.2's shift setup move. Sign-off's shift timing passes,
  and they were not changed, since a change would touch cells.
