# ==========================================================================
# detail_route.tcl -- fill cells and detailed routes
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in         $build_dir/5_1_grt.odb
set corners          $route_corners
set modes            $tree_modes
set clock_tree_built 1
source flow/common/load.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer

# --------------------------------------------------------------------------
# Fill cells
# --------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells can break Metal1 spacing
# (M1.b). Filling ahead of the router lets it route around the fill.
filler_placement $fill_cells
global_connect
check_placement

# --------------------------------------------------------------------------
# Detailed routes
# --------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -or_seed $route_seed -verbose 1
finish_routes

source flow/common/check_route.tcl

write_db $build_dir/5_2_route.odb
