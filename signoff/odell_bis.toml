# ==========================================================================
# odell_bis.toml -- sign-off configuration of the top level
# ==========================================================================

include = "signoff/odell_bis.limits.toml"
design  = "design.json"

[files]
synth = "build/odell_bis/synth.v"
def   = "build/odell_bis/final/odell_bis.def"
gds   = "build/odell_bis/final/odell_bis.gds"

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
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's views come from its layout; until it is routed they are
# the placed abstract, so every figure across its pins is an estimate.
[[macro]]
name = "bis_view"
lef  = "build/bis_view/abstract/bis_view.lef"
lib  = { slow = "build/bis_view/abstract/bis_view_slow.lib", typical = "build/bis_view/abstract/bis_view_typ.lib", fast = "build/bis_view/abstract/bis_view_fast.lib" }

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"
