.. ==========================================================================
.. 2026-12-24-release-1.2.rst -- release 1.2 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.2
=====================================

Release 1.2 lays both levels out again from release 1.1's RTL, which did
not change. It adds spare-cell islands at both levels (Odell-BIS
Specification, Section 9.5) and balances the top's ten scan chains on the
same ports (Section 10.1). Its figures come from one clone of the
repository at commit ``c321fc2``, with ``build/`` linked to an empty folder
and a clean work tree. ``make signoff SIGNOFF_FLAGS=--record`` built the
partition, gave SIGNOFF PASS for ``bis_view``, built the top, gave SIGNOFF
PASS for ``odell_bis`` and ran every check in ``scripts/``. The release bars
of both levels and ``make handoff`` then ran in the same clone, on the same
build.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              118 min 48 s  SIGNOFF PASS at both levels, every check passes
- partition to GDS and its sign-off                  about 17 min  ``SIGNOFF PASS bis_view: 29 passed``
- top synthesis and flow to GDS                      about 4 min   0 failing endpoints in the final stage
- top sign-off                                       about 92 min  ``SIGNOFF PASS odell_bis: 30 passed``; DRC
                                                                   5,503 s of it
- ``make checks``                                    about 9 min   every check passes, ``spares`` among them
``signoff run signoff/bis_view.toml --release``      7 min 25 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     19 min 18 s   ``SIGNOFF PASS odell_bis: 31 passed``; DRC
                                                                   1,151 s without the extra rules
``make handoff``                                     4 min 43 s    both sets written; read-back failed (Section 4)
``make handoff`` again, read-back mended             1 min 18 s    both sets read back
``make eco ECO_START_COMMIT=c321fc2`` (working tree) 10 min 21 s   ``diff: 21641 points, 21641 equal, 0 changed, 0
                                                                   undecided``; nothing patched
==================================================== ============= ==================================================

The ``--record`` run rewrote ``runs/signoff.csv`` with this release's
figures, and the release runs pass the ``record`` check against them. The
top sign-off has no ``frozen`` check, since the top is laid out anew.

``make eco`` with release 1.2's commit as its start built that commit's
routed top under ``build/eco-start/`` with the commit's own Makefile. Its
final DEFs of both levels equal this run's byte for byte (MD5
``e5f56879...`` at the top, ``4dba6d4a...`` for the partition), so the
flow rebuilds the release exactly. Against the current RTL's synthesis the
change search found no changed point, and the ECO wrote no start, patched
database, DEF or GDS.

2. Figures against Release 1.1
==============================

The main figures are compared with release 1.1's run record in the
following table.

============================================== ====================== ====================== ==================================
Figure                                         Release 1.1            Release 1.2            Cause of the move
============================================== ====================== ====================== ==================================
``bis_view`` setup / hold, func (ns)           +2.110 / +0.055        +2.047 / +0.058        spare islands, see below
``bis_view`` setup / hold, shift (ns)          +18.098 / +0.055       +17.923 / +0.058       as func
``odell_bis`` setup / hold, func (ns)          +1.258 / +0.090        +1.516 / +0.066        new placement and trees
``odell_bis`` setup / hold, shift (ns)         +11.127 / +0.090       +9.732 / +0.066        shift tree arrival, see below
Flat setup / hold, func (ns)                   +1.039 / +0.043        +1.489 / +0.046        as the top
Flat setup / hold, shift (ns)                  +15.797 / +0.043       +12.836 / +0.046       lockup latches, see below
Flat shift port bounds (ns)                    +11.040                +9.626                 as the top's shift setup
``core_clk`` insertion / skew, flat (ns)       3.247 / 0.129          3.660 / 0.273          new tree, within 5.1 / 0.7
Camera clocks insertion / skew, flat (ns)      1.397 / 0.029          1.403 / 0.035          within 4.6 / 0.6
``host_clk`` insertion / skew, flat (ns)       1.149 / 0.021          1.171 / 0.028          within 2.7 / 0.6
Recovery / removal, flat (ns)                  +2.619 / +0.171        +2.448 / +0.207        new placement
Reset release, worst (ns of 8.680)             5.300                  5.632                  within one cycle
Reset pins                                     15,537                 15,771                 spare flops' RESET_B
Power at the workload (mW)                     17.32 / 129.36         17.28 / 129.25         --
Static IR drop                                 0.053% / 0.088%        0.060% / 0.099%        spare cells, new placement
Cells synthesized, top                         32,662                 33,568                 partition views changed
Cells placed, partition / top                  14,010 / 41,626        14,481 / 43,773        448 and 1,372 spares
Die area (um2)                                 767,217 / 5,532,109    767,217 / 5,532,109    equal
Line / branch coverage, top                    99.15% / 98.68%        99.15% / 98.68%        equal
Line / branch coverage, partition              99.71% / 99.21%        99.71% / 99.21%        equal
Mutants caught, top                            26 of 30 / 20 of 20    26 of 30 / 20 of 20    equal, the same survivors
Mutants caught, partition                      30 of 30 / 20 of 20    30 of 30 / 20 of 20    equal
Throughput (core cycles a row)                 768                    768                    equal
Bench runs, partition / top                    49 s / 50 s            44 s / 45 s            machine load
Longest scan chain (flops)                     3,292                  1,554                  balanced chains
Top DRC in the whole run (s)                   5,415                  5,503                  Section 5
============================================== ====================== ====================== ==================================

The worst paths were read from sign-off's reports of this run. Release
1.1's record gives its figures but not its worst paths, so the moves below
are explained from this run's paths and the flow's changes.

- Partition, func setup: the worst path is ``u_warp.phase[2]`` to
  ``u_warp.pos_high[18]``. Placement before the islands is unchanged; the
  islands enter before the clock tree, and the run record "Spare-Cell
  Islands" traced the 75 ps lost in the flow's final stage to the tree and
  the data path of that same path.
- Top, func setup: the worst path is the read of strip bank 3,
  ``u_strip_store.u_strip3.u_macro/A_DOUT[20]`` to its register, the kind of
  path that the Odell-BIS Specification, Section 12, names as its first
  risk. The layout is new, so its place and the tree around it differ.
- Top, hold at the fast corner: ``u_out_fifo.u_ptr.rd_bin[3]`` to the output
  FIFO's ``B_ADDR[3]``, a hold into an SRAM, which the flow repairs with a
  margin of 0.10 ns against its own Liberty.
- Top, shift setup: the worst is the strip output ``strip_data[12]`` against
  its 16 ns bound from ``scan_clk``, as in release 1.1's flat check. In
  shift the host tree is delayed to the core tree's mean shift arrival, so
  this slack follows the core tree's insertion, which rose by 0.41 ns. The
  rest of the 1.395 ns was not traced.
- Flat shift setup: the worst is now a partition's last flop into the
  lockup latch behind it (``u_view3/u_warp.clamp_valid`` to
  ``scan_lockup_6_6/D``, +12.836 ns), which has half the scan period, since
  the latch opens at the falling edge.

3. Spare Islands and Scan Chains
================================

``make spares`` in the run's ``make checks`` gave the figures in the
following table, each against the target that the level's configuration
states.

=================================== ================== ==================
Figure                              ``bis_view``       ``odell_bis``
=================================== ================== ==================
Islands                             32                 98
Spare cells (14 an island)          448                1,372
Share of standard-cell area         2.25%              2.33%
Largest distance to an island       131.8 um           136.3 um
Spares in the final netlist         448                1,372
=================================== ================== ==================

The partition's starting utilization is 55.7% at the floorplan, as before
(412,713 um2 after scan replacement over the 740,546 um2 core), and 56.5%
with the islands' 5,806 um2 added. The routed partition is at 60.0%
(sign-off's figure, release 1.1: 59.1%).

``make check-scan-shift`` traced and flushed every chain with no wrong bit:
two chains of 1,119 and 1,118 flops in the partition, and ten chains at the
top of 1,553 flops (chains 0 to 7) and 1,554 (chains 8 and 9), +0.05% over
their mean of 1,553.2. It found 32 spare flops in the partition and 226 at
the top (98 and 4 x 32) on no chain. The top holds 13 lockup latches: one
where each partition chain leaves its partition, one inside each
partition's first chain and one in chain 9. A pattern shifts in 1,554
cycles, 62.16 us at 25 MHz, against 3,292 cycles and 131.68 us in release
1.1. ``make scan-wire`` estimates the top's scan wiring at 224,082 um on
this layout against 224,511 um on release 1.1's (its routed top from the
ECO, with chains traced by the same script).

4. Hand-off Read-back
=====================

``make handoff`` wrote both sets, now with each level's scan chain order,
and reads each set in a fresh timer session per mode and corner. Its first
run wrote every file and then failed all twelve timing read-backs (the two
view checks passed): the read-back looked up the loads of the spare cells'
open outputs, which have no net, and warned ``object 'NULL' not found``,
which fails a read-back. The read-back was mended as the flat timing load
had been (an open output has no net to annotate; commit after ``c321fc2``),
and ``make handoff`` on the same sets, in the same clone with that one file
changed, read both back in 1 min 18 s. Its summary is::

   level      mode   corner   setup_ns    hold_ns  result
   bis_view   func   slow       1.698      0.211  pass
   bis_view   func   typ        3.370      0.106  pass
   bis_view   func   fast       3.695      0.046  pass
   bis_view   shift  slow      17.778      0.211  pass
   bis_view   shift  typ       18.373      0.106  pass
   bis_view   shift  fast      18.551      0.046  pass
   odell_bis  func   slow       1.489      0.173  pass
   odell_bis  func   typ        3.567      0.105  pass
   odell_bis  func   fast       3.875      0.057  pass
   odell_bis  shift  slow       9.626      0.173  pass
   odell_bis  shift  typ       12.110      0.105  pass
   odell_bis  shift  fast      13.468      0.057  pass
   bis_view   views  all            -          -  pass
   odell_bis  views  all            -          -  pass

These slacks are read with the kit's cell Liberty and the stand-alone SDC,
so they differ from sign-off's. The top's figures rest on the partition's
timing views and are estimates. The outlines, pins and pin order of both
levels equal release 1.1's: the top's DEF has the same 155 pins at the same
places on the same die, and the partition's abstract the same pin shapes in
the same order, with only the antenna figures of ten pins changed by the
new routing.

5. Top DRC Run Time
===================

The top's DRC took 5,415 s in release 1.1's whole run and 1,131 s in its
release run. Sign-off runs the kit's main rules in tiles on several cores,
and, in a whole run of an IHP block over 10,000 cells, the kit's extra
rules as well, split into six decks that run flat on one core each, four at
a time. The release bars leave the extra rules out at this size. The logs of
the extra decks in this run give the following times (the decks print no
time for each rule, so a deck's time is given for all its rules).

========= ================================================== ==========
Deck      Rules                                              Time (s)
========= ================================================== ==========
extra0    181 rules (NWell, PWell, Activ, fill, gate oxide   4,700
          and more)
extra4    LU.c, LU.c1                                        2,575
extra2    LU.d                                               1,168
extra3    LU.d1                                              1,000
extra5    93 metal and fill rules                            497
extra1    LU.a                                               494
========= ================================================== ==========

The extra decks started at 01:20 and the last ended at 02:39, and the DRC
check took 5,503 s in all, so the 181-rule deck alone sets the whole run's
DRC time. The latch-up rules grow regions of ties and contacts across the
whole core, whose rows and fill cells carry continuous tie strips, and the
181-rule deck covers the wells and device layers of the whole die.

A first trace on this machine ran the DRC alone on an earlier top GDS
before any partition run had passed. Sign-off then found no passing run of
``bis_view`` on that GDS and checked the four partitions flat inside the
top: LU.a took 2,568 s and LU.d 4,379 s, against 494 s and 1,168 s here,
where sign-off took the partition as a black box after its own run passed
(``black boxes, not checked inside: bis_view``). The top's ``top-signoff``
rule now stops unless the partition's whole run has passed on its current
GDS. Nothing in the project's layout or settings was found that shortens
the extra decks themselves; the only setting that does, ``[decks]
extra_rules = false``, leaves them out of the whole run and was not used.

6. Checksums
============

The layouts that sign-off judged have the SHA-256 checksums of the
following table, which its reports list among their inputs.

========================================= ================================================================
File                                      SHA-256
========================================= ================================================================
``build/bis_view/final/bis_view.gds``     4ce0df313ff1405ed8d2af131a54964ea6cab9f6a768448a6402f9692a73930a
``build/odell_bis/final/odell_bis.gds``   d3f953a004bdfd80ac417acc345e66e1811ef59792af6781e3c79ed4cb9ae6db
``build/odell_bis/final/odell_bis.def``   42ea02aa109f58a33ed26a09fe2963cc665e0aa6338fd34c2526517f66fa25ca
``build/odell_bis/synth.v``               794b1229458e5028242039ffbfe0009a133e2e4f972e8b0ed1258e96258648e5
========================================= ================================================================

The hand-off sets are listed below as their ``manifest.tsv`` files give
them (commit ``c321fc2``). The manifests mark the work tree as dirty,
because the ``--record`` run had rewritten ``runs/signoff.csv`` in the
clone before the hand-off ran. The
partition's set is given first.

============================ ================================================================
File                         SHA-256
============================ ================================================================
``bis_view.gds``             4ce0df313ff1405ed8d2af131a54964ea6cab9f6a768448a6402f9692a73930a
``bis_view.lef``             a47b0cb73de7d847eb30339dc158968c2b36122adbb0125cf766d2c9b2f4da13
``bis_view_slow.lib``        a3255cf46755bd6fc4fab5cc6ffcecab0b39c1b7c2fca6d71944836ac7d079cf
``bis_view_typ.lib``         f4c72678dd6191fdf3cbbd502389e157193a7478a42f225cd07fa7ea824f34a6
``bis_view_fast.lib``        a8844721feac41a390ff991bcdb3ab99dbe5464aff1bc991e7e0510de11a0c7f
``bis_view.v``               68d773c3666a667d4afb2369dbfaf8defd1d68bfee7e8777c10e859e3cf9595d
``bis_view_pwr.v``           24801ff1315ed5d82a2a1a241e5b0ba28223ed0968977b5101e81ec47bb5219a
``bis_view_slow.spef``       351cf71f7110934557a669c444d88f7a2d41bf1d77d01d77014ab2c3f9190acb
``bis_view_typ.spef``        8f633c2550231d085a4ea0c5a29daa98edc95225b1ea647981b176122e0a6d9f
``bis_view_fast.spef``       87ab9a30e17f2c363f8dc3aba7f343e4486ee0b5c576740f8798b15eea1c7b3a
``bis_view_func.sdc``        4bf2c54c432af0cb66a0da7abe2b97b37eaf8517bc05eb4d2051e6f58b859e23
``bis_view_shift.sdc``       4e8e02deb7f93802240273f6946d0e464e1108429e64a49c7fb37c87d2160dbf
``bis_view_scan_chains.txt`` f26b7d2e0f7de67906e5afa7eb9e744d1b6b1e667f822ccc4ab72da4c5ebc9d5
============================ ================================================================

The top's set is given in the following table.

============================= ================================================================
File                          SHA-256
============================= ================================================================
``odell_bis.gds``             d3f953a004bdfd80ac417acc345e66e1811ef59792af6781e3c79ed4cb9ae6db
``odell_bis.lef``             a5f4d69862972eb69b943b14b2edf7dc2e3dbc94cfff2b8e6be2d331ff5241d1
``odell_bis_slow.lib``        43fa643119f9c25daa5b5c34a7043ab1cb7939fe4ca7f30ca0b24c8fd69abe87
``odell_bis_typ.lib``         87de1e4629e20b8ccd094bea302b06565f488a8954c5b7f6ab57e786a3407747
``odell_bis_fast.lib``        57d9dc579506247de33faebb50b921ff7233459544528639119aded84971d25c
``odell_bis.v``               604375e5af454c2850cfdfba743a737238065c8c55faa6b8ff47e74ebf5879cd
``odell_bis_pwr.v``           43950e30c22d301027b6583aaecd8d6d4ae2b6fc9a11b2f0ef3a2bdba033077b
``odell_bis_slow.spef``       a62d37be74c5596ee7c681b04de4b8b6a314c6573e024c9b3fb8d4a8436dffb5
``odell_bis_typ.spef``        cbe55ed943dc71e891c9c2071c59d2cb05513e80895df2215d91f219d653d84d
``odell_bis_fast.spef``       dea848e079ae9006dc5df657d7f04d7a24a52b988ca95c4c158f0cc64f908ad4
``odell_bis_func.sdc``        4d9a917f165965723b179d43862802724daa0b3c5076750119458434a7cabd9f
``odell_bis_shift.sdc``       ef460b2450c85bd12c87ecec7aa0e5de8529aa88c63457fad79912822c090724
``odell_bis_scan_chains.txt`` 66f435d7063fb2868e43276f75a459ea77ecc8b326c966122d0235ed49f9d9d9
============================= ================================================================

7. Excerpt of the Top's Sign-off
================================

The check lines of the top's whole run in ``make signoff`` are::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  bench        21 of 21 items passed, 144 s
   PASS  crossings    9 of 9 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        48 of 48 items passed, 219 s
   PASS  corners      12 of 12 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  macros       15 of 15 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 257 s
   PASS  clocks       10 of 10 items passed, 466 s
   PASS  sdc          26 of 26 items passed, 466 s
   PASS  exceptions   3 of 3 items passed, 467 s
   PASS  constrained  19 of 19 items passed, 467 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  routing      6 of 6 items passed, 737 s
   PASS  power        8 of 8 items passed, 793 s
   PASS  ir           2 of 2 items passed, 898 s
   PASS  mutants      2 of 2 items passed, 938 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  lvs          12 of 12 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 5503 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odell_bis: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's whole run ends ``SIGNOFF PASS bis_view: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` and its release run
``SIGNOFF PASS bis_view: 30 passed; not applicable: frozen, rebuilt,
levels, faults``. The top's release run ends ``SIGNOFF PASS odell_bis: 31
passed; not applicable: frozen, rebuilt, faults``, with ``record`` passing
16 of 16 items against this run's figures.

8. Not Run and Open
===================

- The stricter antenna deck and the kit's density deck were not run on this
  release's GDS. The GDS holds no fill, so its densities lie under the
  kit's minimum as in release 1.1.
- The top's extra DRC rules take 4,700 s on one core (Section 5).
- The shift setup move of the strip outputs is traced for 0.41 of its
  1.395 ns.
- The Integration Notes were brought to this run for scan only.
