# ==========================================================================
# reset_sync.sby -- reset synchronizer proof and its broken variant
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
read_slang --ignore-assertions kit_cells.sv reset_sync.sv --top reset_sync
read_verilog -formal -sv reset_check.sv
prep -top reset_check

[files]
reset_check.sv
kit_cells.sv ../tb/kit_cells.sv
good: reset_sync.sv ../rtl/lib/reset_sync.sv
bad: reset_sync.sv ${FORMAL_BAD_DIR}/reset_sync.sv
