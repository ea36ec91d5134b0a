// ==========================================================================
// clock_gate.sv     Integrated clock gate with scan enable
// ==========================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open during reset, because the scan flip-flops have no
  // reset pin and gated registers are cleared by the synchronous reset.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
