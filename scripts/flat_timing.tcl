# ==========================================================================
# flat_timing.tcl -- flat setup and hold of one mode and corner
# ==========================================================================

source scripts/sta_load.tcl

set mode        $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# --------------------------------------------------------------------------
# Slack by capture clock
# --------------------------------------------------------------------------

# Recovery and removal at the reset pins belong to the reset check, so
# only data checks, output budgets and path bounds count here.
set figures {}
set worst_paths {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {[$path check_role] in {recovery removal}} continue
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    dict lappend figures $clock_name,$check $slack
    if {![dict exists $worst_paths $clock_name,$check] || [llength [dict get $worst_paths $clock_name,$check]] < 3} {
      dict lappend worst_paths $clock_name,$check [format "%9.3f  %s -> %s" $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {![dict size $figures]} {
  error "Flat timing: no timed path in mode $mode at the $corner corner"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set clocks [lsort -unique [lmap key [dict keys $figures] { lindex [split $key ,] 0 }]]
set failed 0
set report [open $report_file w]
puts $report "Flat timing, mode $mode, $corner corner, [expr {$clock_tree_built ? {propagated} : {ideal}}] clocks"
puts $report [format "%-10s %10s %10s %9s %10s %10s %9s" clock setup_wns setup_tns endpoints hold_wns hold_tns endpoints]
foreach clock_name $clocks {
  set row [list $clock_name]
  foreach check {setup hold} {
    if {![dict exists $figures $clock_name,$check]} {
      lappend row - - 0
      continue
    }
    set slacks [dict get $figures $clock_name,$check]
    set wns [tcl::mathfunc::min {*}$slacks]
    set tns [tcl::mathop::+ 0.0 {*}[lmap slack $slacks { expr {min($slack, 0.0)} }]]
    if {$wns < 0} {
      set failed 1
    }
    lappend row [format %.3f $wns] [format %.3f $tns] [llength $slacks]
  }
  puts $report [format "%-10s %10s %10s %9s %10s %10s %9s" {*}$row]
}
puts $report ""
foreach clock_name $clocks {
  foreach check {setup hold} {
    if {![dict exists $worst_paths $clock_name,$check]} continue
    puts $report "Worst $check paths to $clock_name"
    puts $report [join [dict get $worst_paths $clock_name,$check] \n]
  }
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel

if {$failed} {
  puts "FLAT TIMING FAIL: negative slack in mode $mode at the $corner corner"
  exit 1
}
puts "FLAT TIMING PASS: mode $mode, $corner corner"
