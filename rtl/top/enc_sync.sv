// ==========================================================================
// enc_sync.sv -- encoder strobe capture and position broadcast
// ==========================================================================

module enc_sync
  import bis_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [ENC_W-1:0] enc_pos_in,
  input  logic             enc_strobe_in,
  output logic [ENC_W-1:0] enc_pos,
  output logic             enc_tick
);

  logic             strobe_sync_n;
  logic             strobe_last;
  logic             strobe_rise;
  logic [ENC_W-1:0] pos_capture;
  logic             capture_tick;

  // strobe crossing
  // The strobe crosses inverted, so that the cleared flops read as a high
  // strobe. A strobe that rose during rst_n then shows no rising edge at the
  // release, when the position bus is no longer held. strobe_last holds the
  // inverted strobe too, and keeps the register name of earlier releases.
  sync_bit #(
    .STAGES (2)
  ) u_sync_strobe (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~enc_strobe_in),
    .q     (strobe_sync_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= strobe_sync_n;
    end
  end

  assign strobe_rise = strobe_last & ~strobe_sync_n;

  // position capture
  // The position bus has no synchronizer of its own. It is held from 20 ns
  // before to 40 ns after the strobe edge, and the capture edge comes at
  // most four core cycles (34.7 ns) after that edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_capture  <= '0;
      capture_tick <= 1'b0;
    end else begin
      capture_tick <= strobe_rise;
      if (strobe_rise) begin
        pos_capture <= enc_pos_in;
      end
    end
  end

  // broadcast stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_pos  <= '0;
      enc_tick <= 1'b0;
    end else begin
      enc_pos  <= pos_capture;
      enc_tick <= capture_tick;
    end
  end

  // broadcast checks
  a_tick_single: assert property (
    @(posedge clk) disable iff (!rst_n)
    enc_tick |=> !enc_tick
  );

  a_pos_on_tick: assert property (
    @(posedge clk) disable iff (!rst_n)
    !enc_tick |-> $stable(enc_pos)
  );

endmodule
