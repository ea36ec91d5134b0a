// ==========================================================================
// hdr_engine_xcheck.sv     Four-state check of control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module hdr_engine_xcheck;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_NS      = 0.926;
  localparam real PCLK_NS     = 5.0;
  localparam real RESET_NS    = 60.0;
  localparam real RUN_NS      = 3000.0;
  localparam int  ACTED_EDGES = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg          clk         = 1'b0;
  reg          pclk        = 1'b0;
  reg          rst_n       = 1'b1;
  reg          presetn     = 1'b1;
  reg          sin_valid   = 1'b0;
  reg          sin_first   = 1'b0;
  reg  [63:0]  sin_data    = 64'h0;
  reg          gyro_valid  = 1'b0;
  reg  [79:0]  gyro_data   = 80'h0;
  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite  = 1'b0;
  reg  [11:0]  apb_paddr   = 12'h0;
  reg  [31:0]  apb_pwdata  = 32'h0;
  reg          mout_ready  = 1'b1;

  wire [7:0]   scan_out;
  wire         sin_ready;
  wire         gyro_ready;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire         mout_valid;
  wire         mout_first;
  wire [23:0]  mout_data;
  wire         dbg_coord_valid;
  wire [4:0]   dbg_coord_slot;
  wire [7:0]   dbg_coord_col;
  wire         dbg_sample_valid;
  wire [15:0]  dbg_sample;

  hdr_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (1'b0),
    .scan_in          (8'h0),
    .scan_out         (scan_out),
    .sin_valid        (sin_valid),
    .sin_ready        (sin_ready),
    .sin_first        (sin_first),
    .sin_data         (sin_data),
    .gyro_valid       (gyro_valid),
    .gyro_ready       (gyro_ready),
    .gyro_data        (gyro_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .mout_valid       (mout_valid),
    .mout_ready       (mout_ready),
    .mout_first       (mout_first),
    .mout_data        (mout_data),
    .dbg_coord_valid  (dbg_coord_valid),
    .dbg_coord_slot   (dbg_coord_slot),
    .dbg_coord_col    (dbg_coord_col),
    .dbg_sample_valid (dbg_sample_valid),
    .dbg_sample       (dbg_sample)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(1.7);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Edges are counted from the falling reset, whose synchronizers assert at
  // once and are applied at the next edge; a few edges of margin follow.
  // The test is an XOR reduction because Icarus 13 gives $isunknown of a
  // concatenation as 1 even when every bit is known.
  integer clk_edges  = 0;
  integer pclk_edges = 0;
  integer errors     = 0;
  reg     armed      = 1'b0;

  always @(posedge clk) begin
    if (armed)
      clk_edges = clk_edges + 1;
    if (armed && clk_edges > ACTED_EDGES) begin
      if ((^{sin_ready, gyro_ready, mout_valid, mout_first, dbg_coord_valid, dbg_sample_valid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at %0.3f ns: sin_ready %b gyro_ready %b mout_valid %b mout_first %b dbg_coord_valid %b dbg_sample_valid %b",
                   $realtime, sin_ready, gyro_ready, mout_valid, mout_first, dbg_coord_valid, dbg_sample_valid);
      end
    end
  end

  always @(posedge pclk) begin
    if (armed)
      pclk_edges = pclk_edges + 1;
    if (armed && pclk_edges > ACTED_EDGES) begin
      if ((^{apb_pready, apb_pslverr, apb_irq}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("X at %0.3f ns: apb_pready %b apb_pslverr %b apb_irq %b",
                   $realtime, apb_pready, apb_pslverr, apb_irq);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(1.0);
    rst_n   = 1'b0;
    presetn = 1'b0;
    armed   = 1'b1;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(RUN_NS);
    $display("%0d clk and %0d pclk edges checked, %0d with an unknown control output",
             clk_edges - ACTED_EDGES, pclk_edges - ACTED_EDGES, errors);
    if (errors != 0)
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
