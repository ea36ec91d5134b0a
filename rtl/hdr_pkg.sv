// ==========================================================================
// hdr_pkg.sv     Shared constants of the HDR merge engine
// ==========================================================================

package hdr_pkg;

  // Row geometry
  localparam int POSITIONS     = 196;
  localparam int GUARD         = 2;
  localparam int OUT_COLUMNS   = 192;
  localparam int KNOTS         = 8;
  localparam int WORDS_PER_ROW = 32;

  // Strip buffer ring
  localparam int RING_ROWS     = 32;
  localparam int WINDOW_SPAN   = 28;

  // Read issue to first adv of a row
  localparam int ROW_START_GAP = 4;

  // Output FIFO, sized from the pipeline depth between adv and the FIFO
  localparam int FIFO_DEPTH    = 64;

endpackage
