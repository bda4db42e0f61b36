# ==========================================================================
# odell_bis.common.toml -- top-level settings common to both speed grades
# ==========================================================================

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

# Resets: released through two flops in each domain. The core halves of the
# output and configuration FIFOs feed registers that only rst_n clears, so
# their reset is also asserted through two flops on core_clk.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "host_rst_n", "u_host_ctrl.running"]
to     = ["u_core_rst_sync.*", "u_toggle_rst_sync.*", "u_host_rst_sync.*", "u_fifo_rst_sync.*",
  "u_host_ctrl.u_sync_link.*"]
reason = "rst_n, the link reset and the host stop detector's reset reach only two-flop stages: those of a reset_sync, asserted at once and released on their own clock, and the sync_bit stages of the link reset and of the FIFO core halves' reset, which assert and release it on core_clk"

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

# partition units, as in bis_view.toml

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

# top units

[[coverage.exclude]]
module = "blend"
text   = ["if (take) begin"]
reason = "lines 386 and 433: u_step_clock_gate opens only on row_go_q, take or reset, so past the row_go_q branch take is true, and u_port_clock_gate opens only on take"

[[coverage.exclude]]
module = "out_fifo"
text   = ["if (!advance && accept) begin"]
reason = "line 130: u_spare_clock_gate opens only on !advance && accept, the condition of this if"

[[coverage.exclude]]
module = "out_fifo"
text   = ["if (queue_push) begin"]
reason = "line 169: u_queue_clock_gate opens only on queue_push, the condition of this if"

[[coverage.exclude]]
module = "row_out"
text   = ["if (raw_push) begin"]
reason = "line 372: u_return_clock_gate opens only on raw_push, the condition of this if"

[[coverage.exclude]]
module = "seam_loop"
text   = ["end else if (update) begin"]
reason = "line 122: u_offset_clock_gate opens only on row_go, update or reset, so past the row_go branch update is true"

[[coverage.exclude]]
module = "seam_search"
text   = ["if (right_pass || left_pass) begin"]
reason = "line 83: u_line_clock_gate opens only on right_pass || left_pass, the condition of this if"
