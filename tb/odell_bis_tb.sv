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
  localparam int      REJOIN_LINES      = 4 + REJOIN_ROWS;
  localparam int      STOP_LIMIT        = 64;
  localparam realtime ENABLE_LEAD       = 66.0;
  localparam realtime RESET_LEAD        = 258.0;
  localparam int      SEEK_START        = 180;
  localparam int      SEEK_CYCLES       = 60;
  localparam int      HALF_RANGE        = 1 << 23;

  // Camera cycles from one line's last pixel to the next one's: 1,149 and
  // 1,155 core cycles, 3 either side of the line wait. Both last pixels meet
  // core_clk in the same phase, so the view sees the same gap (at grade 138
  // the phase moves by 0.4 ns, under a tenth of a cycle).
  localparam int      WAIT_EDGE_CAM [2] = '{766, 770};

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

  // The periods of the 115.2 MHz grade are the defaults. A bench time that
  // follows a clock but is no whole number of its cycles is stated at that
  // grade and scaled by its clock's ratio, which leaves the default grade's
  // times exact. Capture keeps ratios of 1.
  localparam realtime CORE_PERIOD_DEFAULT = 8.68;
  localparam realtime CAM_PERIOD_DEFAULT  = 13.020;
  localparam realtime HOST_PERIOD_DEFAULT = 10.000;
  localparam real     CLOCK_TOLERANCE_PPM = 200.0;

  realtime core_period = CORE_PERIOD_DEFAULT;
  realtime cam_period  = CAM_PERIOD_DEFAULT;
  realtime host_period = HOST_PERIOD_DEFAULT;
  real     core_ratio  = 1.0;
  real     cam_ratio   = 1.0;
  real     host_ratio  = 1.0;
  realtime line_time   = CAM_PERIOD_DEFAULT * LINE_PIX;
  realtime wait_slack  = 20000.0;

  // The capture run holds scan_mode at 1 and scan_en at 0 from the start,
  // so that every clock root takes scan_clk. The pins core_clk, camV_clk and
  // host_clk then stay at 0, and pixels, packets and row words move on the
  // edges of scan_clk.
  bit capture = $test$plusargs("test=capture");

  // enc_pos is held for enc_hold after each strobe. A strobe near a line
  // start moves on in steps of strobe_step until it lies strobe_before ahead
  // of or strobe_after behind every line start, clear of the window of 40
  // and 20 core cycles where its tag may go either way.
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
  realtime       scenario_start;
  bit            scenario_done;

  // scene
  int          misalign  [VIEWS];
  bit          flat_seam [SEAMS];
  bit          ramp_seam [SEAMS];
  bit          still_seam [SEAMS];
  int unsigned still_seed;
  int unsigned scene_seed;

  // cameras
  realtime     cam_phase       [VIEWS];
  int          cluster_junk;
  int          lagging_view;
  realtime     cam_stop_len     [VIEWS];
  realtime     cam_restart_lag  [VIEWS];
  int          cam_restart_edge [VIEWS];
  realtime     cam_line_at      [VIEWS];
  int          cam_short_lines  [VIEWS];
  int          cam_short_length;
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
  int unsigned enc_before;
  realtime     strobe_due;
  bit          junk_after_hold;
  int unsigned junk_value;
  realtime     junk_fixed_until;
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

  // Strobes can be held back until enc_resume, after which they start at
  // enc_origin and follow enc_rate counts a ns. enc_spread widens each
  // spacing by a random part. A new plan (enc_replan) moves the next strobe
  // to enc_resume, earlier or later.
  realtime     enc_resume;
  bit          enc_replan;
  bit          enc_restart;
  int unsigned enc_origin;
  realtime     enc_origin_at;
  real         enc_rate;
  realtime     enc_spread;

  // warp coefficients of the run
  bit [15:0]   coef_k0     [VIEWS];
  bit [15:0]   coef_k1     [VIEWS];
  bit [15:0]   coef_k2     [VIEWS];
  bit [9:0]    coef_centre [VIEWS];

  // host clock and configuration driver. A host_gap_edges above 0 holds the
  // next rising edge of host_clk until that many rising edges of core_clk
  // lie between it and the rising edge before, and places it a quarter
  // period after a falling edge of core_clk.
  realtime     host_stop_len;
  int          host_gap_edges;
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

  // Probes bound into the design by a file of their own, which sign-off's
  // bench does not build, count themselves here and report through
  // probe_error.
  int          fifo_probes = 0;
  int          fifo_link_falls;

  function automatic void probe_error(string text);
    score.error(text);
  endfunction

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
      if (still_seam[s] && column >= seam_column - 24 && column < seam_column + OVERLAP + 24)
        return pixel_t'(64 + int'(mix(unsigned'(column) ^ still_seed) % 640));
    end
    return pixel_t'(texture + int'((angle >> 4) % 320));
  endfunction

  // ========================================================================
  // Clock processes
  // ========================================================================

  // Every clock edge is placed on an even picosecond and every drive of an
  // asynchronous input on an odd one, so that no drive shares a time step
  // with an edge that samples it. In such a step the first synchronizer flop
  // may take the new level while the assertions sample the old one.
  function automatic realtime even_ps(realtime t);
    return 0.002 * $floor(t / 0.002 + 0.5);
  endfunction

  // The time is read into a variable first, because the simulator drops
  // the fraction of $realtime inside a cast.
  task automatic clear_of_edges();
    realtime now;
    now = $realtime;
    if (longint'(now * 1000.0) % 2 == 0)
      #0.001;
  endtask

  // The rule is checked on every asynchronous input after the power-up reset.
  always @(rst_n or host_rst_n or enc_strobe or enc_pos) begin
    realtime now;
    now = $realtime;
    if (now > 2.0 && longint'(now * 1000.0) % 2 == 0)
      score.error($sformatf("an asynchronous input changed at %0.3f ns, on an even picosecond", now));
  end

  // Both initial blocks read the periods, since their order at time 0 is free.
  function automatic void read_periods();
    real period;
    if (capture)
      return;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("cam_period_ns=%f", period))
      cam_period = period;
    if ($value$plusargs("host_period_ns=%f", period))
      host_period = period;
    core_ratio    = core_period / CORE_PERIOD_DEFAULT;
    cam_ratio     = cam_period / CAM_PERIOD_DEFAULT;
    host_ratio    = host_period / HOST_PERIOD_DEFAULT;
    line_time     = cam_period * LINE_PIX;
    wait_slack    = 20000.0 * cam_ratio;
    strobe_before = 400.0 * core_ratio;
    strobe_after  = 250.0 * core_ratio;
    strobe_step   = 50.0 * core_ratio;
  endfunction

  // Every camera clock runs at two thirds of the rate of core_clk within the
  // tolerance of the Interface Specification, Section 2, its offset in ppm
  // included. host_clk is no faster than core_clk, as the proof of cfg_rx's
  // spare word assumes, and no slower than 10 ns, up to which the 80 ns host
  // reset spans its 8 cycles.
  function automatic bit periods_legal();
    real offset;
    real host_actual;
    bit  legal;
    legal = 1;
    for (int v = 0; v < VIEWS; v++) begin
      offset = (1.5 * core_period * (1.0 + cam_ppm[v] * 1.0e-6) / cam_period - 1.0) * 1.0e6;
      if (offset > CLOCK_TOLERANCE_PPM + 1.0e-6 || offset < -CLOCK_TOLERANCE_PPM - 1.0e-6) begin
        score.error($sformatf("bench: cam%0d_clk at %0.3f ns and %0.1f ppm is %0.1f ppm off 1.5 core_clk periods of %0.3f ns, more than %0.0f ppm",
                              v, cam_period, cam_ppm[v], offset, core_period, CLOCK_TOLERANCE_PPM));
        legal = 0;
      end
    end
    host_actual = host_period / (1.0 + host_ppm * 1.0e-6);
    if (host_actual < core_period) begin
      score.error($sformatf("bench: host_clk at %0.3f ns is faster than core_clk at %0.3f ns", host_actual, core_period));
      legal = 0;
    end
    if (HOST_RESET_CYCLES * host_actual > HOST_RESET_MIN) begin
      score.error($sformatf("bench: %0d host_clk cycles of %0.3f ns outlast the bench's host reset of %0.1f ns",
                            HOST_RESET_CYCLES, host_actual, HOST_RESET_MIN));
      legal = 0;
    end
    return legal;
  endfunction

  initial begin
    realtime core_edge;
    read_periods();
    core_edge = 0.0;
    while (!capture) begin
      core_edge += core_period / 2.0;
      #(even_ps(core_edge) - $realtime);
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
    return even_ps(clock_edge[clock]) - $realtime;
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
    int        length;
    int        junk;
    int        record;
    bench_line line;
    half = cam_period / (2.0 * (1.0 + cam_ppm[v] * 1.0e-6));
    x      = -1;
    length = LINE_PIX;
    line   = null;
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
          while (target < $realtime + half + stop_len + 1300.0 * cam_ratio)
            target += line_time;
          junk = int'((target - ($realtime + half + stop_len)) / cam_period);
          cam_restart_lag[v] = -1.0;
        end
        score.camera_stop(v, $realtime);
        predicted_start[v] = $realtime + half + stop_len + junk * cam_period;
      end

      // pixel for the coming edge
      if (x >= 0 && x < length - 1)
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
        x      = 0;
        length = LINE_PIX;
        if (cam_short_lines[v] > 0) begin
          length = cam_short_length;
          cam_short_lines[v]--;
        end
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
        line.raw_other = $realtime - last_strobe < 40 * core_period ? enc_before : enc_value;
        line.tag_exact = $realtime - last_strobe >= 40 * core_period && last_strobe > last_release + 100.0 * core_ratio && rst_n;
        score.line_start(line);
        last_started[v]    = line;
        predicted_start[v] = $realtime + length * cam_period;
      end
      // A short line is ended by the next lval and never completes.
      if (x == length - 1) begin
        if (length == LINE_PIX)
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
      if ($realtime > last_strobe + enc_hold && $realtime > junk_fixed_until) begin
        clear_of_edges();
        enc_pos = 24'(junk_random.next());
      end
      #70.0;
    end
    if (t_until > $realtime)
      #(t_until - $realtime);
  endtask

  // The 30 ns and 60 ns steps keep the strobe's edges on odd picoseconds.
  task automatic strobe_to(int unsigned value);
    clear_of_edges();
    enc_pos = 24'(value);
    #30.0;
    enc_strobe  = 1'b1;
    enc_before  = enc_value;
    enc_value   = value;
    last_strobe = $realtime;
    strobes++;
    for (int v = 0; v < VIEWS; v++)
      if (last_started[v] != null && $realtime - last_started[v].t_start < 20 * core_period) begin
        last_started[v].tag_exact = 0;
        last_started[v].certain   = 0;
        last_started[v].other_tag = (value + last_started[v].tag - last_started[v].raw_tag) & POS_MASK;
      end
    if (junk_after_hold) begin
      #40.0;
      enc_pos          = 24'(junk_value);
      junk_after_hold  = 0;
      junk_fixed_until = $realtime + 200.0 * core_ratio;
      #20.0;
    end
    else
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
    t_next = scenario_start + (enc_first > 0.0 ? enc_first : 300.0 * core_ratio + random.fraction() * enc_spacing);
    forever begin
      if (enc_replan || enc_resume > t_next)
        t_next = enc_resume;
      enc_replan = 0;
      forever begin
        if (t_next - strobe_after - 250.0 * core_ratio > $realtime) begin
          junk_until(t_next - strobe_after - 250.0 * core_ratio, sought);
          if (sought && t_next < $realtime + SEEK_CYCLES * core_period)
            t_next = $realtime + SEEK_CYCLES * core_period;
        end
        if (!strobe_conflict(t_next))
          break;
        t_next += strobe_step;
      end
      strobe_due = t_next;
      junk_until(t_next - 30.0, sought);
      if (sought) begin
        if (t_next < $realtime + SEEK_CYCLES * core_period)
          t_next = $realtime + SEEK_CYCLES * core_period;
        continue;
      end
      if (enc_replan || enc_resume > t_next)
        continue;
      if (enc_restart) begin
        enc_restart   = 0;
        enc_origin_at = t_next;
      end
      if (enc_rate > 0.0)
        next_value = (enc_origin + unsigned'(longint'($floor(enc_rate * (t_next - enc_origin_at))))) & POS_MASK;
      else begin
        if (enc_moves.size() > 0)
          move = enc_moves.pop_front();
        else begin
          move           = enc_steps[enc_step_index];
          enc_step_index = (enc_step_index + 1) % enc_steps.size();
        end
        next_value = (enc_value + unsigned'(move)) & POS_MASK;
      end
      strobe_to(next_value);
      t_next = last_strobe + enc_spacing;
      if (enc_spread > 0.0)
        t_next += random.fraction() * enc_spread;
    end
  endtask

  // In every run but resetupper and rowwrap, an encoder position that lies
  // behind row 1 at rst_n is reached in three forward steps of a third of
  // the range at most, so that r moves only forward, as under the
  // awaited-row rule alone (Odell-BIS Interface Specification, Section 8).
  // The climb starts once every running camera's view is live and shows
  // row_skip, and ends before any view holds a line, so that row_sched
  // follows each step. A view that is still deciding holds the decision back.
  // The watch starts to wait a picosecond after it starts, clear of the
  // step in which rst_n falls. The simulator keeps one record of the last
  // value of rst_n for every edge that is waited on, and a process that
  // starts to wait renews it, so a wait begun in the step of the fall would
  // hide that fall from every asynchronous reset in the design.
  task automatic seek_watch();
    #0.001;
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
    realtime gap_rise;
    realtime gap_len;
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
      else if (host_gap_edges > 0) begin
        gap_rise       = (host_rise_core + host_gap_edges) * core_period + core_period / 4.0;
        gap_len        = gap_rise - half - clock_edge[VIEWS];
        host_gap_edges = 0;
        if (gap_len < 0.0)
          score.error($sformatf("bench: host_clk gap of %0.3f ns", gap_len));
        else
          #(edge_step(VIEWS, gap_len));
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
    release_sample();
  endfunction

  function automatic void host_commit();
    // Both resets act at once, so one that fell after the sample and before
    // the edge takes the transfer back.
    if (!host_rst_n || !rst_n) begin
      cfg_fire   = 0;
      strip_fire = 0;
    end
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
    release_drive();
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
  // Host domain release
  // ========================================================================

  // The host controller sees host_rst_n through two core_clk flops and the
  // host clock running at the third core_clk edge after the host_clk edge of
  // its 16th toggle change. host_down falls four edges after both are seen.
  // The bench counts these edges itself, since it places every one of them.
  localparam int RELEASE_COUNT     = 4;
  localparam int LINK_EDGES        = 2;
  localparam int RUN_CHANGES       = 16;
  localparam int RUN_EDGES         = 3;
  localparam int RUN_GAP_CYCLES    = 8;
  localparam int STOP_CYCLES       = 48;
  localparam int CFG_READY_EDGES   = 3;
  localparam int CAM_DECIDE_EDGES  = 52;

  // A packet to target 6, taken with no effect, fills cfg_ready's first
  // cycle when no packet of the run waits.
  localparam bit [15:0] FILL_HEAD = 16'h063F;

  int          core_rises   = 0;
  realtime     core_rise_at = -1.0;
  realtime     host_rise_at = -1.0;
  int          host_rise_core = 0;
  realtime     cam_rise_at   [VIEWS];
  int          cam_rise_core [VIEWS];
  bit          cam_rise_tie  [VIEWS];

  // link and clock as the controller sees them, as core_clk edge numbers
  int          rst_rise_edge        = 0;
  int          link_rise_edge       = 0;
  int          run_edge             = 0;
  int          run_changes          = 0;
  int          host_edges_after_rst = 0;
  realtime     last_change_at       = -1.0;
  int          last_change_core     = 0;
  int          last_gap_edges       = 0;
  bit          last_change_tie      = 0;
  realtime     run_change_at        = -1.0;

  // predicted release and the ports after it, known from the first rst_n
  bit          release_known   = 0;
  bit          release_waits   = 1;
  bit          release_loose   = 0;
  int          release_edge    = 0;
  realtime     raw_release_at  = -1.0;
  int          raw_host_edges  = 0;
  bit          cfg_first_due   = 0;
  bit          strip_first_due = 0;
  int          host_releases   = 0;

  always @(posedge core_clk) begin
    core_rises++;
    core_rise_at = $realtime;
    if (host_rise_at == $realtime && run_change_at == $realtime)
      release_loose = 1;
    if (host_rise_at == $realtime && last_change_at == $realtime) begin
      last_change_tie = 1;
      if (gap_near_bound(last_gap_edges))
        release_loose = 1;
    end
    for (int v = 0; v < VIEWS; v++)
      if (cam_rise_at[v] == $realtime)
        cam_rise_tie[v] = 1;
    if (!capture && rst_n)
      release_edge_step();
  end

  always @(negedge rst_n)
    release_reset();

  always @(posedge rst_n)
    rst_rise_edge = core_rises;

  always @(negedge host_rst_n) begin
    link_rise_edge = 0;
    if (!capture)
      release_wait();
  end

  always @(posedge host_rst_n) begin
    link_rise_edge = core_rises + LINK_EDGES;
    if (!capture && rst_n && run_edge > 0 && core_rises >= run_edge)
      raw_release(1'b0);
  end

  always @(posedge host_clk) begin
    host_rise_at   = $realtime;
    host_rise_core = edges_before_now();
    if (!capture && rst_n)
      release_host_edge();
  end

  // Constant indices, as for the meters
  always @(posedge cam_clk[0]) cam_rise(0);
  always @(posedge cam_clk[1]) cam_rise(1);
  always @(posedge cam_clk[2]) cam_rise(2);
  always @(posedge cam_clk[3]) cam_rise(3);

  function automatic void cam_rise(int v);
    cam_rise_at[v]   = $realtime;
    cam_rise_tie[v]  = core_rise_at == $realtime;
    cam_rise_core[v] = cam_rise_tie[v] ? core_rises - 1 : core_rises;
  endfunction

  // core_clk edges before the current time step
  function automatic int edges_before_now();
    return core_rise_at == $realtime ? core_rises - 1 : core_rises;
  endfunction

  function automatic void release_wait();
    release_waits   = 1;
    release_loose   = 0;
    release_edge    = 0;
    raw_release_at  = -1.0;
    raw_host_edges  = 0;
    cfg_first_due   = 0;
    strip_first_due = 0;
  endfunction

  function automatic void release_reset();
    run_edge             = 0;
    run_changes          = 0;
    link_rise_edge       = host_rst_n ? 1 : 0;
    host_edges_after_rst = 0;
    last_change_at       = -1.0;
    last_change_tie      = 0;
    release_known        = 1;
    release_wait();
  endfunction

  function automatic void raw_release(bit tie);
    raw_release_at = $realtime;
    raw_host_edges = 0;
    cfg_first_due  = 1;
    if (tie)
      release_loose = 1;
  endfunction

  // The controller sees a change on the third core_clk edge after its
  // host_clk edge and counts the cycles in between that bring no change.
  // With k core_clk edges between two host_clk edges, the later change comes
  // after k - 1 such cycles. A gap of RUN_GAP_CYCLES or more opens a new run,
  // which that change begins. After STOP_CYCLES cycles with no change the
  // clock is taken as stopped, before the next change is seen when k is
  // STOP_CYCLES + 1 or more.
  function automatic bit gap_near_bound(int edges);
    return edges == RUN_GAP_CYCLES || edges == RUN_GAP_CYCLES + 1 || edges == STOP_CYCLES
           || edges == STOP_CYCLES + 1;
  endfunction

  // Each host_clk edge after the toggle's own reset is a change. A host_clk
  // edge in the same time step as a core_clk edge leaves open on which side
  // of it the synchronizer takes the change, so a gap next to a bound then
  // leaves the release unjudged.
  function automatic void release_host_edge();
    int now_core;
    int edges;
    bit tie;
    if (raw_release_at >= 0.0 && $realtime > raw_release_at)
      raw_host_edges++;
    else if (raw_release_at == $realtime)
      release_loose = 1;
    host_edges_after_rst++;
    if (host_edges_after_rst < 3)
      return;
    now_core         = edges_before_now();
    edges            = now_core - last_change_core;
    tie              = core_rise_at == $realtime || last_change_tie;
    last_change_at   = $realtime;
    last_change_core = now_core;
    last_gap_edges   = edges;
    last_change_tie  = core_rise_at == $realtime;
    if (host_edges_after_rst > 3 && tie && gap_near_bound(edges)) begin
      $display("INFO %0.1f ns: host_clk gap of %0d core_clk edges next to a bound, in a core_clk edge's time step, release not judged",
               $realtime, edges);
      release_loose = 1;
    end
    if (host_edges_after_rst == 3 || edges > STOP_CYCLES) begin
      if (host_edges_after_rst > 3) begin
        run_edge = 0;
        release_wait();
      end
      run_changes = 1;
      return;
    end
    if (edges > RUN_GAP_CYCLES) begin
      $display("INFO %0.1f ns: host_clk gap of %0d core_clk edges (%0d cycles with no change), a new run of changes",
               $realtime, edges, edges - 1);
      run_changes = 1;
      return;
    end
    run_changes++;
    if (run_changes == RUN_CHANGES && run_edge == 0) begin
      run_edge      = edges_before_now() + RUN_EDGES;
      run_change_at = $realtime;
      if (core_rise_at == $realtime)
        release_loose = 1;
    end
  endfunction

  // On every core_clk edge: the clock seen running, the release predicted
  // once link and clock are both seen, and the release itself.
  function automatic void release_edge_step();
    int link_edge;
    if (run_edge > 0 && core_rises == run_edge && host_rst_n && raw_release_at < 0.0)
      raw_release(host_rise_at == $realtime);
    if (!release_waits || run_edge == 0 || link_rise_edge == 0 || !host_rst_n)
      return;
    link_edge = link_rise_edge > rst_rise_edge + 2 + LINK_EDGES ? link_rise_edge : rst_rise_edge + 2 + LINK_EDGES;
    release_edge = (link_edge > run_edge ? link_edge : run_edge) + RELEASE_COUNT;
    if (core_rises == release_edge) begin
      release_waits   = 0;
      strip_first_due = 1;
      host_releases++;
      $display("INFO %0.1f ns: host domain release %0d on core_clk edge %0d (link %0d, clock %0d)%s", $realtime,
               host_releases, release_edge, link_edge, run_edge, loose_note());
    end
  endfunction

  // Just ahead of each host_clk edge. From the first rst_n on, cfg_ready and
  // strip_valid stay 0 while the bench holds the raw reset of the host
  // domain asserted. cfg_ready rises on the third host_clk edge after the
  // raw reset rises, and a word is offered for the edge after, where it
  // must be taken.
  function automatic void release_sample();
    if (capture || !host_rst_n || !rst_n)
      return;
    if (release_known && raw_release_at < 0.0 && !release_loose && (cfg_ready !== 1'b0 || strip_valid !== 1'b0))
      score.error($sformatf("cfg_ready %b strip_valid %b before the host domain's raw reset is released", cfg_ready,
                            strip_valid));
    if (cfg_first_due) begin
      if (raw_host_edges == CFG_READY_EDGES - 1 && cfg_heads.size() == 0) begin
        cfg_raw(FILL_HEAD, 16'h0000);
        $display("INFO %0.1f ns: no packet waits for cfg_ready's first cycle, one to target 6 offered", $realtime);
      end
      if (raw_host_edges < CFG_READY_EDGES && cfg_ready === 1'b1 && !release_loose)
        score.error($sformatf("cfg_ready rose %0d host_clk edges after the host domain's raw reset, expected %0d",
                              raw_host_edges, CFG_READY_EDGES));
      if (raw_host_edges == CFG_READY_EDGES) begin
        if (cfg_ready !== 1'b1 && !release_loose)
          score.error($sformatf("cfg_ready is %b on host_clk edge %0d after the host domain's raw reset",
                                cfg_ready, CFG_READY_EDGES));
        if (cfg_ready === 1'b1 && cfg_valid !== 1'b1)
          score.error("no configuration word offered in cfg_ready's first cycle");
        else if (cfg_ready === 1'b1)
          $display("INFO %0.1f ns: cfg_ready's first cycle after the host ports' reset, word %0d of a packet taken",
                   $realtime, cfg_word);
      end
    end
    if (raw_host_edges >= CFG_READY_EDGES + 1)
      cfg_first_due = 0;
    if (strip_first_due && strip_valid === 1'b1) begin
      if (strip_ready !== 1'b1)
        score.error("strip_ready low for the first word after a host domain release");
      if (row_words.size() != 0)
        score.error($sformatf("the first word after a host domain release does not start a row: %0d words came before it",
                              row_words.size()));
      else if (strip_data[31:30] !== 2'b00)
        score.error($sformatf("the first word after a host domain release does not start a row: bits 31:30 are %b",
                              strip_data[31:30]));
      $display("INFO %0.1f ns: first word after host domain release %0d, row %0d, dropped %0d", $realtime,
               host_releases, strip_data[17:0], strip_data[29:22]);
      strip_first_due = 0;
    end
  endfunction

  function automatic string loose_note();
    return release_loose ? ", one edge loose" : "";
  endfunction

  // strip_ready stays high from the release to the first word. The random
  // draw of the idle cfg_data is still made while the filling packet is
  // offered, so that the run's stimulus after it stays as it was.
  function automatic void release_drive();
    if (strip_first_due)
      strip_ready = 1'b1;
    if (cfg_valid && cfg_heads.size() > 0 && cfg_heads[0] == FILL_HEAD)
      void'(random.next());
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
      if ($realtime - t0 > 200000.0 * host_ratio) begin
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
    clear_of_edges();
    host_rst_n       = 1'b0;
    host_reset_start = $realtime;
    host_domain_cut($realtime);
    #(length);
    clear_of_edges();
    host_rst_n = 1'b1;
  endtask

  task automatic chip_reset(realtime length, bit with_host);
    clear_of_edges();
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
    clear_of_edges();
    rst_n = 1'b1;
    score.release_all($realtime);
    last_release = $realtime;
    if (with_host) begin
      #(HOST_RESET_MIN - length > 0.0 ? HOST_RESET_MIN - length : 0.0);
      clear_of_edges();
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
    phase = 0.3 + random.fraction() * 9.2 * host_ratio;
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
        cam_phase[v] = random.fraction() * 800.0 * cam_ratio;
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
      enc_first = 800.0 * cam_ratio + cam_period * (cluster_junk + 0.5) + 0.75 * line_time;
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
    #(rst_min() + 40.0 * core_ratio);
    @(host_edge);
    #(host_phase());
    clear_of_edges();
    rst_n = 1'b1;
    score.release_all($realtime);
    last_release = $realtime;
    assertions_after_reset();
    // In capture every reset synchronizer passes rst_n, so that host_rst_n
    // holds neither host port in reset. It goes with rst_n there.
    if (!capture)
      #(HOST_RESET_MIN);
    clear_of_edges();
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
        #((1000.0 + random.fraction() * 2000.0) * host_ratio);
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
        length = (1000.0 + random.fraction() * 4000.0) * cam_ratio;
      else
        length = (5000.0 + random.fraction() * 7000.0) * cam_ratio;
      if (order[e] == VIEWS) begin
        length = (1000.0 + random.fraction() * 3000.0) * host_ratio;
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
      // A restarted view is live a few hundred ns after its camera restarts,
      // or once the row it streamed at the stop is done. Its first fresh line
      // starts within a line, the pair that brackets its first row takes two
      // more, and the other views finish their lines for that row within a
      // further line. A view that stops before that row is decided goes
      // missing from it, so the camera runs for that row and REJOIN_ROWS more.
      if (order[e] == VIEWS)
        free_at[order[e]] = $realtime + length + 3.0 * line_time;
      else
        free_at[order[e]] = $realtime + length + REJOIN_LINES * line_time;
    end
    if (RESTART_CYCLES * core_period - 500.0 * core_ratio > $realtime)
      #(RESTART_CYCLES * core_period - 500.0 * core_ratio - $realtime);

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
             && $realtime - last_started[v].t_start > 800.0 * cam_ratio
             && last_started[v].t_start + line_time - $realtime > 800.0 * cam_ratio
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
    stop_camera(late, 15000.0 * cam_ratio);

    // the waited row goes without the stopped view
    seen = -1;
    while (seen < 0 && $realtime - t_stop < 20000.0 * cam_ratio) begin
      #(100.0);
      foreach (score.header_rows[i])
        if (seen < 0 && score.row_distance(waited_row, score.header_rows[i]) >= 0
            && score.header_times[i] > t_stop)
          seen = i;
    end
    if (seen < 0 || score.header_times[seen] > t_stop + 10000.0 * cam_ratio)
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
          if (score.lines[v][i].complete && score.lines[v][i].t_end > t_stop + 15000.0 * cam_ratio
              && pos_lt(row_position(ROW_MASK), score.lines[v][i].tag))
            found = 1;
        if (!found)
          all_past = 0;
      end
    end

    // so that row is streaming now
    #(1500.0 * cam_ratio);
    victim = random.range(0, VIEWS - 1);
    $display("INFO %0.1f ns: cam%0d_clk stops while its view streams row %0d", $realtime, victim, ROW_MASK);
    stop_camera(victim, 4000.0 * cam_ratio);
    wait_rows(6);
    if (score.header_missing[score.header_missing.size() - 1] != 4'h0)
      score.error("a restarted view has not rejoined");
    waitstop_host_release();
  endtask

  // A row that waits for one camera alone is decided in the cycle that
  // begins on the 52nd core_clk edge after that camera's last edge. The
  // cameras are first placed against the strobes, which come once a line.
  // The reference camera already starts its lines clear of them and well
  // ahead of 0.8 of a line after a strobe. Two cameras restart 0.3 of a line
  // after a strobe and the late one 0.2 of a line before the next, so that
  // its lines carry the same tags as the others' and complete last. The late camera then stops twice while a row waits for
  // it, with host_rst_n released so that the host domain comes up on that
  // edge, when the row goes out, and one edge after it, when the row is
  // dropped and the next one goes first.
  task automatic waitstop_host_release();
    int          late;
    int unsigned newest [VIEWS];
    int unsigned waited_row;
    int unsigned current_row;
    realtime     current_at;
    realtime     t_search;
    realtime     rise_at;
    realtime     length;
    realtime     stop_length;
    realtime     ref_phase;
    realtime     late_lag;
    int          decide_edge;
    int          lead;
    int          tries;
    bit          found;
    stop_length = 400 * core_period;

    reference_camera = -1;
    for (int v = 0; v < VIEWS && reference_camera < 0; v++) begin
      ref_phase = strobe_phase(predicted_start[v]);
      if (ref_phase >= 500.0 && ref_phase <= 0.8 * line_time - 700.0)
        reference_camera = v;
    end

    // With no camera clear of the strobes, camera 0 first restarts 0.3 of a
    // line after a strobe, as the others will, and rejoins.
    if (reference_camera < 0) begin
      reference_camera   = 0;
      cam_restart_lag[0] = 0.3 * line_time - strobe_phase(predicted_start[0]) + line_time;
      cam_stop_len[0]    = stop_length;
      $display("INFO %0.1f ns: cam0_clk moved clear of the strobes first", $realtime);
      wait_rows(6);
      reference_camera = -1;
      ref_phase        = strobe_phase(predicted_start[0]);
      if (ref_phase >= 500.0 && ref_phase <= 0.8 * line_time - 700.0)
        reference_camera = 0;
    end
    if (reference_camera < 0) begin
      score.error("no camera starts its lines clear of the strobes");
      return;
    end
    ref_phase = strobe_phase(predicted_start[reference_camera]);
    late      = (reference_camera + 1) % VIEWS;
    late_lag  = 0.8 * line_time - ref_phase;
    $display("INFO %0.1f ns: cameras placed against the strobes from cam%0d_clk, cam%0d_clk last", $realtime,
             reference_camera, late);
    for (int v = 0; v < VIEWS; v++)
      if (v != reference_camera) begin
        cam_restart_lag[v] = v == late ? late_lag : 0.3 * line_time - ref_phase + line_time;
        cam_stop_len[v]    = stop_length;
      end
    #(cam_period);

    lead  = 0;
    tries = 0;
    while (lead < 2 && tries < 6) begin
      tries++;
      wait_rows(4);

      // One view holds the row back, and the row before it has left row_sched.
      // Its header reaches the port about 10 cycles after its stream ends, and
      // the flags of the next row settle within 30 cycles of that.
      found    = 0;
      t_search = $realtime;
      while (!found && $realtime - t_search < 4.0 * line_time) begin
        #(8 * core_period);
        if (row_words.size() > 0) begin
          current_row = row_words[0][17:0];
          current_at  = row_time;
        end
        else if (score.header_rows.size() > 0) begin
          current_row = score.header_rows[score.header_rows.size() - 1];
          current_at  = score.header_times[score.header_times.size() - 1];
        end
        else
          continue;
        for (int v = 0; v < VIEWS; v++) begin
          newest[v] = 0;
          foreach (score.lines[v][i])
            if (score.lines[v][i].complete && score.lines[v][i].tag_exact)
              newest[v] = score.lines[v][i].tag;
        end
        waited_row = ((newest[late] + 63) >> GRID_SHIFT) & ROW_MASK;
        found = last_started[late] != null && !last_started[late].complete && last_started[late].tag_exact
             && $realtime - last_started[late].t_start > 64 * cam_period
             && last_started[late].t_start + line_time - $realtime > 16 * cam_period
             && pos_lt(row_position(waited_row), last_started[late].tag)
             && current_row == ((waited_row - 1) & ROW_MASK) && $realtime - current_at > 10 * core_period;
        for (int o = 0; o < VIEWS; o++)
          if (o != late && !pos_lt(row_position(waited_row), newest[o]))
            found = 0;
      end
      if (!found) begin
        score.error($sformatf("no moment found where cam%0d_clk alone holds the row back", late));
        return;
      end

      cam_restart_lag[late] = late_lag;
      stop_camera(late, stop_length);
      if (cam_rise_tie[late]) begin
        $display("INFO %0.1f ns: cam%0d_clk's last edge meets a core_clk edge, step played again", $realtime, late);
        continue;
      end

      // host_rst_n rises mid-cycle, so that the sixth edge after it is the release
      decide_edge = cam_rise_core[late] + CAM_DECIDE_EDGES;
      rise_at     = core_rise_at + (decide_edge + lead - 6 - core_rises + 0.5) * core_period;
      length      = HOST_RESET_MIN > (HOST_RESET_CYCLES + 1) * host_period ? HOST_RESET_MIN
                                                                           : (HOST_RESET_CYCLES + 1) * host_period;
      $display("INFO %0.1f ns: cam%0d_clk stops while row %0d waits for it, decided on core_clk edge %0d, %s",
               $realtime, late, waited_row, decide_edge, $sformatf("host domain released %0d edges later", lead));
      host_reset_at(rise_at - length, length);
      score.expect_next_row(lead == 0 ? waited_row : waited_row + 1,
                            lead == 0 ? "decided on the host domain's release edge"
                                      : "the row before was decided one edge ahead of the host domain's release");
      wait (!release_waits);
      if (release_edge != decide_edge + lead)
        score.error($sformatf("host domain release predicted on edge %0d, planned %0d", release_edge,
                              decide_edge + lead));
      wait_rows(2);
      lead++;
    end
    if (lead < 2)
      score.error("the camera's last edge met a core_clk edge at every try");
  endtask

  // Time from the last strobe's phase to t, within one line
  function automatic realtime strobe_phase(realtime t);
    realtime lines;
    lines = (t - last_strobe) / line_time;
    return (lines - $floor(lines)) * line_time;
  endfunction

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

  // Camera v's next line start is held to lag[v] after a common time one
  // line past every camera's coming line start, and the task returns once
  // every camera has started that line.
  task automatic place_line_starts(realtime lag [VIEWS]);
    realtime common;
    bit      waiting;
    common = 0.0;
    for (int v = 0; v < VIEWS; v++)
      if (predicted_start[v] > common)
        common = predicted_start[v];
    common += line_time;
    for (int v = 0; v < VIEWS; v++)
      cam_line_at[v] = common + lag[v];
    do begin
      #(50.0);
      waiting = 0;
      for (int v = 0; v < VIEWS; v++)
        if (last_started[v] == null || last_started[v].t_start < common)
          waiting = 1;
    end while (waiting);
    $display("INFO %0.1f ns: line starts placed at %0.1f %0.1f %0.1f %0.1f ns", $realtime, last_started[0].t_start,
             last_started[1].t_start, last_started[2].t_start, last_started[3].t_start);
  endtask

  // View 0 at the negative bound of GRID_OFFSET waits 63 counts longer than
  // the others for its bracketing lines: about a line at 0.9 rows a line
  // time, three or four at 0.3 and nine at 0.11. Camera 3 starts its lines a
  // twentieth of a line ahead of the others, and from the second speed on
  // cameras 1 and 2 start theirs a fifth and two fifths of a line after
  // camera 0. Each view must be present in every row.
  task automatic run_spindle();
    realtime lag [VIEWS];
    bit      placed;
    misalign    = '{0, 1, -1, 0};
    enc_spacing = line_time / 2.0;
    enc_steps   = '{29, 29, 29, 29, 28};
    for (int v = 0; v < VIEWS; v++)
      lag[v] = v == 3 ? 0.0 : line_time / 20.0;
    placed = 0;
    start_bench(1);
    fork
      begin
        #(800.0 * cam_ratio + cam_period);
        place_line_starts(lag);
        placed = 1;
      end
    join_none
    release_resets();
    coefficients();
    cfg(0, 4, 16'hFFC1);
    wait_rows(4);
    wait (placed);

    spindle_rows("0.9 rows a line time", 30, 24);

    // A writer that overwrites the line before its newest after a skip shows
    // only when a hold ends at that line, since the next row then holds it.
    // Steps of 10 counts with every seventh of 9 give holds of three and
    // four lines in a pattern that shifts from row to row, and the later
    // cameras give each view its own slot sequence.
    lag = '{0.0, 0.2 * line_time, 0.4 * line_time, 0.0};
    delay_line_starts(lag);
    enc_steps.delete();
    for (int i = 0; i < 26; i++)
      enc_steps.push_back(i % 7 == 6 ? 9 : 10);
    enc_step_index = 0;
    #(2.0 * line_time);
    spindle_rows("0.3 rows a line time", 32, 8);

    // The views other than view 0 hold each pair through about nine lines.
    enc_steps      = '{3, 4};
    enc_step_index = 0;
    #(2.0 * line_time);
    spindle_rows("0.11 rows a line time", 30, 3);
  endtask

  // Each camera's next line start is held back by delay[v], less than half
  // a line so that no view waits a line wait for its next line.
  task automatic delay_line_starts(realtime delay [VIEWS]);
    realtime due [VIEWS];
    bit      waiting;
    for (int v = 0; v < VIEWS; v++) begin
      due[v] = predicted_start[v] + delay[v];
      if (delay[v] > 0.0) begin
        cam_line_at[v]     = due[v];
        predicted_start[v] = due[v];
      end
    end
    do begin
      #(50.0);
      waiting = 0;
      for (int v = 0; v < VIEWS; v++)
        if (last_started[v].t_start < due[v] - 1.0)
          waiting = 1;
    end while (waiting);
  endtask

  task automatic spindle_rows(string speed, int lines, int least);
    int      from;
    int      count;
    realtime start;
    start = $realtime;
    from  = score.header_rows.size();
    #(lines * line_time);
    count = score.header_rows.size() - from;
    $display("INFO %0.1f ns: %0d rows in %0d line times at %s", start, count, lines, speed);
    for (int i = from; i < score.header_rows.size(); i++)
      if (score.header_missing[i] != 4'h0)
        score.error($sformatf("row %0d at %s: views %b missing", score.header_rows[i], speed, score.header_missing[i]));
    if (count < least)
      score.error($sformatf("%0d rows in %0d line times at %s, at least %0d expected", count, lines, speed, least));
  endtask

  // Camera 1 keeps its clock running with cam1_lval at 0 for eight line
  // times from a line boundary, and later camera 0 sends 14 lines of 300
  // pixels. Each view so held leaves the rows a line wait after its last
  // complete line and comes back with two fresh lines, while the rows go on
  // at the row rate with the other views present. Last, camera 3 ends a
  // line 3 core cycles within the line wait after the one before it, and
  // later one 3 cycles past it.
  task automatic run_linepause();
    misalign = '{0, 1, -1, 1};
    start_bench(1);
    release_resets();
    coefficients();
    wait_rows(4);
    line_pause(1, 0);
    line_pause(0, 14);
    line_wait_edge(3, WAIT_EDGE_CAM[0], 1'b1);
    line_wait_edge(3, WAIT_EDGE_CAM[1], 1'b0);
  endtask

  // Camera v's next line ends gap camera cycles after the line before it
  // ends. A view that keeps its lines must be present in every row that the
  // two lines bracket. One that drops them must be missing from every row
  // between the two lines' tags and present again from the first row that
  // the line after the gap and the next one bracket.
  task automatic line_wait_edge(int v, int gap, bit kept);
    bench_line   last;
    bench_line   fresh [2];
    int unsigned position;
    int          from;
    int          count;
    int          found;
    bit          rejoined;
    string       verdict;
    string       bound;

    // from the middle of a line
    while (cam_x[v] < 100 || cam_x[v] > 400)
      #(50.0);
    last = last_started[v];
    cam_line_at[v]     = predicted_start[v] + (gap - LINE_PIX - 0.5) * cam_period;
    predicted_start[v] = cam_line_at[v];
    while (!last.complete)
      #(50.0);
    from = score.header_rows.size();

    // the two lines after the gap and the rows that they bracket
    found = 0;
    while (found < 2 && $realtime < last.t_end + 6.0 * line_time) begin
      #(100.0);
      found = 0;
      foreach (score.lines[v][i])
        if (found < 2 && score.lines[v][i].complete && score.lines[v][i].t_end > last.t_end)
          fresh[found++] = score.lines[v][i];
    end
    if (found < 2) begin
      score.error($sformatf("line wait edge: camera %0d completed %0d lines after its gap", v, found));
      return;
    end
    if (int'((fresh[0].t_end - last.t_end) / cam_period) != gap) begin
      score.error($sformatf("line wait edge: camera %0d ended its lines %0.3f ns apart, not %0d camera cycles", v,
                            fresh[0].t_end - last.t_end, gap));
      return;
    end
    #(3.0 * line_time);

    // rows between the two lines around the gap, then rows after them
    verdict  = kept ? "kept" : "dropped";
    bound    = kept ? "within" : "past";
    count    = 0;
    rejoined = 0;
    for (int i = from; i < score.header_rows.size(); i++) begin
      position = row_position(score.header_rows[i]);
      for (int u = 0; u < VIEWS; u++)
        if (u != v && score.header_missing[i][u])
          score.error($sformatf("row %0d: view %0d missing at the line wait edge of camera %0d", score.header_rows[i],
                                u, v));
      if (pos_le(last.tag, position) && pos_lt(position, fresh[0].tag)) begin
        count++;
        if (score.header_missing[i][v] == kept)
          score.error($sformatf("row %0d: view %0d %s with lines %0d core cycles apart, %s the line wait",
                                score.header_rows[i], v, kept ? "missing" : "present",
                                int'((fresh[0].t_end - last.t_end) / core_period), bound));
      end
      else if (pos_le(fresh[0].tag, position) && pos_lt(position, fresh[1].tag)) begin
        rejoined = 1;
        if (score.header_missing[i][v])
          score.error($sformatf("row %0d: view %0d missing, bracketed by the two lines after its gap",
                                score.header_rows[i], v));
      end
    end
    $display("INFO %0.1f ns: camera %0d lines end %0d camera cycles apart, at %0.1f ns, view %s in the rows between, %0d",
             last.t_end, v, gap, fresh[0].t_end, verdict, count);
    if (count == 0)
      score.error($sformatf("line wait edge: no row lies between the lines of camera %0d around its gap", v));
    if (!rejoined)
      score.error($sformatf("line wait edge: no row that the two lines of camera %0d after its gap bracket arrived", v));
  endtask

  // With no short lines, lval is held at 0 for eight line times instead.
  task automatic line_pause(int idle, int short_lines);
    bench_line   last;
    bench_line   fresh;
    bench_line   previous;
    realtime     t_fresh;
    realtime     t_left;
    realtime     t_rejoin;
    realtime     gap;
    int unsigned join_row;
    bit          have_join;
    int unsigned row;
    int          from;
    int          left;
    int          back;
    int          rejoin;

    // from the middle of a line
    while (cam_x[idle] < 100 || cam_x[idle] > 400)
      #(50.0);
    last = last_started[idle];
    if (short_lines > 0) begin
      cam_short_length      = 300;
      cam_short_lines[idle] = short_lines;
    end
    else
      cam_line_at[idle] = last.t_start + 9.0 * line_time;
    while (!last.complete)
      #(50.0);
    from = score.header_rows.size();
    $display("INFO %0.1f ns: camera %0d completes no line after this one, %s", last.t_end, idle,
             short_lines > 0 ? $sformatf("%0d lines of %0d pixels follow", short_lines, cam_short_length)
                             : "lval held at 0 for eight line times");

    // first row that two fresh lines bracket
    fresh     = null;
    have_join = 0;
    while (!have_join && $realtime < last.t_end + 14.0 * line_time) begin
      #(100.0);
      previous = null;
      foreach (score.lines[idle][i])
        if (!have_join && score.lines[idle][i].complete && score.lines[idle][i].t_end > last.t_end) begin
          if (fresh == null)
            fresh = score.lines[idle][i];
          if (previous != null) begin
            row = ((previous.tag + 63) >> GRID_SHIFT) & ROW_MASK;
            if (pos_lt(row_position(row), score.lines[idle][i].tag)) begin
              have_join = 1;
              join_row  = row;
            end
          end
          previous = score.lines[idle][i];
        end
    end
    if (!have_join) begin
      score.error($sformatf("camera %0d completed no two lines after the pause that bracket a row", idle));
      return;
    end

    // The view rejoins as after a restart, taking the first fresh line's
    // start as the release. Its row is then decided within three line times
    // and sent at most 768 core cycles later. Rows are recorded once all
    // their words are in, so the wait runs to the row after that one.
    t_fresh  = fresh.t_start;
    t_rejoin = t_fresh + 3.0 * line_time + 768 * core_period;
    rejoin   = -1;
    while (rejoin < 0 || rejoin == score.header_rows.size() - 1) begin
      if ($realtime > t_rejoin + 2.0 * line_time)
        break;
      #(100.0);
      for (int i = from; i < score.header_rows.size() && rejoin < 0; i++)
        if (score.row_distance(join_row, score.header_rows[i]) >= 0 && !score.header_missing[i][idle])
          rejoin = i;
    end

    // rows go on at the row rate
    for (int i = from; i < score.header_times.size(); i++) begin
      gap = i > 0 ? score.header_times[i] - score.header_times[i - 1] : 0.0;
      if (gap > 2.2 * line_time)
        score.error($sformatf("row %0d came %0.2f line times after the row before it, while camera %0d sent no line",
                              score.header_rows[i], gap / line_time, idle));
    end

    // The held view leaves no sooner than a line wait after its last line,
    // and is present from the first row that its fresh lines bracket.
    left = -1;
    back = -1;
    for (int i = from; i < score.header_times.size(); i++) begin
      if (left < 0 && score.header_missing[i][idle])
        left = i;
      if (back < 0 && score.row_distance(join_row, score.header_rows[i]) >= 0)
        back = i;
      for (int v = 0; v < VIEWS; v++)
        if (score.header_missing[i][v] && (v != idle || back >= 0))
          score.error($sformatf("row %0d: view %0d missing while camera %0d paused and rejoined", score.header_rows[i],
                                v, idle));
    end
    if (left < 0) begin
      score.error($sformatf("view %0d was present in every row while its camera sent no line", idle));
      return;
    end
    t_left = score.header_times[left] - STREAM_MIN;
    $display("INFO row %0d without view %0d, header %0d core cycles after its last line, fresh lines from %0.1f ns",
             score.header_rows[left], idle, int'((score.header_times[left] - last.t_end) / core_period), t_fresh);
    if (t_left < last.t_end + LINE_WAIT - WAIT_TOLERANCE)
      score.error($sformatf("row %0d went without view %0d at most %0d core cycles after its last line, before the line wait",
                            score.header_rows[left], idle, int'((t_left - last.t_end) / core_period)));
    if (rejoin < 0) begin
      score.error($sformatf("view %0d was in no row from row %0d on, the first that its fresh lines bracket, by %0.1f ns",
                            idle, join_row, $realtime));
      return;
    end
    $display("INFO view %0d rejoins in row %0d (first bracketed %0d), header %0.2f line times after its first fresh line began",
             idle, score.header_rows[rejoin], join_row, (score.header_times[rejoin] - t_fresh) / line_time);
    if (score.header_times[rejoin] > t_rejoin)
      score.error($sformatf("row %0d: view %0d rejoined %0.2f line times after its first fresh line began, over %0.2f",
                            score.header_rows[rejoin], idle, (score.header_times[rejoin] - t_fresh) / line_time,
                            (t_rejoin - t_fresh) / line_time));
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
      begin
        #(HOST_RESET_MIN);
        clear_of_edges();
        host_rst_n = 1'b1;
      end
    join_none
    #(rst_min());
    clear_of_edges();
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
    resets_host_gaps();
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
      enable_view(v, ENABLE_LEAD * core_ratio + step * cam_period);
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
      cam_line_at[camera] = t_release + RESET_LEAD * cam_ratio + step * cam_period;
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
        stop_camera(camera, (5000.0 + random.fraction() * 1000.0) * cam_ratio);
      end
      wait_rows(4);
    end
    wait_rows(2);
  endtask

  // Two host_clk restarts, each with a gap after its 10th edge: 8 and then 9
  // rising edges of core_clk between two host_clk edges, one short of and
  // then at a gap of 8 cycles with no change (Interface Specification,
  // Section 11). The first run goes on across its gap, and the clock is seen
  // running at the 16th edge of the restart. The second gap begins a new
  // run, and the clock is seen running at the 16th edge from the gap's end,
  // the restart's 26th. An edge that shares its time step with a core_clk
  // edge moves the gap one edge on. The ports are checked at each release as
  // at every other.
  localparam int HOST_GAP_AFTER = 10;

  task automatic resets_host_gaps();
    int    restart_edge;
    int    planned;
    real   phase;
    for (int edges = RUN_GAP_CYCLES; edges <= RUN_GAP_CYCLES + 1; edges++) begin
      stop_host(2 * STOP_LIMIT * core_period);
      @(host_edge);
      restart_edge = 1;
      while (restart_edge < HOST_GAP_AFTER) begin
        @(host_edge);
        restart_edge++;
      end
      phase = core_phase(host_rise_at);
      while (phase < 0.001 || phase > 0.999) begin
        @(host_edge);
        restart_edge++;
        phase = core_phase(host_rise_at);
      end
      host_gap_edges = edges;
      planned = edges > RUN_GAP_CYCLES ? restart_edge + RUN_CHANGES : RUN_CHANGES;
      $display("INFO %0.1f ns: host_clk restarted, a gap of %0d core_clk edges after its edge %0d", $realtime, edges,
               restart_edge);
      while (run_edge == 0 && restart_edge < planned + 4) begin
        @(host_edge);
        #(1.0);
        restart_edge++;
      end
      if (run_edge == 0 || restart_edge != planned)
        score.error($sformatf("bench: host_clk predicted running at edge %0d of the restart, planned %0d",
                              run_edge == 0 ? 0 : restart_edge, planned));
      else
        $display("INFO %0.1f ns: host_clk predicted running at edge %0d of the restart", $realtime, restart_edge);
      wait_rows(3);
    end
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
      stop_camera(1, 3000.0 * cam_ratio);
      stop_host(3000.0 * host_ratio);
    join
    #(800.0 * core_ratio);
    clear_of_edges();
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
    clear_of_edges();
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
      host_reset_at(start + 2.3 * line_time * i, 5500.0 * host_ratio);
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

    seam_margin_edge();
    foreach (score.header_rows[i])
      $display("INFO row %0d at %0.0f ns, offsets %0d %0d %0d", score.header_rows[i], score.header_times[i],
               score.header_offsets[i][1], score.header_offsets[i][2], score.header_offsets[i][3]);
  endtask

  // Seam 2 gets a still texture, the same in every line, and after rst_n the
  // margin is set one below the lead of the best shift over shift 0, whose
  // sum has bit 2 set. The residual is then taken only while every bit of
  // that sum counts (Interface Specification, Section 7.5). With zero
  // coefficients and offset 0 after rst_n each view sends its camera pixels
  // unchanged (Section 7.3), so the sums follow from the scene alone.
  task automatic seam_margin_edge();
    int half;
    int sums [SEAM_SHIFTS];
    int least;
    int count;
    int best;
    int margin;
    int from;
    bit found;
    bit moved;
    half          = SEAM_SHIFTS / 2;
    misalign[2]   = half;
    misalign[3]   = half - 1;
    still_seam[2] = 1;
    found         = 0;
    for (int attempt = 0; attempt < 64 && !found; attempt++) begin
      still_seed = mix(seed + 101 + attempt);
      for (int d = 0; d < SEAM_SHIFTS; d++) begin
        sums[d] = 0;
        for (int j = half; j <= OVERLAP - half; j++)
          sums[d] += abs_difference(scene_pixel(3 * VIEW_STEP + j + misalign[2], 0),
                                    scene_pixel(3 * VIEW_STEP + j + d - half + misalign[3], 0));
      end
      least = sums[0];
      for (int d = 1; d < SEAM_SHIFTS; d++)
        if (sums[d] < least)
          least = sums[d];
      count = 0;
      for (int d = 0; d < SEAM_SHIFTS; d++)
        if (sums[d] == least) begin
          count++;
          best = d;
        end
      margin = sums[half] - least - 1;
      found  = count == 1 && best != half && sums[half][2] && margin >= 0 && margin <= 16'hFFFF;
    end
    if (!found) begin
      score.error("bench: no still texture gives seam 2 a zero-shift sum with bit 2 set");
      return;
    end
    $display("INFO seam 2 sums %0d %0d %0d %0d, margin %0d", sums[0], sums[1], sums[2], sums[3], margin);

    // The reset clears the stored lines, so every line after it is still.
    #(host_phase());
    chip_reset(rst_min(), 1'b0);
    from = score.header_offsets.size();
    cfg(7, 3, margin);
    wait_rows(2);

    // The default SEAM_CTRL has the loop on with gain 2 (Section 5.1), so
    // view 3 moves by four times the residual (Section 7.6).
    moved = 0;
    for (int i = from; i < score.header_offsets.size(); i++)
      if (score.header_offsets[i][3] == 4 * (best - half))
        moved = 1;
    if (!moved)
      score.error($sformatf("seam 2: view 3 never took residual %0d with margin %0d", best - half, margin));
  endtask

  function automatic int abs_difference(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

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
    enc_first = 37.75 * SCAN_PERIOD;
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
    enc_first = 37.75 * SCAN_PERIOD;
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

  // rst_n, a little over its 16 core cycles long, is released 25 ns after a
  // strobe's rising edge, within its hold and while it is still high, and
  // the position bus turns to a row 2^16 rows ahead for
  // 200 ns as soon as its 40 ns hold ends. That strobe came during rst_n, so it must
  // not be captured (Interface Specification, Section 2). A capture of the
  // bus after the release would send r to that row, where it would wait
  // for the encoder.
  task automatic run_strobereset();
    bit      found;
    int      from;
    realtime length;
    misalign = '{0, 1, -1, 1};
    enc_seek = 0;
    start_bench(0);
    release_resets();
    coefficients();
    wait_rows(3);

    length = 140.0 * core_ratio;
    while (strobe_due < $realtime + length + 10.0)
      #(10.0);
    junk_value      = (enc_value + (1 << 22)) & POS_MASK;
    junk_after_hold = 1;
    #(strobe_due - (length - 25.0) - $realtime);
    $display("INFO %0.1f ns: rst_n across the strobe at %0.1f ns, bus at %06h after its hold", $realtime,
             strobe_due, junk_value);
    chip_reset(length, 1'b1);
    from = score.header_rows.size();
    if (last_strobe < strobe_due - 0.01 || last_strobe > strobe_due + 0.01 || last_release - last_strobe < 20.0
        || last_release - last_strobe > 30.0)
      score.error($sformatf("strobe at %0.1f ns and release at %0.1f ns do not overlap as planned", last_strobe,
                            last_release));
    coefficients();
    check_first_row(found, from);
    if (found)
      wait_rows(3);
  endtask

  // The encoder starts six line times after rst_n while every camera sends
  // lines back to back, with strobes 100 to 400 ns apart at 64 counts a line
  // time, first in the upper half of the position range and then, after
  // rst_n alone, in the lower half. A line that began before its view held
  // a captured position is no line of this encoder, so the first row must
  // lie 1 to 4 rows past the row of the first strobe and be built from lines
  // that began after it. Last, the first strobe comes 2.5 core cycles after
  // rst_n rises, where it may or may not be captured, with the spindle at 16
  // counts a line time. That position and the next lie in one row, so the
  // bound is the same either way.
  localparam int unsigned LATE_UPPER = 24'hE52376;
  localparam int unsigned LATE_LOWER = 24'h1D744E;
  localparam int          LATE_LINES = 6;

  task automatic run_lateencoder();
    int unsigned early;
    realtime     t_strobe;
    int          from;
    bit          found;
    misalign = '{0, 1, -1, 1};
    enc_seek = 0;

    // Upper half, from the reset that starts the run. rst_n rises within
    // two host cycles of its minimum.
    plan_strobes(LATE_UPPER, $realtime + rst_min() + 40.0 * core_ratio + 2.0 * host_period + LATE_LINES * line_time,
                 64.0, 100.0, 300.0);
    start_bench(1);
    release_resets();
    late_first_row(0, LATE_LINES, found);
    if (found)
      wait_rows(3);

    // lower half, after rst_n alone
    plan_strobes(LATE_LOWER, $realtime + 400.0 + rst_min() + 1.0 + LATE_LINES * line_time, 64.0, 100.0, 300.0);
    #(400.0);
    chip_reset(rst_min(), 1'b0);
    from = score.header_rows.size();
    late_first_row(from, LATE_LINES, found);
    if (found)
      wait_rows(3);

    // first strobe right after rst_n, with every camera in mid-line
    while (cam_x[0] < 100 || cam_x[0] > 250 || cam_x[1] < 100 || cam_x[1] > 250 || cam_x[2] < 100 || cam_x[2] > 250
           || cam_x[3] < 100 || cam_x[3] > 250)
      #(50.0);
    early = (random.next() & POS_MASK & ~32'h3F) | 32'h8;
    t_strobe = $realtime + 1000.0;
    plan_strobes(early, t_strobe, 16.0, line_time, 0.0);
    #(t_strobe - 2.5 * core_period - rst_min() - $realtime);
    chip_reset(rst_min(), 1'b0);
    from = score.header_rows.size();
    while (last_strobe < last_release)
      #(20.0);
    if (last_strobe - last_release > 4 * core_period)
      score.error($sformatf("bench: first strobe %0.1f ns after rst_n rose", last_strobe - last_release));
    late_first_row(from, 0, found);
    if (found)
      wait_rows(2);
  endtask

  // Strobes held until t_first and from then on at rate counts a line time,
  // spacing plus up to spread apart, from position.
  function automatic void plan_strobes(int unsigned position, realtime t_first, real rate, realtime spacing,
                                       realtime spread);
    enc_resume  = t_first;
    enc_replan  = 1;
    enc_restart = 1;
    enc_origin  = position & POS_MASK;
    enc_rate    = rate / line_time;
    enc_spacing = spacing;
    enc_spread  = spread;
  endfunction

  // The first row after rst_n 1 to 4 rows past the row of the first
  // strobe's position, each of its present views with both lines begun
  // after that strobe, which came at least quiet line times after the
  // release.
  task automatic late_first_row(int from, int quiet, output bit found);
    realtime     t_first;
    int unsigned first_row;
    int unsigned row;
    int          past;
    bench_line   older;
    bench_line   newer;
    while (last_strobe < last_release)
      #(20.0);
    t_first   = last_strobe;
    first_row = (enc_value >> GRID_SHIFT) & ROW_MASK;
    if (t_first - last_release < quiet * line_time - 1.0)
      score.error($sformatf("bench: first strobe %0.1f ns after rst_n rose, %0d line times planned",
                            t_first - last_release, quiet));
    check_first_row(found, from);
    if (!found)
      return;
    row  = score.header_rows[from];
    past = score.row_distance(first_row, row);
    if (past < 1 || past > 4)
      score.error($sformatf("first row %0d is %0d rows past row %0d of the first strobe, 1 to 4 expected", row, past,
                            first_row));
    for (int v = 0; v < VIEWS; v++)
      if (!score.header_missing[from][v]) begin
        if (!score.find_pair(v, row, score.header_times[from], older, newer))
          score.error($sformatf("first row %0d: view %0d has no pair of lines with exact tags", row, v));
        else if (older.t_start < t_first)
          score.error($sformatf("first row %0d: view %0d's line began at %0.1f ns, before the first strobe at %0.1f ns",
                                row, v, older.t_start, t_first));
      end
    if (!score.header_exact[from])
      score.error($sformatf("first row %0d was not compared bit-exact with the model", row));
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
  task automatic check_first_row(output bit found, input int from = 0);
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
    while (score.header_rows.size() == from && $realtime < t_limit)
      #(100.0);
    if (score.header_rows.size() == from) begin
      score.error($sformatf("no row within %0d lines of the first strobe (%06h at %0.1f ns), model awaits row %0d",
                            RESYNC_LINES, strobe_position, t_strobe, strobe_row));
      return;
    end

    first_row = score.header_rows[from];
    rows_past = score.row_distance(strobe_row, first_row);
    lines     = (score.header_times[from] - t_strobe) / line_time;
    $display("INFO first row %0d at %0.1f ns: %0d past row %0d of the first strobe at %0.1f ns (bound %0d), %0.2f lines later",
             first_row, score.header_times[from], rows_past, strobe_row, t_strobe, RESYNC_ROWS, lines);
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
    #(2000.0 * core_ratio);
    $display("INFO %0.1f ns: views enabled and disabled again", $realtime);
    host_reset_pulse(HOST_RESET_MIN, host_phase());
    #(2000.0 * host_ratio);
    $display("INFO %0.1f ns: host_rst_n pulse", $realtime);
    stop_host(3000.0 * host_ratio);
    #(5000.0 * host_ratio);
    if (host_stops != 1)
      score.error($sformatf("host_clk stopped %0d times, expected once", host_stops));
    $display("INFO %0.1f ns: host_clk stopped for %0.0f ns", $realtime, 3000.0 * host_ratio);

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
  // a slip of one whole core_clk period. The cameras' nominal period is 1.5
  // core_clk periods here, since their tolerance is measured against
  // core_clk.
  task automatic run_drift();
    real least;
    int  from;
    misalign   = '{0, 1, -1, 1};
    cam_period = 1.5 * core_period;
    line_time  = cam_period * LINE_PIX;
    cam_ppm    = DRIFT_CAM_PPM;
    host_ppm   = DRIFT_HOST_PPM;
    if (!periods_legal())
      return;
    start_meters();
    start_bench(0);
    release_resets();
    coefficients();

    // the same packets again and again, across the drifting host crossing
    fork
      forever begin
        #((1000.0 + random.fraction() * 2000.0) * host_ratio);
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

  // Scenario state, drawn from the scenario's own seed. The first scenario
  // of a run takes the rest from power-up.
  function automatic void init_scenario();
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
    enc_resume     = 0.0;
    enc_replan     = 0;
    enc_restart    = 0;
    enc_origin     = 0;
    enc_origin_at  = 0.0;
    enc_rate       = 0.0;
    enc_spread     = 0.0;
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
      cam_short_lines[v]  = 0;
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
      still_seam[s] = 0;
    end
    host_stop_len      = 0.0;
    host_gap_edges     = 0;
    host_stops         = 0;
    cfg_word           = 0;
    cfg_hold_second    = 0;
    cfg_second_blocked = 0;
    cfg_done           = 0;
    cfg_fire           = 0;
    host_reset_start   = 0.0;
    cluster_junk       = -1;
    cam_short_length   = LINE_PIX;
    lagging_view       = -1;
    reference_camera        = 0;
    ready_mode         = 0;
    strip_fire         = 0;
    stall_pending      = 0;
    words_total        = 0;
    fifo_link_falls    = 0;
    enc_pos            = 24'(enc_value);

    time_limit = 2.0e6 * cam_ratio;
    if (test_name == "restart")
      time_limit = RESTART_CYCLES * core_period + 1000.0 * core_ratio;
  endfunction

  // A scenario that follows another starts as a run does from power-up.
  // The earlier scenario's processes have ended, and what it left in
  // variables that power-up leaves at zero is cleared. The pins take their
  // start levels, and both resets fall 1 ns later.
  task automatic chain_scenario(string name, int unsigned next_seed);
    clear_of_edges();
    scenario_start = $realtime;
    test_name      = name;
    seed           = next_seed;
    random_start   = 0;

    // left by the earlier scenario
    enc_before       = 0;
    strobe_due       = 0.0;
    junk_after_hold  = 0;
    junk_value       = 0;
    junk_fixed_until = 0.0;
    enc_moves.delete();
    cfg_heads.delete();
    cfg_datas.delete();
    cfg_last_time = 0.0;
    stop_clock.delete();
    stop_edge.delete();
    stop_restart.delete();
    stop_where.delete();
    sample_data = '0;
    stall_data  = '0;
    row_words.delete();
    row_time = 0.0;
    for (int v = 0; v < VIEWS; v++) begin
      cam_phase[v] = 0.0;
      cam_x[v]     = 0;
    end
    for (int clock = 0; clock <= VIEWS; clock++)
      clock_edge[clock] = 0.0;
    read_periods();

    enc_strobe  = 1'b0;
    host_clk    = 1'b0;
    cfg_valid   = 1'b0;
    cfg_data    = '0;
    strip_ready = 1'b0;
    init_scenario();

    #1.0;
    rst_n            = 1'b0;
    host_rst_n       = 1'b0;
    host_reset_start = $realtime;
    score            = new();
    score.reset_all($realtime);

    // The scenario starts 2 ps after the fall, so that seek_watch keeps
    // clear of the step of the fall twice over and the chained runs keep
    // their times.
    #0.002;
    $display("INFO %0.1f ns: run %s seed %0d follows, from a chip reset", $realtime, test_name, seed);
  endtask

  task automatic start_watchdog();
    fork
      begin
        #(scenario_start + time_limit - $realtime);
        score.error($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, time_limit));
        $display("BENCH FAIL %s: %0d errors", test_name, score.errors);
        $finish(0);
      end
    join_none
  endtask

  // One scenario to its own verdict. Every process that it forks, its
  // watchdog among them, ends with it. The main block waits for the
  // scenario's process on a flag, because a joined fork there does not
  // compile in the simulator (its split of the large block loses the
  // join's handle).
  task automatic play_scenario(bit follows, string name, int unsigned next_seed);
    scenario_done = 0;
    fork
      begin
        if (follows)
          chain_scenario(name, next_seed);
        start_watchdog();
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
          "strobereset":  run_strobereset();
          "drift":        run_drift();
          "spindle":      run_spindle();
          "linepause":    run_linepause();
          "lateencoder":  run_lateencoder();
          default:        score.error($sformatf("unknown run %s", test_name));
        endcase
        disable fork;
        scenario_done = 1;
      end
    join_none
    wait (scenario_done);

    if (score.rows_checked_pixels == 0)
      score.error("no row was checked");
    if (fifo_probes == 0)
      $display("INFO FIFO reset timing not checked: no probe is bound into this build");
    else
      $display("INFO FIFO resets: %0d probes, %0d falls of host_rst_n followed", fifo_probes, fifo_link_falls);
    $display("INFO %0d rows whole, %0d cut off, %0d checked against the model, %0d words, %0d packets",
             score.rows_complete, score.rows_cut, score.rows_checked_pixels, words_total, cfg_done);
    score.summary();
  endtask

  initial begin
    int          failures;
    string       played [$];
    int          played_errors [$];
    string       next_name;
    int unsigned next_seed;
    bit          chained;
    int          total;
    score   = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    read_periods();
    // In capture every domain runs on scan_clk, and the encoder's hold and
    // its distance from line starts keep their length in core cycles. The
    // core then runs at the pixel rate and falls behind the grid, so the
    // row waits get four more line times. The scoreboard's bounds and the
    // bench's own follow the scan_clk period as they follow the periods of
    // any other run.
    if (capture) begin
      core_period   = SCAN_PERIOD;
      cam_period    = SCAN_PERIOD;
      host_period   = SCAN_PERIOD;
      core_ratio    = SCAN_PERIOD / CORE_PERIOD_DEFAULT;
      cam_ratio     = SCAN_PERIOD / CAM_PERIOD_DEFAULT;
      host_ratio    = SCAN_PERIOD / HOST_PERIOD_DEFAULT;
      line_time     = SCAN_PERIOD * LINE_PIX;
      enc_hold      = 4.0 * SCAN_PERIOD;
      strobe_before = 46.0 * SCAN_PERIOD;
      strobe_after  = 29.0 * SCAN_PERIOD;
      strobe_step   = SCAN_PERIOD;
      wait_slack    = 4.0 * line_time;
      scan_mode     = 1'b1;
      set_bench_periods(SCAN_PERIOD, SCAN_PERIOD, SCAN_PERIOD);
    end
    else
      set_bench_periods(core_period, cam_period, host_period);
    $display("INFO bounds, ns: configuration %0.1f, stop seen %0.1f, line wait %0.1f, row stream %0.1f, release slack %0.1f",
             CFG_LATENCY, STOP_DETECT, LINE_WAIT, STREAM_MIN, RELEASE_SLACK);
    scenario_start = 0.0;
    init_scenario();

    // +then=RUN +then_seed=N plays run RUN with seed N after this one.
    chained = $value$plusargs("then=%s", next_name);
    if (chained && !$value$plusargs("then_seed=%d", next_seed))
      score.error($sformatf("run %s follows without +then_seed", next_name));

    $display("INFO run %s seed %0d, SEAM_SHIFTS %0d, core period %0.3f ns", test_name, seed, SEAM_SHIFTS, core_period);
    if (!capture && (cam_period != CAM_PERIOD_DEFAULT || host_period != HOST_PERIOD_DEFAULT))
      $display("INFO camera period %0.3f ns, host period %0.3f ns", cam_period, host_period);

    // A set of periods that the Interface Specification does not allow ends the run at once.
    if (!capture && !periods_legal()) begin
      $display("BENCH FAIL %s: %0d errors", test_name, score.errors);
      $finish(0);
    end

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
    play_scenario(0, test_name, seed);
    played.push_back(test_name);
    played_errors.push_back(score.errors);

    // Capture holds scan_mode for the whole run, and restart counts its
    // length from time 0, so neither plays after another run.
    if (chained) begin
      if (capture || next_name == "capture" || next_name == "capturereset" || next_name == "restart") begin
        score.error($sformatf("run %s cannot follow run %s", next_name, test_name));
        played_errors[0] = score.errors;
      end
      else begin
        $display("INFO run %s ends at %0.1f ns with %0d errors", test_name, $realtime, score.errors);
        play_scenario(1, next_name, next_seed);
        played.push_back(test_name);
        played_errors.push_back(score.errors);
        $display("INFO run %s ends at %0.1f ns with %0d errors", test_name, $realtime, score.errors);
      end
    end

    total = 0;
    foreach (played_errors[i])
      total += played_errors[i];
    if (total == 0)
      $display("BENCH PASS");
    else
      foreach (played[i])
        if (played_errors[i] != 0)
          $display("BENCH FAIL %s: %0d errors", played[i], played_errors[i]);
    $finish(0);
  end

endmodule
