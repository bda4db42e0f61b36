# ==========================================================================
# constraints.sdc -- shift constraints that hold a gate's enable at 0
# ==========================================================================

create_clock -name scan_clk -period 40.000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 1.2000 scan_clk
set_clock_uncertainty -hold 0.0500 scan_clk
set_propagated_clock [get_clocks {scan_clk}]

set_case_analysis 1 [get_ports {scan_en}]

# The enable is held at 0 as release 1.5's shift constraints held
# cfg_valid, so the timer passes no clock through the gate.
set_case_analysis 0 [get_ports {cfg_valid}]

set_input_delay 16.0000 -clock [get_clocks {scan_clk}] -max [get_ports {scan_in rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min [get_ports {scan_in rst_n}]
set_output_delay 16.0000 -clock [get_clocks {scan_clk}] -max [get_ports {scan_out}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min [get_ports {scan_out}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {scan_in rst_n}]
set_load -pin_load 0.0200 [get_ports {scan_out}]
