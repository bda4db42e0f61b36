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

set column [expr {round($scan_column * $dbu)}]

# Flops in columns of scan_column, alternately up and down
proc snake {insts} {
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    set index [expr {$x / $::column}]
    list $index [expr {$index % 2 ? -$y : $y}] $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Each synchronizer's first stage is followed by the flop it feeds.
proc with_followers {heads} {
  set order {}
  foreach inst $heads {
    lappend order $inst
    if {[dict exists $::follower $inst]} {
      lappend order [dict get $::follower $inst]
    }
  }
  return $order
}

proc unit_size {inst} {
  expr {[dict exists $::follower $inst] ? 2 : 1}
}

set trees {}
dict for {inst root} $root_of {
  if {$inst in $followers} continue
  dict lappend trees $root $inst
}
set sizes [lmap root [dict keys $trees] { list [llength [dict get $trees $root]] $root }]
set roots [lmap item [lsort -integer -decreasing -index 0 $sizes] { lindex $item 1 }]
foreach root $roots {
  puts "Stitch: [llength [dict get $trees $root]] flops on the tree of $root"
}

# --------------------------------------------------------------------------
# Segments behind the partition chains
# --------------------------------------------------------------------------

# The partition's chain lengths, from its own stitch
set view_lengths {}
set chain_file [open $view_chain_file]
while {[gets $chain_file line] >= 0} {
  if {![regexp {^(\d+) } $line -> view_chain]} {
    error "Stitch: unreadable line in $view_chain_file: $line"
  }
  dict incr view_lengths $view_chain
}
close $chain_file

set total [llength $flops]
dict for {bit entry} $view_chains {
  incr total [dict get $view_lengths [lindex $entry 1]]
}
set chain_count [expr {[dict size $view_chains] + $scan_chains}]
set mean [expr {double($total) / $chain_count}]
puts "Stitch: [format %.1f $mean] flops a chain on average, $total on $chain_count chains"

# Each partition takes the flops of the largest tree nearest its scan pins,
# split at the pins into a west and an east segment. Each segment runs away
# from the pins, so its first flop lies next to them.
set pool [dict get $trees [lindex $roots 0]]
set taken {}
set segments {}
set view_bits {}
dict for {bit entry} $view_chains {
  dict lappend view_bits [lindex $entry 0] $bit
}
dict for {view bits} $view_bits {
  set inst [$block findInst $view]
  set iterm [$inst findITerm "$scan_out_port\[[lindex [dict get $view_chains [lindex $bits 0]] 1]\]"]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    error "Stitch: $view has no placed scan pin"
  }

  set needs [lmap bit $bits {
    expr {max(0, round($mean) - [dict get $view_lengths [lindex [dict get $view_chains $bit] 1]])}
  }]

  set near [lsort -integer -index 0 [lmap head $pool {
    if {[dict exists $taken $head]} continue
    lassign [$head getLocation] x y
    list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $head
  }]]
  set wanted [tcl::mathop::+ {*}$needs]
  set chosen {}
  set count 0
  foreach item $near {
    if {$count >= $wanted} break
    set head [lindex $item 1]
    lappend chosen $head
    dict set taken $head 1
    incr count [unit_size $head]
  }

  set by_x [lmap item [lsort -integer -index 0 [lmap head $chosen {
    list [lindex [$head getLocation] 0] $head
  }]] { lindex $item 1 }]
  set start 0
  foreach bit $bits need $needs {
    set members {}
    set count 0
    while {$start < [llength $by_x] && ($count < $need || $bit eq [lindex $bits end])} {
      set head [lindex $by_x $start]
      lappend members $head
      incr count [unit_size $head]
      incr start
    }
    set order [snake $members]
    lassign [[lindex $order 0] getLocation] first_x first_y
    lassign [[lindex $order end] getLocation] last_x last_y
    if {abs($first_x - $pin_x) + abs($first_y - $pin_y) > abs($last_x - $pin_x) + abs($last_y - $pin_y)} {
      set order [lreverse $order]
    }
    set order [with_followers $order]
    dict set segments $bit $order
  }
}

# --------------------------------------------------------------------------
# The top's own chains
# --------------------------------------------------------------------------

# The rest, tree by tree in order of size, so that a chain changes tree as
# seldom as possible
set order {}
foreach root $roots {
  set heads [lmap head [dict get $trees $root] {
    if {[dict exists $taken $head]} continue
    set head
  }]
  lappend order {*}[with_followers [snake $heads]]
}
set per_chain [expr {int(ceil([llength $order] / double($scan_chains)))}]
set start 0
set top_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stop [expr {min($start + $per_chain, [llength $order])}]
  while {$stop < [llength $order] && [lindex $order [expr {$stop - 1}]] in [dict keys $follower]} {
    incr stop
  }
  dict set top_chains [expr {$scan_first_bit + $chain}] [lrange $order $start [expr {$stop - 1}]]
  set start $stop
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------

set scan_mode_net [net_of $block [$block findBTerm $scan_mode_port]]
set tie_high      [$db findMaster $tie_high_cell]
set lockup        [$db findMaster $lockup_cell]
set scan_gate     [$db findMaster $scan_gate_cell]
set lockups       0

# A latch open while the launching clock is low holds the bit for half a
# cycle where the chain crosses into another clock tree.
proc add_lockup {bit data_net clock_net x y} {
  set name  "scan_lockup_${bit}_$::lockups"
  set latch [odb::dbInst_create $::block $::lockup $name]
  set tie   [odb::dbInst_create $::block $::tie_high "${name}_tie"]
  set tie_net   [odb::dbNet_create $::block "${name}_high"]
  set latch_net [odb::dbNet_create $::block "${name}_out"]
  [$tie findITerm $::tie_high_pin] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm Q] connect $latch_net
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr ::lockups
  return $latch_net
}

set scan_wire 0
foreach bit [lsort -integer [concat [dict keys $segments] [dict keys $top_chains]]] {
  # The port leaves what drives it in the netlist: a tie cell, or a
  # partition's scan_out pin, which then starts the segment.
  set port [$block findBTerm "$scan_out_port\[$bit\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && ![[$driver getMaster] isBlock]} {
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    } elseif {[$tied getName] eq [$port getName]} {
      # A net that keeps the port's name would join the port again in a
      # netlist written from the DEF.
      $tied rename "${scan_out_port}_${bit}_chain"
    }
  }

  set previous_root ""
  set previous_xy   {}
  if {[dict exists $segments $bit]} {
    set members [dict get $segments $bit]
    lassign [dict get $view_chains $bit] view view_chain
    set view_inst [$block findInst $view]
    set source [$view_inst findITerm "$scan_out_port\[$view_chain\]"]
    if {[$source getNet] eq "NULL"} {
      error "Stitch: $view/$scan_out_port\[$view_chain\] drives nothing"
    }
    lassign [$source getAvgXY] found pin_x pin_y

    # The partition's chain ends on its own trees, which scan_clk at its
    # pin leads in shift. A buffer of its own beside the pin drives the
    # latch, so the long scan_clk net keeps its slew. The clock tree stage
    # moves the buffer's input behind the partition's scan_clk delay
    # buffers (flow/top/scan_clock.tcl).
    set clock_buffer [odb::dbInst_create $block [$db findMaster $shift_clock_buffer] "scan_lockup_${bit}_clock"]
    set clock_net [odb::dbNet_create $block "scan_lockup_${bit}_clock_out"]
    [$clock_buffer findITerm A] connect [[$view_inst findITerm $view_scan_clock] getNet]
    [$clock_buffer findITerm X] connect $clock_net
    $clock_buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $clock_buffer setPlacementStatus PLACED
    set latch_net [add_lockup $bit [$source getNet] $clock_net $pin_x $pin_y]

    # scan_clk is held at 0 outside test, which leaves the latch unclocked.
    # Gated by scan_mode, the segment's scan input is then 0, as the
    # partition's scan_out is.
    set gate [odb::dbInst_create $block $scan_gate "scan_segment_gate_$bit"]
    set previous_net [odb::dbNet_create $block "scan_segment_${bit}_gated"]
    [$gate findITerm A] connect $latch_net
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $previous_net
    $gate setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $gate setPlacementStatus PLACED
    set previous_xy [list $pin_x $pin_y]
  } else {
    set members [dict get $top_chains $bit]
    set previous_net [net_of $block [$block findBTerm "$scan_in_port\[$bit\]"]]
  }

  foreach inst $members {
    set root [dict get $root_of $inst]
    if {$previous_root ne "" && $root ne $previous_root} {
      set previous_net [add_lockup $bit $previous_net [$previous_clock getNet] \
        {*}[[$previous_clock getInst] getLocation]]
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net   [net_of $block [$inst findITerm Q]]
    set previous_root  $root
    set previous_clock [$inst findITerm CLK]
    set xy [$inst getLocation]
    if {[llength $previous_xy]} {
      incr scan_wire [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
    }
    set previous_xy $xy
  }

  # The chain's output is gated by scan_mode, so the port is 0 outside test.
  set gate [odb::dbInst_create $block $scan_gate "scan_out_gate_$bit"]
  set out_net [odb::dbNet_create $block "${scan_out_port}_${bit}_gated"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $out_net
  $port connect $out_net
  $gate setLocation {*}[[lindex $members end] getLocation]
  $gate setPlacementStatus PLACED

  if {[dict exists $segments $bit]} {
    set length [expr {[llength $members] + [dict get $view_lengths $view_chain]}]
    puts "Stitch: chain $bit of $length flops, $view's chain $view_chain, then [llength $members] from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  } else {
    puts "Stitch: chain $bit of [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}
puts "Stitch: $lockups lockup latches"
puts "Stitch: [format %.0f [expr {double($scan_wire) / $dbu}]] um of scan wire between neighbours in the chains (Manhattan, top flops)"

foreach net $held_nets {
  $net setDoNotTouch 1
}

global_connect
source flow/top/check_endpoints.tcl

write_db $build_dir/3_2_stitch.odb
write_verilog $build_dir/3_2_stitch.v
