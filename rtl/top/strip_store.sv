// ==========================================================================
// strip_store.sv -- strip banks, bank arbiters and lockstep step control
// ==========================================================================

module strip_store
  import bis_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // row release
  input  logic                              row_go,
  input  logic [ROW_W-1:0]                  row_num,
  input  logic [VIEWS-1:0]                  present,
  input  logic [2:0]                        slot,
  input  logic [PIX_W-1:0]                  fill,
  input  logic [SEAMS*OFFSET_W-1:0]         offsets,
  output logic [VIEWS-1:0]                  present_row,
  output logic [PIX_W-1:0]                  fill_row,
  output logic [8:0]                        slot_base,
  output logic                              blend_idle,

  // lockstep step
  input  logic [VIEWS-1:0]                  stream_ok,
  input  logic [VIEWS-1:0]                  stream_idle,
  output logic                              take,
  output logic                              step_valid,
  output logic [9:0]                        step_x,

  // write slot reservations
  input  logic [VIEWS-1:0]                  resv_need,
  input  logic [VIEWS-1:0]                  resv_reg,
  input  logic [VIEWS-1:0][1:0]             resv_bank,
  output logic [VIEWS-1:0][1:0]             resv_busy,

  // seam word reads
  input  logic [VIEWS-1:0]                  seam_rd_req,
  input  logic [VIEWS-1:0][1:0]             seam_rd_bank,
  input  logic [VIEWS-1:0][8:0]             seam_rd_addr,
  output logic [VIEWS-1:0]                  seam_rd_grant,
  output logic [VIEWS-1:0]                  seam_rd_load,
  output logic [VIEWS-1:0][WORD_PIX*PIX_W-1:0] seam_rd_word,

  // word writes
  input  logic [VIEWS-1:0][1:0]             wr_req,
  input  logic [VIEWS-1:0][1:0][1:0]        wr_bank,
  input  logic [VIEWS-1:0][1:0][8:0]        wr_addr,
  input  logic [VIEWS-1:0][1:0][63:0]       wr_data,
  input  logic [VIEWS-1:0][1:0][63:0]       wr_mask,
  output logic [VIEWS-1:0][1:0]             wr_grant,

  // row output reads
  input  logic                              rd_req,
  input  logic [1:0]                        rd_bank,
  input  logic [8:0]                        rd_addr,
  output logic                              rd_gnt,
  output logic                              rd_valid,
  output logic [63:0]                       rd_data,

  // finished rows
  output logic                              row_done,
  output logic [2:0]                        done_slot,
  output logic [ROW_W-1:0]                  done_row,
  output logic [VIEWS-1:0]                  done_missing,
  output logic [SEAMS*OFFSET_W-1:0]         done_offsets
);

  // Read data of a granted request: request register, macro, and the
  // wrapper's output register.
  localparam int STRIP_RD_LATENCY = 3;

  localparam int BANKS       = 4;
  localparam int RESV_SLOTS  = 5;
  localparam int SEAM_PASS_X = VIEW_STEP - 16;

  // A view reaches bank b when its 512 columns overlap the bank's 464.
  function automatic bit reaches(int view, int bank_index);
    return VIEW_STEP * view <= BANK_COLS * (bank_index + 1) - 1
        && VIEW_STEP * view + LINE_PIX - 1 >= BANK_COLS * bank_index;
  endfunction

  // row state
  logic                                     row_active;
  logic [2:0]                               slot_row;
  logic [ROW_W-1:0]                         row_num_row;
  logic [SEAMS*OFFSET_W-1:0]                offsets_row;
  logic [9:0]                               x_head;
  logic                                     steps_done;

  // per bank
  logic [BANKS-1:0]                         bank_ok;
  logic [BANKS-1:0]                         bank_en;
  logic [BANKS-1:0]                         bank_we;
  logic [BANKS-1:0][8:0]                    bank_addr;
  logic [BANKS-1:0][63:0]                   bank_wdata;
  logic [BANKS-1:0][63:0]                   bank_wmask;
  logic [BANKS-1:0][63:0]                   bank_rdata;
  logic [BANKS-1:0]                         ro_grant;
  logic [BANKS-1:0][VIEWS-1:0]              seam_grant;
  logic [BANKS-1:0][VIEWS-1:0][1:0]         write_grant;
  logic [BANKS-1:0][VIEWS-1:0][1:0]         resv_held;
  logic [BANKS-1:0]                         ret_valid;
  logic [BANKS-1:0]                         ret_rowout;
  logic [BANKS-1:0][1:0]                    ret_view;
  logic [BANKS-1:0][8:0]                    write_word;
  logic [BANKS-1:0][WORD_PIX-1:0]           write_lanes;

  // clock gates
  logic                                     clk_row;

  // ========================================================================
  // Row state
  // ========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active  <= 1'b0;
      present_row <= '0;
      x_head      <= '0;
      step_valid  <= 1'b0;
      row_done    <= 1'b0;
    end else begin
      step_valid <= take;
      row_done   <= 1'b0;
      if (row_go) begin
        row_active  <= 1'b1;
        present_row <= present;
        x_head      <= '0;
      end else if (take) begin
        x_head <= x_head + 10'd1;
      end else if (row_active && steps_done && !step_valid && &stream_idle) begin
        row_active <= 1'b0;
        row_done   <= 1'b1;
      end
    end
  end

  clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (row_go),
    .test_enable (scan_en),
    .gclk        (clk_row)
  );

  always_ff @(posedge clk_row) begin
    if (row_go) begin
      slot_row    <= slot;
      slot_base   <= 9'(slot) * 9'(BANK_WORDS);
      row_num_row <= row_num;
      fill_row    <= fill;
      offsets_row <= offsets;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      step_x <= x_head;
    end
  end

  assign steps_done   = x_head == 10'(LINE_PIX);
  assign blend_idle   = !row_active;
  assign done_slot    = slot_row;
  assign done_row     = row_num_row;
  assign done_missing = ~present_row;
  assign done_offsets = offsets_row;

  // ========================================================================
  // Lockstep take
  // ========================================================================

  // Pixel x leaves every present view's buffer in the same cycle, and only
  // when every bank can place the seam writes that it brings.
  assign take = row_active && !steps_done && &stream_ok && &bank_ok;

  // ========================================================================
  // Bank arbiters
  // ========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // Views b-1 and b merge seam words into bank b.
    localparam bit HAS_LOW  = b >= 1 && b - 1 < SEAMS;
    localparam bit HAS_HIGH = b < SEAMS;
    localparam int LOW      = HAS_LOW ? b - 1 : 0;
    localparam int HIGH     = HAS_HIGH ? b : 0;

    // Reservation k is the write that the bank register takes k edges from
    // now. A take in this cycle may add writes at 4, 5 and 6 edges, which
    // puts every seam lane in its macro within six cycles of its port
    // register. Entry 6 is always free at the start of a cycle.
    logic [RESV_SLOTS:1]      slot_valid;
    logic [RESV_SLOTS:1][1:0] slot_view;
    logic [RESV_SLOTS:1]      slot_reg;

    logic                     low_new;
    logic                     high_new;
    logic                     both_new;
    logic                     put_high_5;
    logic                     put_high_4;
    logic                     put_6;
    logic [1:0]               put_6_view;
    logic                     put_6_reg;

    logic                     resv_write;
    logic                     seam_any;
    logic [1:0]               seam_view;
    logic                     plain_any;
    logic [1:0]               plain_view;
    logic                     plain_reg;
    logic                     ro_want;
    logic                     ro_blocked;
    logic [1:0]               write_view;
    logic                     write_reg;

    logic                     tag1_valid;
    logic                     tag1_rowout;
    logic [1:0]               tag1_view;
    logic                     tag2_valid;
    logic                     tag2_rowout;
    logic [1:0]               tag2_view;

    // ----------------------------------------------------------------------
    // Slot search for the head step
    // ----------------------------------------------------------------------

    logic                     low_held;
    logic                     high_held;

    // A lane rides on a write of its own register already placed at 4 or 5.
    always_comb begin
      low_held  = 1'b0;
      high_held = 1'b0;
      for (int k = 4; k <= RESV_SLOTS; k++) begin
        if (slot_valid[k] && slot_view[k] == 2'(LOW) && slot_reg[k] == resv_reg[LOW]) begin
          low_held = 1'b1;
        end
        if (slot_valid[k] && slot_view[k] == 2'(HIGH) && slot_reg[k] == resv_reg[HIGH]) begin
          high_held = 1'b1;
        end
      end
    end

    assign low_new  = HAS_LOW && resv_need[LOW] && resv_bank[LOW] == 2'(b) && !low_held;
    assign high_new = HAS_HIGH && resv_need[HIGH] && resv_bank[HIGH] == 2'(b) && !high_held;

    assign both_new    = low_new && high_new;
    assign put_6       = low_new || high_new;
    assign put_6_view  = low_new ? 2'(LOW) : 2'(HIGH);
    assign put_6_reg   = low_new ? resv_reg[LOW] : resv_reg[HIGH];
    assign put_high_5  = both_new && !slot_valid[5];
    assign put_high_4  = both_new && slot_valid[5] && !slot_valid[4];
    assign bank_ok[b]  = !both_new || put_high_5 || put_high_4;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= {1'b0, slot_valid[RESV_SLOTS:2]};
        if (take) begin
          if (put_6) begin
            slot_valid[5] <= 1'b1;
          end
          if (put_high_5) begin
            slot_valid[4] <= 1'b1;
          end
          if (put_high_4) begin
            slot_valid[3] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      slot_view <= {2'b00, slot_view[RESV_SLOTS:2]};
      slot_reg  <= {1'b0, slot_reg[RESV_SLOTS:2]};
      if (take) begin
        if (put_6) begin
          slot_view[5] <= put_6_view;
          slot_reg[5]  <= put_6_reg;
        end
        if (put_high_5) begin
          slot_view[4] <= 2'(HIGH);
          slot_reg[4]  <= resv_reg[HIGH];
        end
        if (put_high_4) begin
          slot_view[3] <= 2'(HIGH);
          slot_reg[3]  <= resv_reg[HIGH];
        end
      end
    end

    always_comb begin
      resv_held[b] = '0;
      for (int k = 1; k <= RESV_SLOTS; k++) begin
        if (slot_valid[k]) begin
          resv_held[b][slot_view[k]][slot_reg[k]] = 1'b1;
        end
      end
    end

    // ----------------------------------------------------------------------
    // Access of this cycle
    // ----------------------------------------------------------------------

    // Order: reserved seam write, seam read, plain word write, row output.
    assign resv_write = slot_valid[1];

    always_comb begin
      seam_any  = 1'b0;
      seam_view = '0;
      for (int v = VIEWS - 1; v >= 0; v--) begin
        if (reaches(v, b) && v < SEAMS && seam_rd_req[v] && seam_rd_bank[v] == 2'(b)) begin
          seam_any  = 1'b1;
          seam_view = 2'(v);
        end
      end
    end

    always_comb begin
      plain_any  = 1'b0;
      plain_view = '0;
      plain_reg  = 1'b0;
      for (int v = VIEWS - 1; v >= 0; v--) begin
        for (int r = 1; r >= 0; r--) begin
          if (reaches(v, b) && wr_req[v][r] && wr_bank[v][r] == 2'(b)) begin
            plain_any  = 1'b1;
            plain_view = 2'(v);
            plain_reg  = 1'(r);
          end
        end
      end
    end

    // Banks 1 and 2 take two seam streams at the end of a row, and those
    // cycles stay with the blend.
    assign ro_blocked = (b == 1 || b == 2) && row_active && x_head >= 10'(SEAM_PASS_X);
    assign ro_want    = rd_req && rd_bank == 2'(b) && !ro_blocked;

    assign write_view = resv_write ? slot_view[1] : plain_view;
    assign write_reg  = resv_write ? slot_reg[1] : plain_reg;

    always_comb begin
      seam_grant[b]  = '0;
      write_grant[b] = '0;
      ro_grant[b]    = 1'b0;
      if (resv_write) begin
        write_grant[b][write_view][write_reg] = 1'b1;
      end else if (seam_any) begin
        seam_grant[b][seam_view] = 1'b1;
      end else if (plain_any) begin
        write_grant[b][write_view][write_reg] = 1'b1;
      end else if (ro_want) begin
        ro_grant[b] = 1'b1;
      end
    end

    // ----------------------------------------------------------------------
    // Bank register at the macro pins
    // ----------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_en[b]  <= 1'b0;
        bank_we[b]  <= 1'b0;
        tag1_valid  <= 1'b0;
        tag2_valid  <= 1'b0;
        ret_valid[b] <= 1'b0;
      end else begin
        bank_en[b]   <= resv_write || seam_any || plain_any || ro_want;
        bank_we[b]   <= resv_write || (!seam_any && plain_any);
        tag1_valid   <= !resv_write && (seam_any || (!plain_any && ro_want));
        tag2_valid   <= tag1_valid;
        ret_valid[b] <= tag2_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (resv_write) begin
        bank_addr[b] <= wr_addr[write_view][write_reg];
      end else if (seam_any) begin
        bank_addr[b] <= seam_rd_addr[seam_view];
      end else if (plain_any) begin
        bank_addr[b] <= wr_addr[write_view][write_reg];
      end else begin
        bank_addr[b] <= rd_addr;
      end
      bank_wdata[b]  <= wr_data[write_view][write_reg];
      bank_wmask[b]  <= wr_mask[write_view][write_reg];
      tag1_rowout    <= !seam_any;
      tag1_view      <= seam_view;
      tag2_rowout    <= tag1_rowout;
      tag2_view      <= tag1_view;
      ret_rowout[b]  <= tag2_rowout;
      ret_view[b]    <= tag2_view;
    end

    assign write_word[b] = wr_addr[write_view][write_reg] - slot_base;

    always_comb begin
      for (int l = 0; l < WORD_PIX; l++) begin
        write_lanes[b][l] = wr_mask[write_view][write_reg][l*PIX_W];
      end
    end

    a_one_access: assert property (
      @(posedge clk) disable iff (!rst_n)
      $onehot0({resv_write, !resv_write && seam_any, !resv_write && !seam_any && plain_any, ro_grant[b]})
    );

    a_reserve_free_entry: assert property (
      @(posedge clk) disable iff (!rst_n)
      take && put_high_4 |-> !slot_valid[4]
    );

    a_plain_not_reserved: assert property (
      @(posedge clk) disable iff (!rst_n)
      resv_write |-> !wr_req[slot_view[1]][slot_reg[1]]
    );

  end

  // ========================================================================
  // Banks
  // ========================================================================

  sram_512x64 u_strip0 (
    .clk   (clk),
    .enable(bank_en[0]),
    .write (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .wmask (bank_wmask[0]),
    .rdata (bank_rdata[0])
  );

  sram_512x64 u_strip1 (
    .clk   (clk),
    .enable(bank_en[1]),
    .write (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .wmask (bank_wmask[1]),
    .rdata (bank_rdata[1])
  );

  sram_512x64 u_strip2 (
    .clk   (clk),
    .enable(bank_en[2]),
    .write (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .wmask (bank_wmask[2]),
    .rdata (bank_rdata[2])
  );

  sram_512x64 u_strip3 (
    .clk   (clk),
    .enable(bank_en[3]),
    .write (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .wmask (bank_wmask[3]),
    .rdata (bank_rdata[3])
  );

  // ========================================================================
  // Grants and returned words
  // ========================================================================

  always_comb begin
    seam_rd_grant = '0;
    wr_grant      = '0;
    resv_busy     = '0;
    rd_gnt        = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      seam_rd_grant = seam_rd_grant | seam_grant[b];
      wr_grant      = wr_grant | write_grant[b];
      resv_busy     = resv_busy | resv_held[b];
      rd_gnt        = rd_gnt | ro_grant[b];
    end
  end

  always_comb begin
    rd_valid     = 1'b0;
    rd_data      = bank_rdata[0];
    seam_rd_load = '0;
    seam_rd_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (ret_valid[b] && ret_rowout[b]) begin
        rd_valid = 1'b1;
        rd_data  = bank_rdata[b];
      end
    end
    for (int v = 0; v < SEAMS; v++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (reaches(v, b) && ret_valid[b] && !ret_rowout[b] && ret_view[b] == 2'(v)) begin
          seam_rd_load[v] = 1'b1;
          seam_rd_word[v] = bank_rdata[b][WORD_PIX*PIX_W-1:0];
        end
      end
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  // Lanes of the streaming row written so far, by bank and word, to count
  // the columns that reach the banks.
  logic [BANKS-1:0][BANK_WORDS-1:0][WORD_PIX-1:0] lanes_written;
  logic [11:0]                                    columns_written;
  logic [11:0]                                    columns_next;
  logic [BANKS-1:0][BANK_WORDS-1:0][WORD_PIX-1:0] lanes_next;
  logic                                           write_outside;

  always_comb begin
    lanes_next    = lanes_written;
    columns_next  = columns_written;
    write_outside = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (|write_grant[b]) begin
        if (write_word[b] >= 9'(BANK_WORDS)) begin
          write_outside = 1'b1;
        end else begin
          for (int l = 0; l < WORD_PIX; l++) begin
            if (write_lanes[b][l] && !lanes_next[b][write_word[b]][l]
                && (write_word[b] != 9'(BANK_WORDS - 1) || l < BANK_COLS - (BANK_WORDS - 1) * WORD_PIX)) begin
              lanes_next[b][write_word[b]][l] = 1'b1;
              columns_next = columns_next + 12'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_written   <= '0;
      columns_written <= '0;
    end else if (row_go) begin
      lanes_written   <= '0;
      columns_written <= '0;
    end else begin
      lanes_written   <= lanes_next;
      columns_written <= columns_next;
    end
  end

  a_row_columns: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_done |-> columns_written == 12'(ROW_PIX)
  );

  a_write_in_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    !write_outside
  );

  a_read_latency: assert property (
    @(posedge clk) disable iff (!rst_n)
    rd_valid == $past(rd_req && rd_gnt, STRIP_RD_LATENCY)
  );

  a_take_in_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> row_active && !row_go
  );

endmodule
