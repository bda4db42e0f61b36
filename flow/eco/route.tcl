# ==========================================================================
# route.tcl -- odell_bis ECO routes of the changed nets
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl
set stage_in         $eco_dir/eco_4_place.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# New nets, nets whose pins changed in the patch, and start nets with
# Metal1 wire under a new cell
set changed {}
foreach list_file {eco_3_nets.txt eco_4_nets.txt} {
  set channel [open $eco_dir/$list_file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend changed [lindex $line 0]
    }
  }
  close $channel
}
set changed [lsort -unique $changed]
set changed_file [open $eco_dir/eco_5_nets.txt w]
foreach name $changed {
  puts $changed_file [list $name]
}
close $changed_file

# --------------------------------------------------------------------------
# Global routes
# --------------------------------------------------------------------------

# Only the changed nets lose their wires; the incremental router gives
# them new guides and keeps every other net's.
global_route -start_incremental
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
puts "Route: [llength $changed] changed nets, $destroyed of them had wires"

# --------------------------------------------------------------------------
# Detailed routes and antennas
# --------------------------------------------------------------------------

proc route_details {} {
  upvar #0 eco_reports eco_reports min_signal_layer min_signal_layer max_signal_layer max_signal_layer
  upvar #0 route_seed route_seed
  detailed_route -output_drc $eco_reports/eco_5_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -or_seed $route_seed -verbose 1
}

route_details
set antenna_count [check_antennas -report_file $eco_reports/eco_5_route_antenna.txt]
if {$antenna_count && $eco_metal_only} {
  error "Route: $antenna_count antenna violations, which a metal-only patch may not mend with diodes"
}
if {$antenna_count} {
  repair_antennas $antenna_cell
  route_details
  set antenna_count [check_antennas -report_file $eco_reports/eco_5_route_antenna.txt]
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

drt::check_drc -output_file $eco_reports/eco_5_route_markers.rpt
set marker_channel [open $eco_reports/eco_5_route_markers.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $marker_channel]]
close $marker_channel

# A ring within one net, as two vias on the same pin, is neither an open
# nor a short, so rings are counted but pass.
set wiring_text [wiring_report]
set wiring_faults [lmap line [split $wiring_text \n] {
  if {![regexp {^[A-Z][a-z ]+ \S+ } $line] || [string match "Loop *" $line]} continue
  set line
}]

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

puts "Route: $markers markers, [llength $wiring_faults] wiring faults, [llength $unrouted] unrouted nets,\
      $antenna_count antenna violations"
if {$markers || [llength $wiring_faults] || [llength $unrouted] || $antenna_count} {
  error "Route: check failed\n[join [lrange [concat $wiring_faults $unrouted] 0 19] \n]"
}

write_db $eco_dir/eco_5_route.odb
