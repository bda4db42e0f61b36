.. ==========================================================================
.. 2026-12-25-closed-items.rst -- closed items of releases 1.0 to 1.6
.. ==========================================================================

================================================
Closed Items of Releases 1.0 to 1.6
================================================

The README listed these items as closed up to release 1.6. They are kept
here, newest first, as the README stood at commit ``2ec3547``, since the
README now lists only the current release and what is open. Each item names
its release or its run record, where the figures and the runs that made
them are given.

- Release 1.6, release 1.5's RTL and layout signed off in one clean run:
  ``make signoff`` from a fresh clone at ``ea4eb50``, SIGNOFF PASS at both
  levels with ``signoff/pending`` empty; every check in ``scripts/`` passes;
  the release bars of both levels pass; ``make handoff`` writes both sets and
  reads them back in both modes; the GDS and DEF of both levels equal
  release 1.5's.
- All fifteen scenarios of the testbench play inside sign-off's twelve runs
  (``+then=RUN +then_seed=N``), each with its own checks, bounds and verdict,
  and the chained runs fail on release 1.2's and 1.3's RTL by the added
  scenario alone (in CI). The workload run is unchanged.
- Each surviving mutant of release 1.5's top has an answer: mutant 7 fails
  the seam run (``make mutants-bad``, in CI), and mutants 6, 16, 24 and 100
  are proved to change no output under legal inputs, each on its patched
  copy (``make formal-mutants``, in CI); mutant 33 stays open (see Open).
- Every clock gate's duty in every sign-off run is measured (``make
  gate-duty``, ``runs/gate_duty.tsv``); every gate but ``cfg_rx``'s spare word
  gate loads, and the gates that never hold live have their reasons (run
  record "Clock Gate Duty over Sign-off"). The unreachable holds of gated
  registers take sign-off coverage exclusions with their reasons, and
  coverage is above release 1.5's at both levels.
- Every flop is timed in shift: the shift constraints hold no port that
  reaches a clock gate enable, each constant has its reason, and sign-off's
  shift timing now clocks ``cfg_rx``'s 16 spare word flops, which it did not
  at release 1.5 (run record "Release 1.6", Section 6). Flat timing and the
  hand-off read-back fail on an unclocked flop or gate, with bad cases in
  ``make checks-bad`` and in ``make handoff`` (release 1.5's constraints).
- CI runs its independent steps four at a time and passed in 13 min 52 s
  on a clean clone (release 1.5: 24 min 19 s).
- The Integration Notes give release 1.6's figures wholly, read by ``make
  integration-figures`` from the release build.
- Release 1.5, both levels laid out again with clock gates and signed off
  in one clean run at ``1816b75``: SIGNOFF PASS for ``bis_view`` and SIGNOFF
  OPEN for ``odell_bis`` on its mutant score, closed at release 1.6.
- Clock gating at both levels (Odell-BIS Specification, Section 6.1): 20
  gates in the partition beside its root gate and 39 at the top, each on
  its register group's own load condition with ``scan_en`` as test enable.
  The workload power is 12.07 mW a partition (target 14.69 mW, release 1.4
  17.28 mW) and 92.69 mW at the top with its partitions (target 109.88 mW,
  release 1.4 129.27 mW). Run record "Power of Release 1.4" gives the
  analysis and plan, and ``make power-duty`` measures every load condition's
  and gate's duty over the workload run.
- Both levels' synthesis is proved equal to release 1.4's RTL at every
  output and register (``make equiv-1.4``, in CI and ``make checks``), and
  ``make equiv-1.4-bad`` sees the proof fail on a copy with one gate enable
  inverted at each level.
- The logic of release 1.3's and 1.4's patches comes from the RTL's
  synthesis, so its flops are on the scan chains; no spare is used.
- No tie cell drives more than 8 inputs (four tie-low cells an island), and
  ``make spares`` fails above 8; the lockup latches behind the partition
  chains take ``scan_clk`` from each partition's ``scan_clk`` pin net, behind
  its delay buffers; ``scan_en`` has a buffer tree at both levels, every sink
  at one depth, and ``make check-scan-enable`` times it against ``scan_clk`` at
  every ``SCE`` pin of flops and gates; ``make check-views`` holds both levels
  to release 1.4's outlines, pins, pin order and partition places
  (Odell-BIS Specification, Section 9.2), and ``make release-1.4`` builds
  release 1.4's routed top, checks its checksum and writes that table again.
  Each check has a bad case in ``make checks-bad``.
- Flat timing lists each clock gate with the worst setup and hold of its
  enable in func (``make check-flat-timing``).
- Release 1.4, a metal-only change of release 1.3's routed top, signed off
  in one clean run: ``make signoff`` from a fresh clone at ``ee9c630``, SIGNOFF
  PASS at both levels with ``frozen`` passing at the top against release
  1.3, every check in ``scripts/`` passing; the release bars of both levels
  pass, and ``make handoff`` writes and reads back both sets.
  ``signoff/pending`` is empty.
- The seed regression: 3,000 runs of seeds 100 to 299 on release 1.3 failed
  43 times in seven causes, each traced with a probe at the failing time and
  written up in run record "Seed Regression of Release 1.4". Every failing
  seed is a named case in ``tb/seed_cases.txt``, rerun by ``make seeds`` and by
  CI. ``rowwrap`` with seed 59 was a bench drive in the time step of a clock
  edge, as were four more; the bench now keeps drives and edges on odd and
  even picoseconds and checks it.
- A strobe that rose during ``rst_n`` was captured from an unheld bus after the
  release (a design fault). The run ``strobereset`` fails on release 1.3's RTL
  (``make strobereset-bad``, in CI) and passes now.
- The change search of the ECO proved each point assuming the others equal,
  and found 8 of this change's 26 points; each point now has a signal of its
  own, and release 1.3's search still finds its 18 changed and 6 added.
- The settle wait of ``row_sched`` is 8 cycles in the RTL and in the Odell-BIS
  Interface Specification, Section 8, which gives its reason; that section
  also derives ``resetupper``'s bound of 4 rows, and Section 11 bounds the
  rejoin after a restart.
- ``runs/reset_slack_summary.rst`` gives release 1.4's reset groups.
- Release 1.3, a metal-only change of release 1.2's routed top, signed off
  in one clean run: ``make signoff`` from a fresh clone at ``8c3df5e``, SIGNOFF
  PASS at both levels with ``frozen`` passing at the top (base layers, pins,
  pin order, outline, and TopMetal1, TopVia2 and TopMetal2 held), every
  check in ``scripts/`` passing; the release bars of both levels pass, and
  ``make handoff`` writes and reads back both sets. ``signoff/pending`` is
  empty.
- The first row after ``rst_n`` (Odell-BIS Interface Specification, Section
  8): once a position has been captured, the first decision without a ready
  view takes the encoder's row whichever way it lies, so the first row is
  released within 4 rows of the first strobe's row instead of up to 2^17
  rows later. The run ``resetupper`` checks it against the model; ``make
  resetupper-bad``, which CI runs, shows it failing on release 1.2's RTL.
- The fix is made on twelve spare cells of two islands next to ``row_sched``
  (Odell-BIS Specification, Section 9.6): no cell was added, removed,
  resized or moved, and only Metal1 to Metal5 and Via1 to Via4 changed
  (``make gds-layers``). The patch is proved equal to the new RTL's synthesis
  at its 24 changed points, and sign-off's ``equiv`` matches the spare flops
  to the new registers by function. ``make spares`` counts the spares used and
  left by kind against the list in ``flow/top/spare_use.tcl``.
- The stricter antenna deck and the kit's density deck ran on release 1.4's
  top GDS (``make top-decks``): no antenna violation; 132 density markers, as
  on release 1.3, from a GDS without fill (see Open).
- The top's shift setup move from release 1.1 to 1.2 (1.395 ns) is traced
  in full (run record "Top Shift Setup from Release 1.1 to 1.2").
- Release 1.2, both levels laid out again and signed off in one clean run:
  ``make signoff`` from a fresh clone at ``c321fc2``, SIGNOFF PASS at both
  levels, every check in ``scripts/`` passing; the release bars of both
  levels pass, and ``make handoff`` writes and reads back both sets.
  ``signoff/pending`` is empty.
- Spare-cell islands at both levels, placed by a stage of their own after
  placement and before the clock trees (Odell-BIS Specification, Section
  9.5), checked by ``make spares`` and marked in magenta in both layout
  pictures; ``make spares-bad`` shows the check refusing a layout with one
  island removed.
- Ten scan chains of 1,553 or 1,554 flops on ``scan_in[9:0]`` and
  ``scan_out[9:0]``: each partition chain leads into a segment of top flops
  near its scan pins (Odell-BIS Specification, Section 10.1). A pattern
  shifts in 1,554 cycles instead of 3,292. The scan check fails a chain more
  than 3% over the mean and a spare flop on a chain, and both hand-off sets
  hold their chain order.
- The ECO's steps rerun by the content of their inputs, and ``make eco``
  starts from the routed top of ``ECO_START_COMMIT``, now release 1.2's
  commit; started there with the current RTL it reports no changed point
  and writes no patched database.
- The row release rule of the interface specification (Section 8), since
  release 1.1: the run ``rowwrap`` fails on release 1.0's ``row_sched`` and
  passes on release 1.1's.
- The former misses ``stopreset`` and ``capturereset`` pass: their assertions in
  the crossing wrappers now look back only over clock edges after the unit's
  last reset, and ``make lib-sim-bad`` shows each failing on a broken copy of
  its unit. The design was right in both.
- ``stopreset`` holds ``host_rst_n`` as the reset table of the Odell-BIS
  Interface Specification (Section 10) asks. The reset falls with ``rst_n``
  while ``host_clk`` is stopped and is released after eight whole cycles of
  the restarted clock (2,284.6 ns in all in ``make bench``). With release
  1.0's ``a_release_seen`` put back in a copy of ``reset_sync``, the run still
  fails at ``u_toggle_rst_sync``, as it did at release 1.0.
- The bench holds ``scan_clk`` at 0 while ``scan_mode`` is 0, and the run
  ``drift`` runs every camera clock and ``host_clk`` off nominal, within the 200
  ppm that the interface specification states, so each crossing slips
  through every phase of ``core_clk``.
- The partition's timing views carry the arcs of both modes (``make
  check-view-arcs``); hand-off views of both levels (``make handoff``), read
  back in fresh timer sessions.
