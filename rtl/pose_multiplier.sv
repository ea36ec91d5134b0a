// ==========================================================================
// pose_multiplier.sv     24 x 24 signed multiplier, three stages
// ==========================================================================

// The product is (a * b) >> 22, or (a * b + 2^22 - 1) >> 22 with round_up,
// or the low 24 bits of a * b with low_half. Only bits 45:0 of the product
// are formed, since every result is taken modulo 2^24. With shift the
// output is shifted left by one, and with invert it is then complemented,
// which the adder completes to a negation.

module pose_multiplier (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  input  logic        round_up,
  input  logic        low_half,
  input  logic        shift,
  input  logic        invert,
  output logic [23:0] product
);

  localparam int WIDTH = 46;

  // ------------------------------------------------------------------------
  // Carry-save helpers
  // ------------------------------------------------------------------------

  function automatic logic [1:0][WIDTH-1:0] add3(logic [WIDTH-1:0] x,
                                                 logic [WIDTH-1:0] y,
                                                 logic [WIDTH-1:0] z);
    logic [1:0][WIDTH-1:0] r;
    logic [WIDTH-1:0]      carry;
    carry = (x & y) | (x & z) | (y & z);
    r[0] = x ^ y ^ z;
    r[1] = {carry[WIDTH-2:0], 1'b0};
    return r;
  endfunction

  // Nine rows to a carry-save pair in four levels
  function automatic logic [1:0][WIDTH-1:0] reduce9(logic [8:0][WIDTH-1:0] row);
    logic [1:0][WIDTH-1:0] level1_a;
    logic [1:0][WIDTH-1:0] level1_b;
    logic [1:0][WIDTH-1:0] level1_c;
    logic [1:0][WIDTH-1:0] level2_a;
    logic [1:0][WIDTH-1:0] level2_b;
    logic [1:0][WIDTH-1:0] level3;
    level1_a = add3(row[0], row[1], row[2]);
    level1_b = add3(row[3], row[4], row[5]);
    level1_c = add3(row[6], row[7], row[8]);
    level2_a = add3(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = add3(level1_b[1], level1_c[0], level1_c[1]);
    level3 = add3(level2_a[0], level2_a[1], level2_b[0]);
    return add3(level3[0], level3[1], level2_b[1]);
  endfunction

  // Six rows to a carry-save pair in three levels
  function automatic logic [1:0][WIDTH-1:0] reduce6(logic [5:0][WIDTH-1:0] row);
    logic [1:0][WIDTH-1:0] level1_a;
    logic [1:0][WIDTH-1:0] level1_b;
    logic [1:0][WIDTH-1:0] level2;
    level1_a = add3(row[0], row[1], row[2]);
    level1_b = add3(row[3], row[4], row[5]);
    level2 = add3(level1_a[0], level1_a[1], level1_b[0]);
    return add3(level2[0], level2[1], level1_b[1]);
  endfunction

  // ------------------------------------------------------------------------
  // Operand register
  // ------------------------------------------------------------------------

  logic [23:0] a_q;
  logic [23:0] b_q;
  logic        round_q1;
  logic        low_q1;
  logic        low_q2;
  logic        low_q3;
  logic        shift_q1;
  logic        shift_q2;
  logic        shift_q3;
  logic        invert_q1;
  logic        invert_q2;
  logic        invert_q3;

  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    round_q1 <= round_up;
    low_q1 <= low_half;
    shift_q1 <= shift;
    invert_q1 <= invert;
  end

  // ------------------------------------------------------------------------
  // Stage 1: partial products in four slices of six rows
  // ------------------------------------------------------------------------

  // Baugh-Wooley form: the bits that pair one sign bit with a magnitude bit
  // are inverted. The bias row of stage 2 adds the 2^24 that corrects the
  // sum modulo 2^46.
  logic [23:0][WIDTH-1:0] partial;

  for (genvar j = 0; j < 24; j++) begin : g_row
    for (genvar c = 0; c < WIDTH; c++) begin : g_column
      if (c >= j && c - j < 24) begin : g_bit
        assign partial[j][c] = (a_q[c-j] & b_q[j]) ^ ((c - j == 23) != (j == 23));
      end else begin : g_empty
        assign partial[j][c] = 1'b0;
      end
    end
  end

  logic [3:0][1:0][WIDTH-1:0] slice_sum;
  logic                       round_q2;

  always_ff @(posedge clk) begin
    slice_sum[0] <= reduce6(partial[5:0]);
    slice_sum[1] <= reduce6(partial[11:6]);
    slice_sum[2] <= reduce6(partial[17:12]);
    slice_sum[3] <= reduce6(partial[23:18]);
    round_q2 <= round_q1;
    low_q2 <= low_q1;
    shift_q2 <= shift_q1;
    invert_q2 <= invert_q1;
  end

  // ------------------------------------------------------------------------
  // Stage 2: slices and bias to one carry-save pair
  // ------------------------------------------------------------------------

  logic [WIDTH-1:0]      bias;
  logic [1:0][WIDTH-1:0] pair_sum;

  always_comb begin
    bias = '0;
    bias[24] = 1'b1;
    bias[21:0] = {22{round_q2}};
  end

  always_ff @(posedge clk) begin
    pair_sum <= reduce9({bias, slice_sum[3], slice_sum[2], slice_sum[1], slice_sum[0]});
    low_q3 <= low_q2;
    shift_q3 <= shift_q2;
    invert_q3 <= invert_q2;
  end

  // ------------------------------------------------------------------------
  // Stage 3: carry-select add of the upper 24 bits
  // ------------------------------------------------------------------------

  // The carry into bit 22 selects between two 24-bit sums formed in
  // parallel, so no carry chain is longer than 24 bits.
  logic [22:0] low_sum;
  logic [23:0] high_sum;
  logic [23:0] high_sum_carry;
  logic [23:0] high;
  logic [23:0] result;

  always_comb begin
    low_sum = {1'b0, pair_sum[0][21:0]} + {1'b0, pair_sum[1][21:0]};
    high_sum = pair_sum[0][45:22] + pair_sum[1][45:22];
    high_sum_carry = pair_sum[0][45:22] + pair_sum[1][45:22] + 24'd1;
    high = low_sum[22] ? high_sum_carry : high_sum;
  end

  always_comb begin
    if (low_q3) begin
      result = {high[1:0], low_sum[21:0]};
    end else if (shift_q3) begin
      result = {high[22:0], 1'b0};
    end else begin
      result = high;
    end
  end

  always_ff @(posedge clk) begin
    product <= result ^ {24{invert_q3}};
  end

endmodule
