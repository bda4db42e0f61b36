# bis_view_138: one of four identical view partitions of Odell-BIS (IHP SG13G2),
# speed grade 138: pixel clocks 1.2 times faster, on the footprint of the
# 115.2 MHz grade.
# Port budgets, crossings and paths of this level follow the implementation
# and stay in the project's own configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells

[limits]
ir_drop_pct = 2.0              # 2% of the 3% per rail; the top level holds 1%

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

# Outline of the 115.2 MHz grade: 999.84 x 767.34 um, from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 767300

# CORECLK 138.24 MHz, setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.233
uncertainty_ns = [0.050, 0.2170]

# CAMCLK 92.16 MHz
[[timing.clock]]
name = ["cam_clk"]
modes = ["func"]
period_ns = 10.850
uncertainty_ns = [0.050, 0.3255]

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
