// ==========================================================================
// weighted_sum.sv     Weighted sum and weight sum of three exposures
// ==========================================================================

module weighted_sum #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  input  logic [2:0][7:0]       weights,
  input  logic [2:0][23:0]      normalized,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [9:0]            remainder,
  output logic [23:0]           numerator_low,
  output logic [9:0]            divisor,
  output logic [11:0]           divisor_triple
);

  logic [2:0][31:0]     product_sum;
  logic [2:0][31:0]     product_carry;
  logic [2:0][31:0]     product_sum_q;
  logic [2:0][31:0]     product_carry_q;
  logic [9:0]           weight_total;
  logic [23:0]          short_normalized;
  logic [33:0]          level1_low_sum;
  logic [33:0]          level1_low_carry;
  logic [33:0]          level1_high_sum;
  logic [33:0]          level1_high_carry;
  logic [33:0]          level2_sum;
  logic [33:0]          level2_carry;
  logic [33:0]          level3_sum;
  logic [33:0]          level3_carry;
  logic                 weight_zero;
  logic [9:0]           divisor_used;
  logic [33:0]          pair_sum;
  logic [33:0]          pair_carry;
  logic [9:0]           pair_divisor;
  logic [11:0]          pair_triple;
  logic [24:0]          low_add;
  logic [23:0]          low_q;
  logic                 low_carry_out;
  logic [9:0]           high_sum;
  logic [9:0]           high_carry;
  logic [9:0]           low_divisor;
  logic [11:0]          low_triple;
  logic [3:0][TAG_WIDTH-1:0] tag;

  // --------------------------------------------------------------------------
  // Stage 1: products as carry-save pairs, weight sum
  // --------------------------------------------------------------------------

  for (genvar exposure = 0; exposure < 3; exposure++) begin : g_product
    carry_save_multiplier #(.A_WIDTH(24)) u_product (
      .a     (normalized[exposure]),
      .b     (weights[exposure]),
      .sum   (product_sum[exposure]),
      .carry (product_carry[exposure])
    );
  end

  always_ff @(posedge clk) begin
    product_sum_q    <= product_sum;
    product_carry_q  <= product_carry;
    weight_total     <= {2'd0, weights[0]} + {2'd0, weights[1]} + {2'd0, weights[2]};
    short_normalized <= normalized[2];
  end

  // --------------------------------------------------------------------------
  // Stage 2: six rows to one pair, divisor and its triple
  // --------------------------------------------------------------------------

  carry_save_adder #(.WIDTH(34)) u_level1_low (
    .a     ({2'd0, product_sum_q[0]}),
    .b     ({2'd0, product_carry_q[0]}),
    .c     ({2'd0, product_sum_q[1]}),
    .sum   (level1_low_sum),
    .carry (level1_low_carry)
  );

  carry_save_adder #(.WIDTH(34)) u_level1_high (
    .a     ({2'd0, product_carry_q[1]}),
    .b     ({2'd0, product_sum_q[2]}),
    .c     ({2'd0, product_carry_q[2]}),
    .sum   (level1_high_sum),
    .carry (level1_high_carry)
  );

  carry_save_adder #(.WIDTH(34)) u_level2 (
    .a     (level1_low_sum),
    .b     (level1_low_carry),
    .c     (level1_high_sum),
    .sum   (level2_sum),
    .carry (level2_carry)
  );

  carry_save_adder #(.WIDTH(34)) u_level3 (
    .a     (level2_sum),
    .b     (level2_carry),
    .c     (level1_high_carry),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  // With every smoothed weight at 0 all products are 0. The short
  // exposure's value then enters as the numerator over a divisor of 1, so
  // the divider itself returns it.
  assign weight_zero  = weight_total == 10'd0;
  assign divisor_used = {weight_total[9:1], weight_total[0] | weight_zero};

  always_ff @(posedge clk) begin
    pair_sum     <= weight_zero ? {10'd0, short_normalized} : level3_sum;
    pair_carry   <= level3_carry;
    pair_divisor <= divisor_used;
    pair_triple  <= {2'd0, divisor_used} + {1'd0, divisor_used, 1'b0};
  end

  // --------------------------------------------------------------------------
  // Stage 3: low 24 bits carry-propagated
  // --------------------------------------------------------------------------

  assign low_add = {1'b0, pair_sum[23:0]} + {1'b0, pair_carry[23:0]};

  always_ff @(posedge clk) begin
    low_q         <= low_add[23:0];
    low_carry_out <= low_add[24];
    high_sum      <= pair_sum[33:24];
    high_carry    <= pair_carry[33:24];
    low_divisor   <= pair_divisor;
    low_triple    <= pair_triple;
  end

  // --------------------------------------------------------------------------
  // Stage 4: high 10 bits, the divider's first remainder
  // --------------------------------------------------------------------------

  // The weighted mean never exceeds the largest normalized value, so the
  // top 10 bits of the numerator are below the divisor.
  always_ff @(posedge clk) begin
    remainder      <= high_sum + high_carry + {9'd0, low_carry_out};
    numerator_low  <= low_q;
    divisor        <= low_divisor;
    divisor_triple <= low_triple;
  end

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag <= '0;
    end else begin
      tag <= {tag[2:0], in_tag};
    end
  end

  assign out_tag = tag[3];

endmodule
