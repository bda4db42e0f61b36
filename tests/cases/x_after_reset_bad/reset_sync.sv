// ==========================================================================
// reset_sync.sv -- faulty synchronizer whose stages clear to 1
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

  assign stage_rst_n = scan_mode ? scan_rst_n : rst_in_n;

  // The stages clear to 1, so the domain behind them never sees a reset.
  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= 1'b1;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  assign rst_out_n = scan_mode ? scan_rst_n : sync_stage2;

endmodule
