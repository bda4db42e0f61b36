# ==========================================================================
# cts.tcl -- odell_bis clock port buffers, clock trees, SRAM clocks
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/3_4_spares.odb
source flow/top/scenes.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Clock port buffers
# --------------------------------------------------------------------------

# Each clock port drives one buffer at its pin, pulled into the core. The
# camera clocks then run straight up into their partitions, and core_clk and
# host_clk into their clock muxes, where the trees start.
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports $port]] \
                -location [list $x $y] -buffer_name ${port}_buffer -net_name ${port}_buffered]
  set_dont_touch $buffer
}
detailed_placement

# --------------------------------------------------------------------------
# SRAM clock pins off the trees
# --------------------------------------------------------------------------

# The tree builder would balance the SRAMs with the registers. Their clock
# pins leave the trees here and rejoin them after the build, earlier by
# sram_clock_lead.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {sram_master pin} $sram_clock_pins {
    if {$master ne $sram_master} continue
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}
puts "Clock: [llength $sram_pins] SRAM clock pins taken off the trees"

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# scan_clk runs from the east pin along the partitions to the clock muxes
# through the buffers that placement gave it. The tree builder leaves it so,
# since it would balance the partition pins against the mux inputs and not
# against the trees behind them, and the partitions' pins are brought in
# line below.
set scan_clock_nets {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend scan_clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend pending [[$inst getFirstOutput] getNet]
    }
  }
}
set_cts_config -skip_nets $scan_clock_nets

# Gates of the clock network keep one copy each, so that every clock root is
# still the clock mux of the RTL, and skew is bounded.
clock_tree_synthesis -sink_clustering_size $clock_cluster {*}[tree_builder_options $clock_max_skew]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# SRAM clock pins on the trees
# --------------------------------------------------------------------------

# Each SRAM clock pin joins the tree net that rises closest to the pin among
# those that arrive between sram_clock_lead and sram_clock_lead plus
# sram_clock_range ahead of the mean register arrival of that clock, and
# whose driver can take one more load under the fanout limit.
# The mean over the flops of the clock, partitions and SRAMs aside.
proc register_mean {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins -edge_triggered] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [clock_arrival $pin $clock_name]}]
    incr count
  }
  expr {$sum / $count}
}

proc rising_tree_nets {root_net} {
  set found {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
      set output [$inst getFirstOutput]
      if {[$output getNet] eq "NULL"} continue
      lappend pending [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
    }
    if {!$inverted} {
      lappend found [list $net $loads]
    }
  }
  return $found
}

set fanout_limit 8
foreach iterm $sram_pins {
  set inst    [$iterm getInst]
  set clock   [expr {[[$iterm getMTerm] getName] eq "B_CLK" ? "host_clk" : "core_clk"}]
  set root    [expr {$clock eq "host_clk" ? "u_host_clk_mux.u_mux" : "u_core_clk_mux.u_mux"}]
  set mean    [register_mean $clock]
  set latest  [expr {$mean - $sram_clock_lead}]
  set earliest [expr {$latest - $sram_clock_range}]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach candidate [rising_tree_nets [[[$block findInst $root] findITerm X] getNet]] {
    lassign $candidate net loads
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $loads >= $fanout_limit} continue
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $clock]
    if {$arrival > $latest || $arrival < $earliest} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "Clock: no net of the $clock tree can clock [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "Clock: %s/%s on %s, %.0f um from its driver, register mean %.3f ns" [$inst getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}] $mean]
}

repair_clock_nets
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan clock at the partitions
# --------------------------------------------------------------------------

# In shift each partition takes scan_clk at its own scan_clk pin, while the
# top's flops take it through the core_clk and host_clk muxes and their
# trees, up to 2 ns later, and the host_clk tree is the shorter of the two.
# Chains of buffers before the host mux and each partition's scan_clk pin
# bring them in line with the core_clk tree.
source flow/top/scan_clock.tcl
balance_host_scan_clock -placement
balance_view_scan_clock -placement

detailed_placement
check_placement
global_connect

write_db $build_dir/4_1_cts.odb
