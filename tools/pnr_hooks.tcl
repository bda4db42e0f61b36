# ==========================================================================
# pnr_hooks.tcl -- laypnr commands and options behind the flow's calls
# ==========================================================================

# The stage scripts keep to OpenROAD's commands. Where a step needs one of
# laypnr's own commands or options, the script calls one of these procs.

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it,
# and copies the clock muxes into the tree (clone_N_u_cam_clock_mux_u_mux)
# unless -no_gate_clones stops it.
proc tree_builder_options {max_skew} {
  return [list -max_skew $max_skew -no_gate_clones]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Port buffers stay through later repairs.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Nets of ports under case analysis keep all their loads unless
# -case_ports is given (RSZ-9702).
proc repair_with_constant_ports {args} {
  repair_design -case_ports {*}$args
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# finish_route mends markers that the detailed router left and opens rings
# of wire. A ring through one pin, as two vias on the same Metal1 pin, stays
# and is counted in its return value, so the value is not used.
proc finish_routes {} {
  finish_route
}

# check_wiring -verbose lists opens, dead ends, rings and joints by metal
# alone, one a line ("Loop net1883 Metal1 (744.48, 585.06)").
proc wiring_report {} {
  with_output_to_variable text { check_wiring -verbose }
  return $text
}
