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

# The tree hangs below the port's own buffer where it has one.
proc scan_enable_root {port_name} {
  set root [[[ord::get_db_block] findBTerm $port_name] getNet]
  set loads [lmap iterm [$root getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] isDoNotTouch]} {
    set root [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $root
}

# Buffers and inverter pairs that earlier steps put on the net go, and
# their sinks join the root. Returns the sinks as points {x y iterm}.
proc clear_scan_enable_net {port_name} {
  set root [scan_enable_root $port_name]
  set earlier {}
  set sinks {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set invert [string match sg13g2_inv_* $master]
      if {![$inst isDoNotTouch] && ($invert || [string match sg13g2_buf_* $master])} {
        lappend earlier $inst
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$inverted ^ $invert}]]
      } elseif {$inverted} {
        error "Scan enable: [$inst getName]/[[$iterm getMTerm] getName] takes $port_name inverted"
      } else {
        lappend sinks [concat [$inst getLocation] [list $iterm]]
      }
    }
  }
  set nets {}
  foreach inst $earlier {
    lappend nets [[$inst getFirstOutput] getNet]
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $earlier {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts [format "Scan enable: %d earlier buffers and inverters removed below %s" [llength $earlier] [$root getName]]
  return $sinks
}

proc build_scan_enable_tree {port_name} {
  upvar #0 scan_enable_leaf leaf scan_enable_branch branch fanout_limit fanout
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set root  [scan_enable_root $port_name]
  set sinks [clear_scan_enable_net $port_name]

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
  global_connect
  puts [format "Scan enable: %d sinks below %s, %d buffers on %d levels" [llength $sinks] [$root getName] $buffers $level]
}

# Timing repair would take the tree apart and chain it again, since the net
# is constant. Once repair has sized it for slew, its buffers and nets are
# kept as built, in this stage and the ones after it.
proc keep_scan_enable_tree {port_name} {
  set root    [scan_enable_root $port_name]
  set buffers 0
  set widest  0
  set depths  {}
  set pending [list [list $root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    $net setDoNotTouch 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr buffers
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
      } else {
        dict incr depths $depth
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "Scan enable: %d buffers kept, sinks by depth {%s}, at most %d loads a net" \
    $buffers [lsort -integer -stride 2 -index 0 $depths] $widest]
}
