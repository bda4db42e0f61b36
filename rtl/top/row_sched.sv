// ==========================================================================
// row_sched.sv -- row release, row drops and strip row allocation
// ==========================================================================

module row_sched
  import bis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [VIEWS-1:0] live,
  input  logic [VIEWS-1:0] row_ready,
  input  logic [VIEWS-1:0] row_skip,
  input  logic [ENC_W-1:0] enc_pos,
  input  logic             enc_tick,
  input  logic             blend_idle,
  input  logic             offsets_ready,
  input  logic             host_down,
  input  logic             slot_free,
  input  logic [2:0]       free_slot,
  output logic [ROW_W-1:0] row_pos,
  output logic             row_go,
  output logic [VIEWS-1:0] present,
  output logic [2:0]       slot
);

  // Each move of row_pos, and each release, is followed by this many cycles
  // in which the views' flags, blend_idle and offsets_ready are not read.
  // A stale flag can be read for three cycles, one for each register on the
  // way: the copy of row_pos at the partition, the partition's flag and the
  // copy of the flag here. Blend and the seam loop answer a new row_go
  // sooner.
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  logic [VIEWS-1:0]      ready_q;
  logic [VIEWS-1:0]      skip_q;
  logic [STRIP_ROWS-1:0] free_mask;
  logic [STRIP_ROWS-1:0] take_mask;
  logic [STRIP_ROWS-1:0] return_mask;
  logic [2:0]            first_free;
  logic                  any_free;
  logic                  all_decided;
  logic                  any_ready;
  logic [3:0]            settle;
  logic                  streaming;
  logic                  decide;
  logic                  release_row;
  logic [ROW_W-1:0]      row_next;
  logic [ROW_W-1:0]      row_from_enc;
  logic [ROW_W-1:0]      enc_lead;
  logic                  enc_ahead;
  logic                  enc_seen;
  logic                  resync_done;
  logic                  resync_first;

  // clock gate
  logic                  release_load;
  logic                  clk_release;

  // ========================================================================
  // View flags
  // ========================================================================

  // The flags cross the die from the partitions, and the encoder position
  // from the west edge, and both are registered before the decision.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q      <= '0;
      skip_q       <= '0;
      row_from_enc <= '0;
    end else begin
      ready_q      <= row_ready;
      skip_q       <= row_skip;
      row_from_enc <= ROW_W'(enc_pos >> GRID_SHIFT) + ROW_W'(1);
    end
  end

  assign all_decided = &(~live | ready_q | skip_q);
  assign any_ready   = |(live & ready_q);

  // ========================================================================
  // Strip row slots
  // ========================================================================

  always_comb begin
    first_free = '0;
    for (int k = STRIP_ROWS - 1; k >= 0; k--) begin
      if (free_mask[k]) begin
        first_free = 3'(k);
      end
    end
  end

  assign any_free = |free_mask;

  always_comb begin
    for (int k = 0; k < STRIP_ROWS; k++) begin
      take_mask[k]   = release_row && first_free == 3'(k);
      return_mask[k] = slot_free && free_slot == 3'(k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask | return_mask) & ~take_mask;
    end
  end

  // ========================================================================
  // Row decision
  // ========================================================================

  assign decide      = settle == '0 && !streaming && blend_idle && offsets_ready && all_decided;
  assign release_row = decide && any_ready && any_free && !host_down;

  assign row_next     = row_pos + ROW_W'(1);

  // The encoder's row replaces the awaited one only if it lies ahead of it
  // as an 18-bit signed difference, so row_pos never moves backwards.
  assign enc_lead  = row_from_enc - row_pos;
  assign enc_ahead = enc_lead != '0 && !enc_lead[ROW_W-1];

  // First resynchronisation after rst_n
  // Until then the encoder's row is taken whichever way it lies, so that a
  // start with the encoder in the upper half of its range is not held at
  // row 1 until the encoder wraps. enc_tick comes a cycle after row_from_enc
  // takes the position that it marks, so enc_seen rises only once it is held.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_seen    <= 1'b0;
      resync_done <= 1'b0;
    end else begin
      enc_seen    <= enc_seen | enc_tick;
      resync_done <= resync_done | (decide && !any_ready && enc_seen);
    end
  end

  assign resync_first = enc_seen && !resync_done;

  // The gate stays open while rst_n is low, so that the registers take
  // their reset values on the clock edges of the reset as before, also
  // where rst_n shows no falling edge.
  assign release_load = row_go || settle != '0 || decide || (streaming && blend_idle) || !rst_n;

  clock_gate u_release_clock_gate (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gclk        (clk_release)
  );

  // row_pos holds through the release and the whole stream, and moves to
  // the next row only once blend is idle again.
  always_ff @(posedge clk_release or negedge rst_n) begin
    if (!rst_n) begin
      row_pos   <= '0;
      row_go    <= 1'b0;
      present   <= '0;
      slot      <= '0;
      settle    <= SETTLE_CYCLES;
      streaming <= 1'b0;
    end else begin
      row_go <= release_row;
      if (settle != '0) begin
        settle <= settle - 4'd1;
      end

      if (streaming) begin
        if (settle == '0 && blend_idle) begin
          streaming <= 1'b0;
          row_pos   <= row_next;
          settle    <= SETTLE_CYCLES;
        end
      end else if (decide) begin
        settle <= SETTLE_CYCLES;
        if (!any_ready) begin
          if (enc_ahead || resync_first) begin
            row_pos <= row_from_enc;
          end
        end else if (!any_free || host_down) begin
          row_pos <= row_next;
        end else begin
          present   <= live & ready_q;
          slot      <= first_free;
          streaming <= 1'b1;
        end
      end
    end
  end

  // ========================================================================
  // Release and slot checks
  // ========================================================================

  a_release_slot_host: assert property (
    @(posedge clk) disable iff (!rst_n)
    release_row |-> free_mask[first_free] && !host_down
  );

  a_go_allocated: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_go |-> !free_mask[slot] && present != '0
  );

  a_free_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_free |-> free_slot < 3'(STRIP_ROWS)
  );

  a_free_once: assert property (
    @(posedge clk) disable iff (!rst_n)
    slot_free |-> !free_mask[free_slot]
  );

  a_row_pos_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    streaming |=> $stable(row_pos) || !streaming
  );

endmodule
