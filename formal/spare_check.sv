// ==========================================================================
// spare_check.sv -- spare word of a mutated configuration receiver
// ==========================================================================

// The core clock (115.2 MHz) outruns host_clk (100 MHz) even with both 200
// ppm off (Odell-BIS Interface Specification, Section 2), so a rising edge
// of the core clock lies between any two of host_clk. The raw host reset,
// rst_n and the host words are left free but for the reset's least length
// and its tie to rst_n, which covers every legal sequence of Section 4 and
// Section 10 and more. Both FIFO halves take the raw reset
// through their own synchronizers, as in the top: a reset_sync on host_clk,
// and on the core clock a sync_bit that asserts and releases it on an edge.
// The first stage of every bit synchronizer may take the old or the new
// level of an input that has just changed.

module spare_check;

  (* anyseq *) wire        host_clk;
  (* anyseq *) wire        clk;
  (* anyseq *) wire        raw_rst_n;
  (* anyseq *) wire        rst_n;
  (* anyseq *) wire        cfg_valid;
  (* anyseq *) wire [15:0] cfg_data;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!raw_rst_n && !rst_n);

  // host_ctrl's running is cleared with the core domain, so the raw host
  // reset is low while rst_n is
  always @*
    if (!rst_n)
      assume (!raw_rst_n);

  // ========================================================================
  // Clock order
  // ========================================================================

  reg host_clk_last = 1'b0;
  reg clk_last      = 1'b0;
  reg core_since    = 1'b1;

  wire host_rise = host_clk && !host_clk_last;
  wire core_rise = clk && !clk_last;

  always @($global_clock) begin
    host_clk_last <= host_clk;
    clk_last      <= clk;
    if (host_rise)
      core_since <= 1'b0;
    else if (core_rise)
      core_since <= 1'b1;
  end

`ifndef HOST_FASTER
  always @*
    if (host_rise)
      assume (core_since || core_rise);
`endif

  // A host domain reset lasts at least 80 ns (Section 10), and a detected
  // clock stop longer, so the raw reset stays low over three core clock
  // edges, which the core half's synchronizer needs to see it.
  reg [1:0] low_edges = 2'd3;
  reg       raw_last  = 1'b0;

  always @($global_clock) begin
    raw_last <= raw_rst_n;
    if (raw_rst_n)
      low_edges <= 2'd0;
    else if (core_rise && low_edges != 2'd3)
      low_edges <= low_edges + 2'd1;
  end

  always @*
    if (!raw_last && raw_rst_n)
      assume (low_edges == 2'd3);

  // ========================================================================
  // Host reset synchronizers of both FIFO halves
  // ========================================================================

  wire host_rst_n;
  wire fifo_rst_n;

  reset_sync u_host_reset (
    .clk        (host_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (host_rst_n)
  );

  sync_bit u_fifo_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (raw_rst_n),
    .q     (fifo_rst_n)
  );

  // ========================================================================
  // Mutated copy
  // ========================================================================

  // The copy shows its spare_valid on an added port, spare_seen. Both
  // mutants (the spare register's clock gate enable, and bit 11 of the spare
  // word at the word mux) act only through the spare word, which the mux
  // takes only while spare_valid is 1.
  wire spare_seen;
  wire cfg_ready;

  cfg_rx_mutant u_mutant (
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .clk         (clk),
    .rst_n       (rst_n),
    .core_rst_n  (fifo_rst_n),
    .scan_en     (1'b0),
    .view_cfg_wr (),
    .cfg_addr    (),
    .cfg_wdata   (),
    .view_enable (),
    .seam_ctrl   (),
    .fill        (),
    .seam_margin (),
    .seam_window (),
    .spare_seen  (spare_seen)
  );

  always @*
    if (!init)
      assert (!spare_seen);

  // ========================================================================
  // Reach more words than the FIFO holds, back to back after a reset
  // ========================================================================

  reg [3:0] words = 4'd0;

  always @(posedge host_clk)
    if (!host_rst_n || !cfg_valid || !cfg_ready)
      words <= 4'd0;
    else if (words != 4'd15)
      words <= words + 4'd1;

  always @*
    cover (words == 4'd12);

endmodule
