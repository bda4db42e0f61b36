# ==========================================================================
# stitch.tcl -- odell_bis scan chains by location
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_1_gpl.odb
read_liberty $view_lib(slow)
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc net_of {block iterm_or_bterm} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$iterm_or_bterm getName]_scan"]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Follows a clock pin up through buffers, inverters and gates to the clock
# mux or port that roots its tree.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set clock_input [lindex [lmap input [$inst getITerms] {
      if {![$input isInputSignal] || [[$input getMTerm] getName] ni {A CLK}} continue
      set input
    }] 0]
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2" || $clock_input eq ""} {
      return [$inst getName]
    }
    set net [$clock_input getNet]
  }
  return ""
}

# --------------------------------------------------------------------------
# Flops and their clock trees
# --------------------------------------------------------------------------

set scan_masters [dict values $scan_twin]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    lappend flops $inst
  }
}

set root_of {}
foreach inst $flops {
  dict set root_of $inst [clock_root [$inst findITerm CLK]]
}

# A synchronizer's first stage is followed in its chain by the flop that
# reads it, so that it feeds nothing else and no chain ends on it.
set follower {}
foreach inst $flops {
  if {![string match $sync_first_stage [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "D"} continue
    $iterm getInst
  }]
  if {[llength $loads] != 1} {
    error "Stitch: [$inst getName] feeds [llength $loads] flops"
  }
  dict set follower $inst [lindex $loads 0]
}
set followers [dict values $follower]

# Synchronizer nets are held free of buffers. The chain joins each second
# stage to its first, so the hold is lifted while the chains are made.
set held_nets [lmap inst [dict keys $follower] { [$inst findITerm Q] getNet }]
foreach net $held_nets {
  $net setDoNotTouch 0
}

# --------------------------------------------------------------------------
# Order
# --------------------------------------------------------------------------

# Trees in order of size, each walked in columns of scan_column, alternately
# up and down, so that a chain changes tree as seldom as possible.
set column [expr {round($scan_column * $dbu)}]
set trees {}
dict for {inst root} $root_of {
  if {$inst in $followers} continue
  dict lappend trees $root $inst
}
set sizes [lmap root [dict keys $trees] { list [llength [dict get $trees $root]] $root }]
set order {}
foreach root [lmap item [lsort -integer -decreasing -index 0 $sizes] { lindex $item 1 }] {
  set keyed [lmap inst [dict get $trees $root] {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    list $index [expr {$index % 2 ? -$y : $y}] $inst
  }]
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[dict exists $follower $inst]} {
      lappend order [dict get $follower $inst]
    }
  }
  puts "Stitch: [llength [dict get $trees $root]] flops on the tree of $root"
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set scan_mode_net [net_of $block [$block findBTerm $scan_mode_port]]
set tie_high      [$db findMaster $tie_high_cell]
set lockup        [$db findMaster $lockup_cell]
set scan_gate     [$db findMaster $scan_gate_cell]
set per_chain     [expr {int(ceil([llength $order] / double($scan_chains)))}]
set lockups       0
set start         0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit  [expr {$scan_first_bit + $chain}]
  set stop [expr {min($start + $per_chain, [llength $order])}]
  while {$stop < [llength $order] && [lindex $order [expr {$stop - 1}]] in [dict keys $follower]} {
    incr stop
  }
  set members [lrange $order $start [expr {$stop - 1}]]
  set start $stop

  set previous_net  [net_of $block [$block findBTerm "$scan_in_port\[$bit\]"]]
  set previous_root ""
  foreach inst $members {
    set root [dict get $root_of $inst]

    # A latch open while the launching clock is low holds the bit for half a
    # cycle where the chain crosses into another clock tree.
    if {$previous_root ne "" && $root ne $previous_root} {
      set name  "scan_lockup_${bit}_$lockups"
      set latch [odb::dbInst_create $block $lockup $name]
      set tie   [odb::dbInst_create $block $tie_high "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_high"]
      set latch_net [odb::dbNet_create $block "${name}_out"]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [$previous_clock getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[[$previous_clock getInst] getLocation]
      $tie setLocation {*}[[$previous_clock getInst] getLocation]
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      set previous_net $latch_net
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    set previous_net   [net_of $block [$inst findITerm Q]]
    set previous_root  $root
    set previous_clock [$inst findITerm CLK]
  }

  # The chain's output is gated by scan_mode, so the port is 0 outside test.
  set port [$block findBTerm "$scan_out_port\[$bit\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set gate [odb::dbInst_create $block $scan_gate "scan_out_gate_$bit"]
  set out_net [odb::dbNet_create $block "${scan_out_port}_${bit}_gated"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $out_net
  $port connect $out_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED

  puts "Stitch: chain $bit of [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
puts "Stitch: $lockups lockup latches"

foreach net $held_nets {
  $net setDoNotTouch 1
}

global_connect
source flow/top/check_endpoints.tcl

write_db $build_dir/3_2_stitch.odb
write_verilog $build_dir/3_2_stitch.v
