// ==========================================================================
// bis_view.sv -- camera view partition
// ==========================================================================

module bis_view
  import bis_pkg::*;
(
  input  logic                cam_clk,
  input  logic [PIX_W-1:0]    cam_pix,
  input  logic                cam_lval,
  input  logic                core_clk,
  input  logic                core_clk_en,
  input  logic                rst_n,
  input  logic                core_rst_n,
  input  logic                cam_rst_n,
  output logic                cam_alive,
  input  logic                cfg_wr,
  input  logic [5:0]          cfg_addr,
  input  logic [15:0]         cfg_wdata,
  input  logic [ENC_W-1:0]    enc_pos,
  input  logic                enc_tick,
  input  logic [ROW_W-1:0]    row_pos,
  input  logic                row_go,
  output logic                row_ready,
  output logic                row_skip,
  input  logic [OFFSET_W-1:0] seam_offset,
  output logic [PIX_W-1:0]    vout_pix,
  output logic                vout_valid,
  input  logic                vout_ready,
  output logic                vout_first,
  input  logic                scan_clk,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // chains are stitched in the layout
  assign scan_out = 2'b00;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk_free;
  logic clk_core;
  logic clk_cam;

  clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_free)
  );

  clock_gate u_core_clock_gate (
    .clk         (clk_free),
    .enable      (core_clk_en),
    .test_enable (scan_en),
    .gclk        (clk_core)
  );

  clock_mux u_cam_clock_mux (
    .clk_func  (cam_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_cam)
  );

  // ========================================================================
  // Resets
  // ========================================================================

  logic regs_rst_n;
  logic alive_rst_n;
  logic datapath_rst_n;
  logic cam_core_rst_n;
  logic cam_run;
  logic flush_in_n;
  logic flush_rst_n;
  logic camera_rst_n;

  reset_sync u_regs_reset (
    .clk        (clk_free),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (regs_rst_n)
  );

  reset_sync u_alive_reset (
    .clk        (clk_cam),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (alive_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk        (clk_core),
    .rst_in_n   (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (datapath_rst_n)
  );

  // Both camera and datapath resets clear the FIFO read half and the partial
  // line, but only the datapath reset clears the stored lines and the warp.
  // The camera reset alone is brought into the core clock and synchronized,
  // so that it flushes the partial line at a clock edge, never in the middle
  // of a line store write or a line completion, and the read half after it.
  reset_sync u_camera_core_reset (
    .clk        (clk_core),
    .rst_in_n   (cam_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (cam_core_rst_n)
  );

  sync_bit u_flush_sync (
    .clk   (clk_core),
    .rst_n (datapath_rst_n),
    .d     (cam_core_rst_n),
    .q     (cam_run)
  );

  assign flush_in_n = core_rst_n && cam_run;

  reset_sync u_flush_reset (
    .clk        (clk_core),
    .rst_in_n   (flush_in_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (flush_rst_n)
  );

  reset_sync u_camera_reset (
    .clk        (clk_cam),
    .rst_in_n   (cam_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (camera_rst_n)
  );

  // activity toggle
  always_ff @(posedge clk_cam or negedge alive_rst_n) begin
    if (!alive_rst_n)
      cam_alive <= 1'b0;
    else
      cam_alive <= !cam_alive;
  end

  // ========================================================================
  // Registers
  // ========================================================================

  logic [15:0] k0;
  logic [15:0] k1;
  logic [15:0] k2;
  logic [9:0]  centre;
  logic [15:0] grid_offset;

  view_regs u_regs (
    .clk         (clk_free),
    .rst_n       (regs_rst_n),
    .scan_en     (scan_en),
    .cfg_wr      (cfg_wr),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .k0          (k0),
    .k1          (k1),
    .k2          (k2),
    .centre      (centre),
    .grid_offset (grid_offset)
  );

  // ========================================================================
  // Encoder position
  // ========================================================================

  // The copy runs behind its own gate on the ungated clock, and only rst_n
  // clears it, so a line that starts right after a datapath reset still gets
  // the last position. Until a position has been captured since rst_n the
  // resampler discards every pixel, since a line tagged then would carry a
  // position from before the first strobe.
  logic [ENC_W-1:0] enc_held;
  logic             enc_seen;
  logic             encoder_load;
  logic             encoder_clk;

  // The gate also opens during the reset, because a reset that starts low
  // without a falling edge acts in simulation only at clock edges.
  assign encoder_load = enc_tick || !regs_rst_n;

  clock_gate u_encoder_clock_gate (
    .clk         (clk_free),
    .enable      (encoder_load),
    .test_enable (scan_en),
    .gclk        (encoder_clk)
  );

  always_ff @(posedge encoder_clk or negedge regs_rst_n) begin
    if (!regs_rst_n) begin
      enc_held <= '0;
      enc_seen <= 1'b0;
    end else if (enc_tick) begin
      enc_held <= enc_pos;
      enc_seen <= 1'b1;
    end
  end

  // ========================================================================
  // Camera capture
  // ========================================================================

  logic           cam_valid;
  logic           cam_ready;
  logic [PIX_W:0] cam_word;
  logic           pix_valid;
  logic           pix_ready;
  logic [PIX_W:0] pix_word;

  cam_capture u_capture (
    .clk        (clk_cam),
    .rst_n      (camera_rst_n),
    .cam_pix    (cam_pix),
    .cam_lval   (cam_lval),
    .fifo_valid (cam_valid),
    .fifo_ready (cam_ready),
    .fifo_data  (cam_word)
  );

  cam_fifo u_cam_fifo (
    .cam_clk    (clk_cam),
    .cam_rst_n  (camera_rst_n),
    .wr_valid   (cam_valid),
    .wr_ready   (cam_ready),
    .wr_data    (cam_word),
    .core_clk   (clk_core),
    .core_rst_n (flush_rst_n),
    .rd_valid   (pix_valid),
    .rd_ready   (pix_ready),
    .rd_data    (pix_word)
  );

  // ========================================================================
  // Resampler
  // ========================================================================

  logic        warp_busy;
  logic        row_start;
  logic [2:0]  old_slot;
  logic [2:0]  new_slot;
  logic [5:0]  fa;
  logic        wr_valid;
  logic        wr_bank;
  logic [7:0]  wr_addr;
  logic [59:0] wr_data;
  logic [5:0]  wr_lanes;
  logic        write_active;
  logic [2:0]  write_slot;

  resampler u_resampler (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .flush        (!cam_run || !enc_seen),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_word),
    .enc_held     (enc_held),
    .grid_offset  (grid_offset),
    .row_pos      (row_pos),
    .row_go       (row_go),
    .row_ready    (row_ready),
    .row_skip     (row_skip),
    .warp_busy    (warp_busy),
    .row_start    (row_start),
    .old_slot     (old_slot),
    .new_slot     (new_slot),
    .fa           (fa),
    .wr_valid     (wr_valid),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_lanes     (wr_lanes),
    .write_active (write_active),
    .write_slot   (write_slot)
  );

  // ========================================================================
  // Line store
  // ========================================================================

  logic [1:0]       read_valid;
  logic [1:0][7:0]  read_addr;
  logic [1:0]       read_grant;
  logic [1:0]       word_valid;
  logic [1:0][7:0]  word_addr;
  logic [1:0][59:0] word_data;
  logic [1:0]       mem_enable;
  logic [1:0]       mem_write;
  logic [1:0][7:0]  mem_addr;
  logic [63:0]      mem_wdata;
  logic [63:0]      mem_wmask;
  logic [1:0][63:0] mem_rdata;

  line_store u_line_store (
    .clk        (clk_core),
    .rst_n      (datapath_rst_n),
    .scan_en    (scan_en),
    .wr_valid   (wr_valid),
    .wr_bank    (wr_bank),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .wr_lanes   (wr_lanes),
    .read_valid (read_valid),
    .read_addr  (read_addr),
    .read_grant (read_grant),
    .word_valid (word_valid),
    .word_addr  (word_addr),
    .word_data  (word_data),
    .mem_enable (mem_enable),
    .mem_write  (mem_write),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_wmask  (mem_wmask),
    .mem_rdata  (mem_rdata)
  );

  sram_256x64 u_line_even (
    .clk    (clk_core),
    .enable (mem_enable[0]),
    .write  (mem_write[0]),
    .addr   (mem_addr[0]),
    .wdata  (mem_wdata),
    .wmask  (mem_wmask),
    .rdata  (mem_rdata[0])
  );

  sram_256x64 u_line_odd (
    .clk    (clk_core),
    .enable (mem_enable[1]),
    .write  (mem_write[1]),
    .addr   (mem_addr[1]),
    .wdata  (mem_wdata),
    .wmask  (mem_wmask),
    .rdata  (mem_rdata[1])
  );

  // ========================================================================
  // Warp
  // ========================================================================

  logic [2:0] row_old_slot;
  logic [2:0] row_new_slot;

  warp u_warp (
    .clk          (clk_core),
    .rst_n        (datapath_rst_n),
    .scan_en      (scan_en),
    .row_start    (row_start),
    .k0           (k0),
    .k1           (k1),
    .k2           (k2),
    .centre       (centre),
    .seam_offset  (seam_offset),
    .old_slot     (old_slot),
    .new_slot     (new_slot),
    .fa           (fa),
    .busy         (warp_busy),
    .row_old_slot (row_old_slot),
    .row_new_slot (row_new_slot),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .word_valid   (word_valid),
    .word_addr    (word_addr),
    .word_data    (word_data),
    .vout_pix     (vout_pix),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_first   (vout_first)
  );

  // ========================================================================
  // Checks
  // ========================================================================

  a_no_read_of_written_slot: assert property (
    @(posedge clk_core) disable iff (!datapath_rst_n)
    warp_busy && write_active |-> write_slot != row_old_slot && write_slot != row_new_slot
  );

endmodule
