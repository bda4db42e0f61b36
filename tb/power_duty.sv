// ==========================================================================
// power_duty.sv -- load duty of registers, gates and SRAM enables
// ==========================================================================

// A change at an edge whose load condition was false is a miss, and shows
// that the condition was written too narrow.
module power_duty #(
  parameter string REGISTERS = "",
  parameter string CONDITION = "",
  parameter int    W         = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [W-1:0] value
);

  longint unsigned cycles;
  longint unsigned loads;
  longint unsigned changes;
  longint unsigned misses;
  logic [W-1:0]    last;
  logic            last_load;
  bit              armed;

  // The value read at an edge is the one from before it, so a change made
  // at one edge is seen at the next, against the condition of the first.
  always @(posedge clk) begin
    cycles++;
    loads += longint'(load);
    if (armed && rst_n && value != last) begin
      changes++;
      misses += longint'(!last_load);
    end
    armed     = rst_n;
    last      = value;
    last_load = load;
  end

  final
    $display("POWER duty %m %0d %0d %0d %0d %0d | %s | %s", W, cycles, loads, changes, misses, REGISTERS, CONDITION);

endmodule

// An access is due when the arbiter grants it. REGISTERED marks an enable
// registered from the grant of the cycle before.
module power_sram #(
  parameter string MEMORY     = "",
  parameter bit    REGISTERED = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic due,
  input  logic unused
);

  longint unsigned cycles;
  longint unsigned enables;
  longint unsigned writes;
  longint unsigned idle;
  longint unsigned wasted;
  logic            due_last;

  always @(posedge clk) begin
    cycles++;
    enables += longint'(enable);
    writes  += longint'(enable && write);
    idle    += longint'(enable && !(REGISTERED ? due_last : due));
    wasted  += longint'(unused);
    due_last = due;
  end

  final
    $display("POWER sram %m %0d %0d %0d %0d %0d | %s", cycles, enables, writes, idle, wasted, MEMORY);

endmodule

// Every edge of the gate's own clock after reset counts. An open edge
// loads when the group's value changes across it. A closed edge is live
// when DATA, what HELD would take were its load condition true, differs
// from HELD, so only a right enable keeps the group's value there.
module gate_duty #(
  parameter string GATE      = "",
  parameter string REGISTERS = "",
  parameter string HELD      = "",
  parameter int    W         = 1,
  parameter int    D         = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [W-1:0] value,
  input  logic [D-1:0] held,
  input  logic [D-1:0] data
);

  longint unsigned cycles;
  longint unsigned opens;
  longint unsigned loads;
  longint unsigned closes;
  longint unsigned live;
  longint unsigned misses;
  logic [W-1:0]    last;
  logic            last_enable;
  bit              armed;

  always @(posedge clk) begin
    if (armed && rst_n && value != last) begin
      loads  += longint'(last_enable);
      misses += longint'(!last_enable);
    end
    if (rst_n) begin
      cycles++;
      opens  += longint'(enable);
      closes += longint'(!enable);
      live   += longint'(!enable && held != data);
    end
    armed       = rst_n;
    last        = value;
    last_enable = enable;
  end

  // A reset between two edges clears the group without a load.
  always @(negedge rst_n)
    armed = 1'b0;

  final
    $display("GATE duty %m %s %0d %0d %0d %0d %0d %0d %0d | %s | %s", GATE, W, cycles, opens, loads, closes, live,
             misses, REGISTERS, HELD);

endmodule

`define POWER_GROUP(TARGET, NAME, CLOCK, RESET, LOAD, VALUE) \
  bind TARGET power_duty #(.REGISTERS(`"VALUE`"), .CONDITION(`"LOAD`"), .W($bits(VALUE))) \
    NAME (.clk(CLOCK), .rst_n(RESET), .load(LOAD), .value(VALUE));

// $bits cannot name a register inside a generate block, so those groups
// give their width.
`define POWER_GROUP_WIDTH(TARGET, NAME, CLOCK, RESET, LOAD, VALUE, WIDTH) \
  bind TARGET power_duty #(.REGISTERS(`"VALUE`"), .CONDITION(`"LOAD`"), .W(WIDTH)) \
    NAME (.clk(CLOCK), .rst_n(RESET), .load(LOAD), .value(VALUE));

// ==========================================================================
// Clock gates
// ==========================================================================

bind clock_gate power_duty #(.REGISTERS("gclk"), .CONDITION("enable")) u_power_enable (
  .clk(clk), .rst_n(1'b1), .load(enable), .value(1'b0));

// ==========================================================================
// View partition
// ==========================================================================

// bis_view
`POWER_GROUP(bis_view, u_power_alive, clk_cam, alive_rst_n, 1'b1, cam_alive)
`POWER_GROUP(bis_view, u_power_enc_held, clk_free, regs_rst_n, enc_tick, enc_held)

// cam_capture
`POWER_GROUP(cam_capture, u_power_port, clk, rst_n, 1'b1, {pix_q, lval_q})
`POWER_GROUP(cam_capture, u_power_framing, clk, rst_n, fifo_valid, {active, sent})

// view_regs
`POWER_GROUP(view_regs, u_power_k0, clk, rst_n, cfg_wr && cfg_addr == ADDR_K0, k0)
`POWER_GROUP(view_regs, u_power_k1, clk, rst_n, cfg_wr && cfg_addr == ADDR_K1, k1)
`POWER_GROUP(view_regs, u_power_k2, clk, rst_n, cfg_wr && cfg_addr == ADDR_K2, k2)
`POWER_GROUP(view_regs, u_power_centre, clk, rst_n, cfg_wr && cfg_addr == ADDR_CENTRE, centre)
`POWER_GROUP(view_regs, u_power_grid, clk, rst_n, cfg_wr && cfg_addr == ADDR_GRID_OFFSET, grid_offset)

// resampler: FIFO output and line packing
`POWER_GROUP(resampler, u_power_pixel_valid, clk, rst_n, 1'b1, pixel_valid)
`POWER_GROUP(resampler, u_power_pixel, clk, rst_n, 1'b1, {pixel_first, pixel, tag_base})
`POWER_GROUP(resampler, u_power_in_line, clk, rst_n, flush || (pop && first) || line_done, in_line)
`POWER_GROUP(resampler, u_power_line_tag, clk, rst_n, !flush && pop && first, line_tag)
`POWER_GROUP(resampler, u_power_position, clk, rst_n, flush || put, {pix_count, word, lane, lanes_held})
`POWER_GROUP(resampler, u_power_wr_valid, clk, rst_n, 1'b1, wr_valid)
`POWER_GROUP(resampler, u_power_wr_port, clk, rst_n, word_done, {wr_bank, wr_addr, wr_lanes})
`POWER_GROUP(resampler, u_power_pack, clk, rst_n, put, pack)
`POWER_GROUP(resampler, u_power_wr_data, clk, rst_n, word_done, wr_data)
`POWER_GROUP(resampler, u_power_tags, clk, rst_n, line_done, {slot, tag_valid, span_new, span_old, tag[0], tag[1], tag[2]})

// resampler: row decision
`POWER_GROUP(resampler, u_power_busy_seen, clk, rst_n, 1'b1, busy_seen)
`POWER_GROUP(resampler, u_power_decide, clk, rst_n,
             restart || decide == COMPARE || decide == SELECT || (decide == DIVIDE && divide_high && divide_step == 3'd0),
             decide)
`POWER_GROUP(resampler, u_power_seen_row, clk, rst_n, restart, seen_row)
`POWER_GROUP(resampler, u_power_before, clk, rst_n, !restart && decide == COMPARE, {before_new, before_mid, before_old})
`POWER_GROUP(resampler, u_power_pending, clk, rst_n, !restart && decide == SELECT,
             {pending_ready, pending_skip, pending_old, pending_new, divisor})
`POWER_GROUP(resampler, u_power_remainder, clk, rst_n, !restart && (decide == SELECT || (decide == DIVIDE && divide_high)),
             {remainder, divide_step})
`POWER_GROUP(resampler, u_power_divide_high, clk, rst_n, !restart && (decide == SELECT || decide == DIVIDE), divide_high)
`POWER_GROUP(resampler, u_power_trial, clk, rst_n, !restart && decide == DIVIDE && !divide_high, {trial_low, trial_borrow})
`POWER_GROUP(resampler, u_power_quotient, clk, rst_n, !restart && decide == DIVIDE && divide_high, quotient)
`POWER_GROUP(resampler, u_power_held_ready, clk, rst_n, row_start || (restart && row_moved) || publish, held_ready)
`POWER_GROUP(resampler, u_power_published, clk, rst_n, publish, {old_slot, new_slot, fa})
`POWER_GROUP(resampler, u_power_flags, clk, rst_n, row_start || restart || publish, {row_ready, row_skip})

// line_store
`POWER_GROUP(line_store, u_power_port, clk, rst_n, 1'b1, {mem_enable, mem_write})
`POWER_GROUP(line_store, u_power_addr_even, clk, rst_n, write_here[0] || read_here[0], mem_addr[0])
`POWER_GROUP(line_store, u_power_addr_odd, clk, rst_n, write_here[1] || read_here[1], mem_addr[1])
`POWER_GROUP(line_store, u_power_write, clk, rst_n, wr_valid, {write_data, write_lanes})
`POWER_GROUP(line_store, u_power_returns, clk, rst_n, 1'b1, {read_pipe, addr_pipe})

// warp: row start and sequence
`POWER_GROUP(warp, u_power_row, clk, rst_n, row_start, {k0_q, k1_q, k2_q, seam_q, fa_q, row_old_slot, row_new_slot})
`POWER_GROUP(warp, u_power_busy, clk, rst_n, row_start || (out_fire && out_count == 9'(LINE_PIX - 1)), busy)
`POWER_GROUP(warp, u_power_out_count, clk, rst_n, out_fire, out_count)
`POWER_GROUP(warp, u_power_phase, clk, rst_n,
             (phase == IDLE && row_start) || ((phase == LINEAR || phase == SQUARE) && step == 4'd9)
             || phase == ADD_LOW || phase == ADD_HIGH || (emit && x_count == 9'(LINE_PIX - 1)) || phase > RUN,
             phase)
`POWER_GROUP(warp, u_power_step, clk, rst_n, (phase == IDLE && row_start) || phase == LINEAR || phase == SQUARE, step)
`POWER_GROUP(warp, u_power_x_count, clk, rst_n, (phase == IDLE && row_start) || emit, x_count)

// warp: start products, position and slope
`POWER_GROUP(warp, u_power_products, clk, rst_n, (phase == IDLE && row_start) || phase == LINEAR || phase == SQUARE,
             {centre_bits, centre_value, centre_square_high, centre_square_low, scaled_high, scaled_low,
              linear_high, linear_low, square_high, square_low, k2_triple})
`POWER_GROUP(warp, u_power_position, clk, rst_n,
             ((phase == LINEAR || phase == SQUARE) && step == 4'd0) || (phase == SQUARE && step == 4'd1)
             || phase == ADD_LOW || phase == ADD_HIGH || emit,
             {pos_low, pos_high, pos_carry, slope_low, slope_high, slope_carry})

// warp: sample stages
`POWER_GROUP(warp, u_power_high, clk, rst_n, front_go, {high_valid, high_first, high_low})
`POWER_GROUP(warp, u_power_clamp, clk, rst_n, front_go, {clamp_valid, clamp_index, clamp_inside, clamp_fx, clamp_first})
`POWER_GROUP(warp, u_power_split, clk, rst_n, front_go,
             {split_valid, split_sixth, split_half_low, split_odd, split_inside, split_fx, split_first})
`POWER_GROUP(warp, u_power_place, clk, rst_n, front_go,
             {place_valid, place_word, place_lane, place_cross, place_inside, place_fx, place_first})
`POWER_GROUP(warp, u_power_fetch, clk, rst_n, front_go,
             {fetch_valid, fetch_lane, fetch_cross, fetch_inside, fetch_fx, fetch_first})

// warp: word windows, the data held by their own multiplexers
`POWER_GROUP(warp, u_power_base0, clk, rst_n, enter && !(window_live[0] && place_word[0] == window_base[0]), window_base[0])
`POWER_GROUP(warp, u_power_base1, clk, rst_n, enter && !(window_live[1] && place_word[1] == window_base[1]), window_base[1])
`POWER_GROUP(warp, u_power_window_flags, clk, rst_n, 1'b1, {window_live, near_valid, far_valid, near_fetch, far_fetch})
`POWER_GROUP(warp, u_power_near0, clk, rst_n,
             (line_word_valid[0] && line_word_addr[0] == window_base[0])
             || (enter && window_live[0] && place_word[0] == window_base[0] + 8'd1),
             near_data[0])
`POWER_GROUP(warp, u_power_near1, clk, rst_n,
             (line_word_valid[1] && line_word_addr[1] == window_base[1])
             || (enter && window_live[1] && place_word[1] == window_base[1] + 8'd1),
             near_data[1])
`POWER_GROUP(warp, u_power_far0, clk, rst_n, line_word_valid[0] && line_word_addr[0] == window_base[0] + 8'd1, far_data[0])
`POWER_GROUP(warp, u_power_far1, clk, rst_n, line_word_valid[1] && line_word_addr[1] == window_base[1] + 8'd1, far_data[1])

// warp: interpolation
`POWER_GROUP(warp, u_power_pick_valid, clk, rst_n, 1'b1, pick_valid)
`POWER_GROUP(warp, u_power_pick, clk, rst_n, fetch_take, {pick_first, pick_fx, pick_a, pick_b})
`POWER_GROUP(warp, u_power_diff, clk, rst_n, 1'b1, {diff_valid, diff_first, diff_fx, diff_a, diff_value[0], diff_value[1]})
`POWER_GROUP(warp, u_power_radial, clk, rst_n, 1'b1, {radial_valid, radial_first, radial_top, radial_bot})
`POWER_GROUP(warp, u_power_angular, clk, rst_n, 1'b1, {angular_valid, angular_first, angular_top, angular_delta})
`POWER_GROUP(warp, u_power_product, clk, rst_n, 1'b1, {product_valid, product_first, product_top, product})

// warp: output buffer, whole and by entry
`POWER_GROUP(warp, u_power_buffer, clk, rst_n, product_valid,
             {buffer_store[0], buffer_store[1], buffer_store[2], buffer_store[3],
              buffer_store[4], buffer_store[5], buffer_store[6], buffer_store[7]})
`POWER_GROUP(warp, u_power_buffer0, clk, rst_n, product_valid && buffer_write == 3'd0, buffer_store[0])
`POWER_GROUP(warp, u_power_buffer1, clk, rst_n, product_valid && buffer_write == 3'd1, buffer_store[1])
`POWER_GROUP(warp, u_power_buffer2, clk, rst_n, product_valid && buffer_write == 3'd2, buffer_store[2])
`POWER_GROUP(warp, u_power_buffer3, clk, rst_n, product_valid && buffer_write == 3'd3, buffer_store[3])
`POWER_GROUP(warp, u_power_buffer4, clk, rst_n, product_valid && buffer_write == 3'd4, buffer_store[4])
`POWER_GROUP(warp, u_power_buffer5, clk, rst_n, product_valid && buffer_write == 3'd5, buffer_store[5])
`POWER_GROUP(warp, u_power_buffer6, clk, rst_n, product_valid && buffer_write == 3'd6, buffer_store[6])
`POWER_GROUP(warp, u_power_buffer7, clk, rst_n, product_valid && buffer_write == 3'd7, buffer_store[7])
`POWER_GROUP(warp, u_power_pointers, clk, rst_n, product_valid || buffer_pop, {buffer_write, buffer_read, buffer_count})
`POWER_GROUP(warp, u_power_vout_valid, clk, rst_n, out_load, vout_valid)
`POWER_GROUP(warp, u_power_vout, clk, rst_n, out_load && buffer_pop, {vout_first, vout_pix})

// line memories: enable, writes, and read returns that no window takes
bind bis_view power_sram #(.MEMORY("u_line_even")) u_power_line_even (
  .clk    (clk_core),
  .enable (mem_enable[0]),
  .write  (mem_write[0]),
  .due    ((wr_valid && !wr_bank) || (read_valid[0] && read_grant[0])),
  .unused (word_valid[0] && word_addr[0] != u_warp.window_base[u_warp.swap]
           && word_addr[0] != u_warp.window_base[u_warp.swap] + 8'd1));

bind bis_view power_sram #(.MEMORY("u_line_odd")) u_power_line_odd (
  .clk    (clk_core),
  .enable (mem_enable[1]),
  .write  (mem_write[1]),
  .due    ((wr_valid && wr_bank) || (read_valid[1] && read_grant[1])),
  .unused (word_valid[1] && word_addr[1] != u_warp.window_base[!u_warp.swap]
           && word_addr[1] != u_warp.window_base[!u_warp.swap] + 8'd1));

// ==========================================================================
// Top level
// ==========================================================================

// odell_bis
`POWER_GROUP(odell_bis, u_power_enc_copies, clk, core_rst_n, 1'b1, {enc_view, enc_tick_view})
`POWER_GROUP(odell_bis, u_power_row_copies, clk, core_rst_n, 1'b1, row_pos_view)

// enc_sync
`POWER_GROUP(enc_sync, u_power_strobe_last, clk, rst_n, 1'b1, strobe_last)
`POWER_GROUP(enc_sync, u_power_capture_tick, clk, rst_n, 1'b1, capture_tick)
`POWER_GROUP(enc_sync, u_power_capture, clk, rst_n, strobe_rise, pos_capture)
`POWER_GROUP(enc_sync, u_power_broadcast, clk, rst_n, 1'b1, {enc_pos, enc_tick})

// view_ctrl
`POWER_GROUP(view_ctrl, u_power_alive_last, clk, rst_n, 1'b1, alive_last)
`POWER_GROUP(view_ctrl, u_power_stop, clk, rst_n, change || quiet != '1, {quiet, run_changes, running})
`POWER_GROUP(view_ctrl, u_power_sequence, clk, rst_n,
             step != '1 || (state == DOWN && up) || (state == OPEN && (!up || step == STEP_CYCLES - 3'd1))
             || (state == RUN && !up) || (state == DRAIN && step >= SETTLE_CYCLES - 3'd1 && !busy)
             || (state == CLOSE && step == STEP_CYCLES - 3'd1),
             {state, step, core_clk_en, core_rst_n, cam_rst_n, live})

// host_ctrl
`POWER_GROUP(host_ctrl, u_power_host_alive, host_clk, host_clk_rst_n, 1'b1, host_alive)
`POWER_GROUP(host_ctrl, u_power_alive_last, clk, rst_n, 1'b1, alive_last)
`POWER_GROUP(host_ctrl, u_power_stop, clk, rst_n, change || quiet != '1, {quiet, run_changes, running})
`POWER_GROUP(host_ctrl, u_power_release, clk, rst_n, 1'b1, {release_count, host_down})

// cfg_rx: host side
`POWER_GROUP(cfg_rx, u_power_input_flags, host_clk, host_rst_n, 1'b1, {word_valid, spare_valid, cfg_ready})
`POWER_GROUP(cfg_rx, u_power_word, host_clk, host_rst_n, advance, word_data)
`POWER_GROUP(cfg_rx, u_power_spare, host_clk, host_rst_n, !advance && accept, spare_data)

// cfg_rx: packet decoder and registers
`POWER_GROUP(cfg_rx, u_power_second_word, clk, core_rst_n, fifo_rd_valid, second_word)
`POWER_GROUP(cfg_rx, u_power_packet_done, clk, core_rst_n, 1'b1, packet_done)
`POWER_GROUP(cfg_rx, u_power_head, clk, core_rst_n, fifo_rd_valid && !second_word, {head_target, head_addr})
`POWER_GROUP(cfg_rx, u_power_packet, clk, core_rst_n, fifo_rd_valid && second_word, {packet_target, packet_addr, packet_data})
`POWER_GROUP(cfg_rx, u_power_write, clk, core_rst_n, 1'b1, {write_target, write_addr, write_data})
`POWER_GROUP(cfg_rx, u_power_view_cfg_wr, clk, rst_n, 1'b1, view_cfg_wr)
`POWER_GROUP(cfg_rx, u_power_view_write, clk, rst_n, write_views != '0, {cfg_addr, cfg_wdata})
`POWER_GROUP(cfg_rx, u_power_top_registers, clk, rst_n,
             write_valid && write_target == TARGET_TOP && write_addr <= ADDR_SEAM_WINDOW,
             {view_enable, seam_ctrl, fill, seam_margin, seam_window})

// row_sched
`POWER_GROUP(row_sched, u_power_flags, clk, rst_n, 1'b1, {ready_q, skip_q, row_from_enc})
`POWER_GROUP(row_sched, u_power_free_mask, clk, rst_n, release_row || slot_free, free_mask)
`POWER_GROUP(row_sched, u_power_resync, clk, rst_n, 1'b1, {enc_seen, resync_done})
`POWER_GROUP(row_sched, u_power_row_go, clk, rst_n, 1'b1, row_go)
`POWER_GROUP(row_sched, u_power_row_pos, clk, rst_n,
             (streaming && settle == '0 && blend_idle)
             || (!streaming && decide && (any_ready ? !any_free || host_down : enc_ahead || resync_first)),
             row_pos)
`POWER_GROUP(row_sched, u_power_settle, clk, rst_n, settle != '0 || (streaming && blend_idle) || (!streaming && decide),
             {settle, streaming})
`POWER_GROUP(row_sched, u_power_release, clk, rst_n, release_row, {present, slot})

// blend: view port and pixel buffer
`POWER_GROUP(blend, u_power_row_go_q, clk, rst_n, 1'b1, row_go_q)
`POWER_GROUP(blend, u_power_port_flags, clk, rst_n, 1'b1, {busy, vout_ready, ready_local, in_valid})
`POWER_GROUP(blend, u_power_rx_count, clk, rst_n, row_go_q || accepted, rx_count)
`POWER_GROUP(blend, u_power_input, clk, rst_n, 1'b1, {in_pix, in_first})
`POWER_GROUP(blend, u_power_fifo_pointers, clk, rst_n, fifo_push || fifo_pop, {fifo_wr_ptr, fifo_rd_ptr, fifo_count})
`POWER_GROUP(blend, u_power_fifo, clk, rst_n, fifo_push, {fifo_mem[0], fifo_mem[1], fifo_mem[2], fifo_mem[3]})
`POWER_GROUP(blend, u_power_fifo0, clk, rst_n, fifo_push && fifo_wr_ptr == 2'd0, fifo_mem[0])
`POWER_GROUP(blend, u_power_fifo1, clk, rst_n, fifo_push && fifo_wr_ptr == 2'd1, fifo_mem[1])
`POWER_GROUP(blend, u_power_fifo2, clk, rst_n, fifo_push && fifo_wr_ptr == 2'd2, fifo_mem[2])
`POWER_GROUP(blend, u_power_fifo3, clk, rst_n, fifo_push && fifo_wr_ptr == 2'd3, fifo_mem[3])

// blend: step, port register and word registers
`POWER_GROUP(blend, u_power_step, clk, rst_n, row_go_q || take, {streaming, x_head, bank, word, lane, parity})
`POWER_GROUP(blend, u_power_pipe_valid, clk, rst_n, 1'b1, {p_valid, c_valid})
`POWER_GROUP(blend, u_power_port, clk, rst_n, take, {p_pix, p_act, p_add, p_merge, p_last, p_reg, p_lane, p_weight})
`POWER_GROUP(blend, u_power_weighted, clk, rst_n, 1'b1, {c_value, c_add, c_merge, c_last, c_reg, c_lane})
`POWER_GROUP(blend, u_power_state0, clk, rst_n,
             (word_state[0] == FREE && (claim[0] || read_start[0])) || (word_state[0] == READING && rd_load)
             || (word_state[0] == LOADED && claim[0]) || (word_state[0] == OPEN && merge_in[0] && c_last)
             || (word_state[0] == FULL && wr_grant[0]) || (word_state[0] == DRAIN && !resv_busy[0]) || word_state[0] > DRAIN,
             {word_state[0], word_merge[0]})
`POWER_GROUP(blend, u_power_state1, clk, rst_n,
             (word_state[1] == FREE && (claim[1] || read_start[1])) || (word_state[1] == READING && rd_load)
             || (word_state[1] == LOADED && claim[1]) || (word_state[1] == OPEN && merge_in[1] && c_last)
             || (word_state[1] == FULL && wr_grant[1]) || (word_state[1] == DRAIN && !resv_busy[1]) || word_state[1] > DRAIN,
             {word_state[1], word_merge[1]})
`POWER_GROUP(blend, u_power_tag0, clk, rst_n, claim[0] || read_start[0], {word_bank[0], word_addr[0], word_short[0]})
`POWER_GROUP(blend, u_power_tag1, clk, rst_n, claim[1] || read_start[1], {word_bank[1], word_addr[1], word_short[1]})
`POWER_GROUP(blend, u_power_lanes0, clk, rst_n, claim[0] || read_start[0] || merge_in[0], word_valid[0])
`POWER_GROUP(blend, u_power_lanes1, clk, rst_n, claim[1] || read_start[1] || merge_in[1], word_valid[1])
`POWER_GROUP(blend, u_power_data0, clk, rst_n, (rd_load && word_state[0] == READING) || merge_in[0], word_data[0])
`POWER_GROUP(blend, u_power_data1, clk, rst_n, (rd_load && word_state[1] == READING) || merge_in[1], word_data[1])

// strip_store
`POWER_GROUP(strip_store, u_power_row_state, clk, rst_n,
             row_go || take || (row_active && steps_done && !step_valid && &stream_idle), {row_active, present_row, x_head})
`POWER_GROUP(strip_store, u_power_pulses, clk, rst_n, 1'b1, {step_valid, row_done})
`POWER_GROUP(strip_store, u_power_row, clk, rst_n, row_go, {slot_row, slot_base, row_num_row, fill_row, offsets_row})
`POWER_GROUP(strip_store, u_power_step_x, clk, rst_n, take, step_x)
`POWER_GROUP_WIDTH(strip_store, u_power_slots0, clk, rst_n, 1'b1,
                   {g_bank[0].slot_valid, g_bank[0].slot_view, g_bank[0].slot_reg}, 20)
`POWER_GROUP_WIDTH(strip_store, u_power_slots1, clk, rst_n, 1'b1,
                   {g_bank[1].slot_valid, g_bank[1].slot_view, g_bank[1].slot_reg}, 20)
`POWER_GROUP_WIDTH(strip_store, u_power_slots2, clk, rst_n, 1'b1,
                   {g_bank[2].slot_valid, g_bank[2].slot_view, g_bank[2].slot_reg}, 20)
`POWER_GROUP_WIDTH(strip_store, u_power_slots3, clk, rst_n, 1'b1,
                   {g_bank[3].slot_valid, g_bank[3].slot_view, g_bank[3].slot_reg}, 20)
`POWER_GROUP(strip_store, u_power_bank_control, clk, rst_n, 1'b1,
             {bank_en, bank_we, bank_addr, ret_valid, ret_rowout, ret_view})
`POWER_GROUP_WIDTH(strip_store, u_power_bank_tags, clk, rst_n, 1'b1,
                   {g_bank[0].tag1_valid, g_bank[0].tag1_rowout, g_bank[0].tag1_view,
                    g_bank[0].tag2_valid, g_bank[0].tag2_rowout, g_bank[0].tag2_view,
                    g_bank[1].tag1_valid, g_bank[1].tag1_rowout, g_bank[1].tag1_view,
                    g_bank[1].tag2_valid, g_bank[1].tag2_rowout, g_bank[1].tag2_view,
                    g_bank[2].tag1_valid, g_bank[2].tag1_rowout, g_bank[2].tag1_view,
                    g_bank[2].tag2_valid, g_bank[2].tag2_rowout, g_bank[2].tag2_view,
                    g_bank[3].tag1_valid, g_bank[3].tag1_rowout, g_bank[3].tag1_view,
                    g_bank[3].tag2_valid, g_bank[3].tag2_rowout, g_bank[3].tag2_view}, 32)
`POWER_GROUP(strip_store, u_power_bank_data, clk, rst_n, 1'b1, {bank_wdata, bank_wmask})

// strip banks: enable, writes, and row output reads that the return queue drops
bind odell_bis power_sram #(.MEMORY("u_strip_store.u_strip0")) u_power_strip0 (
  .clk(clk), .enable(u_strip_store.bank_en[0]), .write(u_strip_store.bank_we[0]),
  .due(|u_strip_store.write_grant[0] || |u_strip_store.seam_grant[0] || u_strip_store.ro_grant[0]),
  .unused(u_strip_store.ret_valid[0] && u_strip_store.ret_rowout[0] && !u_row_out.raw_push));

bind odell_bis power_sram #(.MEMORY("u_strip_store.u_strip1")) u_power_strip1 (
  .clk(clk), .enable(u_strip_store.bank_en[1]), .write(u_strip_store.bank_we[1]),
  .due(|u_strip_store.write_grant[1] || |u_strip_store.seam_grant[1] || u_strip_store.ro_grant[1]),
  .unused(u_strip_store.ret_valid[1] && u_strip_store.ret_rowout[1] && !u_row_out.raw_push));

bind odell_bis power_sram #(.MEMORY("u_strip_store.u_strip2")) u_power_strip2 (
  .clk(clk), .enable(u_strip_store.bank_en[2]), .write(u_strip_store.bank_we[2]),
  .due(|u_strip_store.write_grant[2] || |u_strip_store.seam_grant[2] || u_strip_store.ro_grant[2]),
  .unused(u_strip_store.ret_valid[2] && u_strip_store.ret_rowout[2] && !u_row_out.raw_push));

bind odell_bis power_sram #(.MEMORY("u_strip_store.u_strip3")) u_power_strip3 (
  .clk(clk), .enable(u_strip_store.bank_en[3]), .write(u_strip_store.bank_we[3]),
  .due(|u_strip_store.write_grant[3] || |u_strip_store.seam_grant[3] || u_strip_store.ro_grant[3]),
  .unused(u_strip_store.ret_valid[3] && u_strip_store.ret_rowout[3] && !u_row_out.raw_push));

// seam_search
`POWER_GROUP(seam_search, u_power_right_line, clk, rst_n, right_pass || left_pass, right_line)
`POWER_GROUP(seam_search, u_power_diff_flags, clk, rst_n, 1'b1, {diff_valid, diff_last})
`POWER_GROUP(seam_search, u_power_diff, clk, rst_n, 1'b1, diff)
`POWER_GROUP(seam_search, u_power_row_go_q, clk, rst_n, 1'b1, row_go_q)
`POWER_GROUP(seam_search, u_power_sad, clk, rst_n, row_go_q || diff_valid || scan_active, sad)
`POWER_GROUP(seam_search, u_power_scan, clk, rst_n, (diff_valid && diff_last) || scan_active, {scan_active, scan_lane})
`POWER_GROUP(seam_search, u_power_scan_end, clk, rst_n, 1'b1, scan_end)
`POWER_GROUP(seam_search, u_power_best, clk, rst_n, scan_active, {best_sad, best_lane, best_tie, zero_sad})
`POWER_GROUP(seam_search, u_power_residual, clk, rst_n, row_go || scan_end, {done, residual})

// seam_loop
`POWER_GROUP(seam_loop, u_power_seen, clk, rst_n, row_go, {seen_now, seen_last, seen_before})
`POWER_GROUP(seam_loop, u_power_settings, clk, rst_n, row_go, {loop_on, gain, window, margin_row})
`POWER_GROUP(seam_loop, u_power_offset, clk, rst_n, row_go || update, {offset, offsets_ready})

// row_out: finished row queue, whole and by entry
`POWER_GROUP(row_out, u_power_queue, clk, rst_n, row_done,
             {queue_slot[0], queue_row[0], queue_missing[0], queue_offsets[0],
              queue_slot[1], queue_row[1], queue_missing[1], queue_offsets[1],
              queue_slot[2], queue_row[2], queue_missing[2], queue_offsets[2],
              queue_slot[3], queue_row[3], queue_missing[3], queue_offsets[3],
              queue_slot[4], queue_row[4], queue_missing[4], queue_offsets[4],
              queue_slot[5], queue_row[5], queue_missing[5], queue_offsets[5]})
`POWER_GROUP(row_out, u_power_queue0, clk, rst_n, row_done && queue_tail == 3'd0,
             {queue_slot[0], queue_row[0], queue_missing[0], queue_offsets[0]})
`POWER_GROUP(row_out, u_power_queue1, clk, rst_n, row_done && queue_tail == 3'd1,
             {queue_slot[1], queue_row[1], queue_missing[1], queue_offsets[1]})
`POWER_GROUP(row_out, u_power_queue2, clk, rst_n, row_done && queue_tail == 3'd2,
             {queue_slot[2], queue_row[2], queue_missing[2], queue_offsets[2]})
`POWER_GROUP(row_out, u_power_queue3, clk, rst_n, row_done && queue_tail == 3'd3,
             {queue_slot[3], queue_row[3], queue_missing[3], queue_offsets[3]})
`POWER_GROUP(row_out, u_power_queue4, clk, rst_n, row_done && queue_tail == 3'd4,
             {queue_slot[4], queue_row[4], queue_missing[4], queue_offsets[4]})
`POWER_GROUP(row_out, u_power_queue5, clk, rst_n, row_done && queue_tail == 3'd5,
             {queue_slot[5], queue_row[5], queue_missing[5], queue_offsets[5]})
`POWER_GROUP(row_out, u_power_queue_pointers, clk, rst_n, row_done || queue_pop, {queue_head, queue_tail, queue_count})

// row_out: row sequence and bank reads
`POWER_GROUP(row_out, u_power_row, clk, rst_n, queue_pop, {row_slot, row_num, row_missing, row_offsets})
`POWER_GROUP(row_out, u_power_last_row, clk, rst_n, state == SEND && !host_down && row_end, {last_row, row_sent})
`POWER_GROUP(row_out, u_power_state, clk, rst_n,
             (state == IDLE && queue_pop) || state == HEAD || (state == SEND && (host_down || row_end))
             || (state == CUT && in_flight == '0) || (rd_valid && return_last),
             {state, slot_held, free_slot})
`POWER_GROUP(row_out, u_power_slot_free, clk, rst_n, 1'b1, slot_free)
`POWER_GROUP(row_out, u_power_reading, clk, rst_n, state != SEND || read_grant || rd_valid, {reading, in_flight})
`POWER_GROUP(row_out, u_power_addresses, clk, rst_n, state == HEAD || (state == SEND && read_grant) || rd_valid,
             {rd_bank, rd_addr, read_word, read_base, return_bank, return_word})

// row_out: return queue, whole and by entry, and the accumulator
`POWER_GROUP(row_out, u_power_raw, clk, rst_n, raw_push,
             {raw_data[0], raw_short[0], raw_data[1], raw_short[1], raw_data[2], raw_short[2], raw_data[3], raw_short[3]})
`POWER_GROUP(row_out, u_power_raw0, clk, rst_n, raw_push && raw_tail == 2'd0, {raw_data[0], raw_short[0]})
`POWER_GROUP(row_out, u_power_raw1, clk, rst_n, raw_push && raw_tail == 2'd1, {raw_data[1], raw_short[1]})
`POWER_GROUP(row_out, u_power_raw2, clk, rst_n, raw_push && raw_tail == 2'd2, {raw_data[2], raw_short[2]})
`POWER_GROUP(row_out, u_power_raw3, clk, rst_n, raw_push && raw_tail == 2'd3, {raw_data[3], raw_short[3]})
`POWER_GROUP(row_out, u_power_raw_pointers, clk, rst_n, state == HEAD || raw_push || load, {raw_head, raw_tail, raw_count})
`POWER_GROUP(row_out, u_power_acc, clk, rst_n, state == HEAD || (state == SEND && (load || pop)), acc)
`POWER_GROUP(row_out, u_power_acc_bits, clk, rst_n, state != SEND || load || pop, {acc_bits, words_out})

// out_fifo: write half
`POWER_GROUP(out_fifo, u_power_write_flags, core_clk, core_rst_n, 1'b1, {word_valid, spare_valid, wr_ready})
`POWER_GROUP(out_fifo, u_power_word, core_clk, core_rst_n, advance, word_data)
`POWER_GROUP(out_fifo, u_power_spare, core_clk, core_rst_n, !advance && accept, spare_data)

// out_fifo: read half, prefetch queue whole and by entry
`POWER_GROUP(out_fifo, u_power_read_pipe, host_clk, host_rst_n, 1'b1, read_pipe)
`POWER_GROUP(out_fifo, u_power_queue, host_clk, host_rst_n, queue_push,
             {queue_data[0], queue_data[1], queue_data[2], queue_data[3]})
`POWER_GROUP(out_fifo, u_power_queue0, host_clk, host_rst_n, queue_push && queue_tail == 2'd0, queue_data[0])
`POWER_GROUP(out_fifo, u_power_queue1, host_clk, host_rst_n, queue_push && queue_tail == 2'd1, queue_data[1])
`POWER_GROUP(out_fifo, u_power_queue2, host_clk, host_rst_n, queue_push && queue_tail == 2'd2, queue_data[2])
`POWER_GROUP(out_fifo, u_power_queue3, host_clk, host_rst_n, queue_push && queue_tail == 2'd3, queue_data[3])
`POWER_GROUP(out_fifo, u_power_pointers, host_clk, host_rst_n, queue_push || from_queue || issue || load_out,
             {queue_head, queue_tail, queue_count, pending})
`POWER_GROUP(out_fifo, u_power_strip_valid, host_clk, host_rst_n, 1'b1, strip_valid)
`POWER_GROUP(out_fifo, u_power_strip_data, host_clk, host_rst_n, load_out, strip_data)

// The output FIFO's enables are the push and the read issue themselves.
bind out_fifo power_sram #(.MEMORY("u_ram write port"), .REGISTERED(1'b0)) u_power_ram_write (
  .clk(core_clk), .enable(wr_push), .write(1'b1), .due(word_valid && !wr_full), .unused(1'b0));

bind out_fifo power_sram #(.MEMORY("u_ram read port"), .REGISTERED(1'b0)) u_power_ram_read (
  .clk(host_clk), .enable(issue), .write(1'b0), .due(!rd_empty && pending < 3'(PREFETCH)), .unused(1'b0));

// ==========================================================================
// Wrappers
// ==========================================================================

// Never gated: the wrappers are shared with the locked bench, but their
// duty is reported beside the rest.
bind async_fifo power_duty #(.REGISTERS("store"), .CONDITION("wr_push"), .W($bits(store))) u_power_store (
  .clk(wr_clk), .rst_n(wr_rst_n), .load(wr_push), .value({>>{store}}));

`POWER_GROUP(async_fifo_ptr, u_power_write_pointer, wr_clk, wr_rst_n, wr_push, {wr_bin, wr_gray})
`POWER_GROUP(async_fifo_ptr, u_power_read_pointer, rd_clk, rd_rst_n, rd_pop, {rd_bin, rd_gray})
`POWER_GROUP(sram_256x64, u_power_rdata, clk, 1'b1, 1'b1, rdata)
`POWER_GROUP(sram_512x64, u_power_rdata, clk, 1'b1, 1'b1, rdata)
`POWER_GROUP(sram_2p_256x32, u_power_rdata, rd_clk, 1'b1, 1'b1, rd_data)

// ==========================================================================
// Clock gate duty
// ==========================================================================

// HELD and DATA pair a part of the gated group with the value its load
// branch writes, for a counter the next count.
`define GATE_GROUP(TARGET, NAME, INSTANCE, RESET, VALUE, PART, DATA) \
  bind TARGET gate_duty #(.GATE(`"INSTANCE`"), .REGISTERS(`"VALUE`"), .HELD(`"PART`"), .W($bits(VALUE)), .D($bits(PART))) \
    NAME (.clk(INSTANCE.clk), .rst_n(RESET), .enable(INSTANCE.enable), .value(VALUE), .held(PART), .data(DATA));

// A group in another unit cannot give its width by $bits.
`define GATE_GROUP_WIDTH(TARGET, NAME, INSTANCE, RESET, VALUE, PART, DATA, WIDTH, PART_WIDTH) \
  bind TARGET gate_duty #(.GATE(`"INSTANCE`"), .REGISTERS(`"VALUE`"), .HELD(`"PART`"), .W(WIDTH), .D(PART_WIDTH)) \
    NAME (.clk(INSTANCE.clk), .rst_n(RESET), .enable(INSTANCE.enable), .value(VALUE), .held(PART), .data(DATA));

// bis_view
`GATE_GROUP_WIDTH(bis_view, u_gate_core, u_core_clock_gate, rst_n,
                  {u_resampler.pixel_valid, u_resampler.busy_seen, u_resampler.wr_valid},
                  {u_resampler.pixel_valid, u_resampler.busy_seen},
                  {u_resampler.pix_valid && !u_resampler.flush, u_resampler.warp_busy}, 3, 2)
`GATE_GROUP(bis_view, u_gate_encoder, u_encoder_clock_gate, regs_rst_n, enc_held, enc_held, enc_pos)

// view_regs
`GATE_GROUP(view_regs, u_gate_config, u_config_clock_gate, rst_n,
            {k0, k1, k2, centre, grid_offset},
            {k0, k1, k2, centre, grid_offset},
            {cfg_addr == ADDR_K0 ? cfg_wdata : k0, cfg_addr == ADDR_K1 ? cfg_wdata : k1,
             cfg_addr == ADDR_K2 ? cfg_wdata : k2, cfg_addr == ADDR_CENTRE ? cfg_wdata[9:0] : centre,
             cfg_addr == ADDR_GRID_OFFSET ? cfg_wdata : grid_offset})

// line_store
`GATE_GROUP(line_store, u_gate_address, u_address_clock_gate, rst_n, mem_addr, mem_addr, {read_addr[1], read_addr[0]})
`GATE_GROUP(line_store, u_gate_write, u_write_clock_gate, rst_n,
            {write_data, write_lanes}, {write_data, write_lanes}, {wr_data, wr_lanes})

// resampler
`GATE_GROUP(resampler, u_gate_partial, u_partial_clock_gate, rst_n,
            {in_line, pix_count, word, lane, lanes_held},
            {word, lane, lanes_held},
            {put_lane == 3'd5 ? put_word + 8'd1 : put_word, put_lane == 3'd5 ? 3'd0 : put_lane + 3'd1,
             word_done ? 6'd0 : put_lanes})
`GATE_GROUP(resampler, u_gate_tag, u_tag_clock_gate, rst_n, line_tag, line_tag, tag_base)
`GATE_GROUP(resampler, u_gate_word, u_word_clock_gate, rst_n,
            {wr_bank, wr_addr, wr_lanes, wr_data}, {wr_bank, wr_addr, wr_lanes, wr_data},
            {slot[0], put_word, put_lanes, put_data})
`GATE_GROUP(resampler, u_gate_pack, u_pack_clock_gate, rst_n, pack, pack, put_data)
`GATE_GROUP(resampler, u_gate_lines, u_lines_clock_gate, rst_n,
            {slot, tag_valid, span_new, span_old, tag[0], tag[1], tag[2]},
            {tag[0], tag[1], tag[2], span_old},
            {line_tag, tag[0], tag[1], span_new})
`GATE_GROUP(resampler, u_gate_decide, u_decide_clock_gate, rst_n,
            {decide, seen_row, divide_step, divide_high, before_new, before_mid, before_old, pending_ready,
             pending_skip, pending_old, pending_new, remainder, divisor, trial_low, trial_borrow, quotient},
            {seen_row, before_new, before_mid, before_old},
            {row_pos, after_new[ENC_W-1], after_mid[ENC_W-1], after_old[ENC_W-1]})
`GATE_GROUP(resampler, u_gate_result, u_result_clock_gate, rst_n,
            {held_ready, old_slot, new_slot, fa, row_ready, row_skip},
            {old_slot, new_slot, fa},
            {pending_old, pending_new, quotient, quotient_bit})

// warp
`GATE_GROUP(warp, u_gate_row, u_row_clock_gate, rst_n,
            {k0_q, k1_q, k2_q, seam_q, fa_q, row_old_slot, row_new_slot},
            {k0_q, k1_q, k2_q, seam_q, fa_q, row_old_slot, row_new_slot},
            {k0, k1, k2, seam_offset, fa, old_slot, new_slot})
`GATE_GROUP(warp, u_gate_sequence, u_sequence_clock_gate, rst_n, {phase, step, x_count}, x_count, x_count + 9'd1)
`GATE_GROUP(warp, u_gate_start, u_start_clock_gate, rst_n,
            {centre_bits, centre_value, centre_square_high, centre_square_low, scaled_high, scaled_low,
             linear_high, linear_low, square_high, square_low, k2_triple},
            centre_value, centre)
`GATE_GROUP(warp, u_gate_position, u_position_clock_gate, rst_n,
            {pos_low, pos_high, pos_carry, slope_low, slope_high, slope_carry},
            {pos_carry, pos_low}, pos_low_sum)
`GATE_GROUP(warp, u_gate_window, u_window_clock_gate, rst_n, window_base, window_base, window_base_d)
`GATE_GROUP(warp, u_gate_near, u_near_clock_gate, rst_n, near_data, near_data, near_data_d)
`GATE_GROUP(warp, u_gate_far, u_far_clock_gate, rst_n, far_data, far_data, far_data_d)
`GATE_GROUP(warp, u_gate_pick, u_pick_clock_gate, rst_n,
            {pick_first, pick_fx, pick_a, pick_b}, {pick_first, pick_fx, pick_a, pick_b},
            {fetch_first, fetch_fx, sample_a, sample_b})
`GATE_GROUP(warp, u_gate_buffer, u_buffer_clock_gate, rst_n,
            {buffer_store[0], buffer_store[1], buffer_store[2], buffer_store[3],
             buffer_store[4], buffer_store[5], buffer_store[6], buffer_store[7]},
            buffer_store[buffer_write], {product_first, warped})

// cfg_rx
`GATE_GROUP(cfg_rx, u_gate_spare, u_spare_clock_gate, host_rst_n, spare_data, spare_data, cfg_data)
`GATE_GROUP(cfg_rx, u_gate_register, u_register_clock_gate, rst_n,
            {view_cfg_wr, cfg_addr, cfg_wdata, view_enable, seam_ctrl, fill, seam_margin, seam_window},
            {view_cfg_wr, cfg_addr, cfg_wdata},
            {write_views, write_addr, write_data})

// out_fifo
`GATE_GROUP(out_fifo, u_gate_spare, u_spare_clock_gate, core_rst_n, spare_data, spare_data, wr_data)
`GATE_GROUP(out_fifo, u_gate_queue, u_queue_clock_gate, host_rst_n,
            {queue_data[0], queue_data[1], queue_data[2], queue_data[3]}, queue_data[queue_tail], ram_data)

// row_out
`GATE_GROUP(row_out, u_gate_queue, u_queue_clock_gate, rst_n,
            {queue_slot[0], queue_row[0], queue_missing[0], queue_offsets[0],
             queue_slot[1], queue_row[1], queue_missing[1], queue_offsets[1],
             queue_slot[2], queue_row[2], queue_missing[2], queue_offsets[2],
             queue_slot[3], queue_row[3], queue_missing[3], queue_offsets[3],
             queue_slot[4], queue_row[4], queue_missing[4], queue_offsets[4],
             queue_slot[5], queue_row[5], queue_missing[5], queue_offsets[5]},
            {queue_slot[queue_tail], queue_row[queue_tail], queue_missing[queue_tail], queue_offsets[queue_tail]},
            {done_slot, done_row, done_missing, done_offsets})
`GATE_GROUP(row_out, u_gate_queue_pointer, u_queue_pointer_clock_gate, rst_n,
            {queue_head, queue_tail, queue_count}, queue_tail,
            queue_tail == 3'(STRIP_ROWS - 1) ? 3'd0 : queue_tail + 3'd1)
`GATE_GROUP(row_out, u_gate_row, u_row_clock_gate, rst_n,
            {row_slot, row_num, row_missing, row_offsets}, {row_slot, row_num, row_missing, row_offsets},
            {queue_slot[queue_head], queue_row[queue_head], queue_missing[queue_head], queue_offsets[queue_head]})
`GATE_GROUP(row_out, u_gate_state, u_state_clock_gate, rst_n,
            {state, slot_held, last_row, row_sent, slot_free, free_slot}, {slot_free, last_row}, {1'b0, row_num})
`GATE_GROUP(row_out, u_gate_read, u_read_clock_gate, rst_n,
            {reading, rd_bank, rd_addr, read_word, read_base, in_flight, return_bank, return_word},
            {in_flight, read_base}, {in_flight + 3'(read_grant) - 3'(rd_valid), slot_base})
`GATE_GROUP(row_out, u_gate_return, u_return_clock_gate, rst_n,
            {raw_data[0], raw_short[0], raw_data[1], raw_short[1], raw_data[2], raw_short[2], raw_data[3], raw_short[3]},
            {raw_data[raw_tail], raw_short[raw_tail]}, {raw_word, return_short})

// row_sched
`GATE_GROUP(row_sched, u_gate_release, u_release_clock_gate, rst_n,
            {row_pos, row_go, present, slot, settle, streaming}, {row_go, present, slot},
            {release_row, live & ready_q, first_free})

// seam_loop
`GATE_GROUP(seam_loop, u_gate_row, u_row_clock_gate, rst_n,
            {seen_now, seen_last, seen_before, loop_on, gain, window, margin_row},
            {seen_now, seen_last, seen_before, loop_on, gain, window, margin_row},
            {present, seen_now, seen_last, seam_ctrl[0], seam_ctrl[2:1], seam_window, seam_margin})
`GATE_GROUP(seam_loop, u_gate_offset, u_offset_clock_gate, rst_n, {offset, offsets_ready}, offset, clamped)

// seam_search
`GATE_GROUP(seam_search, u_gate_line, u_line_clock_gate, rst_n,
            right_line, right_line, {right_pix, right_line[OVERLAP-1:1]})
`GATE_GROUP(seam_search, u_gate_sum, u_sum_clock_gate, rst_n, sad, sad, {SAD_W'(0), sad[SHIFTS-1:1]})
`GATE_GROUP(seam_search, u_gate_best, u_best_clock_gate, rst_n,
            {best_sad, best_lane, best_tie, zero_sad}, zero_sad, sad[0])

// strip_store
`GATE_GROUP(strip_store, u_gate_row, u_row_clock_gate, rst_n,
            {slot_row, slot_base, row_num_row, fill_row, offsets_row},
            {slot_row, slot_base, row_num_row, fill_row, offsets_row},
            {slot, 9'(slot) * 9'(BANK_WORDS), row_num, fill, offsets})

// blend
`GATE_GROUP(blend, u_gate_buffer, u_buffer_clock_gate, rst_n,
            {fifo_mem[0], fifo_mem[1], fifo_mem[2], fifo_mem[3]}, fifo_mem[fifo_wr_ptr], {in_first, in_pix})
`GATE_GROUP(blend, u_gate_step, u_step_clock_gate, rst_n,
            {streaming, x_head, bank, word, lane, parity}, x_head, x_head + 10'd1)
`GATE_GROUP(blend, u_gate_port, u_port_clock_gate, rst_n,
            {p_pix, p_act, p_add, p_merge, p_last, p_reg, p_lane, p_weight},
            {p_pix, p_act, p_add, p_merge, p_last, p_reg, p_lane, p_weight},
            {self ? head_pix : fill_row, act, add, merge_word, last, head_reg, lane, weight})
`GATE_GROUP(blend, u_gate_word, u_word_clock_gate, rst_n,
            {word_bank, word_addr, word_short, word_valid, word_data}, word_data, {rd_word, rd_word})
