# ==========================================================================
# bis_view.toml -- sign-off configuration of the view partition
# ==========================================================================

include = "signoff/bis_view.limits.toml"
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
# Crossings
# --------------------------------------------------------------------------

# Camera FIFO between cam_clk and the gated core clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_cam_fifo.u_fifo.u_ptr.wr_gray", "u_cam_fifo.u_fifo.u_ptr.rd_gray"]
reason = "Gray pointers of the camera FIFO, each bit through its own two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_cam_fifo.u_fifo.store"]
reason = "FIFO words are written before the write pointer moves, and the read side selects a word only once the synchronized write pointer shows it"

# Resets: asserted at once, released through a two-flop reset_sync in each
# domain
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "core_rst_n", "cam_rst_n"]
reason = "each reset reaches only the stages of its reset_sync, which release it on their own clock"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n"]
reason = "in scan shift every reset pin takes rst_n through the bypass muxes of reset_sync, and rst_n is held inactive while the chains shift"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the camera clock tree to the core clock tree"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"
