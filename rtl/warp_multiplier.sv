// ==========================================================================
// warp_multiplier.sv     Byte-serial multiply-accumulate of the warp generator
// ==========================================================================

module warp_multiplier (
  input  logic        clk,
  input  logic        core_rst,

  // One pass: magnitude times an 8-bit chunk, negated when asked. A
  // magnitude given as a one's complement is one short.
  input  logic        in_valid,
  input  logic [25:0] in_magnitude,
  input  logic        in_short,
  input  logic [7:0]  in_chunk,
  input  logic        in_negate,
  input  logic        in_first,
  input  logic        in_shift,
  input  logic        in_last,
  input  logic [2:0]  in_tag,

  // Sum of the passes of one operation, modulo 2^47
  output logic        out_valid,
  output logic [2:0]  out_tag,
  output logic [46:0] out_product
);

  // ------------------------------------------------------------------------
  // Operand register
  // ------------------------------------------------------------------------

  logic        operand_valid;
  logic        operand_last;
  logic [25:0] operand_magnitude;
  logic        operand_short;
  logic [7:0]  operand_chunk;
  logic        operand_negate;
  logic        operand_first;
  logic        operand_shift;
  logic [2:0]  operand_tag;

  always_ff @(posedge clk) begin
    if (core_rst)
      operand_valid <= 1'b0;
    else
      operand_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    operand_last      <= in_last;
    operand_magnitude <= in_magnitude;
    operand_short     <= in_short;
    operand_chunk     <= in_chunk;
    operand_negate    <= in_negate;
    operand_first     <= in_first;
    operand_shift     <= in_shift;
    operand_tag       <= in_tag;
  end

  // ------------------------------------------------------------------------
  // Partial products, nine rows to a carry-save pair
  // ------------------------------------------------------------------------

  // Row 8 adds the chunk once more for a magnitude that is one short.
  logic [8:0][33:0] row;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      row[bit_index] = operand_chunk[bit_index] ? {8'd0, operand_magnitude} << bit_index : 34'd0;
    row[8] = operand_short ? {26'd0, operand_chunk} : 34'd0;
  end

  // The rows are non-negative and sum to less than 2^34, so every
  // intermediate vector fits 34 bits without loss.
  logic [33:0] level1_sum_a;
  logic [33:0] level1_carry_a;
  logic [33:0] level1_sum_b;
  logic [33:0] level1_carry_b;
  logic [33:0] level1_sum_c;
  logic [33:0] level1_carry_c;
  logic [33:0] level2_sum_a;
  logic [33:0] level2_carry_a;
  logic [33:0] level2_sum_b;
  logic [33:0] level2_carry_b;
  logic [33:0] level3_sum;
  logic [33:0] level3_carry;
  logic [33:0] level4_sum;
  logic [33:0] level4_carry;

  assign level1_sum_a   = row[0] ^ row[1] ^ row[2];
  assign level1_carry_a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign level1_sum_b   = row[3] ^ row[4] ^ row[5];
  assign level1_carry_b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign level1_sum_c   = row[6] ^ row[7] ^ row[8];
  assign level1_carry_c = ((row[6] & row[7]) | (row[6] & row[8]) | (row[7] & row[8])) << 1;

  assign level2_sum_a   = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  assign level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
  assign level2_sum_b   = level1_carry_b ^ level1_sum_c ^ level1_carry_c;
  assign level2_carry_b = ((level1_carry_b & level1_sum_c) | (level1_carry_b & level1_carry_c) | (level1_sum_c & level1_carry_c)) << 1;

  assign level3_sum     = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
  assign level3_carry   = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

  assign level4_sum     = level3_sum ^ level3_carry ^ level2_carry_b;
  assign level4_carry   = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

  logic        reduced_valid;
  logic        reduced_last;
  logic [33:0] reduced_sum;
  logic [33:0] reduced_carry;
  logic        reduced_negate;
  logic        reduced_first;
  logic        reduced_shift;
  logic [2:0]  reduced_tag;

  always_ff @(posedge clk) begin
    if (core_rst)
      reduced_valid <= 1'b0;
    else
      reduced_valid <= operand_valid;
  end

  always_ff @(posedge clk) begin
    reduced_last   <= operand_last;
    reduced_sum    <= level4_sum;
    reduced_carry  <= level4_carry;
    reduced_negate <= operand_negate;
    reduced_first  <= operand_first;
    reduced_shift  <= operand_shift;
    reduced_tag    <= operand_tag;
  end

  // ------------------------------------------------------------------------
  // Carry-save accumulator
  // ------------------------------------------------------------------------

  // A negative pass adds the complements of both vectors and 2, which enters
  // at the free low bit of each carry vector. The accumulator runs freely
  // between operations, since the first pass of each one starts from zero.
  logic [46:0] accumulator_sum;
  logic [46:0] accumulator_carry;
  logic [46:0] base_sum;
  logic [46:0] base_carry;
  logic [46:0] addend_sum;
  logic [46:0] addend_carry;
  logic [46:0] merge_sum;
  logic [46:0] merge_carry;
  logic [46:0] next_sum;
  logic [46:0] next_carry;

  always_comb begin
    if (reduced_first) begin
      base_sum   = 47'd0;
      base_carry = 47'd0;
    end else if (reduced_shift) begin
      base_sum   = accumulator_sum << 8;
      base_carry = accumulator_carry << 8;
    end else begin
      base_sum   = accumulator_sum;
      base_carry = accumulator_carry;
    end
  end

  assign addend_sum   = {13'd0, reduced_sum} ^ {47{reduced_negate}};
  assign addend_carry = {13'd0, reduced_carry} ^ {47{reduced_negate}};

  assign merge_sum    = base_sum ^ base_carry ^ addend_sum;
  assign merge_carry  = {(base_sum[45:0] & base_carry[45:0]) | (base_sum[45:0] & addend_sum[45:0]) | (base_carry[45:0] & addend_sum[45:0]), reduced_negate};
  assign next_sum     = merge_sum ^ merge_carry ^ addend_carry;
  assign next_carry   = {(merge_sum[45:0] & merge_carry[45:0]) | (merge_sum[45:0] & addend_carry[45:0]) | (merge_carry[45:0] & addend_carry[45:0]), reduced_negate};

  logic       accumulated_done;
  logic [2:0] accumulated_tag;

  always_ff @(posedge clk) begin
    if (core_rst)
      accumulated_done <= 1'b0;
    else
      accumulated_done <= reduced_valid & reduced_last;
  end

  always_ff @(posedge clk) begin
    accumulator_sum   <= next_sum;
    accumulator_carry <= next_carry;
    accumulated_tag   <= reduced_tag;
  end

  // ------------------------------------------------------------------------
  // Carry-propagate add, low half then high half
  // ------------------------------------------------------------------------

  logic        low_valid;
  logic [24:0] low_total;
  logic [22:0] high_sum;
  logic [22:0] high_carry;
  logic [2:0]  low_tag;

  always_ff @(posedge clk) begin
    if (core_rst)
      low_valid <= 1'b0;
    else
      low_valid <= accumulated_done;
  end

  always_ff @(posedge clk) begin
    low_total  <= {1'b0, accumulator_sum[23:0]} + {1'b0, accumulator_carry[23:0]};
    high_sum   <= accumulator_sum[46:24];
    high_carry <= accumulator_carry[46:24];
    low_tag    <= accumulated_tag;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      out_valid <= 1'b0;
    else
      out_valid <= low_valid;
  end

  always_ff @(posedge clk) begin
    out_product <= {high_sum + high_carry + {22'd0, low_total[24]}, low_total[23:0]};
    out_tag     <= low_tag;
  end

endmodule
