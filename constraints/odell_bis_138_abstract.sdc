# ==========================================================================
# odell_bis_138_abstract.sdc -- top-level timing views, grade 138
# ==========================================================================

# The views carry the arcs of both modes, so the clocks of both modes are
# defined and scan_mode and scan_en stay free. The parent picks each mode's
# arcs by its own constraints.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.233 [get_ports core_clk]
foreach view {0 1 2 3} {
  create_clock -name cam${view}_clk -period 10.850 [get_ports cam${view}_clk]
}
create_clock -name host_clk -period 8.333  [get_ports host_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# A clock mux passes scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group {scan_clk} \
  -group {core_clk cam0_clk cam1_clk cam2_clk cam3_clk host_clk}

# --------------------------------------------------------------------------
# Load and derates
# --------------------------------------------------------------------------

# No port drivers, because the parent times its own drivers into these pins.
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# The bounds of the functional mode at the grade: the resets are released
# by reset synchronizers, and enc_pos is taken on the synchronized strobe
# edge, each within one core period.
set_max_delay 7.233 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

set_max_delay 7.233 -ignore_clock_latency -from [get_ports {enc_pos[*] enc_strobe}]
set_false_path -hold -from [get_ports {enc_pos[*] enc_strobe}]

# --------------------------------------------------------------------------
# Crossings between core_clk and the camera and host clocks
# --------------------------------------------------------------------------

# One core period, shorter than the camera and host periods, as in the
# functional mode. Hold has no meaning between unrelated clocks.
foreach clock {cam0_clk cam1_clk cam2_clk cam3_clk host_clk} {
  set_max_delay 7.233 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 7.233 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}
