# ==========================================================================
# spares.tcl -- spare-cell islands for metal-only changes
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_3_place.odb

# The top's constraints reach into the partitions' timing view.
if {[info exists view_lib(slow)]} {
  read_liberty $view_lib(slow)
}
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Free rows
# --------------------------------------------------------------------------

# Stretches of row that no hard blockage, macro or partition covers, each
# block with its halo.
proc cut_spans {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span start end
    if {$x1 <= $start || $x0 >= $end} {
      lappend kept $span
      continue
    }
    if {$x0 > $start} {
      lappend kept [list $start $x0]
    }
    if {$x1 < $end} {
      lappend kept [list $x1 $end]
    }
  }
  return $kept
}

set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
    set spans [cut_spans $spans $x0 $x1]
  }
  foreach span $spans {
    lappend stretches [list [$box yMin] [$box xMin] {*}$span]
  }
}

# --------------------------------------------------------------------------
# Island sites
# --------------------------------------------------------------------------

# The core is cut into equal cells of at most spare_pitch a side, with a
# grid point at the centre of each. A point off the free rows moves to the
# nearest free site within half a cell, or is dropped. A moved point that
# lands within half a cell of a kept island is dropped too, so that two
# points do not crowd into one gap.
set columns [expr {int(ceil([$core dx] / ($spare_pitch * $dbu * 1.0)))}]
set rows    [expr {int(ceil([$core dy] / ($spare_pitch * $dbu * 1.0)))}]
set step_x  [expr {[$core dx] / double($columns)}]
set step_y  [expr {[$core dy] / double($rows)}]
set reach_x [expr {$step_x / 2}]
set reach_y [expr {$step_y / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set best ""
    foreach stretch $stretches {
      lassign $stretch row_y row_x start end
      set first [expr {$row_x + ($start - $row_x + $site_width - 1) / $site_width * $site_width}]
      set last  [expr {$row_x + ($end - $row_x) / $site_width * $site_width - $site_width}]
      if {$last < $first} continue
      set site_x [expr {$row_x + ($x - $row_x) / $site_width * $site_width}]
      set site_x [expr {min(max($site_x, $first), $last)}]
      set dx [expr {abs($site_x - $x)}]
      set dy [expr {abs($row_y - $y)}]
      if {$dx > $reach_x || $dy > $reach_y} continue
      if {$best eq "" || $dx + $dy < [lindex $best 0]} {
        set best [list [expr {$dx + $dy}] $site_x $row_y]
      }
    }
    if {$best ne ""} {
      lappend candidates [list r${row}c$column {*}$best]
    }
  }
}

set islands {}
set moved 0
foreach candidate [lsort -integer -index 1 $candidates] {
  lassign $candidate name shift x y
  if {$shift >= $row_height} {
    set crowded 0
    foreach island $islands {
      if {abs([lindex $island 1] - $x) < $reach_x && abs([lindex $island 2] - $y) < $reach_y} {
        set crowded 1
      }
    }
    if {$crowded} continue
    incr moved
  }
  lappend islands [list $name $x $y]
}
set islands [lsort -dictionary -index 0 $islands]
if {![llength $islands]} {
  error "Spares: no grid point at a pitch of $spare_pitch um reaches a free row"
}
puts [format "Spares: %d islands on a grid of %d x %d cells of %.1f x %.1f um, %d moved onto free rows" \
  [llength $islands] $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $moved]

# --------------------------------------------------------------------------
# Islands
# --------------------------------------------------------------------------

# Every spare input hangs on a tie-low or tie-high cell of its own island,
# never on a rail, so that a change only cuts it loose, and every output is
# open. The inputs of each polarity are taken in order, fanout_limit to a
# tie cell, so that no tie cell is over the library's fanout limit. Gates
# and tie nets are dont_touch, so no repair buffers or removes them. Flops
# stay free, since a dont_touch flop stops the clock tree builder. Their
# clock is tied low, so they are on no tree, and no chain was stitched
# through them.
set flop_masters [dict values $scan_twin]
proc wider_first {first second} {
  expr {[[$second getMaster] getWidth] - [[$first getMaster] getWidth]}
}

# Tie cells of one island and polarity
proc tie_inputs {island polarity iterms} {
  upvar #0 block block db db fanout_limit fanout
  upvar #0 tie_${polarity}_cell cell_name tie_${polarity}_pin pin_name
  set kind [dict get {low tielo high tiehi} $polarity]
  set ties {}
  set count [expr {int(ceil([llength $iterms] / double($fanout)))}]
  for {set index 0} {$index < $count} {incr index} {
    set tie [odb::dbInst_create $block [$db findMaster $cell_name] spare_${island}_${kind}_$index]
    set net [odb::dbNet_create $block spare_${island}_${polarity}_$index]
    [$tie findITerm $pin_name] connect $net
    foreach iterm [lrange $iterms [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

set spares {}
set tie_count 0
foreach island $islands {
  lassign $island name x y
  set members {}
  set low_inputs {}
  set high_inputs {}
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spares: no cell $master_name for $kind"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] in $spare_high_pins} {
          lappend high_inputs $iterm
        } else {
          lappend low_inputs $iterm
        }
      }
      lappend members $inst
    }
  }
  set ties [concat [tie_inputs $name low $low_inputs] [tie_inputs $name high $high_inputs]]
  incr tie_count [llength $ties]
  lappend members {*}$ties

  # The cells start side by side, widest first, in a block of rows about as
  # wide as it is tall and centred on the site, and the legalizer fits them
  # into the gaps around it.
  set members [lsort -command wider_first $members]
  set total_width 0
  foreach inst $members {
    incr total_width [[$inst getMaster] getWidth]
  }
  set block_width [expr {round(sqrt($total_width * $row_height))}]
  set offset_x 0
  set offset_y 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$offset_x > 0 && $offset_x + $width > $block_width} {
      set offset_x 0
      set offset_y [expr {$offset_y <= 0 ? 1 - $offset_y : -$offset_y}]
    }
    $inst setLocation [expr {$x - $block_width / 2 + $offset_x}] [expr {$y + $offset_y * $row_height}]
    $inst setPlacementStatus PLACED
    incr offset_x $width
    if {[[$inst getMaster] getName] ni $flop_masters} {
      $inst setDoNotTouch 1
    }
    lappend spares [list $inst $x $y]
  }
}
global_connect

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

# Every other cell is locked while the islands are legalized, so only spares
# move, and placed again after.
set spare_insts [lmap spare $spares { lindex $spare 0 }]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set spread 0
set farthest ""
foreach spare $spares {
  lassign $spare inst x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > $spread} {
    set spread $distance
    set farthest [$inst getName]
  }
}
puts [format "Spares: %d tie cells, at most %d inputs on each" $tie_count $fanout_limit]
puts [format "Spares: %d cells, the farthest %.1f um from its island's site (%s)" \
  [llength $spares] [expr {$spread / double($dbu)}] $farthest]
if {$spread > $spare_spread * $dbu} {
  error [format "Spares: %s lies %.1f um from its island's site, over %.1f um" \
    $farthest [expr {$spread / double($dbu)}] $spare_spread]
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

file mkdir $build_dir/reports
set report [open $build_dir/reports/3_4_spares.txt w]
set area 0.0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "islands %d" [llength $islands]]
puts $report [format "moved_islands %d" $moved]
puts $report [format "spare_cells %d" [llength $spare_insts]]
puts $report [format "spare_area_um2 %.1f" $area]
puts $report [format "largest_shift_um %.2f" [expr {$spread / double($dbu)}]]
foreach island $islands {
  lassign $island name x y
  puts $report [format "island %s %.2f %.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

write_db  $build_dir/3_4_spares.odb
write_def $build_dir/3_4_spares.def
write_verilog $build_dir/3_4_spares.v
