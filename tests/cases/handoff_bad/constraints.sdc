# ==========================================================================
# constraints.sdc -- stand-alone constraints naming a port that is missing
# ==========================================================================

create_clock -name clk -period 8.680 [get_ports {clk}]
set_clock_uncertainty -setup 0.2604 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]

set_input_delay 3.0000 -clock [get_clocks {clk}] -max [get_ports {data_in}]
set_input_delay 0.3000 -clock [get_clocks {clk}] -min [get_ports {data_in}]
set_output_delay 3.0000 -clock [get_clocks {clk}] -max [get_ports {data_out}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {data_out}]

set_max_delay 8.6800 -ignore_clock_latency -from [get_ports {rst_n}]
set_false_path -hold -from [get_ports {rst_n}]

# The netlist has no port of this name.
set_input_delay 3.0000 -clock [get_clocks {clk}] -max [get_ports {frame_sync}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} [get_ports {data_in}]
set_load -pin_load 0.0200 [get_ports {data_out}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
