# ==========================================================================
# bis_view.toml -- sign-off configuration of the view partition
# ==========================================================================

include = ["signoff/bis_view.limits.toml", "signoff/bis_view.common.toml"]
design  = "designs/bis_view.json"

[files]
synth = "build/bis_view/synth/bis_view.v"
def   = "build/bis_view/final/bis_view.def"
gds   = "build/bis_view/final/bis_view.gds"

# Power at the workload run, 15% below release 1.4's 17.28 mW
[[goal]]
figure = "power_mw"
max    = 14.69

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bis_view_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bis_view_shift.sdc"]
