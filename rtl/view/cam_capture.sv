// ==========================================================================
// cam_capture.sv -- camera port registers and line framing
// ==========================================================================

module cam_capture
  import bis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PIX_W-1:0] cam_pix,
  input  logic             cam_lval,
  output logic             fifo_valid,
  input  logic             fifo_ready,
  output logic [PIX_W:0]   fifo_data
);

  logic [PIX_W-1:0] pix_q;
  logic             lval_q;
  logic             active;
  logic [8:0]       sent;
  logic             dropped;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_q  <= '0;
      lval_q <= 1'b0;
    end else begin
      pix_q  <= cam_pix;
      lval_q <= cam_lval;
    end
  end

  // ========================================================================
  // Line framing
  // ========================================================================

  // Pixels 0 to 511 after each lval are written, the first one flagged. A
  // word refused by a full FIFO ends the line there, so the resampler sees
  // it short and discards it at the next first flag.

  assign fifo_valid = lval_q || active;
  assign fifo_data  = {lval_q, pix_q};
  assign dropped    = fifo_valid && !fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sent   <= '0;
    end else if (fifo_valid) begin
      sent   <= lval_q ? 9'd1 : sent + 9'd1;
      active <= !dropped && (lval_q || sent != 9'(LINE_PIX - 1));
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  a_fifo_never_full: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_valid |-> fifo_ready
  );

endmodule
