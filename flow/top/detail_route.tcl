# ==========================================================================
# detail_route.tcl -- odell_bis fill and detailed routing
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/5_1_grt.odb
set clock_tree_built 1
source flow/top/scenes.tcl

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fill goes in ahead of the router, which then routes clear of it.
filler_placement $fill_cells
global_connect
check_placement

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -or_seed $route_seed -verbose 1

set antenna_count [check_antennas -report_file $build_dir/reports/5_2_route_antenna.txt]
if {$antenna_count} {
  repair_antennas $antenna_cell
  detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -or_seed $route_seed -verbose 1
  set antenna_count [check_antennas -report_file $build_dir/reports/5_2_route_antenna.txt]
}
puts "Route: $antenna_count antenna violations"

write_db $build_dir/5_2_route.odb
