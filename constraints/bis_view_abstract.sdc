# ==========================================================================
# bis_view_abstract.sdc -- partition timing views of both modes
# ==========================================================================

# The timing views must carry the arcs of both modes, so every clock of both
# modes is defined here, and scan_mode and scan_en are left free. The top
# selects the arcs of each mode by its own constraints.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 8.680  [get_ports core_clk]
create_clock -name cam_clk  -period 13.020 [get_ports cam_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# The clock muxes pass either scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group {scan_clk} -group {core_clk cam_clk}

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/bis_view_common.sdc

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# As in the functional mode: the resets release through reset synchronizers
# and cam_alive is synchronized in the top.
set reset_inputs [get_ports {rst_n core_rst_n cam_rst_n}]
set_max_delay 8.680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

set_max_delay 4.340 -ignore_clock_latency -to [get_ports cam_alive]
set_false_path -hold -to [get_ports cam_alive]

# --------------------------------------------------------------------------
# Crossings between cam_clk and core_clk
# --------------------------------------------------------------------------

set_max_delay 8.680 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 8.680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
