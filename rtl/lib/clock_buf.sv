// ==========================================================================
// clock_buf.sv -- driver for a forwarded clock
// ==========================================================================

module clock_buf (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_8 u_buf (
    .A (clk),
    .X (clk_out)
  );

endmodule
