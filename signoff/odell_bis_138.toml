# ==========================================================================
# odell_bis_138.toml -- sign-off configuration of the top level, grade 138
# ==========================================================================

include = ["signoff/odell_bis_138.limits.toml", "signoff/odell_bis.common.toml"]
design  = "designs/odell_bis_138.json"

# Release 1.6's layout, timed at the grade's clocks
[files]
synth = "build/odell_bis/synth.v"
def   = "build/odell_bis/final/odell_bis.def"
gds   = "build/odell_bis/final/odell_bis.gds"

# The power goal is set once the grade's own layout exists.

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/odell_bis_138_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/odell_bis_138_shift.sdc"]

# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

# The partition's views come from its routed layout: its abstract, timing
# views by corner and its merged GDS. The timing views hold delays and
# checks of the layout and no period, so the 115.2 MHz grade's serve.
[[macro]]
name = "bis_view"
lef  = "build/bis_view/abstract/bis_view.lef"
gds  = "build/bis_view/final/bis_view.gds"
lib  = { slow = "build/bis_view/abstract/bis_view_slow.lib", typical = "build/bis_view/abstract/bis_view_typ.lib", fast = "build/bis_view/abstract/bis_view_fast.lib" }
