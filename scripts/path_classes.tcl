# ==========================================================================
# path_classes.tcl -- slack by path class and the worst paths
# ==========================================================================

# Sourced by flat_timing.tcl once its design is loaded. Every endpoint's
# worst path of each check is put in one class, and the worst setup paths
# are split into cell and wire delay. Beside the table go every endpoint
# with its class (.tsv) and the five worst paths of each check in full.

set class_file $::env(CHECK_PATHS)
set worst_count 20

# --------------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------------

proc port_base {object} {
  regsub {\[.*$} [get_full_name $object] {}
}

proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[$path check_role] in {recovery removal}} {
    return "Resets, recovery and removal"
  }
  if {![get_property $end is_port]} {
    set end_kind [cell_kind [get_cells -of_objects $end]]
    if {$end_kind eq "gate"} {
      return "Clock gate enables"
    }
    if {[get_property $end lib_pin_name] eq "SCE"} {
      return "scan_en"
    }
  }
  if {[get_property $start is_port]} {
    set name [port_base $start]
    switch -glob -- $name {
      cam*_pix - cam*_lval                 { return "Camera capture" }
      cfg_data - cfg_valid - strip_ready   { return "Host inputs, host_clk" }
      rst_n - host_rst_n                   { return "Resets, bounded release" }
      enc_pos - enc_strobe                 { return "Encoder inputs, bounded" }
      scan_en                              { return "scan_en" }
      default                              { return "Other input ports" }
    }
  }
  if {[get_property $end is_port]} {
    switch -glob -- [port_base $end] {
      strip_data - strip_valid - cfg_ready { return "Host outputs, strip_clk" }
      default                              { return "Other output ports" }
    }
  }
  if {[$path is_path_delay]} {
    return "Clock crossings, bounded"
  }
  lassign [region $start] launch launch_name
  lassign [region $end] capture capture_name
  set from_sram [expr {[cell_kind [get_cells -of_objects $start]] eq "sram"}]

  # The seam loop runs through the top's seam searches and its seam_loop
  # (instances u_seam*), from the partitions' outputs back to their warps.
  set seam [expr {[string match u_seam* [get_full_name $start]] || [string match u_seam* [get_full_name $end]]}]
  if {$launch eq "partition" && $capture eq "partition"} {
    if {$launch_name ne $capture_name} {
      return "Partition to another partition"
    }
    return [expr {$from_sram ? "Inside a partition, SRAM read" : "Inside a partition"}]
  }
  if {$launch eq "top" && $capture eq "top"} {
    if {$from_sram} {
      return "Inside the top, SRAM read"
    }
    return [expr {$seam ? "Inside the top, seam loop" : "Inside the top"}]
  }
  if {$launch eq "partition"} {
    return [expr {$seam ? "Partition to top, seam loop" : "Partition to top"}]
  }
  return [expr {$seam ? "Top to partition, seam loop" : "Top to partition"}]
}

# --------------------------------------------------------------------------
# Slack of every endpoint by class
# --------------------------------------------------------------------------

# Setup and recovery are searched with late arrivals, hold and removal with
# early ones. Each endpoint counts once in each check that it has.
set class_slacks {}
set class_worst_end {}
set endpoint_rows {}
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack eq "INF"} continue
    set role [$path check_role]
    if {$role in {recovery removal}} {
      set check $role
    } else {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    }
    set class [path_class $path]
    dict lappend class_slacks $class|$check $slack
    lappend endpoint_rows [list $class $check [format %.3f $slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    if {![dict exists $class_worst_end $class|$check]} {
      dict set class_worst_end $class|$check \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}

# --------------------------------------------------------------------------
# Worst setup paths, cell against wire delay
# --------------------------------------------------------------------------

# A step that ends on a cell's output pin is the cell's delay, any other step
# the wire's. A path from a register starts at its output, so the clock to
# output delay is taken from the arrival at its clock pin. The depth counts
# the cells after the launching register.
proc clock_to_output {start arrival} {
  set best ""
  foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
    if {[get_property $pin direction] ne "input" || ![llength [get_property $pin clocks]]} continue
    set edge [get_property $pin arrival_max_rise]
    if {$edge eq "" || $edge > $arrival} continue
    if {$best eq "" || $arrival - $edge < $best} {
      set best [expr {$arrival - $edge}]
    }
  }
  return [expr {$best eq "" ? 0.0 : $best}]
}

# A query of a pin's arrival can rerun the search and free the path ends,
# so every path's steps are copied out first.
set worst_paths {}
set paths [find_timing_paths -path_delay max -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 [expr {$worst_count - 1}]] {
  set steps {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend steps [list [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}] \
      [get_property $point arrival]]
  }
  lappend worst_paths [list [get_property $path slack] [path_class $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $steps]
}

set worst_lines {}
foreach entry $worst_paths {
  lassign $entry slack class start_name end_name steps
  set cell_delay 0.0
  set wire_delay 0.0
  set depth 0
  set last ""
  foreach step $steps {
    lassign $step is_cell arrival
    if {$last ne ""} {
      if {$is_cell} {
        set cell_delay [expr {$cell_delay + $arrival - $last}]
        incr depth
      } else {
        set wire_delay [expr {$wire_delay + $arrival - $last}]
      }
    }
    set last $arrival
  }
  set start [get_pins -quiet $start_name]
  if {[llength $start]} {
    set cell_delay [expr {$cell_delay + [clock_to_output $start [lindex $steps 0 1]]}]
  }
  lappend worst_lines [format "%8.3f %5d %7.3f %7.3f  %-32s %s -> %s" $slack $depth $cell_delay $wire_delay \
    $class $start_name $end_name]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set channel [open $class_file w]
puts $channel "Slack by path class, mode $mode, $corner corner (ns)"
puts $channel [format "%-32s %-9s %9s %7s %9s %10s  %s" class check endpoints failing worst tns worst_path]
foreach key [lsort [dict keys $class_slacks]] {
  lassign [split $key |] class check
  set slacks [dict get $class_slacks $key]
  set failing 0
  set tns 0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  puts $channel [format "%-32s %-9s %9d %7d %9.3f %10.3f  %s" $class $check [llength $slacks] $failing \
    [tcl::mathfunc::min {*}$slacks] $tns [dict get $class_worst_end $key]]
}
puts $channel ""
puts $channel "Worst $worst_count setup paths: slack, logic depth, cell and wire delay (ns), class, path"
puts $channel [join $worst_lines \n]
close $channel

set channel [open $class_file]
puts [read $channel]
close $channel

# Every endpoint with its class, and the worst paths in full, beside the table
set root [file rootname $class_file]
set channel [open $root.tsv w]
puts $channel [join {class check slack start end} \t]
foreach row $endpoint_rows {
  puts $channel [join $row \t]
}
close $channel
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3 > $root.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 3 > $root.hold.rpt
