# ==========================================================================
# remove_scan_out.tcl -- netlist copy without scan outputs
# ==========================================================================

# The equivalence check compares the functional ports only, so this copy of
# a stage's netlist loses the scan outputs, which the RTL ties low.
source $::env(FLOW_CONFIG)
set stage_in $::env(NETLIST_IN)
set sdc_files {}
source flow/common/load.tcl

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_OUT)
