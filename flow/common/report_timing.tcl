# ==========================================================================
# report_timing.tcl -- slack by clock and the worst paths
# ==========================================================================

# Sourced at the end of a stage with report_stage set. Writes the full report
# and a summary line per clock for the run table.
set report_dir $build_dir/reports
file mkdir $report_dir

# With several corners in the session the paths are searched in all of
# them, since a search that names no scene looks at the first alone. Paths
# are taken by the clock's path group, which holds the checks at macro pins
# that a search to the clock's registers leaves out.
set scene_option [expr {[llength $corners] > 1 ? [list -scenes $corners] : {}}]

set summary [open $report_dir/${report_stage}_slack.txt w]
foreach clock $report_clocks {
  set setup_paths {}
  set hold_paths {}
  catch {
    set setup_paths [find_timing_paths -path_delay max -path_group $clock {*}$scene_option \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set hold_paths [find_timing_paths -path_delay min -path_group $clock {*}$scene_option -group_path_count 1]
  }
  set wns [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : "none"}]
  set worst_by_end {}
  foreach path $setup_paths {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst_by_end $end]} {
      dict set worst_by_end $end [get_property $path slack]
    }
  }
  set tns 0.0
  dict for {end slack} $worst_by_end {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : "none"}]
  puts $summary [format "%-10s worst %s tns %.3f hold %s endpoints %d" $clock $wns $tns $hold [dict size $worst_by_end]]
  foreach path [lrange $setup_paths 0 2] {
    puts $summary [format "  %8.3f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary

set stage_report $report_dir/${report_stage}_timing.txt
report_checks -path_delay max {*}$scene_option -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 3 > $stage_report
report_checks -path_delay min {*}$scene_option -group_path_count 3 -digits 3 >> $stage_report
report_check_types -recovery -removal -clock_gating_setup -max_slew -max_capacitance -max_fanout \
  -digits 3 >> $stage_report
report_tns -digits 3 >> $stage_report
report_wns -digits 3 >> $stage_report
report_design_area >> $stage_report
