// ==========================================================================
// apb_regs_view.sv     Register block as seen by the merge
// ==========================================================================

module apb_regs_view #(
  parameter int WT_ENTRIES = 32
) (
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         core_reset_p,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         clk,
  input  logic         core_rst,
  input  logic         apb_reset_c,
  input  logic         frame_start,
  input  logic         busy,
  input  logic         ev_frame_done,
  input  logic         ev_ring_clamp,
  input  logic         ev_col_clamp,
  output logic [1:0]   ctrl,
  output logic [211:0] cfg,

  output logic         tbl_req,
  output logic [17:0]  tbl_fields,
  input  logic         tbl_ack,
  input  logic [7:0]   tbl_rdata
);

  logic [17:0] fields;

  apb_regs #(
    .WT_ENTRIES (WT_ENTRIES)
  ) u_apb_regs (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .core_reset_p     (core_reset_p),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk              (clk),
    .core_rst         (core_rst),
    .apb_reset_c      (apb_reset_c),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .busy             (busy),
    .ev_frame_done    (ev_frame_done),
    .ev_ring_clamp    (ev_ring_clamp),
    .ev_col_clamp     (ev_col_clamp),
    .ctrl_enable      (ctrl[0]),
    .ctrl_hold        (ctrl[1]),
    .cfg_stripes      (cfg[4:0]),
    .cfg_rows         (cfg[16:5]),
    .cfg_cx           (cfg[28:17]),
    .cfg_cy           (cfg[40:29]),
    .cfg_focal        (cfg[63:41]),
    .cfg_inv_focal    (cfg[86:64]),
    .cfg_track_origin (cfg[109:87]),
    .cfg_line_step    (cfg[125:110]),
    .cfg_row_offset   (cfg[161:126]),
    .cfg_gain         (cfg[209:162]),
    .cfg_dbg_sel      (cfg[211:210]),
    .tbl_req          (tbl_req),
    .tbl_write        (fields[0]),
    .tbl_exp          (fields[2:1]),
    .tbl_index        (fields[9:3]),
    .tbl_wdata        (fields[17:10]),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata)
  );

  // The merge samples the table fields only with tbl_req, so only then
  // are they compared.
  assign tbl_fields = tbl_req ? fields : '0;

endmodule
