// ==========================================================================
// seam_loop.sv -- seam offset integrators of views 1 to 3
// ==========================================================================

module seam_loop
  import bis_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           row_go,
  input  logic [VIEWS-1:0]               present,
  input  logic [2:0]                     seam_ctrl,
  input  logic [15:0]                    seam_margin,
  input  logic [8:0]                     seam_window,
  input  logic [SEAMS-1:0]               seam_done,
  input  logic [SEAMS-1:0][4:0]          residual,
  output logic [15:0]                    margin_row,
  output logic [SEAMS-1:0][OFFSET_W-1:0] offset,
  output logic                           offsets_ready
);

  logic                                  loop_on;
  logic [1:0]                            gain;
  logic [8:0]                            window;
  logic [VIEWS-1:0]                      seen_now;
  logic [VIEWS-1:0]                      seen_last;
  logic [VIEWS-1:0]                      seen_before;
  logic                                  update;
  logic [SEAMS-1:0]                      hold;
  logic signed [4:0]                     residual_signed [SEAMS];
  logic signed [OFFSET_W-1:0]            offset_signed [SEAMS];
  logic signed [OFFSET_W:0]              step [SEAMS];
  logic signed [OFFSET_W:0]              sum [SEAMS];
  logic signed [OFFSET_W:0]              limit;
  logic [SEAMS-1:0][OFFSET_W-1:0]        clamped;

  // clock gates
  logic                                  row_load;
  logic                                  offset_load;
  logic                                  clk_row;
  logic                                  clk_offset;

  // ========================================================================
  // Row settings and present history
  // ========================================================================

  // The gates stay open while rst_n is low, so that the registers are
  // cleared on the clock edges of the reset as before, also where rst_n
  // shows no falling edge.
  assign row_load = row_go || !rst_n;

  clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (clk_row)
  );

  // Before the first row after reset there is no earlier row that could
  // have missed a view, so the history starts with every view present.
  always_ff @(posedge clk_row or negedge rst_n) begin
    if (!rst_n) begin
      seen_now    <= '1;
      seen_last   <= '1;
      seen_before <= '1;
    end else if (row_go) begin
      seen_now    <= present;
      seen_last   <= seen_now;
      seen_before <= seen_last;
    end
  end

  always_ff @(posedge clk_row) begin
    if (row_go) begin
      loop_on    <= seam_ctrl[0];
      gain       <= seam_ctrl[2:1];
      window     <= seam_window;
      margin_row <= seam_margin;
    end
  end

  // ========================================================================
  // Offset update
  // ========================================================================

  assign update = !offsets_ready && &seam_done;

  assign limit = {2'b00, window};

  always_comb begin
    for (int s = 0; s < SEAMS; s++) begin
      hold[s]            = !loop_on || !(&{seen_now[s+:2], seen_last[s+:2], seen_before[s+:2]});
      residual_signed[s] = residual[s];
      offset_signed[s]   = offset[s];
      step[s]            = (OFFSET_W + 1)'(residual_signed[s]) <<< gain;
      sum[s]             = offset_signed[s] + step[s];
      clamped[s]         = sum[s][OFFSET_W-1:0];
      if (sum[s] > limit) begin
        clamped[s] = OFFSET_W'(window);
      end else if (sum[s] < -limit) begin
        clamped[s] = -OFFSET_W'(window);
      end
    end
  end

  assign offset_load = row_go || update || !rst_n;

  clock_gate u_offset_clock_gate (
    .clk         (clk),
    .enable      (offset_load),
    .test_enable (scan_en),
    .gclk        (clk_offset)
  );

  always_ff @(posedge clk_offset or negedge rst_n) begin
    if (!rst_n) begin
      offset        <= '0;
      offsets_ready <= 1'b1;
    end else if (row_go) begin
      offsets_ready <= 1'b0;
    end else if (update) begin
      offsets_ready <= 1'b1;
      for (int s = 0; s < SEAMS; s++) begin
        if (!hold[s]) begin
          offset[s] <= clamped[s];
        end
      end
    end
  end

  a_update_once_per_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    update |-> !row_go
  );

endmodule
