.. ==========================================================================
.. 2026-12-23-rtl-timing-reset-safety.rst -- RTL paths, broadcasts and resets
.. ==========================================================================

======================================================
RTL Timing Paths, Broadcasts and Reset Crossings
======================================================

The RTL of both levels was changed to shorten the longest register paths of
the partition, to put a register at each end of the long broadcasts of the
top, and to make two transfers between reset domains safe. Both levels were
taken through placement before and after the change with the same flow
scripts, at the slow corner with 5% derates on cells and nets, wire
estimates and ideal clocks. The figures of the top rest on the partition's
placed abstract and are estimates. ``SEAM_SHIFTS`` is 4 in both runs.

1. Partition Paths
==================

Synthesis trades every spare nanosecond of a path for area. A 40-bit
accumulator written as a carry-select pair of 20-bit halves, synthesized
alone, arrived at 9.2 ns like the plain sum, so the long sums were cut by
registers instead. The worst paths before the change were the following.

::

   1.319  u_warp.centre_q[9]/Q -> u_warp.scaled[26]/D
   1.320  u_warp.square[2]/Q -> u_warp.square[37]/D
   1.347  u_warp.position[0]/Q -> u_warp.position[37]/D
   1.455  u_resampler.tag[1][2]/Q -> u_resampler.divisor[23]/D
   1.559  u_resampler.tag[2][0]/Q -> u_resampler.pending_skip/D
   1.584  u_resampler.divisor[1]/Q -> u_resampler.remainder[2]/D
   1.625  enc_held[1]/Q -> u_resampler.line_tag[23]/D
   1.774  u_warp.fa_q[1]/Q -> u_warp.buffer_store[1][9]/D

The changes are listed in the following table.

=============================== ==========================================================
Unit                            Change
=============================== ==========================================================
``warp`` position and slope     Kept as 20-bit low halves and high halves with registered
                                carries. The high halves are formed one stage later, in a
                                new pipeline stage ahead of the sample index.
``warp`` start values           K2 C, K1 C and C^2 are formed lowest bit first with 17-bit
                                adders, then K2 C^2 two bits a cycle. The start of a row
                                takes 22 cycles instead of 12.
``warp`` angular blend          The product of the angular weight and the line difference
                                is registered before the final sum.
``warp`` data registers         The products and sums carry no reset, because each row
                                loads them before they are read. The datapath reset tree
                                drives 786 loads instead of 817.
``resampler`` FIFO output       The popped word and the tag base are registered. The tag is
                                still the position held in the cycle of the pop.
``resampler`` spans             tag(n+1) - tag(n) is formed as each line completes.
``resampler`` decision          Compare, select, and two cycles per quotient bit. The flags
                                are out 15 cycles after row_pos changes or a line completes.
=============================== ==========================================================

A unit test outside the repository compared the position of the new warp
with P(x) of the Odell-BIS Interface Specification, Section 7.3, for 200 rows
of 512 pixels with random coefficients and the extreme values of K0, K1, K2,
``CENTRE`` and the seam offset. All 102,400 positions were equal.

The results are given in the following table.

=============================== ==================== ====================
Figure                          Before               After
=============================== ==================== ====================
core_clk WNS (ns)               +1.319               +1.990
Longest path, arrival (ns)      6.73                 6.06
Registers after synthesis       2,048                2,237
Placed cells                    13,368               13,240
Core                            984.48 x 737.10 um   984.48 x 752.22 um
Placed utilization              57.7%                57.7%
Datapath reset loads            817                  786
=============================== ==================== ====================

The worst paths after the change end in the split sums of the warp and in
the resampler's tag base::

   1.990  u_warp.phase[2]/Q -> u_warp.pos_high[18]/D
   2.050  u_warp.phase[2]/Q -> u_warp.slope_low[19]/D
   2.060  enc_held[1]/Q -> u_resampler.tag_base[23]/D
   2.074  row_pos[11] -> u_resampler.remainder[13]/D

A first version kept every new register on the datapath reset. The reset
tree then grew to 1,036 loads and 258 buffers, and the floorplan check failed
on 58.02% placed utilization against the band of 56% plus or minus 2 points.
Taking the data registers off the tree brought it back to 57.7%.

2. Top-Level Broadcasts
=======================

The changes at the top are listed in the following table.

=============================== ==========================================================
Path                            Change
=============================== ==========================================================
Encoder position                One register copy per partition after ``enc_sync``, and a
                                registered row from the encoder inside ``row_sched``.
``row_pos``                     One register copy per partition.
``row_ready``, ``row_skip``     Registered in ``row_sched`` before the decision. A stale
                                flag can be read for three cycles after a move of
                                ``row_pos``, well inside the eight that are ignored.
``row_go``                      ``seam_search`` clears its sums from a local copy, and
                                ``blend`` starts from a local copy. ``done`` still drops
                                with ``row_go`` itself, with ``offsets_ready``.
``vout_ready``                  Held twice in ``blend``, once for the partition pin and
                                once for the local logic.
=============================== ==========================================================

The broadcast copies have no reset, since they load on every edge of the 16
cycles of ``rst_n``. With a reset they put the top's reset tree across the
die, and recovery at the copies near ``u_view3`` failed by 0.767 ns before
repair.

Timing before setup repair (port buffers and electrical repair only) moves
with each placement. The paths named above gave the following figures.

============================================== =============== ===============
Path, before setup repair                      Before (ns)     After (ns)
============================================== =============== ===============
``row_go`` into ``u_seam0`` to ``u_seam2``     +2.426          +4.571
``enc_sync`` to ``u_view3/enc_pos``            +1.076          +1.693, +5.316
``row_pos`` to ``u_view3/row_pos``             -1.841          +2.356
``u_view3/row_ready`` into ``row_sched``       -3.749          +6.739
``u_view_ctrl3.live`` into ``row_sched``       -5.024          +2.306
``enc_sync`` to the row from the encoder       none            -2.125
============================================== =============== ===============

The first figure after the change ends at a ``done`` flag, since no sum is
cleared by ``row_go`` any more. The second ``enc_sync`` figure is the copy at
``u_view3`` to the pin. The last path is a plain 2 mm wire ahead of an
18-bit increment, and keeps +2.894 ns after setup repair with five buffers.
The first placement of the top, with ``SEAM_SHIFTS`` at 8, saw -1.127 ns on
``row_go`` to ``u_seam0``.

After setup repair the results are given in the following table.

=============================== ==================== ====================
Figure                          Before               After
=============================== ==================== ====================
core_clk WNS (ns)               +1.235               +1.018
Worst path                      ``u_strip3`` read    ``u_strip2`` read
Worst path without an SRAM      +1.446               +1.150
Placed cells                    39,463               39,876
Registers after synthesis       6,348                6,580
=============================== ==================== ====================

The worst path is the 512x64 read into the wrapper's register at the macro
pins, which moved between +1.02 and +1.29 ns over five placements of the same
RTL. The worst path without an SRAM is now the bank arbiter, from
``u_blend0.word_state`` to ``u_strip_store.bank_wdata``, and was the link of
``row_pos`` to ``u_view3`` before.

3. Reset Crossings
==================

A camera reset alone flushed the partial line and the FIFO's read half
asynchronously, while the line table, the slot counter and the line store
ports ran on the datapath reset. An assertion near a clock edge could leave
the line store port register with a write flag and a half-cleared address,
which can overwrite a stored line that a finishing row still reads. The
camera reset is now brought into the core clock by ``u_camera_core_reset``
and synchronized by ``u_flush_sync``. The partial line is cleared
synchronously from there, the FIFO's read half is reset in the same cycle
while the resampler already ignores it, and the line store port is on the
datapath reset, so an issued write is never cut.

The packet decoder of ``cfg_rx`` is cleared by the FIFO's core-half reset,
while the registers it writes are cleared by ``rst_n`` alone. A host reset
near a clock edge could clear the decoded target, address and data while
they were sampled, and leave a register half written. The packet fields now
have no reset, and only the write strobe passes into the ``rst_n`` registers,
through ``u_sync_write``. A write then lands whole or not at all, two cycles
later than before.

4. Checks
=========

The testbench passed all 11 runs on the final RTL. The resets, restart and
crossing runs were repeated from random start states with ten seeds of the
initial values and five seeds of the stimulus, and all passed. The
four-state simulator passed the resets, workload and restart runs. The
equivalence check proved the stitched partition equal to the RTL, the
floorplan check passed 17 of 17 items, and the early sign-off of both levels
and the sign-off design and bench checks of both levels passed.

5. Not Changed or Not Checked
=============================

The lockstep take of ``strip_store`` and ``blend`` was left as it is. Its
paths kept 2.18 to 2.60 ns after setup repair in the placement that was
measured, and the bank arbiter next to it 1.15 to 1.58 ns over these
placements. Taking the decision one cycle
ahead means evaluating every term of the next cycle for both outcomes of the
present take, which doubles that logic, and each seam lane must still reach
its bank within six cycles.

The read of ``centre_q`` in the warp's start values was checked for an index
past bit 9 and has none: the register shifts left and only bit 9 is read,
once for each of the ten bits. The lint of both simulators reported nothing
there. The block was replaced by the new start values above.

The reset crossings were checked by reasoning and by the testbench's reset
runs, not by a test that asserts a reset in each cycle of a line completion
or of a packet. Hold, the clock trees and routing were not run on the new
RTL.
