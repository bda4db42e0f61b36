# ==========================================================================
# bis_view_138_abstract.sdc -- partition timing views, grade 138
# ==========================================================================

# The views carry the arcs of both modes, so the clocks of both modes are
# defined and scan_mode and scan_en stay free. The top picks each mode's
# arcs by its own constraints.

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name core_clk -period 7.233  [get_ports core_clk]
create_clock -name cam_clk  -period 10.850 [get_ports cam_clk]
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]

# A clock mux passes scan_clk or the functional clocks, never both.
set_clock_groups -physically_exclusive -group {scan_clk} -group {core_clk cam_clk}

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/bis_view_common.sdc

# --------------------------------------------------------------------------
# Asynchronous inputs
# --------------------------------------------------------------------------

# The bounds of the functional mode at the grade: the resets are released
# by reset synchronizers within one core period, and cam_alive takes half of
# one on its way to the top's synchronizer.
set reset_inputs [get_ports {rst_n core_rst_n cam_rst_n}]
set_max_delay 7.233 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

set_max_delay 3.616 -ignore_clock_latency -to [get_ports cam_alive]
set_false_path -hold -to [get_ports cam_alive]

# --------------------------------------------------------------------------
# Crossings between cam_clk and core_clk
# --------------------------------------------------------------------------

# Gray pointers of the camera FIFO, bound to one core period as in the
# functional mode. Hold has no meaning between the unrelated clocks.
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cam_clk] -to [get_clocks core_clk]
set_max_delay 7.233 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cam_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cam_clk]
