// ==========================================================================
// blend.sv -- one view's pixel port, seam weights and word merge
// ==========================================================================

module blend
  import bis_pkg::*;
#(
  parameter int VIEW = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // row release
  input  logic                  row_go,
  input  logic                  row_present,
  input  logic [VIEWS-1:0]      present_row,
  input  logic [PIX_W-1:0]      fill_row,
  input  logic [8:0]            slot_base,

  // view port
  input  logic [PIX_W-1:0]      vout_pix,
  input  logic                  vout_valid,
  input  logic                  vout_first,
  output logic                  vout_ready,
  output logic                  busy,

  // lockstep step
  output logic                  stream_ok,
  input  logic                  take,
  output logic [PIX_W-1:0]      port_pix,
  output logic                  idle,

  // write slot reservation for the head step
  output logic                  resv_need,
  output logic                  resv_reg,
  output logic [1:0]            resv_bank,
  input  logic [1:0]            resv_busy,

  // seam word read
  output logic                  rd_req,
  output logic [1:0]            rd_bank,
  output logic [8:0]            rd_addr,
  input  logic                  rd_grant,
  input  logic                  rd_load,
  input  logic [WORD_PIX*PIX_W-1:0] rd_word,

  // word registers toward the banks
  output logic [1:0]            wr_req,
  output logic [1:0][1:0]       wr_bank,
  output logic [1:0][8:0]       wr_addr,
  output logic [1:0][63:0]      wr_data,
  output logic [1:0][63:0]      wr_mask,
  input  logic [1:0]            wr_grant
);

  // ========================================================================
  // Column layout of this view
  // ========================================================================

  localparam int FIFO_DEPTH  = 4;
  localparam int START_COL   = VIEW_STEP * VIEW;
  localparam int START_BANK  = START_COL / BANK_COLS;
  localparam int START_WORD  = (START_COL % BANK_COLS) / WORD_PIX;
  localparam int START_LANE  = (START_COL % BANK_COLS) % WORD_PIX;
  localparam int SEAM_COL    = VIEW_STEP * (VIEW + 1);
  localparam int SEAM_BANK   = SEAM_COL / BANK_COLS;
  localparam int SEAM_WORD   = (SEAM_COL % BANK_COLS) / WORD_PIX;
  localparam int MERGE_X     = SEAM_BANK * BANK_COLS + SEAM_WORD * WORD_PIX - START_COL;
  localparam int LAST_WORD   = BANK_WORDS - 1;
  localparam int LAST_LANE   = BANK_COLS - LAST_WORD * WORD_PIX - 1;
  localparam bit HAS_LEFT    = VIEW > 0;
  localparam bit HAS_RIGHT   = VIEW < VIEWS - 1;
  localparam int LEFT_VIEW   = (VIEW + VIEWS - 1) % VIEWS;
  localparam int RIGHT_VIEW  = (VIEW + 1) % VIEWS;

  typedef enum logic [2:0] {
    FREE,
    READING,
    LOADED,
    OPEN,
    FULL,
    DRAIN
  } word_state_t;

  // view port and buffer
  logic                          row_go_q;
  logic                          ready_local;
  logic                          ready_next;
  logic                          accepted;
  logic                          busy_next;
  logic [8:0]                    rx_count;
  logic                          in_valid;
  logic [PIX_W-1:0]              in_pix;
  logic                          in_first;
  logic [PIX_W:0]                fifo_mem [FIFO_DEPTH];
  logic [1:0]                    fifo_wr_ptr;
  logic [1:0]                    fifo_rd_ptr;
  logic [2:0]                    fifo_count;
  logic                          fifo_push;
  logic                          fifo_pop;
  logic [PIX_W-1:0]              head_pix;
  logic                          head_first;

  // head step
  logic                          streaming;
  logic [9:0]                    x_head;
  logic [1:0]                    bank;
  logic [6:0]                    word;
  logic [2:0]                    lane;
  logic                          parity;
  logic                          self;
  logic                          left_present;
  logic                          right_present;
  logic                          right_seam;
  logic                          left_seam;
  logic                          merge_mode;
  logic                          act;
  logic                          add;
  logic                          merge_word;
  logic                          word_end;
  logic                          first;
  logic                          last;
  logic                          head_reg;
  logic [6:0]                    weight;
  logic                          reg_ok;
  logic                          pix_ok;

  // upcoming word for the seam read
  logic [2:0]                    lanes_left;
  logic [9:0]                    up_x;
  logic [1:0]                    up_bank;
  logic [6:0]                    up_word;
  logic                          up_merge;
  logic                          read_reg;

  // pipeline
  logic                          p_valid;
  logic                          p_act;
  logic                          p_add;
  logic                          p_merge;
  logic                          p_last;
  logic                          p_reg;
  logic [2:0]                    p_lane;
  logic [6:0]                    p_weight;
  logic [PIX_W-1:0]              p_pix;
  logic                          c_valid;
  logic                          c_add;
  logic                          c_merge;
  logic                          c_last;
  logic                          c_reg;
  logic [2:0]                    c_lane;
  logic [PIX_W-1:0]              c_value;

  // word registers
  word_state_t                   word_state [2];
  logic [1:0]                    word_merge;
  logic [1:0]                    word_short;
  logic [1:0][1:0]               word_bank;
  logic [1:0][8:0]               word_addr;
  logic [1:0][WORD_PIX-1:0]      word_valid;
  logic [1:0][WORD_PIX-1:0][PIX_W-1:0] word_data;

  // clock gates
  logic                          step_load;
  logic                          word_load;
  logic                          clk_buffer;
  logic                          clk_step;
  logic                          clk_port;
  logic                          clk_word;

  // ========================================================================
  // View port
  // ========================================================================

  // The blend starts one cycle after the release, from a copy of row_go
  // taken here. The first pixel of a view comes many cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_go_q <= 1'b0;
    end else begin
      row_go_q <= row_go;
    end
  end

  assign accepted = vout_valid && ready_local;

  always_comb begin
    busy_next = busy;
    if (row_go_q) begin
      busy_next = row_present;
    end else if (accepted && rx_count == 9'(LINE_PIX - 1)) begin
      busy_next = 1'b0;
    end
  end

  // Ready counts the pixel in the input register and one more in flight, but
  // not the pop of this cycle, so it never waits on the lockstep decision.
  // It is held twice: vout_ready drives the partition pin and can stand near
  // it, and ready_local stays with the logic here.
  assign ready_next = busy_next && (4'(fifo_count) + 4'(in_valid) + 4'(accepted) <= 4'(FIFO_DEPTH - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      rx_count    <= '0;
      vout_ready  <= 1'b0;
      ready_local <= 1'b0;
      in_valid    <= 1'b0;
    end else begin
      busy        <= busy_next;
      vout_ready  <= ready_next;
      ready_local <= ready_next;
      in_valid    <= accepted;
      if (row_go_q) begin
        rx_count <= '0;
      end else if (accepted) begin
        rx_count <= rx_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_pix   <= vout_pix;
    in_first <= vout_first;
  end

  // ========================================================================
  // Pixel buffer
  // ========================================================================

  assign fifo_push  = in_valid;
  assign fifo_pop   = take && self;
  assign head_pix   = fifo_mem[fifo_rd_ptr][PIX_W-1:0];
  assign head_first = fifo_mem[fifo_rd_ptr][PIX_W];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= '0;
      fifo_rd_ptr <= '0;
      fifo_count  <= '0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= fifo_wr_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= fifo_rd_ptr + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
    end
  end

  clock_gate u_buffer_clock_gate (
    .clk         (clk),
    .enable      (fifo_push),
    .test_enable (scan_en),
    .gclk        (clk_buffer)
  );

  always_ff @(posedge clk_buffer) begin
    if (fifo_push) begin
      fifo_mem[fifo_wr_ptr] <= {in_first, in_pix};
    end
  end

  // ========================================================================
  // Head step
  // ========================================================================

  assign self          = present_row[VIEW];
  assign left_present  = HAS_LEFT && present_row[LEFT_VIEW];
  assign right_present = HAS_RIGHT && present_row[RIGHT_VIEW];
  assign right_seam    = HAS_LEFT && x_head < 10'(OVERLAP);
  assign left_seam     = HAS_RIGHT && x_head >= 10'(VIEW_STEP);
  assign merge_mode    = self && right_present;

  // A missing view writes FILL outside the seams and nothing where a present
  // neighbour covers the seam. The right-hand side writes FILL in a seam that
  // has no present view at all.
  always_comb begin
    if (right_seam) begin
      act = self || !left_present;
    end else if (left_seam) begin
      act = self;
    end else begin
      act = 1'b1;
    end
  end

  assign add        = left_seam && merge_mode;
  assign merge_word = merge_mode && x_head >= 10'(MERGE_X);

  always_comb begin
    if (right_seam && self && left_present) begin
      weight = {1'b0, x_head[5:0]};
    end else if (add) begin
      weight = 7'(10'(LINE_PIX) - x_head);
    end else begin
      weight = 7'(OVERLAP);
    end
  end

  assign word_end = lane == 3'(WORD_PIX - 1) || (word == 7'(LAST_WORD) && lane == 3'(LAST_LANE));
  assign first    = act && (lane == '0 || x_head == '0 || (HAS_LEFT && x_head == 10'(OVERLAP) && !self && left_present));
  assign last     = act && (word_end || x_head == 10'(LINE_PIX - 1) || (HAS_RIGHT && x_head == 10'(VIEW_STEP - 1) && !self));
  assign head_reg = first ? ~parity : parity;

  // A new word needs its register written back (plain) or read in (seam).
  always_comb begin
    reg_ok = 1'b1;
    if (act && first) begin
      if (merge_word) begin
        reg_ok = word_state[head_reg] == LOADED;
      end else begin
        reg_ok = word_state[head_reg] == FREE;
      end
    end
  end

  assign pix_ok    = !self || fifo_count != '0;
  assign stream_ok = pix_ok && reg_ok;
  assign resv_need = streaming && act && merge_word;
  assign resv_reg  = head_reg;
  assign resv_bank = bank;

  // ========================================================================
  // Seam word read ahead
  // ========================================================================

  assign lanes_left = word == 7'(LAST_WORD) ? 3'(LAST_LANE + 1) - lane : 3'(WORD_PIX) - lane;
  assign up_x       = first ? x_head : x_head + 10'(lanes_left);

  always_comb begin
    up_bank = bank;
    up_word = word;
    if (!first) begin
      if (word == 7'(LAST_WORD)) begin
        up_bank = bank + 2'd1;
        up_word = '0;
      end else begin
        up_word = word + 7'd1;
      end
    end
  end

  // The next word of a seam goes to the register that the current word
  // does not hold.
  assign up_merge = merge_mode && up_x >= 10'(MERGE_X) && up_x < 10'(LINE_PIX);
  assign rd_req   = streaming && up_merge && word_state[~parity] == FREE;
  assign rd_bank  = up_bank;
  assign rd_addr  = slot_base + 9'(up_word);

  // ========================================================================
  // Step position
  // ========================================================================

  // take comes from the lockstep decision over all four views, late in the
  // cycle for a gate enable, and so do the port and word gates below. The
  // gate stays open while rst_n is low, so that the step registers are
  // cleared on the clock edges of the reset as before, also where rst_n
  // shows no falling edge.
  assign step_load = row_go_q || take || !rst_n;

  clock_gate u_step_clock_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gclk        (clk_step)
  );

  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      x_head    <= '0;
      bank      <= '0;
      word      <= '0;
      lane      <= '0;
      parity    <= 1'b0;
    end else if (row_go_q) begin
      streaming <= 1'b1;
      x_head    <= '0;
      bank      <= 2'(START_BANK);
      word      <= 7'(START_WORD);
      lane      <= 3'(START_LANE);
      parity    <= 1'b0;
    end else if (take) begin
      x_head <= x_head + 10'd1;
      if (x_head == 10'(LINE_PIX - 1)) begin
        streaming <= 1'b0;
      end
      if (first) begin
        parity <= ~parity;
      end
      if (word == 7'(LAST_WORD) && lane == 3'(LAST_LANE)) begin
        bank <= bank + 2'd1;
        word <= '0;
        lane <= '0;
      end else if (lane == 3'(WORD_PIX - 1)) begin
        word <= word + 7'd1;
        lane <= '0;
      end else begin
        lane <= lane + 3'd1;
      end
    end
  end

  // ========================================================================
  // Port register and weight
  // ========================================================================

  // The port register takes pixel x of every present view in one cycle.
  // Back-pressure stays in the buffer ahead of it, and from here each pixel
  // reaches its word register in two cycles.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      p_valid <= take;
      c_valid <= p_valid && p_act;
    end
  end

  clock_gate u_port_clock_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (clk_port)
  );

  always_ff @(posedge clk_port) begin
    if (take) begin
      p_pix    <= self ? head_pix : fill_row;
      p_act    <= act;
      p_add    <= add;
      p_merge  <= merge_word;
      p_last   <= last;
      p_reg    <= head_reg;
      p_lane   <= lane;
      p_weight <= weight;
    end
  end

  assign port_pix = p_pix;

  always_ff @(posedge clk) begin
    c_value <= PIX_W'((17'(p_pix) * 17'(p_weight)) >> 6);
    c_add   <= p_add;
    c_merge <= p_merge;
    c_last  <= p_last;
    c_reg   <= p_reg;
    c_lane  <= p_lane;
  end

  // ========================================================================
  // Word registers
  // ========================================================================

  logic [1:0] claim;
  logic [1:0] merge_in;
  logic [1:0] read_start;

  assign read_reg = ~parity;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      claim[r]      = take && first && head_reg == 1'(r);
      merge_in[r]   = c_valid && c_reg == 1'(r);
      read_start[r] = rd_grant && read_reg == 1'(r);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_state[0] <= FREE;
      word_state[1] <= FREE;
      word_merge    <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        unique case (word_state[r])
          FREE: begin
            if (claim[r]) begin
              word_state[r] <= OPEN;
              word_merge[r] <= 1'b0;
            end else if (read_start[r]) begin
              word_state[r] <= READING;
              word_merge[r] <= 1'b1;
            end
          end
          READING: begin
            if (rd_load) begin
              word_state[r] <= LOADED;
            end
          end
          LOADED: begin
            if (claim[r]) begin
              word_state[r] <= OPEN;
            end
          end
          OPEN: begin
            if (merge_in[r] && c_last) begin
              word_state[r] <= word_merge[r] ? DRAIN : FULL;
            end
          end
          FULL: begin
            if (wr_grant[r]) begin
              word_state[r] <= FREE;
            end
          end
          DRAIN: begin
            if (!resv_busy[r]) begin
              word_state[r] <= FREE;
            end
          end
          default: begin
            word_state[r] <= FREE;
          end
        endcase
      end
    end
  end

  // A read starts only on a grant of rd_req, so the request stands in for
  // the grant, which comes late from the bank arbiters.
  assign word_load = (take && first) || rd_req || c_valid || rd_load;

  clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gclk        (clk_word)
  );

  always_ff @(posedge clk_word) begin
    for (int r = 0; r < 2; r++) begin
      if (claim[r]) begin
        word_bank[r]  <= bank;
        word_addr[r]  <= slot_base + 9'(word);
        word_short[r] <= word == 7'(LAST_WORD);
        word_valid[r] <= '0;
      end else if (read_start[r]) begin
        word_bank[r]  <= up_bank;
        word_addr[r]  <= rd_addr;
        word_short[r] <= up_word == 7'(LAST_WORD);
        word_valid[r] <= '0;
      end else if (merge_in[r]) begin
        for (int l = 0; l < WORD_PIX; l++) begin
          if (c_lane == 3'(l)) begin
            word_valid[r][l] <= 1'b1;
          end
        end
      end

      if (rd_load && word_state[r] == READING) begin
        word_data[r] <= rd_word;
      end else if (merge_in[r]) begin
        for (int l = 0; l < WORD_PIX; l++) begin
          if (c_lane == 3'(l)) begin
            word_data[r][l] <= c_add ? word_data[r][l] + c_value : c_value;
          end
        end
      end
    end
  end

  // The unused lanes of a bank's last word and the top four bits are
  // written as zeros with every write.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      wr_req[r]  = word_state[r] == FULL;
      wr_bank[r] = word_bank[r];
      wr_addr[r] = word_addr[r];
      wr_data[r] = '0;
      wr_mask[r] = '0;
      wr_mask[r][63:WORD_PIX*PIX_W] = '1;
      for (int l = 0; l < WORD_PIX; l++) begin
        if (word_short[r] && l > LAST_LANE) begin
          wr_mask[r][l*PIX_W +: PIX_W] = '1;
        end else begin
          wr_data[r][l*PIX_W +: PIX_W] = word_data[r][l];
          wr_mask[r][l*PIX_W +: PIX_W] = {PIX_W{word_valid[r][l]}};
        end
      end
    end
  end

  assign idle = !streaming && !p_valid && !c_valid && word_state[0] == FREE && word_state[1] == FREE;

  // ========================================================================
  // Checks
  // ========================================================================

  // Age of the oldest seam lane not yet handed to its bank, counted from the
  // cycle it sat in the port register.
  logic [1:0]      seam_pending;
  logic [1:0][2:0] seam_age;

  for (genvar r = 0; r < 2; r++) begin : g_seam_age
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seam_pending[r] <= 1'b0;
        seam_age[r]     <= '0;
      end else if (c_valid && c_merge && c_reg == 1'(r) && (!seam_pending[r] || wr_grant[r])) begin
        seam_pending[r] <= 1'b1;
        seam_age[r]     <= 3'd2;
      end else if (wr_grant[r]) begin
        seam_pending[r] <= 1'b0;
      end else if (seam_pending[r]) begin
        seam_age[r] <= seam_age[r] + 3'd1;
      end
    end

    // A grant at age 4 reaches the bank register one edge later and the
    // macro the edge after, six edges after the port register.
    a_seam_six_cycles: assert property (
      @(posedge clk) disable iff (!rst_n)
      seam_pending[r] |-> seam_age[r] <= 3'd4
    );

    a_read_into_free: assert property (
      @(posedge clk) disable iff (!rst_n)
      read_start[r] |-> word_state[r] == FREE
    );
  end

  a_fifo_no_overflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_push |-> fifo_count < 3'(FIFO_DEPTH) || fifo_pop
  );

  a_fifo_no_underflow: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_pop |-> fifo_count != '0
  );

  a_first_pixel_aligned: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_pop |-> head_first == (x_head == '0)
  );

  a_take_ready: assert property (
    @(posedge clk) disable iff (!rst_n)
    take |-> streaming && stream_ok
  );

  a_idle_at_release: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_go_q |-> idle && fifo_count == '0 && !in_valid
  );

endmodule
