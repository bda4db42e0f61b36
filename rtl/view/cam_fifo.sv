// ==========================================================================
// cam_fifo.sv -- camera pixel FIFO into the core clock
// ==========================================================================

module cam_fifo
  import bis_pkg::*;
(
  input  logic           cam_clk,
  input  logic           cam_rst_n,
  input  logic           wr_valid,
  output logic           wr_ready,
  input  logic [PIX_W:0] wr_data,

  input  logic           core_clk,
  input  logic           core_rst_n,
  output logic           rd_valid,
  input  logic           rd_ready,
  output logic [PIX_W:0] rd_data
);

  // 32 words of {first, pixel}
  async_fifo #(
    .W  (PIX_W + 1),
    .AW (5)
  ) u_fifo (
    .wr_clk   (cam_clk),
    .wr_rst_n (cam_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

endmodule
