// ==========================================================================
// carry_save_multiplier.sv     Unsigned product by 8 bits, carry-save result
// ==========================================================================

module carry_save_multiplier #(
  parameter int A_WIDTH = 16
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [7:0]         b,
  output logic [A_WIDTH+7:0] sum,
  output logic [A_WIDTH+7:0] carry
);

  localparam int OUT_WIDTH = A_WIDTH + 8;

  logic [OUT_WIDTH-1:0]      a_wide;
  logic [7:0][OUT_WIDTH-1:0] rows;
  logic [OUT_WIDTH-1:0]      level1_low_sum;
  logic [OUT_WIDTH-1:0]      level1_low_carry;
  logic [OUT_WIDTH-1:0]      level1_high_sum;
  logic [OUT_WIDTH-1:0]      level1_high_carry;
  logic [OUT_WIDTH-1:0]      level2_low_sum;
  logic [OUT_WIDTH-1:0]      level2_low_carry;
  logic [OUT_WIDTH-1:0]      level2_high_sum;
  logic [OUT_WIDTH-1:0]      level2_high_carry;
  logic [OUT_WIDTH-1:0]      level3_sum;
  logic [OUT_WIDTH-1:0]      level3_carry;

  // Partial products
  assign a_wide = {8'd0, a};

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign rows[row] = b[row] ? a_wide << row : '0;
  end

  // Reduction tree, four adder levels
  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level1_low (
    .a     (rows[0]),
    .b     (rows[1]),
    .c     (rows[2]),
    .sum   (level1_low_sum),
    .carry (level1_low_carry)
  );

  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level1_high (
    .a     (rows[3]),
    .b     (rows[4]),
    .c     (rows[5]),
    .sum   (level1_high_sum),
    .carry (level1_high_carry)
  );

  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level2_low (
    .a     (level1_low_sum),
    .b     (level1_low_carry),
    .c     (level1_high_sum),
    .sum   (level2_low_sum),
    .carry (level2_low_carry)
  );

  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level2_high (
    .a     (level1_high_carry),
    .b     (rows[6]),
    .c     (rows[7]),
    .sum   (level2_high_sum),
    .carry (level2_high_carry)
  );

  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level3 (
    .a     (level2_low_sum),
    .b     (level2_low_carry),
    .c     (level2_high_sum),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level4 (
    .a     (level3_sum),
    .b     (level3_carry),
    .c     (level2_high_carry),
    .sum   (sum),
    .carry (carry)
  );

endmodule
