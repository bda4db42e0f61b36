# ==========================================================================
# start.tcl -- odell_bis ECO start database and partition views
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------

proc file_bytes {path} {
  if {![file exists $path]} {
    error "Start: $path is missing"
  }
  set channel [open $path rb]
  set bytes [read $channel]
  close $channel
  return $bytes
}

set differing {}
foreach view $start_views {
  set start_view $start_build/bis_view/$view
  set current_view build/bis_view/$view
  if {[file_bytes $start_view] ne [file_bytes $current_view]} {
    lappend differing $view
  }
}
if {[llength $differing]} {
  error "Start: the partition's [join $differing {, }] differ from the start's"
}
puts "Start: [llength $start_views] partition views equal the start's"

# --------------------------------------------------------------------------
# Start database
# --------------------------------------------------------------------------

set stage_in         $start_db
set clock_tree_built 1
source flow/top/scenes.tcl

set block [ord::get_db_block]
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed < $signal_nets} {
  error "Start: [expr {$signal_nets - $routed}] of $signal_nets nets in $start_db have no wire"
}
puts "Start: [llength [$block getInsts]] instances, $routed routed nets"

write_db      $eco_dir/eco_1_start.odb
write_verilog -remove_cells $fill_cells $eco_dir/eco_1_start.v
