# ==========================================================================
# bis_view_138.toml -- sign-off configuration of the partition, grade 138
# ==========================================================================

include = ["signoff/bis_view_138.limits.toml", "signoff/bis_view.common.toml"]
design  = "designs/bis_view_138.json"

# Release 1.6's layout, timed at the grade's clocks
[files]
synth = "build/bis_view/synth/bis_view.v"
def   = "build/bis_view/final/bis_view.def"
gds   = "build/bis_view/final/bis_view.gds"

# The power goal is set once the grade's own layout exists.

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bis_view_138_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bis_view_138_shift.sdc"]
