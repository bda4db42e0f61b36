# ==========================================================================
# reset_slack.tcl -- worst path into every asynchronous reset pin
# ==========================================================================

source scripts/sta_load.tcl

set pin_file $::env(CHECK_PINS)

# Recovery binds at the slow corner and removal at the fast one.
set delay [expr {$corner eq "fast" ? "min" : "max"}]

# --------------------------------------------------------------------------
# Reset pins
# --------------------------------------------------------------------------

set reset_pins [get_pins -quiet -hierarchical {*/RESET_B */SET_B}]
if {![llength $reset_pins]} {
  error "Reset slack: no asynchronous reset pin in $::env(CHECK_TOP)"
}

# --------------------------------------------------------------------------
# Worst path into each pin
# --------------------------------------------------------------------------

# A query of an arrival can rerun the search and free the path ends, so the
# figures of every path are copied out first.
set paths {}
foreach path [find_timing_paths -path_delay $delay -to $reset_pins -group_path_count 10000000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set clock [get_property $path startpoint_clock]
  set domain [get_property $path endpoint_clock]
  lappend paths [list [get_full_name [get_property $path endpoint]] [$path check_role] \
    [format %.3f [get_property $path slack]] [expr {[$path data_arrival_time] * 1e9}] \
    [expr {[get_property $start is_port] ? "" : [get_cells -of_objects $start]}] [get_full_name $start] \
    [expr {$clock in {"" NULL} ? "" : $clock}] [$path is_path_delay] \
    [expr {$domain in {"" NULL} ? "-" : [get_name $domain]}]]
}

# The release time counts from the launching clock edge at the clock pin of
# the synchronizer flop, so it holds the flop's clock-to-output and the
# reset tree. A bound set with -ignore_clock_latency counts from that edge
# already.
set found {}
set edges {}
foreach entry $paths {
  lassign $entry end_pin role slack arrival start_cell start_name clock bounded domain
  set clock_name -
  set period -
  set release -
  if {$start_cell ne ""} {
    set start_name [get_full_name $start_cell]
    if {$clock ne ""} {
      set clock_name [get_name $clock]
      set period [format %.3f [get_property $clock period]]
      if {![dict exists $edges $start_name]} {
        dict set edges $start_name ""
        foreach pin [get_pins -of_objects $start_cell] {
          if {[get_property $pin lib_pin_name] eq "CLK"} {
            dict set edges $start_name [get_property $pin [expr {$delay eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
          }
        }
      }
      set edge [expr {$bounded ? 0.0 : [dict get $edges $start_name]}]
      if {$edge ne ""} {
        set release [format %.3f [expr {$arrival - $edge}]]
      }
    }
  }
  dict set found $end_pin [list $role $slack $start_name $clock_name $period $release $domain]
}

# --------------------------------------------------------------------------
# Pin list
# --------------------------------------------------------------------------

# A pin without a path is either tied, such as a lockup latch's reset, or
# untimed, which the report counts as a fault.
set channel [open $pin_file w]
puts $channel [join {pin check slack start clock period release domain} \t]
set untimed 0
foreach pin $reset_pins {
  set name [get_full_name $pin]
  if {[dict exists $found $name]} {
    puts $channel [join [concat [list $name] [dict get $found $name]] \t]
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    puts $channel [join [list $name tied - "constant $value" - - - -] \t]
  } else {
    puts $channel [join [list $name untimed - - - - - -] \t]
    incr untimed
  }
}
close $channel
puts "Reset slack: [llength $reset_pins] pins at the $corner corner, [dict size $found] timed, $untimed untimed"
