// ==========================================================================
// bis_model_pkg.sv -- reference model of Odell-BIS row content
// ==========================================================================

package bis_model_pkg;

  import bis_pkg::*;

  localparam int unsigned POS_MASK  = (1 << ENC_W) - 1;
  localparam int unsigned ROW_MASK  = (1 << ROW_W) - 1;
  localparam int          FRACTION  = 64;

  typedef bit [PIX_W-1:0] pixel_t;

  // ========================================================================
  // Encoder position arithmetic
  // ========================================================================

  // The 24-bit difference b - a, read as a signed number.
  function automatic int pos_diff(int unsigned a, int unsigned b);
    int unsigned difference;
    difference = (b - a) & POS_MASK;
    if (difference >= (1 << (ENC_W - 1)))
      return int'(difference) - (1 << ENC_W);
    return int'(difference);
  endfunction

  function automatic bit pos_le(int unsigned a, int unsigned b);
    return pos_diff(a, b) >= 0;
  endfunction

  function automatic bit pos_lt(int unsigned a, int unsigned b);
    return pos_diff(a, b) > 0;
  endfunction

  function automatic int unsigned row_position(int unsigned row);
    return (row << GRID_SHIFT) & POS_MASK;
  endfunction

  // Awaited row after a decision in which no live view shows row_ready. The
  // encoder's row E / 64 + 1 replaces r if it lies after r as an 18-bit
  // signed difference. In the first such decision after a capture since
  // rst_n (first set) it replaces r whichever way it lies.
  function automatic int unsigned awaited_row(int unsigned row, int unsigned position, bit first = 1'b0);
    int unsigned encoder_row;
    int unsigned lead;
    encoder_row = ((position >> GRID_SHIFT) + 1) & ROW_MASK;
    lead        = (encoder_row - row) & ROW_MASK;
    if (first || (lead != 0 && lead < (1 << (ROW_W - 1))))
      return encoder_row;
    return row & ROW_MASK;
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // ========================================================================
  // Row release
  // ========================================================================

  // Awaited row r and captured position E of row_sched. Neither host_rst_n,
  // a host clock stop nor a view disable or stop touches them.
  class bis_row_release;

    int unsigned row;
    int unsigned position;
    bit          captured;
    bit          resynced;

    function new();
      reset();
    endfunction

    function void reset();
      row      = 0;
      position = 0;
      captured = 0;
      resynced = 0;
    endfunction

    function void capture(int unsigned value);
      position = value & POS_MASK;
      captured = 1;
    endfunction

    // A decision before the first capture does not use up the first
    // resynchronisation, since E still reads 0 then.
    function int unsigned skip();
      row = awaited_row(row, position, captured && !resynced);
      if (captured)
        resynced = 1;
      return row;
    endfunction

    // row released or dropped
    function void advance();
      row = (row + 1) & ROW_MASK;
    endfunction

  endclass

  // ========================================================================
  // Register file
  // ========================================================================

  class bis_regs;

    bit [3:0]  view_enable;
    bit [2:0]  seam_ctrl;
    bit [9:0]  fill;
    bit [15:0] seam_margin;
    bit [8:0]  seam_window;
    bit [15:0] k0          [VIEWS];
    bit [15:0] k1          [VIEWS];
    bit [15:0] k2          [VIEWS];
    bit [9:0]  centre      [VIEWS];
    bit [15:0] grid_offset [VIEWS];

    function new();
      clear();
    endfunction

    function void clear();
      view_enable = 4'hF;
      seam_ctrl   = 3'h5;
      fill        = 10'h000;
      seam_margin = 16'h0020;
      seam_window = 9'h080;
      for (int v = 0; v < VIEWS; v++) begin
        k0[v]          = 16'h0000;
        k1[v]          = 16'h0000;
        k2[v]          = 16'h0000;
        centre[v]      = 10'h100;
        grid_offset[v] = 16'h0000;
      end
    endfunction

    function bis_regs copy();
      bis_regs other;
      other = new();
      other.view_enable = view_enable;
      other.seam_ctrl   = seam_ctrl;
      other.fill        = fill;
      other.seam_margin = seam_margin;
      other.seam_window = seam_window;
      for (int v = 0; v < VIEWS; v++) begin
        other.k0[v]          = k0[v];
        other.k1[v]          = k1[v];
        other.k2[v]          = k2[v];
        other.centre[v]      = centre[v];
        other.grid_offset[v] = grid_offset[v];
      end
      return other;
    endfunction

    // packet decode
    function void write(bit [15:0] head, bit [15:0] data);
      int target;
      int address;
      target  = int'(head[10:8]);
      address = int'(head[5:0]);
      if (target == 7) begin
        case (address)
          0: view_enable = data[3:0];
          1: seam_ctrl   = data[2:0];
          2: fill        = data[9:0];
          3: seam_margin = data[15:0];
          4: seam_window = data[8:0];
          default: ;
        endcase
      end
      else if (target <= 4) begin
        for (int v = 0; v < VIEWS; v++)
          if (target == 4 || target == v)
            write_view(v, address, data);
      end
    endfunction

    function void write_view(int v, int address, bit [15:0] data);
      case (address)
        0: k0[v]          = data;
        1: k1[v]          = data;
        2: k2[v]          = data;
        3: centre[v]      = data[9:0];
        4: grid_offset[v] = data;
        default: ;
      endcase
    endfunction

    function bit same_view(bis_regs other, int v);
      return k0[v] == other.k0[v] && k1[v] == other.k1[v] && k2[v] == other.k2[v]
          && centre[v] == other.centre[v] && grid_offset[v] == other.grid_offset[v];
    endfunction

    function bit same_seam(bis_regs other);
      return seam_ctrl == other.seam_ctrl && seam_margin == other.seam_margin
          && seam_window == other.seam_window;
    endfunction

    function bit equals(bis_regs other);
      if (view_enable != other.view_enable || fill != other.fill || !same_seam(other))
        return 0;
      for (int v = 0; v < VIEWS; v++)
        if (!same_view(other, v))
          return 0;
      return 1;
    endfunction

    // pixels of a row depend on these fields only
    function bit same_pixels(bis_regs other, bit [3:0] present);
      if (fill != other.fill)
        return 0;
      for (int v = 0; v < VIEWS; v++)
        if (present[v] && !same_view(other, v))
          return 0;
      return 1;
    endfunction

    function int grid_offset_24(int v);
      return int'({{8{grid_offset[v][15]}}, grid_offset[v]}) & POS_MASK;
    endfunction

  endclass

  // ========================================================================
  // Camera line
  // ========================================================================

  class bis_line;
    int unsigned tag;
    pixel_t      pix [LINE_PIX];
  endclass

  // ========================================================================
  // Row computation: warp, blend and seam search
  // ========================================================================

  class bis_row_model;

    pixel_t view_pix [VIEWS][LINE_PIX];
    pixel_t row      [ROW_PIX];
    int     sad      [SEAMS][SEAM_SHIFTS];
    int     residual [SEAMS];

    static function int angular_weight(int unsigned row_pos, int unsigned tag0, int unsigned tag1);
      longint unsigned part;
      longint unsigned span;
      part = longint'((row_pos - tag0) & POS_MASK);
      span = longint'((tag1 - tag0) & POS_MASK);
      if (span == 0)
        return 0;
      return int'((FRACTION * part) / span);
    endfunction

    // Source position in units of 2^-24 pixel.
    static function longint source_position(int x, bis_regs regs, int v, int offset);
      longint k0;
      longint k1;
      longint k2;
      longint u;
      k0 = longint'($signed(regs.k0[v]));
      k1 = longint'($signed(regs.k1[v]));
      k2 = longint'($signed(regs.k2[v]));
      u  = longint'(x) - longint'(regs.centre[v]);
      return (longint'(x) <<< 24) + (k0 <<< 20) + (longint'(offset) <<< 22) + ((k1 * u) <<< 8) + k2 * u * u;
    endfunction

    function void warp(int v, bis_line older, bis_line newer, int fa, bis_regs regs, int offset);
      longint position;
      int     source;
      int     fx;
      int     a;
      int     b;
      int     top;
      int     bottom;
      for (int x = 0; x < LINE_PIX; x++) begin
        position = source_position(x, regs, v, offset);
        source   = int'(position >>> 24);
        fx       = int'((position >>> 18) & 63);
        a        = clamp(source, 0, LINE_PIX - 1);
        b        = clamp(source + 1, 0, LINE_PIX - 1);
        top      = int'(older.pix[a]) * (FRACTION - fx) + int'(older.pix[b]) * fx;
        bottom   = int'(newer.pix[a]) * (FRACTION - fx) + int'(newer.pix[b]) * fx;
        view_pix[v][x] = pixel_t'((top * (FRACTION - fa) + bottom * fa + 2048) >> 12);
      end
    endfunction

    function void blend(bit [3:0] present, pixel_t fill);
      int     sum;
      bit     covered;
      int     x;
      int     j;
      int     p;
      for (int c = 0; c < ROW_PIX; c++) begin
        sum     = 0;
        covered = 0;
        for (int v = 0; v < VIEWS; v++) begin
          x = c - VIEW_STEP * v;
          if (x < 0 || x >= LINE_PIX || !present[v])
            continue;
          covered = 1;
          p = int'(view_pix[v][x]);
          if (v > 0 && x < OVERLAP && present[v - 1])
            sum += (p * x) / OVERLAP;
          else if (v < VIEWS - 1 && x >= VIEW_STEP && present[v + 1]) begin
            j = x - VIEW_STEP;
            sum += (p * (OVERLAP - j)) / OVERLAP;
          end
          else
            sum += p;
        end
        row[c] = covered ? pixel_t'(sum) : fill;
      end
    endfunction

    function void seam_search(bit [3:0] present, bit [15:0] margin);
      int half;
      int least;
      int count;
      int best;
      int left;
      int right;
      half = SEAM_SHIFTS / 2;
      for (int s = 0; s < SEAMS; s++) begin
        residual[s] = 0;
        for (int i = 0; i < SEAM_SHIFTS; i++)
          sad[s][i] = 0;
        if (!(present[s] && present[s + 1]))
          continue;
        for (int i = 0; i < SEAM_SHIFTS; i++)
          for (int j = half; j <= OVERLAP - half; j++) begin
            left  = int'(view_pix[s][VIEW_STEP + j]);
            right = int'(view_pix[s + 1][j + i - half]);
            sad[s][i] += left > right ? left - right : right - left;
          end
        least = sad[s][0];
        for (int i = 1; i < SEAM_SHIFTS; i++)
          if (sad[s][i] < least)
            least = sad[s][i];
        count = 0;
        best  = 0;
        for (int i = 0; i < SEAM_SHIFTS; i++)
          if (sad[s][i] == least) begin
            count++;
            best = i - half;
          end
        if (count == 1 && sad[s][half] - least > int'(margin))
          residual[s] = best;
      end
    endfunction

  endclass

  // ========================================================================
  // Seam loop
  // ========================================================================

  class bis_seam_loop;

    int       offset [VIEWS];
    bit [3:0] history [$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int v = 0; v < VIEWS; v++)
        offset[v] = 0;
      history.delete();
    endfunction

    // Rows released before the first one after rst_n count as having every view present.
    function void update(int residual [SEAMS], bit [3:0] missing, bis_regs regs);
      int  gain;
      int  window;
      bit  hold;
      history.push_front(missing);
      while (history.size() > 3)
        void'(history.pop_back());
      gain   = int'(regs.seam_ctrl[2:1]);
      window = int'(regs.seam_window);
      for (int s = 0; s < SEAMS; s++) begin
        hold = !regs.seam_ctrl[0];
        foreach (history[i])
          if (history[i][s] || history[i][s + 1])
            hold = 1;
        if (!hold)
          offset[s + 1] = clamp(offset[s + 1] + residual[s] * (1 << gain), -window, window);
      end
    endfunction

  endclass

  // ========================================================================
  // Row packing
  // ========================================================================

  class bis_row_codec;

    bit [31:0] words [ROW_WORDS];
    pixel_t    row   [ROW_PIX];

    static function bit [31:0] header0(int unsigned row_number, bit [3:0] missing, int dropped);
      bit [31:0] word;
      word        = '0;
      word[17:0]  = row_number[17:0];
      word[21:18] = missing;
      word[29:22] = dropped > 255 ? 8'd255 : 8'(dropped);
      return word;
    endfunction

    static function bit [31:0] header1(int offset1, int offset2, int offset3);
      bit [31:0] word;
      word        = '0;
      word[9:0]   = 10'(offset1);
      word[19:10] = 10'(offset2);
      word[29:20] = 10'(offset3);
      return word;
    endfunction

    static function int offset_field(bit [31:0] word, int s);
      bit [9:0] field;
      field = word[10 * s +: 10];
      return int'($signed(field));
    endfunction

    function void pack();
      bit [159:0] group;
      for (int g = 0; g < PIX_WORDS / 5; g++) begin
        for (int i = 0; i < 16; i++)
          group[10 * i +: 10] = row[16 * g + i];
        for (int j = 0; j < 5; j++)
          words[HEADER_WORDS + 5 * g + j] = group[32 * j +: 32];
      end
    endfunction

    function void unpack();
      bit [159:0] group;
      for (int g = 0; g < PIX_WORDS / 5; g++) begin
        for (int j = 0; j < 5; j++)
          group[32 * j +: 32] = words[HEADER_WORDS + 5 * g + j];
        for (int i = 0; i < 16; i++)
          row[16 * g + i] = group[10 * i +: 10];
      end
    endfunction

  endclass

endpackage
