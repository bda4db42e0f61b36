// ==========================================================================
// kit_cells.sv -- behavioural models of the instantiated kit cells
// ==========================================================================

module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // enable latch, open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_buf_8 (
  output logic X,
  input  logic A
);

  assign X = A;

endmodule
