# ==========================================================================
# odell_bis.toml -- sign-off configuration of the top level
# ==========================================================================

include = "signoff/odell_bis.limits.toml"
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
# Port budgets in shift
# --------------------------------------------------------------------------

# cfg_valid and strip_ready reach clock gate enables, so shift times them at
# the scan ports' budget instead of holding them constant.
[[timing.port]]
name      = ["cfg_valid", "strip_ready"]
modes     = ["shift"]
input_pct = [0.0, 40.0]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The partition's views come from its routed layout: its abstract, timing
# views by corner and its merged GDS.
[[macro]]
name = "bis_view"
lef  = "build/bis_view/abstract/bis_view.lef"
gds  = "build/bis_view/final/bis_view.gds"
lib  = { slow = "build/bis_view/abstract/bis_view_slow.lib", typical = "build/bis_view/abstract/bis_view_typ.lib", fast = "build/bis_view/abstract/bis_view_fast.lib" }

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Encoder, west edge
[[crossing]]
scheme = "synchroniser"
from   = ["enc_strobe"]
reason = "the encoder strobe is an outside asynchronous pin, taken through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["enc_pos"]
reason = "enc_pos is held stable from 20 ns before to 40 ns after the strobe, and is captured only on the strobe's synchronized rising edge"

# Activity toggles and FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_view*.cam_alive", "u_host_ctrl.host_alive",
  "u_cfg_rx.u_fifo.u_ptr.wr_gray", "u_cfg_rx.u_fifo.u_ptr.rd_gray",
  "u_out_fifo.u_ptr.wr_gray", "u_out_fifo.u_ptr.rd_gray"]
reason = "each activity toggle and each Gray pointer bit passes its own two-flop sync_bit into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_rx.u_fifo.store"]
reason = "configuration words are written before the write pointer moves, and the core side reads a word only once the synchronized write pointer shows it"

# Resets: asserted at once, released through a two-flop reset_sync in each
# domain
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "host_rst_n", "u_host_ctrl.running"]
to     = ["u_core_rst_sync.*", "u_toggle_rst_sync.*", "u_host_rst_sync.*", "u_fifo_rst_sync.*",
  "u_host_ctrl.u_sync_link.*"]
reason = "rst_n, the link reset and the host stop detector's reset reach only the stages of a reset_sync, which release them on their own clock"

# The partition pins rst_n and cam_rst_n lead only to reset_sync stages
# inside the partition, which its own sign-off checks.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n", "u_view_ctrl*.cam_rst_n"]
to     = ["u_view*.rst_n", "u_view*.cam_rst_n"]
reason = "each partition releases rst_n and cam_rst_n through its own reset_sync on each clock, checked by the partition's sign-off"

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
reason = "lockup latches where a top scan chain passes from one clock tree to another"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after the floorplan"
