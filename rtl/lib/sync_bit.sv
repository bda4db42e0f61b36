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

  // ========================================================================
  // Transfer checks
  // ========================================================================

  // Rising edges of clk since rst_n last fell, up to STAGES + 1, and -1
  // before the first reset. As in reset_sync, the count is kept in the
  // actions of two assertions, so synthesis never builds it, and the fall of
  // rst_n clears it at once, also while clk is stopped.
  int edges_since_reset = -1;

  a_count_reset: assert property (@(negedge rst_n) 1'b1)
    edges_since_reset <= 0;

  a_count_edge: assert property (@(posedge clk) 1'b1)
    if (!rst_n || !$sampled(rst_n))
      edges_since_reset <= 0;
    else if (edges_since_reset >= 0 && edges_since_reset <= STAGES)
      edges_since_reset <= edges_since_reset + 1;

  // q keeps its reset value for STAGES edges, and then changes only to a
  // level that d held STAGES or STAGES + 1 edges before. The earlier of the
  // two counts only once it lies after the reset.
  a_no_spurious: assert property (
    @(posedge clk) disable iff (!rst_n)
    edges_since_reset >= 0 && ($changed(q) || edges_since_reset < STAGES)
      |-> q == (edges_since_reset >= STAGES && $past(d, STAGES))
       || q == (edges_since_reset > STAGES && $past(d, STAGES + 1))
  );

  a_no_miss: assert property (
    @(posedge clk) disable iff (!rst_n)
    edges_since_reset > STAGES && $past(d, STAGES) == $past(d, STAGES + 1) |-> q == $past(d, STAGES)
  );

endmodule
