# ==========================================================================
# flat_timing.tcl -- flat setup and hold of one mode and corner
# ==========================================================================

source scripts/sta_load.tcl

set mode        $::env(CHECK_MODE)
set report_file $::env(CHECK_REPORT)

# --------------------------------------------------------------------------
# Endpoint classes in shift
# --------------------------------------------------------------------------

# In shift every hold endpoint is classed by where its worst path is
# launched and captured (port, top or partition) and by the pin it ends on.
# The partitions are the hierarchical instances of the top.
set partitions [lmap cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  get_full_name $cell
}]

proc region {object} {
  if {[get_property $object is_port]} {
    return [list port [regsub {\[.*$} [get_full_name $object] {}]]
  }
  set owner [lindex [split [get_full_name [get_cells -of_objects $object]] /] 0]
  if {$owner in $::partitions} {
    return [list partition $owner]
  }
  return [list top ""]
}

# Kinds of cell by the kit's pin names: a clock gate drives GCLK, a flop
# has CLK and a latch GATE or GATE_N.
set cell_kinds {}
proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {![dict exists $::cell_kinds $master]} {
    set pins [lmap pin [get_pins -of_objects $cell] { get_property $pin lib_pin_name }]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
      set kind sram
    } elseif {"GCLK" in $pins} {
      set kind gate
    } elseif {"CLK" in $pins} {
      set kind flop
    } elseif {"GATE" in $pins || "GATE_N" in $pins} {
      set kind latch
    } else {
      set kind other
    }
    dict set ::cell_kinds $master $kind
  }
  return [dict get $::cell_kinds $master]
}

# Class name of one endpoint, or "" where the pin fits no class
proc endpoint_class {start end} {
  lassign [region $start] launch launch_name
  lassign [region $end] capture capture_name
  if {$capture eq "port"} {
    set pin ""
  } else {
    set cell [get_cells -of_objects $end]
    set pin_name [get_property $end lib_pin_name]
    switch -- [cell_kind $cell],$pin_name {
      flop,D       { set pin "D pin" }
      flop,SCD     { set pin "SCD pin" }
      flop,SCE     { set pin "SCE pin" }
      latch,D      { set pin "latch D pin" }
      default {
        switch -- [cell_kind $cell] {
          sram    { set pin "SRAM input" }
          gate    { set pin "clock gate enable" }
          default { return "" }
        }
      }
    }
  }
  if {$launch eq $capture && $launch_name eq $capture_name && $launch ne "port"} {
    set where [expr {$launch eq "top" ? "Inside the top" : "Inside a partition"}]
  } else {
    set from [dict get {port "Port" top "Top" partition "Partition"} $launch]
    set to [dict get {port "port" top "top" partition "partition"} $capture]
    if {$launch eq "port"} {
      append from " $launch_name"
    }
    if {$capture eq "port"} {
      append to " $capture_name"
    } elseif {$launch eq "partition" && $capture eq "partition"} {
      set to "another partition"
    }
    set where "$from to $to"
  }
  return [expr {$pin eq "" ? $where : "$where, $pin"}]
}

# --------------------------------------------------------------------------
# Slack by capture clock
# --------------------------------------------------------------------------

# Recovery and removal at the reset pins belong to the reset check, so
# only data checks, output budgets and path bounds count here.
set figures {}
set worst_paths {}
set classes {}
set class_worst {}
set endpoints {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {[$path check_role] in {recovery removal}} continue
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    set slack [get_property $path slack]
    dict lappend figures $clock_name,$check $slack
    if {$mode eq "shift" && $check eq "hold"} {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set class [endpoint_class $start $end]
      if {$class eq ""} {
        set class Unclassified
      }
      dict lappend classes $class $slack
      if {![dict exists $class_worst $class]} {
        dict set class_worst $class [get_full_name $end]
      }
      lappend endpoints [list $class [format %.3f $slack] [get_full_name $start] [get_full_name $end] \
        [expr {[get_property $end is_port] ? "port" : [get_property [get_cells -of_objects $end] ref_name]}] \
        [$path check_role]]
    }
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
# Clocked registers and gates
# --------------------------------------------------------------------------

# Every register and every clock gate must see a clock in both modes, so a
# constant that shuts a gate cannot leave its registers untimed. Unused
# spare flops have their clock tied, and the lockup latches run on scan_clk
# alone, which func does not define.
set register_total 0
set register_clocked 0
set register_spare 0
set register_lockup 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  incr register_total
  if {[llength [get_property $pin clocks]]} {
    incr register_clocked
  } elseif {[regexp {(^|/)spare_r\d+c\d+_} $name]} {
    incr register_spare
  } elseif {$mode eq "func" && [regexp {(^|/)scan_lockup_} $name]} {
    incr register_lockup
  } else {
    lappend unclocked $name
  }
}
set gate_total 0
set gate_open 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
  incr gate_total
  set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  if {[llength [get_property $output clocks]]} {
    incr gate_open
  } else {
    lappend unclocked [get_full_name $output]
  }
}
if {!$register_total} {
  error "Flat timing: no register found in mode $mode"
}

# --------------------------------------------------------------------------
# Clock gate enables
# --------------------------------------------------------------------------

# In func every gate's enable must meet the gate's own setup and hold
# against its clock. Each gate is listed with its worst slack of both, and
# a gate whose enable is not timed fails.
set gate_lines {}
set gate_count 0
if {$mode eq "func"} {
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} continue
    set pin [lindex [lmap pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "GATE"} continue
      set pin
    }] 0]
    if {$pin eq ""} {
      error "Flat timing: the clock gate [get_full_name $cell] has no GATE pin"
    }
    set row [list [get_full_name $cell]]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend row untimed
        set failed_gates 1
        continue
      }
      set slack [get_property $path slack]
      dict lappend figures gate_enable,[expr {$delay eq "max" ? "setup" : "hold"}] $slack
      lappend row [format %.3f $slack]
    }
    lappend gate_lines $row
    incr gate_count
  }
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
puts $report "Clocked: $register_clocked of $register_total register clock pins ($register_spare spare flops and\
  $register_lockup lockup latches without a clock by design), $gate_open of $gate_total clock gate outputs"
foreach name $unclocked {
  puts $report "  unclocked: $name"
}
puts $report ""
if {$mode eq "func"} {
  puts $report "Clock gate enables: $gate_count gates, worst setup and hold (ns)"
  foreach row [lsort -real -index 1 [lmap row $gate_lines { expr {[lindex $row 1] eq "untimed" ? [lreplace $row 1 1 -1e9] : $row} }]] {
    puts $report [format "%9s %9s  %s" {*}[lrange $row 1 2] [lindex $row 0]]
  }
  puts $report ""
}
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

# --------------------------------------------------------------------------
# Shift hold by endpoint class
# --------------------------------------------------------------------------

# Every hold endpoint has a row, and those that fit no class are listed by
# name under Unclassified, which always has a row.
if {$mode eq "shift"} {
  if {![dict size $classes]} {
    error "Flat timing: no hold endpoint in mode shift at the $corner corner"
  }
  set class_file $::env(CHECK_CLASSES)
  set endpoint_file $::env(CHECK_ENDPOINTS)
  if {![dict exists $classes Unclassified]} {
    dict set classes Unclassified {}
  }

  set channel [open $endpoint_file w]
  puts $channel [join {class slack start end cell check} \t]
  foreach entry [lsort -index 0 $endpoints] {
    puts $channel [join $entry \t]
  }
  close $channel

  set table [open $class_file w]
  puts $table "Shift hold by endpoint class, $corner corner (ns)"
  puts $table [format "%-56s %9s %9s  %s" class endpoints worst worst_endpoint]
  set total 0
  foreach class [lsort [dict keys $classes]] {
    set slacks [dict get $classes $class]
    set count [llength $slacks]
    incr total $count
    if {!$count} {
      puts $table [format "%-56s %9d %9s" $class 0 -]
      continue
    }
    puts $table [format "%-56s %9d %9.3f  %s" $class $count [tcl::mathfunc::min {*}$slacks] \
      [dict get $class_worst $class]]
  }
  puts $table [format "%-56s %9d" total $total]
  set unclassified [lsearch -all -inline -index 0 $endpoints Unclassified]
  if {[llength $unclassified]} {
    puts $table "\nUnclassified endpoints"
    foreach entry $unclassified {
      lassign $entry class slack start end cell role
      puts $table [format "%9s  %s -> %s  (%s, %s)" $slack $start $end $cell $role]
    }
  }
  close $table

  set channel [open $class_file]
  puts [read $channel]
  close $channel
  if {[llength $unclassified]} {
    puts "NOTE: shift hold endpoints at the $corner corner that fit no class: [llength $unclassified], listed in $class_file"
  }
}

# Slack by path class, for a study
if {[info exists ::env(CHECK_PATHS)] && $::env(CHECK_PATHS) ne ""} {
  source scripts/path_classes.tcl
}

if {[llength $unclocked]} {
  puts "FLAT TIMING FAIL: [llength $unclocked] registers or clock gates without a clock in mode $mode at the $corner corner"
  exit 1
}
if {[info exists failed_gates]} {
  puts "FLAT TIMING FAIL: a clock gate enable is untimed in mode $mode at the $corner corner"
  exit 1
}
if {$failed} {
  puts "FLAT TIMING FAIL: negative slack in mode $mode at the $corner corner"
  exit 1
}
puts "FLAT TIMING PASS: mode $mode, $corner corner"
