// ==========================================================================
// reset_check.sv -- reset synchronizer assertion and release
// ==========================================================================

module reset_check;

  (* anyseq *)   wire clk;
  (* anyseq *)   wire rst_in_n;
  (* anyseq *)   wire scan_rst_n;
  (* anyconst *) wire scan_mode;

  wire rst_out_n;

  reset_sync u_dut (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (scan_rst_n),
    .rst_out_n  (rst_out_n)
  );

  reg init = 1'b1;
  reg clk_last;
  reg rst_in_n_last;

  always @($global_clock) begin
    init          <= 1'b0;
    clk_last      <= clk;
    rst_in_n_last <= rst_in_n;
  end

  always @*
    if (init)
      assume (!rst_in_n && !scan_rst_n);

  // An edge in the step that releases the reset captures nothing, as in the
  // flop model of the solver.
  wire clk_rise = clk && !clk_last;
  wire running  = rst_in_n && rst_in_n_last;

  // ========================================================================
  // Functional mode
  // ========================================================================

  reg  [1:0] release_edges = 2'd0;
  wire [1:0] release_edges_now = !running ? 2'd0 :
                                 (clk_rise && release_edges != 2'd3) ? release_edges + 2'd1 :
                                 release_edges;

  always @($global_clock)
    release_edges <= release_edges_now;

  always @*
    if (!scan_mode && !rst_in_n)
      assert (!rst_out_n);

  always @*
    if (!scan_mode)
      assert (rst_out_n == (release_edges_now >= 2'd2));

  // ========================================================================
  // Scan bypass
  // ========================================================================

  always @*
    if (scan_mode)
      assert (rst_out_n == scan_rst_n);

endmodule
