// ==========================================================================
// out_fifo.sv -- row word FIFO from core clock to host clock
// ==========================================================================

module out_fifo
  import bis_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        host_clk,
  input  logic        host_rst_n,
  output logic [31:0] strip_data,
  output logic        strip_valid,
  input  logic        strip_ready,
  input  logic        scan_en
);

  // Four words in flight or waiting cover the three-cycle read loop (issue,
  // macro, output register) and let the port move a word in each cycle.
  localparam int PREFETCH = 4;

  logic        accept;
  logic        advance;
  logic        word_valid;
  logic [31:0] word_data;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        wr_push;
  logic        wr_full;
  logic [7:0]  wr_addr;
  logic        issue;
  logic        rd_empty;
  logic [7:0]  rd_addr;
  logic [31:0] ram_data;
  logic [1:0]  read_pipe;
  logic        ram_valid;
  logic [2:0]  pending;
  logic [31:0] queue_data [PREFETCH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        out_free;
  logic        from_queue;
  logic        from_ram;
  logic        load_out;
  logic        queue_push;

  // clock gates
  logic        spare_load;
  logic        clk_spare;
  logic        clk_queue;

  // ========================================================================
  // Pointers and storage
  // ========================================================================

  async_fifo_ptr #(
    .AW (8)
  ) u_ptr (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_push  (wr_push),
    .wr_full  (wr_full),
    .wr_addr  (wr_addr),
    .rd_clk   (host_clk),
    .rd_rst_n (host_rst_n),
    .rd_pop   (issue),
    .rd_empty (rd_empty),
    .rd_addr  (rd_addr)
  );

  sram_2p_256x32 u_ram (
    .wr_clk    (core_clk),
    .wr_enable (wr_push),
    .wr_addr   (wr_addr),
    .wr_data   (word_data),
    .rd_clk    (host_clk),
    .rd_enable (issue),
    .rd_addr   (rd_addr),
    .rd_data   (ram_data)
  );

  // ========================================================================
  // Write half
  // ========================================================================

  // wr_ready is a register to keep the full flag's Gray decode out of the
  // writer's logic. A word taken while the FIFO refuses the previous one
  // waits in the spare register, and ready then drops.
  assign accept  = wr_valid && wr_ready;
  assign advance = !word_valid || !wr_full;
  assign wr_push = word_valid && !wr_full;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
      wr_ready    <= 1'b0;
    end else begin
      if (advance) begin
        word_valid  <= spare_valid || accept;
        spare_valid <= 1'b0;
        wr_ready    <= 1'b1;
      end else begin
        spare_valid <= spare_valid || accept;
        wr_ready    <= !(spare_valid || accept);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      word_data <= spare_valid ? spare_data : wr_data;
    end
  end

  assign spare_load = !advance && accept;

  clock_gate u_spare_clock_gate (
    .clk         (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (clk_spare)
  );

  always_ff @(posedge clk_spare) begin
    if (!advance && accept) begin
      spare_data <= wr_data;
    end
  end

  // ========================================================================
  // Read half
  // ========================================================================

  // pending counts words read and not yet in the output register
  assign issue = !rd_empty && pending < 3'(PREFETCH);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], issue};
    end
  end

  assign ram_valid = read_pipe[1];

  // strip_ready reaches only the load of the output register and the
  // queue's read side, which keeps the port's input path short.
  assign out_free   = !strip_valid || strip_ready;
  assign from_queue = out_free && queue_count != '0;
  assign from_ram   = out_free && queue_count == '0 && ram_valid;
  assign load_out   = from_queue || from_ram;
  assign queue_push = ram_valid && !from_ram;

  // prefetch queue
  clock_gate u_queue_clock_gate (
    .clk         (host_clk),
    .enable      (queue_push),
    .test_enable (scan_en),
    .gclk        (clk_queue)
  );

  always_ff @(posedge clk_queue) begin
    if (queue_push) begin
      queue_data[queue_tail] <= ram_data;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      pending     <= '0;
    end else begin
      queue_tail  <= queue_tail + 2'(queue_push);
      queue_head  <= queue_head + 2'(from_queue);
      queue_count <= queue_count + 3'(queue_push) - 3'(from_queue);
      pending     <= pending + 3'(issue) - 3'(load_out);
    end
  end

  // output register
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      strip_valid <= 1'b0;
      strip_data  <= '0;
    end else begin
      strip_valid <= load_out || !out_free;
      if (load_out) begin
        strip_data <= from_queue ? queue_data[queue_head] : ram_data;
      end
    end
  end

  // ========================================================================
  // Transfer checks
  // ========================================================================

  a_push_not_full: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    wr_push |-> !wr_full
  );

  a_no_word_lost: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    !(spare_valid && accept)
  );

  a_writer_holds: assert property (
    @(posedge core_clk) disable iff (!core_rst_n)
    wr_valid && !wr_ready |=> wr_valid && $stable(wr_data)
  );

  a_queue_room: assert property (
    @(posedge host_clk) disable iff (!host_rst_n)
    queue_push |-> queue_count < 3'(PREFETCH) || from_queue
  );

  a_pending_bound: assert property (
    @(posedge host_clk) disable iff (!host_rst_n)
    pending <= 3'(PREFETCH)
  );

  a_strip_held: assert property (
    @(posedge host_clk) disable iff (!host_rst_n)
    strip_valid && !strip_ready |=> strip_valid && $stable(strip_data)
  );

endmodule
