# ==========================================================================
# odell_bis_func.sdc -- top-level constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds every clock mux on its functional input and every
# scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Outside shift every scan flop takes its data input, so the scan inputs
# select nothing. They are held at 0 to leave no untimed input in this mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Each partition gates its scan outputs with scan_mode, which its abstract
# does not show. They are 0 in this mode.
set_case_analysis 0 [get_pins {u_view*/scan_out[*]}]

# scan_clk is held at 0 outside test (Odell-BIS Interface Specification,
# Section 2). The partition's timing views carry arcs of both modes, and this
# keeps their scan_clk arcs out of the functional mode.
set_case_analysis 0 [get_ports scan_clk]

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 8.680 [get_ports core_clk]
set_clock_uncertainty -setup 0.2604 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050  [get_clocks core_clk]

# --------------------------------------------------------------------------
# cam0_clk .. cam3_clk
# --------------------------------------------------------------------------

foreach view {0 1 2 3} {
  create_clock -name cam${view}_clk -period 13.020 [get_ports cam${view}_clk]
  set_clock_uncertainty -setup 0.3906 [get_clocks cam${view}_clk]
  set_clock_uncertainty -hold  0.050  [get_clocks cam${view}_clk]
}

# --------------------------------------------------------------------------
# host_clk and the forwarded strip_clk
# --------------------------------------------------------------------------

create_clock -name host_clk -period 10.000 [get_ports host_clk]
set_clock_uncertainty -setup 0.300 [get_clocks host_clk]
set_clock_uncertainty -hold  0.050 [get_clocks host_clk]

create_generated_clock -name strip_clk -source [get_ports host_clk] -divide_by 1 [get_ports strip_clk]
set_clock_uncertainty -setup 0.300 [get_clocks strip_clk]
set_clock_uncertainty -hold  0.050 [get_clocks strip_clk]

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/odell_bis_common.sdc

# --------------------------------------------------------------------------
# Camera interfaces, against camV_clk at the pin
# --------------------------------------------------------------------------

foreach view {0 1 2 3} {
  set camera [get_ports [list cam${view}_pix[*] cam${view}_lval]]
  set_input_delay -clock cam${view}_clk -max 6.5 $camera
  set_input_delay -clock cam${view}_clk -min 2.0 $camera
}

# --------------------------------------------------------------------------
# Host interface, against host_clk and strip_clk at the pins
# --------------------------------------------------------------------------

set host_inputs [get_ports {cfg_data[*] cfg_valid strip_ready}]
set_input_delay -clock host_clk -max 4.0 $host_inputs
set_input_delay -clock host_clk -min 0.0 $host_inputs

set host_outputs [get_ports {strip_data[*] strip_valid cfg_ready}]
set_output_delay -clock strip_clk -max 4.5 $host_outputs
set_output_delay -clock strip_clk -min 0.0 $host_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# The resets assert asynchronously and release through a reset synchronizer
# in each domain, so only a bound of one core period is kept to their pins.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# The strobe passes a two-flop synchronizer and enc_pos is captured at least
# two core cycles after it, inside the 20 ns setup and 40 ns hold window of
# the encoder. One core period bounds their skew well inside that window.
set_max_delay 8.680 -ignore_clock_latency -from [get_ports {enc_pos[*] enc_strobe}]
set_false_path -hold -from [get_ports {enc_pos[*] enc_strobe}]

# --------------------------------------------------------------------------
# Crossings between core_clk and the camera clocks
# --------------------------------------------------------------------------

# The camera activity toggles reach core_clk through sync_bit, and cam_rst_n
# reaches the camera domain through its reset synchronizer. One core period
# bounds each crossing, and hold is not checked between unrelated clocks.
foreach view {0 1 2 3} {
  set_max_delay 8.680 -ignore_clock_latency -from [get_clocks cam${view}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cam${view}_clk] -to [get_clocks core_clk]
  set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam${view}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam${view}_clk]
}

# --------------------------------------------------------------------------
# Crossings between core_clk and host_clk
# --------------------------------------------------------------------------

# The output and configuration FIFOs pass Gray pointers through sync_bit and
# read words that have been held since the pointer moved, the host activity
# toggle passes sync_bit, and the host reset asserts asynchronously into its
# synchronizer. Bounding each path to one core period, shorter than either
# period, keeps the skew between Gray bits under one source cycle.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
