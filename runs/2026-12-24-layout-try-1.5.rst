.. ==========================================================================
.. 2026-12-24-layout-try-1.5.rst -- layout changes for release 1.5, tried
.. ==========================================================================

=================================
Layout Try for Release 1.5
=================================

Release 1.5 lays out both levels again. Four layout items were prepared
for it on the current RTL, which does not yet hold the new clock gates:
tie cells within the library's fanout limit in every spare island, lockup
latches clocked from the partitions' branch of the scan clock, a buffer
tree for ``scan_en`` with a timing check in shift, and a check that both
levels keep release 1.4's outlines, pins and partition places.

At commit ``5633cd6``, in a work tree whose ``build/`` was emptied first,
``make view-route`` and then ``make top-route`` laid out both levels. On
that build ran ``make spares``, ``check-views``, ``check-scan-enable``,
``check-flat-timing``, ``check-scan-shift``, ``check-clock-tree``,
``check-floorplan-top``, ``check-reset-slack``, ``check-x-after-reset`` and
``check-view-arcs``, each with ``TOP_FINAL=build/odell_bis/final``, and
``spares-bad``, ``check-views-bad`` and ``check-scan-enable-bad``. Every one
passed, and every bad case was refused. Sign-off ran the groups slack,
electrical and clocks of the top on a copy of its configuration that reads
``build/odell_bis/final`` and has no ``frozen`` section, since the top is
no longer a metal-only change of release 1.3. The copy is not committed.

1. Changes
==========

**Tie cells.** Each island's one tie-low cell drove the island's 26 low
inputs. The inputs of each polarity are now taken in cell order, 8 to a tie
cell, so an island has four tie-low cells and one tie-high cell (17 cells,
203.2 um2). ``make spares`` reports the largest fanout of any tie cell of
each level and fails above 8. On release 1.4's routed views it fails at
both levels with 26 (32 and 98 tie cells over the limit), and
``spares-bad`` shows it refusing a partition whose island r0c5 has its 26
low inputs joined on one tie cell.

**Lockup latches.** The eight latches behind the partition chains took
``scan_clk`` through a buffer of their own from the ``scan_clk`` port net,
ahead of each partition's delay buffers. The clock tree stage now moves
each latch's clock buffer onto the net of its partition's ``scan_clk`` pin
and inserts the delay buffers ahead of both, so the latch takes the
partition's own branch of the scan clock. The ninth latch, where top chain
9 changes tree, stays on its core tree leaf.

**scan_en.** In release 1.4 ``scan_en`` reached its sinks through the
buffers and inverter pairs of global placement and repair, 3 to 15 deep in
the partition and 4 to 23 at the top, sized for slew only. Placement now
removes them and builds a tree
with at most 8 loads a net and every sink at one depth, below a port
buffer at the top. Timing repair took the first tree apart and chained it
again, so the tree is kept as built once repair has sized it. A new check,
``make check-scan-enable``, times ``scan_en`` against ``scan_clk`` with the
scan ports' budget in copies of the shift constraints without its case
analysis. ``check-scan-enable-bad`` shows it failing with ``scan_en`` 39 ns
late (setup -3.198 ns at the partition).

**Views.** ``flow/views_1_4.txt`` holds release 1.4's die, core, pin shapes
and order and partition places, written by ``scripts/views_table.py`` from
the routed views of release 1.4's clean build at ``ee9c630``, whose top GDS
has the released SHA-256 ``25970b3e...``. ``make release-1.4-views`` with
``RELEASE_1_4_DIR`` on that build wrote the same table again, and refused
this try's top GDS by its checksum. ``make release-1.4`` then built release
1.4 from ``ee9c630`` in 38 min 33 s, through release 1.3 and 1.2 in turn:
its top GDS has release 1.4's SHA-256, and the table written from it equals
the committed one. Its first run stopped in release 1.3's make ("c321fc2 is
no commit of this repository"), because ``ee9c630``'s make points
``GIT_DIR`` at its own unpacked folder, which had no ``.git``. The unpacked
folder now gets a ``.git`` file that leads to this repository.

2. Figures
==========

The following table compares release 1.4 with this try. Release 1.4's
figures of the new checks were measured in this session on the routed
views of its clean build at ``ee9c630``, with the same scripts.

====================================== ========================= =========================
Figure                                 Release 1.4               This try (``5633cd6``)
====================================== ========================= =========================
Largest tie fanout, partition / top    26 / 26                   8 / 8
Tie cells, partition / top             366 / 1,877               462 / 2,173
Spare area share, partition / top      2.25% / 2.33%             2.52% / 2.58%
scan_en buffers, partition / top       397 / 1,159               320 / 943
scan_en sink depth, partition / top    3 to 15 / 4 to 23         3 / 5
scan_en setup, shift, slow (ns)        +16.934 / +9.622          +19.802 / +15.725
scan_en hold, shift, fast (ns)         +0.226 / +0.038           +0.200 / +0.444
Lockup latch D hold, fast (ns)         +1.114 to +2.106          +1.045 to +1.079
Lockup latch D setup, slow (ns)        +12.836 to +15.133        +15.405 to +15.811
Sign-off setup / hold, func (ns)       +1.516 / +0.066           +1.436 / +0.065
Sign-off setup / hold, shift (ns)      +9.732 / +0.066           +9.799 / +0.039
Flat shift hold, fast (ns)             +0.046                    +0.000
Placed cells, top                      43,773                    43,967
Views against release 1.4              --                        VIEWS PASS
====================================== ========================= =========================

The ``scan_en`` rows give the partition alone, then the top flat with its
partitions. The lockup rows cover the eight latches behind the partition
chains, from the flat timing of both levels in shift. Their hold now varies
by 34 ps, against 992 ps when their clocks branched off the port net at
different distances from the east edge. The chains shift through
``check-scan-shift``: 10 chains, the longest of 1,555 flops (+0.10%).

The flat shift hold of +0.000 ns (sign-off +0.039 ns) is the write pointer
of the output FIFO into its first synchronizer stage
(``u_out_fifo.u_ptr.g_wr_gray[8].u_sync.sync_stage1``), which had +0.105 ns
in release 1.4. That net is held free of buffers, so repair cannot add
delay on it; the margin follows from how the host and core scan clock trees
came out.

3. Times
========

Each stage's time is read from its log, in the runs of the following table.

========================= =============== ================================================
Run                       Time            Longest stages
========================= =============== ================================================
``make view-route``       55 s            clock tree 13 s, detailed routes 12 s
``make top-route``        4 min 3 s       clock trees 82 s, global routes 41 s, repair
                                          after the trees 27 s, partition abstracts 14 s
``check-scan-enable``     2 min 17 s      the top flat, two corners side by side
``make release-1.4``      38 min 33 s     releases 1.2, 1.3 and 1.4 built in turn
Sign-off, three groups    about 5 min     clocks 216 s
========================= =============== ================================================

4. Failures on the Way and What Was Not Run
===========================================

Six flow runs stopped or went wrong before this one. The first tree had
one sink, because the tree step removed only buffers, not inverter pairs.
The next stage stopped on unconnected supply pins of the new buffers. Timing
repair then rebuilt the tree into chains, global routing stopped when a
partition diode joined a held tree net (ODB-0373), the top's tree hung on
the port itself, without a port buffer, and a misplaced bracket in the tree
script stopped the top's placement once. The build was then emptied and
laid out again from ``5633cd6``, with the same figures as the run before.

Not run: the whole ``make checks``
(its ``gds-layers`` compares with release 1.3 under the metal-only rule,
which a respin does not keep), a whole sign-off, equivalence and CI.
``make spares`` ran with no spares listed as used, since a respin uses
none; ``flow/top/spare_use.tcl`` still lists release 1.3 and 1.4's.
