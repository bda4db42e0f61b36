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

  // assertion and release checks
  a_assert_held: assert property (
    @(posedge clk) disable iff (scan_mode)
    !rst_in_n |-> !rst_out_n
  );

  a_release_two_edges: assert property (
    @(posedge clk) disable iff (scan_mode)
    $rose(rst_out_n) |-> $past(rst_in_n) && $past(rst_in_n, 2)
  );

  a_release_seen: assert property (
    @(posedge clk) disable iff (scan_mode)
    rst_in_n && $past(rst_in_n) && $past(rst_in_n, 2) |-> rst_out_n
  );

endmodule
