// ==========================================================================
// carry_save_adder.sv     Three-to-two carry-save adder row
// ==========================================================================

module carry_save_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum      = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The carry out of the top bit is dropped, so WIDTH must hold the exact
  // sum of the three inputs.
  assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
