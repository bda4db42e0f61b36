# ==========================================================================
# bis_view_shift.sdc -- view partition constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# These two are the mode's only constants. No data port is held, so none
# can shut a clock gate through its enable.

# scan_mode selects scan_clk at every clock root.
set_case_analysis 1 [get_ports scan_mode]

# scan_en opens every clock gate and puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# scan_clk
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/bis_view_common.sdc

# --------------------------------------------------------------------------
# Ports, 40% of the scan period
# --------------------------------------------------------------------------

# In shift every register of both levels runs on scan_clk, and rst_n reaches
# every reset pin through the bypass, so all ports share the scan budget.
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*] scan_mode scan_en rst_n core_rst_n cam_rst_n core_clk_en
                            cam_pix[*] cam_lval cfg_wr cfg_addr[*] cfg_wdata[*] enc_pos[*] enc_tick
                            row_pos[*] row_go seam_offset[*] vout_ready}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0  $scan_inputs

set_output_delay {*}$scan_clock -max 16.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0  [all_outputs]
