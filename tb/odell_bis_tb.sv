// ==========================================================================
// odell_bis_tb.sv -- self-checking testbench of odell_bis
// ==========================================================================

`timescale 1ns/1ps

module odell_bis_tb;

  import bis_pkg::*;
  import bis_model_pkg::*;
  import bis_score_pkg::*;

  // ========================================================================
  // Clocks and fixed timing
  // ========================================================================

  localparam realtime SCAN_PERIOD       = 40.000;
  localparam realtime SAMPLE_LEAD       = 0.1;
  localparam realtime DRIVE_DELAY       = 2.0;
  localparam realtime HOST_RESET_MIN    = 80.0;
  localparam int      HOST_RESET_CYCLES = 8;
  localparam int      RESTART_CYCLES    = 50000;
  localparam int      REJOIN_ROWS       = 2;
  localparam int      STOP_LIMIT        = 64;
  localparam realtime ENABLE_LEAD       = 66.0;
  localparam realtime RESET_LEAD        = 258.0;
  localparam int      SEEK_START        = 180;
  localparam int      SEEK_CYCLES       = 60;
  localparam int      HALF_RANGE        = 1 << 23;

  // Rows from the first strobe's row E / 64 + 1 to the first row after
  // rst_n, at most. A line started before that capture is tagged 0, which
  // lies after every row of the upper half, so its view shows row_skip while
  // that line is its oldest complete one, and r follows the encoder. The
  // line is replaced when the third line after it is complete, less than
  // four lines after the strobe. Strobes of 32 counts come at least half a
  // line apart, so r stops at most 7 strobes, or four rows, past the
  // strobe's row, and the row where it stops goes first. The wait for that
  // row allows six lines more: three for a line that brackets it, one for
  // the blend before its first word, and two to spare.
  localparam int      RESYNC_ROWS    = 4;
  localparam int      RESYNC_LINES   = RESYNC_ROWS + 6;

  // rowwrap: rows before the wrap at the start, enough for the first rows
  // to lie before it, rows of the step back and of the jump ahead, and the
  // encoder moves while no view is live
  localparam int      WRAP_ROWS      = 8;
  localparam int      STEP_BACK      = 4;
  localparam int      JUMP_ROWS      = 8;
  localparam int      WRAP_MOVES [6] = '{HALF_RANGE - 64, 32, HALF_RANGE - 64, 32, HALF_RANGE,
                                         -HALF_RANGE - 64 * STEP_BACK};

  // drift: offsets from nominal frequency, ppm, and the least sweep count
  localparam real     DRIFT_CAM_PPM [VIEWS] = '{170.0, -150.0, 190.0, -200.0};
  localparam real     DRIFT_HOST_PPM = 160.0;
  localparam real     DRIFT_SWEEPS   = 2.0;

  realtime core_period = 8.68;
  realtime cam_period  = 13.020;
  realtime host_period = 10.000;
  realtime line_time   = 13.020 * LINE_PIX;
  realtime wait_slack  = 20000.0;

  // The capture run holds scan_mode at 1 and scan_en at 0 from the start,
  // so that every clock root takes scan_clk. The pins core_clk, camV_clk and
  // host_clk then stay at 0, and pixels, packets and row words move on the
  // edges of scan_clk.
  bit capture = $test$plusargs("test=capture");

  // enc_pos is held for enc_hold after each strobe. A strobe near a line
  // start moves on in steps of strobe_step until it lies strobe_before ahead
  // of or strobe_after behind every line start.
  realtime enc_hold      = 40.0;
  realtime strobe_before = 400.0;
  realtime strobe_after  = 250.0;
  realtime strobe_step   = 50.0;

  // ========================================================================
  // Ports
  // ========================================================================

  logic        core_clk    = 1'b0;
  logic        rst_n       = 1'b1;
  logic        cam_clk  [VIEWS];
  logic [9:0]  cam_pix  [VIEWS];
  logic        cam_lval [VIEWS];
  logic [23:0] enc_pos     = '0;
  logic        enc_strobe  = 1'b0;
  logic        host_clk    = 1'b0;
  logic        host_rst_n  = 1'b1;
  logic [15:0] cfg_data    = '0;
  logic        cfg_valid   = 1'b0;
  wire         cfg_ready;
  wire         strip_clk;
  wire  [31:0] strip_data;
  wire         strip_valid;
  logic        strip_ready = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        scan_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [9:0]  scan_in     = '0;
  wire  [9:0]  scan_out;

  odell_bis dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cam0_clk    (cam_clk[0]),
    .cam0_pix    (cam_pix[0]),
    .cam0_lval   (cam_lval[0]),
    .cam1_clk    (cam_clk[1]),
    .cam1_pix    (cam_pix[1]),
    .cam1_lval   (cam_lval[1]),
    .cam2_clk    (cam_clk[2]),
    .cam2_pix    (cam_pix[2]),
    .cam2_lval   (cam_lval[2]),
    .cam3_clk    (cam_clk[3]),
    .cam3_pix    (cam_pix[3]),
    .cam3_lval   (cam_lval[3]),
    .enc_pos     (enc_pos),
    .enc_strobe  (enc_strobe),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .cfg_data    (cfg_data),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .strip_clk   (strip_clk),
    .strip_data  (strip_data),
    .strip_valid (strip_valid),
    .strip_ready (strip_ready),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ========================================================================
  // Bench state
  // ========================================================================

  bis_scoreboard score;
  bench_random   random;
  bench_random   junk_random;
  bit            random_start;
  string         test_name;
  int unsigned   seed;
  realtime       time_limit;

  // scene
  int          misalign  [VIEWS];
  bit          flat_seam [SEAMS];
  bit          ramp_seam [SEAMS];
  int unsigned scene_seed;

  // cameras
  realtime     cam_phase       [VIEWS];
  int          cluster_junk;
  int          lagging_view;
  realtime     cam_stop_len     [VIEWS];
  realtime     cam_restart_lag  [VIEWS];
  int          cam_restart_edge [VIEWS];
  realtime     cam_line_at      [VIEWS];
  int          cam_x            [VIEWS];
  int          reference_camera;
  realtime     predicted_start [VIEWS];
  bench_line   last_started    [VIEWS];
  int          cam_stops       [VIEWS];

  // clock offsets from nominal, ppm, ideal edge times and pin meters
  real         cam_ppm     [VIEWS];
  real         host_ppm;
  realtime     clock_edge  [VIEWS + 1];
  int          meter_rises [VIEWS + 2];
  realtime     meter_first [VIEWS + 2];
  realtime     meter_last  [VIEWS + 2];

  // encoder
  int unsigned enc_value;
  realtime     enc_spacing;
  realtime     enc_first;
  int          enc_steps [$];
  int          enc_moves [$];
  int          enc_step_index;
  bit          enc_seek;
  bit          seek_due;
  realtime     last_strobe;
  realtime     last_release;
  int          strobes;

  // warp coefficients of the run
  bit [15:0]   coef_k0     [VIEWS];
  bit [15:0]   coef_k1     [VIEWS];
  bit [15:0]   coef_k2     [VIEWS];
  bit [9:0]    coef_centre [VIEWS];

  // host clock and configuration driver
  realtime     host_stop_len;
  bit [15:0]   cfg_heads [$];
  bit [15:0]   cfg_datas [$];
  int          cfg_word;
  bit          cfg_hold_second;
  bit          cfg_second_blocked;
  int          cfg_done;
  realtime     cfg_last_time;
  bit          cfg_fire;
  realtime     host_reset_start;
  int          host_stops;

  // clock stops in order, cameras 0 to 3 and host_clk as 4
  int          stop_clock   [$];
  realtime     stop_edge    [$];
  realtime     stop_restart [$];
  string       stop_where   [$];

  // host_clk rising edge, also in capture where the pin stays at 0
  event        host_edge;

  // row receiver
  int          ready_mode;
  bit          strip_fire;
  bit [31:0]   sample_data;
  bit          stall_pending;
  bit [31:0]   stall_data;
  bit [31:0]   row_words [$];
  realtime     row_time;
  int          words_total;

  // ========================================================================
  // Scene
  // ========================================================================

  function automatic int unsigned mix(int unsigned value);
    int unsigned h;
    h = value * 32'h9E37_79B1;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  function automatic pixel_t scene_pixel(int column, int unsigned angle);
    int texture;
    int seam_column;
    texture = 64 + int'(mix(unsigned'(column) ^ scene_seed) % 640);
    for (int s = 0; s < SEAMS; s++) begin
      seam_column = VIEW_STEP * (s + 1);
      if (flat_seam[s] && column >= seam_column - 24 && column < seam_column + OVERLAP + 24)
        texture = 400;
      if (ramp_seam[s] && column >= seam_column - 24 && column < seam_column + OVERLAP + 24)
        texture = 300 + column - seam_column;
    end
    return pixel_t'(texture + int'((angle >> 4) % 320));
  endfunction

  // ========================================================================
  // Clock processes
  // ========================================================================

  initial begin
    real period;
    if (!capture && $value$plusargs("period_ns=%f", period))
      core_period = period;
    while (!capture) begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // scan_clk stays at 0 while scan_mode is 0. The capture runs raise
  // scan_mode at time 0, with scan_clk at 0, and the first rising edge of
  // scan_clk follows half a period later. scan_mode never falls within a run.
  initial begin
    forever begin
      wait (scan_mode === 1'b1);
      #(SCAN_PERIOD / 2.0);
      while (scan_mode === 1'b1) begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2.0);
      end
    end
  end

  always @(posedge scan_clk)
    if (scan_mode !== 1'b1)
      score.error("scan_clk rose while scan_mode is 0");

  // Delay to the next ideal edge of a camera clock or host_clk (VIEWS). The
  // edges are placed from their ideal times, so that a half period that is
  // not a whole number of picoseconds still gives its exact mean period.
  function automatic realtime edge_step(int clock, realtime step);
    clock_edge[clock] += step;
    return clock_edge[clock] - $realtime;
  endfunction

  // Rising edges at the pins, cameras, host_clk as VIEWS and core_clk as
  // VIEWS + 1. Only the drift run starts the meters.
  function automatic void meter(int clock);
    if (meter_rises[clock] == 0)
      meter_first[clock] = $realtime;
    meter_last[clock] = $realtime;
    meter_rises[clock]++;
  endfunction

  // Constant indices, because the simulator shares one event trigger among
  // forked copies of a process that waits on an indexed clock.
  task automatic start_meters();
    fork
      forever begin
        @(posedge cam_clk[0]);
        meter(0);
      end
      forever begin
        @(posedge cam_clk[1]);
        meter(1);
      end
      forever begin
        @(posedge cam_clk[2]);
        meter(2);
      end
      forever begin
        @(posedge cam_clk[3]);
        meter(3);
      end
      forever begin
        @(posedge host_clk);
        meter(VIEWS);
      end
      forever begin
        @(posedge core_clk);
        meter(VIEWS + 1);
      end
    join_none
  endtask

  // One process per camera owns its clock, its pixels and its stops.
  task automatic camera_process(int v);
    realtime   half;
    realtime   stop_len;
    realtime   target;
    int        x;
    int        junk;
    int        record;
    bench_line line;
    half = cam_period / (2.0 * (1.0 + cam_ppm[v] * 1.0e-6));
    x    = -1;
    line = null;
    cam_clk[v]  = 1'b0;
    cam_pix[v]  = '0;
    cam_lval[v] = 1'b0;
    if (capture)
      @(negedge scan_clk);
    #(cam_phase[v]);
    clock_edge[v] = $realtime;
    junk = cluster_junk >= 0 ? cluster_junk : random.range(1, LINE_PIX - 1);
    if (v == lagging_view)
      junk += LINE_PIX / 2;
    predicted_start[v] = $realtime + half + junk * cam_period;
    forever begin
      stop_len = 0.0;
      if (cam_stop_len[v] > 0.0) begin
        stop_len        = cam_stop_len[v];
        cam_stop_len[v] = 0.0;
        cam_stops[v]++;
        record = note_stop(v, $realtime - half, x >= 0 ? $sformatf("pixel %0d of a line", x) : "between lines");
        line = null;
        x    = -1;
        junk = random.range(100, 500);
        if (cam_restart_edge[v] > 0) begin
          junk                = cam_restart_edge[v] - 1;
          cam_restart_edge[v] = 0;
        end
        if (cam_restart_lag[v] >= 0.0) begin
          target = predicted_start[reference_camera] + cam_restart_lag[v];
          while (target < $realtime + half + stop_len + 1300.0)
            target += line_time;
          junk = int'((target - ($realtime + half + stop_len)) / cam_period);
          cam_restart_lag[v] = -1.0;
        end
        score.camera_stop(v, $realtime);
        predicted_start[v] = $realtime + half + stop_len + junk * cam_period;
      end

      // pixel for the coming edge
      if (x >= 0 && x < LINE_PIX - 1)
        x++;
      else if (junk > 0) begin
        x = -1;
        junk--;
      end
      else if (cam_line_at[v] > $realtime + half + stop_len) begin
        x = -1;
        predicted_start[v] = cam_line_at[v];
      end
      else begin
        cam_line_at[v] = 0.0;
        x    = 0;
        line = new();
        line.view = v;
        for (int i = 0; i < LINE_PIX; i++)
          line.pix[i] = scene_pixel(VIEW_STEP * v + i + misalign[v], enc_value);
      end
      cam_x[v] = x;
      if (x >= 0) begin
        cam_pix[v]  = line.pix[x];
        cam_lval[v] = x == 0;
      end
      else begin
        cam_pix[v]  = 10'(random.next());
        cam_lval[v] = 1'b0;
      end

      #(edge_step(v, half + stop_len));
      cam_clk[v] = !capture;
      if (stop_len > 0.0) begin
        score.camera_start(v, $realtime);
        stop_restart[record] = $realtime;
      end
      if (x == 0) begin
        line.t_start   = $realtime;
        line.raw_tag   = enc_value;
        line.tag_exact = $realtime - last_strobe >= 40 * core_period && last_strobe > last_release + 100.0 && rst_n;
        score.line_start(line);
        last_started[v]    = line;
        predicted_start[v] = $realtime + line_time;
      end
      if (x == LINE_PIX - 1) begin
        score.line_end(line, $realtime);
        x = -1;
      end
      #(edge_step(v, half));
      cam_clk[v] = 1'b0;
    end
  endtask

  // ========================================================================
  // Encoder
  // ========================================================================

  function automatic bit strobe_conflict(realtime t);
    for (int v = 0; v < VIEWS; v++)
      if (t >= predicted_start[v] - strobe_before && t <= predicted_start[v] + strobe_after)
        return 1;
    return 0;
  endfunction

  // Outside its stable window the position bus may carry anything, and it
  // carries junk here so that a capture away from the strobe shows. A seek
  // that falls due meanwhile is run first, and sets sought.
  task automatic junk_until(realtime t_until, output bit sought);
    sought = 0;
    while (t_until - $realtime > 70.0) begin
      if (seek_due) begin
        encoder_seek();
        sought = 1;
        continue;
      end
      if ($realtime > last_strobe + enc_hold)
        enc_pos = 24'(junk_random.next());
      #70.0;
    end
    if (t_until > $realtime)
      #(t_until - $realtime);
  endtask

  task automatic strobe_to(int unsigned value);
    enc_pos = 24'(value);
    #30.0;
    enc_strobe  = 1'b1;
    enc_value   = value;
    last_strobe = $realtime;
    strobes++;
    for (int v = 0; v < VIEWS; v++)
      if (last_started[v] != null && $realtime - last_started[v].t_start < 20 * core_period) begin
        last_started[v].tag_exact = 0;
        last_started[v].certain   = 0;
      end
    #60.0;
    enc_strobe = 1'b0;
  endtask

  // Strobes keep clear of every line start so that each tag is exact. A
  // strobe takes its step from enc_moves while that holds any, else from
  // enc_steps in turn.
  task automatic encoder_process();
    realtime     t_next;
    int unsigned next_value;
    int          move;
    bit          sought;
    t_next = enc_first > 0.0 ? enc_first : 300.0 + random.fraction() * enc_spacing;
    forever begin
      forever begin
        if (t_next - strobe_after - 250.0 > $realtime) begin
          junk_until(t_next - strobe_after - 250.0, sought);
          if (sought && t_next < $realtime + SEEK_CYCLES * core_period)
            t_next = $realtime + SEEK_CYCLES * core_period;
        end
        if (!strobe_conflict(t_next))
          break;
        t_next += strobe_step;
      end
      junk_until(t_next - 30.0, sought);
      if (sought) begin
        if (t_next < $realtime + SEEK_CYCLES * core_period)
          t_next = $realtime + SEEK_CYCLES * core_period;
        continue;
      end
      if (enc_moves.size() > 0)
        move = enc_moves.pop_front();
      else begin
        move           = enc_steps[enc_step_index];
        enc_step_index = (enc_step_index + 1) % enc_steps.size();
      end
      next_value = (enc_value + unsigned'(move)) & POS_MASK;
      strobe_to(next_value);
      t_next = last_strobe + enc_spacing;
    end
  endtask

  // In every run but resetupper and rowwrap, an encoder position that lies
  // behind row 1 at rst_n is reached in three forward steps of a third of
  // the range at most, so that r moves only forward, as under the
  // awaited-row rule alone (Odell-BIS Interface Specification, Section 8).
  // The climb starts once every running camera's view is live and shows
  // row_skip, and ends before any view holds a line, so that row_sched
  // follows each step. A view that is still deciding holds the decision back.
  task automatic seek_watch();
    forever begin
      @(posedge rst_n);
      if (enc_seek && awaited_row(1, enc_value) != row_of(enc_value))
        seek_due = 1;
    end
  endtask

  task automatic encoder_seek();
    int unsigned target;
    bit          sought;
    seek_due = 0;
    target   = enc_value;
    if (last_release + SEEK_START * core_period > $realtime)
      junk_until(last_release + SEEK_START * core_period, sought);
    if (last_strobe + 150.0 > $realtime)
      #(last_strobe + 150.0 - $realtime);
    $display("INFO %0.1f ns: encoder climbs to %06h after rst_n", $realtime, target);
    for (int step = 1; step <= 3; step++) begin
      strobe_to(step == 3 ? target : (target / 3) * step);
      if (step < 3)
        junk_until($realtime + SEEK_CYCLES * core_period - 90.0, sought);
    end
  endtask

  function automatic int unsigned row_of(int unsigned position);
    return ((position >> GRID_SHIFT) + 1) & ROW_MASK;
  endfunction

  // ========================================================================
  // Host side
  // ========================================================================

  task automatic host_process();
    realtime half;
    realtime phase;
    realtime stop_len;
    int      record;
    half  = host_period / (2.0 * (1.0 + host_ppm * 1.0e-6));
    phase = random.fraction() * host_period;
    if (capture)
      @(negedge scan_clk);
    else
      #(phase);
    clock_edge[VIEWS] = $realtime;
    forever begin
      stop_len = 0.0;
      if (host_stop_len > 0.0) begin
        stop_len      = host_stop_len;
        host_stop_len = 0.0;
        host_stops++;
        record = note_stop(VIEWS, $realtime - half, $sformatf("packet word %0d, row word %0d", cfg_word,
                                                              row_words.size()));
        host_domain_cut($realtime + STOP_DETECT);
        #(edge_step(VIEWS, stop_len));
      end
      #(edge_step(VIEWS, half - SAMPLE_LEAD));
      host_sample();
      #(edge_step(VIEWS, SAMPLE_LEAD));
      host_clk = !capture;
      -> host_edge;
      if (stop_len > 0.0)
        stop_restart[record] = $realtime;
      host_commit();
      #(edge_step(VIEWS, DRIVE_DELAY));
      host_drive();
      #(edge_step(VIEWS, half - DRIVE_DELAY));
      host_clk = 1'b0;
    end
  endtask

  // Values just ahead of the rising edge decide the transfers at that edge.
  function automatic void host_sample();
    bit in_reset;
    in_reset   = (!host_rst_n || !rst_n) && $realtime - host_reset_start > 2.0 * host_period;
    cfg_fire   = cfg_valid && cfg_ready === 1'b1 && host_rst_n && rst_n;
    strip_fire = strip_valid === 1'b1 && strip_ready && host_rst_n && rst_n;
    sample_data = strip_data;
    if (in_reset && (cfg_ready !== 1'b0 || strip_valid !== 1'b0))
      score.error($sformatf("cfg_ready %b strip_valid %b while the host domain is in reset", cfg_ready, strip_valid));
    if (rst_n && !scan_mode && scan_out !== '0)
      score.error($sformatf("scan_out is %h with scan_mode 0", scan_out));
    if (host_rst_n && rst_n && strip_clk !== 1'b0)
      score.error("strip_clk does not follow host_clk");
    if (stall_pending && host_rst_n && rst_n) begin
      if (strip_valid !== 1'b1)
        score.error("strip_valid fell before its word was taken");
      else if (strip_data !== stall_data)
        score.error($sformatf("strip_data changed from %h to %h before it was taken", stall_data, strip_data));
    end
    stall_pending = strip_valid === 1'b1 && !strip_ready && host_rst_n && rst_n;
    stall_data    = strip_data;
  endfunction

  function automatic void host_commit();
    if (cfg_fire) begin
      if (cfg_word == 0) begin
        cfg_word           = 1;
        cfg_second_blocked = cfg_hold_second;
      end
      else begin
        score.cfg_write(cfg_heads[0], cfg_datas[0], $realtime);
        void'(cfg_heads.pop_front());
        void'(cfg_datas.pop_front());
        cfg_word      = 0;
        cfg_done++;
        cfg_last_time = $realtime;
      end
    end
    if (strip_fire) begin
      if (row_words.size() == 0)
        row_time = $realtime;
      row_words.push_back(sample_data);
      words_total++;
      if (row_words.size() == ROW_WORDS) begin
        score.check_row(row_words, 1'b1, row_time);
        row_words.delete();
      end
    end
  endfunction

  function automatic void host_drive();
    if (host_rst_n && rst_n && strip_clk !== 1'b1)
      score.error("strip_clk does not follow host_clk");
    if (cfg_heads.size() > 0 && !(cfg_word == 1 && cfg_second_blocked)) begin
      cfg_valid = 1'b1;
      cfg_data  = cfg_word == 0 ? cfg_heads[0] : cfg_datas[0];
    end
    else begin
      cfg_valid = 1'b0;
      cfg_data  = 16'(random.next());
    end
    case (ready_mode)
      0:       strip_ready = 1'b1;
      1:       strip_ready = random.range(0, 3) != 0;
      default: strip_ready = 1'b0;
    endcase
  endfunction

  // A reset of the host domain cuts off the row and the packet in flight.
  function automatic void host_domain_cut(realtime t_reset);
    if (row_words.size() > 0) begin
      score.check_row(row_words, 1'b0, row_time);
      row_words.delete();
    end
    score.host_reset(t_reset);
    cfg_word      = 0;
    stall_pending = 0;
  endfunction

  // ========================================================================
  // Stimulus tasks
  // ========================================================================

  function automatic bit [15:0] head(int target, int address);
    return 16'((target << 8) | address);
  endfunction

  function automatic void cfg(int target, int address, int data);
    cfg_heads.push_back(head(target, address));
    cfg_datas.push_back(16'(data));
  endfunction

  function automatic void cfg_raw(bit [15:0] word0, bit [15:0] word1);
    cfg_heads.push_back(word0);
    cfg_datas.push_back(word1);
  endfunction

  task automatic cfg_wait();
    realtime t0;
    t0 = $realtime;
    while (cfg_heads.size() > 0) begin
      @(host_edge);
      if ($realtime - t0 > 200000.0) begin
        score.error("configuration packets not accepted");
        break;
      end
    end
  endtask

  task automatic wait_rows(int count);
    int      target;
    realtime t0;
    target = score.rows_complete + count;
    t0     = $realtime;
    while (score.rows_complete < target) begin
      #1000.0;
      if ($realtime - t0 > (count + 6) * line_time + wait_slack) begin
        score.error($sformatf("only %0d of %0d rows arrived", score.rows_complete - (target - count), count));
        break;
      end
    end
  endtask

  task automatic wait_words(int count);
    while (row_words.size() <= count)
      @(host_edge);
  endtask

  task automatic wait_host_edges(int count);
    repeat (count)
      @(host_edge);
  endtask

  task automatic host_reset_at(realtime t_at, realtime length);
    if (t_at > $realtime)
      #(t_at - $realtime);
    host_rst_n       = 1'b0;
    host_reset_start = $realtime;
    host_domain_cut($realtime);
    #(length);
    host_rst_n = 1'b1;
  endtask

  task automatic chip_reset(realtime length, bit with_host);
    rst_n            = 1'b0;
    host_reset_start = $realtime;
    if (with_host)
      host_rst_n = 1'b0;
    if (row_words.size() > 0) begin
      score.check_row(row_words, 1'b0, row_time);
      row_words.delete();
    end
    score.reset_all($realtime);
    cfg_heads.delete();
    cfg_datas.delete();
    cfg_word      = 0;
    stall_pending = 0;
    #(length);
    rst_n = 1'b1;
    score.release_all($realtime);
    last_release = $realtime;
    if (with_host) begin
      #(HOST_RESET_MIN - length > 0.0 ? HOST_RESET_MIN - length : 0.0);
      host_rst_n = 1'b1;
    end
  endtask

  // Assert host_rst_n a given time after a host_clk rising edge.
  task automatic host_reset_pulse(realtime length, realtime phase);
    @(host_edge);
    host_reset_at($realtime + phase, length);
  endtask

  function automatic realtime rst_min();
    return 16 * core_period + 0.5;
  endfunction

  // A phase after a host edge that keeps clear of the bench's own sample and drive times.
  function automatic realtime host_phase();
    realtime phase;
    phase = 0.3 + random.fraction() * 9.2;
    if (phase > DRIVE_DELAY - 0.2 && phase < DRIVE_DELAY + 0.2)
      phase += 0.5;
    return phase;
  endfunction

  task automatic stop_camera(int v, realtime length);
    cam_stop_len[v] = length;
    #(cam_period);
  endtask

  task automatic stop_host(realtime length);
    host_stop_len = length;
    #(host_period);
  endtask

  function automatic int note_stop(int clock, realtime t_edge, string where);
    stop_clock.push_back(clock);
    stop_edge.push_back(t_edge);
    stop_restart.push_back(0.0);
    stop_where.push_back(where);
    return stop_clock.size() - 1;
  endfunction

  function automatic string clock_name(int clock);
    return clock == VIEWS ? "host_clk" : $sformatf("cam%0d_clk", clock);
  endfunction

  // Fraction of a core_clk period since its last rising edge
  function automatic real core_phase(realtime t);
    real cycles;
    cycles = (t - core_period / 2.0) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // ========================================================================
  // Start of every run
  // ========================================================================

  // Clustered cameras start their lines within 800 ns of each other.
  task automatic start_bench(bit cluster);
    cluster_junk = cluster ? random.range(capture ? 100 : 1, LINE_PIX - 1) : -1;
    for (int v = 0; v < VIEWS; v++) begin
      if (cluster)
        cam_phase[v] = random.fraction() * 800.0;
      else
        cam_phase[v] = random.fraction() * cam_period * 37.0;
      if (capture)
        cam_phase[v] = SCAN_PERIOD * $floor(cam_phase[v] / SCAN_PERIOD);
      fork
        automatic int view = v;
        camera_process(view);
      join_none
    end
    // With one view half a line behind, strobes fall between its line starts and the others'.
    if (cluster && lagging_view >= 0)
      enc_first = 800.0 + cam_period * (cluster_junk + 0.5) + 0.75 * line_time;
    fork
      encoder_process();
      seek_watch();
      host_process();
    join_none
    $display("INFO camera clocks start at %0.3f %0.3f %0.3f %0.3f ns", cam_phase[0], cam_phase[1], cam_phase[2],
             cam_phase[3]);
  endtask

  task automatic release_resets();
    score.timing_check = 1;
    #(rst_min() + 40.0);
    @(host_edge);
    #(host_phase());
    rst_n = 1'b1;
    score.release_all($realtime);
    last_release = $realtime;
    assertions_after_reset();
    // In capture every reset synchronizer passes rst_n, so that host_rst_n
    // holds neither host port in reset. It goes with rst_n there.
    if (!capture)
      #(HOST_RESET_MIN);
    host_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Model self-check
  // ========================================================================

  function automatic int expect_equal(string name, longint got, longint expected);
    if (got != expected) begin
      $display("ERROR model check %s: got %0d expected %0d", name, got, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic int model_self_check();
    int             failures;
    bis_regs        regs;
    bis_line        older;
    bis_line        newer;
    bis_row_model   model;
    bis_seam_loop   loop;
    bis_row_codec   codec;
    bis_row_release rows;
    int             residual [SEAMS];
    int             fa;
    int             least_shift;

    failures = 0;
    regs  = new();
    older = new();
    newer = new();
    model = new();
    loop  = new();
    codec = new();
    rows  = new();

    // identity warp gives the blend of the bracketing lines
    for (int x = 0; x < LINE_PIX; x++) begin
      older.pix[x] = pixel_t'(x);
      newer.pix[x] = pixel_t'(x + 64);
    end
    fa = bis_row_model::angular_weight(1032, 1000, 1064);
    failures += expect_equal("angular weight", fa, 32);
    model.warp(0, older, newer, fa, regs, 0);
    for (int x = 0; x < LINE_PIX; x++)
      failures += expect_equal($sformatf("identity x=%0d", x), model.view_pix[0][x], x + 32);
    older.pix[7] = 100;
    newer.pix[7] = 200;
    model.warp(0, older, newer, 16, regs, 0);
    failures += expect_equal("identity fa=16", model.view_pix[0][7], 125);

    // whole and half pixel shifts
    for (int x = 0; x < LINE_PIX; x++)
      older.pix[x] = pixel_t'(2 * x);
    regs.k0[0] = 16'h0010;
    model.warp(0, older, newer, 0, regs, 0);
    failures += expect_equal("k0 one pixel x=0", model.view_pix[0][0], 2);
    failures += expect_equal("k0 one pixel x=300", model.view_pix[0][300], 602);
    failures += expect_equal("k0 one pixel x=511", model.view_pix[0][511], 1022);
    regs.k0[1] = 16'h0000;
    model.warp(1, older, newer, 0, regs, 4);
    failures += expect_equal("seam offset one pixel", model.view_pix[1][300], 602);
    regs.k0[0] = 16'hFFF8;
    model.warp(0, older, newer, 0, regs, 0);
    failures += expect_equal("k0 minus half x=0", model.view_pix[0][0], 0);
    failures += expect_equal("k0 minus half x=1", model.view_pix[0][1], 1);
    regs.k0[0] = 16'h0000;

    // linear and quadratic terms
    regs.centre[0] = 10'd0;
    regs.k1[0]     = 16'h1000;
    model.warp(0, older, newer, 0, regs, 0);
    failures += expect_equal("k1 sixteenth x=8", model.view_pix[0][8], 17);
    regs.k1[0] = 16'h0000;
    regs.k2[0] = 16'hFFFF;
    failures += expect_equal("k2 source", bis_row_model::source_position(4, regs, 0, 0), (longint'(4) << 24) - 16);
    model.warp(0, older, newer, 0, regs, 0);
    failures += expect_equal("k2 minus one x=4", model.view_pix[0][4], 8);
    regs.clear();

    // positions across the wrap
    failures += expect_equal("weight across wrap", bis_row_model::angular_weight(0, 24'hFFFFE0, 24'h000020), 32);
    failures += expect_equal("weight before wrap", bis_row_model::angular_weight(24'hFFFFF0, 24'hFFFFE0, 24'h000020), 16);
    failures += expect_equal("le across wrap", pos_le(24'hFFFFF0, 24'h000010), 1);
    failures += expect_equal("lt across wrap", pos_lt(24'h000010, 24'hFFFFF0), 0);

    // awaited row when no live view is ready
    failures += expect_equal("awaited row after rst_n", awaited_row(0, 0), 1);
    failures += expect_equal("awaited row ahead", awaited_row(1, 24'h000FC0), 64);
    failures += expect_equal("awaited row at the wrap", awaited_row(1, 24'hFFFFC0), 1);
    failures += expect_equal("awaited row same", awaited_row(64, 24'h000FFF), 64);
    failures += expect_equal("awaited row behind", awaited_row(64, 24'h000F80), 64);
    failures += expect_equal("awaited row 2^17 - 1 ahead", awaited_row(5, 24'h800100 - 64), 131076);
    failures += expect_equal("awaited row 2^17 ahead", awaited_row(5, 24'h800100), 5);
    failures += expect_equal("awaited row over the row wrap", awaited_row(262140, 24'h000100), 5);

    // first resynchronisation after rst_n
    failures += expect_equal("first resync behind", awaited_row(1, 24'hC00000, 1), 196609);
    failures += expect_equal("first resync 2^17 ahead", awaited_row(5, 24'h800100, 1), 131077);
    failures += expect_equal("first resync same", awaited_row(64, 24'h000FFF, 1), 64);
    failures += expect_equal("release before capture", rows.skip(), 1);
    failures += expect_equal("release before capture again", rows.skip(), 1);
    rows.capture(24'hC00000);
    failures += expect_equal("release first capture", rows.skip(), 196609);
    rows.capture(24'hBFFF00);
    failures += expect_equal("release behind after it", rows.skip(), 196609);
    rows.capture(24'h400000);
    failures += expect_equal("release 2^17 ahead after it", rows.skip(), 196609);
    rows.capture(24'hC00040);
    failures += expect_equal("release ahead after it", rows.skip(), 196610);
    rows.advance();
    failures += expect_equal("release advance", rows.row, 196611);
    rows.reset();
    repeat (5)
      rows.advance();
    rows.capture(24'h000040);
    failures += expect_equal("release first capture after reset", rows.skip(), 2);
    rows.capture(24'h000000);
    failures += expect_equal("release behind after reset", rows.skip(), 2);

    // blend weights, missing neighbour and fill
    for (int v = 0; v < VIEWS; v++)
      for (int x = 0; x < LINE_PIX; x++)
        model.view_pix[v][x] = 0;
    model.view_pix[0][VIEW_STEP + 16] = 640;
    model.view_pix[1][16]             = 320;
    model.view_pix[0][VIEW_STEP]      = 500;
    model.view_pix[1][0]              = 900;
    model.blend(4'b0011, 10'h155);
    failures += expect_equal("blend seam j=16", model.row[VIEW_STEP + 16], 560);
    failures += expect_equal("blend seam j=0", model.row[VIEW_STEP], 500);
    failures += expect_equal("blend fill", model.row[1200], 10'h155);
    model.blend(4'b0001, 10'h155);
    failures += expect_equal("blend missing right", model.row[VIEW_STEP + 16], 640);
    model.blend(4'b0010, 10'h155);
    failures += expect_equal("blend missing left", model.row[VIEW_STEP + 16], 320);
    failures += expect_equal("blend fill left", model.row[100], 10'h155);

    // seam sums with a known residual
    for (int j = 0; j < OVERLAP; j++) begin
      model.view_pix[0][VIEW_STEP + j] = pixel_t'(100 + 10 * j);
      model.view_pix[1][j]             = pixel_t'(80 + 10 * j);
    end
    least_shift = SEAM_SHIFTS / 2 - 1 < 2 ? SEAM_SHIFTS / 2 - 1 : 2;
    model.seam_search(4'b0011, 16'h0020);
    failures += expect_equal("sad zero shift", model.sad[0][SEAM_SHIFTS / 2], (OVERLAP - SEAM_SHIFTS + 1) * 20);
    failures += expect_equal("residual", model.residual[0], least_shift);
    model.seam_search(4'b0011, 16'((OVERLAP - SEAM_SHIFTS + 1) * 20 - (OVERLAP - SEAM_SHIFTS + 1) * 10 * (2 - least_shift)));
    failures += expect_equal("residual at margin", model.residual[0], 0);
    model.seam_search(4'b0011, 16'((OVERLAP - SEAM_SHIFTS + 1) * 20 - (OVERLAP - SEAM_SHIFTS + 1) * 10 * (2 - least_shift) - 1));
    failures += expect_equal("residual beats margin", model.residual[0], least_shift);
    for (int j = 0; j < OVERLAP; j++) begin
      model.view_pix[0][VIEW_STEP + j] = 300;
      model.view_pix[1][j]             = 300;
    end
    model.seam_search(4'b0011, 16'h0000);
    failures += expect_equal("residual on a tie", model.residual[0], 0);
    model.seam_search(4'b0001, 16'h0000);
    failures += expect_equal("residual with a view missing", model.residual[0], 0);

    // seam loop gain, window and hold
    regs.seam_window = 9'd6;
    residual[0] = 2;
    residual[1] = -3;
    residual[2] = 1;
    loop.update(residual, 4'b0000, regs);
    failures += expect_equal("loop view 1", loop.offset[1], 6);
    failures += expect_equal("loop view 2", loop.offset[2], -6);
    failures += expect_equal("loop view 3", loop.offset[3], 4);
    loop.update(residual, 4'b0100, regs);
    loop.update(residual, 4'b0000, regs);
    loop.update(residual, 4'b0000, regs);
    failures += expect_equal("loop hold view 2", loop.offset[2], -6);
    failures += expect_equal("loop hold view 3", loop.offset[3], 4);
    loop.update(residual, 4'b0000, regs);
    failures += expect_equal("loop release view 3", loop.offset[3], 6);
    regs.seam_ctrl = 3'b100;
    residual[0] = -1;
    loop.update(residual, 4'b0000, regs);
    failures += expect_equal("loop off", loop.offset[1], 6);
    regs.clear();

    // row format
    for (int c = 0; c < ROW_PIX; c++)
      codec.row[c] = pixel_t'(c);
    codec.pack();
    failures += expect_equal("pixel word 0", codec.words[2], 32'hC020_0400);
    failures += expect_equal("pixel word 4", codec.words[6], {10'd15, 10'd14, 10'd13, 2'b00});
    for (int c = 0; c < ROW_PIX; c++)
      codec.row[c] = 0;
    codec.unpack();
    for (int c = 0; c < ROW_PIX; c++)
      failures += expect_equal($sformatf("unpack column %0d", c), codec.row[c], c & 10'h3FF);
    failures += expect_equal("header 0", bis_row_codec::header0(5, 4'b0100, 300), 32'h3FD0_0005);
    failures += expect_equal("header 1", bis_row_codec::header1(-1, 2, -512), 32'h2000_0BFF);
    failures += expect_equal("offset field", bis_row_codec::offset_field(32'h2000_0BFF, 2), -512);

    // packet decode
    regs.write(16'hAFC2, 16'hF3AA);
    failures += expect_equal("ignored head bits", regs.fill, 10'h3AA);
    regs.write(head(5, 2), 16'h0001);
    regs.write(head(6, 0), 16'h0001);
    regs.write(head(7, 5), 16'h0001);
    regs.write(head(0, 5), 16'h0001);
    failures += expect_equal("writes with no effect", regs.fill + regs.k0[0] + regs.k0[1], 10'h3AA);
    regs.write(head(4, 0), 16'h0123);
    regs.write(head(2, 0), 16'h0456);
    failures += expect_equal("broadcast view 3", regs.k0[3], 16'h0123);
    failures += expect_equal("later write view 2", regs.k0[2], 16'h0456);

    return failures;
  endfunction

  // ========================================================================
  // Runs
  // ========================================================================

  // Moderate coefficients, drawn once a run, keep the slope within 0.62 and
  // 1.38. Values that are not round put every low bit of the products in play.
  function automatic void draw_coefficients(int unsigned draw_seed);
    bench_random draw;
    draw = new(draw_seed);
    for (int v = 0; v < VIEWS; v++) begin
      coef_k0[v]     = 16'(draw.range(-64, 64));
      coef_k1[v]     = 16'(draw.range(-12288, 12288));
      coef_k2[v]     = 16'(draw.range(-3072, 3072));
      coef_centre[v] = 10'(draw.range(0, LINE_PIX - 1));
    end
  endfunction

  task automatic coefficients();
    for (int v = 0; v < VIEWS; v++) begin
      cfg(v, 0, coef_k0[v]);
      cfg(v, 1, coef_k1[v]);
      cfg(v, 2, coef_k2[v]);
      cfg(v, 3, coef_centre[v]);
    end
  endtask

  task automatic run_workload();
    int      first;
    int      last;
    realtime span;
    misalign = '{0, 1, -1, 2};
    start_bench(0);
    release_resets();
    coefficients();
    wait_rows(34);
    first = 4;
    last  = score.header_times.size() - 1;
    if (last - first < 10)
      score.error("too few rows for the throughput figure");
    else begin
      span = score.header_times[last] - score.header_times[first];
      // A cast from real already rounds to the nearest integer.
      $display("FIGURE row_cycles %0d", int'(span / core_period / real'(last - first)));
    end
    for (int i = first; i <= last; i++)
      if (score.header_missing[i] != 4'h0)
        score.error($sformatf("row %0d of the workload has missing views %b", score.header_rows[i], score.header_missing[i]));
  endtask

  // Four stops of every camera and of host_clk at random times.
  task automatic run_restart();
    int      order [$];
    int      round [VIEWS + 1];
    int      pick;
    realtime slot;
    realtime begin_at;
    realtime event_at;
    realtime length;
    realtime free_at [VIEWS + 1];
    realtime host_quiet_from [$];
    realtime host_quiet_to   [$];
    bit      quiet;
    misalign = '{0, 1, 0, -1};
    start_bench(0);
    release_resets();
    coefficients();
    cfg(4, 4, 16'h0003);
    wait_rows(3);

    // four rounds, each a shuffle of the five clocks with no clock twice in a row
    for (int r = 0; r < 4; r++) begin
      do begin
        for (int i = 0; i <= VIEWS; i++)
          round[i] = i;
        for (int i = VIEWS; i > 0; i--) begin
          pick = random.range(0, i);
          {round[i], round[pick]} = {round[pick], round[i]};
        end
      end while (order.size() > 0 && order[order.size() - 1] == round[0]);
      foreach (round[i])
        order.push_back(round[i]);
    end
    for (int i = 0; i <= VIEWS; i++)
      free_at[i] = 0.0;

    // the same packets again and again, so that a decoder out of step shows
    fork
      forever begin
        #(1000.0 + random.fraction() * 2000.0);
        coefficients();
        cfg_wait();
      end
    join_none

    begin_at = $realtime;
    slot     = (RESTART_CYCLES * core_period - 9.0 * line_time - begin_at) / real'(order.size());
    foreach (order[e]) begin
      event_at = begin_at + slot * (real'(e) + 0.3 * random.fraction());
      if (event_at > $realtime)
        #(event_at - $realtime);
      if (free_at[order[e]] > $realtime)
        #(free_at[order[e]] - $realtime);
      if (random.range(0, 1) == 0)
        length = 1000.0 + random.fraction() * 4000.0;
      else
        length = 5000.0 + random.fraction() * 7000.0;
      if (order[e] == VIEWS) begin
        length = 1000.0 + random.fraction() * 3000.0;
        $display("INFO %0.1f ns: host_clk stops for %0.1f ns", $realtime, length);
        // stop between the two words of a packet
        cfg_wait();
        cfg_hold_second = 1;
        cfg(0, 0, coef_k0[0]);
        while (cfg_word != 1)
          @(host_edge);
        host_quiet_from.push_back($realtime);
        host_quiet_to.push_back($realtime + length + 3.0 * line_time);
        stop_host(length);
        cfg_hold_second    = 0;
        cfg_second_blocked = 0;
      end
      else begin
        $display("INFO %0.1f ns: cam%0d_clk stops for %0.1f ns", $realtime, order[e], length);
        stop_camera(order[e], length);
      end
      free_at[order[e]] = $realtime + length + 3.0 * line_time;
    end
    if (RESTART_CYCLES * core_period - 500.0 > $realtime)
      #(RESTART_CYCLES * core_period - 500.0 - $realtime);

    for (int v = 0; v < VIEWS; v++)
      if (cam_stops[v] != 4)
        score.error($sformatf("camera %0d stopped %0d times", v, cam_stops[v]));
    if (host_stops != 4)
      score.error($sformatf("host_clk stopped %0d times", host_stops));
    if (score.header_missing.size() == 0 || score.header_missing[score.header_missing.size() - 1] != 4'h0)
      score.error("not every view is present in the last row");

    // no stop may hold up the rows of the other views
    for (int i = 4; i < score.header_times.size(); i++) begin
      quiet = 0;
      foreach (host_quiet_from[h])
        if (score.header_times[i] > host_quiet_from[h] && score.header_times[i - 1] < host_quiet_to[h])
          quiet = 1;
      if (!quiet && score.header_times[i] - score.header_times[i - 1] > 2.2 * line_time)
        score.error($sformatf("row %0d arrived %0.0f ns after the row before it", score.header_rows[i],
                           score.header_times[i] - score.header_times[i - 1]));
    end
    restart_record();
  endtask

  // Record of the restart run, on lines that start with RECORD
  function automatic void restart_record();
    int cycles;
    int first;
    int restarts;
    int exact_all;
    int exact_rows   [VIEWS];
    int missing_rows [VIEWS];

    cycles = int'($floor($realtime / core_period));
    $display("RECORD run restart, seed %0d, %0d core cycles of %0.3f ns (limit %0d)", seed, cycles, core_period,
             RESTART_CYCLES);
    if (cycles >= RESTART_CYCLES)
      score.error($sformatf("restart run took %0d core cycles, limit %0d", cycles, RESTART_CYCLES));

    // stops and restarts
    $display("RECORD stop   clock     last edge (ns)  phase  restart (ns)  phase  stopped (ns)  where");
    foreach (stop_clock[i])
      $display("RECORD stop   %-8s  %14.1f  %5.2f  %12.1f  %5.2f  %12.1f  %s", clock_name(stop_clock[i]),
               stop_edge[i], core_phase(stop_edge[i]), stop_restart[i], core_phase(stop_restart[i]),
               stop_restart[i] - stop_edge[i], stop_where[i]);

    // rows compared
    exact_all = 0;
    foreach (exact_rows[v]) begin
      exact_rows[v]   = 0;
      missing_rows[v] = 0;
    end
    for (int i = 0; i < score.header_rows.size(); i++) begin
      if (score.header_exact[i])
        exact_all++;
      for (int v = 0; v < VIEWS; v++) begin
        if (score.header_missing[i][v])
          missing_rows[v]++;
        else if (score.header_exact[i])
          exact_rows[v]++;
      end
    end
    $display("RECORD rows   %0d received, %0d whole, %0d compared with the model, %0d bit-exact, %0d not compared",
             score.header_rows.size(), score.rows_complete, score.rows_checked_pixels, exact_all,
             score.header_rows.size() - score.rows_checked_pixels);
    for (int v = 0; v < VIEWS; v++)
      $display("RECORD rows   view %0d present and bit-exact in %0d rows, missing in %0d", v, exact_rows[v],
               missing_rows[v]);

    // rejoin of every restarted view
    restarts = score.rejoin_report(REJOIN_ROWS);
    if (restarts != 4 * VIEWS)
      score.error($sformatf("%0d camera restarts reported, expected %0d", restarts, 4 * VIEWS));

    // output after each host_clk restart
    $display("RECORD host   restart (ns)  first whole row  at (ns)");
    foreach (stop_clock[s]) begin
      if (stop_clock[s] != VIEWS)
        continue;
      first = -1;
      for (int i = 0; i < score.header_rows.size() && first < 0; i++)
        if (score.header_times[i] > stop_restart[s] && score.header_complete[i] && score.header_exact[i])
          first = i;
      if (first < 0)
        score.error($sformatf("no whole row after host_clk restarted at %0.1f ns", stop_restart[s]));
      else
        $display("RECORD host   %12.1f  %15d  %7.1f", stop_restart[s], score.header_rows[first],
                 score.header_times[first]);
    end
  endfunction

  // The camera that row_sched waits for stops and comes back lagging the others, and
  // later a camera stops while its view streams the last row before the grid wraps.
  task automatic run_waitstop();
    int          late;
    int          victim;
    int unsigned newest [VIEWS];
    bit          found;
    bit          all_past;
    int unsigned waited_row;
    realtime     t_stop;
    realtime     t_search;
    int          seen;
    misalign     = '{0, 1, -1, 0};
    enc_value    = ((1 << ENC_W) - 64 * 26 + random.range(0, 63)) & POS_MASK;
    lagging_view = random.range(0, VIEWS - 1);
    enc_spacing  = line_time;
    enc_steps    = '{64};
    start_bench(1);
    release_resets();
    coefficients();
    wait_rows(4);

    // find a moment when every view but one holds a newer line
    late     = -1;
    t_search = $realtime;
    while (late < 0 && $realtime - t_search < 4.0 * line_time) begin
      #(50.0);
      for (int v = 0; v < VIEWS; v++) begin
        newest[v] = 0;
        foreach (score.lines[v][i])
          if (score.lines[v][i].complete && score.lines[v][i].tag_exact)
            newest[v] = score.lines[v][i].tag;
      end
      for (int v = 0; v < VIEWS; v++) begin
        waited_row = ((newest[v] + 63) >> GRID_SHIFT) & ROW_MASK;
        found = last_started[v] != null && !last_started[v].complete
             && $realtime - last_started[v].t_start > 800.0
             && last_started[v].t_start + line_time - $realtime > 800.0
             && pos_lt(row_position(waited_row), last_started[v].tag);
        for (int o = 0; o < VIEWS; o++)
          if (o != v && !pos_lt(row_position(waited_row), newest[o]))
            found = 0;
        if (found && late < 0)
          late = v;
      end
    end
    if (late < 0) begin
      score.error("no moment found where a single camera holds the row back");
      return;
    end

    waited_row  = ((newest[late] + 63) >> GRID_SHIFT) & ROW_MASK;
    reference_camera = (late + 1) % VIEWS;
    cam_restart_lag[late] = 0.7 * line_time;
    t_stop = $realtime;
    $display("INFO %0.1f ns: cam%0d_clk stops mid-line while row %0d waits for it", t_stop, late, waited_row);
    stop_camera(late, 15000.0);

    // the waited row goes without the stopped view
    seen = -1;
    while (seen < 0 && $realtime - t_stop < 20000.0) begin
      #(100.0);
      foreach (score.header_rows[i])
        if (seen < 0 && score.row_distance(waited_row, score.header_rows[i]) >= 0
            && score.header_times[i] > t_stop)
          seen = i;
    end
    if (seen < 0 || score.header_times[seen] > t_stop + 10000.0)
      score.error($sformatf("row %0d was held back by the stopped camera", waited_row));
    else if (!score.header_missing[seen][late])
      score.error($sformatf("row %0d shows view %0d present after its camera stopped", score.header_rows[seen], late));

    // every view holds a line past the last grid row before the wrap
    all_past = 0;
    while (!all_past) begin
      #(50.0);
      all_past = 1;
      for (int v = 0; v < VIEWS; v++) begin
        found = 0;
        foreach (score.lines[v][i])
          if (score.lines[v][i].complete && score.lines[v][i].t_end > t_stop + 15000.0
              && pos_lt(row_position(ROW_MASK), score.lines[v][i].tag))
            found = 1;
        if (!found)
          all_past = 0;
      end
    end

    // so that row is streaming now
    #(1500.0);
    victim = random.range(0, VIEWS - 1);
    $display("INFO %0.1f ns: cam%0d_clk stops while its view streams row %0d", $realtime, victim, ROW_MASK);
    stop_camera(victim, 4000.0);
    wait_rows(6);
    if (score.header_missing[score.header_missing.size() - 1] != 4'h0)
      score.error("a restarted view has not rejoined");
  endtask

  // The camera and gated domains are reset through the views' own sequence,
  // which holds cam_rst_n and core_rst_n until each camera has shown 16 toggle
  // changes and core_clk_en has led the release by four cycles. The views are
  // live within REJOIN_SETTLE of rst_n's release or of the camera's first edge.
  task automatic assertions_after_reset();
    if (!random_start)
      return;
    fork
      begin
        for (int v = 0; v < VIEWS && !capture; v++)
          @(posedge cam_clk[v]);
        #(REJOIN_SETTLE);
        $asserton;
        $display("INFO %0.1f ns: assertions on", $realtime);
      end
    join_none
  endtask

  // Each view in turn has its grid offset a count short of a line ahead of
  // the others, and then the other views go to the negative bound. The view
  // ahead still holds an older bracket when its next line completes, and
  // that line lands while it streams.
  task automatic run_offsets();
    int        ahead;
    int        from;
    bit [15:0] offset;
    misalign     = '{0, 1, 0, -1};
    lagging_view = random.range(0, VIEWS - 1);
    enc_spacing  = line_time;
    enc_steps    = '{64};
    start_bench(1);
    release_resets();
    coefficients();
    wait_rows(3);

    for (int phase = 0; phase <= VIEWS; phase++) begin
      ahead = phase < VIEWS ? phase : VIEWS - 1;
      // The view that was ahead steps back first, so that no two offsets
      // are ever 64 counts apart.
      if (phase > 0)
        cfg(phase - 1, 4, 16'h0000);
      for (int v = 0; v < VIEWS; v++) begin
        if (phase < VIEWS)
          offset = v == ahead ? 16'h003F : 16'h0000;
        else
          offset = v == ahead ? 16'h0000 : 16'hFFC1;
        if (v != phase - 1 || offset != 16'h0000)
          cfg(v, 4, offset);
      end
      $display("INFO %0.1f ns: view %0d ahead", $realtime, ahead);
      wait_rows(4);
      from = score.header_missing.size();
      wait_rows(4);
      for (int i = from; i < score.header_missing.size(); i++)
        if (score.header_missing[i] != 4'h0)
          score.error($sformatf("row %0d: views %b missing with view %0d ahead", score.header_rows[i],
                                score.header_missing[i], ahead));
    end
  endtask

  // Coefficients outside the slope range that the row time is stated for,
  // where every result is still defined. The source runs at up to 3.5 pixels
  // a pixel, or turns back, and a row may take longer than 768 cycles.
  task automatic config_steep();
    realtime longest;
    int      from;
    score.timing_check = 0;
    cfg(0, 3, 10'h000);
    cfg(0, 1, 16'h7FFF);
    cfg(0, 2, 16'h7FFF);
    cfg(1, 3, 10'h000);
    cfg(1, 1, 16'h7FFF);
    cfg(1, 2, 16'h8000);
    cfg(2, 3, 10'h1FF);
    cfg(2, 1, 16'h8000);
    cfg(2, 2, 16'h7FFF);
    cfg(3, 3, 10'h100);
    cfg(3, 1, 16'h8000);
    cfg(3, 2, 16'h8000);
    cfg_wait();
    wait_rows(2);
    from = score.header_times.size();
    wait_rows(8);
    longest = 0.0;
    for (int i = from + 1; i < score.header_times.size(); i++)
      if (score.header_times[i] - score.header_times[i - 1] > longest)
        longest = score.header_times[i] - score.header_times[i - 1];
    $display("INFO longest gap between rows with steep coefficients %0d core cycles", int'(longest / core_period));
  endtask

  task automatic run_resets();
    bit [15:0] pending;
    misalign = '{0, 2, -1, 1};
    score.timing_check = 1;
    start_bench(0);

    // both resets together at minimum length, from the random start state
    fork
      #(HOST_RESET_MIN) host_rst_n = 1'b1;
    join_none
    #(rst_min());
    rst_n = 1'b1;
    score.release_all($realtime);
    last_release = $realtime;
    assertions_after_reset();
    cfg(0, 0, 16'h0006);
    ready_mode = 0;
    wait_rows(3);

    // host_rst_n alone in the middle of a row, then a packet at once
    wait_words(150);
    host_reset_pulse(HOST_RESET_MIN, host_phase());
    cfg(1, 0, 16'hFFF6);
    wait_rows(2);

    // host_rst_n between the two words of a packet
    cfg_hold_second = 1;
    cfg(2, 1, 16'h0400);
    while (cfg_word != 1)
      @(host_edge);
    wait_host_edges(3);
    host_reset_pulse(HOST_RESET_MIN + 7.0, host_phase());
    cfg_hold_second    = 0;
    cfg_second_blocked = 0;
    wait_rows(2);

    // view disable in the middle of a line, then enable and a write at once
    #(random.fraction() * line_time);
    cfg(7, 0, 4'hD);
    cfg(1, 2, 16'h0012);
    wait_rows(3);
    cfg(7, 0, 4'hF);
    cfg(1, 1, 16'h0200);
    wait_rows(5);

    // rst_n alone at minimum length in mid-traffic
    wait_words(300);
    #(host_phase());
    chip_reset(rst_min(), 1'b0);

    // The first packet after it has its words apart, so that nothing left
    // from the last packet before the reset can be written meanwhile.
    cfg_hold_second = 1;
    cfg(3, 0, 16'h000C);
    while (cfg_word != 1)
      @(host_edge);
    wait_host_edges(8);
    cfg_hold_second    = 0;
    cfg_second_blocked = 0;
    wait_rows(4);

    // both together at minimum length
    wait_words(40);
    #(host_phase());
    chip_reset(rst_min(), 1'b1);
    cfg(7, 2, 10'h2A5);
    cfg(7, 0, 4'h7);
    wait_rows(4);

    resets_views();
    resets_chip_steps();
    resets_short_stops();
    resets_restart_edges();
    void'(score.rejoin_report(REJOIN_ROWS));
  endtask

  // Each view alone, disabled mid-line for a line, then enabled with a write
  // to it in the next packet. The camera holds its next line start until a
  // set time after the enable, one camera cycle later at each step, so that
  // the lval falls in each cycle around the view's reset release, about
  // 118 ns after the enable. Then each view is disabled and enabled in
  // back-to-back packets, the shortest disable there is.
  task automatic resets_views();
    int v;
    cfg(7, 0, 4'hF);
    wait_rows(3);

    // held for a line, line start stepped
    for (int step = 0; step < 2 * VIEWS; step++) begin
      v = step % VIEWS;
      #(random.fraction() * line_time);
      cfg(7, 0, 4'hF & ~(4'h1 << v));
      cfg_wait();
      cam_line_at[v] = 1.0e18;
      #(line_time);
      enable_view(v, ENABLE_LEAD + step * cam_period);
      wait_rows(3);
    end

    // shortest disable
    for (v = 0; v < VIEWS; v++) begin
      #(random.fraction() * line_time);
      cfg(7, 0, 4'hF & ~(4'h1 << v));
      enable_view(v, 0.0);
      wait_rows(3);
    end
  endtask

  // Enable view v, write one of its registers in the next packet, and hold
  // its camera's next line start until lead ns after the enable.
  task automatic enable_view(int v, realtime lead);
    realtime t_enable;
    cfg(7, 0, 4'hF);
    cfg_wait();
    t_enable = cfg_last_time;
    if (lead > 0.0)
      cam_line_at[v] = t_enable + lead;
    cfg(v, 2, 16'h0010 * (v + 1));
    if (lead > 0.0) begin
      while (cam_line_at[v] != 0.0)
        @(posedge cam_clk[v]);
      $display("INFO %0.1f ns: view %0d enabled, its next line starts %0.1f ns later", t_enable, v,
               last_started[v].t_start - t_enable);
    end
  endtask

  // rst_n alone at its minimum length in mid-row, stepped across the crossing
  // of a packet one host cycle at a time, with a packet in the first cycle
  // after it. The packet before the reset sets K0 of view 0, so any of it
  // that survives shows in the pixels. One camera at a time holds its next
  // line start until a set time after the release, stepped as above across
  // its reset release, about 310 ns after rst_n. That camera is parked a
  // step ahead, so that no line of its own is under way then.
  task automatic resets_chip_steps();
    int      camera;
    realtime delay;
    realtime t_release;
    cam_line_at[0] = 1.0e18;
    #(line_time);
    for (int step = 0; step < 8; step++) begin
      camera = step % VIEWS;
      wait_words(20 + 60 * step);
      cfg(0, 0, 16'h0040 + step);
      cfg_wait();
      delay = host_period * step + host_phase();
      if (cfg_last_time + delay > $realtime)
        #(cfg_last_time + delay - $realtime);
      chip_reset(rst_min(), 1'b0);
      t_release = $realtime;
      cam_line_at[camera] = t_release + RESET_LEAD + step * cam_period;
      if (step < 7)
        cam_line_at[(step + 1) % VIEWS] = 1.0e18;
      cfg(1, 0, 16'hFFF8);
      while (cam_line_at[camera] != 0.0)
        @(posedge cam_clk[camera]);
      $display("INFO %0.1f ns: rst_n %0.2f ns after the packet, cam%0d_clk line starts %0.1f ns after the release",
               t_release, delay, camera, last_started[camera].t_start - t_release);
      wait_rows(3);
    end
  endtask

  // Every camera and host_clk stopped for 64 core cycles, the shortest stop
  // that the specification requires to be detected. host_clk stops between
  // the two words of a packet.
  task automatic resets_short_stops();
    for (int v = 0; v < VIEWS; v++) begin
      #(random.fraction() * line_time);
      stop_camera(v, STOP_LIMIT * core_period - cam_period);
      wait_rows(3);
    end
    cfg_hold_second = 1;
    cfg(7, 2, 10'h0C3);
    while (cfg_word != 1)
      @(host_edge);
    stop_host(STOP_LIMIT * core_period - host_period);
    cfg_hold_second    = 0;
    cfg_second_blocked = 0;
    wait_rows(3);
  endtask

  // Camera restarts whose first line starts on restart edges 18 to 29, across
  // the camera reset release at edge 22 or 23. Two cameras stop at a time,
  // each long enough that the release waits for the clock alone.
  task automatic resets_restart_edges();
    int camera;
    for (int step = 0; step < 12; step += 2) begin
      for (int j = 0; j < 2; j++) begin
        camera = (step + j) % VIEWS;
        cam_restart_edge[camera] = 18 + step + j;
        $display("INFO %0.1f ns: cam%0d_clk stops, first line on restart edge %0d", $realtime, camera, 18 + step + j);
        stop_camera(camera, 5000.0 + random.fraction() * 1000.0);
      end
      wait_rows(4);
    end
    wait_rows(2);
  endtask

  // Every reset at once: view 3 disabled, cam1_clk and host_clk stopped, and
  // rst_n at its minimum length within the stops, with a packet waiting for
  // the first cycle after. The specification asks no clock but core_clk to
  // run during rst_n. host_rst_n falls with rst_n and is held across the
  // restart, because its minimum counts running host_clk cycles.
  task automatic run_stopreset();
    realtime held_from;
    realtime first_edge;
    misalign = '{0, 1, 2, -1};
    start_bench(0);
    release_resets();
    coefficients();
    wait_rows(3);
    cfg(7, 0, 4'h7);
    cfg_wait();
    wait_words(100);
    fork
      stop_camera(1, 3000.0);
      stop_host(3000.0);
    join
    #(800.0);
    host_rst_n = 1'b0;
    held_from  = $realtime;
    chip_reset(rst_min(), 1'b0);
    cfg(7, 2, 10'h155);

    // The first edge after the restart opens the count, so the reset spans
    // whole cycles of the running clock.
    wait_host_edges(1);
    first_edge = $realtime;
    wait_host_edges(HOST_RESET_CYCLES);
    #(host_phase());
    host_rst_n = 1'b1;
    $display("INFO host_rst_n held %0.1f ns, %0.1f ns of them after the first host_clk edge of the restart",
             $realtime - held_from, $realtime - first_edge);

    wait_rows(4);
    void'(score.rejoin_report(REJOIN_ROWS));
  endtask

  // A host reset stepped across the crossing of a packet and of the row words.
  task automatic run_crossing();
    int      steps;
    realtime delay;
    realtime start;
    string   outcome;
    misalign = '{0, 0, 1, 0};
    start_bench(0);
    release_resets();
    cfg(7, 0, 4'h7);
    cfg(7, 2, 10'h0F0);
    wait_rows(3);
    steps = 12;
    for (int i = 0; i < steps; i++) begin
      wait_words(20 + 23 * i);
      cfg(7, 2, 10'h100 + 37 * i);
      cfg_wait();
      delay = host_period * (i == steps - 1 ? 150 : i) + host_phase();
      host_reset_at(cfg_last_time + delay, HOST_RESET_MIN);
      wait_rows(2);
      outcome = score.settled_regs().fill == 10'(10'h100 + 37 * i) ? "written" : "not written";
      $display("INFO step %0d: host_rst_n %0.2f ns after the packet, FILL %s", i, delay, outcome);
      if (score.open_histories() != 1)
        score.error($sformatf("step %0d: the packet's effect is still undecided", i));
    end

    // Resets that outlast a row, at three phases of the line. A row streams
    // for over two thirds of a line, so one of them holds a row that finishes
    // while the host domain is in reset.
    start = $realtime;
    for (int i = 0; i < 3; i++)
      host_reset_at(start + 2.3 * line_time * i, 5500.0);
    wait_rows(3);
  endtask

  // Every register, a view written while disabled, and offsets held for 40 rows.
  task automatic run_config();
    int offset_before [VIEWS];
    int held_from;
    int rows_before;
    misalign  = '{0, 3, 0, -2};
    flat_seam = '{1, 0, 0};
    start_bench(0);
    release_resets();

    // first cycle after the reset
    cfg(4, 0, 16'h0006);
    cfg(4, 3, 10'h0F0);
    cfg(1, 0, 16'hFFF4);
    cfg(0, 1, 16'h0100);
    cfg(2, 1, 16'hFF00);
    cfg(3, 2, 16'h0008);
    cfg(7, 1, 3'h3);
    cfg(7, 3, 16'h0040);
    cfg(7, 4, 9'h030);
    cfg(7, 2, 10'h155);
    cfg(5, 0, 16'h1234);
    cfg(6, 2, 16'h03FF);
    cfg(7, 5, 16'hFFFF);
    cfg(7, 63, 16'h0000);
    cfg(0, 5, 16'h7777);
    cfg(4, 32, 16'h5555);
    cfg_raw(16'hAFC2, 16'hFC0A);
    wait_rows(3);

    // view 2 disabled and written while missing
    cfg(7, 0, 4'hB);
    cfg(2, 0, 16'h000C);
    cfg(2, 1, 16'h0080);
    cfg(2, 2, 16'hFFF8);
    cfg(2, 3, 10'h120);
    cfg(2, 4, 16'h0010);
    wait_rows(2);
    held_from = score.header_offsets.size();
    offset_before = score.header_offsets[held_from - 1];
    for (int i = 0; i < 40; i++) begin
      case (i)
        5:  cfg(7, 2, 10'h3C3);
        10: cfg(7, 4, 9'h010);
        15: cfg(0, 0, 16'hFFFE);
        20: cfg(7, 1, 3'h0);
        25: cfg(7, 1, 3'h7);
        30: cfg(4, 2, 16'h0004);
        35: cfg(7, 3, 16'h0000);
        default: ;
      endcase
      wait_rows(1);
    end
    for (int i = held_from; i < score.header_offsets.size(); i++) begin
      if (score.header_missing[i] != 4'b0100)
        score.error($sformatf("row %0d: views %b missing while view 2 is disabled", score.header_rows[i], score.header_missing[i]));
      for (int v = 1; v < VIEWS; v++)
        if (score.header_offsets[i][v] != offset_before[v])
          score.error($sformatf("row %0d: offset of view %0d moved to %0d with a view missing", score.header_rows[i], v,
                             score.header_offsets[i][v]));
    end

    // enable, off again within the view's four-cycle enable lead, and on
    cfg(7, 0, 4'hF);
    cfg(7, 0, 4'hB);
    cfg(7, 0, 4'hF);
    wait_rows(6);

    // every view off and on again
    cfg(7, 0, 4'h0);
    cfg_wait();
    #(2.0 * line_time);
    rows_before = score.rows_complete + score.rows_cut;
    #(2.0 * line_time);
    if (score.rows_complete + score.rows_cut != rows_before)
      score.error("a row was sent with every view disabled");
    cfg(7, 0, 4'hF);
    wait_rows(4);

    config_steep();
  endtask

  // Capture range at both ends, with rows released back to back.
  task automatic run_seam();
    int half;
    int last;
    int aligned;
    half     = SEAM_SHIFTS / 2;
    misalign = '{0, half, half, 1};
    enc_spacing = line_time;
    enc_steps   = '{128, 0};
    start_bench(1);
    release_resets();
    wait_rows(12);

    // seams at -N/2 and N/2 - 1 are captured, and every view lines up with view 0
    last = score.header_offsets.size() - 1;
    for (int v = 1; v < VIEWS; v++) begin
      aligned = misalign[v] * 4 + score.header_offsets[last][v];
      if (aligned != 0)
        score.error($sformatf("view %0d is %0d quarter pixels off view 0 after %0d rows", v, aligned, last + 1));
    end

    // one step beyond the search range on seam 2
    misalign[3] = misalign[3] - half;
    wait_rows(10);

    // Shallow ramps give sums one shift apart that differ by about 61, so
    // the least sum, the tie and the margin are decided by its low bits.
    ramp_seam = '{1, 1, 1};
    cfg(7, 3, 16'h0000);
    wait_rows(8);
    cfg(7, 3, 16'h0030);
    cfg(7, 1, 3'h1);
    wait_rows(8);

    // a window narrower than the offsets already taken
    cfg(7, 4, 9'h005);
    wait_rows(4);
    foreach (score.header_rows[i])
      $display("INFO row %0d at %0.0f ns, offsets %0d %0d %0d", score.header_rows[i], score.header_times[i],
               score.header_offsets[i][1], score.header_offsets[i][2], score.header_offsets[i][3]);
  endtask

  task automatic run_backpressure();
    bit dropped_seen;
    int from;
    misalign = '{0, 1, 1, 0};
    start_bench(0);
    release_resets();
    coefficients();
    wait_rows(3);
    score.timing_check = 0;
    ready_mode = 1;
    wait_rows(5);
    ready_mode = 2;
    from = score.header_rows.size();
    #(10.0 * line_time);
    ready_mode = 0;
    wait_rows(9);
    dropped_seen = 0;
    for (int i = from; i < score.header_dropped.size(); i++)
      if (score.header_dropped[i] != 0)
        dropped_seen = 1;
    if (!dropped_seen)
      score.error("no row was dropped while strip_ready was low");
  endtask

  // Capture with every clock root on scan_clk. The release timing checks
  // stay off, because their bounds are set for the functional clocks. The
  // first strobe comes before the first line, which would otherwise be
  // tagged with the position that rst_n left, far ahead of the grid. Every
  // strobe then falls 10 ns after a scan_clk edge.
  task automatic run_capture();
    misalign  = '{0, 1, -1, 1};
    enc_first = 1510.0;
    start_bench(1);
    release_resets();
    score.timing_check = 0;
    coefficients();
    wait_rows(4);
  endtask

  // Capture as above, then rst_n at its minimum length while camera 3 is at
  // pixel 32 of a line. The camera FIFOs' write pointers are then half way
  // round. In scan mode each view's resets follow rst_n directly, so the
  // read halves leave reset while their gated clock is still stopped.
  task automatic run_capturereset();
    misalign  = '{0, 1, -1, 1};
    enc_first = 1510.0;
    start_bench(1);
    release_resets();
    score.timing_check = 0;
    coefficients();
    wait_rows(3);
    while (cam_x[3] != 32)
      @(posedge scan_clk);
    #(host_phase());
    $display("INFO %0.1f ns: rst_n with camera 3 at pixel 32", $realtime);
    chip_reset(rst_min(), 1'b1);
    coefficients();
    wait_rows(4);
  endtask

  // The strobe after the call moves the encoder by move counts.
  task automatic move_encoder(int move);
    int count;
    count = strobes;
    enc_moves.push_back(move);
    while (enc_moves.size() > 0 || strobes == count)
      #(20.0);
  endtask

  // Wait for the first row after rst_n and check it against the awaited row
  // that the reference model gives for the first position captured after
  // the release. found is 0 when no row came within the bound.
  task automatic check_first_row(output bit found);
    bis_row_release release_model;
    int unsigned    strobe_row;
    int unsigned    first_row;
    int             rows_past;
    int unsigned    strobe_position;
    realtime        t_strobe;
    realtime        t_limit;
    real            lines;
    found = 0;
    release_model = new();
    void'(release_model.skip());
    while (last_strobe < last_release)
      #(20.0);
    t_strobe        = last_strobe;
    strobe_position = enc_value;
    release_model.capture(strobe_position);
    strobe_row = release_model.skip();

    t_limit = t_strobe + RESYNC_LINES * line_time;
    while (score.header_rows.size() == 0 && $realtime < t_limit)
      #(100.0);
    if (score.header_rows.size() == 0) begin
      score.error($sformatf("no row within %0d lines of the first strobe (%06h at %0.1f ns), model awaits row %0d",
                            RESYNC_LINES, strobe_position, t_strobe, strobe_row));
      return;
    end

    first_row = score.header_rows[0];
    rows_past = score.row_distance(strobe_row, first_row);
    lines     = (score.header_times[0] - t_strobe) / line_time;
    $display("INFO first row %0d at %0.1f ns: %0d past row %0d of the first strobe at %0.1f ns (bound %0d), %0.2f lines later",
             first_row, score.header_times[0], rows_past, strobe_row, t_strobe, RESYNC_ROWS, lines);
    if (rows_past < 0 || rows_past > RESYNC_ROWS)
      score.error($sformatf("first row %0d is %0d rows from row %0d of the first strobe, bound 0 to %0d", first_row,
                            rows_past, strobe_row, RESYNC_ROWS));
    else
      found = 1;
  endtask

  // Each check below follows the awaited-row rule of the Odell-BIS Interface
  // Specification, Section 8, as the reference model states it. The run
  // starts WRAP_ROWS rows before the position wraps, so every position lies
  // behind row 1, where rst_n leaves r. The first capture takes r back to
  // the encoder's row all the same, and the first rows sent lie before the
  // row wrap.
  task automatic run_rowwrap();
    int unsigned awaited;
    int unsigned ahead_position;
    int          from;
    int          held;
    bit          started;
    bit          found;
    realtime     t_ahead;
    realtime     t_back;
    bench_line   older;
    bench_line   newer;
    misalign  = '{0, 1, -1, 0};
    enc_seek  = 0;
    enc_value = ((1 << ENC_W) - 64 * WRAP_ROWS + random.range(8, 55)) & POS_MASK;
    awaited   = awaited_row(0, 0);
    if (awaited_row(awaited, enc_value) != awaited)
      score.error($sformatf("start position %06h does not lie behind row %0d", enc_value, awaited));
    start_bench(1);
    release_resets();
    coefficients();
    check_first_row(found);
    wait_rows(3);

    // No view is live, so r follows the encoder until it lies behind. A
    // lead of exactly 2^17 rows counts as behind, one row less as ahead.
    cfg(7, 0, 4'h0);
    cfg_wait();
    #(2.0 * line_time);
    awaited = row_of(enc_value);
    foreach (WRAP_MOVES[i]) begin
      move_encoder(WRAP_MOVES[i]);
      awaited = awaited_row(awaited, enc_value);
      $display("INFO %0.1f ns: encoder at %06h, awaited row %0d", $realtime, enc_value, awaited);
    end
    if (awaited_row(awaited, enc_value) != awaited || row_of(enc_value) == awaited)
      score.error($sformatf("encoder at %06h does not lie behind row %0d", enc_value, awaited));

    // The views come back with no line, so they show row_skip while the
    // encoder still lies behind, and r holds.
    score.expect_next_row(awaited, "held while no view was live and then every view showed row_skip");
    cfg(7, 0, 4'hF);
    wait_rows(3);

    // The encoder jumps ahead for one line of every view and then steps
    // back behind the awaited row. Once that line is the oldest a view
    // holds, every view shows row_skip with the encoder behind, and r holds
    // until the encoder comes round to it again.
    from = score.header_rows.size();
    move_encoder(32 + 64 * JUMP_ROWS);
    t_ahead        = last_strobe;
    ahead_position = enc_value;
    do begin
      #(100.0);
      started = 1;
      for (int v = 0; v < VIEWS; v++)
        if (last_started[v] == null || last_started[v].t_start < t_ahead)
          started = 0;
    end while (!started);
    move_encoder(32 - 64 * (JUMP_ROWS + STEP_BACK));
    t_back = last_strobe;
    $display("INFO %0.1f ns: encoder %0d rows ahead at %06h, back at %06h from %0.1f ns", t_ahead, JUMP_ROWS,
             ahead_position, enc_value, t_back);
    wait_rows(2);
    wait_rows(4);

    held = -1;
    for (int i = from; i < score.header_rows.size(); i++) begin
      if (score.row_distance(score.header_rows[i - 1], score.header_rows[i]) != 1)
        score.error($sformatf("row %0d follows row %0d while the encoder lay behind the awaited row",
                              score.header_rows[i], score.header_rows[i - 1]));
      if (held < 0 && score.find_pair(0, score.header_rows[i], score.header_times[i], older, newer)
          && older.t_start > t_back && pos_lt(row_position(score.header_rows[i]), ahead_position))
        held = i;
    end
    if (held < 0)
      score.error("no row waited through the skip for lines tagged after the step back");
    else
      $display("INFO row %0d waited through the skip and went at %0.1f ns", score.header_rows[held],
               score.header_times[held]);
  endtask

  // rst_n with the encoder in the upper half of its range, where the
  // awaited-row rule alone holds r at row 1 until the encoder wraps. Then
  // the encoder steps exactly half its range off while no view is live, and
  // a view enable and disable, host_rst_n and a host clock stop follow. Only
  // rst_n arms the first resynchronisation again, so r holds through them.
  task automatic run_resetupper();
    int unsigned awaited;
    int          from;
    bit          found;
    misalign  = '{0, 1, -1, 1};
    enc_seek  = 0;
    enc_value = (HALF_RANGE + random.range(1 << 21, HALF_RANGE - (1 << 21))) & POS_MASK;
    awaited   = awaited_row(0, 0);
    if (awaited_row(awaited, enc_value) != awaited)
      score.error($sformatf("start position %06h does not lie behind row %0d", enc_value, awaited));
    start_bench(0);
    release_resets();
    coefficients();
    check_first_row(found);
    if (!found)
      return;
    wait_rows(3);

    // No view is live, so r catches up with the encoder. The strobes go on
    // without a step until the encoder steps back.
    cfg(7, 0, 4'h0);
    cfg_wait();
    #(2.0 * line_time);
    enc_steps = '{0};
    move_encoder(32);
    awaited = row_of(enc_value);
    move_encoder(HALF_RANGE);
    awaited = awaited_row(awaited, enc_value);
    $display("INFO %0.1f ns: encoder at %06h, exactly 2^17 rows from awaited row %0d", $realtime, enc_value,
             awaited);

    // events that must not arm the first resynchronisation again
    cfg(7, 0, 4'hF);
    cfg_wait();
    #(line_time / 2.0);
    cfg(7, 0, 4'h0);
    cfg_wait();
    #(2000.0);
    $display("INFO %0.1f ns: views enabled and disabled again", $realtime);
    host_reset_pulse(HOST_RESET_MIN, host_phase());
    #(2000.0);
    $display("INFO %0.1f ns: host_rst_n pulse", $realtime);
    stop_host(3000.0);
    #(5000.0);
    if (host_stops != 1)
      score.error($sformatf("host_clk stopped %0d times, expected once", host_stops));
    $display("INFO %0.1f ns: host_clk stopped for 3000 ns", $realtime);

    // encoder back to STEP_BACK rows behind, views on, r still waits
    enc_steps = '{32};
    move_encoder(-HALF_RANGE - 64 * STEP_BACK);
    if (awaited_row(awaited, enc_value) != awaited || row_of(enc_value) == awaited)
      score.error($sformatf("encoder at %06h does not lie behind row %0d", enc_value, awaited));
    $display("INFO %0.1f ns: encoder at %06h, %0d rows behind awaited row %0d", $realtime, enc_value,
             score.row_distance(row_of(enc_value), awaited), awaited);
    score.expect_next_row(awaited, "held through a view disable, host_rst_n and a host clock stop");
    from = score.header_rows.size();
    cfg(7, 0, 4'hF);
    wait_rows(4);

    for (int i = from + 1; i < score.header_rows.size(); i++)
      if (score.row_distance(score.header_rows[i - 1], score.header_rows[i]) != 1)
        score.error($sformatf("row %0d follows row %0d after the held row", score.header_rows[i],
                              score.header_rows[i - 1]));
  endtask

  // Every camera clock and host_clk runs off its nominal frequency by its
  // own amount within the 200 ppm tolerance, while core_clk stays nominal,
  // so that the phase of every crossing slips against core_clk. A sweep is
  // a slip of one whole core_clk period.
  task automatic run_drift();
    real least;
    int  from;
    misalign = '{0, 1, -1, 1};
    cam_ppm  = DRIFT_CAM_PPM;
    host_ppm = DRIFT_HOST_PPM;
    start_meters();
    start_bench(0);
    release_resets();
    coefficients();

    // the same packets again and again, across the drifting host crossing
    fork
      forever begin
        #(1000.0 + random.fraction() * 2000.0);
        coefficients();
        cfg_wait();
      end
    join_none

    wait_rows(3);
    from = score.header_rows.size();
    do begin
      wait_rows(1);
      least = 1.0e9;
      for (int clock = 0; clock <= VIEWS; clock++)
        if (phase_sweeps(clock) < least)
          least = phase_sweeps(clock);
    end while (least < DRIFT_SWEEPS && score.header_rows.size() < from + 40);
    drift_record(from);
  endtask

  function automatic realtime mean_period(int clock);
    return (meter_last[clock] - meter_first[clock]) / real'(meter_rises[clock] - 1);
  endfunction

  function automatic realtime nominal_period(int clock);
    return clock < VIEWS ? cam_period : clock == VIEWS ? host_period : core_period;
  endfunction

  // whole core_clk periods that the clock's edges have slipped, from the
  // periods measured at the pins
  function automatic real phase_sweeps(int clock);
    real ratio;
    if (meter_rises[clock] < 2 || meter_rises[VIEWS + 1] < 2)
      return 0.0;
    ratio = mean_period(clock) / mean_period(VIEWS + 1) - nominal_period(clock) / nominal_period(VIEWS + 1);
    return real'(meter_rises[clock] - 1) * (ratio < 0.0 ? -ratio : ratio);
  endfunction

  function automatic void drift_record(int from);
    real set_ppm;
    real got_ppm;
    int  exact;
    $display("RECORD drift  clock     set (ppm)  mean period (ns)  measured (ppm)  periods  sweeps");
    for (int clock = 0; clock <= VIEWS + 1; clock++) begin
      set_ppm = clock < VIEWS ? cam_ppm[clock] : clock == VIEWS ? host_ppm : 0.0;
      got_ppm = (nominal_period(clock) / mean_period(clock) - 1.0) * 1.0e6;
      $display("RECORD drift  %-8s  %9.1f  %16.6f  %14.2f  %7d  %6.2f", clock <= VIEWS ? clock_name(clock) : "core_clk",
               set_ppm, mean_period(clock), got_ppm, meter_rises[clock] - 1, clock <= VIEWS ? phase_sweeps(clock) : 0.0);
      if (got_ppm - set_ppm > 0.5 || set_ppm - got_ppm > 0.5)
        score.error($sformatf("%s runs at %0.2f ppm, set to %0.1f ppm", clock_name(clock), got_ppm, set_ppm));
      if (clock <= VIEWS && phase_sweeps(clock) < DRIFT_SWEEPS)
        score.error($sformatf("%s slipped %0.2f core_clk periods, %0.1f wanted", clock_name(clock),
                              phase_sweeps(clock), DRIFT_SWEEPS));
    end
    exact = 0;
    for (int i = from; i < score.header_rows.size(); i++) begin
      if (score.header_exact[i] && score.header_missing[i] == 4'h0)
        exact++;
      else
        score.error($sformatf("row %0d of the drift run is not whole, present and bit-exact", score.header_rows[i]));
    end
    $display("RECORD drift  rows %0d to %0d, %0d present and bit-exact", score.header_rows[from],
             score.header_rows[score.header_rows.size() - 1], exact);
  endfunction

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    int failures;
    score   = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // In capture every domain runs on scan_clk, and the encoder's hold and
    // its distance from line starts keep their length in core cycles. The
    // core then runs at the pixel rate and falls behind the grid, so the
    // row waits get four more line times.
    if (capture) begin
      core_period   = SCAN_PERIOD;
      cam_period    = SCAN_PERIOD;
      host_period   = SCAN_PERIOD;
      line_time     = SCAN_PERIOD * LINE_PIX;
      enc_hold      = 4.0 * SCAN_PERIOD;
      strobe_before = 46.0 * SCAN_PERIOD;
      strobe_after  = 29.0 * SCAN_PERIOD;
      strobe_step   = SCAN_PERIOD;
      wait_slack    = 4.0 * line_time;
      scan_mode     = 1'b1;
    end
    random      = new(seed);
    junk_random = new(seed + 1000);
    draw_coefficients(seed + 2000);

    scene_seed     = mix(seed + 17);
    enc_value      = ((1 << ENC_W) - 64 * random.range(8, 30) + random.range(0, 63)) & POS_MASK;
    enc_spacing    = line_time / 2.0;
    enc_first      = 0.0;
    enc_steps      = '{32};
    enc_step_index = 0;
    enc_seek       = 1;
    seek_due       = 0;
    last_strobe    = -1.0e6;
    last_release   = 1.0e18;
    strobes        = 0;
    host_ppm       = 0.0;
    for (int clock = 0; clock < VIEWS + 2; clock++)
      meter_rises[clock] = 0;
    for (int v = 0; v < VIEWS; v++) begin
      cam_ppm[v]          = 0.0;
      misalign[v]         = 0;
      cam_stop_len[v]     = 0.0;
      cam_restart_lag[v]  = -1.0;
      cam_restart_edge[v] = 0;
      cam_line_at[v]      = 0.0;
      cam_stops[v]        = 0;
      last_started[v]     = null;
      predicted_start[v]  = 1.0e18;
      cam_clk[v]          = 1'b0;
      cam_pix[v]          = '0;
      cam_lval[v]         = 1'b0;
    end
    for (int s = 0; s < SEAMS; s++) begin
      flat_seam[s] = 0;
      ramp_seam[s] = 0;
    end
    host_stop_len      = 0.0;
    host_stops         = 0;
    cfg_word           = 0;
    cfg_hold_second    = 0;
    cfg_second_blocked = 0;
    cfg_done           = 0;
    cfg_fire           = 0;
    host_reset_start   = 0.0;
    cluster_junk       = -1;
    lagging_view       = -1;
    reference_camera        = 0;
    ready_mode         = 0;
    strip_fire         = 0;
    stall_pending      = 0;
    words_total        = 0;
    enc_pos            = 24'(enc_value);

    time_limit = 2.0e6;
    if (test_name == "restart")
      time_limit = RESTART_CYCLES * core_period + 1000.0;

    fork
      begin
        #(time_limit);
        score.error($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, time_limit));
        $display("BENCH FAIL %s: %0d errors", test_name, score.errors);
        $finish(0);
      end
    join_none

    $display("INFO run %s seed %0d, SEAM_SHIFTS %0d, core period %0.3f ns", test_name, seed, SEAM_SHIFTS, core_period);

    // model self-check, in every run
    failures = model_self_check();
    if (failures != 0)
      score.error($sformatf("model self-check: %0d failures", failures));

    // A random power-up state is not a state the chip can reach, so a run
    // that starts from one judges no assertion until every domain is reset.
    random_start = $test$plusargs("verilator+rand+reset+1") || $test$plusargs("verilator+rand+reset+2");
    if (random_start)
      $assertoff;

    // Both resets fall at 1 ns so that every asynchronous reset sees an edge.
    #1.0;
    rst_n            = 1'b0;
    host_rst_n       = 1'b0;
    host_reset_start = $realtime;
    case (test_name)
      "workload":     run_workload();
      "restart":      run_restart();
      "waitstop":     run_waitstop();
      "offsets":      run_offsets();
      "resets":       run_resets();
      "stopreset":    run_stopreset();
      "crossing":     run_crossing();
      "config":       run_config();
      "seam":         run_seam();
      "backpressure": run_backpressure();
      "capture":      run_capture();
      "capturereset": run_capturereset();
      "rowwrap":      run_rowwrap();
      "resetupper":   run_resetupper();
      "drift":        run_drift();
      default:        score.error($sformatf("unknown run %s", test_name));
    endcase

    if (score.rows_checked_pixels == 0)
      score.error("no row was checked");
    $display("INFO %0d rows whole, %0d cut off, %0d checked against the model, %0d words, %0d packets",
             score.rows_complete, score.rows_cut, score.rows_checked_pixels, words_total, cfg_done);
    score.summary();
    if (score.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, score.errors);
    $finish(0);
  end

endmodule
