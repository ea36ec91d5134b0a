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

  // Output FIFO: 34 positions in flight from the issue decision to the
  // FIFO write at full rate, the output register and one spare
  localparam int FIFO_DEPTH    = 36;

endpackage
