# ==========================================================================
# synth_top.tcl -- gatesyn synthesis of the odell_bis top level
# ==========================================================================

lassign $argv out_dir file_list
source flow/top/config.tcl

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The cell library comes first, since it sets the time unit. Scan flops are
# kept for the scan stage, which swaps them in itself.
read_liberty -dont_use [concat $dont_use_cells [dict values $scan_twin]] $cell_lib(slow)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner(slow).lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# The partition is a cell of its abstract once that exists. Before, it is a
# black box with the ports of its RTL.
set abstract [file exists $view_lib(slow)]
if {$abstract} {
  read_liberty $view_lib(slow)
  read_lef $view_lef
}

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set list_channel [open $file_list]
set rtl_files [regexp -all -inline {\S+} [read $list_channel]]
close $list_channel

if {$abstract} {
  read_rtl -top $design -ignore_assertions {*}$rtl_files
} else {
  read_rtl -top $design -blackbox $view_design -ignore_assertions {*}$rtl_files $view_rtl
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

set_thread_count $threads

# Registers keep their names and polarity, and equal or constant ones stay,
# so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
set_tie_cells -high [list $tie_high_cell $tie_high_pin] -low [list $tie_low_cell $tie_low_pin] -per_port

read_sdc -read_dir /opt/signoff [lindex $sdc_files 0]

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
write_netlist $out_dir/synth.v
