// ==========================================================================
// sync_bit.sv -- multi-flop synchronizer of one level signal
// ==========================================================================

module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic              sync_stage1;
  logic [STAGES-1:1] sync_stage_tail;

  // stage chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1     <= 1'b0;
      sync_stage_tail <= '0;
    end else begin
      sync_stage1        <= d;
      sync_stage_tail[1] <= sync_stage1;
      for (int i = 2; i < STAGES; i++)
        sync_stage_tail[i] <= sync_stage_tail[i-1];
    end
  end

  assign q = sync_stage_tail[STAGES-1];

  // transfer checks
  a_no_spurious: assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(q) |-> (q == $past(d, STAGES)) || (q == $past(d, STAGES + 1))
  );

  a_no_miss: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(rst_n, STAGES + 1) && $past(d, STAGES) == $past(d, STAGES + 1) |-> q == $past(d, STAGES)
  );

endmodule
