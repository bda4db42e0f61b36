# ==========================================================================
# check_views.tcl -- timing views of one level against its LEF
# ==========================================================================

set cell_name     $::env(HANDOFF_CELL)
set check_clocks  $::env(HANDOFF_CHECK_CLOCKS)
set output_clocks $::env(HANDOFF_OUTPUT_CLOCKS)
set faults        {}

# --------------------------------------------------------------------------
# LEF pins
# --------------------------------------------------------------------------

# Supply pins have no place in the timing views.
set lef_pins {}
set lef_file $::env(HANDOFF_LEF)
if {[file readable $lef_file]} {
  set channel [open $lef_file]
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set lef_pins $pin signal
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      dict set lef_pins $pin supply
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $channel
  set lef_pins [lsort [dict keys [dict filter $lef_pins value signal]]]
} else {
  lappend faults "read: missing $lef_file"
}
if {![llength $lef_pins]} {
  lappend faults "lef: no signal pin in $lef_file"
}

# --------------------------------------------------------------------------
# Timing views, one a corner
# --------------------------------------------------------------------------

foreach library_file $::env(HANDOFF_LIBERTY) {
  if {![file readable $library_file]} {
    lappend faults "read: missing $library_file"
    continue
  }
  sta::redirect_string_begin
  set failed [catch {read_liberty $library_file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend faults "read: [file tail $library_file]: $line"
    }
  }
  if {$failed} {
    lappend faults "read: [file tail $library_file]: $message"
    continue
  }

  set library [file rootname [file tail $library_file]]
  set cell [get_lib_cells -quiet $library/$cell_name]
  if {$cell eq ""} {
    lappend faults "liberty: $library has no cell $cell_name"
    continue
  }

  # Arcs by related clock pin and role
  set arcs {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} continue
    dict incr arcs "[get_name $from],[$arc_set role]"
  }
  set row [format "%-20s" $library]
  foreach clock [lsort -unique [concat $check_clocks $output_clocks]] {
    set setup  [expr {[dict exists $arcs $clock,setup] ? [dict get $arcs $clock,setup] : 0}]
    set output [expr {[dict exists $arcs "$clock,Reg Clk to Q"] ? [dict get $arcs "$clock,Reg Clk to Q"] : 0}]
    append row [format "  %s setup %d out %d" $clock $setup $output]
    if {$clock in $check_clocks && !$setup} {
      lappend faults "liberty: $library has no setup check against $clock"
    }
    if {$clock in $output_clocks && !$output} {
      lappend faults "liberty: $library has no output arc from $clock"
    }
  }
  puts $row

  set liberty_pins {}
  foreach port [get_lib_pins -quiet $library/$cell_name/*] {
    if {![$port is_bus]} {
      lappend liberty_pins [get_name $port]
    }
  }
  set liberty_pins [lsort $liberty_pins]
  foreach pin $lef_pins {
    if {$pin ni $liberty_pins} {
      lappend faults "pins: $pin is in the LEF but not in $library"
    }
  }
  foreach pin $liberty_pins {
    if {$pin ni $lef_pins} {
      lappend faults "pins: $pin is in $library but not in the LEF"
    }
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

puts "LEF signal pins [llength $lef_pins]"
foreach fault $faults {
  puts "FAIL $fault"
}
puts [expr {[llength $faults] ? "HANDOFF VIEWS FAIL" : "HANDOFF VIEWS PASS"}]
exit [expr {[llength $faults] > 0}]
