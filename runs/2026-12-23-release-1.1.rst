.. ==========================================================================
.. 2026-12-23-release-1.1.rst -- release 1.1 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.1
=====================================

Release 1.1 takes its figures from one clone of the repository at commit
``d1a3f61``, with ``build/`` linked to an empty folder and a clean work
tree. ``make signoff SIGNOFF_FLAGS=--record`` built the partition, gave
SIGNOFF PASS for ``bis_view``, rebuilt release 1.0's routed top from its
commit, ran the ECO, gave SIGNOFF PASS for ``odell_bis`` and ran every
check in ``scripts/``. The release bars of both levels and ``make handoff``
then ran in the same clone, on the same build and at the same commit.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              144 min 41 s  SIGNOFF PASS at both levels, every check passes
- partition to GDS and its sign-off                  16 min 5 s    ``SIGNOFF PASS bis_view: 29 passed``
- views, top synthesis, release 1.0 top, ECO         about 20 min  ``make eco``: 0 scenes with negative slack
- top sign-off                                       about 90 min  ``SIGNOFF PASS odell_bis: 31 passed``; DRC
                                                                   5,415 s of it
- ``make checks``                                    about 18 min  every check passes
``signoff run signoff/bis_view.toml --release``      6 min 2 s     ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     18 min 58 s   ``SIGNOFF PASS odell_bis: 32 passed``, with
                                                                   ``frozen``
``make handoff``                                     12 min 36 s   both sets written and read back
``make eco-diff-bad``                                9 s           the change search refuses the unpatched netlist
                                                                   (``diff: 18 points differ where none may``)
``make bench`` (another clone, same commit)          1 min 14 s    all 14 runs pass, ``stopreset`` and
                                                                   ``capturereset`` among them
==================================================== ============= ==================================================

The release runs of both levels pass the ``record`` check, which holds
their figures within 2% of ``runs/signoff.csv``. The top's DRC took 5,415 s
in the whole run and 1,131 s in the release run, on the same GDS; the cause
of the difference was not traced. The ``--record`` run rewrote
``runs/signoff.csv`` with the values already committed, so the file is
unchanged from commit ``d1a3f61``.

The run was not free of incident. While the top's DRC ran, a dry run
(``make -n handoff``) was started in the same clone to list what the
hand-off would redo. make runs a recipe line that names ``$(MAKE)`` even
under ``-n``, and release 1.0's rule calls its own make that way, so
release 1.0's build ran for real and gave its final database a newer date.
Its content did not change: the rebuilt release 1.0 GDS has release 1.0's
checksum (``1baf5891...``) and its DEF is the one that sign-off's
``frozen`` check had read. Since the ECO's steps rerun by file dates,
``make checks`` redid the ECO's steps up to the final DEF, and ``make
handoff`` later redid them up to the GDS (about 10 minutes each). Each
gave the final DEF (``afe18b74...``), and the hand-off the GDS
(``8716ad18...``), that sign-off had judged, byte for byte: sign-off's
report lists the checksum of every file it read, and the DEF, the GDS, the
synthesized netlist and release 1.0's DEF equal the files of the finished
build. The times of ``make checks`` and ``make handoff`` above include
those reruns.

2. Figures
==========

The main figures of the clean run are given in the following table.

============================================== ====================== ======================
Figure                                         ``bis_view``           ``odell_bis``
============================================== ====================== ======================
Checks passed (whole run / release bars)       29 / 30                31 / 32
Setup / hold, func (ns)                        +2.110 / +0.055        +1.258 / +0.090
Setup / hold, shift (ns)                       +18.098 / +0.055       +11.127 / +0.090
Power at the workload run (mW)                 17.32                  129.36
Static IR drop                                 0.053%                 0.088%
Cells synthesized / placed                     11,515 / 14,010        32,662 / 41,626
Die area (um2)                                 767,217                5,532,109
Line / branch coverage                         99.71% / 99.21%        99.15% / 98.68%
Mutants caught / control mutants caught        30 of 30 / 20 of 20    26 of 30 / 20 of 20
Bench runs, in all                             49 s                   50 s
============================================== ====================== ======================

The top's slack rests on the partition's timing views, so it is an
estimate. Sign-off's ``frozen`` check gives cells_added 123, cells_removed
46, cells_resized 0, cells_moved 0 and nets_rerouted 258. The bench's run
times are over the 40 s after which sign-off notes that gate-level runs and
mutants slow down; it is a note, not a failure.

The project's checks in ``make checks`` give flat func setup and hold of
+1.039 / +0.043 ns and flat shift +15.797 / +0.043 ns (port bounds +11.040
ns); ``core_clk`` insertion 3.247 ns with 0.129 ns of skew, camera clocks
1.397 / 0.029 ns and ``host_clk`` 1.149 / 0.021 ns; recovery and removal of
15,537 reset pins at +2.619 / +0.171 ns or more; 74,732 samples with no
unknown control output after reset; every scan chain of both levels
flushed with no wrong bit (2,237 flops on 2 chains in the partition,
15,532 on 10 at the top); channels of 39.84 um between partitions; and
timing view arcs of both modes.

3. Hand-off Read-back
=====================

``make handoff`` reads each set in a fresh timer session per mode and
corner. Its summary is::

   level      mode   corner   setup_ns    hold_ns  result
   bis_view   func   slow       1.773      0.197  pass
   bis_view   func   typ        3.359      0.101  pass
   bis_view   func   fast       3.687      0.043  pass
   bis_view   shift  slow      18.073      0.197  pass
   bis_view   shift  typ       18.389      0.101  pass
   bis_view   shift  fast      18.558      0.043  pass
   odell_bis  func   slow       1.039      0.228  pass
   odell_bis  func   typ        3.287      0.136  pass
   odell_bis  func   fast       3.897      0.085  pass
   odell_bis  shift  slow      11.040      0.175  pass
   odell_bis  shift  typ       12.917      0.123  pass
   odell_bis  shift  fast      13.942      0.057  pass
   bis_view   views  all            -          -  pass
   odell_bis  views  all            -          -  pass

These slacks are read with the kit's cell Liberty and the stand-alone SDC,
so they differ from sign-off's, which reads the flow platform's copy. The
top's figures rest on the partition's timing views and are estimates.
Against release 1.0's read-back, only the top's func fast setup moved
(+3.896 to +3.897 ns).

4. Manifest Checksums
=====================

Every file of the partition's hand-off set has the checksum of the release
1.0 record: GDS, LEF, the three Liberty views, both netlists, the three
SPEF files and both SDC files. The top's set is given in the following
table, as its ``manifest.tsv`` lists it (commit ``d1a3f61``, clean work
tree).

======================== ================================================================ =================
File                     SHA-256                                                          Against 1.0
======================== ================================================================ =================
``odell_bis.gds``        8716ad181ef87bcb3a2010fc08c58b57e68f52de77c8eddaeb318f1f1f1c753b differs (ECO)
``odell_bis.lef``        60b92cda89795f02f025a02c15153b0f115cd68ecb6c55da52cc5d412ee4d7ac equal
``odell_bis_slow.lib``   06d118231b3ded02ed120428fbeb3526add3e869404ea552d261ab15ea59b18e differs (ECO)
``odell_bis_typ.lib``    265316cd4f3fc6a5d5b5dfbe98ab9b6d0aaadb35854cc12df6369ebd18c70b9c differs (ECO)
``odell_bis_fast.lib``   373dcad3822ff101e52ac95ef23e9f8e0fb172a2ac12166d006532f738132e0b differs (ECO)
``odell_bis.v``          73aecd6bbc0cd540c328cb402cb44bb4b72af0a7ba479dc84226a2ef0d880be5 differs (ECO)
``odell_bis_pwr.v``      e4c6c39404fe97cac4934a6b27f88e1530fece7f40a36084d4ddce8330512d83 differs (ECO)
``odell_bis_slow.spef``  384816f8b1f1378a62b108e04c25a8f7c6c1511cb720281361bd482dabfc3472 differs (ECO)
``odell_bis_typ.spef``   c864ec42b63ee3b6f567b84f2008b8d5709bca49ca11987eb7f7e64fff58e8da differs (ECO)
``odell_bis_fast.spef``  50864045318a02fff87fb7c5bf0a50ab94358d962117cc41e23329c1908596d5 differs (ECO)
``odell_bis_func.sdc``   4d9a917f165965723b179d43862802724daa0b3c5076750119458434a7cabd9f equal
``odell_bis_shift.sdc``  8e3a8845eef5566b3365b9ed200ccb1c769655358d516412a68fd121885ac27a reference pin
======================== ================================================================ =================

The top's LEF is release 1.0's: outline, pins and blocked layers are
unchanged. The shift SDC differs from release 1.0's in one thing only. Its
44 port budgets count from the register nearest the mean ``scan_clk``
arrival at both corners, and that register is now
``u_row_sched.row_pos[3]`` where release 1.0 had
``u_blend3.fifo_mem[1][1]``. This was found by writing release 1.0's shift
SDC again from its routed top, which gave release 1.0's checksum, and
comparing the two with the reference pins masked. Why the nearest register
changed was not traced; the clock tree itself is release 1.0's.

5. Decks Outside Sign-off
=========================

Two of the kit's KLayout decks ran by hand on this run's top GDS
(``8716ad18...``), outside ``make signoff``, with two threads each:

- The antenna deck, made stricter as sign-off's layout notes describe (a
  diode counts only on the net it joins): 0 violations in 26 min 47 s.
- The density deck: the GDS holds no fill, and every layer that has a
  minimum lies under it. Over the whole die, Activ is at 31.4% (minimum
  35%), Metal1 at 27.3%, Metal2 15.1%, Metal3 18.5%, Metal4 15.6% and
  Metal5 13.6% (minimum 35% each), TopMetal1 5.8% and TopMetal2 13.2%
  (minimum 25% each); GatPoly is at 20.6% (minimum 15%). The deck reports
  132 markers: the eight global minima above, and 124 windows of 800 x 800
  um on Metal1 to Metal5 under the 25% coverage of the fill rules. It ran in 32 min 1 s. Fill is left to the chip
  assembly, and the top's density is open.

6. Partition Checksums
======================

The partition's GDS, LEF and Liberty views have the checksums of the
release 1.0 record (GDS ``ca8e7607...``, LEF ``81d8a26f...``, slow Liberty
``d9093ef5...``, typical ``dd2b6a88...``, fast ``ecb7439c...``), and
sign-off read exactly these. The release 1.0 top rebuilt by ``make
release-1.0`` has release 1.0's GDS checksum (``1baf5891...``).

7. Excerpt of the Top's Sign-off
================================

The check lines of the top's whole run in ``make signoff`` (with the
seconds that sign-off prints for each) are::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  bench        21 of 21 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   19 of 19 items passed, 178 s
   PASS  corners      12 of 12 items passed, 186 s
   PASS  slack        48 of 48 items passed, 187 s
   PASS  crossings    9 of 9 items passed, 206 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  macros       15 of 15 items passed, 250 s
   PASS  clocks       10 of 10 items passed, 330 s
   PASS  exceptions   3 of 3 items passed, 342 s
   PASS  sdc          26 of 26 items passed, 342 s
   PASS  constrained  19 of 19 items passed, 342 s
   PASS  coverage     3 of 3 items passed, 347 s
   PASS  frozen       6 of 6 items passed, 479 s
   PASS  gatesim      24 of 24 items passed, 567 s
   PASS  power        8 of 8 items passed, 624 s
   PASS  routing      6 of 6 items passed, 776 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 949 s
   PASS  rtl          7 of 7 items passed, 1008 s
   PASS  lvs          12 of 12 items passed, 1181 s
   PASS  drc          3 of 3 items passed, 5415 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS odell_bis: 31 passed; not applicable: rebuilt, faults, record

The release run of the top passes the same checks and ``record``, and ends
``SIGNOFF PASS odell_bis: 32 passed; not applicable: rebuilt, faults``.
The partition's whole run ends ``SIGNOFF PASS bis_view: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` and its release run
``SIGNOFF PASS bis_view: 30 passed; not applicable: frozen, rebuilt,
levels, faults``.

8. Open
=======

- The top's density is under the kit's minimum on every metal and on Activ
  (Section 5), and neither this deck nor the stricter antenna deck is part
  of ``make signoff``.
- The ECO's steps rerun by file dates, so a newer date upstream redoes them
  (Section 1); a rule that calls a make of its own also runs under
  ``make -n``.
- The bench's runs take 49 to 50 s in all, over sign-off's 40 s note.
- The further open items are listed in the README.
