// ==========================================================================
// async_fifo_ptr.sv -- Gray pointer pair of a two-clock FIFO
// ==========================================================================

module async_fifo_ptr #(
  parameter int AW = 3
) (
  input  logic          wr_clk,
  input  logic          wr_rst_n,
  input  logic          wr_push,
  output logic          wr_full,
  output logic [AW-1:0] wr_addr,
  input  logic          rd_clk,
  input  logic          rd_rst_n,
  input  logic          rd_pop,
  output logic          rd_empty,
  output logic [AW-1:0] rd_addr
);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [AW:0] wr_bin;
  logic [AW:0] wr_bin_next;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray_at_wr;
  logic [AW:0] rd_bin_at_wr;
  logic [AW:0] rd_bin;
  logic [AW:0] rd_bin_next;
  logic [AW:0] rd_gray;
  logic [AW:0] wr_gray_at_rd;

  // ========================================================================
  // Write side
  // ========================================================================

  assign wr_bin_next = wr_bin + (AW+1)'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  for (genvar i = 0; i <= AW; i++) begin : g_rd_gray
    sync_bit u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_at_wr[i])
    );
  end

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_full      = (wr_bin[AW] != rd_bin_at_wr[AW]) && (wr_bin[AW-1:0] == rd_bin_at_wr[AW-1:0]);
  assign wr_addr      = wr_bin[AW-1:0];

  // ========================================================================
  // Read side
  // ========================================================================

  assign rd_bin_next = rd_bin + (AW+1)'(1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  for (genvar i = 0; i <= AW; i++) begin : g_wr_gray
    sync_bit u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_at_rd[i])
    );
  end

  assign rd_empty = (rd_gray == wr_gray_at_rd);
  assign rd_addr  = rd_bin[AW-1:0];

  // ========================================================================
  // Transfer checks
  // ========================================================================

  a_push_not_full: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    !(wr_push && wr_full)
  );

  a_pop_not_empty: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    !(rd_pop && rd_empty)
  );

  // Rising edges of each clock since its reset last fell, up to one, and -1
  // before the first reset. As in reset_sync, the counts are kept in the
  // actions of assertions, so synthesis never builds them, and a reset
  // clears its count at once, also while its clock is stopped.
  int wr_edges_since_reset = -1;
  int rd_edges_since_reset = -1;

  a_wr_count_reset: assert property (@(negedge wr_rst_n) 1'b1)
    wr_edges_since_reset <= 0;

  a_wr_count_edge: assert property (@(posedge wr_clk) 1'b1)
    if (!wr_rst_n || !$sampled(wr_rst_n))
      wr_edges_since_reset <= 0;
    else if (wr_edges_since_reset == 0)
      wr_edges_since_reset <= 1;

  a_rd_count_reset: assert property (@(negedge rd_rst_n) 1'b1)
    rd_edges_since_reset <= 0;

  a_rd_count_edge: assert property (@(posedge rd_clk) 1'b1)
    if (!rd_rst_n || !$sampled(rd_rst_n))
      rd_edges_since_reset <= 0;
    else if (rd_edges_since_reset == 0)
      rd_edges_since_reset <= 1;

  // Each Gray pointer moves at most one bit from one edge to the next, when
  // no reset came between them.
  a_wr_gray_one_step: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    wr_edges_since_reset > 0 |-> $onehot0(wr_gray ^ $past(wr_gray))
  );

  a_rd_gray_one_step: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    rd_edges_since_reset > 0 |-> $onehot0(rd_gray ^ $past(rd_gray))
  );

  // The synchronized pointer may skip when its source runs faster, but it
  // never moves backwards or past a full FIFO.
  a_wr_seen_in_order: assert property (
    @(posedge rd_clk) disable iff (!rd_rst_n)
    from_gray(wr_gray_at_rd) - rd_bin <= (AW+1)'(2**AW)
  );

  a_rd_seen_in_order: assert property (
    @(posedge wr_clk) disable iff (!wr_rst_n)
    wr_bin - rd_bin_at_wr <= (AW+1)'(2**AW)
  );

endmodule
