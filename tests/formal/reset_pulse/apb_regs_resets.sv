// ==========================================================================
// apb_regs_resets.sv     Register block behind the top-level reset synchronizers
// ==========================================================================

module apb_regs_resets #(
  parameter int WT_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_p,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        presetn_c,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        frame_start,
  input  logic        busy,
  input  logic        ev_frame_done,
  input  logic        ev_ring_clamp,
  input  logic        ev_col_clamp,
  input  logic        tbl_ack,
  input  logic [7:0]  tbl_rdata,

  // Crossing, for the monitor
  output logic        cross_start,
  output logic        cross_reset,
  output logic [9:0]  start_addr,
  output logic [31:0] start_wdata,
  output logic        start_write,
  output logic        access,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  output logic        access_write,
  output logic        clk_reset,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_slverr
);

  // --------------------------------------------------------------------------
  // Resets, as in hdr_engine
  // --------------------------------------------------------------------------

  // In hdr_engine rst_n_p is rst_n and presetn_c is presetn. The separate
  // ports let a pulse reach one synchronizer of a pin and not the other.

  logic core_rst;
  logic apb_reset;
  logic core_reset_p;
  logic apb_reset_c;

  reset_sync u_reset_core (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_rst)
  );

  reset_sync u_reset_apb (
    .clk   (pclk),
    .rst_n (presetn),
    .reset (apb_reset)
  );

  reset_sync u_reset_core_p (
    .clk   (pclk),
    .rst_n (rst_n_p),
    .reset (core_reset_p)
  );

  reset_sync u_reset_apb_c (
    .clk   (clk),
    .rst_n (presetn_c),
    .reset (apb_reset_c)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  logic         apb_irq;
  logic [1:0]   ctrl;
  logic [211:0] cfg;
  logic         tbl_req;
  logic [17:0]  tbl_fields;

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
    .tbl_write        (tbl_fields[0]),
    .tbl_exp          (tbl_fields[2:1]),
    .tbl_index        (tbl_fields[9:3]),
    .tbl_wdata        (tbl_fields[17:10]),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata)
  );

  // --------------------------------------------------------------------------
  // Handshake taps
  // --------------------------------------------------------------------------

  assign cross_start  = u_apb_regs.u_cdc.start;
  assign cross_reset  = u_apb_regs.u_cdc.pclk_reset;
  assign start_addr   = u_apb_regs.u_cdc.addr;
  assign start_wdata  = u_apb_regs.u_cdc.wdata;
  assign start_write  = u_apb_regs.u_cdc.write;
  assign access       = u_apb_regs.u_cdc.access;
  assign access_addr  = u_apb_regs.u_cdc.access_addr;
  assign access_wdata = u_apb_regs.u_cdc.access_wdata;
  assign access_write = u_apb_regs.u_cdc.access_write;
  assign clk_reset    = u_apb_regs.u_cdc.clk_reset;
  assign done         = u_apb_regs.u_cdc.done;
  assign done_rdata   = u_apb_regs.u_cdc.done_rdata;
  assign done_slverr  = u_apb_regs.u_cdc.done_slverr;

endmodule
