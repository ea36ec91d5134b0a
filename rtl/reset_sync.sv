// ==========================================================================
// reset_sync.sv     Reset synchronizer, asynchronous assertion
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  // Asynchronous assertion and synchronous release. These flip-flops keep
  // their reset pin and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset = ~stage2_n;

endmodule
