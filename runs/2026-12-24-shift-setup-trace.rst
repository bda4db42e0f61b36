.. ==========================================================================
.. 2026-12-24-shift-setup-trace.rst -- top shift setup, release 1.1 to 1.2
.. ==========================================================================

==========================================
Top Shift Setup from Release 1.1 to 1.2
==========================================

In shift every register of ``odell_bis`` takes ``scan_clk``, through the
``core_clk`` mux and tree, through the ``host_clk`` mux and tree, or through
the ``scan_clk`` pin of each partition. The strip outputs, ``strip_valid``
and ``cfg_ready`` are bounded by ``set_max_delay 16.0`` from the launching
register, with no output delay. The top's shift setup slack at sign-off's
slow corner fell from +11.127 ns in release 1.1 to +9.732 ns in release 1.2,
by 1.395 ns. The run record "Release 1.2" traced 0.41 ns of this to the
``core_clk`` tree and left the rest open. This record traces the whole move
on the routed tops of both releases. Nothing was rebuilt, and no make target
or sign-off run was started.

1. Runs
=======

Both releases were timed with the same small script in ``openroad
-threads 4``, which reads what sign-off's shift timing reads at the slow
corner: the flow platform's cell Liberty, the SRAM views of sign-off's run,
the release's partition timing view ``bis_view_slow.lib``, the release's
routed DEF and SPEF, and ``constraints/odell_bis_shift.sdc`` sourced from
the release's commit, with every clock propagated and on-chip variation on.
The inputs are given in the following table.

=========== ========= ================================================ ============================
Release     Commit    Routed top (DEF SHA-256)                         Partition slow view
=========== ========= ================================================ ============================
1.1         d1a3f61   ``r11_build/odell_bis/eco/final`` (``afe18b74``) ``d9093ef5``
1.2         c321fc2   ``rel12_build/odell_bis/final`` (``42ea02aa``)   ``a3255cf4``
=========== ========= ================================================ ============================

The shift SDC and ``odell_bis_common.sdc`` are byte for byte the same at
both commits (MD5 ``492de370...`` and ``2a72c176...``). The builds are
those under ``/var/cache/odell_bis``. Their DEF, GDS and partition Liberty
checksums equal those of the release records.

Release 1.1's sign-off folders are not on disk, so its sign-off parasitics
were made again. The routed DEF of each release was extracted in
``openroad`` with OpenRCX, the kit's ``IHP_rcx_patterns.rules``, the via
resistances that sign-off's parasitics log of release 1.2 sets, and 12%
more capacitance by the SPEF unit. For release 1.2 this gave a SPEF equal
to sign-off's ``slow_1p08V_125C.spef`` in every line but the date, and the
timer then gave sign-off's +9.7319 ns to the digit. For release 1.1 it gave
+11.1271 ns, the record's +11.127 ns. All figures below come from these two
runs unless another is named. The same timing was also run on the flow's
own SPEF of each release (``odell_bis_slow.spef``) as a check on the
extraction.

The runs are given in the following table.

=============================================================== ========================================
Run                                                             Result
=============================================================== ========================================
OpenRCX on the release 1.2 DEF                                  SPEF equal to sign-off's but the date
OpenRCX on the release 1.1 DEF                                  41,653 nets extracted
Shift timing, release 1.2, sign-off's SPEF                      worst ``strip_data[12]`` +9.7319 ns
Shift timing, release 1.1, its OpenRCX SPEF                     worst ``cfg_ready`` +11.1271 ns
Shift timing, release 1.2, the flow's SPEF                      worst ``strip_data[12]`` +9.6687 ns
Shift timing, release 1.1, the flow's SPEF                      worst ``cfg_ready`` +11.0793 ns
Routed netlists traced from the ``scan_clk`` port               loads and buffers of every net ahead of
                                                                the clock muxes
DEF read for places and pin spans of the ``scan_clk`` nets      Section 4
=============================================================== ========================================

On the flow's SPEF the worst path moves by 1.411 ns against 1.395 ns on
sign-off's, so the move does not come from the extraction.

2. Worst Bounded Outputs
========================

The worst bounded outputs of both releases are given in the following
table (sign-off's extraction, slow corner, slack in ns).

======== ==================== ========= ==================== =========
Rank     Release 1.1          Slack     Release 1.2          Slack
======== ==================== ========= ==================== =========
1        ``cfg_ready``        +11.1271  ``strip_data[12]``   +9.7319
2        ``strip_data[8]``    +11.1529  ``strip_data[11]``   +9.8022
3        ``strip_data[0]``    +11.1861  ``strip_data[16]``   +9.8691
4        ``strip_data[16]``   +11.2291  ``cfg_ready``        +9.8763
5        ``strip_data[20]``   +11.2381  ``strip_data[25]``   +9.8837
16       ``strip_data[12]``   +11.2999  --                   --
======== ==================== ========= ==================== =========

Release 1.1's worst shift path was therefore ``cfg_ready``, not
``strip_data[12]``, which was 16th of its 34 bounded outputs. The launching
registers of all 34 outputs lie within 8 ps of each other on the host tree
in release 1.1 (3.779 to 3.787 ns) and within 13 ps in release 1.2 (5.217
to 5.230 ns), so the worst endpoint is chosen by its data path alone.

The two worst paths begin as follows in the timer's report (arrival in ns,
launch clock only)::

   release 1.1, cfg_ready
     0.1067 ^ scan_clk (in)
     0.3231 ^ wire19675/X (sg13g2_buf_8)
     0.6161 ^ wire19676/X (sg13g2_buf_8)
     2.9219 ^ u_host_clk_mux.u_mux/A1 (after 20 host_scan_clk_delay buffers)
     3.7868 ^ u_cfg_rx.cfg_ready$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   release 1.2, strip_data[12]
     0.0656 ^ scan_clk (in)
     0.4211 ^ fanout17922/X (sg13g2_buf_2)
     0.8708 ^ fanout17923/X (sg13g2_buf_2)
     1.3225 ^ fanout17924/X (sg13g2_buf_2)
     1.8167 ^ fanout17925/X (sg13g2_buf_2)
     4.3706 ^ u_host_clk_mux.u_mux/A1 (after 23 host_scan_clk_delay buffers)
     5.2266 ^ u_out_fifo.strip_data[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)

3. Breakdown
============

The worst path of each release is split along its own stages in the
following table (ns).

================================================== =========== =========== =========
Part                                               1.1         1.2         Move
================================================== =========== =========== =========
``scan_clk`` port to the last shared buffer        0.6161      1.8167      +1.2006
Host delay buffers to ``u_host_clk_mux`` A1        2.3058      2.5539      +0.2481
Host mux and tree to the launching register        0.8649      0.8560      -0.0089
Launch clock latency                               3.7868      5.2266      +1.4398
Data path, register to port                        1.0861      1.0415      -0.0446
Arrival                                            4.8729      6.2681      +1.3952
Bound (``set_max_delay``)                          16.0000     16.0000     0
Output delay                                       0           0           0
Slack                                              +11.1271    +9.7319     -1.3952
================================================== =========== =========== =========

The last shared buffer is the one whose net feeds both the ``core_clk``
mux and the first host delay buffer (``wire19676`` in release 1.1,
``fanout17925`` in release 1.2). No clock uncertainty enters, since the
bound ends at a port with no output delay.

The host delay buffers are sized at the tree stage so that the host tree's
mean shift arrival meets the ``core_clk`` tree's. The launch latency is
therefore better split by what sets it, as in the following table. The
means are those of the late rising arrivals at the 6,159 top registers of
the ``core_clk`` tree and the 425 of the ``host_clk`` tree, in both
releases.

================================================== =========== =========== =========
Part                                               1.1         1.2         Move
================================================== =========== =========== =========
``scan_clk`` port to ``u_core_clk_mux`` A1         0.6906      1.8415      +1.1509
``core_clk`` tree, A1 to its registers' mean       2.9645      3.3948      +0.4303
Host registers' mean against the core mean         +0.1279     -0.0082     -0.1361
Launching register against the host mean           +0.0038     -0.0015     -0.0053
Launch clock latency                               3.7868      5.2266      +1.4398
Data path, register to port                        1.0861      1.0415      -0.0446
Slack move                                         --          --          -1.3952
================================================== =========== =========== =========

The parts add up to the whole 1.395 ns. For the same endpoint,
``strip_data[12]`` moved from +11.2999 to +9.7319 ns (-1.5680 ns): its
launch latency by +1.4399 ns and its data path by +0.1281 ns (0.9134 to
1.0415 ns).

4. Cause
========

Most of the move, 1.151 ns, lies ahead of the clock muxes. Commit
``c321fc2`` gives each partition chain a lockup latch at the partition's
``scan_out`` pin, clocked by a buffer of its own (``scan_lockup_N_clock``,
``sg13g2_buf_2``) that the stitch stage joins to the net at the
partition's ``scan_clk`` pin. Before the tree stage that net is the
``scan_clk`` port's net, so the port's net grows from 6 loads to 14, spread
along the band from x = 830 to 3,960 um. The library's fanout limit is 8,
and the repair in ``3_3_place`` (16 fanout violations against 15 in release
1.0's build, from which release 1.1 comes) chained the net through
``fanout17922`` to ``fanout17927`` (four ``sg13g2_buf_2``, then two
``sg13g2_buf_1``). The two clock muxes hang on the fourth buffer. The net
spans and loads are given in the following table.

================== ========= =================== ============ ============ ============
Release            Stage     Buffer              Span (um)    Load (fF)    Slew (ns)
================== ========= =================== ============ ============ ============
1.1                1         ``wire19675``       1,099        141          0.133
1.1                2         ``wire19676``       1,146        200          0.168
1.2                1         ``fanout17922``     644          98           0.319
1.2                2         ``fanout17923``     530          89           0.289
1.2                3         ``fanout17924``     644          97           0.315
1.2                4         ``fanout17925``     621          111          0.358
================== ========= =================== ============ ============ ============

The span is the half perimeter of the net each buffer drives. In release
1.1 two ``sg13g2_buf_8`` carry ``scan_clk`` from the port at the east edge
(x = 4,134 um) to the muxes near x = 2,000 um in 0.51 ns. In release 1.2
four ``sg13g2_buf_2`` each drive about 100 fF at 0.29 to 0.36 ns slew and
take 1.75 ns. The tree stage's own estimate saw part of this: its log gives
the host mux input before the delay buffers at 1.968 ns in release 1.2
against 1.322 ns in release 1.0's build.

Both trees sit behind this common path, and the host delay buffers follow
the ``core_clk`` mean, so the host registers, and with them every strip
output's launching register, came 1.151 ns later. The ``core_clk`` tree's
own delay from its mux input to its registers' mean rose by 0.430 ns, which
is the 0.41 ns that the release 1.2 record found in the functional
insertion. The host delay buffers followed it with three more buffers (20
to 23, +0.248 ns). They made up less than the 0.430 ns because the host
tree met the core mean more closely after routing in release 1.2. The tree
stage aims at the mean within half a buffer on placement estimates (aim
3.312 ns in release 1.0's build, 4.344 ns in release 1.2), and routing left
the host mean 0.128 ns late in release 1.1 and 0.008 ns early in release
1.2, which returns 0.136 ns.

The data path returns 0.045 ns only because the worst endpoint changed. In
release 1.1 ``cfg_ready`` was worst, its register driving 102 fF and a
505 um net to ``rebuffer4143`` (0.620 ns from clock to Q). In release 1.2
that register sits 15 um from its buffer, and ``strip_data[12]`` is worst,
with one more buffer stage on its output than in release 1.1
(``rebuffer10959``, ``rebuffer4135`` and ``output17871`` against
``rebuffer4173`` and ``output18240``).

The constraints did not move. The two SDC files are equal at both commits,
the shift SDC sets no clock latency, and the strip bound is a plain 16 ns.
The reference register of the scan port budgets did change (on sign-off's
extraction ``u_row_out.row_offsets[11]`` in release 1.1 and
``u_cfg_rx.u_fifo.store[1][7]`` in release 1.2), and the mean ``scan_clk``
arrival rose from 3.488 to 4.980 ns. The scan ports' budgets count from that
register and move with the tree, but the strip outputs' bound does not.
They therefore take the whole later tree as lost slack. The spare islands
enter only through the new placement.

The common ``scan_clk`` path can be brought back to release 1.1's by
keeping the eight lockup clock buffers off the port's net, for example by
feeding them from a branch of their own or from each partition's delayed
``scan_clk``. Neither was tried. Note also that the tree stage inserts each
partition's ``scan_clk`` delay buffers in front of the partition pin alone,
so the lockup clock buffers stay on the undelayed net, ahead of the
partition's delay buffers. The stitch stage's comment describes them as
driven by ``scan_clk`` at the pin. The lockup latches' own timing was not
checked here.

5. Commands
===========

Each timer run was started as follows, with the release's files in the
script's environment::

   openroad -no_splash -threads 4 -exit shift_paths.tcl

The script reads the LEF files and the DEF, then the Liberty files, the
SPEF, the shift SDC from the release's commit (``git show
d1a3f61:constraints/odell_bis_shift.sdc`` and the same for ``c321fc2``),
and the SPEF once more. It then reports the worst paths with::

   report_checks -path_delay max -to [get_ports strip_data[12]] -format full_clock_expanded \
     -fields {slew cap input_pins fanout} -digits 4
   find_timing_paths -path_delay max -to [get_ports {strip_data[*] strip_valid cfg_ready}] \
     -group_path_count 100 -endpoint_path_count 1 -sort_by_slack

The tree means come from ``get_property <pin> arrival_max_rise`` at every
register reached from each mux output through buffers, inverters and
clock gates. The extraction ran in ``openroad -threads 4`` with
``define_process_corner -ext_model_index 0 X``, ``extract_parasitics
-ext_model_file IHP_rcx_patterns.rules`` and ``write_spef``, after the via
resistances were set. The netlists were traced from the ``scan_clk`` port
with a short Python script on ``final/odell_bis.v`` of each release and on
``3_2_stitch.v`` and ``3_3_place.v`` of both builds.

6. Not Traced and Not Run
=========================

- The whole 1.395 ns is split into parts above, and none of it is left
  unassigned. Two parts were not traced further: the 0.430 ns rise of the
  ``core_clk`` tree itself, which comes with the new placement and tree,
  and the 0.136 ns change in how closely the host tree met the core mean
  after routing.
- Release 1.1's sign-off SPEF was made again (Section 1). Its run gives the
  record's +11.127 ns, but sign-off's own report of release 1.1 was not
  seen.
- Only setup at the slow corner in shift was timed. Hold, the typical and
  fast corners, the functional mode and the flat check with the partitions'
  netlists were not run.
- The lockup latches' timing with their clock ahead of the partition's
  delay buffers was not checked.
- No fix was built or timed.
