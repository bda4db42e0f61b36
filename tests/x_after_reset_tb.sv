// ==========================================================================
// x_after_reset_tb.sv -- four-state run of the top through reset
// ==========================================================================

`timescale 1ns/1ps

module x_after_reset_tb;

  localparam real CORE_HALF   = 4.34;
  localparam real CAMERA_HALF = 6.51;
  localparam real HOST_HALF   = 5.0;
  localparam int  RESET_CYCLES = 20;
  localparam int  RUN_CYCLES   = 20000;
  localparam int  LINE_PIXELS  = 512;

  logic        core_clk = 1'b0;
  logic        rst_n;
  logic [3:0]  cam_clk = 4'b0;
  logic [3:0]  cam_lval;
  logic [9:0]  cam_pix [4];
  logic [23:0] enc_pos;
  logic        enc_strobe;
  logic        host_clk = 1'b0;
  logic        host_rst_n;
  logic [15:0] cfg_data;
  logic        cfg_valid;
  logic        cfg_ready;
  logic        strip_clk;
  logic [31:0] strip_data;
  logic        strip_valid;
  logic        strip_ready;
  logic [9:0]  scan_out;

  odell_bis dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cam0_clk    (cam_clk[0]),
    .cam0_pix    (cam_pix[0]),
    .cam0_lval   (cam_lval[0]),
    .cam1_clk    (cam_clk[1]),
    .cam1_pix    (cam_pix[1]),
    .cam1_lval   (cam_lval[1]),
    .cam2_clk    (cam_clk[2]),
    .cam2_pix    (cam_pix[2]),
    .cam2_lval   (cam_lval[2]),
    .cam3_clk    (cam_clk[3]),
    .cam3_pix    (cam_pix[3]),
    .cam3_lval   (cam_lval[3]),
    .enc_pos     (enc_pos),
    .enc_strobe  (enc_strobe),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .strip_clk   (strip_clk),
    .strip_data  (strip_data),
    .strip_valid (strip_valid),
    .strip_ready (strip_ready),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HOST_HALF) host_clk = ~host_clk;

  // Each camera starts at its own phase, since the cameras are asynchronous.
  for (genvar view = 0; view < 4; view++) begin : g_camera
    initial begin
      #(1.7 + 3.1 * view);
      forever #(CAMERA_HALF) cam_clk[view] = ~cam_clk[view];
    end

    initial begin
      cam_lval[view] = 1'b0;
      cam_pix[view]  = '0;
      forever begin
        for (int pixel = 0; pixel < LINE_PIXELS; pixel++) begin
          @(posedge cam_clk[view]);
          cam_lval[view] <= (pixel == 0);
          cam_pix[view]  <= 10'($urandom);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Encoder and host
  // --------------------------------------------------------------------------

  initial begin
    enc_pos    = '0;
    enc_strobe = 1'b0;
    forever begin
      #200;
      enc_pos = enc_pos + 24'd2;
      #40;
      enc_strobe = 1'b1;
      #100;
      enc_strobe = 1'b0;
    end
  end

  initial begin
    cfg_data    = '0;
    cfg_valid   = 1'b0;
    strip_ready = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checking starts once both resets have been held for their minimum
  // length with every clock running, and goes on through the release.
  bit checking;
  int samples;
  int unknown;

  task automatic check_outputs(string edge_name);
    samples++;
    if ($isunknown({strip_valid, cfg_ready, scan_out, strip_clk})) begin
      unknown++;
      if (unknown <= 10) begin
        $error("unknown control output at %0t (%s): strip_valid %b cfg_ready %b scan_out %b strip_clk %b",
               $time, edge_name, strip_valid, cfg_ready, scan_out, strip_clk);
      end
    end
  endtask

  int words;

  always @(posedge strip_clk) if (strip_valid === 1'b1 && strip_ready) words++;

  always @(posedge core_clk) if (checking) check_outputs("core_clk rise");
  always @(negedge core_clk) if (checking) check_outputs("core_clk fall");
  always @(posedge host_clk) if (checking) check_outputs("host_clk rise");
  always @(negedge host_clk) if (checking) check_outputs("host_clk fall");

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n      = 1'b0;
    host_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    @(posedge host_clk);
    host_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    rst_n <= 1'b1;
    $display("resets released at %0t", $time);

    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("%0d samples, %0d with an unknown control output, %0d row words sent", samples, unknown, words);
    if (unknown == 0 && samples > 0) begin
      $display("X AFTER RESET PASS");
    end else begin
      $display("X AFTER RESET FAIL");
    end
    $finish;
  end

endmodule
