// ==========================================================================
// flush_check.sv -- partial line of a mutated resampler at camera flushes
// ==========================================================================

// The view's resets come from the top's own view_ctrl, as in odell_bis, and
// reach the resampler through the partition's root clock gate and reset
// synchronizers, wired as in bis_view. The core clock, rst_n, the camera
// activity toggle, the enable and busy bits and every resampler input are
// left free, which covers every legal input of the top and more. With
// FREE_RESETS the partition's camera and datapath resets are free instead.

module flush_check;

  (* anyseq *) wire        clk;
  (* anyseq *) wire        rst_n;
  (* anyseq *) wire        cam_alive;
  (* anyseq *) wire        enable;
  (* anyseq *) wire        busy;
  (* anyseq *) wire        pix_valid;
  (* anyseq *) wire [10:0] pix_data;
  (* anyseq *) wire [23:0] enc_held;
  (* anyseq *) wire [15:0] grid_offset;
  (* anyseq *) wire [17:0] row_pos;
  (* anyseq *) wire        row_go;
  (* anyseq *) wire        warp_busy;

  reg init = 1'b1;

  always @($global_clock)
    init <= 1'b0;

  always @*
    if (init)
      assume (!rst_n);

  // ========================================================================
  // Flushes that end only after a datapath reset
  // ========================================================================

  // flush_reset is 1 once datapath_rst_n has been low during the flush under
  // way. The sequencer's part of the proof shows that a flush ends only then,
  // and the part of the two copies takes that as given.
  wire clk_core;
  wire datapath_rst_n;
  wire flush;
  reg  flush_last  = 1'b1;
  reg  flush_reset = 1'b1;

  always @($global_clock) begin
    flush_last  <= flush;
    flush_reset <= flush && (flush_reset || !datapath_rst_n);
  end

  wire flush_ends = flush_last && !flush;

`ifdef COPIES
  (* anyseq *) wire free_clk_core;
  (* anyseq *) wire free_datapath_rst_n;
  (* anyseq *) wire free_flush;

  assign clk_core       = free_clk_core;
  assign datapath_rst_n = free_datapath_rst_n && !init;
  assign flush          = free_flush || init;

  always @*
    if (flush_ends)
      assume (flush_reset);
`else
  always @*
    if (!init && flush_ends)
      assert (flush_reset);

  always @*
    cover (!init && flush_ends);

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

  wire cam_core_rst_n;
  wire cam_run;

  assign flush = !cam_run;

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

`endif

`ifdef COPIES
  // ========================================================================
  // Design and mutated copy
  // ========================================================================

  // Each copy shows its partial-line group {in_line, pix_count, word, lane,
  // lanes_held} on an added port, partial_seen, and the popped pixel's
  // valid and first bits with the slot on another, order_seen. The mutant changes only the
  // clock gate of that group, and the group is read only through pop, which
  // flush holds at 0.
  wire [26:0] partial_design;
  wire [26:0] partial_mutant;
  wire [4:0]  order_design;
  wire [4:0]  order_mutant;

  resampler_design u_design (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (1'b0),
    .flush        (flush),
    .pix_valid    (pix_valid),
    .pix_ready    (),
    .pix_data     (pix_data),
    .enc_held     (enc_held),
    .grid_offset  (grid_offset),
    .row_pos      (row_pos),
    .row_go       (row_go),
    .row_ready    (),
    .row_skip     (),
    .warp_busy    (warp_busy),
    .row_start    (),
    .old_slot     (),
    .new_slot     (),
    .fa           (),
    .wr_valid     (),
    .wr_bank      (),
    .wr_addr      (),
    .wr_data      (),
    .wr_lanes     (),
    .write_active (),
    .write_slot   (),
    .partial_seen (partial_design),
    .order_seen   (order_design)
  );

  resampler_mutant u_mutant (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (1'b0),
    .flush        (flush),
    .pix_valid    (pix_valid),
    .pix_ready    (),
    .pix_data     (pix_data),
    .enc_held     (enc_held),
    .grid_offset  (grid_offset),
    .row_pos      (row_pos),
    .row_go       (row_go),
    .row_ready    (),
    .row_skip     (),
    .warp_busy    (warp_busy),
    .row_start    (),
    .old_slot     (),
    .new_slot     (),
    .fa           (),
    .wr_valid     (),
    .wr_bank      (),
    .wr_addr      (),
    .wr_data      (),
    .wr_lanes     (),
    .write_active (),
    .write_slot   (),
    .partial_seen (partial_mutant),
    .order_seen   (order_mutant)
  );

  // ========================================================================
  // Equal groups outside a flush
  // ========================================================================

  always @*
    if (!init && !flush)
      assert (partial_design == partial_mutant);

  // The popped pixel and the slot under way, which the group's loads read,
  // never differ. The first bit has no reset and counts only when valid.
  always @*
    if (!init) begin
      assert (order_design[4] == order_mutant[4]);
      assert (order_design[2:0] == order_mutant[2:0]);
      assert (!order_design[4] || order_design[3] == order_mutant[3]);
    end

  // A flush that leaves the mutant holding a partial line
  always @*
    cover (!init && flush && datapath_rst_n && partial_design != partial_mutant);
`endif

endmodule
