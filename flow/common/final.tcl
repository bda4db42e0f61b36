# ==========================================================================
# final.tcl -- routed views, parasitics and sign-off timing
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/5_2_route.odb
set corners          $route_corners
set clock_tree_built 1
source flow/common/load.tcl

set final_dir $build_dir/final
file mkdir $final_dir

# --------------------------------------------------------------------------
# Layout and netlist
# --------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the database.
write_db  $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells $fill_cells $final_dir/$design.v
write_sdc $final_dir/$design.sdc

# --------------------------------------------------------------------------
# Parasitics by corner
# --------------------------------------------------------------------------

# The kit's extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast one 12% less, the spread of the kit's other rule
# sets, by the capacitance unit of each corner's copy of the file.
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_dir/$design.spef

set spef_channel [open $final_dir/$design.spef]
set spef_text [read $spef_channel]
close $spef_channel
dict for {timing_corner scale} $corner_capacitance {
  set spef_channel [open $final_dir/${design}_$timing_corner.spef w]
  puts -nonewline $spef_channel [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $spef_channel
}
foreach timing_corner $corners {
  read_spef -corner $timing_corner $final_dir/${design}_$timing_corner.spef
}

# --------------------------------------------------------------------------
# Timing and results
# --------------------------------------------------------------------------

set report_stage 6_final
source flow/common/report_timing.tcl
foreach timing_corner $corners {
  report_checks -scenes $timing_corner -path_delay min_max -group_path_count 1 -format end -digits 3 \
    >> $build_dir/reports/6_final_timing.txt
}
report_clock_latency -digits 3 >> $build_dir/reports/6_final_timing.txt
report_clock_skew -digits 3 >> $build_dir/reports/6_final_timing.txt
