# ==========================================================================
# detail_place.tcl -- reset tree, repair, legal placement and timing
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_2_stitch.odb
source flow/common/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# --------------------------------------------------------------------------
# Reset trees
# --------------------------------------------------------------------------

# Each synchronized reset gets a balanced tree. The buffers that global
# placement put on it go, the synchronizer and its scan bypass move to the
# centre of the reset's loads, and the loads are cut into a grid of groups,
# each with a buffer at its centre, level by level. Every flop then sees the
# release after the same number of buffers over about the same distance.
set tree_master [[ord::get_db] findMaster $reset_tree_cell]
set tree_buffers 0
set tree_nets {}

proc slices {points count} {
  set size [llength $points]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $points [expr {$part * $size / $count}] [expr {($part + 1) * $size / $count - 1}]]
    if {[llength $slice]} {
      lappend parts $slice
    }
  }
  return $parts
}

proc build_tree {net iterms} {
  upvar #0 block block tree_master tree_master reset_tree_fanout fanout tree_buffers tree_buffers tree_nets tree_nets
  set count [llength $iterms]
  if {$count <= $fanout} return
  set levels  [expr {int(ceil(log($count) / log($fanout)))}]
  set groups  [expr {int(ceil(pow($count, 1.0 / $levels)))}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set rows    [expr {max(1, $groups / $columns)}]

  set points [lmap iterm $iterms { concat [[$iterm getInst] getLocation] [list $iterm] }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set long [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  foreach column [slices [lsort -integer -index $long $points] $columns] {
    foreach group [slices [lsort -integer -index [expr {1 - $long}] $column] $rows] {
      if {[llength $group] == 1} continue
      incr tree_buffers
      set buffer [odb::dbInst_create $block $tree_master "reset_buffer_$tree_buffers"]
      set branch [odb::dbNet_create $block "reset_branch_$tree_buffers"]
      lappend tree_nets $branch
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      set members [lmap point $group { lindex $point 2 }]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      build_tree $branch $members
    }
  }
}

foreach pattern $reset_sync_centre {
  set movers [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {![llength $movers]} {
    error "Placement: no instance matches the reset synchronizer $pattern"
  }

  # Buffers of global placement on the reset nets
  set placed_buffers {}
  set pending [lmap inst $movers { [$inst getFirstOutput] getNet }]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend placed_buffers [$inst getName]
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {[llength $placed_buffers]} {
    remove_buffers {*}$placed_buffers
  }

  # The reset is the widest net that the synchronizer drives.
  set reset_net ""
  foreach inst $movers {
    set net [[$inst getFirstOutput] getNet]
    if {$reset_net eq "" || [llength [$net getITerms]] > [llength [$reset_net getITerms]]} {
      set reset_net $net
    }
  }
  set loads [lmap iterm [$reset_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $movers} continue
    set iterm
  }]

  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]
  foreach inst $movers {
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }

  set before $tree_buffers
  lappend tree_nets $reset_net
  build_tree $reset_net $loads
  puts [format "Placement: %s at (%.1f, %.1f) drives %d loads through %d buffers, after %d placement buffers went" \
    $pattern [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $loads] \
    [expr {$tree_buffers - $before}] [llength $placed_buffers]]
}

global_connect

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every port that switches meets a buffer first, and repair keeps it. The
# scan outputs are constant under the functional constraints that the flow
# reads, so buffer_ports leaves them out and they get theirs by hand.
keep_port_buffers
buffer_ports
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
  if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name \
    -net_name port_net_$name
}

# scan_en reaches every scan flop and clock gate, so it gets a balanced tree
# of its own. scan_en and scan_mode are constants in both modes, but their
# nets must keep the slew and fanout limits, so repair takes them too.
source flow/common/scan_enable_tree.tcl
build_scan_enable_tree $scan_enable_port
estimate_parasitics -placement
repair_with_constant_ports
keep_scan_enable_tree $scan_enable_port

# Timing repair would size the reset trees down and chain them, since their
# paths have slack to spare. Once repair_design has sized them for slew, they
# are kept as built, in this stage and the ones after it.
foreach net $tree_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[string match reset_buffer_* [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_max_utilization

# The camera inputs meet hold against the camera insertion that the tree
# will have. Until it is built, that insertion stands as ideal latency on the
# clock pins of the camera registers, so only the capture side sees it.
# Hold at the SRAM inputs depends on where the tree taps their clock pins,
# so it is left out here and repaired after the tree.
set_clock_latency $camera_insertion [all_registers -clock cam_clk -clock_pins]
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
set_false_path -hold -to $sram_inputs
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization

detailed_placement
check_placement
set cells_legal 1
source flow/common/check_stage.tcl

# --------------------------------------------------------------------------
# Timing and results
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 3_3_place
source flow/common/report_timing.tcl

# --------------------------------------------------------------------------
# Cell count
# --------------------------------------------------------------------------

# Counted as the sign-off figure placed_cells counts them: no fill, tap or
# decap cells, which this stage has none of.
set cells 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set count_file [open $build_dir/reports/3_3_place_cells.txt w]
puts $count_file [format "placed_cells %d" [expr {$cells + $macros}]]
puts $count_file [format "standard_cells %d" $cells]
puts $count_file [format "macros %d" $macros]
puts $count_file [format "cell_area_um2 %.1f" $cell_area]
puts $count_file [format "macro_area_um2 %.1f" $macro_area]
puts $count_file [format "core_um %.2f %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $count_file [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $count_file

write_db  $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def
write_verilog $build_dir/3_3_place.v
