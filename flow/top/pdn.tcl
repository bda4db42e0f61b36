# ==========================================================================
# pdn.tcl -- odell_bis power grid and partition connections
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
# Top grid
# --------------------------------------------------------------------------

# TopMetal2 carries the supply across the die and is the top's pin layer.
# It runs parallel to the rails, so vertical TopMetal1 straps join it to the
# rails wherever the top has rows: the band, the gaps and the south strip.
# The first TopMetal2 pair lies over the south strip.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2 -starts_with POWER

add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_tm2_width -spacing $strap_tm2_spacing \
  -pitch $strap_tm2_pitch -offset $strap_tm2_offset -extend_to_boundary

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Strip banks and output FIFO
# --------------------------------------------------------------------------

# The SRAMs have their supply pins upright on Metal4. Horizontal Metal5
# straps cross them, and vertical TopMetal1 straps join those to TopMetal2.
# The rows under their pin side stay, behind a placement blockage, so the
# halo there is 0.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo 0 $macro_halo $macro_halo] \
  -grid_over_boundary -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid sram -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}]

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# Each partition brings its grid up to TopMetal1 pins, which the TopMetal2
# straps cross and join.
define_pdn_grid -name view -macro -cells $view_design -grid_over_boundary

add_pdn_connect -grid view -layers {TopMetal1 TopMetal2}

pdngen

write_db $build_dir/2_3_pdn.odb
