// ==========================================================================
// row_out.sv -- finished row queue, header and pixel word packing
// ==========================================================================

module row_out
  import bis_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      host_down,
  input  logic                      row_done,
  input  logic [2:0]                done_slot,
  input  logic [ROW_W-1:0]          done_row,
  input  logic [VIEWS-1:0]          done_missing,
  input  logic [SEAMS*OFFSET_W-1:0] done_offsets,
  output logic                      rd_req,
  output logic [1:0]                rd_bank,
  output logic [8:0]                rd_addr,
  input  logic                      rd_gnt,
  input  logic                      rd_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]               rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      slot_free,
  output logic [2:0]                free_slot,
  output logic                      fifo_valid,
  output logic [31:0]               fifo_data,
  input  logic                      fifo_ready
);

  localparam int         RAW_DEPTH  = 4;
  localparam int         RAW_W      = WORD_PIX * PIX_W;
  localparam int         SHORT_W    = (BANK_COLS - (BANK_WORDS - 1) * WORD_PIX) * PIX_W;
  localparam int         ACC_W      = 96;
  localparam logic [1:0] LAST_BANK  = 2'(ROW_PIX / BANK_COLS - 1);
  localparam logic [6:0] LAST_WORD  = 7'(BANK_WORDS - 1);
  localparam logic [9:0] LAST_OUT   = 10'(ROW_WORDS - 1);
  localparam logic [6:0] WORD_BITS  = 7'd32;
  localparam logic [6:0] HEAD_BITS  = 7'(HEADER_WORDS * 32);
  localparam logic [6:0] LOAD_LIMIT = 7'(ACC_W - RAW_W);

  typedef enum logic [1:0] {
    IDLE,
    HEAD,
    SEND,
    CUT
  } state_t;

  // finished row queue
  logic [2:0]                queue_slot    [STRIP_ROWS];
  logic [ROW_W-1:0]          queue_row     [STRIP_ROWS];
  logic [VIEWS-1:0]          queue_missing [STRIP_ROWS];
  logic [SEAMS*OFFSET_W-1:0] queue_offsets [STRIP_ROWS];
  logic [2:0]                queue_head;
  logic [2:0]                queue_tail;
  logic [2:0]                queue_count;
  logic                      queue_pop;

  // current row
  state_t                    state;
  logic [2:0]                row_slot;
  logic [ROW_W-1:0]          row_num;
  logic [VIEWS-1:0]          row_missing;
  logic [SEAMS*OFFSET_W-1:0] row_offsets;
  logic                      slot_held;
  logic [ROW_W-1:0]          last_row;
  logic                      row_sent;
  logic [ROW_W-1:0]          row_gap;
  logic [7:0]                dropped;
  logic [8:0]                slot_base;

  // bank reads
  logic                      reading;
  logic [6:0]                read_word;
  logic [8:0]                read_base;
  logic [2:0]                in_flight;
  logic [1:0]                return_bank;
  logic [6:0]                return_word;
  logic                      return_short;
  logic                      return_last;
  logic                      read_grant;

  // returned words
  logic [RAW_W-1:0]          raw_data  [RAW_DEPTH];
  logic                      raw_short [RAW_DEPTH];
  logic [1:0]                raw_head;
  logic [1:0]                raw_tail;
  logic [2:0]                raw_count;
  logic                      raw_push;
  logic [RAW_W-1:0]          raw_word;

  // bit accumulator
  logic [ACC_W-1:0]          acc;
  logic [6:0]                acc_bits;
  logic [9:0]                words_out;
  logic                      pop;
  logic                      load;
  logic                      row_end;
  logic [ACC_W-1:0]          acc_kept;
  logic [6:0]                bits_kept;
  logic [6:0]                bits_added;
  logic [ACC_W-1:0]          acc_added;

  // clock gates
  logic                      queue_move;
  logic                      state_load;
  logic                      read_load;
  logic                      clk_queue;
  logic                      clk_queue_pointer;
  logic                      clk_row;
  logic                      clk_state;
  logic                      clk_read;
  logic                      clk_return;

  // ========================================================================
  // Finished row queue
  // ========================================================================

  // Six entries suffice because each queued row holds one of the six strip
  // rows.
  // The gates of registers with a reset stay open while rst_n is low, so
  // that they are cleared on the clock edges of the reset as before, also
  // where rst_n shows no falling edge.
  assign queue_pop  = state == IDLE && queue_count != '0;
  assign queue_move = row_done || queue_pop || !rst_n;

  clock_gate u_queue_clock_gate (
    .clk         (clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gclk        (clk_queue)
  );

  clock_gate u_queue_pointer_clock_gate (
    .clk         (clk),
    .enable      (queue_move),
    .test_enable (scan_en),
    .gclk        (clk_queue_pointer)
  );

  always_ff @(posedge clk_queue) begin
    if (row_done) begin
      queue_slot[queue_tail]    <= done_slot;
      queue_row[queue_tail]     <= done_row;
      queue_missing[queue_tail] <= done_missing;
      queue_offsets[queue_tail] <= done_offsets;
    end
  end

  always_ff @(posedge clk_queue_pointer or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (row_done) begin
        queue_tail <= (queue_tail == 3'(STRIP_ROWS - 1)) ? '0 : queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(STRIP_ROWS - 1)) ? '0 : queue_head + 3'd1;
      end
      queue_count <= queue_count + 3'(row_done) - 3'(queue_pop);
    end
  end

  // ========================================================================
  // Header fields
  // ========================================================================

  assign row_gap = row_num - last_row - ROW_W'(1);

  always_comb begin
    if (!row_sent) begin
      dropped = '0;
    end else if (row_gap[ROW_W-1:8] != '0) begin
      dropped = '1;
    end else begin
      dropped = row_gap[7:0];
    end
  end

  always_comb begin
    case (row_slot)
      3'd1:    slot_base = 9'(1 * BANK_WORDS);
      3'd2:    slot_base = 9'(2 * BANK_WORDS);
      3'd3:    slot_base = 9'(3 * BANK_WORDS);
      3'd4:    slot_base = 9'(4 * BANK_WORDS);
      3'd5:    slot_base = 9'(5 * BANK_WORDS);
      default: slot_base = 9'd0;
    endcase
  end

  // ========================================================================
  // Row sequence
  // ========================================================================

  assign row_end = state == SEND && pop && words_out == LAST_OUT;

  clock_gate u_row_clock_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gclk        (clk_row)
  );

  always_ff @(posedge clk_row) begin
    if (queue_pop) begin
      row_slot    <= queue_slot[queue_head];
      row_num     <= queue_row[queue_head];
      row_missing <= queue_missing[queue_head];
      row_offsets <= queue_offsets[queue_head];
    end
  end

  assign state_load = slot_free || queue_pop || state == HEAD || (state == SEND && host_down) || row_end
                   || (state == CUT && in_flight == '0) || (rd_valid && return_last) || !rst_n;

  clock_gate u_state_clock_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gclk        (clk_state)
  );

  // The slot goes back after its last read has returned. While the host
  // domain is down, queued rows are freed one a cycle and a cut row once
  // its reads in flight have returned.
  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      slot_held <= 1'b0;
      last_row  <= '0;
      row_sent  <= 1'b0;
      slot_free <= 1'b0;
      free_slot <= '0;
    end else begin
      slot_free <= 1'b0;

      case (state)
        IDLE: begin
          if (queue_pop) begin
            if (host_down) begin
              slot_free <= 1'b1;
              free_slot <= queue_slot[queue_head];
            end else begin
              state     <= HEAD;
              slot_held <= 1'b1;
            end
          end
        end

        HEAD: begin
          state <= host_down ? CUT : SEND;
        end

        SEND: begin
          if (host_down) begin
            state <= CUT;
          end else if (row_end) begin
            state    <= IDLE;
            last_row <= row_num;
            row_sent <= 1'b1;
          end
        end

        CUT: begin
          if (in_flight == '0) begin
            state     <= IDLE;
            slot_held <= 1'b0;
            slot_free <= slot_held;
            free_slot <= row_slot;
          end
        end
      endcase

      if (rd_valid && return_last) begin
        slot_held <= 1'b0;
        slot_free <= 1'b1;
        free_slot <= row_slot;
      end
    end
  end

  // ========================================================================
  // Bank reads
  // ========================================================================

  // A read is asked for only when its word has a place in the return queue.
  assign rd_req     = state == SEND && reading && raw_count + in_flight < 3'(RAW_DEPTH);
  assign read_grant = rd_req && rd_gnt;

  assign return_short = return_word == LAST_WORD;
  assign return_last  = return_short && return_bank == LAST_BANK;

  // A grant needs a request, so rd_req stands in for the grant, which comes
  // late from the bank arbiters.
  assign read_load = state == HEAD || (state != SEND && reading) || rd_req || rd_valid || !rst_n;

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      rd_bank     <= '0;
      rd_addr     <= '0;
      read_word   <= '0;
      read_base   <= '0;
      in_flight   <= '0;
      return_bank <= '0;
      return_word <= '0;
    end else begin
      in_flight <= in_flight + 3'(read_grant) - 3'(rd_valid);

      if (state == HEAD) begin
        reading     <= 1'b1;
        rd_bank     <= '0;
        rd_addr     <= slot_base;
        read_word   <= '0;
        read_base   <= slot_base;
        return_bank <= '0;
        return_word <= '0;
      end else if (state != SEND) begin
        reading <= 1'b0;
      end else if (read_grant) begin
        if (read_word == LAST_WORD) begin
          read_word <= '0;
          rd_addr   <= read_base;
          rd_bank   <= rd_bank + 2'd1;
          if (rd_bank == LAST_BANK) begin
            reading <= 1'b0;
          end
        end else begin
          read_word <= read_word + 7'd1;
          rd_addr   <= rd_addr + 9'd1;
        end
      end

      if (rd_valid) begin
        if (return_short) begin
          return_word <= '0;
          return_bank <= return_bank + 2'd1;
        end else begin
          return_word <= return_word + 7'd1;
        end
      end
    end
  end

  // ========================================================================
  // Return queue
  // ========================================================================

  // The last word of a bank carries two pixels, and its other lanes are
  // cleared so that the accumulator stays zero above its fill level.
  assign raw_push = rd_valid && state == SEND && !host_down;
  assign raw_word = return_short ? RAW_W'(rd_data[SHORT_W-1:0]) : rd_data[RAW_W-1:0];

  clock_gate u_return_clock_gate (
    .clk         (clk),
    .enable      (raw_push),
    .test_enable (scan_en),
    .gclk        (clk_return)
  );

  always_ff @(posedge clk_return) begin
    if (raw_push) begin
      raw_data[raw_tail]  <= raw_word;
      raw_short[raw_tail] <= return_short;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_head  <= '0;
      raw_tail  <= '0;
      raw_count <= '0;
    end else if (state == HEAD) begin
      raw_head  <= '0;
      raw_tail  <= '0;
      raw_count <= '0;
    end else begin
      raw_tail  <= raw_tail + 2'(raw_push);
      raw_head  <= raw_head + 2'(load);
      raw_count <= raw_count + 3'(raw_push) - 3'(load);
    end
  end

  // ========================================================================
  // Bit accumulator
  // ========================================================================

  // Header and pixel words form one little-endian bit stream. Pixel 16g+i of
  // the row then lands at bits 10i+9:10i of group g without any shuffling.
  assign fifo_valid = state == SEND && acc_bits >= WORD_BITS;
  assign fifo_data  = acc[31:0];
  assign pop        = fifo_valid && fifo_ready;

  assign load = state == SEND && raw_count != '0
             && (pop ? acc_bits <= LOAD_LIMIT + WORD_BITS : acc_bits <= LOAD_LIMIT);

  assign acc_kept   = pop ? {32'd0, acc[ACC_W-1:32]} : acc;
  assign bits_kept  = pop ? acc_bits - WORD_BITS : acc_bits;
  assign bits_added = raw_short[raw_head] ? 7'(SHORT_W) : 7'(RAW_W);
  assign acc_added  = ACC_W'(raw_data[raw_head]) << {bits_kept[5:2], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc       <= '0;
      acc_bits  <= '0;
      words_out <= '0;
    end else if (state == HEAD) begin
      acc       <= {32'd0, 2'b00, row_offsets, 2'b00, dropped, row_missing, row_num};
      acc_bits  <= HEAD_BITS;
      words_out <= '0;
    end else if (state == SEND) begin
      acc       <= load ? (acc_kept | acc_added) : acc_kept;
      acc_bits  <= load ? bits_kept + bits_added : bits_kept;
      words_out <= words_out + 10'(pop);
    end else begin
      acc_bits <= '0;
    end
  end

  // ========================================================================
  // Row checks
  // ========================================================================

  a_queue_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_done |-> queue_count < 3'(STRIP_ROWS) || queue_pop
  );

  a_words_per_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_valid |-> words_out <= LAST_OUT
  );

  a_row_end_clean: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_end |-> acc_bits == WORD_BITS && raw_count == '0 && !reading && in_flight == '0
  );

  a_data_left: assert property (
    @(posedge clk) disable iff (!rst_n)
    state == SEND |-> reading || in_flight != '0 || raw_count != '0 || acc_bits != '0
  );

  a_leave_send: assert property (
    @(posedge clk) disable iff (!rst_n)
    state == SEND && !host_down && !row_end |=> state == SEND
  );

  a_accumulator_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    load |-> bits_kept + bits_added <= 7'(ACC_W)
  );

  a_return_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    raw_push |-> raw_count < 3'(RAW_DEPTH) || load
  );

  a_return_expected: assert property (
    @(posedge clk) disable iff (!rst_n)
    rd_valid |-> in_flight != '0
  );

  a_fifo_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_valid && !fifo_ready && !host_down |=> fifo_valid && $stable(fifo_data)
  );

endmodule
