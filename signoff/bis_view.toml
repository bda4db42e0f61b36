# ==========================================================================
# bis_view.toml -- sign-off configuration of the view partition
# ==========================================================================

include = "signoff/bis_view.limits.toml"
design  = "designs/bis_view.json"

[files]
synth = "build/bis_view/synth/bis_view.v"
def   = "build/bis_view/final/bis_view.def"
gds   = "build/bis_view/final/bis_view.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bis_view_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bis_view_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, for the bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# --------------------------------------------------------------------------
# Port budgets of the partition, derived from the top
# --------------------------------------------------------------------------

# Camera: source-synchronous to cam_clk at the pin, as at the top
[[timing.port]]
name     = ["cam_pix*", "cam_lval"]
modes    = ["func"]
input_ns = [2.0, 6.5]
against  = "pin"

# Inputs from top registers, across up to 4 mm of repeated wire
[[timing.port]]
name     = ["core_clk_en", "cfg_*", "enc_*", "row_pos*", "row_go", "seam_offset*", "vout_ready", "scan_in*"]
modes    = ["func"]
input_ns = [0.3, 3.0]

# Outputs captured by top registers
[[timing.port]]
name      = ["row_ready", "row_skip", "vout_*"]
modes     = ["func"]
output_ns = [0.0, 3.0]

# Scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, every mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"
