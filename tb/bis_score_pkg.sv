// ==========================================================================
// bis_score_pkg.sv -- scoreboard of the odell_bis testbench
// ==========================================================================

package bis_score_pkg;

  import bis_pkg::*;
  import bis_model_pkg::*;

  // ========================================================================
  // Bench timing bounds, ns
  // ========================================================================

  // The bounds follow the run's clock periods through set_bench_periods,
  // which the testbench calls before its first scoreboard. Their values
  // here are those of the 115.2 MHz grade. A packet sent CFG_LATENCY before
  // a row's lines were complete has reached its register.
  realtime CFG_LATENCY    = 1000.0;
  realtime STOP_DETECT    = 80 * 8.68;
  realtime REJOIN_SETTLE  = 1000.0;
  realtime LINE_SPAN      = 13.020 * 512;
  realtime STOP_SETTLE    = 1100 * 8.68;
  realtime RELEASE_SLACK  = 7500.0;
  realtime STREAM_MIN     = 512 * 8.68;
  realtime HOLD_MARGIN    = 100 * 8.68;
  realtime LINE_WAIT      = 1152 * 8.68;
  realtime WAIT_TOLERANCE = 40 * 8.68;
  localparam int      HISTORY_LIMIT    = 64;
  localparam int      REPORT_LIMIT   = 8;

  // Bounds that are no whole number of cycles scale with the ratio of their
  // clock's period to that grade's, which leaves them exact at that grade.
  function automatic void set_bench_periods(realtime core_period, realtime cam_period, realtime host_period);
    real core_ratio;
    real cam_ratio;
    real host_ratio;
    core_ratio    = core_period / 8.68;
    cam_ratio     = cam_period / 13.020;
    host_ratio    = host_period / 10.000;
    CFG_LATENCY   = 1000.0 * (host_ratio > core_ratio ? host_ratio : core_ratio);
    STOP_DETECT   = 80 * core_period;
    REJOIN_SETTLE = 1000.0 * cam_ratio;
    LINE_SPAN     = cam_period * 512;
    STOP_SETTLE   = 1100 * core_period;
    RELEASE_SLACK = 7500.0 * cam_ratio;
    STREAM_MIN    = 512 * core_period;
    set_line_waits(core_period);
  endfunction

  function automatic void set_line_waits(realtime core_period);
    HOLD_MARGIN    = 100 * core_period;
    LINE_WAIT      = 1152 * core_period;
    WAIT_TOLERANCE = 40 * core_period;
  endfunction

  // ========================================================================
  // Random numbers
  // ========================================================================

  class bench_random;

    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h1234_5679;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function real fraction();
      return real'(next() % 1000000) / 1000000.0;
    endfunction

  endclass

  // ========================================================================
  // Lines and view spans
  // ========================================================================

  class bench_line extends bis_line;
    int          view;
    int          span;
    bit          complete;
    bit          certain;
    bit          tag_exact;
    int unsigned raw_tag;
    // the tag that a strobe or GRID_OFFSET write at the line start may give instead
    int unsigned raw_other;
    int unsigned other_tag;
    realtime     t_start;
    realtime     t_end;
  endclass

  // A span runs from a view's reset release to its next stop, disable or reset.
  class view_span;
    realtime     t_begin;
    realtime     t_certain;
    realtime     t_end_early;
    realtime     t_end_late;
    bit          ended;
    bit          have_first_row;
    int unsigned first_row;
    bit          have_present;
    int unsigned first_present;
    // rejoin after a camera restart
    bit          restart;
    bench_line   last_complete;
    bit          have_join;
    int unsigned join_row;
    bit          have_exact;
    int unsigned exact_row;
    realtime     exact_time;
  endclass

  // ========================================================================
  // Register histories
  // ========================================================================

  // One hypothesis on which packets reached their registers.
  class register_history;

    bis_regs   version    [$];
    bit [15:0] head    [$];
    bit [15:0] data    [$];
    bit        applied [$];
    int        first_used;

    function new();
      bis_regs initial_regs;
      initial_regs = new();
      version.push_back(initial_regs);
      head.push_back(16'h0);
      data.push_back(16'h0);
      applied.push_back(1'b0);
      first_used = 0;
    endfunction

    function register_history clone();
      register_history other;
      other = new();
      other.version.delete();
      other.head.delete();
      other.data.delete();
      other.applied.delete();
      foreach (version[i]) begin
        other.version.push_back(version[i]);
        other.head.push_back(head[i]);
        other.data.push_back(data[i]);
        other.applied.push_back(applied[i]);
      end
      other.first_used = first_used;
      return other;
    endfunction

    function void add(bit [15:0] word0, bit [15:0] word1);
      bis_regs next;
      next = version[version.size() - 1].copy();
      next.write(word0, word1);
      version.push_back(next);
      head.push_back(word0);
      data.push_back(word1);
      applied.push_back(1'b1);
    endfunction

    function void drop(int k);
      applied[k] = 1'b0;
      for (int i = k; i < version.size(); i++) begin
        version[i] = version[i - 1].copy();
        if (applied[i])
          version[i].write(head[i], data[i]);
      end
    endfunction

    function bit same_as(register_history other);
      if (first_used != other.first_used || version.size() != other.version.size())
        return 0;
      for (int i = first_used; i < version.size(); i++)
        if (!version[i].equals(other.version[i]))
          return 0;
      return 1;
    endfunction

  endclass

  // ========================================================================
  // Scoreboard
  // ========================================================================

  class bis_scoreboard;

    // results
    int          errors;
    int          reports;
    int          rows_complete;
    int          rows_cut;
    int          rows_checked_pixels;
    realtime     header_times [$];
    int unsigned header_rows  [$];
    bit [3:0]    header_missing [$];
    int          header_dropped [$];
    int          header_offsets [$][VIEWS];
    bit          header_complete [$];
    bit          header_exact    [$];

    // stimulus record
    bench_line   lines [VIEWS][$];
    view_span    spans [VIEWS][$];
    realtime     write_lo [$];
    realtime     write_hi [$];
    register_history    histories   [$];

    // view state behind the spans
    bit          cam_running [VIEWS];
    bit          enabled     [VIEWS];
    realtime     last_down   [VIEWS];

    // row sequence
    bit          have_header;
    int unsigned last_header_row;
    realtime     last_header_at;
    bit          have_complete;
    int unsigned last_complete_row;
    bit          host_reset_since_header;
    bit          host_reset_since_rst;

    // row that the next header must carry, from the awaited-row rule
    bit          next_row_set;
    int unsigned next_row;
    string       next_row_reason;

    // release timing
    bit          timing_check;
    bit          timing_last_ok;
    realtime     timing_last_header;

    // seam loop
    bit          seam_first;
    bit          seam_last_valid;
    int          seam_last_offset [VIEWS];
    bit [3:0]    seam_last_present;
    int          seam_last_low;
    bis_row_model seam_last_model;
    int          window_last_offset [VIEWS];
    int          window_last_low;
    bit [3:0]    history_missing [$];
    bit          history_known   [$];

    function new();
      errors              = 0;
      reports             = 0;
      rows_complete       = 0;
      rows_cut            = 0;
      rows_checked_pixels = 0;
      timing_check        = 0;
      for (int v = 0; v < VIEWS; v++) begin
        cam_running[v] = 1;
        enabled[v]     = 1;
        last_down[v]   = 0.0;
      end
      reset_all(0.0);
    endfunction

    function void error(string text);
      errors++;
      if (reports < 200)
        $display("ERROR %0.3f ns: %s", $realtime, text);
      reports++;
    endfunction

    // ======================================================================
    // Events
    // ======================================================================

    function void reset_all(realtime t);
      register_history first;
      for (int v = 0; v < VIEWS; v++) begin
        end_span(v, t, t);
        enabled[v]   = 1;
        last_down[v] = t;
      end
      histories.delete();
      write_lo.delete();
      write_hi.delete();
      first = new();
      histories.push_back(first);
      write_lo.push_back(-1.0e9);
      write_hi.push_back(-1.0e9);
      have_header             = 0;
      have_complete           = 0;
      host_reset_since_header = 0;
      host_reset_since_rst    = 0;
      timing_last_ok          = 0;
      seam_first              = 1;
      seam_last_valid         = 0;
      seam_last_model         = null;
      history_missing.delete();
      history_known.delete();
      for (int v = 0; v < VIEWS; v++) begin
        seam_last_offset[v]   = 0;
        window_last_offset[v] = 0;
      end
      window_last_low = 0;
      next_row_set    = 0;
    endfunction

    function void expect_next_row(int unsigned row, string reason);
      next_row_set    = 1;
      next_row        = row & ROW_MASK;
      next_row_reason = reason;
    endfunction

    function void release_all(realtime t);
      for (int v = 0; v < VIEWS; v++)
        if (cam_running[v])
          begin_span(v, t, t + REJOIN_SETTLE);
    endfunction

    function void camera_stop(int v, realtime t);
      cam_running[v] = 0;
      last_down[v]   = t;
      end_span(v, t, t + STOP_DETECT);
    endfunction

    function void camera_start(int v, realtime t);
      realtime settle;
      cam_running[v] = 1;
      settle = last_down[v] + STOP_SETTLE;
      if (t + REJOIN_SETTLE > settle)
        settle = t + REJOIN_SETTLE;
      if (enabled[v]) begin
        begin_span(v, t, settle);
        spans[v][spans[v].size() - 1].restart = 1;
      end
    endfunction

    function void enable_change(bit [3:0] mask, realtime t);
      realtime settle;
      for (int v = 0; v < VIEWS; v++) begin
        if (enabled[v] && !mask[v]) begin
          end_span(v, t, t + CFG_LATENCY);
          last_down[v] = t;
        end
        if (!enabled[v] && mask[v] && cam_running[v]) begin
          settle = last_down[v] + STOP_SETTLE;
          if (t + CFG_LATENCY > settle)
            settle = t + CFG_LATENCY;
          begin_span(v, t, settle);
        end
        enabled[v] = mask[v];
      end
    endfunction

    function void host_reset(realtime t);
      int count;
      int k;
      count = histories.size();
      for (k = 1; k < write_lo.size(); k++) begin
        if (write_lo[k] > t - CFG_LATENCY && write_lo[k] <= t) begin
          for (int w = 0; w < count; w++) begin
            register_history other;
            if (histories[w].first_used >= k || !histories[w].applied[k])
              continue;
            other = histories[w].clone();
            other.drop(k);
            histories.push_back(other);
          end
          prune_histories();
          count = histories.size();
        end
      end
      host_reset_since_header = 1;
      host_reset_since_rst    = 1;
      timing_last_ok          = 0;
      seam_last_valid         = 0;
      seam_first              = 0;
      history_missing.push_front(4'h0);
      history_known.push_front(1'b0);
      history_missing.push_front(4'h0);
      history_known.push_front(1'b0);
      trim_history();
    endfunction

    function void cfg_write(bit [15:0] head, bit [15:0] data, realtime t);
      bis_regs previous;
      bis_regs updated;
      previous = settled_regs();
      foreach (histories[w])
        histories[w].add(head, data);
      updated = settled_regs();
      if (updated.view_enable != previous.view_enable)
        enable_change(updated.view_enable, t);
      write_lo.push_back(t);
      write_hi.push_back(t + CFG_LATENCY);
    endfunction

    function void begin_span(int v, realtime t, realtime t_certain);
      view_span span;
      span = new();
      span.t_begin        = t;
      span.t_certain      = t_certain;
      span.t_end_early    = 1.0e18;
      span.t_end_late     = 1.0e18;
      span.ended          = 0;
      span.have_first_row = 0;
      span.have_present   = 0;
      span.restart        = 0;
      span.last_complete  = null;
      span.have_join      = 0;
      span.have_exact     = 0;
      spans[v].push_back(span);
    endfunction

    function void end_span(int v, realtime early, realtime late);
      if (spans[v].size() == 0)
        return;
      if (spans[v][spans[v].size() - 1].ended)
        return;
      spans[v][spans[v].size() - 1].ended       = 1;
      spans[v][spans[v].size() - 1].t_end_early = early;
      spans[v][spans[v].size() - 1].t_end_late  = late;
    endfunction

    function bit view_live(int v);
      return spans[v].size() > 0 && !spans[v][spans[v].size() - 1].ended;
    endfunction

    // Called with the line's first pixel at the pins; raw_tag and t_start are set.
    function void line_start(bench_line line);
      int      span;
      bis_regs early;
      bis_regs late;
      span = -1;
      if (spans[line.view].size() > 0 && !spans[line.view][spans[line.view].size() - 1].ended)
        span = spans[line.view].size() - 1;
      line.span     = span;
      line.complete = 0;
      early = version_at(line.t_start - CFG_LATENCY);
      late  = version_at(line.t_start);
      if (early.grid_offset[line.view] != late.grid_offset[line.view])
        line.tag_exact = 0;
      line.certain  = span >= 0 && line.t_start >= spans[line.view][span].t_certain && line.tag_exact;
      line.tag       = (line.raw_tag + late.grid_offset_24(line.view)) & POS_MASK;
      line.other_tag = (line.raw_other + late.grid_offset_24(line.view)) & POS_MASK;
      if (early.grid_offset[line.view] != late.grid_offset[line.view] && line.other_tag == line.tag)
        line.other_tag = (line.raw_tag + early.grid_offset_24(line.view)) & POS_MASK;
      lines[line.view].push_back(line);
    endfunction

    function void line_end(bench_line line, realtime t);
      view_span span;
      line.t_end    = t;
      line.complete = 1;
      if (line.span >= 0) begin
        span = spans[line.view][line.span];
        if (span.ended && t > span.t_end_late)
          line.span = -1;
        if (span.ended && t > span.t_end_early && t <= span.t_end_late)
          line.certain = 0;
      end
      if (line.span >= 0 && line.certain && !spans[line.view][line.span].have_first_row)
        mark_first_row(line);
      if (line.span >= 0)
        mark_join_row(line);
    endfunction

    // The first grid row that two consecutive lines of a span bracket, tags
    // exact or not. Lines with equal tags bracket no row.
    function void mark_join_row(bench_line line);
      view_span    span;
      int unsigned row;
      span = spans[line.view][line.span];
      if (!span.have_join && span.last_complete != null) begin
        row = ((span.last_complete.tag + 63) >> GRID_SHIFT) & ROW_MASK;
        if (pos_lt(row_position(row), line.tag)) begin
          span.have_join = 1;
          span.join_row  = row;
        end
      end
      span.last_complete = line;
    endfunction

    // The first row that certainly captured lines of a span can bracket.
    function void mark_first_row(bench_line line);
      view_span span;
      span = spans[line.view][line.span];
      span.have_first_row = 1;
      span.first_row      = ((line.tag + 63) >> GRID_SHIFT) & ROW_MASK;
    endfunction

    function bis_regs version_at(realtime t);
      int k;
      k = 0;
      for (int i = 1; i < write_lo.size(); i++)
        if (write_lo[i] < t)
          k = i;
      return histories[0].version[k];
    endfunction

    // ======================================================================
    // Row check
    // ======================================================================

    function int row_distance(int unsigned from_row, int unsigned to_row);
      int unsigned difference;
      difference = (to_row - from_row) & ROW_MASK;
      if (difference >= (1 << (ROW_W - 1)))
        return int'(difference) - (1 << ROW_W);
      return int'(difference);
    endfunction

    function bit find_pair(int v, int unsigned row, realtime t_header, output bench_line older, output bench_line newer,
                           input bit any_tag = 1'b0, input bit across_wait = 1'b0);
      int unsigned position;
      bench_line   line;
      bench_line   later;
      position = row_position(row);
      older    = null;
      newer    = null;
      later    = null;
      // Lines are paired only with their neighbour in arrival order. A tag
      // that may have either of two values makes every older pair uncertain,
      // and with any_tag either value may bracket the row. Two lines that
      // completed more than a line wait apart are no pair, since the view
      // dropped the older one first, unless across_wait asks for them too.
      for (int i = lines[v].size() - 1; i >= 0; i--) begin
        line = lines[v][i];
        if (!line.complete || line.span < 0 || line.t_end >= t_header)
          continue;
        if (!line.tag_exact && !any_tag)
          return 0;
        if (later != null && later.span == line.span
            && (across_wait || later.t_end - line.t_end <= LINE_WAIT + WAIT_TOLERANCE)
            && (pos_le(line.tag, position) || any_tag && pos_le(line.other_tag, position))
            && (pos_lt(position, later.tag) || any_tag && pos_lt(position, later.other_tag))) begin
          older = line;
          newer = later;
          return 1;
        end
        later = line;
      end
      return 0;
    endfunction

    function void check_row(bit [31:0] words [$], bit complete, realtime t_header);
      int unsigned row;
      bit [3:0]    missing;
      bit [3:0]    present;
      int          dropped;
      int          offsets [VIEWS];
      bit          pair_found [VIEWS];
      bit          loose_found [VIEWS];
      bench_line   older [VIEWS];
      bench_line   newer [VIEWS];
      bench_line   loose_older;
      bench_line   loose_newer;
      realtime     t_release;
      realtime     awaited_from;
      bit          pixels_ok;
      bit          exact;
      view_span    span;
      int          low;
      int          high;
      string       tag;

      if (words.size() == 0)
        return;
      row     = int'(words[0][17:0]);
      missing = words[0][21:18];
      present = ~missing;
      dropped = int'(words[0][29:22]);
      tag     = $sformatf("row %0d", row);
      if (words[0][31:30] != 2'b00)
        error($sformatf("%s: header word 0 bits 31:30 are %b", tag, words[0][31:30]));
      if (missing == 4'hF)
        error($sformatf("%s: sent with no present view", tag));

      if (next_row_set) begin
        if (row != next_row)
          error($sformatf("%s: expected row %0d, %s", tag, next_row, next_row_reason));
        next_row_set = 0;
      end
      check_passed_over(row, dropped, t_header);

      // Row r is awaited from the end of row r - 1's stream, which comes
      // before that row's header.
      awaited_from = -1.0;
      if (have_header && !host_reset_since_header && dropped == 0 && row_distance(last_header_row, row) == 1)
        awaited_from = last_header_at;
      check_sequence(row, dropped, complete, tag);
      last_header_at = t_header;

      if (words.size() < 2) begin
        rows_cut++;
        return;
      end
      if (words[1][31:30] != 2'b00)
        error($sformatf("%s: header word 1 bits 31:30 are %b", tag, words[1][31:30]));
      offsets[0] = 0;
      for (int s = 0; s < SEAMS; s++)
        offsets[s + 1] = bis_row_codec::offset_field(words[1], s);

      // bracketing lines of every view
      // A present view whose pair rests on a tag of two possible values
      // still held the row back until its newer line was complete.
      t_release = 0.0;
      for (int v = 0; v < VIEWS; v++) begin
        pair_found[v]  = find_pair(v, row, t_header, older[v], newer[v]);
        loose_found[v] = 0;
        if (pair_found[v] && present[v])
          if (newer[v].t_end > t_release)
            t_release = newer[v].t_end;
        if (!pair_found[v] && present[v]) begin
          loose_found[v] = find_pair(v, row, t_header, loose_older, loose_newer, 1'b1);
          if (loose_found[v] && loose_newer.t_end > t_release)
            t_release = loose_newer.t_end;
        end
      end

      check_release(present, dropped, complete, t_release, t_header, tag);

      // version range that the row may use
      low  = 0;
      high = 0;
      for (int i = 1; i < write_lo.size(); i++) begin
        if (write_lo[i] < t_header)
          high = i;
        if (write_hi[i] < t_release)
          low = i;
      end

      check_presence(row, present, pair_found, older, newer, t_release, t_header, awaited_from, low, high, tag);

      for (int v = 0; v < VIEWS; v++)
        if (present[v] && pair_found[v])
          if (!spans[v][older[v].span].have_present) begin
            spans[v][older[v].span].have_present  = 1;
            spans[v][older[v].span].first_present = row;
          end

      // A line tagged near a strobe or a GRID_OFFSET write has two possible tags, and its rows go unchecked.
      pixels_ok = 1;
      for (int v = 0; v < VIEWS; v++)
        if (present[v] && !pair_found[v]) begin
          pixels_ok = 0;
          if (loose_found[v])
            $display("INFO %s: view %0d uses a line of two possible tags, row not compared", tag, v);
          else if (find_pair(v, row, t_header, loose_older, loose_newer, 1'b1, 1'b1))
            error($sformatf("%s: view %0d present with lines that completed %0.0f ns apart, at %0.0f and %0.0f ns, over a line wait of %0.0f ns",
                            tag, v, loose_newer.t_end - loose_older.t_end, loose_older.t_end, loose_newer.t_end, LINE_WAIT));
          else
            error($sformatf("%s: view %0d present without both bracketing lines", tag, v));
        end

      exact = 0;
      if (pixels_ok)
        exact = check_content(words, row, present, offsets, older, newer, low, high, complete, tag);
      else
        skip_content(offsets, present, tag);
      window_last_low = low;
      foreach (offsets[v])
        window_last_offset[v] = offsets[v];

      // older is null where no pair was found. The simulator dereferenced it
      // inside a single && condition, so it is read only in the nested one.
      for (int v = 0; v < VIEWS; v++)
        if (exact && present[v] && pair_found[v]) begin
          span = spans[v][older[v].span];
          if (!span.have_exact) begin
            span.have_exact = 1;
            span.exact_row  = row;
            span.exact_time = t_header;
          end
        end

      header_times.push_back(t_header);
      header_rows.push_back(row);
      header_missing.push_back(missing);
      header_dropped.push_back(dropped);
      header_offsets.push_back(offsets);
      header_complete.push_back(complete);
      header_exact.push_back(exact);
      if (complete)
        rows_complete++;
      else
        rows_cut++;
    endfunction

    // A grid row is passed over only when no live view can serve it.
    function void check_passed_over(int unsigned row, int dropped, realtime t_header);
      int unsigned skipped;
      bench_line   older;
      bench_line   newer;
      view_span    span;
      if (!timing_check || !timing_last_ok || !have_header || host_reset_since_header || dropped == 0)
        return;
      for (int i = 1; i <= dropped && i <= 8; i++) begin
        skipped = (last_header_row + i) & ROW_MASK;
        for (int v = 0; v < VIEWS; v++)
          if (find_pair(v, skipped, t_header - RELEASE_SLACK, older, newer)) begin
            span = spans[v][older.span];
            if (span.t_begin < timing_last_header && (!span.ended || span.t_end_early > t_header)
                && pair_kept(v, older, newer, t_header - RELEASE_SLACK)) begin
              error($sformatf("row %0d: passed over although view %0d held both its lines from %0.0f ns",
                              skipped, v, newer.t_end));
              break;
            end
          end
      end
    endfunction

    // A row goes once its lines are complete, unless a view that stopped held
    // it until then, or a live view that had no new line until it forgot its
    // lines, LINE_WAIT after a line. Only a view that had no line for that
    // long before the row's latest decision counts as idle, and its next
    // line may have come since.
    function void check_release(bit [3:0] present, int dropped, bit complete, realtime t_release,
                                realtime t_header, string tag);
      realtime   limit;
      realtime   expiry;
      if (timing_check && timing_last_ok && dropped == 0 && t_release > 0.0) begin
        limit = t_release;
        for (int v = 0; v < VIEWS; v++)
          if (!present[v]) begin
            foreach (spans[v][k])
              if (spans[v][k].ended && spans[v][k].t_end_late > t_release - 2.0 * LINE_SPAN
                  && spans[v][k].t_end_early < t_header && spans[v][k].t_end_late + STOP_DETECT > limit)
                limit = spans[v][k].t_end_late + STOP_DETECT;
            expiry = wait_expiry(v, t_release, t_header);
            if (expiry > limit)
              limit = expiry;
          end
        if (timing_last_header > limit)
          limit = timing_last_header;
        if (t_header > limit + RELEASE_SLACK)
          error($sformatf("%s: header at %0.0f ns, %0.0f ns after its lines were complete and %0.0f ns after the row before",
                          tag, t_header, t_header - t_release, t_header - timing_last_header));
      end
      timing_last_ok     = complete;
      timing_last_header = t_header;
    endfunction

    // Latest end, with tolerance, of a line wait of view v that ran out at
    // least a stream before t_header: the wait after its newest line, or
    // after an older one whose next line came only once the wait was over.
    // Lines whose wait ended before t_from are not searched.
    function realtime wait_expiry(int v, realtime t_from, realtime t_header);
      bench_line line;
      bench_line later;
      later = null;
      for (int i = lines[v].size() - 1; i >= 0; i--) begin
        line = lines[v][i];
        if (!line.complete || line.span < 0 || line.t_end >= t_header)
          continue;
        if (line.t_end + LINE_WAIT + WAIT_TOLERANCE < t_from)
          break;
        if (!spans[v][line.span].ended && line.t_end + LINE_WAIT - WAIT_TOLERANCE < t_header - STREAM_MIN
            && (later == null || later.t_end - line.t_end >= LINE_WAIT - WAIT_TOLERANCE))
          return line.t_end + LINE_WAIT + WAIT_TOLERANCE;
        later = line;
      end
      return 0.0;
    endfunction

    function void check_sequence(int unsigned row, int dropped, bit complete, string tag);
      int gap;
      int expected;
      int most;
      if (!have_header) begin
        if (!host_reset_since_rst && dropped != 0)
          error($sformatf("%s: first row after rst_n has dropped count %0d", tag, dropped));
      end
      else begin
        gap = row_distance(last_header_row, row);
        if (gap <= 0)
          error($sformatf("%s: row number does not increase (previous %0d)", tag, last_header_row));
        else if (!host_reset_since_header) begin
          expected = gap - 1 > 255 ? 255 : gap - 1;
          if (dropped != expected)
            error($sformatf("%s: dropped count %0d, expected %0d", tag, dropped, expected));
        end
        else if (have_complete) begin
          most = row_distance(last_complete_row, row) - 1;
          most = most > 255 ? 255 : most;
          if (dropped > most)
            error($sformatf("%s: dropped count %0d after a host reset, at most %0d", tag, dropped, most));
        end
      end
      have_header             = 1;
      last_header_row         = row;
      host_reset_since_header = 0;
      if (complete) begin
        have_complete     = 1;
        last_complete_row = row;
      end
    endfunction

    function void check_presence(int unsigned row, bit [3:0] present, bit pair_found [VIEWS],
                                 bench_line older [VIEWS], bench_line newer [VIEWS],
                                 realtime t_release, realtime t_header, realtime awaited_from,
                                 int low, int high, string tag);
      bit       enable_on;
      bit       enable_off;
      bit       must_present;
      bit       must_miss;
      view_span span;
      for (int v = 0; v < VIEWS; v++) begin
        enable_on  = 1;
        enable_off = 1;
        foreach (histories[w])
          for (int i = (low > histories[w].first_used ? low : histories[w].first_used); i <= high; i++) begin
            if (histories[w].version[i].view_enable[v])
              enable_off = 0;
            else
              enable_on = 0;
          end
        must_miss    = enable_off || !pair_found[v];
        must_present = 0;
        if (pair_found[v]) begin
          span = spans[v][older[v].span];
          if (span.ended && t_release > span.t_end_late + STOP_DETECT)
            must_miss = 1;
          if (enable_on && span.have_first_row && older[v].certain && newer[v].certain
              && row_distance(span.first_row, row) >= 2
              && bracket_held(v, older[v], newer[v], t_header - STREAM_MIN, awaited_from)
              && (!span.ended || t_header < span.t_end_early))
            must_present = 1;
        end
        if (present[v] && must_miss && pair_found[v])
          error($sformatf("%s: view %0d present but it was disabled or stopped", tag, v));
        if (!present[v] && must_present)
          error($sformatf("%s: view %0d missing, expected present", tag, v));
      end
    endfunction

    // A view keeps its three newest complete lines, and once it shows
    // row_ready it keeps that row's pair until row_pos moves. It holds the
    // pair for certain if the pair is among its three newest lines, and not
    // dropped after a line wait, when the row is decided, at least one
    // stream before its header, or when the view can first answer for the
    // row. That is within HOLD_MARGIN of the later of the newer line's end
    // and the move of row_pos to the row, which comes before the header of
    // the row before (awaited_from, or -1 where that is not known).
    function bit bracket_held(int v, bench_line older, bench_line newer, realtime t_decided, realtime awaited_from);
      realtime t_ready;
      if (lines_after(v, older, t_decided) <= 2 && pair_kept(v, older, newer, t_decided))
        return 1;
      if (awaited_from < 0.0)
        return 0;
      t_ready = (newer.t_end > awaited_from ? newer.t_end : awaited_from) + HOLD_MARGIN;
      return lines_after(v, older, t_ready) <= 2 && pair_kept(v, older, newer, t_ready);
    endfunction

    // The view drops its lines once none has completed for a line wait. It
    // still holds the pair at t for certain if no two of its lines from the
    // older one on, nor the newest of them and t, lie a line wait apart.
    function bit pair_kept(int v, bench_line older, bench_line newer, realtime t);
      realtime last;
      if (newer.t_end - older.t_end >= LINE_WAIT - WAIT_TOLERANCE)
        return 0;
      last = newer.t_end;
      foreach (lines[v][i])
        if (lines[v][i].complete && lines[v][i].span == newer.span && lines[v][i].t_end > newer.t_end
            && lines[v][i].t_end < t) begin
          if (lines[v][i].t_end - last >= LINE_WAIT - WAIT_TOLERANCE)
            return 0;
          last = lines[v][i].t_end;
        end
      return t - last < LINE_WAIT - WAIT_TOLERANCE;
    endfunction

    // complete lines of the span that ended after the given line, before t
    function int lines_after(int v, bench_line line, realtime t);
      int after;
      after = 0;
      foreach (lines[v][i])
        if (lines[v][i].complete && lines[v][i].span == line.span && lines[v][i].t_end > line.t_end
            && lines[v][i].t_end < t)
          after++;
      return after;
    endfunction

    function void compute_row(bis_row_model model, int unsigned row, bit [3:0] present, int offsets [VIEWS],
                              bench_line older [VIEWS], bench_line newer [VIEWS], bis_regs regs);
      int fa;
      for (int v = 0; v < VIEWS; v++) begin
        if (!present[v]) begin
          for (int x = 0; x < LINE_PIX; x++)
            model.view_pix[v][x] = '0;
          continue;
        end
        fa = bis_row_model::angular_weight(row_position(row), older[v].tag, newer[v].tag);
        model.warp(v, older[v], newer[v], fa, regs, offsets[v]);
      end
      model.blend(present, regs.fill);
    endfunction

    function int count_mismatch(bis_row_model model, bis_row_codec got, int words_received, bit report, string tag);
      int count;
      int last_bit;
      count = 0;
      for (int c = 0; c < ROW_PIX; c++) begin
        last_bit = 10 * c + 9;
        if (HEADER_WORDS + last_bit / 32 >= words_received)
          break;
        if (model.row[c] != got.row[c]) begin
          if (report && count < REPORT_LIMIT)
            error($sformatf("%s: column %0d expected %0d got %0d", tag, c, model.row[c], got.row[c]));
          count++;
        end
      end
      return count;
    endfunction

    // Returns 1 when every pixel matched the model.
    function bit check_content(bit [31:0] words [$], int unsigned row, bit [3:0] present, int offsets [VIEWS],
                               bench_line older [VIEWS], bench_line newer [VIEWS], int low, int high,
                               bit complete, string tag);
      bis_row_codec got;
      bis_row_model models [$];
      bis_regs      keys   [$];
      bit           match  [$];
      bis_row_model chosen;
      bis_regs      chosen_regs;
      int           found;
      int           earliest;
      bit           any;
      int           window;
      bit           window_ok;
      int           old_ptr [$];

      got = new();
      for (int i = 0; i < ROW_WORDS; i++)
        got.words[i] = i < words.size() ? words[i] : 32'h0;
      got.unpack();

      // every candidate register version in every history
      any    = 0;
      chosen = null;
      foreach (histories[w]) begin
        old_ptr.push_back(histories[w].first_used);
        earliest = -1;
        for (int i = (low > histories[w].first_used ? low : histories[w].first_used); i <= high; i++) begin
          found = -1;
          foreach (keys[k])
            if (keys[k].same_pixels(histories[w].version[i], present))
              found = k;
          if (found < 0) begin
            bis_row_model model;
            model = new();
            compute_row(model, row, present, offsets, older, newer, histories[w].version[i]);
            models.push_back(model);
            keys.push_back(histories[w].version[i]);
            match.push_back(count_mismatch(model, got, words.size(), 0, tag) == 0);
            found = keys.size() - 1;
          end
          if (match[found] && earliest < 0) begin
            earliest = i;
            if (chosen == null) begin
              chosen      = models[found];
              chosen_regs = histories[w].version[i];
            end
          end
        end
        histories[w].first_used = earliest < 0 ? -1 : earliest;
        if (earliest >= 0)
          any = 1;
      end

      if (!any) begin
        bis_row_model model;
        model = new();
        foreach (histories[w])
          histories[w].first_used = old_ptr[w];
        compute_row(model, row, present, offsets, older, newer, histories[0].version[high]);
        error($sformatf("%s: %0d pixels differ from the model (views %b, offsets %0d %0d %0d, fa from tags)",
                        tag, count_mismatch(model, got, words.size(), 0, tag), present,
                        offsets[1], offsets[2], offsets[3]));
        void'(count_mismatch(model, got, words.size(), 1, tag));
        chosen      = model;
        chosen_regs = histories[0].version[high];
      end
      else begin
        for (int w = histories.size() - 1; w >= 0; w--)
          if (histories[w].first_used < 0)
            histories.delete(w);
        prune_histories();
      end
      rows_checked_pixels++;

      // Offsets within the window. The update after the previous row saturates
      // at the window that row used, and a held offset keeps its value, so a
      // window written since then bounds only the next row.
      for (int v = 1; v < VIEWS; v++) begin
        window_ok = offsets[v] == window_last_offset[v];
        foreach (histories[w])
          for (int i = window_last_low; i <= high && i < histories[w].version.size(); i++) begin
            window = int'(histories[w].version[i].seam_window);
            if (offsets[v] >= -window && offsets[v] <= window)
              window_ok = 1;
          end
        if (!window_ok)
          error($sformatf("%s: offset %0d of view %0d outside the seam window", tag, offsets[v], v));
      end

      check_offsets(offsets, present, high, tag);

      // state for the next row
      seam_last_valid   = complete;
      seam_last_model   = chosen;
      seam_last_present = present;
      seam_last_low      = low;
      foreach (offsets[v])
        seam_last_offset[v] = offsets[v];
      history_missing.push_front(~present);
      history_known.push_front(1'b1);
      trim_history();
      return any;
    endfunction

    // The seam history still moves on for a row whose pixels cannot be compared.
    function void skip_content(int offsets [VIEWS], bit [3:0] present, string tag);
      if (seam_first)
        for (int v = 1; v < VIEWS; v++)
          if (offsets[v] != 0)
            error($sformatf("%s: first row after rst_n has offset %0d for view %0d", tag, offsets[v], v));
      seam_first      = 0;
      seam_last_valid = 0;
      history_missing.push_front(~present);
      history_known.push_front(1'b1);
      trim_history();
    endfunction

    function void trim_history();
      while (history_missing.size() > 3) begin
        void'(history_missing.pop_back());
        void'(history_known.pop_back());
      end
    endfunction

    // Offsets of this row predicted from the previous released row.
    function void check_offsets(int offsets [VIEWS], bit [3:0] present, int high, string tag);
      bit           ok [VIEWS];
      bis_regs      candidates [$];
      bit           seen;
      bit           unsure;
      bis_row_model model;
      bis_seam_loop loop;
      string        sums;

      if (seam_first) begin
        seam_first = 0;
        for (int v = 1; v < VIEWS; v++)
          if (offsets[v] != 0)
            error($sformatf("%s: first row after rst_n has offset %0d for view %0d", tag, offsets[v], v));
        return;
      end
      if (!seam_last_valid || seam_last_model == null)
        return;

      // seam register versions between the two rows
      foreach (histories[w])
        for (int i = (seam_last_low > 0 ? seam_last_low : 0); i <= high && i < histories[w].version.size(); i++) begin
          seen = 0;
          foreach (candidates[c])
            if (candidates[c].same_seam(histories[w].version[i]))
              seen = 1;
          if (!seen)
            candidates.push_back(histories[w].version[i]);
        end
      if (candidates.size() == 0)
        candidates.push_back(histories[0].version[histories[0].version.size() - 1]);

      // Rows lost to a host reset leave the hold unknown, so both outcomes pass there.
      unsure = 0;
      foreach (history_known[i])
        if (!history_known[i])
          unsure = 1;
      for (int v = 1; v < VIEWS; v++)
        ok[v] = unsure && offsets[v] == seam_last_offset[v];

      model = new();
      for (int v = 0; v < VIEWS; v++)
        for (int x = 0; x < LINE_PIX; x++)
          model.view_pix[v][x] = seam_last_model.view_pix[v][x];
      foreach (candidates[c]) begin
        model.seam_search(seam_last_present, candidates[c].seam_margin);
        loop = new();
        for (int v = 0; v < VIEWS; v++)
          loop.offset[v] = seam_last_offset[v];
        for (int i = 1; i < history_missing.size(); i++)
          loop.history.push_back(history_known[i] ? history_missing[i] : 4'h0);
        loop.update(model.residual, history_missing[0], candidates[c]);
        for (int v = 1; v < VIEWS; v++)
          if (offsets[v] == loop.offset[v])
            ok[v] = 1;
      end

      for (int v = 1; v < VIEWS; v++)
        if (!ok[v]) begin
          model.seam_search(seam_last_present, candidates[0].seam_margin);
          sums = "";
          for (int i = 0; i < SEAM_SHIFTS; i++)
            sums = {sums, $sformatf(" %0d", model.sad[v - 1][i])};
          error($sformatf("%s: offset of view %0d is %0d, previous %0d, residual %0d, sums%s",
                          tag, v, offsets[v], seam_last_offset[v], model.residual[v - 1], sums));
        end
    endfunction

    function void prune_histories();
      for (int w = histories.size() - 1; w > 0; w--)
        for (int o = 0; o < w; o++)
          if (histories[w].same_as(histories[o])) begin
            histories.delete(w);
            break;
          end
      if (histories.size() > HISTORY_LIMIT) begin
        error($sformatf("bench: %0d register histories open", histories.size()));
        while (histories.size() > 1)
          void'(histories.pop_back());
      end
    endfunction

    function void summary();
      int missing [VIEWS];
      int dropped;
      int moved;
      foreach (missing[v])
        missing[v] = 0;
      dropped = 0;
      moved   = 0;
      foreach (header_missing[i]) begin
        for (int v = 0; v < VIEWS; v++)
          if (header_missing[i][v])
            missing[v]++;
        dropped += header_dropped[i];
        for (int v = 1; v < VIEWS; v++)
          if (header_offsets[i][v] != 0)
            moved++;
      end
      $display("INFO rows missing view 0..3: %0d %0d %0d %0d, dropped rows %0d, nonzero offsets %0d",
               missing[0], missing[1], missing[2], missing[3], dropped, moved);
      for (int v = 0; v < VIEWS; v++)
        foreach (spans[v][k])
          if (spans[v][k].have_first_row)
            $display("INFO view %0d from %0.0f ns: first certain row %0d, first row present %0d",
                     v, spans[v][k].t_begin, spans[v][k].first_row,
                     spans[v][k].have_present ? int'(spans[v][k].first_present) : -1);
    endfunction

    // Rejoin after each camera restart: the first grid row that the fresh
    // lines bracket, the first row in which the view was present and every
    // pixel matched, and the rows received from the one to the other.
    function int rejoin_report(int most_late);
      view_span span;
      int       late;
      int       restarts;
      restarts = 0;
      $display("RECORD rejoin view  restart (ns)   first row  exact from  grid rows  rows late");
      for (int v = 0; v < VIEWS; v++)
        foreach (spans[v][k])
          if (spans[v][k].restart) begin
            span = spans[v][k];
            restarts++;
            if (!span.have_join)
              error($sformatf("view %0d restarted at %0.1f ns: no two fresh lines bracket a row", v, span.t_begin));
            else if (!span.have_exact)
              error($sformatf("view %0d restarted at %0.1f ns: never present and exact", v, span.t_begin));
            else begin
              late = 0;
              foreach (header_rows[i])
                if (header_times[i] > span.t_begin && header_times[i] < span.exact_time
                    && row_distance(span.join_row, header_rows[i]) >= 0)
                  late++;
              $display("RECORD rejoin  view %0d  %10.1f  %10d  %10d  %9d  %9d", v, span.t_begin, span.join_row,
                       span.exact_row, row_distance(span.join_row, span.exact_row), late);
              if (late > most_late)
                error($sformatf("view %0d restarted at %0.1f ns: exact from row %0d, %0d rows late", v,
                                span.t_begin, span.exact_row, late));
            end
          end
      return restarts;
    endfunction

    // register state once every write has settled
    function bis_regs settled_regs();
      return histories[0].version[histories[0].version.size() - 1];
    endfunction

    function int open_histories();
      return histories.size();
    endfunction

  endclass

endpackage
