# ==========================================================================
# clock_tree.tcl -- flat insertion delay and skew of each clock
# ==========================================================================

source scripts/sta_load.tcl

set report_file $::env(CHECK_REPORT)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Insertion delay and skew in ns, from the top's clock ports to the
# registers of both levels at the slow corner
set targets {
  core_clk 5.1 0.7
  cam0_clk 4.6 0.6
  cam1_clk 4.6 0.6
  cam2_clk 4.6 0.6
  cam3_clk 4.6 0.6
  host_clk 2.7 0.6
}

set report [open $report_file w]
puts $report "Clock trees at the $corner corner, late arrivals with 5% derate, from the clock ports"

if {!$clock_tree_built} {
  puts $report "No clock tree is built: $widest_clock_net drives $widest_clock_pins pins."
  close $report
  puts "CLOCK TREE FAIL: no clock tree is built yet ($widest_clock_net drives $widest_clock_pins pins), so insertion delay and skew cannot be measured"
  exit 1
}

# --------------------------------------------------------------------------
# Arrival at every register clock pin
# --------------------------------------------------------------------------

# SRAM clock pins hang on the trees early by design, so they are listed
# apart and kept out of the skew.
puts $report [format "%-10s %6s %10s %10s %10s %8s %10s %12s  %s" \
  clock sinks insertion limit earliest skew limit srams verdict]
set failed 0
foreach {clock_name insertion_limit skew_limit} $targets {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts $report [format "%-10s is not a clock of the constraints" $clock_name]
    set failed 1
    continue
  }
  set half_period [expr {[get_property $clock period] / 2.0}]
  set arrivals {}
  set sram_arrivals {}
  foreach {edge property offset} [list rise arrival_max_rise 0.0 fall arrival_max_fall $half_period] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set arrival [expr {[get_property $pin $property] - $offset}]
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
        if {$clock_name in [lmap found [get_property $pin clocks] { get_name $found }]} {
          lappend sram_arrivals $arrival
        }
      } else {
        lappend arrivals $arrival
      }
    }
  }
  if {![llength $arrivals]} {
    puts $report [format "%-10s reaches no register" $clock_name]
    set failed 1
    continue
  }
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew     [expr {$latest - $earliest}]
  set sram_range -
  if {[llength $sram_arrivals]} {
    set sram_range [format "%.2f to %.2f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
  }
  set passed [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]
  if {!$passed} {
    set failed 1
  }
  puts $report [format "%-10s %6d %10.3f %10.2f %10.3f %8.3f %10.2f %12s  %s" $clock_name [llength $arrivals] \
    $latest $insertion_limit $earliest $skew $skew_limit $sram_range [expr {$passed ? "pass" : "FAIL"}]]
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel

if {$failed} {
  puts "CLOCK TREE FAIL: insertion delay or skew over its target"
  exit 1
}
puts "CLOCK TREE PASS: every clock within its insertion delay and skew"
