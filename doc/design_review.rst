.. ==========================================================================
.. design_review.rst -- review findings on the Odell-BIS plan
.. ==========================================================================

=========================
Odell-BIS Design Review
=========================

The architecture plan of Odell-BIS was reviewed before any design work by
reviewers who had no part in it and were given only the requirements and the
plan. They worked concrete cases through it step by step, recomputed its
budgets, and reported only the faults that they could show with a failing
case. Findings R1 to R14 came from that review, R15 to R20 from a second
reading of the plan and R21 from a unit test of the partition. The plan was
fixed for each, as the Odell-BIS Specification and the Odell-BIS Interface Specification now describe. The
following table keeps each finding with its fix, the test or run that covers
it, and the result.

+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| ID   | Severity | Failing case                           | Fix                                    | Test or run                    | Result      |
+======+==========+========================================+========================================+================================+=============+
| R1   | serious  | A link reset with ``host_clk`` running | Both halves of every two-clock FIFO    | Resets run, with               | not run yet |
|      |          | cleared only the host halves of        | are reset together. ``host_rst_n``     | ``host_rst_n`` alone mid-row   |             |
|      |          | ``out_fifo`` and ``cfg_rx``. With the  | takes the same path through            | and mid-packet while the clock |             |
|      |          | write pointer at 300 and the read      | ``host_ctrl`` as a host clock stop,    | runs and a view disable        |             |
|      |          | pointer at 180, the host half          | and a view disable asserts             | mid-line, each with a          |             |
|      |          | restarted from 0 and sent words again  | ``cam_rst_n`` and ``core_rst_n``.      | scoreboard that fails on a     |             |
|      |          | that the host already had, and the     |                                        | missed or repeated word.       |             |
|      |          | configuration FIFO applied stale       |                                        | Assertions in each FIFO        |             |
|      |          | packets. A view disable cleared only   |                                        | wrapper, and its model check   |             |
|      |          | the read half of ``cam_fifo``.         |                                        | with a reset in every cycle of |             |
|      |          |                                        |                                        | a transfer.                    |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R2   | serious  | A camera stop mid-row reset the warp   | The present set changes only at        | Restart run, with the other    | not run yet |
|      |          | at a pixel that depended on the phase, | ``row_go``. A stopping view finishes   | views bit-exact in the stop    |             |
|      |          | so the present neighbour's seam        | its row from its line store, and a     | row, the rejoin row and every  |             |
|      |          | columns held half-merged or            | restarted view rejoins at the first    | row between, and the restarted |             |
|      |          | six-row-old data. A rejoining view     | row whose bracketing lines it holds,   | view exact within two rows.    |             |
|      |          | held ``row_go`` for up to 2,300 cycles | without holding up the other views     |                                |             |
|      |          | while the present views' line stores   | (see R16).                             |                                |             |
|      |          | were overwritten.                      |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R3   | serious  | ``view_regs`` was in the datapath      | ``view_regs`` runs on the ungated core | Restart run with coefficients  | not run yet |
|      |          | reset domain, so a camera power cycle  | clock and is cleared only by the new   | other than the reset values in |             |
|      |          | cleared ``K0``, ``K1``, ``K2`` and the | partition pin ``rst_n``.               | every view. Configuration run  |             |
|      |          | grid settings, and every row after the |                                        | with writes to a disabled and  |             |
|      |          | rejoin was wrong. A write to a gated   |                                        | missing view and in the first  |             |
|      |          | view was taken by ``cfg_rx`` and lost. |                                        | cycle after each reset ends.   |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R4   | serious  | In shift, ``core_rst_n`` and           | In scan mode every asynchronous reset  | Scan shift simulation through  | not run yet |
|      |          | ``cam_rst_n`` of the partitions came   | pin, synchronizer stages included, is  | every chain of the top netlist |             |
|      |          | from scanned flops in ``view_ctrl``,   | driven from the ``rst_n`` port,        | with the partitions in place,  |             |
|      |          | so shifted data pulsed them and        | through the partition pin ``rst_n``    | from a random start state.     |             |
|      |          | cleared whole partition domains.       | inside a partition.                    |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R5   | serious  | Each seam pixel needed its own read    | Seam words are merged a word at a      | Assertion in ``blend`` on      | not run yet |
|      |          | and write, 7 accesses in 6 cycles per  | time. Each is read once ahead of its   | every seam pixel from the      |             |
|      |          | stream on a single-port bank and 14 in | pixels, its lanes are merged in a      | top's port register to its     |             |
|      |          | 6 cycles in banks 1 and 2, where two   | register, and it is written with a     | bank write, at most six        |             |
|      |          | seam streams meet. Stalled pixels then | lane mask within six cycles. Plain     | cycles, in the workload run    |             |
|      |          | broke the six-cycle bound.             | pixels are written once per word, and  | and the back-pressure run.     |             |
|      |          |                                        | the arbiter keeps ``row_out`` out of   |                                |             |
|      |          |                                        | the fixed seam cycles.                 |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R6   | serious  | With back-to-back rows the offset      | ``row_sched`` releases row r + 1 only  | Seam run with back-to-back     | not run yet |
|      |          | decided at the end of row r reached    | after ``seam_loop`` has applied the    | rows and a set misalignment,   |             |
|      |          | the warps after row r + 1 had started, | offsets of row r, so the lag is        | bit-exact to the model in      |             |
|      |          | so the correction came a row late and  | exactly one row in the RTL and in the  | every row.                     |             |
|      |          | overshot, and views 1 to 3 missed the  | model.                                 |                                |             |
|      |          | reference model.                       |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R7   | serious  | On a featureless overlap, or with a    | A residual is taken only when it beats | Seam run with a flat overlap   | not run yet |
|      |          | view missing, the sums tied or were    | the zero-shift sum by ``SEAM_MARGIN``, | and with a view missing for 40 |             |
|      |          | noise. The integrator drifted by 4     | a tie gives 0, offsets saturate at     | rows, in which the offsets     |             |
|      |          | pixels a row on a fixed tie-break, and | ``SEAM_WINDOW``, and a seam that       | stay put, and the capture      |             |
|      |          | the 10-bit offset wrapped after 32     | touches a missing or rejoining view    | range at plus and minus        |             |
|      |          | rows.                                  | holds.                                 | ``SEAM_SHIFTS``/2.             |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R8   | serious  | TopMetal2, the top's only supply       | Vertical TopMetal1 straps over the     | The top's first floorplan with | not run yet |
|      |          | layer, runs horizontally like the      | top's cell areas connect TopMetal2 to  | its grid, through the flow's   |             |
|      |          | Metal1 rails, so about 90% of the      | the rails.                             | supply check and the grid      |             |
|      |          | top's rows had no supply path.         |                                        | check of sign-off.             |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R9   | serious  | A missing view left its seam columns   | At a seam whose other view is missing, | Restart run and view disable   | not run yet |
|      |          | with only the neighbour's weighted     | the present view writes its pixel at   | in the resets run, each        |             |
|      |          | contribution and its own columns with  | full weight, the columns of a missing  | checking every column of the   |             |
|      |          | a row six rows old, and its seam       | view get ``FILL``, and the seam holds  | row against the model.         |             |
|      |          | search still fed ``seam_loop``.        | its offset.                            |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R10  | moderate | With host back-pressure and the host   | ``row_sched`` releases a row only when | Back-pressure run, with        | not run yet |
|      |          | clock running, no row was ever         | a strip row is free, and otherwise     | ``strip_ready`` low for ten    |             |
|      |          | dropped. The output FIFO holds less    | drops it whole for every view and      | rows and then whole rows again |             |
|      |          | than half a row, the strip rows filled | counts it.                             | with the dropped count in the  |             |
|      |          | in five rows, and back-pressure        |                                        | header.                        |             |
|      |          | reached the warps and then the line    |                                        |                                |             |
|      |          | stores.                                |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R11  | moderate | One header word could not hold the row | Two header words, so a row is 582      | Workload run, checking the     | not run yet |
|      |          | number, four flags, a dropped count    | words and takes 87.3% of the host      | header fields and the row      |             |
|      |          | and three 10-bit offsets, which need   | link.                                  | length against the model.      |             |
|      |          | more than 54 bits.                     |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R12  | moderate | Status counters in ``view_regs`` had   | The registers are write-only, and what | The Odell-BIS Interface        | not run yet |
|      |          | no read path, so synthesis would       | the host needs is in the row header.   | Specification lists every      |             |
|      |          | remove them.                           |                                        | register and header field, and |             |
|      |          |                                        |                                        | the configuration run writes   |             |
|      |          |                                        |                                        | each register.                 |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R13  | moderate | The outline was sized before scan      | The outline is derived from the cell   | The floorplan check in CI,     | not run yet |
|      |          | replacement, so a partition reached    | area after scan replacement.           | which reads the partition's    |             |
|      |          | about 60% utilization at its first     |                                        | utilization at the first       |             |
|      |          | placement instead of 56%.              |                                        | placement.                     |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R14  | moderate | Synthesized cells were to be set       | Cells are counted as ``placed_cells``  | The first placement's cell     | not run yet |
|      |          | against a target of placed cells, and  | counts them at the first placement,    | count, in the table of runs    |             |
|      |          | ``SEAM_SHIFTS`` moves the total by     | the measured size is recorded beside   | and in the measured size of    |             |
|      |          | only a few thousand cells against an   | the planned one with its reason, and   | the Odell-BIS Specification,   |             |
|      |          | estimate 32% short. The strip totals   | the strip figures are corrected to 312 | Section 2.                     |             |
|      |          | were misstated.                        | words a row and 1,872 in all.          |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R15  | serious  | Nothing told a partition which grid    | ``row_sched`` broadcasts the awaited   | Restart run.                   | not run yet |
|      |          | row was being released, so a restarted | row on the new partition port          |                                |             |
|      |          | view could stream the wrong row.       | ``row_pos``, and a view answers        |                                |             |
|      |          |                                        | ``row_ready`` only for that row.       |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R16  | serious  | A restarted view whose camera lagged   | A view that holds no line, or whose    | Restart run.                   | not run yet |
|      |          | the others in line phase was never     | oldest line is past the row, shows     |                                |             |
|      |          | waited for, and so never rejoined.     | ``row_skip`` and is not waited for.    |                                |             |
|      |          |                                        | Every other live view is waited for,   |                                |             |
|      |          |                                        | so a lagging restarted view is waited  |                                |             |
|      |          |                                        | for from the first row that its fresh  |                                |             |
|      |          |                                        | lines can bracket.                     |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R17  | serious  | A camera that stopped while            | A stopped view stops being live at     | Restart run.                   | not run yet |
|      |          | ``row_sched`` waited for its line hung | once and leaves the wait.              |                                |             |
|      |          | all four views.                        |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R18  | serious  | A camera stop reset the FIFO's write   | ``cam_rst_n`` also clears the FIFO's   | Restart run.                   | not run yet |
|      |          | half long before its read half, so the | read half and the partial line on the  |                                |             |
|      |          | reader took 51 stale words as pixels.  | core clock inside the partition, and   |                                |             |
|      |          |                                        | each detected stop is held until the   |                                |             |
|      |          |                                        | row-boundary reset is done.            |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R19  | serious  | A host clock stop or a link reset in   | The decoder is cleared with the        | Resets run, with a host reset  | not run yet |
|      |          | mid-packet left the packet decoder out | configuration FIFO's core half, and    | in mid-packet.                 |             |
|      |          | of step with the words.                | the first word after any host reset    |                                |             |
|      |          |                                        | starts a new packet.                   |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R20  | moderate | The camera protocol needed a gap       | ``cam_lval`` is high on the first of   | The camera driver of every     | not run yet |
|      |          | between lines, and the stated pixel    | 512 consecutive pixels only, and lines | run, which sends lines back to |             |
|      |          | rate leaves none.                      | may follow each other with no gap.     | back.                          |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+
| R21  | serious  | With four line slots, a view released  | The line store keeps six slots, three  | Restart and waitstop runs, and | not run yet |
|      |          | on its two older lines while another   | per memory, packed six pixels a word.  | the line store's assertion     |             |
|      |          | view held up the row had the older     | Ready and skip still use the three     | that the warp never reads the  |             |
|      |          | line overwritten by the line after     | newest complete lines, so the          | slot being written.            |             |
|      |          | next while the row streamed (168 wrong | brackets stay intact for about 1,536   |                                |             |
|      |          | pixels in a unit run with delayed      | cycles after release.                  |                                |             |
|      |          | release).                              |                                        |                                |             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+-------------+

The reviewers checked the clock periods and uncertainties, the host link at
87%, the strip and line-store capacity, the SRAM read paths, camera and host
hold at the pin, the root gate's enable timing, the macro, halo, corridor and
channel widths, the pin counts, the ``core_clk`` insertion estimate, the
one-cycle broadcasts across 4 mm with repeaters, the IR-drop split and the
stop detector's margin, and found them sound.
