// ==========================================================================
// odell_bis.sv -- Odell-BIS top level, four views and the row assembly
// ==========================================================================

module odell_bis
  import bis_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        cam0_clk,
  input  logic [9:0]  cam0_pix,
  input  logic        cam0_lval,
  input  logic        cam1_clk,
  input  logic [9:0]  cam1_pix,
  input  logic        cam1_lval,
  input  logic        cam2_clk,
  input  logic [9:0]  cam2_pix,
  input  logic        cam2_lval,
  input  logic        cam3_clk,
  input  logic [9:0]  cam3_pix,
  input  logic        cam3_lval,

  input  logic [23:0] enc_pos,
  input  logic        enc_strobe,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic [15:0] cfg_data,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  output logic        strip_clk,
  output logic [31:0] strip_data,
  output logic        strip_valid,
  input  logic        strip_ready,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // clocks and resets
  logic                              clk;
  logic                              clk_host;
  logic                              core_rst_n;
  logic                              host_domain_rst_n;
  logic                              host_raw_rst_n;
  logic                              fifo_sync_rst_n;
  logic                              fifo_core_rst_n;
  logic                              toggle_rst_n;
  logic                              host_down;

  // encoder broadcast
  logic [ENC_W-1:0]                  enc_bcast;
  logic                              enc_tick;
  logic [VIEWS-1:0][ENC_W-1:0]       enc_view;
  logic [VIEWS-1:0]                  enc_tick_view;

  // configuration
  logic [VIEWS-1:0]                  view_cfg_wr;
  logic [5:0]                        cfg_addr;
  logic [15:0]                       cfg_wdata;
  logic [VIEWS-1:0]                  view_enable;
  logic [2:0]                        seam_ctrl;
  logic [PIX_W-1:0]                  fill;
  logic [15:0]                       seam_margin;
  logic [8:0]                        seam_window;

  // views
  logic [VIEWS-1:0]                  cam_clk;
  logic [VIEWS-1:0][PIX_W-1:0]       cam_pix;
  logic [VIEWS-1:0]                  cam_lval;
  logic [VIEWS-1:0]                  cam_alive;
  logic [VIEWS-1:0]                  view_clk_en;
  logic [VIEWS-1:0]                  view_core_rst_n;
  logic [VIEWS-1:0]                  view_cam_rst_n;
  logic [VIEWS-1:0]                  live;
  logic [VIEWS-1:0]                  row_ready;
  logic [VIEWS-1:0]                  row_skip;
  logic [VIEWS-1:0][OFFSET_W-1:0]    seam_offset;
  logic [VIEWS-1:0][PIX_W-1:0]       vout_pix;
  logic [VIEWS-1:0]                  vout_valid;
  logic [VIEWS-1:0]                  vout_ready;
  logic [VIEWS-1:0]                  vout_first;
  logic [VIEWS-1:0][1:0]             view_scan_out;

  // row release
  logic [ROW_W-1:0]                  row_pos;
  logic [VIEWS-1:0][ROW_W-1:0]       row_pos_view;
  logic                              row_go;
  logic [VIEWS-1:0]                  present;
  logic [VIEWS-1:0]                  view_row_go;
  logic [2:0]                        slot;
  logic                              blend_idle;
  logic                              offsets_ready;
  logic [SEAMS-1:0][OFFSET_W-1:0]    offset;
  logic [15:0]                       margin_row;

  // blend and strip store
  logic [VIEWS-1:0]                  view_busy;
  logic [VIEWS-1:0]                  present_row;
  logic [PIX_W-1:0]                  fill_row;
  logic [8:0]                        slot_base;
  logic [VIEWS-1:0]                  stream_ok;
  logic [VIEWS-1:0]                  stream_idle;
  logic                              take;
  logic                              step_valid;
  logic [9:0]                        step_x;
  logic [VIEWS-1:0][PIX_W-1:0]       port_pix;
  logic [VIEWS-1:0]                  resv_need;
  logic [VIEWS-1:0]                  resv_reg;
  logic [VIEWS-1:0][1:0]             resv_bank;
  logic [VIEWS-1:0][1:0]             resv_busy;
  logic [VIEWS-1:0]                  seam_rd_req;
  logic [VIEWS-1:0][1:0]             seam_rd_bank;
  logic [VIEWS-1:0][8:0]             seam_rd_addr;
  logic [VIEWS-1:0]                  seam_rd_grant;
  logic [VIEWS-1:0]                  seam_rd_load;
  logic [VIEWS-1:0][WORD_PIX*PIX_W-1:0] seam_rd_word;
  logic [VIEWS-1:0][1:0]             wr_req;
  logic [VIEWS-1:0][1:0][1:0]        wr_bank;
  logic [VIEWS-1:0][1:0][8:0]        wr_addr;
  logic [VIEWS-1:0][1:0][63:0]       wr_data;
  logic [VIEWS-1:0][1:0][63:0]       wr_mask;
  logic [VIEWS-1:0][1:0]             wr_grant;

  // seam search
  logic [SEAMS-1:0]                  seam_done;
  logic [SEAMS-1:0][4:0]             residual;

  // row output
  logic                              row_done;
  logic [2:0]                        done_slot;
  logic [ROW_W-1:0]                  done_row;
  logic [VIEWS-1:0]                  done_missing;
  logic [SEAMS*OFFSET_W-1:0]         done_offsets;
  logic                              rd_req;
  logic [1:0]                        rd_bank;
  logic [8:0]                        rd_addr;
  logic                              rd_gnt;
  logic                              rd_valid;
  logic [63:0]                       rd_data;
  logic                              slot_free;
  logic [2:0]                        free_slot;
  logic                              fifo_valid;
  logic [31:0]                       fifo_data;
  logic                              fifo_ready;

  // ========================================================================
  // Clock roots
  // ========================================================================

  clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  clock_mux u_host_clk_mux (
    .clk_func  (host_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_host)
  );

  clock_buf u_strip_clk_buf (
    .clk     (clk_host),
    .clk_out (strip_clk)
  );

  // ========================================================================
  // Reset synchronizers
  // ========================================================================

  reset_sync u_core_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (core_rst_n)
  );

  reset_sync u_host_rst_sync (
    .clk        (clk_host),
    .rst_in_n   (host_raw_rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (host_domain_rst_n)
  );

  // The core halves of the output and configuration FIFOs feed registers
  // that only rst_n clears, so their reset is asserted on a core_clk edge as
  // well as released on one. The raw host reset passes a two-flop
  // synchronizer, and in scan modes rst_n takes over as in reset_sync.
  sync_bit #(
    .STAGES (2)
  ) u_fifo_rst_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (host_raw_rst_n),
    .q     (fifo_sync_rst_n)
  );

  sg13g2_mux2_2 u_fifo_rst_mux (
    .A0 (fifo_sync_rst_n),
    .A1 (rst_n),
    .S  (scan_mode),
    .X  (fifo_core_rst_n)
  );

  reset_sync u_toggle_rst_sync (
    .clk        (clk_host),
    .rst_in_n   (rst_n),
    .scan_mode  (scan_mode),
    .scan_rst_n (rst_n),
    .rst_out_n  (toggle_rst_n)
  );

  // ========================================================================
  // Encoder, host and configuration
  // ========================================================================

  enc_sync u_enc_sync (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enc_pos_in    (enc_pos),
    .enc_strobe_in (enc_strobe),
    .enc_pos       (enc_bcast),
    .enc_tick      (enc_tick)
  );

  // One broadcast register per partition, so that each copy can stand
  // between the west edge and its partition and no path spans the die. These
  // copies, like those of row_pos, have no reset: they load on every edge of
  // the 16 cycles that rst_n is held, and a reset tree across the die would
  // bring back the long paths.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      enc_view[v]      <= enc_bcast;
      enc_tick_view[v] <= enc_tick;
    end
  end

  host_ctrl u_host_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .host_clk       (clk_host),
    .host_clk_rst_n (toggle_rst_n),
    .host_rst_n_in  (host_rst_n),
    .host_down      (host_down),
    .host_rst_n_out (host_raw_rst_n)
  );

  cfg_rx u_cfg_rx (
    .host_clk    (clk_host),
    .host_rst_n  (host_domain_rst_n),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_rst_n  (fifo_core_rst_n),
    .scan_en     (scan_en),
    .view_cfg_wr (view_cfg_wr),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .view_enable (view_enable),
    .seam_ctrl   (seam_ctrl),
    .fill        (fill),
    .seam_margin (seam_margin),
    .seam_window (seam_window)
  );

  // ========================================================================
  // View partitions
  // ========================================================================

  assign cam_clk  = {cam3_clk, cam2_clk, cam1_clk, cam0_clk};
  assign cam_pix  = {cam3_pix, cam2_pix, cam1_pix, cam0_pix};
  assign cam_lval = {cam3_lval, cam2_lval, cam1_lval, cam0_lval};

  assign seam_offset = {offset, OFFSET_W'(0)};

  view_ctrl u_view_ctrl0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cam_alive   (cam_alive[0]),
    .enable      (view_enable[0]),
    .busy        (view_busy[0]),
    .core_clk_en (view_clk_en[0]),
    .core_rst_n  (view_core_rst_n[0]),
    .cam_rst_n   (view_cam_rst_n[0]),
    .live        (live[0])
  );

  view_ctrl u_view_ctrl1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cam_alive   (cam_alive[1]),
    .enable      (view_enable[1]),
    .busy        (view_busy[1]),
    .core_clk_en (view_clk_en[1]),
    .core_rst_n  (view_core_rst_n[1]),
    .cam_rst_n   (view_cam_rst_n[1]),
    .live        (live[1])
  );

  view_ctrl u_view_ctrl2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cam_alive   (cam_alive[2]),
    .enable      (view_enable[2]),
    .busy        (view_busy[2]),
    .core_clk_en (view_clk_en[2]),
    .core_rst_n  (view_core_rst_n[2]),
    .cam_rst_n   (view_cam_rst_n[2]),
    .live        (live[2])
  );

  view_ctrl u_view_ctrl3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cam_alive   (cam_alive[3]),
    .enable      (view_enable[3]),
    .busy        (view_busy[3]),
    .core_clk_en (view_clk_en[3]),
    .core_rst_n  (view_core_rst_n[3]),
    .cam_rst_n   (view_cam_rst_n[3]),
    .live        (live[3])
  );

  // Only present views stream: a view that is still ready while it stops
  // must not start a row that the blend will not take.
  assign view_row_go = {VIEWS{row_go}} & present;

  // The awaited row reaches each partition through a register of its own,
  // like the encoder position. row_pos holds for many cycles before every
  // release, so the partitions still see the released row at row_go.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      row_pos_view[v] <= row_pos;
    end
  end

  bis_view u_view0 (
    .cam_clk     (cam_clk[0]),
    .cam_pix     (cam_pix[0]),
    .cam_lval    (cam_lval[0]),
    .core_clk    (clk),
    .core_clk_en (view_clk_en[0]),
    .rst_n       (rst_n),
    .core_rst_n  (view_core_rst_n[0]),
    .cam_rst_n   (view_cam_rst_n[0]),
    .cam_alive   (cam_alive[0]),
    .cfg_wr      (view_cfg_wr[0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .enc_pos     (enc_view[0]),
    .enc_tick    (enc_tick_view[0]),
    .row_pos     (row_pos_view[0]),
    .row_go      (view_row_go[0]),
    .row_ready   (row_ready[0]),
    .row_skip    (row_skip[0]),
    .seam_offset (seam_offset[0]),
    .vout_pix    (vout_pix[0]),
    .vout_valid  (vout_valid[0]),
    .vout_ready  (vout_ready[0]),
    .vout_first  (vout_first[0]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (view_scan_out[0])
  );

  bis_view u_view1 (
    .cam_clk     (cam_clk[1]),
    .cam_pix     (cam_pix[1]),
    .cam_lval    (cam_lval[1]),
    .core_clk    (clk),
    .core_clk_en (view_clk_en[1]),
    .rst_n       (rst_n),
    .core_rst_n  (view_core_rst_n[1]),
    .cam_rst_n   (view_cam_rst_n[1]),
    .cam_alive   (cam_alive[1]),
    .cfg_wr      (view_cfg_wr[1]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .enc_pos     (enc_view[1]),
    .enc_tick    (enc_tick_view[1]),
    .row_pos     (row_pos_view[1]),
    .row_go      (view_row_go[1]),
    .row_ready   (row_ready[1]),
    .row_skip    (row_skip[1]),
    .seam_offset (seam_offset[1]),
    .vout_pix    (vout_pix[1]),
    .vout_valid  (vout_valid[1]),
    .vout_ready  (vout_ready[1]),
    .vout_first  (vout_first[1]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (view_scan_out[1])
  );

  bis_view u_view2 (
    .cam_clk     (cam_clk[2]),
    .cam_pix     (cam_pix[2]),
    .cam_lval    (cam_lval[2]),
    .core_clk    (clk),
    .core_clk_en (view_clk_en[2]),
    .rst_n       (rst_n),
    .core_rst_n  (view_core_rst_n[2]),
    .cam_rst_n   (view_cam_rst_n[2]),
    .cam_alive   (cam_alive[2]),
    .cfg_wr      (view_cfg_wr[2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .enc_pos     (enc_view[2]),
    .enc_tick    (enc_tick_view[2]),
    .row_pos     (row_pos_view[2]),
    .row_go      (view_row_go[2]),
    .row_ready   (row_ready[2]),
    .row_skip    (row_skip[2]),
    .seam_offset (seam_offset[2]),
    .vout_pix    (vout_pix[2]),
    .vout_valid  (vout_valid[2]),
    .vout_ready  (vout_ready[2]),
    .vout_first  (vout_first[2]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (view_scan_out[2])
  );

  bis_view u_view3 (
    .cam_clk     (cam_clk[3]),
    .cam_pix     (cam_pix[3]),
    .cam_lval    (cam_lval[3]),
    .core_clk    (clk),
    .core_clk_en (view_clk_en[3]),
    .rst_n       (rst_n),
    .core_rst_n  (view_core_rst_n[3]),
    .cam_rst_n   (view_cam_rst_n[3]),
    .cam_alive   (cam_alive[3]),
    .cfg_wr      (view_cfg_wr[3]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .enc_pos     (enc_view[3]),
    .enc_tick    (enc_tick_view[3]),
    .row_pos     (row_pos_view[3]),
    .row_go      (view_row_go[3]),
    .row_ready   (row_ready[3]),
    .row_skip    (row_skip[3]),
    .seam_offset (seam_offset[3]),
    .vout_pix    (vout_pix[3]),
    .vout_valid  (vout_valid[3]),
    .vout_ready  (vout_ready[3]),
    .vout_first  (vout_first[3]),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (view_scan_out[3])
  );

  // The top's own two chains are stitched by the flow.
  assign scan_out = {2'b00, view_scan_out};

  // ========================================================================
  // Row release
  // ========================================================================

  // The strobe tick reaches row_sched through the copy for the second
  // partition, whose register stands nearest to it. It comes one cycle after
  // the encoder position that it marks, which row_sched allows for.
  row_sched u_row_sched (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .live          (live),
    .row_ready     (row_ready),
    .row_skip      (row_skip),
    .enc_pos       (enc_bcast),
    .enc_tick      (enc_tick_view[1]),
    .blend_idle    (blend_idle),
    .offsets_ready (offsets_ready),
    .host_down     (host_down),
    .slot_free     (slot_free),
    .free_slot     (free_slot),
    .row_pos       (row_pos),
    .row_go        (row_go),
    .present       (present),
    .slot          (slot)
  );

  // ========================================================================
  // Blend, one per view
  // ========================================================================

  blend #(
    .VIEW (0)
  ) u_blend0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .row_go      (row_go),
    .row_present (present[0]),
    .present_row (present_row),
    .fill_row    (fill_row),
    .slot_base   (slot_base),
    .vout_pix    (vout_pix[0]),
    .vout_valid  (vout_valid[0]),
    .vout_first  (vout_first[0]),
    .vout_ready  (vout_ready[0]),
    .busy        (view_busy[0]),
    .stream_ok   (stream_ok[0]),
    .take        (take),
    .port_pix    (port_pix[0]),
    .idle        (stream_idle[0]),
    .resv_need   (resv_need[0]),
    .resv_reg    (resv_reg[0]),
    .resv_bank   (resv_bank[0]),
    .resv_busy   (resv_busy[0]),
    .rd_req      (seam_rd_req[0]),
    .rd_bank     (seam_rd_bank[0]),
    .rd_addr     (seam_rd_addr[0]),
    .rd_grant    (seam_rd_grant[0]),
    .rd_load     (seam_rd_load[0]),
    .rd_word     (seam_rd_word[0]),
    .wr_req      (wr_req[0]),
    .wr_bank     (wr_bank[0]),
    .wr_addr     (wr_addr[0]),
    .wr_data     (wr_data[0]),
    .wr_mask     (wr_mask[0]),
    .wr_grant    (wr_grant[0])
  );

  blend #(
    .VIEW (1)
  ) u_blend1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .row_go      (row_go),
    .row_present (present[1]),
    .present_row (present_row),
    .fill_row    (fill_row),
    .slot_base   (slot_base),
    .vout_pix    (vout_pix[1]),
    .vout_valid  (vout_valid[1]),
    .vout_first  (vout_first[1]),
    .vout_ready  (vout_ready[1]),
    .busy        (view_busy[1]),
    .stream_ok   (stream_ok[1]),
    .take        (take),
    .port_pix    (port_pix[1]),
    .idle        (stream_idle[1]),
    .resv_need   (resv_need[1]),
    .resv_reg    (resv_reg[1]),
    .resv_bank   (resv_bank[1]),
    .resv_busy   (resv_busy[1]),
    .rd_req      (seam_rd_req[1]),
    .rd_bank     (seam_rd_bank[1]),
    .rd_addr     (seam_rd_addr[1]),
    .rd_grant    (seam_rd_grant[1]),
    .rd_load     (seam_rd_load[1]),
    .rd_word     (seam_rd_word[1]),
    .wr_req      (wr_req[1]),
    .wr_bank     (wr_bank[1]),
    .wr_addr     (wr_addr[1]),
    .wr_data     (wr_data[1]),
    .wr_mask     (wr_mask[1]),
    .wr_grant    (wr_grant[1])
  );

  blend #(
    .VIEW (2)
  ) u_blend2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .row_go      (row_go),
    .row_present (present[2]),
    .present_row (present_row),
    .fill_row    (fill_row),
    .slot_base   (slot_base),
    .vout_pix    (vout_pix[2]),
    .vout_valid  (vout_valid[2]),
    .vout_first  (vout_first[2]),
    .vout_ready  (vout_ready[2]),
    .busy        (view_busy[2]),
    .stream_ok   (stream_ok[2]),
    .take        (take),
    .port_pix    (port_pix[2]),
    .idle        (stream_idle[2]),
    .resv_need   (resv_need[2]),
    .resv_reg    (resv_reg[2]),
    .resv_bank   (resv_bank[2]),
    .resv_busy   (resv_busy[2]),
    .rd_req      (seam_rd_req[2]),
    .rd_bank     (seam_rd_bank[2]),
    .rd_addr     (seam_rd_addr[2]),
    .rd_grant    (seam_rd_grant[2]),
    .rd_load     (seam_rd_load[2]),
    .rd_word     (seam_rd_word[2]),
    .wr_req      (wr_req[2]),
    .wr_bank     (wr_bank[2]),
    .wr_addr     (wr_addr[2]),
    .wr_data     (wr_data[2]),
    .wr_mask     (wr_mask[2]),
    .wr_grant    (wr_grant[2])
  );

  blend #(
    .VIEW (3)
  ) u_blend3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .row_go      (row_go),
    .row_present (present[3]),
    .present_row (present_row),
    .fill_row    (fill_row),
    .slot_base   (slot_base),
    .vout_pix    (vout_pix[3]),
    .vout_valid  (vout_valid[3]),
    .vout_first  (vout_first[3]),
    .vout_ready  (vout_ready[3]),
    .busy        (view_busy[3]),
    .stream_ok   (stream_ok[3]),
    .take        (take),
    .port_pix    (port_pix[3]),
    .idle        (stream_idle[3]),
    .resv_need   (resv_need[3]),
    .resv_reg    (resv_reg[3]),
    .resv_bank   (resv_bank[3]),
    .resv_busy   (resv_busy[3]),
    .rd_req      (seam_rd_req[3]),
    .rd_bank     (seam_rd_bank[3]),
    .rd_addr     (seam_rd_addr[3]),
    .rd_grant    (seam_rd_grant[3]),
    .rd_load     (seam_rd_load[3]),
    .rd_word     (seam_rd_word[3]),
    .wr_req      (wr_req[3]),
    .wr_bank     (wr_bank[3]),
    .wr_addr     (wr_addr[3]),
    .wr_data     (wr_data[3]),
    .wr_mask     (wr_mask[3]),
    .wr_grant    (wr_grant[3])
  );

  // ========================================================================
  // Strip store
  // ========================================================================

  strip_store u_strip_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_go        (row_go),
    .row_num       (row_pos),
    .present       (present),
    .slot          (slot),
    .fill          (fill),
    .offsets       (offset),
    .present_row   (present_row),
    .fill_row      (fill_row),
    .slot_base     (slot_base),
    .blend_idle    (blend_idle),
    .stream_ok     (stream_ok),
    .stream_idle   (stream_idle),
    .take          (take),
    .step_valid    (step_valid),
    .step_x        (step_x),
    .resv_need     (resv_need),
    .resv_reg      (resv_reg),
    .resv_bank     (resv_bank),
    .resv_busy     (resv_busy),
    .seam_rd_req   (seam_rd_req),
    .seam_rd_bank  (seam_rd_bank),
    .seam_rd_addr  (seam_rd_addr),
    .seam_rd_grant (seam_rd_grant),
    .seam_rd_load  (seam_rd_load),
    .seam_rd_word  (seam_rd_word),
    .wr_req        (wr_req),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_grant      (wr_grant),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .row_done      (row_done),
    .done_slot     (done_slot),
    .done_row      (done_row),
    .done_missing  (done_missing),
    .done_offsets  (done_offsets)
  );

  // ========================================================================
  // Seam search and loop
  // ========================================================================

  seam_search u_seam0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .row_go     (row_go),
    .step_valid (step_valid),
    .step_x     (step_x),
    .left_pix   (port_pix[0]),
    .right_pix  (port_pix[1]),
    .margin     (margin_row),
    .done       (seam_done[0]),
    .residual   (residual[0])
  );

  seam_search u_seam1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .row_go     (row_go),
    .step_valid (step_valid),
    .step_x     (step_x),
    .left_pix   (port_pix[1]),
    .right_pix  (port_pix[2]),
    .margin     (margin_row),
    .done       (seam_done[1]),
    .residual   (residual[1])
  );

  seam_search u_seam2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .row_go     (row_go),
    .step_valid (step_valid),
    .step_x     (step_x),
    .left_pix   (port_pix[2]),
    .right_pix  (port_pix[3]),
    .margin     (margin_row),
    .done       (seam_done[2]),
    .residual   (residual[2])
  );

  seam_loop u_seam_loop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .row_go        (row_go),
    .present       (present),
    .seam_ctrl     (seam_ctrl),
    .seam_margin   (seam_margin),
    .seam_window   (seam_window),
    .seam_done     (seam_done),
    .residual      (residual),
    .margin_row    (margin_row),
    .offset        (offset),
    .offsets_ready (offsets_ready)
  );

  // ========================================================================
  // Row output
  // ========================================================================

  row_out u_row_out (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .host_down    (host_down),
    .row_done     (row_done),
    .done_slot    (done_slot),
    .done_row     (done_row),
    .done_missing (done_missing),
    .done_offsets (done_offsets),
    .rd_req       (rd_req),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .slot_free    (slot_free),
    .free_slot    (free_slot),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_ready   (fifo_ready)
  );

  out_fifo u_out_fifo (
    .core_clk    (clk),
    .core_rst_n  (fifo_core_rst_n),
    .wr_valid    (fifo_valid),
    .wr_ready    (fifo_ready),
    .wr_data     (fifo_data),
    .host_clk    (clk_host),
    .host_rst_n  (host_domain_rst_n),
    .strip_data  (strip_data),
    .strip_valid (strip_valid),
    .strip_ready (strip_ready),
    .scan_en     (scan_en)
  );

endmodule
