// ==========================================================================
// gain_multiplier.sv     Exposure-ratio normalization in three stages
// ==========================================================================

module gain_multiplier (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [15:0] gain,
  output logic [23:0] normalized
);

  logic [23:0] low_sum;
  logic [23:0] low_carry;
  logic [23:0] high_sum;
  logic [23:0] high_carry;
  logic [23:0] low_sum_q;
  logic [23:0] low_carry_q;
  logic [23:0] high_sum_q;
  logic [23:0] high_carry_q;
  logic [31:0] merge_sum;
  logic [31:0] merge_carry;
  logic [31:0] pair_sum;
  logic [31:0] pair_carry;
  logic [31:0] pair_sum_q;
  logic [31:0] pair_carry_q;
  logic [31:0] product;

  // --------------------------------------------------------------------------
  // Stage 1: one 16 x 8 reduction per gain byte
  // --------------------------------------------------------------------------

  carry_save_multiplier #(.A_WIDTH(16)) u_low (
    .a     (sample),
    .b     (gain[7:0]),
    .sum   (low_sum),
    .carry (low_carry)
  );

  carry_save_multiplier #(.A_WIDTH(16)) u_high (
    .a     (sample),
    .b     (gain[15:8]),
    .sum   (high_sum),
    .carry (high_carry)
  );

  always_ff @(posedge clk) begin
    low_sum_q    <= low_sum;
    low_carry_q  <= low_carry;
    high_sum_q   <= high_sum;
    high_carry_q <= high_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 2: four rows to one carry-save pair
  // --------------------------------------------------------------------------

  carry_save_adder #(.WIDTH(32)) u_merge (
    .a     ({8'd0, low_sum_q}),
    .b     ({8'd0, low_carry_q}),
    .c     ({high_sum_q, 8'd0}),
    .sum   (merge_sum),
    .carry (merge_carry)
  );

  carry_save_adder #(.WIDTH(32)) u_pair (
    .a     (merge_sum),
    .b     (merge_carry),
    .c     ({high_carry_q, 8'd0}),
    .sum   (pair_sum),
    .carry (pair_carry)
  );

  always_ff @(posedge clk) begin
    pair_sum_q   <= pair_sum;
    pair_carry_q <= pair_carry;
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry-propagate add, fraction dropped
  // --------------------------------------------------------------------------

  assign product = pair_sum_q + pair_carry_q;

  always_ff @(posedge clk) begin
    normalized <= product[31:8];
  end

endmodule
