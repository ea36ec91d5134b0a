// ==========================================================================
// bilinear.sv     Bilinear interpolation within one Bayer plane
// ==========================================================================

module bilinear (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  busy,

  // Window register of the strip buffer, [bank row][left, right]
  input  logic                  win_valid,
  input  logic                  win_flip,
  input  logic                  win_top_row,
  input  logic [1:0][1:0][15:0] win_sample,
  input  logic [7:0]            win_fx,
  input  logic [7:0]            win_fy,

  // Interpolated sample register (edge 6) and its inputs
  output logic                  smp_valid,
  output logic [15:0]           smp,
  output logic                  smp_next_valid,
  output logic [15:0]           smp_next
);

  logic lane_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (busy),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // ------------------------------------------------------------------------
  // Corner assignment and differences (edge 3)
  // ------------------------------------------------------------------------

  logic [15:0] corner_a;
  logic [15:0] corner_b;
  logic [15:0] corner_c;
  logic [15:0] corner_d;

  // The top row is the bottom one for a far flag in y
  assign corner_a = win_top_row ? win_sample[1][0] : win_sample[0][0];
  assign corner_b = win_top_row ? win_sample[1][1] : win_sample[0][1];
  assign corner_c = win_flip ? win_sample[0][0] : win_sample[1][0];
  assign corner_d = win_flip ? win_sample[0][1] : win_sample[1][1];

  logic               diff_valid;
  logic        [15:0] diff_base;
  logic signed [16:0] diff_top;
  logic signed [16:0] diff_left;
  logic signed [17:0] diff_cross;
  logic        [7:0]  diff_fx;
  logic        [7:0]  diff_fy;

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      diff_valid <= 1'b0;
    else
      diff_valid <= win_valid;
  end

  always_ff @(posedge lane_clk) begin
    diff_base  <= corner_a;
    diff_top   <= 17'(corner_b) - 17'(corner_a);
    diff_left  <= 17'(corner_c) - 17'(corner_a);
    diff_cross <= 18'(corner_d) - 18'(corner_c) - 18'(corner_b) + 18'(corner_a);
    diff_fx    <= win_fx;
    diff_fy    <= win_fy;
  end

  // ------------------------------------------------------------------------
  // Carry-save arithmetic
  // ------------------------------------------------------------------------

  // Sum and carry of one 3:2 compression, modulo 2^32
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Kogge-Stone sum with carry in, modulo 2^32. The flow maps a plain + to
  // a Brent-Kung chain without restructuring it, which is too slow after a
  // product reduction in one stage, so the carry tree is written out here.
  function automatic logic [31:0] fast_add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] half_sum;
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    half_sum           = a ^ b;
    group_generate     = a & b;
    group_propagate    = half_sum;
    group_generate[0]  = group_generate[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 32; span = span * 2) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int bit_index = span; bit_index < 32; bit_index++) begin
        next_generate[bit_index]  = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - span]);
        next_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - span];
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end
    fast_add = half_sum ^ {group_generate[30:0], carry_in};
  endfunction

  // Nine rows to a carry-save pair in four levels
  function automatic logic [1:0][31:0] reduce(input logic [8:0][31:0] row);
    logic [1:0][31:0] level_1a;
    logic [1:0][31:0] level_1b;
    logic [1:0][31:0] level_1c;
    logic [1:0][31:0] level_2a;
    logic [1:0][31:0] level_2b;
    logic [1:0][31:0] level_3;
    level_1a = compress(row[0], row[1], row[2]);
    level_1b = compress(row[3], row[4], row[5]);
    level_1c = compress(row[6], row[7], row[8]);
    level_2a = compress(level_1a[0], level_1a[1], level_1b[0]);
    level_2b = compress(level_1b[1], level_1c[0], level_1c[1]);
    level_3  = compress(level_2a[0], level_2a[1], level_2b[0]);
    reduce   = compress(level_3[0], level_3[1], level_2b[1]);
  endfunction

  // ------------------------------------------------------------------------
  // Horizontal products (edge 4)
  // ------------------------------------------------------------------------

  // The top row and the vertical difference bot - top are both formed from
  // the edge-3 differences, so that each stage holds one 8-bit product. The
  // top row carries the rounding constant 2^15 as 2^7.
  logic [8:0][31:0] top_row;
  logic [8:0][31:0] vert_row;
  logic [1:0][31:0] top_pair;
  logic [1:0][31:0] vert_pair;
  logic [31:0]      top_low_sum;
  logic [31:0]      vert_low_sum;

  assign top_row[8]  = {8'd0, diff_base, 8'h80};
  assign vert_row[8] = 32'(diff_left) << 8;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_horiz_row
    assign top_row[bit_index]  = diff_fx[bit_index] ? 32'(diff_top) << bit_index : 32'd0;
    assign vert_row[bit_index] = diff_fx[bit_index] ? 32'(diff_cross) << bit_index : 32'd0;
  end

  assign top_pair     = reduce(top_row);
  assign vert_pair    = reduce(vert_row);
  assign top_low_sum  = fast_add(32'(top_pair[0][15:0]), 32'(top_pair[1][15:0]), 1'b0);
  assign vert_low_sum = fast_add(32'(vert_pair[0][15:0]), 32'(vert_pair[1][15:0]), 1'b0);

  // Only the low 16 bits of each product are resolved here. The upper bits
  // stay a carry-save pair with the low carry, because at edge 5 they feed
  // only the upper half of the sample sum, which has time for their add.
  logic            horiz_valid;
  logic [15:0]     horiz_top_low;
  logic [1:0][7:0] horiz_top_high;
  logic            horiz_top_carry;
  logic [15:0]     horiz_vert_low;
  logic [1:0][8:0] horiz_vert_high;
  logic            horiz_vert_carry;
  logic [7:0]      horiz_fy;

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      horiz_valid <= 1'b0;
    else
      horiz_valid <= diff_valid;
  end

  always_ff @(posedge lane_clk) begin
    horiz_top_low      <= top_low_sum[15:0];
    horiz_top_high[0]  <= top_pair[0][23:16];
    horiz_top_high[1]  <= top_pair[1][23:16];
    horiz_top_carry    <= top_low_sum[16];
    horiz_vert_low     <= vert_low_sum[15:0];
    horiz_vert_high[0] <= vert_pair[0][24:16];
    horiz_vert_high[1] <= vert_pair[1][24:16];
    horiz_vert_carry   <= vert_low_sum[16];
    horiz_fy           <= diff_fy;
  end

  // ------------------------------------------------------------------------
  // Vertical product and low carry (edge 5)
  // ------------------------------------------------------------------------

  // Upper product bits
  logic [31:0]        top_high_sum;
  logic [31:0]        vert_high_sum;
  logic        [23:0] top_value;
  logic signed [24:0] vert_value;

  assign top_high_sum  = fast_add(32'(horiz_top_high[0]), 32'(horiz_top_high[1]), horiz_top_carry);
  assign vert_high_sum = fast_add(32'(horiz_vert_high[0]), 32'(horiz_vert_high[1]), horiz_vert_carry);
  assign top_value     = {top_high_sum[7:0], horiz_top_low};
  assign vert_value    = {vert_high_sum[8:0], horiz_vert_low};

  // The sum is below 2^32, so arithmetic modulo 2^32 is exact. Only the
  // carry of the low half is kept, which leaves a 16-bit add for edge 6.
  logic [8:0][31:0] sample_row;
  logic [1:0][31:0] sample_pair;
  logic [31:0]      low_sum;

  assign sample_row[8] = {top_value, 8'd0};

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_sample_row
    assign sample_row[bit_index] = horiz_fy[bit_index] ? 32'(vert_value) << bit_index : 32'd0;
  end

  assign sample_pair = reduce(sample_row);
  assign low_sum     = fast_add(32'(sample_pair[0][15:0]), 32'(sample_pair[1][15:0]), 1'b0);

  logic             vpart_valid;
  logic [1:0][15:0] vpart_high;
  logic             vpart_carry;

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      vpart_valid <= 1'b0;
    else
      vpart_valid <= horiz_valid;
  end

  always_ff @(posedge lane_clk) begin
    vpart_high[0] <= sample_pair[0][31:16];
    vpart_high[1] <= sample_pair[1][31:16];
    vpart_carry   <= low_sum[16];
  end

  // ------------------------------------------------------------------------
  // Rounding and sample register (edge 6)
  // ------------------------------------------------------------------------

  logic [31:0] high_sum;

  assign high_sum       = fast_add(32'(vpart_high[0]), 32'(vpart_high[1]), vpart_carry);
  assign smp_next       = high_sum[15:0];
  assign smp_next_valid = vpart_valid;

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      smp_valid <= 1'b0;
    else
      smp_valid <= smp_next_valid;
  end

  always_ff @(posedge lane_clk) begin
    smp <= smp_next;
  end

endmodule
