# ==========================================================================
# flush.sby -- partial line of a mutated resampler at camera flushes
# ==========================================================================

[tasks]
sequencer
flushes
refute
copies
reach

[options]
sequencer: mode prove
copies: mode prove
flushes: mode cover
flushes: depth 60
refute: mode bmc
refute: depth 40
reach: mode cover
reach: depth 40
multiclock on

[engines]
sequencer: abc pdr
copies: abc pdr
flushes: smtbmc yices
refute: smtbmc yices
reach: smtbmc yices

[script]
read_slang --ignore-assertions kit_cells.sv bis_pkg.sv clock_gate.sv sync_bit.sv reset_sync.sv view_ctrl.sv resampler_design.sv resampler_mutant.sv --top resampler_design --top resampler_mutant --top reset_sync --top view_ctrl --top sync_bit --top clock_gate -G FLUSH_GATE_INVERTED=1
sequencer: read_verilog -formal -sv flush_check.sv
flushes: read_verilog -formal -sv flush_check.sv
refute: read_verilog -formal -sv -DFREE_RESETS flush_check.sv
copies: read_verilog -formal -sv -DCOPIES flush_check.sv
reach: read_verilog -formal -sv -DCOPIES flush_check.sv
prep -top flush_check

[files]
flush_check.sv
kit_cells.sv ../tb/kit_cells.sv
bis_pkg.sv ../rtl/bis_pkg.sv
clock_gate.sv ../rtl/lib/clock_gate.sv
sync_bit.sv ../rtl/lib/sync_bit.sv
reset_sync.sv ../rtl/lib/reset_sync.sv
view_ctrl.sv ../rtl/top/view_ctrl.sv
resampler_design.sv ${FORMAL_MUTANT_DIR}/resampler_design.sv
resampler_mutant.sv ${FORMAL_MUTANT_DIR}/resampler_mutant.sv
