# ==========================================================================
# top_abstract.tcl -- odell_bis LEF and timing view of one corner
# ==========================================================================

# One corner a session, as for the partition: with several corners loaded
# the fast view would take the slow corner's clock-to-output.
source $::env(FLOW_CONFIG)
set corner           $::env(HANDOFF_CORNER)
set clock_tree_built 1
set stage_in         $::env(HANDOFF_DB)
set sdc_files        [list constraints/${design}_abstract.sdc]

# The partitions enter by their views in the hand-off set.
set macro_lefs [lmap lef $macro_lefs {
  expr {$lef eq $view_lef ? "$::env(HANDOFF_VIEW_DIR)/$view_design.lef" : $lef}
}]
read_liberty $::env(HANDOFF_VIEW_DIR)/${view_design}_$corner.lib
source flow/common/load.tcl

read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${design}_$corner $::env(HANDOFF_LIB)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
