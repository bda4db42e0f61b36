# ==========================================================================
# pdn.tcl -- bis_view power grid
# ==========================================================================

source $::env(FLOW_CONFIG)
set stage_in $build_dir/2_2_scan.odb
source flow/common/load.tcl

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Metal1 rails reach the TopMetal1 straps by via stacks, and the TopMetal1
# straps are the pins. Metal5 runs along the rails and never crosses them, and
# a Metal5 strap over the logic stops the stacks beneath it (PDN-0179), so
# Metal5 straps stand only over the SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------

# Dense Metal5 straps cross every Metal4 supply pin of the SRAMs: VDD! in the
# lower third, VDDARRAY! above it and VSS! over the full height.
define_pdn_grid -name sram_grid -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
