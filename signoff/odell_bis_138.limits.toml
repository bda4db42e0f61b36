# odell_bis_138: top level of Odell-BIS, the multi-view bevel image stitcher (IHP SG13G2),
# speed grade 138: pixel clocks 1.2 times faster, on the footprint of the
# 115.2 MHz grade.
# The four bis_view partitions are hardened blocks with their own limits.

kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the planned 13,000 cells of this level

[limits]
ir_drop_pct = 1.0              # 1% of the 3% per rail; each partition holds 2%

[routing]
top_layer = "TopMetal1"        # signals up to TopMetal1
top_supply_layer = "TopMetal2" # power on TopMetal2

# Throughput: one row per 768 core cycles, from the workload run
[[goal]]
figure = "bench_row_cycles"
max = 768

# Outline of the 115.2 MHz grade: 4,134.24 x 1,341.90 um, four partitions in a row
# with channels of at most 40 um, and the top band above them
[[goal]]
figure = "die_area_um2"
max = 5548000

# CORECLK 138.24 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.050, 0.2170]

# CAMCLK0-3 92.16 MHz
[[timing.clock]]
name = ["cam0_clk", "cam1_clk", "cam2_clk", "cam3_clk"]
modes = ["func"]
period_ns = 10.850
uncertainty_ns = [0.050, 0.3255]

# HOSTCLK 120 MHz and its copy forwarded with the strip output
[[timing.clock]]
name = ["host_clk", "strip_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.050, 0.250]

# SCANCLK 25 MHz, scan shift only; every clock of the shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.000
uncertainty_ns = [0.050, 1.200]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.000
uncertainty_ns = [0.050, 1.200]

# Cameras, south edge: source-synchronous to CAMCLK at the pin
[[timing.port]]
name = ["cam*_pix*", "cam*_lval"]
modes = ["func"]
input_ns = [2.0, 6.5]
against = "pin"

# Configuration packets and strip ready, north edge: forwarded with HOSTCLK
[[timing.port]]
name = ["cfg_data*", "cfg_valid", "strip_ready"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "pin"

# Strip output and configuration ready, north edge: against the forwarded strip_clk
[[timing.port]]
name = ["strip_data*", "strip_valid", "cfg_ready"]
modes = ["func"]
output_ns = [0.0, 4.5]
against = "pin"

# Scan shift ports, and the resets where the tester drives them in shift
[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "host_rst_n"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
