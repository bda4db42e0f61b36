# ==========================================================================
# pointer.sby -- camera FIFO pointers with an unreset synchronizer stage
# ==========================================================================

[tasks]
prove
refute
reach

[options]
prove: mode prove
refute: mode bmc
refute: depth 40
reach: mode cover
reach: depth 150
multiclock on

[engines]
prove: abc pdr
refute: smtbmc yices
reach: smtbmc yices

[script]
read_slang --ignore-assertions kit_cells.sv bis_pkg.sv clock_gate.sv sync_bit.sv sync_bit_mutant.sv reset_sync.sv view_ctrl.sv async_fifo_ptr.sv async_fifo_ptr_mutant.sv --top async_fifo_ptr --top async_fifo_ptr_mutant --top reset_sync --top view_ctrl --top sync_bit --top clock_gate -G AW=5 -G WR_SYNC_UNRESET=4
refute: read_verilog -formal -sv -DFREE_RESETS pointer_check.sv
~refute: read_verilog -formal -sv pointer_check.sv
prep -top pointer_check

[files]
pointer_check.sv
kit_cells.sv ../tb/kit_cells.sv
bis_pkg.sv ../rtl/bis_pkg.sv
clock_gate.sv ../rtl/lib/clock_gate.sv
sync_bit.sv ../rtl/lib/sync_bit.sv
reset_sync.sv ../rtl/lib/reset_sync.sv
view_ctrl.sv ../rtl/top/view_ctrl.sv
async_fifo_ptr.sv ../rtl/lib/async_fifo_ptr.sv
sync_bit_mutant.sv ${FORMAL_MUTANT_DIR}/sync_bit_mutant.sv
async_fifo_ptr_mutant.sv ${FORMAL_MUTANT_DIR}/async_fifo_ptr_mutant.sv
