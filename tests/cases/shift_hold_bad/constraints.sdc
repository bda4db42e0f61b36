# ==========================================================================
# constraints.sdc -- scan_clk and port budgets of the faulty shift netlist
# ==========================================================================

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

set_input_delay  -clock scan_clk 0.0 [get_ports {scan_in scan_en data_in}]
set_output_delay -clock scan_clk 0.0 [get_ports scan_out]
