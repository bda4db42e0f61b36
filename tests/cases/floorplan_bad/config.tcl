# ==========================================================================
# config.tcl -- partition settings with a wrong floorplan
# ==========================================================================

# The partition's own settings with the SRAM orientations swapped and the
# outline sized for 62%, which the floorplan check must refuse.
source flow/view/config.tcl

set core_utilization 0.62
set macro_place {
  u_line_odd  north MX
  u_line_even south R0
}
