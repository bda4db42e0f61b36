// ==========================================================================
// ptr_check.sv -- Gray pointer crossings seen from the other side
// ==========================================================================

module ptr_check;

  localparam AW = 2;

  (* anyseq *) wire wr_clk;
  (* anyseq *) wire rd_clk;
  (* anyseq *) wire raw_rst_n;
  (* anyseq *) wire wr_want;
  (* anyseq *) wire rd_want;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!raw_rst_n);

  wire wr_rst_n;
  wire rd_rst_n;

  reset_sync u_wr_reset (
    .clk        (wr_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (rd_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (rd_rst_n)
  );

  // ========================================================================
  // Pointers under proof, synchronized copies brought out
  // ========================================================================

  wire          wr_full;
  wire          rd_empty;
  wire [AW-1:0] wr_addr;
  wire [AW-1:0] rd_addr;
  wire [AW:0]   wr_bin;
  wire [AW:0]   rd_bin;
  wire [AW:0]   wr_gray_at_rd;
  wire [AW:0]   rd_gray_at_wr;

  async_fifo_ptr u_dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_push       (wr_want && !wr_full),
    .wr_full       (wr_full),
    .wr_addr       (wr_addr),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_pop        (rd_want && !rd_empty),
    .rd_empty      (rd_empty),
    .rd_addr       (rd_addr),
    .wr_bin        (wr_bin),
    .rd_bin        (rd_bin),
    .wr_gray_at_rd (wr_gray_at_rd),
    .rd_gray_at_wr (rd_gray_at_wr)
  );

  function [AW:0] decode(input [AW:0] gray);
    integer i;
    begin
      decode[AW] = gray[AW];
      for (i = AW - 1; i >= 0; i = i - 1)
        decode[i] = decode[i+1] ^ gray[i];
    end
  endfunction

  // ========================================================================
  // Each copy holds a value its source held, never moving back
  // ========================================================================

  wire [AW:0] wr_seen = decode(wr_gray_at_rd);
  wire [AW:0] rd_seen = decode(rd_gray_at_wr);
  wire [AW:0] wr_lag  = wr_bin - wr_seen;
  wire [AW:0] rd_lag  = rd_bin - rd_seen;
  reg  [AW:0] wr_seen_last;
  reg  [AW:0] rd_seen_last;
  reg         wr_running = 1'b0;
  reg         rd_running = 1'b0;

  always @($global_clock) begin
    wr_seen_last <= wr_seen;
    rd_seen_last <= rd_seen;
    wr_running   <= wr_rst_n;
    rd_running   <= rd_rst_n;
  end

  wire [AW:0] wr_seen_step = wr_seen - wr_seen_last;
  wire [AW:0] rd_seen_step = rd_seen - rd_seen_last;

  always @*
    if (!init) begin
      assert (wr_lag <= 2**AW);
      assert (rd_lag <= 2**AW);
    end

  always @*
    if (!init && rd_rst_n && rd_running)
      assert (wr_seen_step <= 2**AW);

  always @*
    if (!init && wr_rst_n && wr_running)
      assert (rd_seen_step <= 2**AW);

endmodule
