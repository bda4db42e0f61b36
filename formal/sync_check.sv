// ==========================================================================
// sync_check.sv -- bit synchronizer properties under a free clock
// ==========================================================================

module sync_check;

  (* anyseq *) wire clk;
  (* anyseq *) wire rst_n;
  (* anyseq *) wire d;

  wire q;

  sync_bit u_dut (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  // ========================================================================
  // Start and history
  // ========================================================================

  reg init = 1'b1;
  reg warm = 1'b0;
  reg clk_last;
  reg rst_n_last;
  reg d_last;
  reg d_before_last;
  reg q_last;

  always @($global_clock) begin
    init          <= 1'b0;
    warm          <= !init;
    clk_last      <= clk;
    rst_n_last    <= rst_n;
    d_last        <= d;
    d_before_last <= d_last;
    q_last        <= q;
  end

  always @*
    if (init)
      assume (!rst_n);

  // An edge in the step that releases the reset captures nothing, as in the
  // flop model of the solver.
  wire clk_rise = clk && !clk_last;
  wire running  = rst_n && rst_n_last;

  // ========================================================================
  // Level held for three edges is seen
  // ========================================================================

  reg  [1:0] held_edges = 2'd0;
  wire [1:0] held_edges_now = (!running || d != d_last) ? 2'd0 :
                              (clk_rise && held_edges != 2'd3) ? held_edges + 2'd1 :
                              held_edges;

  always @($global_clock)
    held_edges <= held_edges_now;

  always @*
    if (!init && rst_n && held_edges_now == 2'd3)
      assert (q == d);

  // ========================================================================
  // No spurious change
  // ========================================================================

  // q may only show a value that the first stage could capture at the
  // previous edge, which leaves it a whole cycle to resolve. The history is
  // complete from the third step on.
  reg  [1:0] capturable = 2'b00;
  reg        armed      = 1'b0;

  always @($global_clock) begin
    if (clk_rise) begin
      capturable[0] <= !d_last || !d_before_last;
      capturable[1] <= d_last || d_before_last;
    end
    armed <= running && warm && (armed || clk_rise);
  end

  always @*
    if (!init && rst_n && armed && clk_rise)
      assert (capturable[q]);

  always @*
    if (!init && rst_n && !clk_rise)
      assert (q == q_last);

endmodule
