// ==========================================================================
// bis_pkg.sv -- Odell-BIS sizes and shared constants
// ==========================================================================

package bis_pkg;

  // seam search size
  localparam int SEAM_SHIFTS = 4;

  // pixels and lines
  localparam int PIX_W      = 10;
  localparam int LINE_PIX   = 512;
  localparam int OVERLAP    = 64;
  localparam int VIEW_STEP  = 448;
  localparam int ROW_PIX    = 1856;
  localparam int VIEWS      = 4;
  localparam int SEAMS      = 3;

  // encoder and grid
  localparam int ENC_W      = 24;
  localparam int ROW_W      = 18;
  localparam int GRID_SHIFT = 6;

  // strip store
  localparam int STRIP_ROWS  = 6;
  localparam int BANK_COLS   = 464;
  localparam int WORD_PIX    = 6;
  localparam int BANK_WORDS  = 78;

  // row output
  localparam int HEADER_WORDS = 2;
  localparam int PIX_WORDS    = 580;
  localparam int ROW_WORDS    = 582;

  // seam offsets, quarter pixels
  localparam int OFFSET_W   = 10;

endpackage
