# ==========================================================================
# bis_view.common.toml -- partition settings common to both speed grades
# ==========================================================================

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

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

# Holds of gated registers. Each gate opens only when the branch's own
# condition is true, or in reset, where the reset branch wins, so the hold
# arm takes no clock edge. scan_en also opens every gate, but in shift the
# flops take the scan chain, which the RTL does not model. A text matches
# every line of its unit that holds it, so each text here names only the
# lines in its reason, and a hold whose line text recurs elsewhere in the
# unit stays counted.

[[coverage.exclude]]
module = "bis_view"
text   = ["else if (enc_tick)"]
reason = "line 202: u_encoder_clock_gate opens only on enc_tick or while regs_rst_n is low, so enc_held takes no edge after reset with enc_tick low"

[[coverage.exclude]]
module = "line_store"
text   = ["if (wr_valid) begin"]
reason = "line 112: u_write_clock_gate opens only on wr_valid, the condition of this if"

[[coverage.exclude]]
module = "resampler"
text   = ["if (put)"]
reason = "lines 178 and 241: u_partial_clock_gate opens only on flush, put or reset, so past the flush branch put is true, and u_pack_clock_gate opens only on put"

[[coverage.exclude]]
module = "resampler"
text   = ["else if (line_start)"]
reason = "line 191: u_tag_clock_gate opens only on line_start or reset"

[[coverage.exclude]]
module = "resampler"
text   = ["end else if (word_done) begin"]
reason = "line 228: u_word_clock_gate opens only on word_done or reset"

[[coverage.exclude]]
module = "resampler"
text   = ["end else if (line_done) begin"]
reason = "line 287: u_lines_clock_gate opens only on line_done or reset"

[[coverage.exclude]]
module = "resampler"
text   = ["default: ;"]
reason = "line 469: u_decide_clock_gate is shut while decide is SETTLED without a restart, the only state this default takes"

[[coverage.exclude]]
module = "resampler"
text   = ["end else if (publish) begin"]
reason = "line 511: u_result_clock_gate opens only on row_start, restart, publish or reset, so past the first branch publish is true"

[[coverage.exclude]]
module = "view_regs"
text   = ["end else if (cfg_wr) begin", "default: ;"]
reason = "lines 48 and 55: u_config_clock_gate opens only on cfg_wr to one of the five register addresses or reset, so cfg_wr is true and the address matches an item"

[[coverage.exclude]]
module = "warp"
text   = ["end else if (row_start) begin"]
reason = "line 92: u_row_clock_gate opens only on row_start or reset"

[[coverage.exclude]]
module = "warp"
text   = ["if (emit) begin"]
reason = "lines 281 and 400: in RUN, u_sequence_clock_gate and u_position_clock_gate open only on emit"

[[coverage.exclude]]
module = "warp"
text   = ["end else if (step == 4'd1) begin"]
reason = "line 380: in SQUARE, u_position_clock_gate opens only at steps 0 and 1"

[[coverage.exclude]]
module = "warp"
text   = ["end else if (fetch_take) begin"]
reason = "line 843: u_pick_clock_gate opens only on fetch_take or reset"
