.. ==========================================================================
.. design_review.rst -- review findings on the Odell-BIS plan
.. ==========================================================================

=========================
Odell-BIS Design Review
=========================

The architecture plan of Odell-BIS was reviewed before any design work,
with only the requirements and the plan as inputs. Concrete cases were
worked through it step by step, its budgets were recomputed, and only
faults that a failing case shows were kept. Findings R1 to R14 came from
that review, R15 to R20 from a second reading of the plan and R21 from a
unit test of the partition. The plan was fixed for each, as the Odell-BIS
Specification and the Odell-BIS Interface Specification now describe. The
following table keeps each finding with its fix, the test or run that
covers it, and the result.

The results are from the clean sign-off run at commit ``0d1e4d4`` (run
record Clean Sign-off of Both Levels, 2026-12-23), in which
``make signoff`` from a fresh clone gave SIGNOFF PASS at both levels,
unless a result names another run. Every bench run of that sign-off also
passed at gate level, on the synthesized and the routed netlists of both
levels from three random start states and from all ones, with the same row
counts as in RTL simulation.

+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| ID   | Severity | Failing case                           | Fix                                    | Test or run                    | Result                         |
+======+==========+========================================+========================================+================================+================================+
| R1   | serious  | A link reset with ``host_clk`` running | Both halves of every two-clock FIFO    | Resets run, with               | resets: pass, 147 rows exact,  |
|      |          | cleared only the host halves of        | are reset together. ``host_rst_n``     | ``host_rst_n`` alone mid-row   | 11 cut off by resets.          |
|      |          | ``out_fifo`` and ``cfg_rx``. With the  | takes the same path through            | and mid-packet while the clock | crossing: pass, 15 host        |
|      |          | write pointer at 300 and the read      | ``host_ctrl`` as a host clock stop,    | runs and a view disable        | resets, 44 rows exact, 14 cut  |
|      |          | pointer at 180, the host half          | and a view disable asserts             | mid-line, each with a          | off. Wrapper model checks (CI  |
|      |          | restarted from 0 and sent words again  | ``cam_rst_n`` and ``core_rst_n``.      | scoreboard that fails on a     | run of 2026-12-23, outside the |
|      |          | that the host already had, and the     |                                        | missed or repeated word.       | sign-off run): pass, 4         |
|      |          | configuration FIFO applied stale       |                                        | Assertions in each FIFO        | wrappers proved and each       |
|      |          | packets. A view disable cleared only   |                                        | wrapper, and its model check   | broken variant refuted.        |
|      |          | the read half of ``cam_fifo``.         |                                        | with a reset in every cycle of |                                |
|      |          |                                        |                                        | a transfer.                    |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R2   | serious  | A camera stop mid-row reset the warp   | The present set changes only at        | Restart run, with the other    | restart: pass, 49,942 cycles,  |
|      |          | at a pixel that depended on the phase, | ``row_go``. A stopping view finishes   | views bit-exact in the stop    | 16 camera stops and 4 host     |
|      |          | so the present neighbour's seam        | its row from its line store, and a     | row, the rejoin row and every  | clock stops, 56 rows exact,    |
|      |          | columns held half-merged or            | restarted view rejoins at the first    | row between, and the restarted | each restarted view exact      |
|      |          | six-row-old data. A rejoining view     | row whose bracketing lines it holds,   | view exact within two rows.    | within 2 rows.                 |
|      |          | held ``row_go`` for up to 2,300 cycles | without holding up the other views     |                                |                                |
|      |          | while the present views' line stores   | (see R16).                             |                                |                                |
|      |          | were overwritten.                      |                                        |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R3   | serious  | ``view_regs`` was in the datapath      | ``view_regs`` runs on the ungated core | Restart run with coefficients  | restart: pass, coefficients in |
|      |          | reset domain, so a camera power cycle  | clock and is cleared only by the new   | other than the reset values in | every view. config: pass, 56   |
|      |          | cleared ``K0``, ``K1``, ``K2`` and the | partition pin ``rst_n``.               | every view. Configuration run  | rows exact, view 2 written     |
|      |          | grid settings, and every row after the |                                        | with writes to a disabled and  | while missing.                 |
|      |          | rejoin was wrong. A write to a gated   |                                        | missing view and in the first  |                                |
|      |          | view was taken by ``cfg_rx`` and lost. |                                        | cycle after each reset ends.   |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R4   | serious  | In shift, ``core_rst_n`` and           | In scan mode every asynchronous reset  | Scan shift simulation through  | Scan shift check: pass, 10     |
|      |          | ``cam_rst_n`` of the partitions came   | pin, synchronizer stages included, is  | every chain of the top netlist | chains of the routed top with  |
|      |          | from scanned flops in ``view_ctrl``,   | driven from the ``rst_n`` port,        | with the partitions in place,  | the partitions in place,       |
|      |          | so shifted data pulsed them and        | through the partition pin ``rst_n``    | from a random start state.     | 15,532 flops from a random     |
|      |          | cleared whole partition domains.       | inside a partition.                    |                                | start state, 0 bits wrong in   |
|      |          |                                        |                                        |                                | 6,600 shift cycles.            |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R5   | serious  | Each seam pixel needed its own read    | Seam words are merged a word at a      | Assertion in ``blend`` on      | workload: pass, 34 rows.       |
|      |          | and write, 7 accesses in 6 cycles per  | time. Each is read once ahead of its   | every seam pixel from the      | backpressure: pass, 17 rows.   |
|      |          | stream on a single-port bank and 14 in | pixels, its lanes are merged in a      | top's port register to its     | The ``a_seam_six_cycles``      |
|      |          | 6 cycles in banks 1 and 2, where two   | register, and it is written with a     | bank write, at most six        | assertion never failed.        |
|      |          | seam streams meet. Stalled pixels then | lane mask within six cycles. Plain     | cycles, in the workload run    |                                |
|      |          | broke the six-cycle bound.             | pixels are written once per word, and  | and the back-pressure run.     |                                |
|      |          |                                        | the arbiter keeps ``row_out`` out of   |                                |                                |
|      |          |                                        | the fixed seam cycles.                 |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R6   | serious  | With back-to-back rows the offset      | ``row_sched`` releases row r + 1 only  | Seam run with back-to-back     | seam: pass, 42 rows released   |
|      |          | decided at the end of row r reached    | after ``seam_loop`` has applied the    | rows and a set misalignment,   | back to back, each exact.      |
|      |          | the warps after row r + 1 had started, | offsets of row r, so the lag is        | bit-exact to the model in      |                                |
|      |          | so the correction came a row late and  | exactly one row in the RTL and in the  | every row.                     |                                |
|      |          | overshot, and views 1 to 3 missed the  | model.                                 |                                |                                |
|      |          | reference model.                       |                                        |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R7   | serious  | On a featureless overlap, or with a    | A residual is taken only when it beats | Configuration run with a flat  | config: pass, offsets held for |
|      |          | view missing, the sums tied or were    | the zero-shift sum by ``SEAM_MARGIN``, | overlap and with a view        | 40 rows with view 2 missing.   |
|      |          | noise. The integrator drifted by 4     | a tie gives 0, offsets saturate at     | missing for 40 rows, in which  | seam: pass, shifts -2 and +1   |
|      |          | pixels a row on a fixed tie-break, and | ``SEAM_WINDOW``, and a seam that       | the offsets stay put. Seam run | captured.                      |
|      |          | the 10-bit offset wrapped after 32     | touches a missing or rejoining view    | with the capture range at plus |                                |
|      |          | rows.                                  | holds.                                 | and minus ``SEAM_SHIFTS``/2,   |                                |
|      |          |                                        |                                        | shallow ramps and a narrowed   |                                |
|      |          |                                        |                                        | window.                        |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R8   | serious  | TopMetal2, the top's only supply       | Vertical TopMetal1 straps over the     | The top's first floorplan with | top first placement (fe6a3de): |
|      |          | layer, runs horizontally like the      | top's cell areas connect TopMetal2 to  | its grid, through the flow's   | every VDD and VSS shape        |
|      |          | Metal1 rails, so about 90% of the      | the rails.                             | supply check and the grid      | connected. Sign-off grid       |
|      |          | top's rows had no supply path.         |                                        | check of sign-off.             | check: pass at both levels, 0  |
|      |          |                                        |                                        |                                | VDD or VSS shapes cut off.     |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R9   | serious  | A missing view left its seam columns   | At a seam whose other view is missing, | Restart run and view disable   | restart: pass, 56 rows exact,  |
|      |          | with only the neighbour's weighted     | the present view writes its pixel at   | in the resets run, each        | views missing 47 times.        |
|      |          | contribution and its own columns with  | full weight, the columns of a missing  | checking every column of the   | resets: pass, every view       |
|      |          | a row six rows old, and its seam       | view get ``FILL``, and the seam holds  | row against the model.         | disabled mid-line.             |
|      |          | search still fed ``seam_loop``.        | its offset.                            |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R10  | moderate | With host back-pressure and the host   | ``row_sched`` releases a row only when | Back-pressure run, with        | backpressure: pass,            |
|      |          | clock running, no row was ever         | a strip row is free, and otherwise     | ``strip_ready`` low for ten    | ``strip_ready`` low for 10     |
|      |          | dropped. The output FIFO holds less    | drops it whole for every view and      | rows and then whole rows again | line times, 7 rows dropped and |
|      |          | than half a row, the strip rows filled | counts it.                             | with the dropped count in the  | counted, 17 rows whole.        |
|      |          | in five rows, and back-pressure        |                                        | header.                        |                                |
|      |          | reached the warps and then the line    |                                        |                                |                                |
|      |          | stores.                                |                                        |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R11  | moderate | One header word could not hold the row | Two header words, so a row is 582      | Workload run, checking the     | workload: pass, 34 rows of 582 |
|      |          | number, four flags, a dropped count    | words and takes 87.3% of the host      | header fields and the row      | words, headers and pixels      |
|      |          | and three 10-bit offsets, which need   | link.                                  | length against the model.      | exact.                         |
|      |          | more than 54 bits.                     |                                        |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R12  | moderate | Status counters in ``view_regs`` had   | The registers are write-only, and what | The Odell-BIS Interface        | config: pass, every register   |
|      |          | no read path, so synthesis would       | the host needs is in the row header.   | Specification lists every      | written, 56 rows exact.        |
|      |          | remove them.                           |                                        | register and header field, and |                                |
|      |          |                                        |                                        | the configuration run writes   |                                |
|      |          |                                        |                                        | each register.                 |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R13  | moderate | The outline was sized before scan      | The outline is derived from the cell   | The floorplan check in CI,     | Floorplan check: pass, 55.7%   |
|      |          | replacement, so a partition reached    | area after scan replacement.           | which reads the partition's    | at the start (target 56% ± 1   |
|      |          | about 60% utilization at its first     |                                        | utilization at the first       | point), 59.1% in the routed    |
|      |          | placement instead of 56%.              |                                        | placement.                     | layout. View first placement   |
|      |          |                                        |                                        |                                | (fe6a3de): 55.8% at the start, |
|      |          |                                        |                                        |                                | 57.7% placed.                  |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R14  | moderate | Synthesized cells were to be set       | Cells are counted as ``placed_cells``  | The first placement's cell     | placement: 13,195 cells a view |
|      |          | against a target of placed cells, and  | counts them at the first placement,    | count, in the table of runs    | and 39,034 at the top,         |
|      |          | ``SEAM_SHIFTS`` moves the total by     | the measured size is recorded beside   | and in the measured size of    | sign-off ``placed_cells``      |
|      |          | only a few thousand cells against an   | the planned one with its reason, and   | the Odell-BIS Specification,   | 14,010 and 41,549, with        |
|      |          | estimate 32% short. The strip totals   | the strip figures are corrected to 312 | Section 2.                     | ``SEAM_SHIFTS`` 4. First       |
|      |          | were misstated.                        | words a row and 1,872 in all.          |                                | placements (fe6a3de): 13,368   |
|      |          |                                        |                                        |                                | and 43,156 with                |
|      |          |                                        |                                        |                                | ``SEAM_SHIFTS`` 8.             |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R15  | serious  | Nothing told a partition which grid    | ``row_sched`` broadcasts the awaited   | Restart run.                   | restart: pass, all 16 camera   |
|      |          | row was being released, so a restarted | row on the new partition port          |                                | restarts rejoined, none late.  |
|      |          | view could stream the wrong row.       | ``row_pos``, and a view answers        |                                |                                |
|      |          |                                        | ``row_ready`` only for that row.       |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R16  | serious  | A restarted view whose camera lagged   | A view that holds no line, or whose    | Restart run.                   | restart: pass. waitstop: pass, |
|      |          | the others in line phase was never     | oldest line is past the row, shows     |                                | a camera restarted 0.7 lines   |
|      |          | waited for, and so never rejoined.     | ``row_skip`` and is not waited for.    |                                | out of phase rejoined.         |
|      |          |                                        | Every other live view is waited for,   |                                |                                |
|      |          |                                        | so a lagging restarted view is waited  |                                |                                |
|      |          |                                        | for from the first row that its fresh  |                                |                                |
|      |          |                                        | lines can bracket.                     |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R17  | serious  | A camera that stopped while            | A stopped view stops being live at     | Restart run.                   | waitstop: pass, row 262128     |
|      |          | ``row_sched`` waited for its line hung | once and leaves the wait.              |                                | went without view 1, whose     |
|      |          | all four views.                        |                                        |                                | camera had stopped. restart:   |
|      |          |                                        |                                        |                                | pass.                          |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R18  | serious  | A camera stop reset the FIFO's write   | ``cam_rst_n`` also clears the FIFO's   | Restart run.                   | restart: pass, 16 camera       |
|      |          | half long before its read half, so the | read half and the partial line on the  |                                | stops, 56 rows exact.          |
|      |          | reader took 51 stale words as pixels.  | core clock inside the partition, and   |                                |                                |
|      |          |                                        | each detected stop is held until the   |                                |                                |
|      |          |                                        | row-boundary reset is done.            |                                |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R19  | serious  | A host clock stop or a link reset in   | The decoder is cleared with the        | Resets run, with a host reset  | resets: pass, ``host_rst_n``   |
|      |          | mid-packet left the packet decoder out | configuration FIFO's core half, and    | in mid-packet.                 | between the words of a packet. |
|      |          | of step with the words.                | the first word after any host reset    |                                | restart: pass, 4 host clock    |
|      |          |                                        | starts a new packet.                   |                                | stops in mid-packet.           |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R20  | moderate | The camera protocol needed a gap       | ``cam_lval`` is high on the first of   | The camera driver of every     | every run with cameras: pass,  |
|      |          | between lines, and the stated pixel    | 512 consecutive pixels only, and lines | run, which sends lines back to | lines back to back.            |
|      |          | rate leaves none.                      | may follow each other with no gap.     | back.                          |                                |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+
| R21  | serious  | With four line slots, a view released  | The line store keeps six slots, three  | Restart, waitstop and offsets  | restart and waitstop: pass.    |
|      |          | on its two older lines while another   | per memory, packed six pixels a word.  | runs, and the line store's     | offsets: pass, lines           |
|      |          | view held up the row had the older     | Ready and skip still use the three     | assertion that the warp never  | completing while a view        |
|      |          | line overwritten by the line after     | newest complete lines, so the          | reads the slot being written.  | streams an older bracket, 40   |
|      |          | next while the row streamed (168 wrong | brackets stay intact for about 1,536   |                                | rows exact, 3 not compared     |
|      |          | pixels in a unit run with delayed      | cycles after release.                  |                                | while ``GRID_OFFSET`` changed. |
|      |          | release).                              |                                        |                                | The slot assertion never       |
|      |          |                                        |                                        |                                | failed.                        |
+------+----------+----------------------------------------+----------------------------------------+--------------------------------+--------------------------------+

The reviewers checked the clock periods and uncertainties, the host link at
87%, the strip and line-store capacity, the SRAM read paths, camera and host
hold at the pin, the root gate's enable timing, the macro, halo, corridor and
channel widths, the pin counts, the ``core_clk`` insertion estimate, the
one-cycle broadcasts across 4 mm with repeaters, the IR-drop split and the
stop detector's margin, and found them sound.
