// ==========================================================================
// seam_search.sv -- sum-of-absolute-differences search of one seam
// ==========================================================================

module seam_search
  import bis_pkg::*;
#(
  parameter int SHIFTS = SEAM_SHIFTS
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             row_go,
  input  logic             step_valid,
  input  logic [9:0]       step_x,
  input  logic [PIX_W-1:0] left_pix,
  input  logic [PIX_W-1:0] right_pix,
  input  logic [15:0]      margin,
  output logic             done,
  output logic [4:0]       residual
);

  // bits that hold every value below the limit
  function automatic int bits_below(int limit);
    int count;
    count = 0;
    while ((1 << count) < limit) begin
      count++;
    end
    return count;
  endfunction

  localparam int HALF    = SHIFTS / 2;
  localparam int TERMS   = OVERLAP - SHIFTS + 1;
  localparam int SAD_W   = bits_below(TERMS * ((1 << PIX_W) - 1) + 1);
  localparam int LANE_W  = bits_below(SHIFTS);
  localparam int FIRST_X = VIEW_STEP + HALF;
  localparam int LAST_X  = VIEW_STEP + OVERLAP - HALF;

  logic                          row_go_q;
  logic [OVERLAP-1:0][PIX_W-1:0] right_line;
  logic                          right_pass;
  logic                          left_pass;
  logic [SHIFTS-1:0][PIX_W-1:0]  diff;
  logic                          diff_valid;
  logic                          diff_last;
  logic [SHIFTS-1:0][SAD_W-1:0]  sad;
  logic                          scan_active;
  logic [LANE_W-1:0]             scan_lane;
  logic                          scan_end;
  logic [SAD_W-1:0]              best_sad;
  logic [SAD_W-1:0]              zero_sad;
  logic [LANE_W-1:0]             best_lane;
  logic                          best_tie;
  logic                          beats_margin;

  // clock gates
  logic                          line_shift;
  logic                          sum_load;
  logic                          clk_line;
  logic                          clk_sum;
  logic                          clk_best;

  // ========================================================================
  // Right view's overlap
  // ========================================================================

  // The right view's pixels x = 0 to 63 fill the line from the top. During
  // the left view's pass it moves down one pixel per step, so entry k holds
  // Rp[j + k - HALF] when the left pixel j arrives.
  assign right_pass = step_valid && step_x < 10'(OVERLAP);
  assign left_pass  = step_valid && step_x >= 10'(FIRST_X) && step_x <= 10'(LAST_X);
  assign line_shift = right_pass || left_pass;

  clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (line_shift),
    .test_enable (scan_en),
    .gclk        (clk_line)
  );

  always_ff @(posedge clk_line) begin
    if (right_pass || left_pass) begin
      right_line <= {right_pix, right_line[OVERLAP-1:1]};
    end
  end

  // ========================================================================
  // Difference lanes
  // ========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_last  <= 1'b0;
    end else begin
      diff_valid <= left_pass;
      diff_last  <= left_pass && step_x == 10'(LAST_X);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SHIFTS; k++) begin
      if (left_pix > right_line[k]) begin
        diff[k] <= left_pix - right_line[k];
      end else begin
        diff[k] <= right_line[k] - left_pix;
      end
    end
  end

  // ========================================================================
  // Sums and scan for the least
  // ========================================================================

  // The sums clear one cycle after the release, from a copy of row_go taken
  // next to the lanes, so that the broadcast drives one flop here instead of
  // every sum bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_go_q <= 1'b0;
    end else begin
      row_go_q <= row_go;
    end
  end

  assign sum_load = row_go_q || diff_valid || scan_active;

  clock_gate u_sum_clock_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gclk        (clk_sum)
  );

  // After the last term the sums shift down one lane per cycle past a
  // single comparator.
  always_ff @(posedge clk_sum) begin
    if (row_go_q) begin
      sad <= '0;
    end else if (diff_valid) begin
      for (int k = 0; k < SHIFTS; k++) begin
        sad[k] <= sad[k] + SAD_W'(diff[k]);
      end
    end else if (scan_active) begin
      sad <= {SAD_W'(0), sad[SHIFTS-1:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_lane   <= '0;
      scan_end    <= 1'b0;
    end else begin
      scan_end <= 1'b0;
      if (diff_valid && diff_last) begin
        scan_active <= 1'b1;
        scan_lane   <= '0;
      end else if (scan_active) begin
        scan_lane <= scan_lane + LANE_W'(1);
        if (scan_lane == LANE_W'(SHIFTS - 1)) begin
          scan_active <= 1'b0;
          scan_end    <= 1'b1;
        end
      end
    end
  end

  clock_gate u_best_clock_gate (
    .clk         (clk),
    .enable      (scan_active),
    .test_enable (scan_en),
    .gclk        (clk_best)
  );

  always_ff @(posedge clk_best) begin
    if (scan_active) begin
      if (scan_lane == '0) begin
        best_sad  <= sad[0];
        best_lane <= '0;
        best_tie  <= 1'b0;
      end else if (sad[0] < best_sad) begin
        best_sad  <= sad[0];
        best_lane <= scan_lane;
        best_tie  <= 1'b0;
      end else if (sad[0] == best_sad) begin
        best_tie <= 1'b1;
      end
      if (scan_lane == LANE_W'(HALF)) begin
        zero_sad <= sad[0];
      end
    end
  end

  // ========================================================================
  // Residual
  // ========================================================================

  assign beats_margin = 17'(zero_sad - best_sad) > 17'(margin);

  // done drops with the release itself, in the cycle that the seam loop
  // clears offsets_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      residual <= '0;
    end else if (row_go) begin
      done <= 1'b0;
    end else if (scan_end) begin
      done <= 1'b1;
      if (!best_tie && beats_margin) begin
        residual <= 5'(best_lane) - 5'(HALF);
      end else begin
        residual <= '0;
      end
    end
  end

  a_shifts_even: assert property (
    @(posedge clk) SHIFTS % 2 == 0 && SHIFTS >= 4 && SHIFTS <= 16
  );

endmodule
