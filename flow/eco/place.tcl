# ==========================================================================
# place.tcl -- odell_bis ECO cells placed among locked start cells
# ==========================================================================

source $::env(FLOW_CONFIG)
source flow/eco/settings.tcl
set stage_in         $eco_dir/eco_3_patch.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Metal-only patch
# A patch on spares adds no cell, so the start's placement, fill included,
# is kept as it is.
if {[llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]] == 0} {
  close [open $eco_dir/eco_4_nets.txt w]
  puts "Place: no new cell, so no cell moved and the fill stays"
  write_db $eco_dir/eco_4_place.odb
  exit
}

# --------------------------------------------------------------------------
# Start cells and fill
# --------------------------------------------------------------------------

# The patch leaves only its own cells unplaced. Fill comes out for the
# legalizer and goes back where no new cell took its place.
set new_cells {}
set start_cells {}
set fill {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] in $fill_cells} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  } else {
    lappend start_cells $inst
  }
}
foreach item $fill {
  odb::dbInst_destroy [$block findInst [lindex $item 0]]
}
puts "Place: [llength $new_cells] new cells, [llength $start_cells] start cells, [llength $fill] fill cells taken out"

set start_place [dict create]
foreach inst $start_cells {
  dict set start_place $inst [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}

# --------------------------------------------------------------------------
# Seed locations
# --------------------------------------------------------------------------

# Each new cell starts at the centroid of the pins on its nets, placed pins
# fixed and new cells at their last estimate, over a few rounds.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set fixed_x 0.0
set fixed_y 0.0
set fixed_pins 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![[$other getInst] isPlaced]} continue
      lassign [pin_centre $other] x y
      set fixed_x [expr {$fixed_x + $x}]
      set fixed_y [expr {$fixed_y + $y}]
      incr fixed_pins
    }
  }
}
if {!$fixed_pins} {
  error "Place: the new cells reach no placed pin"
}
set estimate [dict create]
foreach inst $new_cells {
  dict set estimate $inst [list [expr {$fixed_x / $fixed_pins}] [expr {$fixed_y / $fixed_pins}]]
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[$other_inst isPlaced]} {
          lassign [pin_centre $other] x y
        } else {
          lassign [dict get $estimate $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set estimate $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach inst $new_cells {
  lassign [dict get $estimate $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Legal places
# --------------------------------------------------------------------------

detailed_placement

set moved {}
dict for {inst place} $start_place {
  lassign $place x y orient status
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
    lappend moved [$inst getName]
  }
  $inst setPlacementStatus $status
}
if {[llength $moved]} {
  error "Place: [llength $moved] start cells moved: [lrange $moved 0 9]"
}

set displacement 0.0
set report [open $eco_reports/eco_4_cells.txt w]
foreach inst $new_cells {
  lassign [dict get $estimate $inst] x y
  lassign [$inst getLocation] new_x new_y
  set master [$inst getMaster]
  set shift [expr {(abs($new_x + [$master getWidth] / 2.0 - $x) + abs($new_y + [$master getHeight] / 2.0 - $y)) / $dbu}]
  set displacement [expr {$displacement + $shift}]
  puts $report [format "%-28s %-18s %10.2f %10.2f  moved %7.2f um" [$inst getName] [$master getName] \
    [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $shift]
}
close $report
puts [format "Place: no start cell moved; new cells %.1f um from their seeds on average" \
  [expr {$displacement / [llength $new_cells]}]]

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Old fill stays wherever no new cell overlaps it, under its old name.
set new_boxes [lmap inst $new_cells { $inst getBBox }]
set kept 0
foreach item $fill {
  lassign $item name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $new_boxes {
    if {$x < [$box xMax] && $x_max > [$box xMin] && $y < [$box yMax] && $y_max > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} continue
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr kept
}
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement
puts "Place: $kept of [llength $fill] fill cells kept"

# --------------------------------------------------------------------------
# Wires under the new cells
# --------------------------------------------------------------------------

# A start wire on Metal1, or a via down to it, that runs into a new cell
# (bloated by the Metal1 spacing) is routed again with the changed nets.
set bloat [expr {round(0.18 * $dbu)}]
set boxes [lmap box $new_boxes {
  list [expr {[$box xMin] - $bloat}] [expr {[$box yMin] - $bloat}] [expr {[$box xMax] + $bloat}] [expr {[$box yMax] + $bloat}]
}]

proc overlaps {box x_min y_min x_max y_max} {
  lassign $box box_x_min box_y_min box_x_max box_y_max
  expr {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min}
}

set clashes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set net_box [$wire getBBox]
  set near [lsearch -all -inline -not [lmap box $boxes {
    overlaps $box [$net_box xMin] [$net_box yMin] [$net_box xMax] [$net_box yMax]
  }] 0]
  if {![llength $near]} continue
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ne "Metal1"} continue
    set rect [$shape getBox]
    set hit [lsearch -all -inline -not [lmap box $boxes {
      overlaps $box [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }] 0]
    if {[llength $hit]} {
      lappend clashes [$net getName]
      break
    }
  }
}
set clash_file [open $eco_dir/eco_4_nets.txt w]
foreach name $clashes {
  puts $clash_file [list $name]
}
close $clash_file
puts "Place: [llength $clashes] start nets have Metal1 wire under new cells"

write_db $eco_dir/eco_4_place.odb
