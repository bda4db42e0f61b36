# ==========================================================================
# odell_bis_138_shift.sdc -- top level, scan shift mode, grade 138
# ==========================================================================

# Scan shift runs scan_clk at 25 MHz in both grades. Its port budgets, the
# strip outputs' bound and the held ports follow the scan period and the
# netlist alone, so the 115.2 MHz grade's constraints serve unchanged.
source constraints/odell_bis_shift.sdc
