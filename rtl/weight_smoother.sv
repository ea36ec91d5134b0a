// ==========================================================================
// weight_smoother.sv     Symmetric 5-tap weight low-pass in three stages
// ==========================================================================

module weight_smoother (
  input  logic           clk,
  input  logic [4:0][7:0] taps,
  output logic [7:0]      smoothed
);

  logic [7:0]  centre;
  logic [8:0]  inner_pair;
  logic [8:0]  outer_pair;
  logic [14:0] centre_term;
  logic [14:0] inner_term;
  logic [11:0] outer_term;
  logic [17:0] accumulator;
  logic        negative;
  logic        overflow;

  // The coefficients (-6, 36, 68, 36, -6) / 128 are canonic signed digits,
  // the taps are folded for symmetry and every product is a shift and add,
  // as in "Implementación de Filtros FIR sobre FPGA" (INTI, 2013), section
  // "Codificación: Canonic Signed Digit". Rounding and saturation follow
  // section "Overflow y Ajuste de Salida" of the same document.

  // Folded taps
  always_ff @(posedge clk) begin
    centre     <= taps[2];
    inner_pair <= {1'b0, taps[1]} + {1'b0, taps[3]};
    outer_pair <= {1'b0, taps[0]} + {1'b0, taps[4]};
  end

  // 68 = 2^6 + 2^2, 36 = 2^5 + 2^2, 6 = 2^3 - 2^1
  always_ff @(posedge clk) begin
    centre_term <= {1'b0, centre, 6'd0} + {5'd0, centre, 2'd0};
    inner_term  <= {1'b0, inner_pair, 5'd0} + {4'd0, inner_pair, 2'd0};
    outer_term  <= {outer_pair, 3'd0} - {2'd0, outer_pair, 1'd0};
  end

  // Round half up, then saturate to 0..255
  assign accumulator = {3'd0, centre_term} + {3'd0, inner_term} - {6'd0, outer_term} + 18'd64;
  assign negative    = accumulator[17];
  assign overflow    = accumulator[16] | accumulator[15];

  always_ff @(posedge clk) begin
    if (negative) begin
      smoothed <= 8'd0;
    end else if (overflow) begin
      smoothed <= 8'd255;
    end else begin
      smoothed <= accumulator[14:7];
    end
  end

endmodule
