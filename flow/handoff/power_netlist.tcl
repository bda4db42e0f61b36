# ==========================================================================
# power_netlist.tcl -- gate-level netlist with power pins
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in  $::env(HANDOFF_DB)
set sdc_files {}
if {[info exists view_design]} {
  set macro_lefs [lmap lef $macro_lefs {
    expr {$lef eq $view_lef ? "$::env(HANDOFF_VIEW_DIR)/$view_design.lef" : $lef}
  }]
}
source flow/common/load.tcl

# Fill cells hold no devices and are left out, as in the plain netlist.
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(HANDOFF_NETLIST)
