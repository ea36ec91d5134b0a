// ==========================================================================
// recip_unit.sv     Pipelined reciprocal shared by the warp generators
// ==========================================================================

module recip_unit (
  input  logic             clk,
  input  logic             core_rst,
  input  logic [2:0]       rq_valid,
  output logic [2:0]       rq_ready,
  input  logic [2:0][23:0] rq_w,
  output logic [2:0]       rs_valid,
  output logic [23:0]      rs_r
);

  // One quotient bit per stage
  localparam int BITS = 24;

  // ------------------------------------------------------------------------
  // Round-robin arbitration
  // ------------------------------------------------------------------------

  logic [1:0] last_lane;
  logic [2:0] grant;
  logic [1:0] grant_lane;

  always_comb begin
    case (last_lane)
      2'd0:    grant = rq_valid[1] ? 3'b010 : rq_valid[2] ? 3'b100 : {2'b00, rq_valid[0]};
      2'd1:    grant = rq_valid[2] ? 3'b100 : rq_valid[0] ? 3'b001 : {1'b0, rq_valid[1], 1'b0};
      default: grant = rq_valid[0] ? 3'b001 : rq_valid[1] ? 3'b010 : {rq_valid[2], 2'b00};
    endcase
  end

  assign grant_lane = grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;
  assign rq_ready   = grant;

  always_ff @(posedge clk) begin
    if (core_rst)
      last_lane <= 2'd2;
    else if (grant != 3'b000)
      last_lane <= grant_lane;
  end

  // ------------------------------------------------------------------------
  // Non-restoring steps
  // ------------------------------------------------------------------------

  // Every dividend bit brought down is 1, so a step forms 2R + 1 and adds
  // the divisor when R is negative, subtracts it otherwise. The remainder
  // stays within [-divisor, divisor) and its sign is the complement of the
  // quotient bit.
  //
  // Each 24-bit add is split at bit 12. The upper half is registered for
  // both carries from the lower half, and the next step selects it. Keeping
  // the select behind the register holds every step to a 13-bit carry
  // chain, which synthesis cannot merge back into one 25-bit chain. The
  // sign is also registered on its own, selected at the end of the step,
  // because it controls all 24 bits of the next add.
  typedef struct packed {
    logic        negative;
    logic [11:0] high_set;
    logic [11:0] high_clear;
    logic        carry;
    logic [11:0] low;
  } split_remainder_t;

  function automatic logic [23:0] joined(input split_remainder_t split);
    if (split.carry)
      return {split.high_set, split.low};
    else
      return {split.high_clear, split.low};
  endfunction

  function automatic split_remainder_t divide_step(
    input split_remainder_t previous,
    input logic [22:0]      divisor
  );
    logic [23:0]      remainder;
    logic             subtract;
    logic [23:0]      doubled;
    logic [23:0]      operand;
    logic [13:0]      low_sum;
    logic [12:0]      high_clear_sum;
    logic [12:0]      high_set_sum;
    split_remainder_t next;

    remainder = joined(previous);
    subtract  = !previous.negative;
    doubled   = {remainder[22:0], 1'b1};
    operand   = {1'b0, divisor} ^ {24{subtract}};

    // Lower half with the subtract as carry in
    low_sum = {1'b0, doubled[11:0], 1'b1} + {1'b0, operand[11:0], subtract};

    // Upper half for both carries
    high_clear_sum = {doubled[23:12], 1'b1} + {operand[23:12], 1'b0};
    high_set_sum   = {doubled[23:12], 1'b1} + {operand[23:12], 1'b1};

    next.negative   = low_sum[13] ? high_set_sum[12] : high_clear_sum[12];
    next.high_set   = high_set_sum[12:1];
    next.high_clear = high_clear_sum[12:1];
    next.carry      = low_sum[13];
    next.low        = low_sum[12:1];
    return next;
  endfunction

  logic [2:0]       stage_lane      [1:BITS];
  logic [22:0]      stage_divisor   [1:BITS-1];
  split_remainder_t stage_remainder [1:BITS];
  logic [23:0]      stage_quotient  [1:BITS];

  // ------------------------------------------------------------------------
  // First step
  // ------------------------------------------------------------------------

  // The first step starts from 2^21 - 1, the dividend above the quotient,
  // and gives 2^22 - 1 - divisor. That is the divisor inverted below bit 22
  // and bit 22 copied above, so it is taken straight from the granted
  // request without an adder.
  logic [23:0]      granted_w;
  logic [22:0]      granted_divisor;
  split_remainder_t first_step;

  assign granted_w       = rq_w[grant_lane];
  assign granted_divisor = granted_w[22:0];

  assign first_step.negative   = granted_divisor[22];
  assign first_step.high_set   = {{2{granted_divisor[22]}}, ~granted_divisor[21:12]};
  assign first_step.high_clear = {{2{granted_divisor[22]}}, ~granted_divisor[21:12]};
  assign first_step.carry      = 1'b0;
  assign first_step.low        = ~granted_divisor[11:0];

  always_ff @(posedge clk) begin
    if (core_rst)
      stage_lane[1] <= 3'b000;
    else
      stage_lane[1] <= grant;
  end

  always_ff @(posedge clk) begin
    stage_divisor[1]   <= granted_divisor;
    stage_remainder[1] <= first_step;
    stage_quotient[1]  <= 24'd0;
  end

  // ------------------------------------------------------------------------
  // Remaining steps
  // ------------------------------------------------------------------------

  for (genvar k = 2; k <= BITS; k++) begin : g_step
    split_remainder_t remainder_before;
    logic [23:0]      quotient_before;

    assign remainder_before = stage_remainder[k-1];
    assign quotient_before  = stage_quotient[k-1];

    always_ff @(posedge clk) begin
      if (core_rst)
        stage_lane[k] <= 3'b000;
      else
        stage_lane[k] <= stage_lane[k-1];
    end

    always_ff @(posedge clk) begin
      stage_remainder[k] <= divide_step(remainder_before, stage_divisor[k-1]);
      stage_quotient[k]  <= {quotient_before[22:0], !remainder_before.negative};
    end

    if (k < BITS) begin : g_divisor
      always_ff @(posedge clk) begin
        stage_divisor[k] <= stage_divisor[k-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  split_remainder_t remainder_last;
  logic [23:0]      quotient_last;

  assign remainder_last = stage_remainder[BITS];
  assign quotient_last  = stage_quotient[BITS];

  always_ff @(posedge clk) begin
    if (core_rst)
      rs_valid <= 3'b000;
    else
      rs_valid <= stage_lane[BITS];
  end

  always_ff @(posedge clk) begin
    rs_r <= {quotient_last[22:0], !remainder_last.negative};
  end

endmodule
