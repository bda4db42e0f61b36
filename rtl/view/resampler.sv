// ==========================================================================
// resampler.sv -- line tags, line packing and row readiness
// ==========================================================================

module resampler
  import bis_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   flush,

  // camera FIFO read half
  input  logic                   pix_valid,
  output logic                   pix_ready,
  input  logic [PIX_W:0]         pix_data,

  // angular reference
  input  logic [ENC_W-1:0]       enc_held,
  input  logic [15:0]            grid_offset,
  input  logic [ROW_W-1:0]       row_pos,
  input  logic                   row_go,
  output logic                   row_ready,
  output logic                   row_skip,

  // warp
  input  logic                   warp_busy,
  output logic                   row_start,
  output logic [2:0]             old_slot,
  output logic [2:0]             new_slot,
  output logic [5:0]             fa,

  // line store writes
  output logic                   wr_valid,
  output logic                   wr_bank,
  output logic [7:0]             wr_addr,
  output logic [59:0]            wr_data,
  output logic [5:0]             wr_lanes,
  output logic                   write_active,
  output logic [2:0]             write_slot
);

  // ========================================================================
  // Camera FIFO output register
  // ========================================================================

  // Each popped word is registered before it is placed. The tag base is
  // registered alongside, so the tag still takes the position held in the
  // cycle that the first pixel left the FIFO.

  logic             pixel_valid;
  logic             pixel_first;
  logic [PIX_W-1:0] pixel;
  logic [ENC_W-1:0] tag_base;

  assign pix_ready = 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= pix_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    pixel_first <= pix_data[PIX_W];
    pixel       <= pix_data[PIX_W-1:0];
    tag_base    <= enc_held + {{(ENC_W-16){grid_offset[15]}}, grid_offset};
  end

  // ========================================================================
  // Line packing
  // ========================================================================

  // Complete lines alternate between the two memories, so both lines of a
  // pair can be read at once. Slot k is memory k & 1, slot k >> 1 of that
  // memory, and slots are packed back to back at six pixels a word, so slot
  // k starts in word 85 (k >> 1) at lane 2 (k >> 1). A discarded line leaves
  // the slot unchanged, and the next line overwrites it.

  // A camera reset flushes the partial line through a synchronous clear, so
  // a line completes, with its last word write, either whole or not at all.
  // Writes already issued are never cancelled.

  logic             first;
  logic             pop;
  logic             in_line;
  logic [8:0]       pix_count;
  logic [7:0]       word;
  logic [2:0]       lane;
  logic [5:0]       lanes_held;
  logic [59:0]      pack;
  logic [ENC_W-1:0] line_tag;
  logic [7:0]       start_word;
  logic [2:0]       start_lane;
  logic [7:0]       put_word;
  logic [2:0]       put_lane;
  logic [5:0]       put_lanes;
  logic [59:0]      put_data;
  logic             put;
  logic             line_start;
  logic             word_done;
  logic             line_done;
  logic [2:0]       slot;

  assign first = pixel_first;
  assign pop   = pixel_valid && !flush;

  always_comb begin
    case (slot[2:1])
      2'd1:    begin start_word = 8'd85;  start_lane = 3'd2; end
      2'd2:    begin start_word = 8'd170; start_lane = 3'd4; end
      default: begin start_word = 8'd0;   start_lane = 3'd0; end
    endcase
  end

  // place the popped pixel
  always_comb begin
    put       = pop && (first || in_line);
    put_word  = first ? start_word : word;
    put_lane  = first ? start_lane : lane;
    put_lanes = (first ? 6'd0 : lanes_held) | (6'd1 << put_lane);
    put_data  = pack;
    for (int l = 0; l < 6; l++) begin
      if (put_lane == 3'(l))
        put_data[10*l +: 10] = pixel;
    end
    line_done = pop && !first && in_line && pix_count == 9'(LINE_PIX - 1);
    word_done = put && (put_lane == 3'd5 || line_done);
  end

  // partial line
  logic partial_load;
  logic partial_clk;
  logic tag_load;
  logic tag_clk;

  // A gate ahead of registers with a reset also opens during the reset,
  // because a reset that starts low without a falling edge acts in
  // simulation only at clock edges.
  assign line_start   = pop && first;
  assign partial_load = flush || put || !rst_n;
  assign tag_load     = line_start || !rst_n;

  clock_gate u_partial_clock_gate (
    .clk         (clk),
    .enable      (partial_load),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (tag_load),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line    <= 1'b0;
      pix_count  <= '0;
      word       <= '0;
      lane       <= '0;
      lanes_held <= '0;
    end else if (flush) begin
      in_line    <= 1'b0;
      pix_count  <= '0;
      word       <= '0;
      lane       <= '0;
      lanes_held <= '0;
    end else begin
      if (line_start)
        in_line <= 1'b1;
      else if (line_done)
        in_line <= 1'b0;

      if (put) begin
        pix_count  <= first ? 9'd1 : pix_count + 9'd1;
        word       <= put_lane == 3'd5 ? put_word + 8'd1 : put_word;
        lane       <= put_lane == 3'd5 ? 3'd0 : put_lane + 3'd1;
        lanes_held <= word_done ? 6'd0 : put_lanes;
      end
    end
  end

  // The flush leaves the tag, which the next first pixel replaces.
  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n)
      line_tag <= '0;
    else if (line_start)
      line_tag <= tag_base;
  end

  // line store write port
  logic word_load;
  logic word_clk;
  logic pack_clk;

  assign word_load = word_done || !rst_n;

  clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  clock_gate u_pack_clock_gate (
    .clk         (clk),
    .enable      (put),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= word_done;
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank  <= 1'b0;
      wr_addr  <= '0;
      wr_lanes <= '0;
    end else if (word_done) begin
      wr_bank  <= slot[0];
      wr_addr  <= put_word;
      wr_lanes <= put_lanes;
    end
  end

  always_ff @(posedge word_clk) begin
    if (word_done)
      wr_data <= put_data;
  end

  always_ff @(posedge pack_clk) begin
    if (put)
      pack <= put_data;
  end

  assign write_active = in_line;
  assign write_slot   = slot;

  // ========================================================================
  // Complete lines
  // ========================================================================

  // Three newest complete lines, newest first, and the pair held for the
  // awaited row. Each line is written to a slot of the other memory than the
  // line before it that holds neither the newest line there nor the held
  // pair, so none of them is overwritten.

  localparam logic [10:0] LINE_WAIT = 11'd1152;

  function automatic logic [2:0] slot_step(input logic [2:0] from, input int distance);
    logic [3:0] ahead;
    ahead = 4'(from) + 4'(distance);
    return ahead >= 4'd6 ? 3'(ahead - 4'd6) : ahead[2:0];
  endfunction

  logic [ENC_W-1:0] tag          [3];
  logic [2:0]       tag_slot     [3];
  logic [2:0]       tag_valid;
  logic [ENC_W-1:0] span_new;
  logic [ENC_W-1:0] span_old;
  logic             pin_valid;
  logic [2:0]       next_slot;
  logic [10:0]      line_wait;
  logic             lines_lost;
  logic             lines_load;
  logic             lines_clk;

  // While a pair is held, the published slots are its slots.
  function automatic logic slot_taken(input logic [2:0] candidate, input logic newest_valid,
                                      input logic [2:0] newest, input logic pinned,
                                      input logic [2:0] older, input logic [2:0] newer);
    return (newest_valid && candidate == newest) || (pinned && (candidate == older || candidate == newer));
  endfunction

  always_comb begin
    next_slot = slot_step(slot, 5);
    for (int step = 5; step >= 1; step -= 2) begin
      if (!slot_taken(slot_step(slot, step), tag_valid[0], tag_slot[0], pin_valid, old_slot, new_slot))
        next_slot = slot_step(slot, step);
    end
  end

  // A view whose camera sends no complete line for 1.5 line times drops its
  // lines, so that row_sched does not wait for it, and rejoins from fresh
  // lines as after a restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_wait <= LINE_WAIT;
    else if (line_done)
      line_wait <= '0;
    else if (line_wait != LINE_WAIT)
      line_wait <= line_wait + 11'd1;
  end

  assign lines_lost = !line_done && line_wait == LINE_WAIT - 11'd1;
  assign lines_load = line_done || lines_lost || !rst_n;

  clock_gate u_lines_clock_gate (
    .clk         (clk),
    .enable      (lines_load),
    .test_enable (scan_en),
    .gclk        (lines_clk)
  );

  // Spans between neighbouring tags are formed as each line completes, so
  // the decision only selects one.
  always_ff @(posedge lines_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= '0;
      tag_valid <= '0;
      span_new  <= '0;
      span_old  <= '0;
      for (int i = 0; i < 3; i++) begin
        tag[i]      <= '0;
        tag_slot[i] <= '0;
      end
    end else if (line_done) begin
      slot        <= next_slot;
      tag_valid   <= {tag_valid[1:0], 1'b1};
      tag[0]      <= line_tag;
      tag[1]      <= tag[0];
      tag[2]      <= tag[1];
      tag_slot[0] <= slot;
      tag_slot[1] <= tag_slot[0];
      tag_slot[2] <= tag_slot[1];
      span_new    <= line_tag - tag[0];
      span_old    <= span_new;
    end else begin
      tag_valid <= '0;
    end
  end

  // ========================================================================
  // Row decision
  // ========================================================================

  // The decision restarts whenever row_pos moves, lines complete or are
  // dropped, or a row ends. A published pair is held until row_pos moves,
  // so a row_go that meets the restart still streams the row it was sent
  // for, and a view that has answered row_ready keeps its answer however
  // long the other views take.

  // Compare, select, then two cycles per quotient bit: the result is out 15
  // cycles after the restart.

  localparam int LOW_W  = 12;
  localparam int HIGH_W = ENC_W - LOW_W + 2;

  typedef enum logic [1:0] {
    SETTLED,
    COMPARE,
    SELECT,
    DIVIDE
  } decide_t;

  decide_t              decide;
  logic [ROW_W-1:0]     seen_row;
  logic                 busy_seen;
  logic                 row_moved;
  logic                 restart;
  logic [2:0]           divide_step;
  logic                 divide_high;
  logic [ENC_W-1:0]     grid;
  logic [ENC_W-1:0]     after_new;
  logic [ENC_W-1:0]     after_mid;
  logic [ENC_W-1:0]     after_old;
  logic                 before_new;
  logic                 before_mid;
  logic                 before_old;
  logic                 pair_new;
  logic                 pair_old;
  logic                 before_oldest;
  logic                 table_ready;
  logic                 choose_ready;
  logic                 choose_skip;
  logic [2:0]           choose_old;
  logic [2:0]           choose_new;
  logic                 pending_ready;
  logic                 pending_pinned;
  logic                 pending_skip;
  logic [2:0]           pending_old;
  logic [2:0]           pending_new;
  logic [ENC_W-1:0]     remainder;
  logic [ENC_W-1:0]     divisor;
  logic [ENC_W:0]       doubled;
  logic [LOW_W:0]       trial_low_next;
  logic [LOW_W-1:0]     trial_low;
  logic                 trial_borrow;
  logic [HIGH_W-1:0]    trial_high;
  logic                 quotient_bit;
  logic [4:0]           quotient;
  logic                 held_ready;
  logic                 publish;
  logic                 decide_load;
  logic                 decide_clk;
  logic                 result_load;
  logic                 result_clk;

  assign row_moved = row_pos != seen_row;
  assign restart   = row_moved || line_done || lines_lost || (busy_seen && !warp_busy);
  assign grid      = {seen_row, GRID_SHIFT'(0)};

  // tag <= R when R - tag, read as signed, is not negative
  assign after_new = grid - tag[0];
  assign after_mid = grid - tag[1];
  assign after_old = grid - tag[2];

  always_comb begin
    pair_new = tag_valid[1] && !before_mid && before_new;
    pair_old = tag_valid[2] && !before_old && before_mid;

    if (tag_valid[2])
      before_oldest = before_old;
    else if (tag_valid[1])
      before_oldest = before_mid;
    else
      before_oldest = before_new;

    table_ready  = pair_new || pair_old;
    choose_ready = table_ready || pin_valid;
    choose_skip  = !choose_ready && (!tag_valid[0] || before_oldest);
    if (pin_valid) begin
      choose_old = old_slot;
      choose_new = new_slot;
    end else if (pair_new) begin
      choose_old = tag_slot[1];
      choose_new = tag_slot[0];
    end else begin
      choose_old = tag_slot[2];
      choose_new = tag_slot[1];
    end
  end

  // restoring division, the trial subtraction split over two cycles
  assign doubled        = {remainder, 1'b0};
  assign trial_low_next = {1'b0, doubled[LOW_W-1:0]} - {1'b0, divisor[LOW_W-1:0]};
  assign trial_high     = {1'b0, doubled[ENC_W:LOW_W]} - {2'b00, divisor[ENC_W-1:LOW_W]}
                        - HIGH_W'(trial_borrow);
  assign quotient_bit   = !trial_high[HIGH_W-1];

  assign decide_load = restart || decide != SETTLED || !rst_n;

  clock_gate u_decide_clock_gate (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gclk        (decide_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy_seen <= 1'b0;
    else
      busy_seen <= warp_busy;
  end

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      // Decide once after reset too: row_pos may already equal the reset
      // value of seen_row (row 0), and then no move would start a decision.
      decide        <= COMPARE;
      seen_row      <= '0;
      divide_step   <= '0;
      divide_high   <= 1'b0;
      before_new    <= 1'b0;
      before_mid    <= 1'b0;
      before_old    <= 1'b0;
      pending_ready <= 1'b0;
      pending_pinned <= 1'b0;
      pending_skip  <= 1'b0;
      pending_old   <= '0;
      pending_new   <= '0;
      remainder     <= '0;
      divisor       <= '0;
      trial_low     <= '0;
      trial_borrow  <= 1'b0;
      quotient      <= '0;
    end else begin
      if (restart) begin
        decide   <= COMPARE;
        seen_row <= row_pos;
      end else begin
        case (decide)
          COMPARE: begin
            before_new <= after_new[ENC_W-1];
            before_mid <= after_mid[ENC_W-1];
            before_old <= after_old[ENC_W-1];
            decide     <= SELECT;
          end

          SELECT: begin
            pending_ready <= choose_ready;
            pending_pinned <= pin_valid;
            pending_skip  <= choose_skip;
            pending_old   <= choose_old;
            pending_new   <= choose_new;
            remainder     <= grid - (pair_new ? tag[1] : tag[2]);
            divisor       <= pair_new ? span_new : span_old;
            divide_step   <= 3'd5;
            divide_high   <= 1'b0;
            decide        <= DIVIDE;
          end

          DIVIDE: begin
            divide_high <= !divide_high;
            if (!divide_high) begin
              trial_low    <= trial_low_next[LOW_W-1:0];
              trial_borrow <= trial_low_next[LOW_W];
            end else begin
              remainder   <= quotient_bit ? {trial_high[HIGH_W-3:0], trial_low} : doubled[ENC_W-1:0];
              quotient    <= {quotient[3:0], quotient_bit};
              divide_step <= divide_step - 3'd1;
              if (divide_step == 3'd0)
                decide <= SETTLED;
            end
          end

          default: ;
        endcase
      end
    end
  end

  // published result
  assign publish   = !restart && decide == DIVIDE && divide_high && divide_step == 3'd0;
  assign row_start = row_go && held_ready && !warp_busy;

  assign result_load = row_start || restart || publish || !rst_n;

  clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_ready <= 1'b0;
      pin_valid  <= 1'b0;
      old_slot   <= '0;
      new_slot   <= '0;
      fa         <= '0;
      row_ready  <= 1'b0;
      row_skip   <= 1'b0;
    end else begin
      if (row_start || (restart && row_moved))
        held_ready <= 1'b0;
      else if (publish)
        held_ready <= pending_ready;

      if (restart && row_moved)
        pin_valid <= 1'b0;
      else if (publish && pending_ready)
        pin_valid <= 1'b1;

      if (publish) begin
        old_slot <= pending_old;
        new_slot <= pending_new;
        if (!pending_pinned)
          fa <= {quotient, quotient_bit};
      end

      if (row_start || restart) begin
        row_ready <= 1'b0;
        row_skip  <= 1'b0;
      end else if (publish) begin
        row_ready <= pending_ready && !warp_busy;
        row_skip  <= pending_skip && !warp_busy;
      end
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  a_ready_or_skip: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(row_ready && row_skip)
  );

  a_quiet_while_streaming: assert property (
    @(posedge clk) disable iff (!rst_n)
    warp_busy |-> !row_ready && !row_skip
  );

  a_fraction_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    decide == SELECT && !restart && !pin_valid && table_ready
      |-> (pair_new ? after_mid < span_new : after_old < span_old)
  );

  a_pair_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_active && pin_valid |-> slot != old_slot && slot != new_slot
  );

  a_newest_kept: assert property (
    @(posedge clk) disable iff (!rst_n)
    write_active && tag_valid[0] |-> slot != tag_slot[0]
  );

endmodule
