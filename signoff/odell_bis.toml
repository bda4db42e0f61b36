# ==========================================================================
# odell_bis.toml -- sign-off configuration of the top level
# ==========================================================================

include = ["signoff/odell_bis.limits.toml", "signoff/odell_bis.common.toml"]
design  = "design.json"

[files]
synth = "build/odell_bis/synth.v"
def   = "build/odell_bis/final/odell_bis.def"
gds   = "build/odell_bis/final/odell_bis.gds"

# Power at the workload run, 15% below release 1.4's 129.27 mW
[[goal]]
figure = "power_mw"
max    = 109.88

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/odell_bis_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/odell_bis_shift.sdc"]

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

# The partition's views come from its routed layout: its abstract, timing
# views by corner and its merged GDS.
[[macro]]
name = "bis_view"
lef  = "build/bis_view/abstract/bis_view.lef"
gds  = "build/bis_view/final/bis_view.gds"
lib  = { slow = "build/bis_view/abstract/bis_view_slow.lib", typical = "build/bis_view/abstract/bis_view_typ.lib", fast = "build/bis_view/abstract/bis_view_fast.lib" }
