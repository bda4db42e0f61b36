# ==========================================================================
# platform.tcl -- IHP SG13G2 libraries and layers for both levels
# ==========================================================================

set pdk_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $pdk_dir/sg13g2_stdcell
set sram_dir  $pdk_dir/sg13g2_sram

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

# The technology LEF is the flow platform's copy of the kit's, which names its
# via rules as sign-off reads them (viagen56 against the kit's viaTop1Array),
# so that sign-off can read every DEF that the flow writes.
set tech_lef  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set cell_lef  $cell_dir/lef/sg13g2_stdcell.lef
set site_name CoreSite

# --------------------------------------------------------------------------
# Timing views by corner
# --------------------------------------------------------------------------

# The SRAM corners are named apart from the cells' fast corner (-55 C against
# -40 C); each pair is the kit's nearest match.
set cell_lib(slow) $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ)  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ)  typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# --------------------------------------------------------------------------
# Wire estimates
# --------------------------------------------------------------------------

# Per-um values of the flow platform's correlation for this kit, used until
# routes exist.
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set signal_rc {2.07259E-03 1.73072E-04}
set clock_rc  {2.48603E-03 1.44812E-04}

# The kit's extraction rules for routed layouts, and the scale on their
# capacitance at each corner
set extraction_rules   $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.00 fast 0.88}

# --------------------------------------------------------------------------
# Routing tracks
# --------------------------------------------------------------------------

# Metal1 to Metal5 follow the cell grid (site 0.48 um, row 3.78 um = 9 x 0.42)
# rather than the LEF pitches, so pins of the cells lie on tracks.
set track_pitch {
  Metal1    0.48 0.42 0.00 0.00
  Metal2    0.48 0.42 0.00 0.00
  Metal3    0.48 0.42 0.00 0.00
  Metal4    0.48 0.42 0.00 0.00
  Metal5    0.48 0.42 0.00 0.00
  TopMetal1 2.28 2.28 1.46 1.46
  TopMetal2 4.00 4.00 2.00 2.00
}

# --------------------------------------------------------------------------
# Cells for the flow's own insertions
# --------------------------------------------------------------------------

set tie_high_cell   sg13g2_tiehi
set tie_high_pin    L_HI
set tie_low_cell    sg13g2_tielo
set tie_low_pin     L_LO
set lockup_cell     sg13g2_dllrq_1
set scan_gate_cell  sg13g2_and2_1

# The scan enable tree: buffers that drive its sinks, and those above them
set scan_enable_leaf   sg13g2_buf_2
set scan_enable_branch sg13g2_buf_4

# The library's fanout limit, which the flow also keeps on the nets that the
# timer passes over as constant: tie nets and the scan enable tree
set fanout_limit    8

# Spare inputs that the island's tie-high cell holds, so that a spare flop
# stays out of reset. Every other spare input is tied low.
set spare_high_pins {RESET_B}

# Cells that synthesis and repair never choose
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}

# Plain flops and their scan twins, pin for pin plus SCD and SCE.
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
