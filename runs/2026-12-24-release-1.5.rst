.. ==========================================================================
.. 2026-12-24-release-1.5.rst -- release 1.5 of Odell-BIS
.. ==========================================================================

=====================================
Release 1.5
=====================================

Release 1.5 recovers clock and register power by clock gating, in a
full-layer respin of both levels. Release 1.4 clocked every register on
every cycle but for the partition's root gate, and clock and register power
made up 77% of the workload power (run record "Power of Release 1.4"). The
partition now has 20 clock gates beside its root gate and the top 39, each a
``clock_gate`` wrapper on the register group's existing load condition
(Odell-BIS Specification, Section 6.1). The function does not change: each
level's synthesis is proved equal to release 1.4's RTL at every output and
register. Both levels are laid out again from the new synthesis with release
1.4's outlines, pins, pin order and partition places, and the respin takes in
the open layout items: tie cells within each spare island, the lockup
latches on the scan clock tree, and a buffer tree for ``scan_en`` with its
timing in ``shift`` reported. The testbench is the locked one of release 1.4.

The figures come from one clone of the repository at commit ``1816b75``,
with ``build/`` linked to an empty folder and a clean work tree. ``make
signoff SIGNOFF_FLAGS=--record`` laid out and signed off the partition, laid
out and signed off the top, and ran every check in ``scripts/``. The release
bars of both levels and ``make handoff`` then ran in the same clone, on the
same build.

1. Verdicts and Times
=====================

The runs are given in the following table.

==================================================== ============= ==================================================
Command                                              Time          Verdict
==================================================== ============= ==================================================
``make signoff SIGNOFF_FLAGS=--record``              123 min 27 s  partition PASS, top OPEN, every check passes
- partition to GDS                                   about 1 min
- partition sign-off                                 16 min        ``SIGNOFF PASS bis_view: 29 passed``
- top to GDS                                         about 4 min
- top sign-off                                       90 min        ``SIGNOFF OPEN odell_bis (not signed off): 29
                                                                   passed; open: mutants``; DRC 5,391 s of it
- ``make checks``                                    13 min        every check passes, ``equiv-1.4`` among them
``signoff run signoff/bis_view.toml --release``      7 min 31 s    ``SIGNOFF PASS bis_view: 30 passed``
``signoff run signoff/odell_bis.toml --release``     22 min 31 s   ``SIGNOFF FAIL odell_bis: 30 passed; failed:
                                                                   mutants``, the bar admitting nothing open
``make handoff``                                     4 min 59 s    both sets written; read back passes but for the
                                                                   top in shift (Section 9)
``make seeds SEEDS=3000-3199 SEEDS_JOBS=6``          39 min 22 s   3,244 runs, 0 failed (Section 8)
==================================================== ============= ==================================================

The seed regression ran beside the top's sign-off, and the top's release
bar beside the hand-off. The ``--record`` run rewrote ``runs/signoff.csv``
with this release's figures. ``make checks`` at ``1816b75`` lists every
clock gate of the design; the later commit ``03e9646`` only lets the flat
timing script report a netlist without gates, which the bad case of
``check-flat-timing-bad`` is, instead of stopping, and changes no figure.

2. Clock Gates
==============

Synthesis infers no gate here: asked to, it reported that it could take no
enable behind a clock multiplexer, and every clock of both levels starts at
a ``clock_mux``. A test design of two 16-bit registers showed the same with
the multiplexer and six gates without it. The gates are therefore written in
the RTL, one ``clock_gate`` a register group, on the group's own load
condition, with ``scan_en`` as the test enable (Odell-BIS Specification,
Section 6.1). The registers keep their conditions, so a gate only removes
edges at which its registers hold.

A gate in front of registers with an asynchronous reset also opens while
that reset is asserted. The reset synchronizers power up at 0 in the bench,
so the simulator sees no falling reset and applies it at clock edges, and a
gate that stayed shut would have left its registers at their power-up
values. Without it the configuration gate failed 12 of 16 bench runs.

The gates by unit, the register bits behind them in the RTL (the totals
count the flops behind a unit gate in the routed netlists), and the duty of
their enables over run ``workload`` seed 1 (``make power-duty``) are
given in the following table.

================= ====== ========= ==============================================================
Unit              Gates  Bits      Enables and their duty over the run
================= ====== ========= ==============================================================
``u_warp``        9      693       row 0.001, start products 0.025, window, near and far words
                                   0.150 to 0.156, position, pick, sequence and output buffer
                                   0.607 to 0.635
``u_resampler``   7      428       line tags, tag and result 0.002 to 0.008, decision 0.052, word
                                   0.111, partial line and pack 0.660
``u_line_store``  2      82        write data 0.111, address 0.256
``u_regs``        1      74        configuration write 0.001, on the ungated core clock
``bis_view``      1      24        held encoder position 0.004, on the ungated core clock
**bis_view**      **20** **1,298** flops behind a unit gate, of 2,269 with 32 spares
``u_seam0-2``     3 x 3  2,217     overlap line 0.147, sums 0.077, best lane 0.005
``u_row_out``     6      704       queue, row, pointers and state 0.001 to 0.007, return 0.359,
                                   reads 0.615
``u_blend0-3``    4 x 4  996       pixel buffer, port, step and word 0.606 to 0.632
``u_out_fifo``    2      160       prefetch queue and spare word 0.000
``u_cfg_rx``      2      84        configuration registers 0.002, spare word 0.000
``u_seam_loop``   2      71        row settings 0.002, offsets 0.003
``u_row_sched``   1      31        release registers 0.054
``u_strip_store`` 1      70        row header 0.001
**odell_bis**     **39** **4,313** flops behind a unit gate, of 6,684 with 98 spares
================= ====== ========= ==============================================================

The root gate of each partition is on 0.998 of the time. What stays on a
free-running clock is listed in run record "Power of Release 1.4", Section
5; the largest ungated groups load on every cycle by their RTL (strip bank
write data and masks, the seam searches' differences, the interpolation
stages) and cannot be gated on their own conditions.

3. Proofs against Release 1.4
=============================

Each level is proved in two steps by ``make equiv-1.4``, with release 1.4's
RTL unpacked from ``ee9c630``. That RTL, synthesized by this release's
script, is first proved equal to its own RTL with the synthesis hints.
That netlist is then proved equal to the new one register by register,
where a library clock gate may stand for the enable that its registers keep.
The new netlist against the new RTL is sign-off's ``equiv``, which passes at
both levels. The results are given in the following table.

========= ====================================== ================================== ==========
Level     Release 1.4 RTL against its synthesis  Against the new synthesis          Bad copy
========= ====================================== ================================== ==========
bis_view  equal (mode replace, hints)            equal, register by register        not equal
odell_bis equal (mode replace, hints, x free)    equal, register by register        not equal
========= ====================================== ================================== ==========

The bad copies invert the first gate enable of ``warp`` and of
``seam_search`` in a copy of the RTL, and the second proof finds each
unequal. The partition's synthesis of release 1.4's RTL is byte for byte
release 1.4's own. At the top the reference's x may take any value, since
``view_ctrl`` has a ``full_case`` that synthesis fills; without that the
proof gave no answer. A first attempt, release 1.4's RTL straight against
the new netlist, gave no answer in 11 minutes at the partition, since the
new gates' enables hold ``!rst_n`` terms that the hints of the new synthesis
do not relate to the old RTL.

4. Layout
=========

Both levels were laid out again from the new synthesis by the flow of
release 1.2 with the changes of run record "Layout Try for Release 1.5".
The partition took about 1 minute and the top about 4 minutes to GDS. The
respin items came out as follows:

- Every spare island ties its inputs on its own four tie-low and one
  tie-high cells, at most 8 inputs a cell (``make spares``); release 1.4
  had 26 on one cell.
- The 8 lockup latches behind the partition chains take ``scan_clk`` from
  each partition's pin net, behind its delay buffers, and no longer load
  the port net.
- ``scan_en`` has a buffer tree of 324 cells in the partition and 949 at
  the top, every sink at the same depth, at most 8 loads a net.
  ``make check-scan-enable`` times it against ``scan_clk`` at every ``SCE``
  pin, 2,237 flops and 21 gates in the partition and 15,534 flops and 123
  gates at the top flat: setup +14.754 ns and hold +0.388 ns at the top.
  Its first run found 16 flops unreached, behind ``cfg_rx``'s spare gate,
  whose enable the shift case analysis holds at 0; the report now holds
  such a gate open, as ``scan_en`` does in shift.
- The ten chains hold 1,553 to 1,555 flops, every flop but the spares,
  among them the two registers that release 1.3's patch had put on spare
  flops.
- ``make check-views`` finds the outlines, pins, pin order and partition
  places equal to release 1.4's, and refuses a partition with one pin moved.

The clock gates sit in the trees that the tree builder made behind them.
``make check-clock-tree`` gives ``core_clk`` 3.862 ns of insertion and
0.310 ns of skew (limits 5.1 and 0.7), the camera clocks 1.521 and 0.053,
and ``host_clk`` 2.005 and 0.240. Flat timing lists each of the 123 gates
with the worst setup and hold of its enable in func: +2.136 ns of setup at
the slow corner and +0.323 ns of hold at the fast one.

5. Mutants and Coverage
=======================

The top catches 25 of 30 drawn mutants and 19 of 20 control mutants,
against 27 and 20 at release 1.4, and sign-off's bar of 26 is missed. The
draw follows the RTL, and three of release 1.4's survivors are drawn again
(``sync_bit``'s first stage never reset, ``cfg_rx``'s ``spare_data[11]``
stuck at 0, ``host_down`` stuck at 0). The new ones are given in the
following table.

======= ======================================================== ===============================================
Mutant  Change                                                   Reading
======= ======================================================== ===============================================
7       ``u_seam2.zero_sad[2]`` stuck at 0                       only the margin compare of the seam search
                                                                 reads it; not traced further
24      ``flush`` inverted in ``u_view3``'s partial-line gate    the gate then stays shut while a stopped
        enable alone                                             camera flushes without a pixel, so the partial
                                                                 line is not cleared; open in every other cycle
100     ``!advance`` inverted in ``cfg_rx``'s spare gate enable  the gate then shuts when the spare word must
        (control)                                                load, which needs a refused configuration word;
                                                                 run ``workload`` has none, the others were not
                                                                 measured
======= ======================================================== ===============================================

Mutants 24 and 100 change only a gate's enable, which the bench sees only
when the gate's registers must load. The testbench is locked for this
release, so no run was added. The top's mutant score is listed as open in
``signoff/pending``, which makes the top's verdict SIGNOFF OPEN, and the
release bar, which admits nothing open, fails on it alone.

Branch coverage fell from 99.21% to 91.42% in the partition and from
98.69% to 93.44% at the top (bar 90%). The uncovered branches are the
implicit holds of the gated registers' own conditions: once the gate shuts
on the same condition, the simulator sees no clock edge with the condition
false. Line coverage is 99.31% and 98.93%.

6. Power
========

Power at the workload run, typical corner, is compared with release 1.4
by group in the following table. The top counts each partition with the
12.07 mW of the partition's own run, an estimate.

===================== ============ ============ ============ ============
Group                 bis_view 1.4 bis_view 1.5 top 1.4      top 1.5
===================== ============ ============ ============ ============
Clock                 4.25 mW      3.38 mW      11.59 mW     9.26 mW
Registers             9.85 mW      5.52 mW      31.05 mW     17.77 mW
Combinational         1.20 mW      1.19 mW      6.15 mW      6.01 mW
Macros and partitions 1.98 mW      1.98 mW      80.48 mW     59.64 mW
Total                 17.28 mW     12.07 mW     129.27 mW    92.69 mW
Target                --           14.69 mW     --           109.88 mW
===================== ============ ============ ============ ============

Both levels meet their targets, the partition by 30.2% and the top by
28.3% below release 1.4, against an estimate of 34% in run record "Power of
Release 1.4", whose plan gated every entry of the buffers separately and
counted no enable logic. Register power fell by 44% in the partition and 43%
in the top's own cells, clock power by 20%. ``make power-breakdown`` gives
the split by unit from the same runs.

7. Figures against Release 1.4
==============================

The main figures are compared with release 1.4's clean run in the
following table.

============================================== ===================== ===================== ===============================
Figure                                         Release 1.4           Release 1.5           Why it moved
============================================== ===================== ===================== ===============================
Sign-off, partition / top                      PASS 29 / PASS 31     PASS 29 / OPEN 29     ``frozen`` not applicable;
                                                                                           top mutants open
Power, partition / top                         17.28 / 129.27 mW     12.07 / 92.69 mW      clock gates (Section 6)
Partition setup / hold                         +2.047 / +0.058 ns    +1.815 / +0.073 ns    new layout
Partition shift setup / hold                   +17.923 / +0.058 ns   +18.172 / +0.073 ns   new layout
Top setup / hold, func (estimate)              +1.516 / +0.066 ns    +1.431 / +0.056 ns    new layout
Top setup / hold, shift (estimate)             +9.731 / +0.066 ns    +9.396 / +0.056 ns    new layout
Flat func setup / hold                         +1.489 / +0.046 ns    +1.227 / +0.051 ns    new layout
Flat shift setup / hold                        +12.836 / +0.046 ns   +14.617 / +0.043 ns   new layout; worst setup now
                                                                                           ``rst_n`` into a gate enable
Flat shift port bounds                         +9.626 ns             +9.303 ns             new layout
Gate enables, setup / hold (flat)              --                    +2.136 / +0.323 ns    new
``core_clk`` insertion / skew                  3.660 / 0.273 ns      3.862 / 0.310 ns      gates in the trees
``host_clk`` insertion / skew                  1.171 / 0.028 ns      2.005 / 0.240 ns      two gates on the host tree
Reset pins, worst recovery / release           +2.448 ns / 5.632 ns  +2.253 ns / 5.824 ns  new layout
IR drop, partition / top                       0.060% / 0.099%       0.052% / 0.096%       less current
Wire length, top                               3,205,655 um          3,326,287 um          new layout, ``scan_en`` tree
Cells of the synthesis, partition / top        11,515 / 32,641       11,589 / 32,634       gates and their enables
Coverage, lines / branches, top                99.16% / 98.69%       98.93% / 93.44%       Section 5
Coverage, lines / branches, partition          99.71% / 99.21%       99.31% / 91.42%       Section 5
Mutants, top                                   27 of 30, 20 of 20    25 of 30, 19 of 20    Section 5
Mutants, partition                             30 of 30, 20 of 20    30 of 30, 20 of 20    --
Throughput                                     768 cycles a row      768 cycles a row      --
Spares used / left, top                        13 / 1,163            0 / 1,666             respin; 4 tie-low cells an
                                                                                           island
Scan chains, longest                           1,554 (+0.05%)        1,555 (+0.10%)        the two patch registers
                                                                                           now on chains
============================================== ===================== ===================== ===============================

The worst paths were read in sign-off's reports. In func the top's worst
setup, +1.431 ns, is the read of strip bank 2 (``u_strip2.u_macro`` to
``rdata[22]``), an SRAM read as at release 1.4, and its worst hold, +0.056
ns at the fast corner, is the strip banks' write data into
``u_strip0.u_macro``. In shift the top's worst setup is the strip output
``strip_data[8]`` against its bound (+9.396 ns). The partition's worst setup
runs from ``row_pos[3]`` to the resampler's ``divisor[15]`` (+1.815 ns), and
its worst hold is a line store mask into ``u_line_odd.u_macro`` (+0.073 ns).
The latest gate enable is ``u_seam1``'s overlap-line gate (+2.136 ns), then
``u_blend3``'s step gate and the warp's near-word gate, all with over 2 ns
to spare. In flat shift timing the worst hold is a scan input into
``u_cfg_rx.head_addr[3]`` at the fast corner (+0.043 ns), and the output
FIFO's write pointer into its first synchronizer stage, which had +0.000
ns in the layout try, has +0.052 ns. The host clock's insertion grew with
its two gates and stays within its limit by 0.695 ns.

8. Seed Regression
==================

``make seeds SEEDS=3000-3199 SEEDS_JOBS=6`` ran every run of ``make bench``
over seeds 3000 to 3199, a range not used before, and the 44 named cases, on
a clone at ``1816b75`` beside the top's sign-off: 3,244 runs, 0 failed, in
39 min 22 s. Over the 200 seeds ``resetupper`` released its first row 0 rows
past the first strobe's row 7 times, 1 row 182 times, 2 rows 8 times, 3
rows twice and 4 rows once (seed 3079), within the bound of 4 rows but with
no margin on that seed, as one seed of 100 to 299 had on release 1.3.

9. Hand-off
===========

``make handoff`` wrote both sets and read them back in fresh timer
sessions, with the figures of the following table.

========== ===== ====== ========== ========= ======
Level      Mode  Corner Setup (ns) Hold (ns) Result
========== ===== ====== ========== ========= ======
bis_view   func  slow   +1.443     +0.187    pass
bis_view   func  fast   +3.555     +0.052    pass
bis_view   shift slow   +18.148    +0.187    pass
odell_bis  func  slow   +1.227     +0.144    pass
odell_bis  func  fast   +3.893     +0.051    pass
odell_bis  shift slow   +9.303     +0.090    fail
odell_bis  shift fast   +13.394    +0.040    fail
========== ===== ====== ========== ========= ======

The top's shift read-back fails on the 16 flops of ``cfg_rx``'s spare word,
which it finds unconstrained. The shift constraints hold ``cfg_valid`` at 0,
so the spare gate's enable is 0, and the timer then takes the gate's output
as constant 0 although its test enable, ``scan_en``, is 1 and opens it.
Sign-off's shift timing passes, and the scan shift simulation of ``make
checks`` shifts all ten chains through these flops, so the chains work; but
a timer reading the hand-off set in shift sees these 16 flops unclocked.
The item is listed open; a later release can take ``cfg_valid`` out of the
shift mode's case analysis or give that enable a term that the mode opens.

10. Checksums
=============

The layouts that sign-off judged have the SHA-256 checksums of the
following table. The layout pictures in ``doc/`` were drawn from an earlier build of the
same RTL and flow, whose DEFs have the same checksums.

============================================= ================================================================
File                                          SHA-256
============================================= ================================================================
``build/bis_view/final/bis_view.gds``         d7aebfca978bb9f152bf9cd1312c3f7aa90da481caf4bae60e685c0f26653e5c
``build/bis_view/final/bis_view.def``         c66d368ce16ba8a3fb42264d6554f355c644661b06ecf63a2730ab8cc3292677
``build/bis_view/abstract/bis_view.lef``      9764018075306ccdbadea12f64faf91d87e608cf5d3660b13ae23f799bf17be7
``build/odell_bis/final/odell_bis.gds``       939a11f2a62560aa4a41b260f318f148e49f7b4fa650421086d55881d8cfda51
``build/odell_bis/final/odell_bis.def``       f35c39eafd4c84e730c1b4ad39e7178348226d02c1b1c0d987b915f80ef8c5d6
``build/odell_bis/synth.v``                   cf20b4dac03abf22cd7d3429f1c59a374e1eccd8fa07ea715dacd77226e525e5
============================================= ================================================================

Not run on release 1.5: ``make top-decks`` (the stricter antenna deck and
the density deck), ``make release-1.4`` in this clone (it ran to completion
in the layout try), and a test generator.
