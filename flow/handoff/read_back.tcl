# ==========================================================================
# read_back.tcl -- one hand-off set, one mode and corner, in sta
# ==========================================================================

source flow/common/platform.tcl

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set top    $::env(HANDOFF_TOP)
set faults {}

proc finish {} {
  foreach fault $::faults {
    puts "FAIL $fault"
  }
  puts [expr {[llength $::faults] ? "HANDOFF READ FAIL" : "HANDOFF READ PASS"}]
  exit [expr {[llength $::faults] > 0}]
}

# Each read runs with its messages caught, so that a warning fails the set
# as an error does. The timer only warns of a name that matches nothing.
proc read_step {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  foreach line [split $text \n] {
    if {[regexp {not found} $line]} {
      lappend ::faults "unmatched: $label: $line"
    } elseif {[regexp {^(Warning|Error)} $line]} {
      lappend ::faults "read: $label: $line"
    }
  }
  if {$failed} {
    lappend ::faults "read: $label: $message"
  }
  return [expr {!$failed}]
}

# --------------------------------------------------------------------------
# Files of the set
# --------------------------------------------------------------------------

set libraries [list $cell_lib($corner)]
foreach master $::env(HANDOFF_SRAMS) {
  lappend libraries $sram_dir/lib/${master}_$sram_corner($corner).lib
}
lappend libraries {*}$::env(HANDOFF_BLOCKS)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_SPEF)
set sdc     $::env(HANDOFF_SDC)

foreach path [concat $libraries [list $netlist $spef $sdc]] {
  if {![file readable $path]} {
    lappend faults "read: missing $path"
  }
}
if {[llength $faults]} {
  finish
}

# --------------------------------------------------------------------------
# Reads
# --------------------------------------------------------------------------

foreach library $libraries {
  read_step liberty [list read_liberty $library]
}
read_step netlist [list read_verilog $netlist]
if {![read_step link [list link_design $top]]} {
  finish
}
read_step parasitics [list read_spef $spef]

# The set must stand alone, so the constraints may source nothing. Outside
# the flow the sign-off helper's procs are not defined either.
rename source handoff_source
proc source {args} {
  error "the constraints source [lindex $args end]"
}
read_step constraints [list read_sdc $sdc]
rename source {}
rename handoff_source source

# --------------------------------------------------------------------------
# Parasitics in force
# --------------------------------------------------------------------------

# Drivers without parasitics are allowed only where nothing is loaded, such
# as unused SRAM outputs and the spare cells' open outputs.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set listed   {}
set reported -1
set partial  -1
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> reported]} continue
  if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend listed $name
  }
}
if {$partial != 0 || $reported != [llength $listed]} {
  lappend faults "parasitics: $partial drivers partly annotated, $reported unannotated of which [llength $listed] listed"
}
set unloaded 0
foreach name $listed {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [expr {$driver eq "" ? "" : [get_nets -quiet -of_objects $driver]}]
  set loads [expr {$net eq "" || $net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                  + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads} {
    lappend faults "parasitics: $name drives $loads loads without parasitics"
  } else {
    incr unloaded
  }
}

# --------------------------------------------------------------------------
# Constraints in force
# --------------------------------------------------------------------------

# The items of check_setup by heading, one name a line below each.
proc setup_items {flags} {
  sta::redirect_string_begin
  check_setup -verbose {*}$flags
  set text [sta::redirect_string_end]
  set items {}
  set heading ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} continue
    if {[regexp {^\s+(\S+)$} $line -> name] && $heading ne ""} {
      dict lappend items $heading $name
    } elseif {[string trim $line] ne ""} {
      lappend ::faults "read: check_setup: $line"
    }
  }
  return $items
}

# The timer lists an endpoint as unconstrained when one of its checks has
# no clocked data. That is so behind an asynchronous input, which a path
# bound times, and at a block pin whose view also checks it against the
# other mode's clock. Such an endpoint passes if a setup check or a path
# bound times it. A clock that leaves by an output port is the parent's.
set clock_ports {}
foreach clock [all_clocks] {
  foreach clock_source [get_property $clock sources] {
    lappend clock_ports [get_full_name $clock_source]
  }
}
set partly_timed  0
set clock_outputs 0
dict for {heading names} [setup_items -unconstrained_endpoints] {
  foreach name $names {
    if {$name in $clock_ports} {
      incr clock_outputs
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $name]
    }
    if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
      incr partly_timed
    } else {
      lappend faults "unconstrained: $name"
    }
  }
}
dict for {heading names} [setup_items {-multiple_clock -loops -generated_clocks}] {
  foreach name $names {
    lappend faults "setup: $heading: $name"
  }
}

# Ports bounded by a path delay in place of a port delay (asynchronous
# inputs, the activity output) and clock pins of the other mode are listed.
set notes [setup_items {-no_input_delay -no_output_delay -no_clock}]

set registers 0
foreach clock [all_clocks] {
  incr registers [llength [all_registers -clock $clock -edge_triggered]]
}
if {!$registers} {
  lappend faults "constraints: no clock reaches a register"
}

# Every flop, latch and clock gate of the kit must see a clock, so that a
# constant that shuts a gate cannot leave its registers untimed. Unused
# spare flops have their clock tied, and the lockup latches run on scan_clk
# alone, which func does not define. SRAMs and partitions are read from
# their own views.
set unclocked 0
set spare_clocks 0
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */GCLK]] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[llength [get_property $pin clocks]]} continue
  set name [get_full_name $pin]
  if {[regexp {(^|/)spare_r\d+c\d+_} $name]} {
    incr spare_clocks
  } elseif {$mode eq "func" && [regexp {(^|/)scan_lockup_} $name]} {
    continue
  } else {
    lappend faults "unclocked: $name"
    incr unclocked
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "clocks %d, clocked registers %d, unclocked %d (spare flops %d), unloaded drivers without parasitics %d" \
  [llength [all_clocks]] $registers $unclocked $spare_clocks $unloaded]
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "endpoints timed by only some of their checks $partly_timed, clock outputs $clock_outputs"
dict for {heading names} $notes {
  puts "NOTE [llength $names] $heading: [join $names]"
}
finish
