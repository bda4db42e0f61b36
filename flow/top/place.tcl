# ==========================================================================
# place.tcl -- odell_bis port buffers, repair, legal placement and timing
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_2_stitch.odb
read_liberty $view_lib(slow)
source flow/common/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------

# Every flop of the kit has a reset pin, so registers without a reset get it
# tied high. Global placement buffered some tie nets into trees that cross
# the die, whose slow edges break the slew limit although they never switch.
# Those buffers go, and every load gets its own tie cell beside it, which
# repair then merges with its near neighbours.
set tie_buffers {}
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $tie_high_cell $tie_low_cell]} {
    lappend pending [[$inst getFirstOutput] getNet]
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend tie_buffers [$inst getName]
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
if {[llength $tie_buffers]} {
  remove_buffers {*}$tie_buffers
}
puts "Placement: [llength $tie_buffers] buffers behind tie cells removed"
repair_tie_fanout $tie_high_cell/$tie_high_pin -separation $tie_separation
repair_tie_fanout $tie_low_cell/$tie_low_pin -separation $tie_separation

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every port that switches gets a buffer next to it, the camera ports in the
# south strip. The forwarded strip_clk already leaves through its own clock
# buffer, so its net is left alone.
set strip_clk_net [get_nets -of_objects [get_ports strip_clk]]
set_dont_touch $strip_clk_net
buffer_ports -buffer_cell $port_buffer
unset_dont_touch $strip_clk_net

# The scan ports are constant under the functional constraints, which
# buffer_ports passes over, yet they switch in test. Global placement
# buffered scan_en for slew, in chains of inverter pairs, which go first, so
# that the port gets a buffer of its own above the tree built below.
source flow/common/scan_enable_tree.tcl
clear_scan_enable_net $scan_enable_port

set scan_ports [get_ports [list $scan_mode_port $scan_enable_port $scan_in_port\[*\] $scan_out_port\[*\]]]
foreach port $scan_ports {
  set net [get_nets -of_objects $port]
  if {$net eq ""} continue
  set buffered [lmap pin [get_pins -of_objects $net] {
    if {![string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set pin
  }]
  if {[llength $buffered]} continue

  # Bus brackets stay out of the new names, since a bracket inside a name
  # reads as a bus bit in the parasitics.
  set name [string map {[ _ ] {}} [get_full_name $port]]
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Each port buffer stands at its pin, pulled into the core, and keeps its
# place and size through repair, so that the long wires behind the ports are
# buffered from there.
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $port_buffer} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "Placement: $port_buffers port buffers at their pins"

# The south strip opens for the camera port buffers alone: they take its
# rows and stay there fixed. The strip then closes again for every later
# cell, but for a gap under each partition's camera pins, where the camera
# clock buffers of the tree stage join them.
set partition_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $view_design} continue
  [$inst getBBox] yMin
}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] == [$core yMin] && [$box yMax] == $partition_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
set strip_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $port_buffer || [[$inst getBBox] yMax] > $partition_bottom} continue
  $inst setPlacementStatus FIRM
  incr strip_buffers
}

set gaps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $view_design} continue
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getBBox] yMin] > [[$inst getBBox] yMin]} continue
    [$iterm getBBox] xMin
  }]
  set gap [expr {round($camera_gap * $dbu)}]
  lappend gaps [list [expr {[tcl::mathfunc::min {*}$pins] - $gap}] [expr {[tcl::mathfunc::max {*}$pins] + $gap}]]
}
set x [$core xMin]
foreach gap [lsort -integer -index 0 $gaps] {
  odb::dbBlockage_create $block $x [$core yMin] [lindex $gap 0] $partition_bottom
  set x [lindex $gap 1]
}
odb::dbBlockage_create $block $x [$core yMin] [$core xMax] $partition_bottom
puts "Placement: $strip_buffers camera port buffers in the south strip"

# --------------------------------------------------------------------------
# Repair and legal placement
# --------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate and each
# partition's scan_en pin, so it gets a balanced tree of its own below its
# port buffer. Repair then takes the constant scan nets for slew and load.
build_scan_enable_tree $scan_enable_port
repair_with_constant_ports
keep_scan_enable_tree $scan_enable_port
detailed_placement

estimate_parasitics -placement
repair_timing -setup -max_utilization $repair_max_utilization
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
source flow/top/check_endpoints.tcl

# --------------------------------------------------------------------------
# Timing and results
# --------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 3_3_place
source flow/common/report_timing.tcl
report_failing_paths -format tsv -max_count 40 -file $build_dir/reports/3_3_place_failing.tsv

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
set die [$block getDieArea]
set count_file [open $build_dir/reports/3_3_place_cells.txt w]
puts $count_file [format "placed_cells %d" [expr {$cells + $macros}]]
puts $count_file [format "standard_cells %d" $cells]
puts $count_file [format "macros %d" $macros]
puts $count_file [format "cell_area_um2 %.1f" $cell_area]
puts $count_file [format "macro_area_um2 %.1f" $macro_area]
puts $count_file [format "die_um %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $count_file

write_db  $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def
write_verilog $build_dir/3_3_place.v
