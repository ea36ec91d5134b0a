// ==========================================================================
// tb_pose_multiplier.sv     Self-checking testbench of the pose multiplier
// ==========================================================================

`timescale 1ns / 1ps

module tb_pose_multiplier;

  localparam int LATENCY = 4;
  localparam int COUNT   = 20000;

  logic        clk;
  logic [23:0] a;
  logic [23:0] b;
  logic        round_up;
  logic        low_half;
  logic        shift;
  logic        invert;
  logic [23:0] product;

  pose_multiplier dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.463 clk = ~clk;
  end

  function automatic logic [23:0] reference(logic [23:0] x, logic [23:0] y,
                                            logic up, logic low);
    longint full;
    full = longint'($signed(x)) * longint'($signed(y));
    if (low) begin
      return full[23:0];
    end else if (up) begin
      return -((-full) >>> 22);
    end else begin
      return full >>> 22;
    end
  endfunction

  // Corner operands
  function automatic logic [23:0] operand();
    case ($urandom_range(7))
      0:       return 24'h800000;
      1:       return 24'h7FFFFF;
      2:       return 24'hFFFFFF;
      3:       return 24'h400000;
      4:       return {$urandom_range(1) ? 8'hFF : 8'h00, 16'($urandom())};
      default: return 24'($urandom());
    endcase
  endfunction

  logic [23:0] pending [0:LATENCY-1];
  int          passed;
  int          failed;

  initial begin
    passed = 0;
    failed = 0;
    a = '0;
    b = '0;
    round_up = 1'b0;
    low_half = 1'b0;
    shift = 1'b0;
    invert = 1'b0;
    for (int k = 0; k < LATENCY; k++) begin
      pending[k] = 'x;
    end
    for (int n = 0; n < COUNT + LATENCY; n++) begin
      @(posedge clk);
      #0.1;
      if (n >= LATENCY) begin
        if (product !== pending[LATENCY - 1]) begin
          failed++;
          if (failed <= 10) begin
            $display("ERROR: product %h, expected %h", product, pending[LATENCY - 1]);
          end
        end else begin
          passed++;
        end
      end
      for (int k = LATENCY - 1; k > 0; k--) begin
        pending[k] = pending[k - 1];
      end
      a = operand();
      b = operand();
      round_up = $urandom_range(1);
      low_half = !round_up && $urandom_range(2) == 0;
      shift = !low_half && $urandom_range(1);
      invert = $urandom_range(1);
      pending[0] = (reference(a, b, round_up, low_half) << shift) ^ {24{invert}};
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
