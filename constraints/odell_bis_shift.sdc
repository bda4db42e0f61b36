# ==========================================================================
# odell_bis_shift.sdc -- top-level constraints, scan shift mode
# ==========================================================================

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# No constant of this mode may reach a clock gate's enable. A gate whose
# enable is held at 0 passes no clock in the timer, although scan_en opens
# it, and its registers then go untimed.

# scan_mode selects scan_clk at every clock root.
set_case_analysis 1 [get_ports scan_mode]

# scan_en opens every clock gate and puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

# Each partition takes scan_clk at its camera clock root in shift, so the
# camera clock ports reach no register.
set_case_analysis 0 [get_ports {cam*_clk}]

# --------------------------------------------------------------------------
# scan_clk and the forwarded strip_clk
# --------------------------------------------------------------------------

create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The host clock root selects scan_clk in shift, so strip_clk forwards it.
create_generated_clock -name strip_clk -source [get_ports scan_clk] -divide_by 1 [get_ports strip_clk]
set_clock_uncertainty -setup 1.200 [get_clocks strip_clk]
set_clock_uncertainty -hold  0.050 [get_clocks strip_clk]

# --------------------------------------------------------------------------
# Drive, load and derates
# --------------------------------------------------------------------------

source constraints/odell_bis_common.sdc

# --------------------------------------------------------------------------
# Scan ports and resets, 40% of the scan period
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# cfg_valid and strip_ready reach clock gate enables (cfg_rx's spare word,
# out_fifo's queue), so they are timed as scan inputs and never held.
set scan_inputs [get_ports {scan_in[*] rst_n host_rst_n cfg_valid strip_ready}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0  $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 16.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0  $scan_outputs

# --------------------------------------------------------------------------
# Functional ports
# --------------------------------------------------------------------------

# These inputs reach only flops' functional data pins, which scan_en
# deselects, and no clock gate enable. They are held at 0, since a tester
# budget at their D pins would time nothing that shifts.
set_case_analysis 0 [get_ports {cam*_pix[*] cam*_lval enc_pos[*] enc_strobe cfg_data[*]}]

# The strip outputs only show shifting flops in this mode. A bound of 40% of
# the scan period keeps them timed without a functional budget.
set_max_delay 16.0 -to [get_ports {strip_data[*] strip_valid cfg_ready}]
set_false_path -hold -to [get_ports {strip_data[*] strip_valid cfg_ready}]
