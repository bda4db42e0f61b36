# ==========================================================================
# synth_view.tcl -- gatesyn synthesis of the bis_view partition
# ==========================================================================

lassign $argv out_dir file_list
source flow/common/platform.tcl
set top bis_view

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The cell library comes first, since it sets the time unit. Scan flops are
# kept for the scan stage, which swaps them in itself.
read_liberty -dont_use [concat $dont_use_cells [dict values $scan_twin]] $cell_lib(slow)
read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner(slow).lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set list_channel [open $file_list]
set rtl_files [regexp -all -inline {\S+} [read $list_channel]]
close $list_channel
read_rtl -top $top -ignore_assertions {*}$rtl_files

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set_thread_count 4

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_tie_cells -high [list $tie_high_cell $tie_high_pin] -low [list $tie_low_cell $tie_low_pin] -per_port

read_sdc -read_dir /opt/signoff constraints/bis_view_func.sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_results
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
write_netlist $out_dir/$top.v
