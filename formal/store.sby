# ==========================================================================
# store.sby -- line store pins with an unreset write bit
# ==========================================================================

[tasks]
prove
refute
reach

[options]
prove: mode prove
refute: mode bmc
refute: depth 20
reach: mode cover
reach: depth 20
multiclock on

[engines]
prove: abc pdr
refute: smtbmc yices
reach: smtbmc yices

[script]
read_slang --ignore-assertions kit_cells.sv clock_gate.sv line_store.sv line_store_mutant.sv --top line_store --top line_store_mutant
refute: read_verilog -formal -sv -DANY_PIN store_check.sv
~refute: read_verilog -formal -sv store_check.sv
prep -top store_check

[files]
store_check.sv
kit_cells.sv ../tb/kit_cells.sv
clock_gate.sv ../rtl/lib/clock_gate.sv
line_store.sv ../rtl/view/line_store.sv
line_store_mutant.sv ${FORMAL_MUTANT_DIR}/line_store_mutant.sv
