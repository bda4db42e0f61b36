# ==========================================================================
# odell_bis_abstract.sdc -- top-level timing views of both modes
# ==========================================================================

# The timing views must carry the arcs of both modes, so every clock of both
# modes is defined here, and scan_mode and scan_en are left free. The parent
# selects the arcs of each mode by its own constraints.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 8.680  [get_ports core_clk]
foreach view {0 1 2 3} {
  create_clock -name cam${view}_clk -period 13.020 [get_ports cam${view}_clk]
}
create_clock -name host_clk -period 10.000 [get_ports host_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The clock muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group {scan_clk} \
  -group {core_clk cam0_clk cam1_clk cam2_clk cam3_clk host_clk}

# --------------------------------------------------------------------------
# Load and derates
# --------------------------------------------------------------------------

# The views are written without port drivers, because the parent times its
# own drivers into these pins.
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# As in the functional mode: the resets release through reset synchronizers,
# and enc_pos is captured on the synchronized edge of enc_strobe.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

set_max_delay 8.680 -ignore_clock_latency -from [get_ports {enc_pos[*] enc_strobe}]
set_false_path -hold -from [get_ports {enc_pos[*] enc_strobe}]

# --------------------------------------------------------------------------
# Crossings between core_clk and the camera and host clocks
# --------------------------------------------------------------------------

foreach clock {cam0_clk cam1_clk cam2_clk cam3_clk host_clk} {
  set_max_delay 8.680 -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $clock] -to [get_clocks core_clk]
  set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $clock]
}
