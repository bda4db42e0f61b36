// ==========================================================================
// sync_meta.sv -- metastable first stage around the bit synchronizer
// ==========================================================================

// The synchronizer under proof is read as sync_bit_core. This model stands in
// for sync_bit and lets the first stage capture either the old or the new
// value of an input that changed in the solver step before the clock edge.

module sync_bit #(
  parameter STAGES = 2
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg d_last_step;

  always @($global_clock)
    d_last_step <= d;

  (* anyseq *) wire resolve_new;

  wire d_captured = (d != d_last_step && !resolve_new) ? d_last_step : d;

  sync_bit_core u_core (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d_captured),
    .q     (q)
  );

endmodule
