# ==========================================================================
# async_fifo_ptr.sby -- Gray pointer crossing proof and its broken variant
# ==========================================================================

[tasks]
good
bad

[options]
good: mode prove
bad: mode bmc
bad: depth 24
multiclock on

[engines]
good: abc pdr
bad: smtbmc yices

[script]
read_slang --ignore-assertions sync_bit.sv --top sync_bit
rename sync_bit sync_bit_core
read_verilog -formal -sv sync_meta.sv
read_slang --ignore-assertions kit_cells.sv reset_sync.sv async_fifo_ptr.sv --top async_fifo_ptr --top reset_sync -G AW=2
expose async_fifo_ptr/wr_bin async_fifo_ptr/rd_bin async_fifo_ptr/wr_gray_at_rd async_fifo_ptr/rd_gray_at_wr
read_verilog -formal -sv ptr_check.sv
prep -top ptr_check

[files]
sync_meta.sv
ptr_check.sv
sync_bit.sv ../rtl/lib/sync_bit.sv
kit_cells.sv ../tb/kit_cells.sv
reset_sync.sv ../rtl/lib/reset_sync.sv
good: async_fifo_ptr.sv ../rtl/lib/async_fifo_ptr.sv
bad: async_fifo_ptr.sv ${FORMAL_BAD_DIR}/async_fifo_ptr.sv
