// ==========================================================================
// scan_shift_tb.sv     Scan shift testbench of the hdr_engine netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD       = 10.0;
  // 32 clk cycles and 6 pclk cycles at least, both clocks at the shift period
  localparam int  RESET_CYCLES = 40;
  localparam int  DEPTH        = 1 << 18;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b0;
  logic       presetn = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  logic [7:0] stimulus [DEPTH];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  // Both clocks in phase at the shift period
  always #(PERIOD / 2) begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  hdr_engine dut (
`include "tied_inputs.svh"
    .clk      (clk),
    .pclk     (pclk),
    .rst_n    (rst_n),
    .presetn  (presetn),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +stimulus=FILE +response=FILE +cycles=N");
    if (cycles < 1 || cycles > DEPTH)
      $fatal(1, "cycles must lie in 1..%0d", DEPTH);
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "cannot write %s", response_file);

    // Reset, then shift
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    scan_en = 1'b1;

    // Observe before the next rising edge, then drive the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(response, "%02x\n", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(response);
    $finish;
  end

endmodule
