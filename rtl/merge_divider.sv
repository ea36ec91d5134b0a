// ==========================================================================
// merge_divider.sv     Radix-4 restoring divider, two quotient bits per stage
// ==========================================================================

module merge_divider #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [9:0]           in_remainder,
  input  logic [23:0]          in_numerator,
  input  logic [9:0]           in_divisor,
  input  logic [11:0]          in_divisor_triple,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [23:0]          quotient
);

  localparam int STAGES = 12;

  logic [9:0]           stage_remainder [STAGES];
  logic [23:0]          stage_bits      [STAGES];
  logic [9:0]           stage_divisor   [STAGES];
  logic [11:0]          stage_triple    [STAGES];
  logic [TAG_WIDTH-1:0] stage_tag       [STAGES];
  logic [11:0]          partial         [STAGES];
  logic [12:0]          minus_one       [STAGES];
  logic [12:0]          minus_two       [STAGES];
  logic [12:0]          minus_three     [STAGES];
  logic [12:0]          subtrahend      [STAGES][3];
  logic [6:0]           trial_low       [STAGES][3];
  logic [6:0]           trial_high      [STAGES][3];
  logic [6:0]           trial_borrow    [STAGES][3];
  logic [12:0]          trial           [STAGES][3];
  logic [9:0]           next_remainder  [STAGES];
  logic [1:0]           digit           [STAGES];
  logic [9:0]           held_remainder  [STAGES];
  logic [23:0]          held_bits       [STAGES];
  logic [9:0]           held_divisor    [STAGES];
  logic [11:0]          held_triple     [STAGES];
  logic [TAG_WIDTH-1:0] held_tag        [STAGES];

  // --------------------------------------------------------------------------
  // Stage inputs
  // --------------------------------------------------------------------------

  // held_bits shifts the numerator out at the top and the quotient in at
  // the bottom, two bits per stage.
  always_comb begin
    stage_remainder[0] = in_remainder;
    stage_bits[0]      = in_numerator;
    stage_divisor[0]   = in_divisor;
    stage_triple[0]    = in_divisor_triple;
    stage_tag[0]       = in_tag;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_remainder[stage] = held_remainder[stage-1];
      stage_bits[stage]      = held_bits[stage-1];
      stage_divisor[stage]   = held_divisor[stage-1];
      stage_triple[stage]    = held_triple[stage-1];
      stage_tag[stage]       = held_tag[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Quotient digit
  // --------------------------------------------------------------------------

  // The three trial subtractions run in parallel, so a stage holds one
  // 13-bit subtract and a select. The remainder entering the first stage
  // must be below the divisor, or the quotient overflows 24 bits. Each
  // subtract is split at bit 6 and its upper half formed for both borrows,
  // because the synthesis flow builds a plain ripple chain.
  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      partial[stage]       = {stage_remainder[stage], stage_bits[stage][23:22]};
      subtrahend[stage][0] = {3'd0, stage_divisor[stage]};
      subtrahend[stage][1] = {2'd0, stage_divisor[stage], 1'b0};
      subtrahend[stage][2] = {1'b0, stage_triple[stage]};
      for (int index = 0; index < 3; index++) begin
        trial_low[stage][index]    = {1'b0, partial[stage][5:0]} - {1'b0, subtrahend[stage][index][5:0]};
        trial_high[stage][index]   = {1'b0, partial[stage][11:6]} - subtrahend[stage][index][12:6];
        trial_borrow[stage][index] = {1'b0, partial[stage][11:6]} - subtrahend[stage][index][12:6] - 7'd1;
        if (trial_low[stage][index][6])
          trial[stage][index] = {trial_borrow[stage][index], trial_low[stage][index][5:0]};
        else
          trial[stage][index] = {trial_high[stage][index], trial_low[stage][index][5:0]};
      end
      minus_one[stage]   = trial[stage][0];
      minus_two[stage]   = trial[stage][1];
      minus_three[stage] = trial[stage][2];
      if (!minus_three[stage][12]) begin
        digit[stage]          = 2'd3;
        next_remainder[stage] = minus_three[stage][9:0];
      end else if (!minus_two[stage][12]) begin
        digit[stage]          = 2'd2;
        next_remainder[stage] = minus_two[stage][9:0];
      end else if (!minus_one[stage][12]) begin
        digit[stage]          = 2'd1;
        next_remainder[stage] = minus_one[stage][9:0];
      end else begin
        digit[stage]          = 2'd0;
        next_remainder[stage] = partial[stage][9:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      held_remainder[stage] <= next_remainder[stage];
      held_bits[stage]      <= {stage_bits[stage][21:0], digit[stage]};
      held_divisor[stage]   <= stage_divisor[stage];
      held_triple[stage]    <= stage_triple[stage];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      if (core_rst) begin
        held_tag[stage] <= '0;
      end else begin
        held_tag[stage] <= stage_tag[stage];
      end
    end
  end

  assign out_tag  = held_tag[STAGES-1];
  assign quotient = held_bits[STAGES-1];

endmodule
