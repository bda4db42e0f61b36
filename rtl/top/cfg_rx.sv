// ==========================================================================
// cfg_rx.sv -- configuration packet receiver and top registers
// ==========================================================================

module cfg_rx
  import bis_pkg::*;
(
  input  logic             host_clk,
  input  logic             host_rst_n,
  input  logic [15:0]      cfg_data,
  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_rst_n,
  input  logic             scan_en,
  output logic [VIEWS-1:0] view_cfg_wr,
  output logic [5:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  output logic [VIEWS-1:0] view_enable,
  output logic [2:0]       seam_ctrl,
  output logic [9:0]       fill,
  output logic [15:0]      seam_margin,
  output logic [8:0]       seam_window
);

  // targets
  localparam logic [2:0] TARGET_ALL = 3'd4;
  localparam logic [2:0] TARGET_TOP = 3'd7;

  // top register addresses
  localparam logic [5:0] ADDR_VIEW_ENABLE = 6'h00;
  localparam logic [5:0] ADDR_SEAM_CTRL   = 6'h01;
  localparam logic [5:0] ADDR_FILL        = 6'h02;
  localparam logic [5:0] ADDR_SEAM_MARGIN = 6'h03;
  localparam logic [5:0] ADDR_SEAM_WINDOW = 6'h04;

  logic             accept;
  logic             advance;
  logic             word_valid;
  logic [15:0]      word_data;
  logic             spare_valid;
  logic [15:0]      spare_data;
  logic             fifo_wr_ready;
  logic             fifo_rd_valid;
  logic [15:0]      fifo_rd_data;
  logic             second_word;
  logic             packet_done;
  logic [2:0]       head_target;
  logic [5:0]       head_addr;
  logic [2:0]       packet_target;
  logic [5:0]       packet_addr;
  logic [15:0]      packet_data;
  logic             write_valid;
  logic [2:0]       write_target;
  logic [5:0]       write_addr;
  logic [15:0]      write_data;
  logic [VIEWS-1:0] write_views;

  // clock gates
  logic             spare_load;
  logic             register_load;
  logic             clk_spare;
  logic             clk_register;

  // ========================================================================
  // Host side input stage
  // ========================================================================

  // A word accepted while the FIFO refuses the previous one waits in the
  // spare register, and the registered cfg_ready then drops.
  assign accept  = cfg_valid && cfg_ready;
  assign advance = !word_valid || fifo_wr_ready;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
      cfg_ready   <= 1'b0;
    end else begin
      if (advance) begin
        word_valid  <= spare_valid || accept;
        spare_valid <= 1'b0;
        cfg_ready   <= 1'b1;
      end else begin
        spare_valid <= spare_valid || accept;
        cfg_ready   <= !(spare_valid || accept);
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (advance) begin
      word_data <= spare_valid ? spare_data : cfg_data;
    end
  end

  assign spare_load = !advance && accept;

  clock_gate u_spare_clock_gate (
    .clk         (host_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (clk_spare)
  );

  always_ff @(posedge clk_spare) begin
    if (!advance && accept) begin
      spare_data <= cfg_data;
    end
  end

  // ========================================================================
  // Clock crossing
  // ========================================================================

  async_fifo #(
    .W  (16),
    .AW (3)
  ) u_fifo (
    .wr_clk   (host_clk),
    .wr_rst_n (host_rst_n),
    .wr_valid (word_valid),
    .wr_ready (fifo_wr_ready),
    .wr_data  (word_data),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (fifo_rd_valid),
    .rd_ready (1'b1),
    .rd_data  (fifo_rd_data)
  );

  // ========================================================================
  // Packet decoder
  // ========================================================================

  // The decoder is cleared with the FIFO's core half. The first word after
  // a host domain reset therefore starts a new packet.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      second_word <= 1'b0;
      packet_done <= 1'b0;
    end else begin
      packet_done <= fifo_rd_valid && second_word;
      if (fifo_rd_valid) begin
        second_word <= !second_word;
      end
    end
  end

  // The packet fields have no reset, and only the write strobe passes into
  // the registers that rst_n alone clears, through two flops. The decoder's
  // reset is asserted on a core_clk edge, so a host reset during a write
  // drops the write whole or lets it through whole, and never leaves a
  // register half written.
  always_ff @(posedge clk) begin
    if (fifo_rd_valid && !second_word) begin
      head_target <= fifo_rd_data[10:8];
      head_addr   <= fifo_rd_data[5:0];
    end
    if (fifo_rd_valid && second_word) begin
      packet_target <= head_target;
      packet_addr   <= head_addr;
      packet_data   <= fifo_rd_data;
    end
    write_target <= packet_target;
    write_addr   <= packet_addr;
    write_data   <= packet_data;
  end

  sync_bit #(
    .STAGES (2)
  ) u_sync_write (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (packet_done),
    .q     (write_valid)
  );

  // ========================================================================
  // Register writes
  // ========================================================================

  always_comb begin
    write_views = '0;
    if (write_valid) begin
      if (write_target == TARGET_ALL) begin
        write_views = '1;
      end else if (write_target < TARGET_ALL) begin
        write_views[write_target[1:0]] = 1'b1;
      end
    end
  end

  // view_cfg_wr also loads as it falls back to zero. The gate stays open
  // while rst_n is low, so that the registers are cleared on the clock
  // edges of the reset as before, also where rst_n shows no falling edge.
  assign register_load = write_valid || view_cfg_wr != '0 || !rst_n;

  clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (register_load),
    .test_enable (scan_en),
    .gclk        (clk_register)
  );

  // A host domain reset keeps these registers, which only rst_n clears.
  always_ff @(posedge clk_register or negedge rst_n) begin
    if (!rst_n) begin
      view_cfg_wr <= '0;
      cfg_addr    <= '0;
      cfg_wdata   <= '0;
      view_enable <= 4'hF;
      seam_ctrl   <= 3'h5;
      fill        <= 10'h000;
      seam_margin <= 16'h0020;
      seam_window <= 9'h080;
    end else begin
      view_cfg_wr <= write_views;
      if (write_views != '0) begin
        cfg_addr  <= write_addr;
        cfg_wdata <= write_data;
      end
      if (write_valid && write_target == TARGET_TOP) begin
        case (write_addr)
          ADDR_VIEW_ENABLE: view_enable <= write_data[VIEWS-1:0];
          ADDR_SEAM_CTRL:   seam_ctrl   <= write_data[2:0];
          ADDR_FILL:        fill        <= write_data[9:0];
          ADDR_SEAM_MARGIN: seam_margin <= write_data;
          ADDR_SEAM_WINDOW: seam_window <= write_data[8:0];
          default:          ;
        endcase
      end
    end
  end

  // ========================================================================
  // Interface checks
  // ========================================================================

  a_ready_in_reset: assert property (
    @(posedge host_clk)
    !host_rst_n |-> !cfg_ready
  );

  a_no_word_lost: assert property (
    @(posedge host_clk) disable iff (!host_rst_n)
    !(spare_valid && accept)
  );

  a_word_held: assert property (
    @(posedge host_clk) disable iff (!host_rst_n)
    word_valid && !fifo_wr_ready |=> word_valid && $stable(word_data)
  );

endmodule
