# ==========================================================================
# async_fifo.sby -- two-clock FIFO proofs and broken variants
# ==========================================================================

[tasks]
good
reach
bad

[options]
good: mode prove
bad: mode bmc
bad: depth 24
reach: mode cover
reach: depth 40
multiclock on

[engines]
good: abc pdr
bad: smtbmc yices
reach: smtbmc yices

[script]
read_slang --ignore-assertions sync_bit.sv --top sync_bit
rename sync_bit sync_bit_core
read_verilog -formal -sv sync_meta.sv
read_slang --ignore-assertions kit_cells.sv reset_sync.sv async_fifo_ptr.sv async_fifo.sv --top async_fifo --top reset_sync -G W=4 -G AW=2
bad: read_verilog -formal -sv -DWRITE_HALF_RESET_ONLY fifo_check.sv
~bad: read_verilog -formal -sv fifo_check.sv
prep -top fifo_check

[files]
sync_meta.sv
fifo_check.sv
sync_bit.sv ../rtl/lib/sync_bit.sv
kit_cells.sv ../tb/kit_cells.sv
reset_sync.sv ../rtl/lib/reset_sync.sv
async_fifo.sv ../rtl/lib/async_fifo.sv
async_fifo_ptr.sv ../rtl/lib/async_fifo_ptr.sv
