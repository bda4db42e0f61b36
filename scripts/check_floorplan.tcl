# ==========================================================================
# check_floorplan.tcl -- partition floorplan and scan targets
# ==========================================================================

# Holds a placed DEF and the flow settings that made it to the floorplan and
# scan targets. Run in openroad with CHECK_CONFIG and CHECK_DEF set.
source $::env(CHECK_CONFIG)

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization 0.56
set utilization_band   0.02
set least_halo         20.0
set target_chains      2
set target_signal      {Metal1 Metal5}
set target_macros {
  u_line_odd  north R0
  u_line_even south MX
}
set camera_pins {cam_clk cam_lval cam_pix*}

set passed 0
set failed 0
proc verdict {ok item text} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $text"
  } else {
    incr failed
    puts "FAIL $item: $text"
  }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[$master isBlock]} {
    lappend macros $inst
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict [expr {abs($core_utilization - $target_utilization) < 1e-6}] settings:utilization \
  "core_utilization $core_utilization, target $target_utilization"
verdict [expr {abs($utilization - $target_utilization) <= $utilization_band + 1e-9}] layout:utilization \
  [format "%.1f%% of the core, target %.0f%% +- %.0f points" [expr {100 * $utilization}] \
     [expr {100 * $target_utilization}] [expr {100 * $utilization_band}]]

# --------------------------------------------------------------------------
# Macros: place, orientation, halo and keep-out
# --------------------------------------------------------------------------

verdict [expr {[join $macro_place] eq [join $target_macros]}] settings:macros "macro_place is {[join $macro_place]}"
verdict [expr {$macro_halo >= $least_halo}] settings:halo "macro_halo $macro_halo um, least $least_halo um"

set halo [expr {round($least_halo * $dbu)}]
foreach {wrapper edge orient} $target_macros {
  set found [lmap inst $macros {
    if {![string match "*$wrapper*" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    verdict 0 macro:$wrapper "[llength $found] macros match"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  set flush_west [expr {[$box xMin] == [$core xMin]}]
  set flush_edge [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
  verdict [expr {[$inst getOrient] eq $orient && $flush_west && $flush_edge}] macro:$wrapper \
    "[$inst getOrient] against $orient, flush west $flush_west, flush $edge $flush_edge"

  # No row and no cell may come within the halo, and a hard blockage must
  # cover it.
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                 [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [lindex $keep 2] && [$row_box xMax] > [lindex $keep 0] &&
        [$row_box yMin] < [lindex $keep 3] && [$row_box yMax] > [lindex $keep 1]} {
      incr intruders
    }
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $keep 2] && [$other_box xMax] > [lindex $keep 0] &&
        [$other_box yMin] < [lindex $keep 3] && [$other_box yMax] > [lindex $keep 1]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] halo:$wrapper "$intruders rows or cells within $least_halo um"

  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    if {[$blockage isSoft]} continue
    if {[$blockage_box xMin] <= max([lindex $keep 0], [$core xMin]) && [$blockage_box yMin] <= max([lindex $keep 1], [$core yMin]) &&
        [$blockage_box xMax] >= min([lindex $keep 2], [$core xMax]) && [$blockage_box yMax] >= min([lindex $keep 3], [$core yMax])} {
      set covered 1
    }
  }
  verdict $covered keepout:$wrapper "hard placement blockage over the macro and its halo"
}

# --------------------------------------------------------------------------
# Pins: sides and corridor
# --------------------------------------------------------------------------

set corridor_llx [expr {[$core xMax] - round($corridor_width * $dbu)}]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set camera 0
  foreach pattern $camera_pins {
    set camera [expr {$camera || [string match $pattern $name]}]
  }
  set box [$bterm getBBox]
  set side [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
  set want [expr {$camera ? "south" : "north"}]
  if {$side ne $want || [$box xMin] < $corridor_llx || [$box xMax] > [$core xMax]} {
    lappend wrong "$name ($side)"
  }
}
verdict [expr {![llength $wrong]}] pins "[llength $wrong] pins off their side or the corridor [join [lrange $wrong 0 5]]"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set signal_low  [[[ord::get_db_tech] findLayer [lindex $target_signal 0]] getRoutingLevel]
set signal_high [[[ord::get_db_tech] findLayer [lindex $target_signal 1]] getRoutingLevel]
verdict [expr {[list $min_signal_layer $max_signal_layer] eq $target_signal}] settings:layers \
  "signals on $min_signal_layer to $max_signal_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $signal_low || $level > $signal_high} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high_pins]}] layers:pins "[llength $high_pins] signal pins outside [join $target_signal { to }]"
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
verdict [expr {$routed == 0}] layers:wires "$routed routed signal nets; this check reads placed layouts only"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Each chain is traced from its scan_in port through SCD pins and lockup
# latches to the gate that drives its scan_out port. Repair may have put
# buffers, inverter pairs or delay cells on the way, and every port has its
# own buffer, which the trace passes.
# A synchronizer's first stage must be followed by its own second stage, so
# that it feeds nothing else.
set scan_masters [dict values $scan_twin]
set pass_through {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}

proc passes {master} {
  upvar #0 pass_through pass_through
  foreach pattern $pass_through {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc scan_next {net out_net} {
  upvar #0 scan_masters scan_masters lockup_cell lockup_cell scan_gate_cell scan_gate_cell
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $scan_masters && $pin eq "SCD"} {
        return [list flop $inst]
      } elseif {$master eq $lockup_cell && $pin eq "D"} {
        return [list latch $inst]
      } elseif {$master eq $scan_gate_cell && [[$inst findITerm X] getNet] eq $out_net} {
        return [list gate $inst]
      } elseif {[passes $master]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return {}
}

proc source_port {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [passes [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The net of the gate ahead of a port's buffers
proc gate_net {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [passes [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr all_flops
  }
}
set chained 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in_bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL" || [$in_bterm getNet] eq "NULL" || [$out_bterm getNet] eq "NULL"} {
    verdict 0 chain:$chain "no $scan_in_port or $scan_out_port port on a net"
    continue
  }
  set net [$in_bterm getNet]
  set flops 0
  set last ""
  set ends ""
  set seen {}
  set mode_gated 0
  set split_pairs 0
  while {$ends eq ""} {
    lassign [scan_next $net [gate_net [$out_bterm getNet]]] kind inst
    if {$kind eq "" || [dict exists $seen [$inst getName]]} {
      set ends "a break after [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
    dict set seen [$inst getName] 1
    switch $kind {
      flop {
        if {$last ne "" && [string match $sync_first_stage [$last getName]] &&
            [[$inst findITerm D] getNet] ne [[$last findITerm Q] getNet]} {
          incr split_pairs
        }
        incr flops
        set last $inst
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        set net [[$inst findITerm Q] getNet]
      }
      gate {
        set ends $scan_out_port
        set mode_gated [expr {[source_port [[$inst findITerm B] getNet]] eq $scan_mode_port}]
      }
    }
    if {$net eq "NULL"} {
      set ends "a break at [$inst getName]"
    }
  }
  set sync_end [expr {$last ne "" && [string match $sync_first_stage [$last getName]]}]
  verdict [expr {$ends eq $scan_out_port && $mode_gated && !$sync_end && !$split_pairs && $flops > 0}] chain:$chain \
    "$flops flops to $ends, gated by $scan_mode_port $mode_gated, $split_pairs synchronizer stages followed by another flop than their own, last [expr {$last eq {} ? {none} : [$last getName]}]"
  incr chained $flops
}
verdict [expr {$chained == $all_flops}] chains:complete "$chained of $all_flops scan flops on the chains"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
