# ==========================================================================
# clock_tree.tcl -- bis_view clock roots, trees and repair
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_4_spares.odb
set corners  $tree_corners
set modes    {}
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# --------------------------------------------------------------------------
# Clock roots
# --------------------------------------------------------------------------

# Each clock pin feeds its clock mux, and core_clk then the root gate. These
# cells move to the rows just inside the pin, one behind the other, so the
# gate sits at the partition's edge and the tree fans out behind it.
set core       [$block getCoreArea]
set row_height [[[$db findMaster sg13g2_inv_1] getSite] getHeight]
foreach port $clock_ports {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set y [$core yMin]
    set step $row_height
  }
  set net [[$block findBTerm $port] getNet]
  set roots {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $clock_root_cells} continue
      foreach pattern $clock_root_insts {
        if {[string match $pattern [$inst getName]]} {
          set next $inst
        }
      }
    }
    if {$next eq ""} break
    $next setLocation $x $y
    $next setPlacementStatus PLACED
    lappend roots [$next getName]
    set y [expr {$y + $step}]
    set net [[$next getFirstOutput] getNet]
  }
  if {![llength $roots]} {
    error "Clock tree: no clock mux or gate behind the pin $port"
  }
  puts "Clock tree: $port enters through [join $roots {, }]"
}
detailed_placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span \
  -distance_between_buffers $tree_buffer_distance {*}[tree_builder_options $tree_max_skew]
report_cts -out_file $build_dir/reports/4_1_cts_tree.txt

# The port budgets follow the tree, so the constraints are read again, and
# the scan shift mode joins the functional one.
set clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set modes $tree_modes
source flow/common/modes.tcl
detailed_placement

# --------------------------------------------------------------------------
# Camera input delay
# --------------------------------------------------------------------------

# Placement padded the camera inputs for the planned camera insertion. The
# tree is now built, so that padding goes and hold repair below sizes the
# delay to the insertion that the tree has. Each input keeps its port buffer.
set padding {}
foreach pattern $camera_inputs {
  foreach port [get_ports $pattern] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set first 1
    while {1} {
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ni $delay_cells} break
      if {!$first} {
        lappend padding [$inst getName]
      }
      set first 0
      set net [[$inst getFirstOutput] getNet]
    }
  }
}
if {[llength $padding]} {
  remove_buffers {*}$padding
}
puts "Clock tree: [llength $padding] delay cells taken off the camera inputs"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $repair_max_utilization

detailed_placement
check_placement
set cells_legal 1
source flow/common/check_stage.tcl

# --------------------------------------------------------------------------
# Timing and results
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 4_1_cts
source flow/common/report_timing.tcl
report_clock_latency -digits 3 >> $build_dir/reports/4_1_cts_timing.txt
report_clock_skew -digits 3 >> $build_dir/reports/4_1_cts_timing.txt

write_db $build_dir/4_1_cts.odb
