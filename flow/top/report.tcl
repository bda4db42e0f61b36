# ==========================================================================
# report.tcl -- odell_bis slack by scene, clock trees and limits
# ==========================================================================

# Sourced at the end of a stage with report_stage set. The summary holds
# one line per scene for the run table, the full report the worst paths.
set report_dir $build_dir/reports
file mkdir $report_dir

proc slack_line {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
               -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  format "%-6s worst %8.3f total %9.3f failing %d" $side $slack $total [llength $paths]
}

set summary [open $report_dir/${report_stage}_slack.txt w]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts $summary "$scene [slack_line $scene max]"
  puts $summary "$scene [slack_line $scene min]"
}
close $summary

set stage_report $report_dir/${report_stage}_timing.txt
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $stage_report
report_checks -path_delay min -scenes func_fast -group_path_count 3 -format full_clock_expanded -digits 3 >> $stage_report
report_checks -path_delay min -scenes shift_fast -group_path_count 2 -digits 3 >> $stage_report
report_check_types -recovery -removal -clock_gating_setup -clock_gating_hold -digits 3 >> $stage_report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $stage_report
report_design_area >> $stage_report

if {[info exists clock_tree_built] && $clock_tree_built} {
  set clock_report $report_dir/${report_stage}_clocks.txt
  set clock_file [open $clock_report w]
  foreach clock {core_clk host_clk} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
      if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend arrivals [clock_arrival $pin $clock]
    }
    set arrivals [lsort -real $arrivals]
    puts $clock_file [format "%-9s registers %5d  late arrival min %.3f  mean %.3f  max %.3f ns  spread %.3f ns" \
      $clock [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  close $clock_file
  report_clock_latency -scenes func_slow -include_internal_latency -digits 3 >> $clock_report
  report_clock_latency -scenes func_fast -include_internal_latency -digits 3 >> $clock_report
  report_clock_skew -scenes func_slow -digits 3 >> $clock_report
  report_clock_skew -hold -scenes func_fast -digits 3 >> $clock_report
}
