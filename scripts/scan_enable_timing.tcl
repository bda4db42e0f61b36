# ==========================================================================
# scan_enable_timing.tcl -- scan_en against scan_clk at the SCE pins
# ==========================================================================

# The shift constraints hold scan_en at 1, so no mode times it. This session
# reads a copy of them without that case analysis, gives scan_en the scan
# ports' budget against scan_clk, and reports setup and hold at every SCE
# pin that scan_en reaches, of scan flops and clock gates alike.
source scripts/sta_load.tcl

set port        $::env(CHECK_PORT)
set report_file $::env(CHECK_REPORT)
lassign $::env(CHECK_INPUT_DELAY) delay_max delay_min

if {[llength [get_ports -quiet $port]] != 1} {
  error "Scan enable: no port $port"
}
foreach sdc $::env(CHECK_SDC) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[regexp -line "^\\s*set_case_analysis\\s.*\\m$port\\M" $text]} {
    error "Scan enable: $sdc still holds $port by case analysis"
  }
}

# --------------------------------------------------------------------------
# Budget
# --------------------------------------------------------------------------

set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max $delay_max [get_ports $port]
set_input_delay {*}$scan_clock -min $delay_min [get_ports $port]
set reference [expr {[llength $scan_clock] > 2 ? [get_full_name [lindex $scan_clock 3]] : "none, ideal clock"}]

# --------------------------------------------------------------------------
# Gates that the mode holds shut
# --------------------------------------------------------------------------

# A clock gate whose enable the shift case analysis holds at 0 passes its
# clock through its test enable alone, which is scan_en. With scan_en free
# the timer stops that clock, and the flops behind the gate have no edge to
# time their SCE against, so such a gate is held open here as in shift.
set held_open {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "GATE" && [sta::pin_sim_logic_value $pin] eq "0"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_case_analysis 1 $held_open
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# Buffers and inverters below the port, this level's own, and the sinks by
# depth. A partition's scan_en pin counts as a sink here. Antenna diodes,
# cells without an output, count apart, as the fanout limit leaves them out.
set buffers 0
set diodes  0
set widest  0
set depths  {}
if {[llength [get_nets -quiet $port]] != 1} {
  error "Scan enable: no net $port on the port"
}
set pending [list [list [get_nets $port] 0]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_hierarchical]} {
      dict incr depths $depth
      incr loads
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![llength [get_pins -quiet -of_objects $cell -filter "direction == output"]]} {
      incr diodes
      continue
    }
    incr loads
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
      incr buffers
      lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
                           [expr {$depth + 1}]]
    } else {
      dict incr depths $depth
    }
  }
  set widest [expr {max($widest, $loads)}]
}

# --------------------------------------------------------------------------
# Setup and hold at the SCE pins
# --------------------------------------------------------------------------

# Every SCE pin of a scan flop or clock gate must be reached from scan_en,
# but for the spare flops, whose SCE is tied low.
set sce_pins [get_pins -hierarchical */SCE]
if {![llength $sce_pins]} {
  error "Scan enable: the design has no SCE pin"
}
set results {}
set reached {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports $port] -to $sce_pins -path_delay $delay \
               -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "Scan enable: no $check path from $port to an SCE pin"
  }
  set slacks {}
  foreach path $paths {
    lappend slacks [get_property $path slack]
    dict set reached $check [get_full_name [get_property $path endpoint]] 1
  }
  set worst [lindex $paths 0]
  dict set results $check [list [tcl::mathfunc::min {*}$slacks] [llength $paths] \
    [llength [lmap slack $slacks { if {$slack >= 0} continue; set slack }]] [get_full_name [get_property $worst endpoint]]]
  report_checks -from [get_ports $port] -to [get_property $worst endpoint] -path_delay $delay \
    -format full_clock_expanded -digits 3 > $report_file.$check
}

set flops 0
set gates 0
set missing {}
foreach pin $sce_pins {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[dict exists $reached setup $name] && [dict exists $reached hold $name]} {
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == GCLK"]]} {
      incr gates
    } else {
      incr flops
    }
  } elseif {![string match spare_* [lindex [split [get_full_name $cell] /] end]]} {
    lappend missing $name
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set failed [expr {[llength $missing] > 0}]
set report [open $report_file w]
puts $report "Scan enable $port in shift, $::env(CHECK_TOP), $corner corner, [expr {$clock_tree_built ? {propagated} : {ideal}}] clocks"
puts $report [format "budget     input delay max %.3f min %.3f ns against scan_clk, reference %s" $delay_max $delay_min $reference]
puts $report [format "tree       %d buffers and inverters, sinks by depth {%s}, at most %d loads a net, %d antenna diodes" \
  $buffers [lsort -integer -stride 2 -index 0 $depths] $widest $diodes]
puts $report [format "sce pins   %d of scan flops, %d of clock gates, %d not reached" $flops $gates [llength $missing]]
puts $report [format "held open  %d clock gates whose enable the mode holds at 0%s" [llength $held_open] \
  [expr {[llength $held_open] ? ": [join [lmap pin $held_open { get_full_name $pin }] {, }]" : ""}]]
foreach name [lrange $missing 0 9] {
  puts $report "           not reached: $name"
}
foreach check {setup hold} {
  lassign [dict get $results $check] worst count failing endpoint
  puts $report [format "%-10s worst %+.3f ns over %d pins, %d negative, at %s" $check $worst $count $failing $endpoint]
  if {$worst < 0} {
    set failed 1
  }
}
close $report

set channel [open $report_file]
puts [read $channel]
close $channel
puts [expr {$failed ? "SCAN ENABLE FAIL" : "SCAN ENABLE PASS"}]
exit $failed
