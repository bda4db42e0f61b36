# ==========================================================================
# scan_enable_tree.tcl -- balanced buffer tree of the scan enable
# ==========================================================================

# scan_en is constant by case analysis in both modes, so repair sees no
# timing on it and would only buffer it for slew, in chains many buffers
# deep. Here its sinks are cut into groups of at most fanout_limit by
# halving along the longer side, each group gets a buffer at its centre,
# and the buffers are grouped again, level by level, until the root drives
# no more than fanout_limit. Every sink then sits the same number of
# buffers below the port.

# Groups of at most size points {x y object}, near each other
proc scan_enable_groups {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups [expr {($count + $size - 1) / $size}]
  set first  [expr {$groups / 2 * $size}]
  set sorted [lsort -integer -index $axis $points]
  concat [scan_enable_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
         [scan_enable_groups [lrange $sorted $first end] $size]
}

proc build_scan_enable_tree {port_name} {
  upvar #0 scan_enable_leaf leaf scan_enable_branch branch fanout_limit fanout
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # The tree hangs below the port's own buffer where it has one.
  set root [[$block findBTerm $port_name] getNet]
  set loads [lmap iterm [$root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
    set root [[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }

  # Buffers that earlier steps put on the net
  set earlier {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![$inst isDoNotTouch] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend earlier [$inst getName]
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  if {[llength $earlier]} {
    remove_buffers {*}$earlier
  }

  set sinks [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    concat [[$iterm getInst] getLocation] [list $iterm]
  }]
  set points $sinks
  set level 0
  set buffers 0
  while {[llength $points] > $fanout} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? $leaf : $branch}]]
    set next {}
    set index 0
    foreach group [scan_enable_groups $points $fanout] {
      set name  scan_enable_${level}_$index
      set inst  [odb::dbInst_create $block $master ${name}_buffer]
      set net   [odb::dbNet_create $block $name]
      set input [$inst findITerm A]
      $input connect $root
      [$inst findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach point $group {
        lassign $point x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend next [list $x $y $input]
      incr index
      incr buffers
    }
    set points $next
  }
  puts [format "Scan enable: %d sinks below %s, %d buffers on %d levels, %d earlier buffers removed" \
    [llength $sinks] [$root getName] $buffers $level [llength $earlier]]
}
