.. ==========================================================================
.. 2026-12-24-release-1.4.rst -- release 1.4 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.4
=====================================

Release 1.4 makes the bench's verdict hold over seeds. The seed regression
of release 1.3 found 43 failures in 3,000 runs, in seven causes (run record
"Seed Regression of Release 1.4"). One is a design fault: a strobe that rose
while ``rst_n`` was 0 was captured after the release, from a bus that was
no longer held, and could hold output for up to 2^17 rows. The encoder
strobe now crosses its synchronizer inverted. The other six are bench
faults, fixed in the bench. The fix is made on release 1.3's routed top as
a metal-only patch on one spare inverter. The partition does not change.

The figures come from one clone of the repository at commit ``ee9c630``,
with ``build/`` linked to an empty folder and a clean work tree. ``make
signoff SIGNOFF_FLAGS=--record`` built the partition and gave SIGNOFF PASS
for ``bis_view``, built release 1.3's routed top from commit ``8c3df5e``
with that commit's own Makefile (which builds release 1.2's from
``c321fc2``), patched it (``make eco``), gave SIGNOFF PASS for
``odell_bis`` with ``frozen`` against release 1.3's routed top, and ran
every check in ``scripts/``. The release bars of both levels and ``make
handoff`` then ran in the same clone, on the same build.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              146 min 33 s  SIGNOFF PASS at both levels, every check passes
- partition to GDS and its sign-off                  about 16 min  ``SIGNOFF PASS bis_view: 29 passed``
- release 1.3's top from ``8c3df5e``, and the ECO    about 30 min  0 cells added, removed, resized or moved
- top sign-off                                       about 90 min  ``SIGNOFF PASS odell_bis: 31 passed``, ``frozen``
                                                                   among them; DRC 5,039 s of it
- ``make checks``                                    about 10 min  every check passes, ``gds-layers`` among them
``signoff run signoff/bis_view.toml --release``      7 min 9 s     ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     20 min 54 s   ``SIGNOFF PASS odell_bis: 32 passed``, ``frozen``
                                                                   among them
``make handoff``                                     4 min 10 s    both sets written and read back
``make seeds SEEDS=2000-2199 SEEDS_JOBS=8``          21 min 7 s    3,244 runs, 0 failed (Section 5)
==================================================== ============= ==================================================

The partition's release bar ran while release 1.3's top was being built,
and the seed regression during the top's DRC, so their times and the top's
are longer than alone, as is the top's release bar, which ran beside a CI
run. The ``--record`` run rewrote ``runs/signoff.csv`` with this release's
figures, and the release runs pass the ``record`` check against them. CI
(``.ci/run`` with an empty ``HOME``) passed on a clean clone of commit
``5ddffa8``, which adds only records and documents to ``ee9c630`` and fixes
the report path of ``make top-decks``, in 19 min 51 s.

2. The Change
=============

``enc_sync`` took a strobe that rose while ``rst_n`` was 0 as a rising
edge after the release, and captured the bus after its hold (run record
"Seed Regression of Release 1.4", Section 2.1). The strobe now crosses its
two-stage synchronizer inverted, so the cleared flops read as a high strobe,
and ``strobe_rise`` is ``strobe_last & ~strobe_sync_n`` with both registers
holding the inverted strobe. ``strobe_last`` keeps its name. No register is
added. Interface Section 2 states that a strobe whose rising edge comes
while ``rst_n`` is 0 is not captured, and that one within 4 cycles of the
release may or may not be.

The change search (``flow/eco/diff.py``) compared the synthesis of the new
RTL with release 1.3's, register by register::

   diff: 21647 points, 21621 equal, 26 changed, 0 added, 0 undecided, 250.5 s

The 26 changed points are the D pins of the first synchronizer stage, of
``capture_tick`` and of the 24 bits of ``pos_capture``.

The first run of the search found 8 of them. It proves each point with the
others assumed equal, and the rise signal is both ``capture_tick``'s D and
the select of the 24 multiplexers, so 18 bits of ``pos_capture`` passed on
the strength of ``capture_tick``, which differs. Which 6 bits were found
changed from run to run. Each point's output in the cut netlists is now an
XOR of its net with 0, a signal that no cone holds, and all 26 are found.
The search on release 1.2's and 1.3's synthesis still finds release 1.3's
18 changed and 6 added points, so that release's change search missed
nothing, and its sign-off ``equiv`` had passed on its own.

3. Patch on the Spares
======================

The patch (``flow/eco/strobe_patch.txt``) is a gate-level netlist in spare
kinds. Its source is the new RTL of ``enc_sync``: an inverter between
``enc_strobe``'s input buffer (net ``net17864``) and the first stage's D,
and the two inputs of the nand2b ``_43554_``, which gives ``!strobe_rise``
to the capture enable, swapped. ``flow/eco/spare_plan.py`` took
``spare_r7c0_inv_0`` at (72.96, 990.36) um, 103.1 um from the centre of the
cells that the patch touches. The patch stage added 1 net and moved 4 pins.
The ECO's proof compared the patched netlist with the start and with the
new synthesis::

   diff: 35326 points, 35300 equal, 26 changed, 0 added, 0 undecided, 286.3 s
   diff: 26 points, 26 equal, 0 changed, 0 added, 0 undecided, 5.7 s

The first finds exactly the 26 points of the change search, and the second
finds the patched netlist equal to the new synthesis there. Sign-off's
``equiv`` passes. The patch is placed at the top because it is one
inverter and a pin swap beside ``enc_sync``'s registers at the west edge,
where island r7c0 lies about 100 um away (Odell-BIS Specification, Section
9.6). The inverter's two pins add 4 stuck-at faults. No test generator was
run, so whether scan covers them is not known.

4. Metal Only
=============

Sign-off's ``frozen`` check compared the patched top with release 1.3's
routed DEF, built from ``8c3df5e`` by ``make release-1.3``, whose GDS has
release 1.3's SHA-256 ``3c93d2d9...``. All seven items show 0 changes, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0 and ``nets_rerouted`` at 5. ``make gds-layers`` found the 599 cells below
the top and every placement unchanged, 28 via placements different, and
changes on Metal2 to Metal5 (4.3, 20.2, 19.5 and 22.4 um2 of XOR) and Via1
to Via4 alone. The route stage reported 0 markers, 0 wiring faults and 0
antenna violations, and no hold repair was needed.

5. Seed Regression
==================

``make seeds`` ran at the release commit over seeds 2000 to 2199, which no
run used while tracing (that range was 100 to 299), with every named case
of ``tb/seed_cases.txt``. All 3,244 runs passed: 200 seeds of each of the
16 runs and the 44 named cases. ``resetupper`` put its first row 0 rows
past the first strobe's row in 8 seeds, 1 in 184, 2 in 5 and 3 in 3, so the
bound of 4 had at least one row of margin here. ``strobereset`` put it 0 or
1 row past the next strobe's row. The table is
``build/bench-release/seeds/seeds.tsv`` of that run. CI runs seeds 1000 to
1002 of every run and the named cases (``make seeds-ci``).

6. Figures against Release 1.3
==============================

The main figures are compared with release 1.3's clean run in the following
table.

============================================== ===================== ===================== ===============================
Figure                                         Release 1.3           Release 1.4           Why it moved
============================================== ===================== ===================== ===============================
Sign-off checks, partition / top               29 / 31               29 / 31               --
Top setup / hold, func (estimate)              +1.516 / +0.066 ns    +1.516 / +0.066 ns    --
Top setup / hold, shift (estimate)             +9.731 / +0.066 ns    +9.731 / +0.066 ns    --
Partition setup / hold                         +2.047 / +0.058 ns    +2.047 / +0.058 ns    --
Flat func setup / hold                         +1.489 / +0.046 ns    +1.489 / +0.046 ns    --
Flat shift setup / hold                        +12.836 / +0.046 ns   +12.836 / +0.046 ns   --
Flat shift port bounds                         +9.626 ns             +9.626 ns             --
Worst of the changed pins, setup / hold        +1.562 / +0.228 ns    +5.569 / +0.249 ns    ``pos_capture`` bits
Largest clock slew at the top (typ)            70.6 ps               70.6 ps               --
Reset pins, worst recovery / release           +2.448 ns / 5.632 ns  +2.448 ns / 5.632 ns  --
IR drop, top                                   0.099%                0.099%                --
Power at the workload, top                     129.27 mW             129.27 mW             --
Wire length, top                               3,205,439 um          3,205,655 um          the patch's nets
Cells of the synthesis, top                    32,557                32,641                new RTL's synthesis
Coverage, lines / branches, top                99.16% / 98.69%       99.16% / 98.69%       --
Mutants, top                                   27 of 30, 20 of 20    27 of 30, 20 of 20    same three survivors
Mutants, partition                             30 of 30, 20 of 20    30 of 30, 20 of 20    --
Throughput                                     768 cycles a row      768 cycles a row      --
Spares used / left, top                        12 / 1,164            13 / 1,163            the patch
Seed regression                                43 of 3,000 failed    0 of 3,244 failed     Sections 2 and 5
============================================== ===================== ===================== ===============================

The worst paths are those of release 1.3, read in sign-off's reports: in
func the read of strip bank 3 (``u_strip_store.u_strip3.u_macro`` to
``rdata[20]``, +1.5157 ns) for setup and ``u_out_fifo.u_ptr.rd_bin[3]``
into the output FIFO's address at the fast corner (+0.0664 ns) for hold,
and in shift the strip output ``strip_data[12]`` against its 16 ns bound
(+9.7313 ns). The patch's own paths end at ``pos_capture``'s D pins, with
+5.569 ns of setup and +0.249 ns of hold in the flow's final report. The
path into the first stage starts at the asynchronous ``enc_strobe`` and is
not timed. Sign-off's ``size`` counts the synthesis of the current RTL,
while the layout keeps release 1.3's netlist with the patch.

7. Decks Outside Sign-off
=========================

``make top-decks`` ran the kit's density deck and its antenna deck, made
stricter as sign-off's layout notes describe, with two threads each, on the
working tree's top GDS, whose SHA-256 ``25970b3e...`` equals the clean run's.
Its first run stopped when KLayout wrote its reports beside the GDS, since
the report paths were relative; they are now absolute.

- The stricter antenna deck found 0 markers in 36 min 12 s.
- The density deck found 132 markers in 13 of 20 rules in 36 min 39 s, as
  on release 1.3, because the GDS holds no fill. Fill is left to the chip
  assembly.

Both ran beside other work, so their times are longer than release 1.3's.

8. Hand-off
===========

``make handoff`` wrote both sets and read them back in fresh timer
sessions, with the figures of the following table, equal to release 1.3's.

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
following table. The partition's GDS and LEF keep release 1.2's, and
release 1.3's top, rebuilt here from ``8c3df5e`` and ``c321fc2``, keeps its
``3c93d2d9...``.

============================================= ================================================================
File                                          SHA-256
============================================= ================================================================
``build/bis_view/final/bis_view.gds``         4ce0df313ff1405ed8d2af131a54964ea6cab9f6a768448a6402f9692a73930a
``build/bis_view/abstract/bis_view.lef``      a47b0cb73de7d847eb30339dc158968c2b36122adbb0125cf766d2c9b2f4da13
``build/odell_bis/eco/final/odell_bis.gds``   25970b3ef72c5065c8e16ab1d3f230833127cc0946eb3e29dfaac7581d59eae9
``build/odell_bis/eco/final/odell_bis.def``   f50548dce6f6ad1639afb3fbfb687b7e216b25ce33216b6be8ab7df1e4c56ead
``build/odell_bis/synth.v``                   33b01ee8e3f8302be3e443fef60224fcd64b2a713ed4106d07434f726ade96ac
============================================= ================================================================
