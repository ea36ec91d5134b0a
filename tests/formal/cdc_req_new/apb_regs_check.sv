// ==========================================================================
// apb_regs_check.sv     Clocks and resets around the register miter
// ==========================================================================

module apb_regs_check #(
  parameter RESET_CLKS  = 32,
  parameter RESET_PCLKS = 6
) (
  input         rst_n,
  input         presetn,
  input         pclk,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input         frame_start,
  input         busy,
  input         ev_frame_done,
  input         ev_ring_clamp,
  input         ev_col_clamp,
  input         tbl_ack,
  input  [7:0]  tbl_rdata
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // clk changes at every step and pclk may change at any step, so every
  // order of the two clocks' edges is covered for any pclk up to clk's rate.
  reg clk       = 1'b0;
  reg clk_last  = 1'b0;
  reg pclk_last = 1'b0;

  always @($global_clock) begin
    clk       <= !clk;
    clk_last  <= clk;
    pclk_last <= pclk;
  end

  wire clk_rise  = clk & !clk_last;
  wire pclk_rise = pclk & !pclk_last;

  // --------------------------------------------------------------------------
  // Reset lengths
  // --------------------------------------------------------------------------

  // Both resets are low at power-up. Every later pulse lasts at least 32
  // clk and 6 pclk cycles (interface datasheet, section 5). The first may
  // be shorter, because every flip-flop starts at 0. The counters saturate
  // above both minimums.
  reg       rst_n_last   = 1'b0;
  reg       presetn_last = 1'b0;
  reg       core_started = 1'b0;
  reg       apb_started  = 1'b0;
  reg [5:0] core_clks    = 6'd0;
  reg [2:0] core_pclks   = 3'd0;
  reg [5:0] apb_clks     = 6'd0;
  reg [2:0] apb_pclks    = 3'd0;

  initial assume (!rst_n && !presetn);

  always @($global_clock) begin
    rst_n_last   <= rst_n;
    presetn_last <= presetn;
    if (rst_n)
      core_started <= 1'b1;
    if (presetn)
      apb_started <= 1'b1;

    if (rst_n) begin
      core_clks  <= 6'd0;
      core_pclks <= 3'd0;
    end else begin
      if (clk_rise && core_clks != 6'd63)
        core_clks <= core_clks + 6'd1;
      if (pclk_rise && core_pclks != 3'd7)
        core_pclks <= core_pclks + 3'd1;
    end

    if (presetn) begin
      apb_clks  <= 6'd0;
      apb_pclks <= 3'd0;
    end else begin
      if (clk_rise && apb_clks != 6'd63)
        apb_clks <= apb_clks + 6'd1;
      if (pclk_rise && apb_pclks != 3'd7)
        apb_pclks <= apb_pclks + 3'd1;
    end
  end

  always @* begin
    if (rst_n && !rst_n_last && core_started)
      assume (core_clks >= RESET_CLKS && core_pclks >= RESET_PCLKS);
    if (presetn && !presetn_last && apb_started)
      assume (apb_clks >= RESET_CLKS && apb_pclks >= RESET_PCLKS);
  end

  // --------------------------------------------------------------------------
  // Reset synchronizers, as in hdr_engine
  // --------------------------------------------------------------------------

  wire core_rst;
  wire apb_reset;
  wire core_reset_p;
  wire apb_reset_c;

  reset_sync u_reset_core   (.clk(clk),  .rst_n(rst_n),   .reset(core_rst));
  reset_sync u_reset_apb    (.clk(pclk), .rst_n(presetn), .reset(apb_reset));
  reset_sync u_reset_core_p (.clk(pclk), .rst_n(rst_n),   .reset(core_reset_p));
  reset_sync u_reset_apb_c  (.clk(clk),  .rst_n(presetn), .reset(apb_reset_c));

  // --------------------------------------------------------------------------
  // Original and mutant
  // --------------------------------------------------------------------------

  // The miter asserts that every output and every register but the mutated
  // one are equal in both copies.
  miter u_miter (
    .in_pclk          (pclk),
    .in_apb_reset     (apb_reset),
    .in_core_reset_p  (core_reset_p),
    .in_apb_psel      (apb_psel),
    .in_apb_penable   (apb_penable),
    .in_apb_pwrite    (apb_pwrite),
    .in_apb_paddr     (apb_paddr),
    .in_apb_pwdata    (apb_pwdata),
    .in_clk           (clk),
    .in_core_rst      (core_rst),
    .in_apb_reset_c   (apb_reset_c),
    .in_frame_start   (frame_start),
    .in_busy          (busy),
    .in_ev_frame_done (ev_frame_done),
    .in_ev_ring_clamp (ev_ring_clamp),
    .in_ev_col_clamp  (ev_col_clamp),
    .in_tbl_ack       (tbl_ack),
    .in_tbl_rdata     (tbl_rdata)
  );

endmodule
