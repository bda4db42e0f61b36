# ==========================================================================
# check.tcl -- odell_bis ECO timing and limits on extracted wires
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl
set stage_in         $eco_dir/eco_5_route.odb
set clock_tree_built 1
source flow/top/scenes.tcl

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

# As at the end of the flow: nominal rules, each corner's capacitance
# scaled through the unit line of its copy.
set spef $eco_dir/extract/eco_6_check
file mkdir [file dirname $spef]
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.spef
set channel [open $spef.spef]
set spef_text [read $channel]
close $channel
foreach corner {slow fast} {
  set channel [open ${spef}_$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT [dict get $corner_capacitance $corner] PF"]
  close $channel
  foreach mode {func shift} {
    read_spef -corner ${mode}_$corner ${spef}_$corner.spef
  }
}

# --------------------------------------------------------------------------
# Slack and limits
# --------------------------------------------------------------------------

set report_stage eco_6_check
set flow_build_dir $build_dir
set build_dir $eco_dir
source flow/top/report.tcl
set build_dir $flow_build_dir

set failing {}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  foreach side {max min} {
    set path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $path] && [get_property [lindex $path 0] slack] < 0} {
      lappend failing "$scene $side [get_full_name [get_property [lindex $path 0] endpoint]]"
    }
  }
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set over [regexp -all {VIOLATED} $limits]

# The patch is built from the start netlist's own nets, so a miss here
# points at the new cells or their places; this step stops rather than
# repair the start logic.
puts "Check: [llength $failing] scenes with negative slack, $over limit faults"
if {[llength $failing] || $over} {
  error "Check: the changed logic needs repair: [join $failing {; }]"
}

write_db $eco_dir/eco_6_check.odb
