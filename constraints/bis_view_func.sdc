# ==========================================================================
# bis_view_func.sdc -- view partition constraints, functional mode
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds every clock mux on its functional input and every
# scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------

create_clock -name core_clk -period 8.680 [get_ports core_clk]
set_clock_uncertainty -setup 0.2604 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050  [get_clocks core_clk]

# --------------------------------------------------------------------------
# cam_clk
# --------------------------------------------------------------------------

create_clock -name cam_clk -period 13.020 [get_ports cam_clk]
set_clock_uncertainty -setup 0.3906 [get_clocks cam_clk]
set_clock_uncertainty -hold  0.050  [get_clocks cam_clk]

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/bis_view_common.sdc

# --------------------------------------------------------------------------
# Camera interface, against cam_clk at the pin
# --------------------------------------------------------------------------

set camera_inputs [get_ports {cam_pix[*] cam_lval}]
set_input_delay -clock cam_clk -max 6.5 $camera_inputs
set_input_delay -clock cam_clk -min 2.0 $camera_inputs

# --------------------------------------------------------------------------
# Top-level interfaces on core_clk
# --------------------------------------------------------------------------

# The top launches and captures these signals in its own core_clk registers,
# up to about 4 mm away through repeaters. Each side of a boundary path gets
# 3.0 ns, which leaves the partition 5.4 ns of the period inside.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

set core_inputs [get_ports {core_clk_en cfg_wr cfg_addr[*] cfg_wdata[*] enc_pos[*] enc_tick
                            row_pos[*] row_go seam_offset[*] vout_ready}]
set_input_delay {*}$core_clock -max 3.0 $core_inputs
set_input_delay {*}$core_clock -min 0.3 $core_inputs

# scan_in reaches only scan data pins, which scan_en deselects in this mode.
# It takes the same budget, so that those pins stay timed.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 3.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.3 $scan_inputs

set core_outputs [get_ports {row_ready row_skip vout_pix[*] vout_valid vout_first}]
set_output_delay {*}$core_clock -max 3.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs and the activity toggle
# --------------------------------------------------------------------------

# The three resets assert asynchronously and release through a reset
# synchronizer in each domain, so only a bound of one core period is kept.
set reset_inputs [get_ports {rst_n core_rst_n cam_rst_n}]
set_max_delay 8.680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# cam_alive toggles on cam_clk and is synchronized into core_clk in the top.
# Half a core period bounds the partition's share of that crossing.
set_max_delay 4.340 -ignore_clock_latency -to [get_ports cam_alive]
set_false_path -hold -to [get_ports cam_alive]

# --------------------------------------------------------------------------
# Crossings between cam_clk and core_clk
# --------------------------------------------------------------------------

# The camera FIFO passes Gray pointers through sync_bit both ways and reads
# words that were written before the pointer moved. One core period, shorter
# than either period, keeps the skew between Gray bits under one source cycle.
# Hold is meaningless between unrelated clocks.
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
