# ==========================================================================
# spare.sby -- spare word of a mutated configuration receiver
# ==========================================================================

[tasks]
prove
refute
reach

[options]
prove: mode prove
refute: mode bmc
refute: depth 80
reach: mode cover
reach: depth 60
multiclock on

[engines]
prove: abc pdr
refute: smtbmc yices
reach: smtbmc yices

[script]
read_slang --ignore-assertions sync_bit.sv --top sync_bit
rename sync_bit sync_bit_core
read_verilog -formal -sv sync_meta.sv
read_slang --ignore-assertions kit_cells.sv bis_pkg.sv clock_gate.sv reset_sync.sv async_fifo_ptr.sv async_fifo.sv cfg_rx_mutant.sv --top cfg_rx_mutant --top reset_sync
refute: read_verilog -formal -sv -DHOST_FASTER spare_check.sv
~refute: read_verilog -formal -sv spare_check.sv
prep -top spare_check

[files]
spare_check.sv
sync_meta.sv
kit_cells.sv ../tb/kit_cells.sv
bis_pkg.sv ../rtl/bis_pkg.sv
clock_gate.sv ../rtl/lib/clock_gate.sv
sync_bit.sv ../rtl/lib/sync_bit.sv
reset_sync.sv ../rtl/lib/reset_sync.sv
async_fifo_ptr.sv ../rtl/lib/async_fifo_ptr.sv
async_fifo.sv ../rtl/lib/async_fifo.sv
cfg_rx_mutant.sv ${FORMAL_MUTANT_DIR}/cfg_rx_mutant.sv
