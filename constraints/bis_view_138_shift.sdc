# ==========================================================================
# bis_view_138_shift.sdc -- view partition, scan shift mode, grade 138
# ==========================================================================

# Scan shift runs scan_clk at 25 MHz in both grades, and no figure of this
# mode follows the functional clocks, so the 115.2 MHz grade's constraints
# serve unchanged.
source constraints/bis_view_shift.sdc
