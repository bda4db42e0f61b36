// ==========================================================================
// reset_sync.sv -- reset synchronizer with scan bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  input  logic scan_rst_n,
  output logic rst_out_n
);

  logic stage_rst_n;
  logic sync_stage1;
  logic sync_stage2;

  // In scan modes both the stages and the output take the reset port directly,
  // so no scanned flop can pulse a reset while a chain shifts. Kit muxes keep
  // the choice free of glitches ahead of the asynchronous clears.
  sg13g2_mux2_2 u_stage_mux (
    .A0 (rst_in_n),
    .A1 (scan_rst_n),
    .S  (scan_mode),
    .X  (stage_rst_n)
  );

  // release chain
  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  sg13g2_mux2_2 u_out_mux (
    .A0 (sync_stage2),
    .A1 (scan_rst_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

  // ========================================================================
  // Assertion and release checks
  // ========================================================================

  // Rising edges of clk since rst_in_n last fell, up to two, and -1 before
  // the first reset. The count is kept in the actions of two assertions, so
  // synthesis, which drops assertions, never builds it. The fall of rst_in_n
  // clears it at once, so a pulse while clk is stopped still counts, and an
  // edge in the step where rst_in_n moves is not counted, as in the flops.
  // The actions stop while assertions are off, so a run that turns them on
  // late judges the release only from the next reset.
  int release_edges = -1;

  a_count_reset: assert property (@(negedge rst_in_n) 1'b1)
    release_edges <= 0;

  a_count_edge: assert property (@(posedge clk) 1'b1)
    if (!rst_in_n || !$sampled(rst_in_n))
      release_edges <= 0;
    else if (release_edges >= 0 && release_edges < 2)
      release_edges <= release_edges + 1;

  a_assert_held: assert property (
    @(posedge clk) disable iff (scan_mode)
    !rst_in_n |-> !rst_out_n
  );

  a_release_two_edges: assert property (
    @(posedge clk) disable iff (scan_mode)
    rst_out_n && release_edges >= 0 |-> release_edges == 2
  );

  a_release_seen: assert property (
    @(posedge clk) disable iff (scan_mode)
    release_edges == 2 |-> rst_out_n
  );

endmodule
