# ==========================================================================
# scan_stitch.tcl -- scan chains by location, lockups, gated outputs
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_1_gpl.odb
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Clock tree of each scan flop
# --------------------------------------------------------------------------

# A flop belongs to the tree of the clock mux (or port) that its clock pin
# reaches back through buffers, inverters and clock gates.
set through {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_1}
set root_of_net {}
proc clock_root {net} {
  upvar #0 root_of_net root_of_net through through
  set start $net
  while {![dict exists $root_of_net $net]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set root [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : [$net getName]}]
      dict set root_of_net $start $root
      return $root
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set passes 0
    foreach pattern $through {
      set passes [expr {$passes || [string match $pattern $master]}]
    }
    if {!$passes} {
      dict set root_of_net $start [$inst getName]
      return [$inst getName]
    }
    set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  dict set root_of_net $start [dict get $root_of_net $net]
  return [dict get $root_of_net $net]
}

set scan_masters [dict values $scan_twin]
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend groups [clock_root [[$inst findITerm CLK] getNet]] $inst
}
dict for {root members} $groups {
  puts "Scan: [llength $members] flops on the tree of $root"
}

# --------------------------------------------------------------------------
# Order by location
# --------------------------------------------------------------------------

# A synchronizer's first stage must feed its second stage and nothing else,
# so in the chain each first stage is followed by its own second stage and
# the pair travels as one unit.
set follower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || ![string match $sync_first_stage [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      dict set follower [$inst getName] [$iterm getInst]
    }
  }
  if {![dict exists $follower [$inst getName]]} {
    error "Scan: the synchronizer stage [$inst getName] feeds no second stage"
  }
}
set followers [lmap inst [dict values $follower] { $inst getName }]

# Each tree is walked in rows of scan_row_height, west to east and back, and
# the trees follow each other, so every chain changes tree as seldom as it can.
set units {}
foreach root [lsort [dict keys $groups]] {
  set rows {}
  foreach inst [dict get $groups $root] {
    if {[$inst getName] in $followers} continue
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($scan_row_height * $dbu))}]
    dict lappend rows $row [list $x $unit]
  }
  foreach row [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    if {$row % 2} {
      set sorted [lreverse $sorted]
    }
    foreach entry $sorted {
      lappend units [list $root [lindex $entry 1]]
    }
  }
}

# Chains of about equal length, cut between units.
set total 0
dict for {root flops} $groups {
  incr total [llength $flops]
}
set length [expr {double($total) / $scan_chains}]
set chains {}
set members {}
set placed 0
foreach entry $units {
  lassign $entry root unit
  foreach inst $unit {
    lappend members [list $root $inst]
  }
  incr placed [llength $unit]
  if {$placed >= ([llength $chains] + 1) * $length && [llength $chains] < $scan_chains - 1} {
    lappend chains $members
    set members {}
  }
}
lappend chains $members

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

set mode_net [[$block findBTerm $scan_mode_port] getNet]
set tie_master [$db findMaster $tie_high_cell]
set lockup_master [$db findMaster $lockup_cell]
set gate_master [$db findMaster $scan_gate_cell]

proc output_net {inst pin name} {
  upvar #0 block block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

proc place_beside {new inst} {
  lassign [$inst getLocation] x y
  $new setLocation $x $y
  $new setPlacementStatus PLACED
}

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]

  set last [lindex $members end 1]
  if {[string match $sync_first_stage [$last getName]]} {
    error "Scan: chain $chain would end on the synchronizer stage [$last getName]"
  }

  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set previous_net [$in_bterm getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "${scan_in_port}_$chain"]
    $in_bterm connect $previous_net
  }
  set previous_root ""
  set previous_inst ""
  set position 0
  foreach entry $members {
    lassign $entry root inst

    # Crossing to another clock tree passes a latch that is open while the
    # launching clock is low, which holds the bit for the later tree.
    if {$previous_root ne "" && $root ne $previous_root} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$position"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$position"]
      [$tie findITerm $tie_high_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      set previous_net [odb::dbNet_create $block "scan_lockup_out_${chain}_$position"]
      [$latch findITerm Q] connect $previous_net
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      incr lockups
    }

    # A synchronizer net is kept from repair, and opens only for the scan pin
    # of its own second stage.
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    set kept [$previous_net isDoNotTouch]
    $previous_net setDoNotTouch 0
    $data connect $previous_net
    $previous_net setDoNotTouch $kept
    set previous_net [output_net $inst Q "scan_q_${chain}_$position"]
    set previous_root $root
    set previous_inst $inst
    incr position
  }

  # scan_out is 0 outside scan mode: an AND with scan_mode drives the port
  # in place of the tie cell of the RTL.
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $mode_net
  set out_net [odb::dbNet_create $block "${scan_out_port}_$chain"]
  [$gate findITerm X] connect $out_net
  $out_bterm connect $out_net
  place_beside $gate $previous_inst

  puts "Scan: chain $chain has $position flops, from [[$in_bterm getNet] getName] to [$out_bterm getName]"
}
puts "Scan: $lockups lockup latches"

global_connect

# --------------------------------------------------------------------------
# Chain list
# --------------------------------------------------------------------------

set chain_file [open $build_dir/3_2_scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach entry [lindex $chains $chain] {
    puts $chain_file "$chain [lindex $entry 0] [[lindex $entry 1] getName]"
  }
}
close $chain_file

source flow/common/check_stage.tcl

write_db $build_dir/3_2_stitch.odb
write_verilog $build_dir/3_2_stitch.v
