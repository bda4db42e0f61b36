# ==========================================================================
# constraints.sdc -- core_clk and port budgets of the faulty netlist
# ==========================================================================

create_clock -name core_clk -period 8.680 [get_ports core_clk]
set_clock_uncertainty -setup 0.2604 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050  [get_clocks core_clk]

set_input_delay  -clock core_clk 1.0 [get_ports data_in]
set_output_delay -clock core_clk 1.0 [get_ports data_out]

# The reset asserts asynchronously, so only a bound is kept.
set_max_delay 8.680 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set_timing_derate -early 0.95
set_timing_derate -late  1.05
