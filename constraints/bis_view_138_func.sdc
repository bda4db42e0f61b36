# ==========================================================================
# bis_view_138_func.sdc -- view partition, functional mode, grade 138
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Functional mode holds every clock mux on its functional input and every
# scan flop on its data input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# --------------------------------------------------------------------------
# core_clk, 138.24 MHz
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.233 [get_ports core_clk]
set_clock_uncertainty -setup 0.2170 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050  [get_clocks core_clk]

# --------------------------------------------------------------------------
# cam_clk, 92.16 MHz
# --------------------------------------------------------------------------

create_clock -name cam_clk -period 10.850 [get_ports cam_clk]
set_clock_uncertainty -setup 0.3255 [get_clocks cam_clk]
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

# The top's registers drive and capture these pins over up to 4 mm of
# repeated wire, and keep the 3.0 ns of the 115.2 MHz grade on each side.
# That leaves the partition 7.233 - 0.217 - 3.0 = 4.0 ns of a boundary path.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]

set core_inputs [get_ports {core_clk_en cfg_wr cfg_addr[*] cfg_wdata[*] enc_pos[*] enc_tick
                            row_pos[*] row_go seam_offset[*] vout_ready}]
set_input_delay {*}$core_clock -max 3.0 $core_inputs
set_input_delay {*}$core_clock -min 0.3 $core_inputs

# scan_in feeds only scan data pins, which scan_en deselects here. The same
# budget keeps those pins timed.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 3.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.3 $scan_inputs

set core_outputs [get_ports {row_ready row_skip vout_pix[*] vout_valid vout_first}]
set_output_delay {*}$core_clock -max 3.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# --------------------------------------------------------------------------
# Asynchronous inputs and the activity toggle
# --------------------------------------------------------------------------

# Each reset asserts at once and is released by a reset synchronizer on its
# own clock, so its pins keep only a bound of one core period, 7.233 ns.
set reset_inputs [get_ports {rst_n core_rst_n cam_rst_n}]
set_max_delay 7.233 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# cam_alive toggles every 10.85 ns and is taken into core_clk by a sync_bit
# in the top. Half a core period, rounded down, is the partition's share.
set_max_delay 3.616 -ignore_clock_latency -to [get_ports cam_alive]
set_false_path -hold -to [get_ports cam_alive]

# --------------------------------------------------------------------------
# Crossings between cam_clk and core_clk
# --------------------------------------------------------------------------

# The camera FIFO passes its Gray pointers through sync_bit in both
# directions, and a word is read only after the pointer that shows it has
# crossed. The bound of one core period (7.233 ns) is shorter than both
# periods (7.233 and 10.850 ns), so the Gray bits of one pointer arrive
# within one cycle of either source clock. Hold has no meaning between the
# two unrelated clocks.
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
