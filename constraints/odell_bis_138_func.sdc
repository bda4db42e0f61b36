# ==========================================================================
# odell_bis_138_func.sdc -- top level, functional mode, grade 138
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds every clock mux on its functional input and every
# scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs select nothing while every scan flop takes its data
# input. They are held at 0 so that no input of this mode is left untimed.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The partition gates its scan outputs with scan_mode inside, where its
# abstract does not show it. They are 0 in this mode.
set_case_analysis 0 [get_pins {u_view*/scan_out[*]}]

# scan_clk is held at 0 outside test (Odell-BIS Interface Specification,
# Section 2). This keeps the scan_clk arcs of the partition's timing views,
# which hold both modes, out of this mode.
set_case_analysis 0 [get_ports scan_clk]

# --------------------------------------------------------------------------
# core_clk, 138.24 MHz
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.233 [get_ports core_clk]
set_clock_uncertainty -setup 0.2170 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050  [get_clocks core_clk]

# --------------------------------------------------------------------------
# cam0_clk .. cam3_clk, 92.16 MHz
# --------------------------------------------------------------------------

foreach view {0 1 2 3} {
  create_clock -name cam${view}_clk -period 10.850 [get_ports cam${view}_clk]
  set_clock_uncertainty -setup 0.3255 [get_clocks cam${view}_clk]
  set_clock_uncertainty -hold  0.050  [get_clocks cam${view}_clk]
}

# --------------------------------------------------------------------------
# host_clk, 120 MHz, and the forwarded strip_clk
# --------------------------------------------------------------------------

create_clock -name host_clk -period 8.333 [get_ports host_clk]
set_clock_uncertainty -setup 0.250 [get_clocks host_clk]
set_clock_uncertainty -hold  0.050 [get_clocks host_clk]

create_generated_clock -name strip_clk -source [get_ports host_clk] -divide_by 1 [get_ports strip_clk]
set_clock_uncertainty -setup 0.250 [get_clocks strip_clk]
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

# Each reset asserts at once and is released by a reset synchronizer in its
# domain, so its pins keep only a bound of one core period, 7.233 ns.
set_max_delay 7.233 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# enc_pos is stable from 20 ns before to 40 ns after the strobe's rising
# edge. The strobe passes a two-flop synchronizer and an edge detector, so
# enc_pos is taken two to three core cycles (14.5 to 21.7 ns) after the
# strobe reaches the synchronizer. With the skew between the two pins bound
# to one core period, the capture lies at most 28.9 ns after the strobe, and
# enc_pos has been stable for more than 20 ns by then.
set_max_delay 7.233 -ignore_clock_latency -from [get_ports {enc_pos[*] enc_strobe}]
set_false_path -hold -from [get_ports {enc_pos[*] enc_strobe}]

# --------------------------------------------------------------------------
# Crossings between core_clk and the camera clocks
# --------------------------------------------------------------------------

# Each camera activity toggle enters core_clk through sync_bit, and
# cam_rst_n enters the camera domain through its reset synchronizer. One
# core period (7.233 ns, shorter than the 10.850 ns camera period) bounds
# each crossing. Hold is not checked between unrelated clocks.
foreach view {0 1 2 3} {
  set_max_delay 7.233 -ignore_clock_latency -from [get_clocks cam${view}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks cam${view}_clk] -to [get_clocks core_clk]
  set_max_delay 7.233 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam${view}_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam${view}_clk]
}

# --------------------------------------------------------------------------
# Crossings between core_clk and host_clk
# --------------------------------------------------------------------------

# The output and configuration FIFOs pass Gray pointers through sync_bit
# and read only words held since the pointer moved. The host activity
# toggle passes sync_bit, and the host reset asserts at once into its
# synchronizer. One core period, 7.233 ns, is shorter than both periods
# (7.233 and 8.333 ns), so the Gray bits of one pointer arrive within one
# cycle of either source clock. The configuration receiver's spare word
# never loads while the core clock outruns host_clk (run record "Surviving
# Mutants of the Top", Section 3). At 138.24 against 120 MHz, each within
# 200 ppm, it still does, by the same ratio as 115.2 against 100 MHz.
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
