// ==========================================================================
// fifo_check.sv -- two-clock FIFO order and reset properties
// ==========================================================================

module fifo_check;

  localparam W = 4;

  (* anyseq *) wire wr_clk;
  (* anyseq *) wire rd_clk;
  (* anyseq *) wire raw_rst_n;
  (* anyseq *) wire wr_valid;
  (* anyseq *) wire rd_ready;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!raw_rst_n);

  // ========================================================================
  // Resets of both halves from one source
  // ========================================================================

  wire wr_rst_n;
  wire rd_rst_n;

`ifdef WRITE_HALF_RESET_ONLY
  wire rd_raw_rst_n = init ? raw_rst_n : 1'b1;
`else
  wire rd_raw_rst_n = raw_rst_n;
`endif

  reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_clk),
    .rst_in_n   (rd_raw_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (rd_rst_n)
  );

  // ========================================================================
  // FIFO under proof
  // ========================================================================

  wire         wr_ready;
  reg  [W-1:0] wr_data;
  wire         rd_valid;
  wire [W-1:0] rd_data;

  async_fifo u_dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  // ========================================================================
  // Writer and scoreboard
  // ========================================================================

  always @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n)
      wr_data <= {W{1'b0}};
    else if (wr_valid && wr_ready)
      wr_data <= wr_data + 1'b1;

  reg [W-1:0] expected;
  reg         mismatch = 1'b0;

  always @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n)
      expected <= {W{1'b0}};
    else if (rd_valid && rd_ready)
      expected <= expected + 1'b1;

  always @(posedge rd_clk)
    if (rd_rst_n && rd_valid && rd_ready && rd_data != expected)
      mismatch <= 1'b1;

  always @*
    if (!init)
      assert (!mismatch);

  // ========================================================================
  // Reach a restart after a reset in mid-transfer
  // ========================================================================

  reg words_read        = 1'b0;
  reg reset_in_transfer = 1'b0;

  always @($global_clock) begin
    if (expected != {W{1'b0}})
      words_read <= 1'b1;
    if (!init && !raw_rst_n && words_read)
      reset_in_transfer <= 1'b1;
  end

  always @*
    cover (reset_in_transfer && rd_rst_n && expected == 4'd3);

endmodule
