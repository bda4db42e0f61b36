# ==========================================================================
# strip_clock.tcl -- delay of the forwarded strip_clk from host_clk
# ==========================================================================

source scripts/sta_load.tcl

set report_file $::env(CHECK_REPORT)
set outputs [get_ports -quiet {strip_data* strip_valid cfg_ready}]
if {![llength $outputs] || [get_clocks -quiet strip_clk] eq ""} {
  puts "STRIP CLOCK FAIL: no strip_clk clock, or no strip output timed against it"
  exit 1
}

# --------------------------------------------------------------------------
# Capture clock path of the worst output check
# --------------------------------------------------------------------------

# A setup check captures on the early clock path and a hold check on the
# late one, so each check gives one bound of the forwarded delay.
set rows {}
foreach {bound check} {early max late min} {
  # The report is caught in a string, since with_output_to_variable runs
  # its body where these variables are not seen.
  sta::redirect_string_begin
  report_checks -to $outputs -path_delay $check -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set edge ""
  set cells 0
  set last ""
  set delay ""
  set capture 0
  foreach line [split $text \n] {
    if {[regexp {^\s+\S+\s+(-?[\d.]+)\s+clock strip_clk \(rise edge\)} $line -> edge]} {
      set capture 1
      continue
    }
    if {!$capture} continue
    if {[regexp {^\s+\S+\s+(-?[\d.]+) \^ strip_clk \(out\)} $line -> time]} {
      set delay [expr {$time - $edge}]
      break
    }
    if {[regexp {^\s+\S+\s+\S+ [\^v] (\S+)/\S+ \((\S+)\)} $line -> cell master]} {
      incr cells
      set last "$cell ($master)"
    }
  }
  if {$delay eq ""} {
    puts "STRIP CLOCK FAIL: no $bound clock path to strip_clk in the $check check of the strip outputs"
    exit 1
  }
  lappend rows $bound $delay $cells $last
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set report [open $report_file w]
puts $report "strip_clk from the host_clk port at the $corner corner, clock paths with 5% derate"
puts $report [format "%-6s %8s %6s  %s" path delay cells last]
foreach {bound delay cells last} $rows {
  puts $report [format "%-6s %8.3f %6d  %s" $bound $delay $cells $last]
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel
puts "STRIP CLOCK PASS"
