// ==========================================================================
// scan_shift_cells.v -- clock gate model for the scan shift run
// ==========================================================================

// The Liberty view gives this cell as a state table, which has no model of
// its own, so the gate is written here. The enable latch is open while CLK
// is low.
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
