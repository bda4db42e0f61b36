# ==========================================================================
# write_sdc.tcl -- stand-alone constraints of one mode
# ==========================================================================

source $::env(FLOW_CONFIG)
set mode    $::env(HANDOFF_MODE)
set corners {slow fast}
if {[info exists view_design]} {
  set macro_lefs [lmap lef $macro_lefs {
    expr {$lef eq $view_lef ? "$::env(HANDOFF_VIEW_DIR)/$view_design.lef" : $lef}
  }]
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

define_corners {*}$corners
foreach timing_corner $corners {
  read_liberty -corner $timing_corner $cell_lib($timing_corner)
  foreach master $macro_libs {
    read_liberty -corner $timing_corner $sram_dir/lib/${master}_$sram_corner($timing_corner).lib
  }
  if {[info exists view_design]} {
    read_liberty -corner $timing_corner $::env(HANDOFF_VIEW_DIR)/${view_design}_$timing_corner.lib
  }
}

# --------------------------------------------------------------------------
# Routed netlist and parasitics
# --------------------------------------------------------------------------

read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# The port budgets are measured on the extracted wires, as sign-off
# measures them, so the parasitics come ahead of the constraints.
foreach timing_corner $corners {
  read_spef -corner $timing_corner $::env(HANDOFF_SPEF_DIR)/${design}_$timing_corner.spef
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# As the flow reads them behind the built tree: each budget that counts
# from the mean clock arrival gets the register nearest that mean at both
# corners as its reference pin.
set clock_tree_built 1
if {[info exists ::env(HANDOFF_SDC_SOURCE)]} {
  read_sdc $::env(HANDOFF_SDC_SOURCE)
} else {
  read_sdc constraints/${design}_$mode.sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_SDC)
