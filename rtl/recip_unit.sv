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
  // Input register
  // ------------------------------------------------------------------------

  logic [23:0] granted_w;
  logic [2:0]  input_lane;
  logic [22:0] input_divisor;

  assign granted_w = rq_w[grant_lane];

  always_ff @(posedge clk) begin
    if (core_rst)
      input_lane <= 3'b000;
    else
      input_lane <= grant;
  end

  always_ff @(posedge clk) begin
    input_divisor <= granted_w[22:0];
  end

  // ------------------------------------------------------------------------
  // Non-restoring steps
  // ------------------------------------------------------------------------

  // Every dividend bit brought down is 1, so a step forms 2R + 1 and adds
  // the divisor when R is negative, subtracts it otherwise. The remainder
  // stays within [-divisor, divisor) and its sign is the complement of the
  // quotient bit. The first step starts from 2^21 - 1, the dividend above
  // the quotient.
  function automatic logic [23:0] divide_step(
    input logic [23:0] remainder,
    input logic [22:0] divisor
  );
    logic        negative;
    logic [25:0] total;

    negative = remainder[23];
    total    = {remainder, 2'b11} + {{2{!negative}}, {23{!negative}} ^ divisor, !negative};
    return total[24:1];
  endfunction

  logic [2:0]  stage_lane      [1:BITS-1];
  logic [22:0] stage_divisor   [1:BITS-1];
  logic [23:0] stage_remainder [1:BITS-1];
  logic [23:0] stage_quotient  [1:BITS-1];
  logic [23:0] step            [1:BITS];

  assign step[1] = divide_step(24'h1FFFFF, input_divisor);

  always_ff @(posedge clk) begin
    if (core_rst)
      stage_lane[1] <= 3'b000;
    else
      stage_lane[1] <= input_lane;
  end

  always_ff @(posedge clk) begin
    stage_divisor[1]   <= input_divisor;
    stage_remainder[1] <= step[1];
    stage_quotient[1]  <= {23'd0, !step[1][23]};
  end

  for (genvar k = 2; k <= BITS; k++) begin : g_step
    assign step[k] = divide_step(stage_remainder[k-1], stage_divisor[k-1]);

    if (k < BITS) begin : g_stage
      logic [23:0] quotient_before;
      logic [23:0] step_here;

      assign quotient_before = stage_quotient[k-1];
      assign step_here       = step[k];

      always_ff @(posedge clk) begin
        if (core_rst)
          stage_lane[k] <= 3'b000;
        else
          stage_lane[k] <= stage_lane[k-1];
      end

      always_ff @(posedge clk) begin
        stage_divisor[k]   <= stage_divisor[k-1];
        stage_remainder[k] <= step_here;
        stage_quotient[k]  <= {quotient_before[22:0], !step_here[23]};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  logic [23:0] quotient_last;
  logic [23:0] step_last;

  assign quotient_last = stage_quotient[BITS-1];
  assign step_last     = step[BITS];

  always_ff @(posedge clk) begin
    if (core_rst)
      rs_valid <= 3'b000;
    else
      rs_valid <= stage_lane[BITS-1];
  end

  always_ff @(posedge clk) begin
    rs_r <= {quotient_last[22:0], !step_last[23]};
  end

endmodule
