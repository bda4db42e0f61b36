// ==========================================================================
// async_fifo.sv -- two-clock FIFO with flop storage
// ==========================================================================

module async_fifo #(
  parameter int W  = 8,
  parameter int AW = 3
) (
  input  logic         wr_clk,
  input  logic         wr_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [W-1:0] wr_data,
  input  logic         rd_clk,
  input  logic         rd_rst_n,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [W-1:0] rd_data
);

  logic          wr_push;
  logic          wr_full;
  logic [AW-1:0] wr_addr;
  logic          rd_pop;
  logic          rd_empty;
  logic [AW-1:0] rd_addr;
  logic [W-1:0]  store [2**AW];

  // pointers
  async_fifo_ptr #(
    .AW (AW)
  ) u_ptr (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_push  (wr_push),
    .wr_full  (wr_full),
    .wr_addr  (wr_addr),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_pop   (rd_pop),
    .rd_empty (rd_empty),
    .rd_addr  (rd_addr)
  );

  // write port
  assign wr_ready = !wr_full;
  assign wr_push  = wr_valid && wr_ready;

  always_ff @(posedge wr_clk) begin
    if (wr_push)
      store[wr_addr] <= wr_data;
  end

  // read port
  assign rd_valid = !rd_empty;
  assign rd_pop   = rd_valid && rd_ready;
  assign rd_data  = store[rd_addr];

  // ========================================================================
  // Read hold check
  // ========================================================================

  // Rising edges of rd_clk since rd_rst_n last fell, up to one, and -1
  // before the first reset. As in reset_sync, the count is kept in the
  // actions of two assertions, so synthesis never builds it, and the fall of
  // rd_rst_n clears it at once, also while rd_clk is stopped.
  int rd_edges_since_reset = -1;

  a_rd_count_reset: assert property (@(negedge rd_rst_n) 1'b1)
    rd_edges_since_reset <= 0;

  a_rd_count_edge: assert property (@(posedge rd_clk) 1'b1)
    if (!rd_rst_n || !$sampled(rd_rst_n))
      rd_edges_since_reset <= 0;
    else if (rd_edges_since_reset == 0)
      rd_edges_since_reset <= 1;

  // A word shown and not taken is still shown, unchanged, at the next edge,
  // when no reset came between them.
  a_rd_data_held: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    rd_edges_since_reset > 0 && $past(rd_valid && !rd_ready) |-> rd_valid && $stable(rd_data)
  );

endmodule
