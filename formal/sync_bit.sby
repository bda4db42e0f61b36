# ==========================================================================
# sync_bit.sby -- bit synchronizer proof and its broken variant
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
read_verilog -formal -sv sync_meta.sv sync_check.sv
prep -top sync_check

[files]
sync_meta.sv
sync_check.sv
good: sync_bit.sv ../rtl/lib/sync_bit.sv
bad: sync_bit.sv ${FORMAL_BAD_DIR}/sync_bit.sv
