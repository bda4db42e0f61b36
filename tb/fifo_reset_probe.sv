// ==========================================================================
// fifo_reset_probe.sv -- core-side FIFO resets move on core_clk edges
// ==========================================================================

`timescale 1ns/1ps

module fifo_reset_probe (
  input logic clk,
  input logic reset_n
);

  localparam int FALL_EDGES = 2;

  realtime rise_at      = -1.0;
  int      edges_after  = -1;
  realtime link_fell_at = -1.0;

  initial odell_bis_tb.fifo_probes++;

  always @(posedge clk) begin
    rise_at = $realtime;
    if (edges_after >= 0)
      edges_after++;
    if (edges_after > FALL_EDGES && reset_n !== 1'b0) begin
      odell_bis_tb.probe_error($sformatf("%m: reset_n is %b after core_clk edge %0d since host_rst_n fell at %0.3f ns",
                                         reset_n, FALL_EDGES, link_fell_at));
      edges_after = -1;
    end
  end

  // A fall of host_rst_n that finds the reset released must reach it by
  // the second core_clk edge.
  always @(negedge odell_bis_tb.host_rst_n)
    if (odell_bis_tb.rst_n === 1'b1 && odell_bis_tb.scan_mode !== 1'b1 && reset_n === 1'b1 && $realtime > 2.0) begin
      edges_after  = 0;
      link_fell_at = $realtime;
      odell_bis_tb.fifo_link_falls++;
    end

  // In scan mode the reset takes rst_n through the bypass of reset_sync, and
  // rst_n clears it at once.
  always @(reset_n) begin
    if (reset_n === 1'b0)
      edges_after = -1;
    if ($realtime > 2.0 && odell_bis_tb.rst_n === 1'b1 && odell_bis_tb.scan_mode !== 1'b1 && rise_at != $realtime)
      odell_bis_tb.probe_error($sformatf("%m: reset_n went to %b at %0.3f ns, %0.3f ns after the last core_clk edge",
                                         reset_n, $realtime, $realtime - rise_at));
  end

endmodule

// The binds name the modules, not the top's nets, so a netlist without them
// leaves the probes out, and the bench reports the check as not run.
bind out_fifo fifo_reset_probe u_fifo_reset_probe (.clk(core_clk), .reset_n(core_rst_n));
bind cfg_rx   fifo_reset_probe u_fifo_reset_probe (.clk(clk),      .reset_n(core_rst_n));
