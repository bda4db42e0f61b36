// ==========================================================================
// warp.sv -- radial warp and bilinear interpolation
// ==========================================================================

module warp
  import bis_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // row start
  input  logic                 row_start,
  input  logic [15:0]          k0,
  input  logic [15:0]          k1,
  input  logic [15:0]          k2,
  input  logic [9:0]           centre,
  input  logic [OFFSET_W-1:0]  seam_offset,
  input  logic [2:0]           old_slot,
  input  logic [2:0]           new_slot,
  input  logic [5:0]           fa,
  output logic                 busy,
  output logic [2:0]           row_old_slot,
  output logic [2:0]           row_new_slot,

  // line store, indexed by memory
  output logic [1:0]           read_valid,
  output logic [1:0][7:0]      read_addr,
  input  logic [1:0]           read_grant,
  input  logic [1:0]           word_valid,
  input  logic [1:0][7:0]      word_addr,
  input  logic [1:0][59:0]     word_data,

  // warped pixels
  output logic [PIX_W-1:0]     vout_pix,
  output logic                 vout_valid,
  input  logic                 vout_ready,
  output logic                 vout_first
);

  localparam int POS_W        = 40;
  localparam int SLOPE_W      = 28;
  localparam int LOW_W        = 20;
  localparam int POS_HIGH_W   = POS_W - LOW_W;
  localparam int SLOPE_HIGH_W = SLOPE_W - LOW_W;
  localparam int BUFFER_SLOTS = 8;

  typedef enum logic [2:0] {
    IDLE,
    LINEAR,
    SQUARE,
    ADD_LOW,
    ADD_HIGH,
    RUN
  } phase_t;

  // ========================================================================
  // Row parameters
  // ========================================================================

  logic signed [15:0]          k0_q;
  logic signed [15:0]          k1_q;
  logic signed [15:0]          k2_q;
  logic signed [OFFSET_W-1:0]  seam_q;
  logic        [5:0]           fa_q;
  logic        [8:0]           out_count;
  logic                        out_fire;
  logic                        row_load;
  logic                        row_clk;

  // A gate ahead of registers with a reset also opens during the reset,
  // because a reset that starts low without a falling edge acts in
  // simulation only at clock edges.
  assign row_load = row_start || !rst_n;

  clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      k0_q         <= '0;
      k1_q         <= '0;
      k2_q         <= '0;
      seam_q       <= '0;
      fa_q         <= '0;
      row_old_slot <= '0;
      row_new_slot <= '0;
    end else if (row_start) begin
      k0_q         <= k0;
      k1_q         <= k1;
      k2_q         <= k2;
      seam_q       <= seam_offset;
      fa_q         <= fa;
      row_old_slot <= old_slot;
      row_new_slot <= new_slot;
    end
  end

  // busy until the 512th pixel leaves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      out_count <= '0;
    end else begin
      if (row_start)
        busy <= 1'b1;
      else if (out_fire && out_count == 9'(LINE_PIX - 1))
        busy <= 1'b0;

      if (out_fire)
        out_count <= out_count + 9'd1;
    end
  end

  // ========================================================================
  // Source position
  // ========================================================================

  // P(x) is stepped by forward differences: position += slope, slope += 2 K2.
  // Both are kept as a low half of 20 bits and a high half, and every sum is
  // split at that bit with its carry registered, so no adder spans more than
  // 20 bits. While running, the low halves step as each pixel leaves and the
  // high halves follow one stage later in the high stage below.

  // The start values P(0) = (K0 + 4 S) 2^20 - K1 C 2^8 + K2 C^2 and
  // D(0) = 2^24 + K1 2^8 + K2 - 2 K2 C take three shift-and-add products:
  // C^2, K2 C and K1 C over the ten bits of CENTRE, then K2 C^2 over the
  // twenty bits of C^2, two bits a cycle.

  phase_t                        phase;
  logic        [3:0]               step;
  logic        [9:0]               centre_bits;
  logic        [9:0]               centre_value;
  logic        [9:0]               centre_square_high;
  logic        [9:0]               centre_square_low;
  logic signed [15:0]              scaled_high;
  logic        [9:0]               scaled_low;
  logic signed [15:0]              linear_high;
  logic        [9:0]               linear_low;
  logic signed [15:0]              square_high;
  logic        [19:0]              square_low;
  logic signed [17:0]              k2_triple;
  logic        [8:0]               x_count;
  logic                            front_go;
  logic                            emit;

  logic        [LOW_W-1:0]         pos_low;
  logic        [POS_HIGH_W-1:0]    pos_high;
  logic                            pos_carry;
  logic        [LOW_W-1:0]         slope_low;
  logic        [SLOPE_HIGH_W-1:0]  slope_high;
  logic                            slope_carry;

  assign emit = front_go && phase == RUN;

  // products, one multiplier bit or digit a cycle
  logic        [10:0]              centre_sum;
  logic signed [16:0]              scaled_sum;
  logic signed [16:0]              linear_sum;
  logic signed [17:0]              square_sum;
  logic signed [17:0]              square_digit;

  assign centre_sum = {1'b0, centre_square_high} + (centre_bits[0] ? {1'b0, centre_value} : 11'd0);
  assign scaled_sum = 17'(scaled_high) + (centre_bits[0] ? 17'(k2_q) : 17'sd0);
  assign linear_sum = 17'(linear_high) + (centre_bits[0] ? 17'(k1_q) : 17'sd0);

  always_comb begin
    case (centre_square_low[1:0])
      2'd1:    square_digit = 18'(k2_q);
      2'd2:    square_digit = 18'(k2_q) <<< 1;
      2'd3:    square_digit = k2_triple;
      default: square_digit = '0;
    endcase
  end

  assign square_sum = 18'(square_high) + square_digit;

  // operands of the split sums
  logic signed [POS_W-1:0]         linear_shifted;
  logic signed [SLOPE_W-1:0]       scaled_doubled;
  logic signed [SLOPE_W-1:0]       slope_step;
  logic        [LOW_W-1:0]         pos_low_operand;
  logic        [POS_HIGH_W-1:0]    pos_high_operand;
  logic        [LOW_W-1:0]         slope_low_operand;
  logic        [SLOPE_HIGH_W-1:0]  slope_high_operand;
  logic                            low_borrow;
  logic        [LOW_W:0]           pos_low_sum;
  logic        [POS_HIGH_W-1:0]    pos_high_sum;
  logic        [LOW_W:0]           slope_low_sum;
  logic        [SLOPE_HIGH_W-1:0]  slope_high_sum;
  logic        [19:0]              pos_start;
  logic        [19:0]              slope_start;

  assign linear_shifted = POS_W'(signed'({linear_high, linear_low})) <<< 8;
  assign scaled_doubled = SLOPE_W'(signed'({scaled_high, scaled_low})) <<< 1;
  assign slope_step     = SLOPE_W'(k2_q) <<< 1;

  // Subtractions add the complement with a carry into the low half.
  always_comb begin
    low_borrow         = 1'b0;
    pos_low_operand    = slope_low;
    pos_high_operand   = POS_HIGH_W'(signed'(slope_high));
    slope_low_operand  = slope_step[LOW_W-1:0];
    slope_high_operand = slope_step[SLOPE_W-1:LOW_W];
    case (phase)
      SQUARE: begin
        low_borrow         = 1'b1;
        pos_low_operand    = ~linear_shifted[LOW_W-1:0];
        pos_high_operand   = ~linear_shifted[POS_W-1:LOW_W];
        slope_low_operand  = ~scaled_doubled[LOW_W-1:0];
        slope_high_operand = ~scaled_doubled[SLOPE_W-1:LOW_W];
      end
      ADD_LOW, ADD_HIGH: begin
        pos_low_operand    = square_low;
        pos_high_operand   = POS_HIGH_W'(square_high);
      end
      default: ;
    endcase
  end

  assign pos_low_sum    = {1'b0, pos_low} + {1'b0, pos_low_operand} + (LOW_W+1)'(low_borrow);
  assign pos_high_sum   = pos_high + pos_high_operand + POS_HIGH_W'(pos_carry);
  assign slope_low_sum  = {1'b0, slope_low} + {1'b0, slope_low_operand} + (LOW_W+1)'(low_borrow);
  assign slope_high_sum = slope_high + slope_high_operand + SLOPE_HIGH_W'(slope_carry);

  // (K0 + 4 S) for the high half of the position, and the bits 27:8 of
  // 2^24 + K1 2^8 + K2 for the slope
  assign pos_start   = 20'(k0_q) + (20'(seam_q) <<< 2);
  assign slope_start = 20'(1 << 16) + 20'(k1_q) + 20'(signed'(k2_q[15:8]));

  // sequence
  logic sequence_load;
  logic sequence_clk;

  assign sequence_load = (phase == IDLE && row_start) || (phase != IDLE && phase != RUN) || emit || !rst_n;

  clock_gate u_sequence_clock_gate (
    .clk         (clk),
    .enable      (sequence_load),
    .test_enable (scan_en),
    .gclk        (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= IDLE;
      step    <= '0;
      x_count <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (row_start) begin
            phase   <= LINEAR;
            step    <= '0;
            x_count <= '0;
          end
        end

        LINEAR: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            phase <= SQUARE;
            step  <= '0;
          end
        end

        SQUARE: begin
          step <= step + 4'd1;
          if (step == 4'd9)
            phase <= ADD_LOW;
        end

        ADD_LOW:  phase <= ADD_HIGH;
        ADD_HIGH: phase <= RUN;

        RUN: begin
          if (emit) begin
            x_count <= x_count + 9'd1;
            if (x_count == 9'(LINE_PIX - 1))
              phase <= IDLE;
          end
        end

        default: phase <= IDLE;
      endcase
    end
  end

  // Every product and sum below is loaded from the row start on before it is
  // read, so none of them sits on the datapath reset tree.
  logic start_load;
  logic start_clk;
  logic position_load;
  logic position_clk;

  assign start_load    = (phase == IDLE && row_start) || phase == LINEAR || phase == SQUARE;
  assign position_load = (phase == LINEAR && step == 4'd0) || (phase == SQUARE && step <= 4'd1)
                       || phase == ADD_LOW || phase == ADD_HIGH || emit;

  clock_gate u_start_clock_gate (
    .clk         (clk),
    .enable      (start_load),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  clock_gate u_position_clock_gate (
    .clk         (clk),
    .enable      (position_load),
    .test_enable (scan_en),
    .gclk        (position_clk)
  );

  // start products
  always_ff @(posedge start_clk) begin
    case (phase)
      IDLE: begin
        if (row_start) begin
          centre_bits        <= centre;
          centre_value       <= centre;
          centre_square_high <= '0;
          centre_square_low  <= '0;
          scaled_high        <= '0;
          scaled_low         <= '0;
          linear_high        <= '0;
          linear_low         <= '0;
          square_high        <= '0;
          square_low         <= '0;
        end
      end

      // C^2, K2 C and K1 C, lowest bit of CENTRE first
      LINEAR: begin
        if (step == 4'd0)
          k2_triple <= 18'(k2_q) + (18'(k2_q) <<< 1);

        centre_bits        <= centre_bits >> 1;
        centre_square_high <= centre_sum[10:1];
        centre_square_low  <= {centre_sum[0], centre_square_low[9:1]};
        scaled_high        <= scaled_sum[16:1];
        scaled_low         <= {scaled_sum[0], scaled_low[9:1]};
        linear_high        <= linear_sum[16:1];
        linear_low         <= {linear_sum[0], linear_low[9:1]};
      end

      // K2 C^2, two bits of C^2 a cycle
      SQUARE: begin
        {centre_square_high, centre_square_low} <= {2'b00, centre_square_high, centre_square_low[9:2]};
        square_high <= square_sum[17:2];
        square_low  <= {square_sum[1:0], square_low[19:2]};
      end

      default: ;
    endcase
  end

  // position and slope
  always_ff @(posedge position_clk) begin
    case (phase)
      LINEAR: begin
        if (step == 4'd0) begin
          pos_high   <= pos_start;
          pos_low    <= '0;
          slope_high <= slope_start[19:12];
          slope_low  <= {slope_start[11:0], k2_q[7:0]};
        end
      end

      // -K1 C 2^8 and -2 K2 C while K2 C^2 forms, low halves first
      SQUARE: begin
        if (step == 4'd0) begin
          pos_low     <= pos_low_sum[LOW_W-1:0];
          pos_carry   <= pos_low_sum[LOW_W];
          slope_low   <= slope_low_sum[LOW_W-1:0];
          slope_carry <= slope_low_sum[LOW_W];
        end else if (step == 4'd1) begin
          pos_high    <= pos_high_sum;
          slope_high  <= slope_high_sum;
        end
      end

      // + K2 C^2
      ADD_LOW: begin
        pos_low   <= pos_low_sum[LOW_W-1:0];
        pos_carry <= pos_low_sum[LOW_W];
      end

      ADD_HIGH: begin
        pos_high <= pos_high_sum;
      end

      // Pixel x leaves with its low half, and its high half is formed one
      // pixel later in the high stage from the carries registered here.
      // Pixel 0 keeps the start values there.
      RUN: begin
        if (emit) begin
          pos_low     <= pos_low_sum[LOW_W-1:0];
          pos_carry   <= pos_low_sum[LOW_W];
          slope_low   <= slope_low_sum[LOW_W-1:0];
          slope_carry <= slope_low_sum[LOW_W];
        end

        if (emit && x_count != 9'd0) begin
          pos_high   <= pos_high_sum;
          slope_high <= slope_high_sum;
        end
      end

      default: ;
    endcase
  end

  // ========================================================================
  // High stage
  // ========================================================================

  logic                            high_valid;
  logic                            high_first;
  logic        [LOW_W-1:0]         high_low;
  logic        [POS_W-1:0]         position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_first <= 1'b0;
    end else if (front_go) begin
      high_valid <= emit;
      high_first <= x_count == 9'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (front_go)
      high_low <= pos_low;
  end

  assign position = {pos_high, high_low};

  // ========================================================================
  // Sample index
  // ========================================================================

  logic                        below;
  logic                        above;
  logic                        clamp_valid;
  logic        [8:0]           clamp_index;
  logic                        clamp_inside;
  logic        [5:0]           clamp_fx;
  logic                        clamp_first;

  // clamp s = floor(P / 2^24) to 0..511
  assign below = position[POS_W-1];
  assign above = !below && ((|position[POS_W-2:33]) || (&position[32:24]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_valid  <= 1'b0;
      clamp_index  <= '0;
      clamp_inside <= 1'b0;
      clamp_fx     <= '0;
      clamp_first  <= 1'b0;
    end else if (front_go) begin
      clamp_valid  <= high_valid;
      clamp_index  <= below ? 9'd0 : above ? 9'(LINE_PIX - 1) : position[32:24];
      clamp_inside <= !below && !above;
      clamp_fx     <= position[23:18];
      clamp_first  <= high_first;
    end
  end

  // ========================================================================
  // Word and lane
  // ========================================================================

  // Lines are packed six pixels a word, three lines a memory back to back,
  // so pixel a of slot k sits at q = 512 k + a, in word q / 6 and lane
  // q mod 6. With a = 6 A + alpha, q = 6 (85 k + A) + 2 k + alpha.

  logic                        split_valid;
  logic        [6:0]           split_sixth;
  logic        [1:0]           split_half_low;
  logic                        split_odd;
  logic                        split_inside;
  logic        [5:0]           split_fx;
  logic                        split_first;

  // A = floor(floor(a / 2) * 171 / 512) for every a below 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid    <= 1'b0;
      split_sixth    <= '0;
      split_half_low <= '0;
      split_odd      <= 1'b0;
      split_inside   <= 1'b0;
      split_fx       <= '0;
      split_first    <= 1'b0;
    end else if (front_go) begin
      split_valid    <= clamp_valid;
      split_sixth    <= 7'((16'(clamp_index[8:1]) * 16'd171) >> 9);
      split_half_low <= clamp_index[2:1];
      split_odd      <= clamp_index[0];
      split_inside   <= clamp_inside;
      split_fx       <= clamp_fx;
      split_first    <= clamp_first;
    end
  end

  logic        [2:0]           alpha;
  logic        [1:0]           line_k      [2];
  logic        [7:0]           slot_word   [2];
  logic        [3:0]           lane_sum    [2];
  logic        [1:0]           lane_carry;
  logic        [1:0][2:0]      lane_next;
  logic        [1:0][7:0]      word_next;
  logic                        place_valid;
  logic        [1:0][7:0]      place_word;
  logic        [1:0][2:0]      place_lane;
  logic        [1:0]           place_cross;
  logic                        place_inside;
  logic        [5:0]           place_fx;
  logic                        place_first;

  // alpha = 2 ((a/2 - 3 A) mod 4) + a[0], where -3 = 1 mod 4
  assign alpha     = {2'(split_half_low + split_sixth[1:0]), split_odd};
  assign line_k[0] = row_old_slot[2:1];
  assign line_k[1] = row_new_slot[2:1];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      case (line_k[i])
        2'd1:    slot_word[i] = 8'd85;
        2'd2:    slot_word[i] = 8'd170;
        default: slot_word[i] = 8'd0;
      endcase
      lane_sum[i]   = 4'(alpha) + 4'({line_k[i], 1'b0});
      lane_carry[i] = lane_sum[i] >= 4'd6;
      lane_next[i]  = lane_carry[i] ? 3'(lane_sum[i] - 4'd6) : lane_sum[i][2:0];
      word_next[i]  = slot_word[i] + 8'(split_sixth) + 8'(lane_carry[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid  <= 1'b0;
      place_word   <= '0;
      place_lane   <= '0;
      place_cross  <= '0;
      place_inside <= 1'b0;
      place_fx     <= '0;
      place_first  <= 1'b0;
    end else if (front_go) begin
      place_valid  <= split_valid;
      place_word   <= word_next;
      place_lane   <= lane_next;
      for (int i = 0; i < 2; i++)
        place_cross[i] <= split_inside && lane_next[i] == 3'd5;
      place_inside <= split_inside;
      place_fx     <= split_fx;
      place_first  <= split_first;
    end
  end

  // ========================================================================
  // Word windows
  // ========================================================================

  // Each line keeps the word at base (near) and base + 1 (far). The window
  // follows the word of sample a, so far is fetched as soon as the samples
  // enter a word. Returned words are matched by address, because the window
  // may move while a read is in flight.

  logic                        swap;
  logic        [1:0]           line_read;
  logic        [1:0][7:0]      line_addr;
  logic        [1:0]           line_grant;
  logic        [1:0]           line_word_valid;
  logic        [1:0][7:0]      line_word_addr;
  logic        [1:0][59:0]     line_word_data;

  logic        [1:0][7:0]      window_base;
  logic        [1:0]           window_live;
  logic        [1:0]           near_valid;
  logic        [1:0]           far_valid;
  logic        [1:0]           near_fetch;
  logic        [1:0]           far_fetch;
  logic        [1:0][59:0]     near_data;
  logic        [1:0][59:0]     far_data;

  logic        [1:0][7:0]      window_base_d;
  logic        [1:0]           window_live_d;
  logic        [1:0]           near_valid_d;
  logic        [1:0]           far_valid_d;
  logic        [1:0]           near_fetch_d;
  logic        [1:0]           far_fetch_d;
  logic        [1:0][59:0]     near_data_d;
  logic        [1:0][59:0]     far_data_d;
  logic        [1:0]           window_move;
  logic        [1:0]           near_change;
  logic        [1:0]           far_change;

  logic                        fetch_valid;
  logic        [1:0][2:0]      fetch_lane;
  logic        [1:0]           fetch_cross;
  logic                        fetch_inside;
  logic        [5:0]           fetch_fx;
  logic                        fetch_first;
  logic                        enter;

  // older line in the memory of its slot parity
  assign swap = row_old_slot[0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      read_valid[m]      = line_read[m ^ int'(swap)];
      read_addr[m]       = line_addr[m ^ int'(swap)];
      line_grant[m]      = read_grant[m ^ int'(swap)];
      line_word_valid[m] = word_valid[m ^ int'(swap)];
      line_word_addr[m]  = word_addr[m ^ int'(swap)];
      line_word_data[m]  = word_data[m ^ int'(swap)];
    end
  end

  assign enter = front_go && place_valid;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic       near_fill;
      logic       far_fill;
      logic       issued;
      logic [7:0] far_addr;

      far_addr  = window_base[i] + 8'd1;
      near_fill = line_word_valid[i] && line_word_addr[i] == window_base[i];
      far_fill  = line_word_valid[i] && line_word_addr[i] == far_addr;

      // read request
      line_read[i] = near_fetch[i] || far_fetch[i];
      line_addr[i] = near_fetch[i] ? window_base[i] : far_addr;
      issued       = line_read[i] && line_grant[i];

      // returns and issues
      window_base_d[i] = window_base[i];
      window_live_d[i] = window_live[i];
      near_valid_d[i]  = near_valid[i] || near_fill;
      far_valid_d[i]   = far_valid[i] || far_fill;
      near_data_d[i]   = near_fill ? line_word_data[i] : near_data[i];
      far_data_d[i]    = far_fill ? line_word_data[i] : far_data[i];
      near_fetch_d[i]  = near_fetch[i] && !issued;
      far_fetch_d[i]   = far_fetch[i] && !(issued && !near_fetch[i]);
      near_change[i]   = near_fill;
      far_change[i]    = far_fill;

      // follow the next sample
      window_move[i] = enter && !(window_live[i] && place_word[i] == window_base[i]);

      if (window_move[i]) begin
        if (window_live[i] && place_word[i] == far_addr) begin
          window_base_d[i] = far_addr;
          near_valid_d[i]  = far_valid_d[i];
          near_data_d[i]   = far_data_d[i];
          near_fetch_d[i]  = far_fetch_d[i];
          near_change[i]   = 1'b1;
        end else begin
          window_base_d[i] = place_word[i];
          near_valid_d[i]  = 1'b0;
          near_fetch_d[i]  = 1'b1;
        end
        window_live_d[i] = 1'b1;
        far_valid_d[i]   = 1'b0;
        far_fetch_d[i]   = 1'b1;
      end

      if (row_start) begin
        window_live_d[i] = 1'b0;
        near_fetch_d[i]  = 1'b0;
        far_fetch_d[i]   = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_live <= '0;
      near_valid  <= '0;
      far_valid   <= '0;
      near_fetch  <= '0;
      far_fetch   <= '0;
    end else begin
      window_live <= window_live_d;
      near_valid  <= near_valid_d;
      far_valid   <= far_valid_d;
      near_fetch  <= near_fetch_d;
      far_fetch   <= far_fetch_d;
    end
  end

  // These registers load at every edge, but their next values differ only
  // where the window moves or a word returns, and the gates pass just those
  // edges.
  logic window_load;
  logic window_clk;
  logic near_load;
  logic near_clk;
  logic far_load;
  logic far_clk;

  assign window_load = |window_move || !rst_n;
  assign near_load   = |near_change;
  assign far_load    = |far_change;

  clock_gate u_window_clock_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  clock_gate u_near_clock_gate (
    .clk         (clk),
    .enable      (near_load),
    .test_enable (scan_en),
    .gclk        (near_clk)
  );

  clock_gate u_far_clock_gate (
    .clk         (clk),
    .enable      (far_load),
    .test_enable (scan_en),
    .gclk        (far_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      window_base <= '0;
    else
      window_base <= window_base_d;
  end

  always_ff @(posedge near_clk) begin
    near_data <= near_data_d;
  end

  always_ff @(posedge far_clk) begin
    far_data <= far_data_d;
  end

  // ========================================================================
  // Sample fetch
  // ========================================================================

  function automatic logic [PIX_W-1:0] lane_pixel(input logic [59:0] word, input logic [2:0] lane);
    case (lane)
      3'd1:    return word[19:10];
      3'd2:    return word[29:20];
      3'd3:    return word[39:30];
      3'd4:    return word[49:40];
      3'd5:    return word[59:50];
      default: return word[9:0];
    endcase
  endfunction

  logic        [1:0]           line_ready;
  logic                        credit_ok;
  logic                        fetch_take;
  logic        [1:0][9:0]      sample_a;
  logic        [1:0][9:0]      sample_b;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      line_ready[i] = near_valid[i] && (!fetch_cross[i] || far_valid[i]);
      sample_a[i]   = lane_pixel(near_data[i], fetch_lane[i]);
      if (!fetch_inside)
        sample_b[i] = sample_a[i];
      else if (fetch_cross[i])
        sample_b[i] = far_data[i][9:0];
      else
        sample_b[i] = lane_pixel(near_data[i], fetch_lane[i] + 3'd1);
    end
  end

  assign fetch_take = fetch_valid && (&line_ready) && credit_ok;
  assign front_go   = !fetch_valid || fetch_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_lane   <= '0;
      fetch_cross  <= '0;
      fetch_inside <= 1'b0;
      fetch_fx     <= '0;
      fetch_first  <= 1'b0;
    end else if (front_go) begin
      fetch_valid  <= place_valid;
      fetch_lane   <= place_lane;
      fetch_cross  <= place_cross;
      fetch_inside <= place_inside;
      fetch_fx     <= place_fx;
      fetch_first  <= place_first;
    end
  end

  // ========================================================================
  // Interpolation
  // ========================================================================

  // top = 64 L0[a] + fx (L0[b] - L0[a]), likewise bot, and
  // pix = (64 top + fa (bot - top) + 2048) / 4096, all exact.

  logic                        pick_valid;
  logic                        pick_first;
  logic        [5:0]           pick_fx;
  logic        [1:0][9:0]      pick_a;
  logic        [1:0][9:0]      pick_b;
  logic                        pick_load;
  logic                        pick_clk;

  assign pick_load = fetch_take || !rst_n;

  clock_gate u_pick_clock_gate (
    .clk         (clk),
    .enable      (pick_load),
    .test_enable (scan_en),
    .gclk        (pick_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= fetch_take;
  end

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_first <= 1'b0;
      pick_fx    <= '0;
      pick_a     <= '0;
      pick_b     <= '0;
    end else if (fetch_take) begin
      pick_first <= fetch_first;
      pick_fx    <= fetch_fx;
      pick_a     <= sample_a;
      pick_b     <= sample_b;
    end
  end

  // sample differences
  logic                        diff_valid;
  logic                        diff_first;
  logic        [5:0]           diff_fx;
  logic        [1:0][9:0]      diff_a;
  logic signed [10:0]          diff_value  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_first <= 1'b0;
      diff_fx    <= '0;
      diff_a     <= '0;
      for (int i = 0; i < 2; i++)
        diff_value[i] <= '0;
    end else begin
      diff_valid <= pick_valid;
      diff_first <= pick_first;
      diff_fx    <= pick_fx;
      diff_a     <= pick_a;
      for (int i = 0; i < 2; i++)
        diff_value[i] <= $signed({1'b0, pick_b[i]}) - $signed({1'b0, pick_a[i]});
    end
  end

  // radial blend of each line
  logic signed [17:0]          radial_sum  [2];
  logic                        radial_valid;
  logic                        radial_first;
  logic        [15:0]          radial_top;
  logic        [15:0]          radial_bot;

  always_comb begin
    for (int i = 0; i < 2; i++)
      radial_sum[i] = $signed({2'b00, diff_a[i], 6'b000000})
                    + $signed({1'b0, diff_fx}) * diff_value[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radial_valid <= 1'b0;
      radial_first <= 1'b0;
      radial_top   <= '0;
      radial_bot   <= '0;
    end else begin
      radial_valid <= diff_valid;
      radial_first <= diff_first;
      radial_top   <= radial_sum[0][15:0];
      radial_bot   <= radial_sum[1][15:0];
    end
  end

  // line difference
  logic                        angular_valid;
  logic                        angular_first;
  logic        [15:0]          angular_top;
  logic signed [16:0]          angular_delta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angular_valid <= 1'b0;
      angular_first <= 1'b0;
      angular_top   <= '0;
      angular_delta <= '0;
    end else begin
      angular_valid <= radial_valid;
      angular_first <= radial_first;
      angular_top   <= radial_top;
      angular_delta <= $signed({1'b0, radial_bot}) - $signed({1'b0, radial_top});
    end
  end

  // angular weight
  logic                        product_valid;
  logic                        product_first;
  logic        [15:0]          product_top;
  logic signed [23:0]          product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= angular_valid;
      product_first <= angular_first;
    end
  end

  always_ff @(posedge clk) begin
    product_top <= angular_top;
    product     <= $signed({1'b0, fa_q}) * angular_delta;
  end

  // angular blend and rounding
  logic        [PIX_W-1:0]     warped;

  assign warped = PIX_W'(($signed({2'b00, product_top, 6'b000000}) + product + 24'sd2048) >>> 12);

  // ========================================================================
  // Output buffer
  // ========================================================================

  // Samples are taken only while the buffer can absorb every pixel already
  // in the interpolation stages, so the datapath never stalls on vout_ready.

  logic        [PIX_W:0]       buffer_store [BUFFER_SLOTS];
  logic        [2:0]           buffer_write;
  logic        [2:0]           buffer_read;
  logic        [3:0]           buffer_count;
  logic        [2:0]           in_flight;
  logic                        buffer_pop;
  logic                        out_load;
  logic                        buffer_clk;

  assign in_flight  = 3'(pick_valid) + 3'(diff_valid) + 3'(radial_valid) + 3'(angular_valid)
                    + 3'(product_valid);
  assign credit_ok  = 4'(in_flight) + buffer_count < 4'(BUFFER_SLOTS);
  assign out_load   = !vout_valid || vout_ready;
  assign buffer_pop = out_load && buffer_count != 4'd0;
  assign out_fire   = vout_valid && vout_ready;

  clock_gate u_buffer_clock_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (product_valid)
      buffer_store[buffer_write] <= {product_first, warped};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (product_valid)
        buffer_write <= buffer_write + 3'd1;
      if (buffer_pop)
        buffer_read <= buffer_read + 3'd1;
      buffer_count <= buffer_count + 4'(product_valid) - 4'(buffer_pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_valid <= 1'b0;
      vout_first <= 1'b0;
      vout_pix   <= '0;
    end else if (out_load) begin
      vout_valid <= buffer_pop;
      if (buffer_pop) begin
        vout_first <= buffer_store[buffer_read][PIX_W];
        vout_pix   <= buffer_store[buffer_read][PIX_W-1:0];
      end
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  a_start_when_idle: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_start |-> !busy
  );

  a_pixel_in_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    vout_valid |-> busy
  );

  a_first_at_zero: assert property (
    @(posedge clk) disable iff (!rst_n)
    vout_valid |-> vout_first == (out_count == 9'd0)
  );

  a_buffer_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    4'(in_flight) + buffer_count <= 4'(BUFFER_SLOTS)
  );

endmodule
