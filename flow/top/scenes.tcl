# ==========================================================================
# scenes.tcl -- odell_bis libraries, modes and corners from the tree on
# ==========================================================================

# From the clock tree on, every stage times both modes at the slow and the
# fast corner at once, so that repair sees setup and hold in all four.
set_thread_count $threads
source $::env(PNR_HOOKS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

foreach corner {slow fast} {
  set scene_libs($corner) [list $cell_lib($corner)]
  foreach master $macro_libs {
    lappend scene_libs($corner) $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  lappend scene_libs($corner) $view_lib($corner)
  foreach lib $scene_libs($corner) {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Design, modes and scenes
# --------------------------------------------------------------------------

read_db $stage_in

# Each mode gets a scene at both corners ahead of its constraints, since
# the shift mode's port budgets measure the tree's mean arrival in them.
if {[info exists clock_tree_built] && $clock_tree_built} {
  set ::clock_tree_built 1
}
foreach {mode sdc} {func constraints/odell_bis_func.sdc shift constraints/odell_bis_shift.sdc} {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $scene_libs($corner)
  }
  read_sdc $sdc
  if {[info exists clock_tree_built] && $clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
set_mode func

# --------------------------------------------------------------------------
# Wire estimates
# --------------------------------------------------------------------------

# Each corner's estimates scale capacitance as its extracted parasitics do
# at the end of the flow, so repair sees the wires that sign-off will see.
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set scale [dict get $corner_capacitance [lindex [split $scene _] 1]]
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $scene -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $scene -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc -corner $scene -clock  -resistance [lindex $clock_rc 0]  -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# The late rising arrival of a clock at a pin in one scene. The flow reads
# the functional mode at the slow corner unless it names another scene,
# since the shift mode reaches the same pins later, through scan_clk.
proc clock_arrival {pin clock_name {scene func_slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  if {![regexp "\\($clock_name \\^\\) r \\S+:(\\S+)" $text -> late]} {
    error "Clock: no arrival of $clock_name at [get_full_name $pin] in $scene"
  }
  return $late
}
