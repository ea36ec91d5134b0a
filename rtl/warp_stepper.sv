// ==========================================================================
// warp_stepper.sv     Linear steps, clamps and transport register
// ==========================================================================

module warp_stepper (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,

  // Row start, shared window and position advance from frame_ctrl
  input  logic             row_start,
  input  logic [11:0]      win_lo,
  input  logic [11:0]      win_hi,
  input  logic             adv,

  // Prepared row: first knot and the knot differences
  input  logic [23:0]      next_u0,
  input  logic [23:0]      next_v0,
  input  logic [6:0][24:0] next_du,
  input  logic [6:0][24:0] next_dv,
  input  logic             next_py,
  input  logic [11:5]      next_base_half,

  // Last plane indices of the image. Bits 4:0 of the base half are always
  // 10000 and those of image_imax 11110, so only bits 11:5 are sent.
  input  logic [11:5]      image_imax,
  input  logic [10:0]      image_vmax,
  input  logic [11:0]      image_vlimit,

  // Transport register
  output logic [4:0]       tr_slot,
  output logic [7:0]       tr_col,
  output logic [7:0]       tr_fx,
  output logic [7:0]       tr_fy,
  output logic             tr_far_x,
  output logic             tr_far_y,
  output logic             ev_ring_clamp,
  output logic             ev_col_clamp
);

  // ------------------------------------------------------------------------
  // Fill and clock gates
  // ------------------------------------------------------------------------

  // Two steps after row_start fill the pipeline, so the transport register
  // holds position 0 three cycles after the pulse and every later stage
  // holds the positions that follow it.
  logic [1:0] fill_count;
  logic       step_enable;
  logic       step_clk;
  logic       row_clk;

  always_ff @(posedge clk) begin
    if (core_rst)
      fill_count <= 2'd0;
    else if (row_start)
      fill_count <= 2'd2;
    else if (fill_count != 2'd0)
      fill_count <= fill_count - 2'd1;
  end

  assign step_enable = adv | (fill_count != 2'd0);

  clock_gate u_step_gate (
    .clk     (clk),
    .enable  (row_start | step_enable),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  clock_gate u_row_gate (
    .clk     (clk),
    .enable  (row_start),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  // ------------------------------------------------------------------------
  // Row registers
  // ------------------------------------------------------------------------

  logic [6:1][24:0] active_du;
  logic [6:1][24:0] active_dv;
  logic             active_py;
  logic [11:5]      active_base_half;
  logic [12:5]      left_half;
  logic [12:5]      right_half;
  logic [12:0]      high_limit;
  logic [11:0]      low_limit;
  logic [4:0]       high_slot;
  logic [4:0]       low_slot;
  logic             high_below_low;
  logic             top_high;
  logic             top_low;
  logic             bottom_high;
  logic             bottom_low;

  logic             high_parity;
  logic             low_parity;
  logic [12:0]      window_span;

  assign high_parity = win_hi[0] ^ next_py;
  assign low_parity  = win_lo[0] ^ next_py;
  assign window_span = {1'b0, win_hi} - {1'b0, win_lo};

  // The first differences go straight to the step registers at row_start.
  // Only the slot bits of a clamped row are kept. The high clamp lands below
  // win_lo only in a window of three rows or fewer, which high_below_low
  // marks for the low clamp that follows. The window clamps of the first
  // and last plane rows of the image are settled here once per row, so the
  // transport stage only selects them. The base half negates to the
  // inverse of its bits 11:5, because bits 4:0 are 10000.
  always_ff @(posedge row_clk) begin
    active_du        <= next_du[6:1];
    active_dv        <= next_dv[6:1];
    active_py        <= next_py;
    active_base_half <= next_base_half;
    left_half        <= ~{next_base_half[11], next_base_half};
    right_half       <= {1'b0, image_imax} - {next_base_half[11], next_base_half};
    high_limit       <= {1'b0, win_hi} - 13'd2;
    low_limit        <= win_lo;
    high_slot        <= win_hi[4:0] - 5'd2 - {4'd0, high_parity};
    low_slot         <= win_lo[4:0] + {4'd0, low_parity};
    high_below_low   <= $signed(window_span) < $signed({11'd0, 1'b1, high_parity});
    top_high         <= {10'd0, 1'b1, next_py} > win_hi;
    top_low          <= {11'd0, next_py} < win_lo;
    bottom_high      <= {image_vlimit, next_py} > {1'b0, win_hi};
    bottom_low       <= {image_vmax, next_py} < win_lo;
  end

  // ------------------------------------------------------------------------
  // Linear steps
  // ------------------------------------------------------------------------

  // The accumulator holds 32 times the coordinate. Adding the difference of
  // the enclosing knots once per position reaches 32 times the next knot
  // exactly at the segment end. The difference of the next segment is
  // loaded at the last position of a segment, so the add has no mux before
  // it. The row accumulator starts with the plane offset already removed,
  // so the plane stage compares its bits without a subtract.
  logic [28:0] accumulator_u;
  logic [28:0] accumulator_v;
  logic [7:0]  position;
  logic [24:0] step_u;
  logic [24:0] step_v;
  logic [2:0]  next_segment;
  logic [23:0] start_v;

  assign next_segment = position[7:5] + 3'd1;
  assign start_v      = next_v0 - {13'd0, next_py, 10'd0};

  always_ff @(posedge step_clk) begin
    if (row_start) begin
      accumulator_u <= {next_u0, 5'd0};
      accumulator_v <= {start_v, 5'd0};
      position      <= 8'd0;
      step_u        <= next_du[0];
      step_v        <= next_dv[0];
    end else begin
      accumulator_u <= accumulator_u + {{4{step_u[24]}}, step_u};
      accumulator_v <= accumulator_v + {{4{step_v[24]}}, step_v};
      position      <= position + 8'd1;
      if (position[4:0] == 5'd31) begin
        step_u <= active_du[next_segment];
        step_v <= active_dv[next_segment];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Plane coordinates and image clamp of the row
  // ------------------------------------------------------------------------

  logic        px;
  logic [23:0] u_plane;
  logic [24:0] u_stripe;
  logic [23:0] v_plane;
  logic [12:0] v_row;

  assign px       = position[0];
  assign u_plane  = accumulator_u[28:5] - {13'd0, px, 10'd0};
  assign u_stripe = {accumulator_u[28], accumulator_u[28:5]} - {{2{active_base_half[11]}}, active_base_half, 5'b10000, px, 10'd0};
  assign v_plane  = accumulator_v[28:5];
  assign v_row    = {1'b0, v_plane[21:11], active_py};

  // The window compares below hold only for a row inside the image. The
  // transport stage replaces them for the two clamped rows.
  logic        plane_px;
  logic [7:0]  plane_fx;
  logic [13:0] plane_half;
  logic        plane_left;
  logic        plane_right;
  logic        plane_above;
  logic        plane_below;
  logic [4:0]  plane_slot;
  logic [7:0]  plane_fy;
  logic        plane_high;
  logic        plane_low;

  always_ff @(posedge step_clk) begin
    plane_px    <= px;
    plane_fx    <= u_plane[10:3];
    plane_half  <= u_stripe[24:11];
    plane_left  <= u_plane[23];
    plane_right <= !u_plane[23] && (u_plane[22:11] > {image_imax, 5'b11110});
    plane_above <= v_plane[23];
    plane_below <= !v_plane[23] && (v_plane[22:11] > {1'b0, image_vmax});
    plane_slot  <= v_row[4:0];
    plane_fy    <= v_plane[10:3];
    plane_high  <= $signed(v_row) > $signed(high_limit);
    plane_low   <= v_row[11:0] < low_limit;
  end

  // ------------------------------------------------------------------------
  // Column clamps and window clamp
  // ------------------------------------------------------------------------

  // Columns are compared in plane units, half the buffer column, since
  // every candidate column has the parity of the position. A high clamp
  // gives the far flag with a zero fraction, which stands for a fraction
  // of 256.
  logic [13:0] column_half;
  logic [7:0]  column_fx;
  logic        column_far;
  logic        column_low;
  logic        column_high;
  logic        ring_high;
  logic        ring_low;

  always_comb begin
    if (plane_left) begin
      column_half = {left_half[12], left_half, 5'b10000};
      column_fx   = 8'd0;
      column_far  = 1'b0;
    end else if (plane_right) begin
      column_half = {right_half[12], right_half, 5'b01110};
      column_fx   = 8'd0;
      column_far  = 1'b1;
    end else begin
      column_half = plane_half;
      column_fx   = plane_fx;
      column_far  = 1'b0;
    end
  end

  assign column_low  = column_half[13];
  assign column_high = !column_half[13] && (column_half[12:0] > 13'd126);

  logic [4:0]  row_slot;
  logic [7:0]  row_fy;
  logic        row_far;
  logic        row_high;
  logic        row_low;

  always_comb begin
    if (plane_above) begin
      row_slot = {4'd0, active_py};
      row_fy   = 8'd0;
      row_far  = 1'b0;
      row_high = top_high;
      row_low  = top_low;
    end else if (plane_below) begin
      row_slot = {image_vmax[3:0], active_py};
      row_fy   = 8'd0;
      row_far  = 1'b1;
      row_high = bottom_high;
      row_low  = bottom_low;
    end else begin
      row_slot = plane_slot;
      row_fy   = plane_fy;
      row_far  = 1'b0;
      row_high = plane_high;
      row_low  = plane_low;
    end
  end

  assign ring_high = row_high;
  assign ring_low  = row_high ? high_below_low : row_low;

  logic tr_ring;
  logic tr_column;

  always_ff @(posedge step_clk) begin
    if (column_low) begin
      tr_col   <= {7'd0, plane_px};
      tr_fx    <= 8'd0;
      tr_far_x <= 1'b0;
    end else if (column_high) begin
      tr_col   <= {7'd126, plane_px};
      tr_fx    <= 8'd0;
      tr_far_x <= 1'b1;
    end else begin
      tr_col   <= {column_half[6:0], plane_px};
      tr_fx    <= column_fx;
      tr_far_x <= column_far;
    end
    if (ring_low) begin
      tr_slot  <= low_slot;
      tr_fy    <= 8'd0;
      tr_far_y <= 1'b0;
    end else if (ring_high) begin
      tr_slot  <= high_slot;
      tr_fy    <= 8'd0;
      tr_far_y <= 1'b1;
    end else begin
      tr_slot  <= row_slot;
      tr_fy    <= row_fy;
      tr_far_y <= row_far;
    end
    tr_ring   <= ring_high | ring_low;
    tr_column <= column_low | column_high;
  end

  // ------------------------------------------------------------------------
  // Clamp events
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ev_ring_clamp <= 1'b0;
      ev_col_clamp  <= 1'b0;
    end else begin
      ev_ring_clamp <= adv & tr_ring;
      ev_col_clamp  <= adv & tr_column;
    end
  end

endmodule
