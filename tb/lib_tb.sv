// ==========================================================================
// lib_tb.sv -- self-check of the clock, crossing and SRAM wrappers
// ==========================================================================

`timescale 1ns / 1ps

module lib_tb;

  localparam int W      = 16;
  localparam int AW     = 3;
  localparam int WORDS  = 600;
  localparam int RESETS = 4;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s at %0t", what, $time);
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================

  logic wr_clk   = 1'b0;
  logic rd_clk   = 1'b0;
  logic mem_clk  = 1'b0;
  logic scan_clk = 1'b0;

  always #3.7  wr_clk   = ~wr_clk;
  always #5.95 rd_clk   = ~rd_clk;
  always #4.34 mem_clk  = ~mem_clk;
  always #20.0 scan_clk = ~scan_clk;

  // The reset synchronizer's clock can stop at either level.
  logic reset_clk    = 1'b0;
  logic reset_clk_on = 1'b1;

  always #3.7 if (reset_clk_on) reset_clk = ~reset_clk;

  // The FIFO halves and the bit synchronizer run on gated clocks.
  logic fifo_wr_enable = 1'b1;
  logic fifo_rd_enable = 1'b1;
  logic bit_enable     = 1'b1;
  logic fifo_wr_clk;
  logic fifo_rd_clk;
  logic bit_clk;

  clock_gate u_fifo_wr_gate (
    .clk         (wr_clk),
    .enable      (fifo_wr_enable),
    .test_enable (1'b0),
    .gclk        (fifo_wr_clk)
  );

  clock_gate u_fifo_rd_gate (
    .clk         (rd_clk),
    .enable      (fifo_rd_enable),
    .test_enable (1'b0),
    .gclk        (fifo_rd_clk)
  );

  clock_gate u_bit_gate (
    .clk         (rd_clk),
    .enable      (bit_enable),
    .test_enable (1'b0),
    .gclk        (bit_clk)
  );

  // ========================================================================
  // FIFO traffic under resets
  // ========================================================================

  logic         raw_rst_n = 1'b0;
  logic         wr_rst_n;
  logic         rd_rst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic [W-1:0] wr_data;
  logic         rd_valid;
  logic         rd_ready;
  logic [W-1:0] rd_data;
  logic [W-1:0] expected;
  logic         writer_on   = 1'b1;
  logic         reader_hold = 1'b0;
  int           received    = 0;

  // In capture the synchronizers pass the reset port straight through.
  logic         capture_mode  = 1'b0;
  logic         capture_rst_n = 1'b1;

  reset_sync u_wr_reset (
    .clk        (fifo_wr_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (capture_mode),
    .scan_rst_n (capture_rst_n),
    .rst_out_n  (wr_rst_n)
  );

  reset_sync u_rd_reset (
    .clk        (fifo_rd_clk),
    .rst_in_n   (raw_rst_n),
    .scan_mode  (capture_mode),
    .scan_rst_n (capture_rst_n),
    .rst_out_n  (rd_rst_n)
  );

  async_fifo #(
    .W  (W),
    .AW (AW)
  ) u_fifo (
    .wr_clk   (fifo_wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_valid (wr_valid),
    .wr_ready (wr_ready),
    .wr_data  (wr_data),
    .rd_clk   (fifo_rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_data)
  );

  // writer pushes 0, 1, 2 ... from each reset on
  always_ff @(posedge fifo_wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_valid <= 1'b0;
      wr_data  <= '0;
    end else begin
      if (wr_valid && wr_ready)
        wr_data <= wr_data + 1'b1;
      wr_valid <= writer_on && ($urandom_range(3) != 0);
    end
  end

  // reader expects the same sequence and restarts at zero
  always_ff @(posedge fifo_rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ready <= 1'b0;
      expected <= '0;
    end else begin
      rd_ready <= !reader_hold && ($urandom_range(4) != 0);
      if (rd_valid && rd_ready) begin
        if (rd_data != expected)
          fail($sformatf("fifo read %0d, expected %0d", rd_data, expected));
        expected <= expected + 1'b1;
      end
    end
  end

  always @(posedge fifo_rd_clk) begin
    if (rd_rst_n && rd_valid && rd_ready)
      received <= received + 1;
  end

  task automatic fifo_run();
    #47;
    raw_rst_n = 1'b1;
    for (int r = 0; r < RESETS; r++) begin
      wait (received >= (r + 1) * WORDS / (RESETS + 1));
      #($urandom_range(9000) / 1000.0);
      raw_rst_n = 1'b0;
      #($urandom_range(40) + 13.0);
      if (wr_rst_n || rd_rst_n)
        fail("fifo halves not held in reset");
      raw_rst_n = 1'b1;
    end
    wait (received >= WORDS);

    // resets in capture while one half's clock is gated
    capture_mode = 1'b1;
    fifo_gated_reset(1'b1);
    fifo_gated_reset(1'b0);
    capture_mode = 1'b0;

    // drain and compare the counts of the last stretch
    writer_on = 1'b0;
    repeat (30) @(posedge rd_clk);
    if (rd_valid)
      fail("fifo not drained");
    if (expected != wr_data)
      fail($sformatf("fifo sent %0d words since reset, read %0d", wr_data, expected));
  endtask

  // Both halves are reset together while the read or the write clock is
  // gated, with both Gray pointers two or more bits from zero and, for the
  // read side, a word shown and not taken at the last edge.
  task automatic fifo_gated_reset(input bit read_gated);
    int start;

    do begin
      reader_hold = 1'b0;
      @(posedge fifo_rd_clk);
      reader_hold = 1'b1;
      repeat (4) @(posedge fifo_rd_clk);
    end while (!rd_valid || $countones(u_fifo.u_ptr.rd_gray) < 2 || $countones(u_fifo.u_ptr.wr_gray) < 2);

    if (read_gated) begin
      @(negedge rd_clk);
      fifo_rd_enable = 1'b0;
    end else begin
      @(negedge wr_clk);
      fifo_wr_enable = 1'b0;
    end
    #30;
    capture_rst_n = 1'b0;
    #($urandom_range(40) + 13.0);
    if (wr_rst_n || rd_rst_n)
      fail("fifo halves not held in reset in capture");
    capture_rst_n = 1'b1;
    #30;

    reader_hold = 1'b0;
    start       = received;
    @(negedge rd_clk);
    fifo_rd_enable = 1'b1;
    @(negedge wr_clk);
    fifo_wr_enable = 1'b1;
    wait (received >= start + 40);
  endtask

  // ========================================================================
  // Reset synchronizer
  // ========================================================================

  logic reset_in_n       = 1'b0;
  logic reset_scan_mode  = 1'b0;
  logic reset_scan_rst_n = 1'b1;
  logic reset_out_n;

  reset_sync u_reset_sync (
    .clk        (reset_clk),
    .rst_in_n   (reset_in_n),
    .scan_mode  (reset_scan_mode),
    .scan_rst_n (reset_scan_rst_n),
    .rst_out_n  (reset_out_n)
  );

  task automatic reset_sync_run();
    int edges;

    for (int r = 0; r < 5; r++) begin
      repeat (4) @(posedge reset_clk);
      #($urandom_range(6000) / 1000.0 + 0.5);
      reset_in_n = 1'b1;
      edges = 0;
      while (!reset_out_n) begin
        @(posedge reset_clk);
        #0.1;
        edges++;
      end
      if (edges != 2)
        fail($sformatf("reset released after %0d edges", edges));
      #($urandom_range(6000) / 1000.0 + 0.5);
      reset_in_n = 1'b0;
      #0.01;
      if (reset_out_n)
        fail("reset assertion not immediate");
    end

    // a reset pulse while the clock is stopped, first high, then low
    for (int level = 1; level >= 0; level--) begin
      repeat (4) @(posedge reset_clk);
      reset_in_n = 1'b1;
      repeat (4) @(posedge reset_clk);
      if (level == 0)
        @(negedge reset_clk);
      reset_clk_on = 1'b0;
      #20;
      reset_in_n = 1'b0;
      #0.01;
      if (reset_out_n)
        fail("reset assertion not immediate with the clock stopped");
      #($urandom_range(6000) / 1000.0 + 2.0);
      reset_in_n = 1'b1;
      #20;
      if (reset_out_n)
        fail("reset released with the clock stopped");
      reset_clk_on = 1'b1;
      edges = 0;
      while (!reset_out_n) begin
        @(posedge reset_clk);
        #0.1;
        edges++;
      end
      if (edges != 2)
        fail($sformatf("reset released after %0d edges from a stopped clock", edges));
      #1;
      reset_in_n = 1'b0;
    end

    // scan bypass follows the reset port with no clock
    reset_scan_mode = 1'b1;
    #1;
    reset_scan_rst_n = 1'b0;
    #0.01;
    if (reset_out_n)
      fail("scan reset not passed");
    reset_scan_rst_n = 1'b1;
    #0.01;
    if (!reset_out_n)
      fail("scan reset release not passed");
    reset_scan_mode = 1'b0;
  endtask

  // ========================================================================
  // Bit synchronizer
  // ========================================================================

  logic bit_rst_n = 1'b0;
  logic bit_d     = 1'b0;
  logic bit_q;

  sync_bit u_sync_bit (
    .clk   (bit_clk),
    .rst_n (bit_rst_n),
    .d     (bit_d),
    .q     (bit_q)
  );

  task automatic sync_bit_run();
    repeat (2) @(posedge bit_clk);
    bit_rst_n = 1'b1;
    for (int t = 0; t < 40; t++) begin
      #($urandom_range(30000) / 1000.0 + 0.3);
      bit_d = ~bit_d;
      repeat (3) @(posedge bit_clk);
      #0.1;
      if (bit_q != bit_d)
        fail("level held three edges not seen");
    end

    // A reset while the clock is gated, once with the input held at 1 and
    // once with it rising during the gap. The output holds 0 for one edge
    // after the gate opens and shows the input from the second.
    for (int t = 0; t < 2; t++) begin
      bit_d = (t == 0);
      repeat (3) @(posedge bit_clk);
      @(negedge rd_clk);
      bit_enable = 1'b0;
      #25;
      bit_rst_n = 1'b0;
      #0.01;
      if (bit_q)
        fail("bit synchronizer not cleared with its clock gated");
      bit_d = 1'b1;
      #($urandom_range(20000) / 1000.0 + 5.0);
      bit_rst_n = 1'b1;
      #25;
      @(negedge rd_clk);
      bit_enable = 1'b1;
      @(posedge bit_clk);
      #0.1;
      if (bit_q)
        fail("bit synchronizer output before the second edge after reset");
      @(posedge bit_clk);
      #0.1;
      if (!bit_q)
        fail("bit synchronizer output missing two edges after reset");
    end
  endtask

  // ========================================================================
  // Clock wrappers
  // ========================================================================

  logic gate_enable      = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  logic scan_mode        = 1'b0;
  logic muxed_clk;
  logic forwarded_clk;
  int   gated_edges      = 0;
  int   muxed_edges      = 0;

  clock_gate u_gate (
    .clk         (mem_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gclk        (gated_clk)
  );

  clock_mux u_mux (
    .clk_func  (mem_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (muxed_clk)
  );

  clock_buf u_buf (
    .clk     (muxed_clk),
    .clk_out (forwarded_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  always @(posedge forwarded_clk)
    muxed_edges++;

  task automatic clock_run();
    int start;

    // gate closed, open, forced open
    @(negedge mem_clk);
    start = gated_edges;
    repeat (10) @(posedge mem_clk);
    #0.1;
    if (gated_edges != start)
      fail("closed clock gate passed edges");
    @(negedge mem_clk);
    gate_enable = 1'b1;
    start = gated_edges;
    repeat (10) @(posedge mem_clk);
    #0.1;
    if (gated_edges != start + 10)
      fail($sformatf("open clock gate passed %0d of 10 edges", gated_edges - start));
    @(negedge mem_clk);
    gate_enable      = 1'b0;
    gate_test_enable = 1'b1;
    start = gated_edges;
    repeat (10) @(posedge mem_clk);
    #0.1;
    if (gated_edges != start + 10)
      fail("test enable did not open the clock gate");
    gate_test_enable = 1'b0;

    // functional and scan clock through mux and buffer
    @(negedge mem_clk);
    start = muxed_edges;
    repeat (10) @(posedge mem_clk);
    #0.1;
    if (muxed_edges != start + 10)
      fail("clock mux lost functional edges");
    @(negedge scan_clk);
    @(negedge mem_clk);
    scan_mode = 1'b1;
    start = muxed_edges;
    repeat (4) @(posedge scan_clk);
    #0.1;
    if (muxed_edges != start + 4)
      fail("clock mux lost scan edges");
    scan_mode = 1'b0;
  endtask

  // ========================================================================
  // SRAM wrappers
  // ========================================================================

  logic        single_enable  = 1'b0;
  logic        single_write   = 1'b0;
  logic [8:0]  single_addr    = '0;
  logic [63:0] single_wdata   = '0;
  logic [63:0] single_wmask   = '0;
  logic [63:0] small_rdata;
  logic [63:0] large_rdata;
  logic        dual_wr_enable = 1'b0;
  logic [7:0]  dual_wr_addr   = '0;
  logic [31:0] dual_wr_data   = '0;
  logic        dual_rd_enable = 1'b0;
  logic [7:0]  dual_rd_addr   = '0;
  logic [31:0] dual_rd_data;

  sram_256x64 u_small (
    .clk    (mem_clk),
    .enable (single_enable),
    .write  (single_write),
    .addr   (single_addr[7:0]),
    .wdata  (single_wdata),
    .wmask  (single_wmask),
    .rdata  (small_rdata)
  );

  sram_512x64 u_large (
    .clk    (mem_clk),
    .enable (single_enable),
    .write  (single_write),
    .addr   (single_addr),
    .wdata  (single_wdata),
    .wmask  (single_wmask),
    .rdata  (large_rdata)
  );

  sram_2p_256x32 u_two_port (
    .wr_clk    (wr_clk),
    .wr_enable (dual_wr_enable),
    .wr_addr   (dual_wr_addr),
    .wr_data   (dual_wr_data),
    .rd_clk    (rd_clk),
    .rd_enable (dual_rd_enable),
    .rd_addr   (dual_rd_addr),
    .rd_data   (dual_rd_data)
  );

  function automatic logic [63:0] pattern(input int addr);
    return {addr[15:0], ~addr[15:0], 16'h5a00 | 16'(addr), 16'(addr * 7)};
  endfunction

  task automatic sram_run();
    logic [63:0] want;

    // full writes, then one masked write
    for (int a = 0; a < 16; a++) begin
      @(posedge mem_clk);
      #0.5;
      single_enable = 1'b1;
      single_write  = 1'b1;
      single_addr   = 9'(a * 32 + a);
      single_wdata  = pattern(a);
      single_wmask  = '1;
    end
    @(posedge mem_clk);
    #0.5;
    single_addr  = 9'(3 * 32 + 3);
    single_wdata = '0;
    single_wmask = 64'h0000_ffff_0000_ffff;
    @(posedge mem_clk);
    #0.5;
    single_enable = 1'b0;
    single_write  = 1'b0;

    // reads issued back to back, data two edges later
    for (int a = 0; a < 16; a++) begin
      @(posedge mem_clk);
      #0.5;
      single_enable = 1'b1;
      single_addr   = 9'(a * 32 + a);
      if (a >= 2) begin
        want = pattern(a - 2);
        if (a - 2 == 3)
          want = want & 64'hffff_0000_ffff_0000;
        if (small_rdata != want)
          fail($sformatf("sram_256x64 word %0d read %h", a - 2, small_rdata));
        if (large_rdata != want)
          fail($sformatf("sram_512x64 word %0d read %h", a - 2, large_rdata));
      end
    end
    @(posedge mem_clk);
    #0.5;
    single_enable = 1'b0;

    // two-port: write on one clock, read on the other
    for (int a = 0; a < 8; a++) begin
      @(posedge wr_clk);
      #0.5;
      dual_wr_enable = 1'b1;
      dual_wr_addr   = 8'(a * 29);
      dual_wr_data   = pattern(a)[31:0];
    end
    @(posedge wr_clk);
    #0.5;
    dual_wr_enable = 1'b0;
    for (int a = 0; a < 10; a++) begin
      @(posedge rd_clk);
      #0.5;
      dual_rd_enable = (a < 8);
      dual_rd_addr   = 8'(a * 29);
      if (a >= 2 && dual_rd_data != pattern(a - 2)[31:0])
        fail($sformatf("sram_2p_256x32 word %0d read %h", a - 2, dual_rd_data));
    end
    dual_rd_enable = 1'b0;
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    fork
      fifo_run();
      reset_sync_run();
      sync_bit_run();
      clock_run();
      sram_run();
    join
    if (received < WORDS)
      fail("fifo moved too few words");
    $display("lib_tb: %0d fifo words read across %0d resets, and 2 in capture with a clock gated", received, RESETS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
