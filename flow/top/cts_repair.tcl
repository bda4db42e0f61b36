# ==========================================================================
# cts_repair.tcl -- odell_bis repair against the built clock trees
# ==========================================================================

# The constraints are read afresh with the tree built, so that the port
# budgets of the shift mode count from the registers' mean arrival.
source $::env(FLOW_CONFIG)
set stage_in         $build_dir/4_1_cts.odb
set clock_tree_built 1
source flow/top/scenes.tcl

estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# The scan enable is constant in both modes, and its tree would otherwise
# be passed over once cells have moved.
repair_with_constant_ports -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement

# --------------------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------------------

check_placement
global_connect
source flow/top/check_endpoints.tcl

estimate_parasitics -placement
set report_stage 4_2_repair
source flow/top/report.tcl

write_db $build_dir/4_2_repair.odb
