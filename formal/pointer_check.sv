// ==========================================================================
// pointer_check.sv -- camera FIFO pointers with an unreset synchronizer stage
// ==========================================================================

// The view's resets come from the top's own view_ctrl and reach the camera
// FIFO through the partition's root clock gate and reset synchronizers,
// wired as in bis_view with scan_mode at 0. The core clock (115.2 MHz)
// outruns every camera clock (76.8 MHz) even with both 200 ppm off
// (Odell-BIS Interface Specification, Section 2), so a rising edge of the
// core clock lies between any two of a camera clock. rst_n, the activity
// toggle, the enable and busy bits, and the pushes and pops the pointers
// allow are left free. With FREE_RESETS the partition's camera and datapath
// resets are free instead.

module pointer_check;

  (* anyseq *) wire clk;
  (* anyseq *) wire cam_clk;
  (* anyseq *) wire rst_n;
  (* anyseq *) wire cam_alive;
  (* anyseq *) wire enable;
  (* anyseq *) wire busy;
  (* anyseq *) wire push;
  (* anyseq *) wire pop;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!rst_n);

  // ========================================================================
  // Clock order
  // ========================================================================

  reg cam_clk_last = 1'b0;
  reg clk_last     = 1'b0;
  reg core_since   = 1'b1;

  wire cam_rise  = cam_clk && !cam_clk_last;
  wire core_rise = clk && !clk_last;

  always @($global_clock) begin
    cam_clk_last <= cam_clk;
    clk_last     <= clk;
    if (cam_rise)
      core_since <= 1'b0;
    else if (core_rise)
      core_since <= 1'b1;
  end

  always @*
    if (cam_rise)
      assume (core_since || core_rise);

  // ========================================================================
  // View sequencer of the top
  // ========================================================================

  wire core_rst_n;
  wire core_clk_en;
  wire view_core_rst_n;
  wire view_cam_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (core_rst_n)
  );

`ifdef FREE_RESETS
  (* anyseq *) wire free_core_rst_n;
  (* anyseq *) wire free_cam_rst_n;

  assign core_clk_en     = 1'b1;
  assign view_core_rst_n = free_core_rst_n && !init;
  assign view_cam_rst_n  = free_cam_rst_n && !init;
`else
  view_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cam_alive   (cam_alive),
    .enable      (enable),
    .busy        (busy),
    .core_clk_en (core_clk_en),
    .core_rst_n  (view_core_rst_n),
    .cam_rst_n   (view_cam_rst_n),
    .live        ()
  );
`endif

  // ========================================================================
  // Partition clock gate and resets
  // ========================================================================

  wire clk_core;
  wire datapath_rst_n;
  wire cam_core_rst_n;
  wire cam_run;
  wire flush_rst_n;
  wire camera_rst_n;

  clock_gate u_core_clock_gate (
    .clk         (clk),
    .enable      (core_clk_en),
    .test_enable (1'b0),
    .gclk        (clk_core)
  );

  reset_sync u_datapath_reset (
    .clk        (clk_core),
    .rst_in_n   (view_core_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (datapath_rst_n)
  );

  reset_sync u_camera_core_reset (
    .clk        (clk_core),
    .rst_in_n   (view_cam_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (cam_core_rst_n)
  );

  sync_bit u_flush_sync (
    .clk   (clk_core),
    .rst_n (datapath_rst_n),
    .d     (cam_core_rst_n),
    .q     (cam_run)
  );

  reset_sync u_flush_reset (
    .clk        (clk_core),
    .rst_in_n   (view_core_rst_n && cam_run),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (flush_rst_n)
  );

  reset_sync u_camera_reset (
    .clk        (cam_clk),
    .rst_in_n   (view_cam_rst_n),
    .scan_mode  (1'b0),
    .scan_rst_n (1'b0),
    .rst_out_n  (camera_rst_n)
  );

  // ========================================================================
  // Design and mutated pointers
  // ========================================================================

  // Both pointer pairs take the same pushes and pops, which the design's
  // flags allow, so that equal flags keep them legal for the mutant too.
  wire       full   [2];
  wire       empty  [2];
  wire [4:0] wr_addr [2];
  wire [4:0] rd_addr [2];
  wire       wr_push = push && !full[0];
  wire       rd_pop  = pop && !empty[0];

  async_fifo_ptr u_design (
    .wr_clk   (cam_clk),
    .wr_rst_n (camera_rst_n),
    .wr_push  (wr_push),
    .wr_full  (full[0]),
    .wr_addr  (wr_addr[0]),
    .rd_clk   (clk_core),
    .rd_rst_n (flush_rst_n),
    .rd_pop   (rd_pop),
    .rd_empty (empty[0]),
    .rd_addr  (rd_addr[0])
  );

  async_fifo_ptr_mutant u_mutant (
    .wr_clk   (cam_clk),
    .wr_rst_n (camera_rst_n),
    .wr_push  (wr_push),
    .wr_full  (full[1]),
    .wr_addr  (wr_addr[1]),
    .rd_clk   (clk_core),
    .rd_rst_n (flush_rst_n),
    .rd_pop   (rd_pop),
    .rd_empty (empty[1]),
    .rd_addr  (rd_addr[1])
  );

  // ========================================================================
  // Equal flags and addresses in every step
  // ========================================================================

  always @*
    if (!init) begin
      assert (full[0] == full[1]);
      assert (empty[0] == empty[1]);
      assert (wr_addr[0] == wr_addr[1]);
      assert (rd_addr[0] == rd_addr[1]);
    end

  // A view restart with 17 words through the FIFO, so that bit 4 of the
  // write pointer has been set
  reg       restarted     = 1'b0;
  reg [4:0] words         = 5'd0;
  reg       clk_core_last = 1'b0;

  always @($global_clock) begin
    clk_core_last <= clk_core;
    if (!init && !flush_rst_n)
      restarted <= 1'b1;
    if (!flush_rst_n)
      words <= 5'd0;
    else if (rd_pop && clk_core && !clk_core_last && words != 5'd31)
      words <= words + 5'd1;
  end

  always @*
    cover (restarted && words == 5'd17);

endmodule
