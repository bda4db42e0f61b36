# ==========================================================================
# global_route.tcl -- global routes, repair on them and antennas
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/4_1_cts.odb
set corners          $route_corners
set modes            $tree_modes
set clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# --------------------------------------------------------------------------
# Global routes
# --------------------------------------------------------------------------

file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/5_1_grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on the routes
# --------------------------------------------------------------------------

# The routes of every net that a repair touches are made again at the end of
# the session, so the guides match the netlist.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement

# --------------------------------------------------------------------------
# Timing and results
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage 5_1_grt
source flow/common/report_timing.tcl

write_db $build_dir/5_1_grt.odb
