# ==========================================================================
# global_route.tcl -- odell_bis partition diodes, global routes, antennas
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/4_2_repair.odb
set clock_tree_built 1
source flow/top/scenes.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------------
# Diodes at the partitions
# --------------------------------------------------------------------------

# The partition's abstract states no gate or diffusion areas, so the
# antenna check cannot see the gates behind its inputs nor count its
# drivers. Each partition input gets a diode just outside the pin, and each
# gate that a partition output drives gets one beside it, before any wire
# is drawn. The scan enable tree is held as built, so its hold is lifted
# while a diode joins it.
set diode_master [$db findMaster $antenna_cell]
set view_master  [$db findMaster $view_design]
set row_height   [[$diode_master getSite] getHeight]
set diodes       0

proc add_diode {net x y} {
  upvar #0 block block diode_master diode_master antenna_pin antenna_pin diodes diodes
  incr diodes
  set diode [odb::dbInst_create $block $diode_master "view_diode_$diodes"]
  set held  [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm $antenna_pin] connect $net
  $net setDoNotTouch $held
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach view [$block getInsts] {
  if {[$view getMaster] ne $view_master} continue
  set outline [$view getBBox]
  foreach iterm [$view getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$iterm isInputSignal]} {
      if {[$pin yMin] <= [$outline yMin]} {
        add_diode $net $x [expr {[$outline yMin] - $row_height}]
      } else {
        add_diode $net $x [$outline yMax]
      }
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $view} continue
      add_diode $net {*}[[$load getInst] getLocation]
    }
  }
}
puts "Antenna: $diodes diodes at the partitions"

detailed_placement
global_connect

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# The scan clock chains are set again on the routed wires. Routed wires
# lose a little hold slack against the estimates, and the repair reroutes
# only the nets that it changed. Slew and load keep a margin for what
# extraction adds to the global routes, on the constant scan enable tree too.
estimate_parasitics -global_routing
global_route -start_incremental
source flow/top/scan_clock.tcl
balance_host_scan_clock -global_routing
balance_view_scan_clock -global_routing
repair_with_constant_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Antenna repair
# --------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_antennas -report_file $build_dir/reports/5_1_grt_antenna.txt

# --------------------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------------------

check_placement
global_connect

estimate_parasitics -global_routing
set report_stage 5_1_grt
source flow/top/report.tcl

write_db $build_dir/5_1_grt.odb
