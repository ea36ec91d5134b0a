// ==========================================================================
// hdr_engine.sv     Three-exposure HDR merge engine, top level
// ==========================================================================

module hdr_engine #(
  parameter int WT_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Stripe input
  input  logic         sin_valid,
  output logic         sin_ready,
  input  logic         sin_first,
  input  logic [63:0]  sin_data,

  // Gyro records
  input  logic         gyro_valid,
  output logic         gyro_ready,
  input  logic [79:0]  gyro_data,

  // Register interface
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // Merged output
  output logic         mout_valid,
  input  logic         mout_ready,
  output logic         mout_first,
  output logic [23:0]  mout_data,

  // Debug observation
  output logic         dbg_coord_valid,
  output logic [4:0]   dbg_coord_slot,
  output logic [7:0]   dbg_coord_col,
  output logic         dbg_sample_valid,
  output logic [15:0]  dbg_sample,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ========================================================================
  // Resets
  // ========================================================================

  logic core_rst;
  logic apb_reset;
  logic core_reset_p;
  logic apb_reset_c;

  logic sin_ready_q;
  logic gyro_ready_q;
  logic mout_valid_q;
  logic dbg_coord_valid_q;
  logic dbg_sample_valid_q;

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
    .rst_n (rst_n),
    .reset (core_reset_p)
  );

  reset_sync u_reset_apb_c (
    .clk   (clk),
    .rst_n (presetn),
    .reset (apb_reset_c)
  );

  // ========================================================================
  // Registers
  // ========================================================================

  logic                 frame_start;
  logic                 frame_parity;
  logic                 busy;
  logic                 ev_frame_done;
  logic [2:0]           lane_ring_clamp;
  logic [2:0]           lane_col_clamp;
  logic                 ctrl_enable;
  logic                 ctrl_hold;
  logic [4:0]           cfg_stripes;
  logic [11:0]          cfg_rows;
  logic [11:0]          cfg_cx;
  logic [11:0]          cfg_cy;
  logic [22:0]          cfg_focal;
  logic [22:0]          cfg_inv_focal;
  logic [22:0]          cfg_track_origin;
  logic [15:0]          cfg_line_step;
  logic [2:0][11:0]     cfg_row_offset;
  logic [2:0][15:0]     cfg_gain;
  logic [1:0]           cfg_dbg_sel;
  logic                 tbl_req;
  logic                 tbl_write;
  logic [1:0]           tbl_exp;
  logic [6:0]           tbl_index;
  logic [7:0]           tbl_wdata;
  logic                 tbl_ack;
  logic [7:0]           tbl_rdata;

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
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .busy             (busy),
    .ev_frame_done    (ev_frame_done),
    .ev_ring_clamp    (|lane_ring_clamp),
    .ev_col_clamp     (|lane_col_clamp),
    .ctrl_enable      (ctrl_enable),
    .ctrl_hold        (ctrl_hold),
    .cfg_stripes      (cfg_stripes),
    .cfg_rows         (cfg_rows),
    .cfg_cx           (cfg_cx),
    .cfg_cy           (cfg_cy),
    .cfg_focal        (cfg_focal),
    .cfg_inv_focal    (cfg_inv_focal),
    .cfg_track_origin (cfg_track_origin),
    .cfg_line_step    (cfg_line_step),
    .cfg_row_offset   (cfg_row_offset),
    .cfg_gain         (cfg_gain),
    .cfg_dbg_sel      (cfg_dbg_sel),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_exp          (tbl_exp),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata)
  );

  // ========================================================================
  // Pose
  // ========================================================================

  logic [2:0]   h_valid;
  logic [2:0]   h_ready;
  logic [215:0] h_data;

  pose_unit u_pose_unit (
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .gyro_valid       (gyro_valid),
    .gyro_ready       (gyro_ready_q),
    .gyro_data        (gyro_data),
    .frame_start      (frame_start),
    .frame_parity     (frame_parity),
    .cfg_stripes      (cfg_stripes),
    .cfg_rows         (cfg_rows),
    .cfg_focal        (cfg_focal),
    .cfg_inv_focal    (cfg_inv_focal),
    .cfg_track_origin (cfg_track_origin),
    .cfg_line_step    (cfg_line_step),
    .cfg_row_offset   (cfg_row_offset),
    .h_valid          (h_valid),
    .h_ready          (h_ready),
    .h_data           (h_data)
  );

  // ========================================================================
  // Sequencing and stripe input
  // ========================================================================

  logic [2:0]       rng_valid;
  logic [2:0][11:0] rng_lo;
  logic [2:0][11:0] rng_hi;
  logic             row_start;
  logic [11:0]      win_lo;
  logic [11:0]      win_hi;
  logic             adv;
  logic             in_frame;
  logic             grp_valid;
  logic [2:0][127:0] grp_data;
  logic             wr_go;
  logic [4:0]       wr_slot;
  logic [4:0]       wr_word;
  logic             pos_retire;
  logic [6:0]       fifo_count;

  frame_ctrl u_frame_ctrl (
    .clk           (clk),
    .core_rst      (core_rst),
    .ctrl_enable   (ctrl_enable),
    .ctrl_hold     (ctrl_hold),
    .cfg_stripes   (cfg_stripes),
    .cfg_rows      (cfg_rows),
    .frame_start   (frame_start),
    .frame_parity  (frame_parity),
    .busy          (busy),
    .ev_frame_done (ev_frame_done),
    .in_frame      (in_frame),
    .rng_valid     (rng_valid),
    .rng_lo        (rng_lo),
    .rng_hi        (rng_hi),
    .row_start     (row_start),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .adv           (adv),
    .grp_valid     (grp_valid),
    .wr_go         (wr_go),
    .wr_slot       (wr_slot),
    .wr_word       (wr_word),
    .pos_retire    (pos_retire),
    .fifo_count    (fifo_count)
  );

  stripe_writer u_stripe_writer (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .sin_valid   (sin_valid),
    .sin_ready   (sin_ready_q),
    .sin_first   (sin_first),
    .sin_data    (sin_data),
    .frame_start (frame_start),
    .in_frame    (in_frame),
    .cfg_stripes (cfg_stripes),
    .cfg_rows    (cfg_rows),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .wr_go       (wr_go)
  );

  // ========================================================================
  // Lanes
  // ========================================================================

  logic [2:0]        rq_valid;
  logic [2:0]        rq_ready;
  logic [2:0][23:0]  rq_w;
  logic [2:0]        rs_valid;
  logic [23:0]       rs_r;
  logic [2:0][4:0]   tr_slot;
  logic [2:0][7:0]   tr_col;
  logic [2:0][7:0]   tr_fx;
  logic [2:0][7:0]   tr_fy;
  logic [2:0]        tr_far_x;
  logic [2:0]        tr_far_y;
  logic [2:0]        smp_valid;
  logic [2:0][15:0]  smp;
  logic [2:0]        smp_next_valid;
  logic [2:0][15:0]  smp_next;

  recip_unit u_recip_unit (
    .clk      (clk),
    .core_rst (core_rst),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_w     (rq_w),
    .rs_valid (rs_valid),
    .rs_r     (rs_r)
  );

  // Lane 0
  logic                  win_valid_0;
  logic                  win_flip_0;
  logic                  win_top_row_0;
  logic [1:0][1:0][15:0] win_sample_0;
  logic [7:0]            win_fx_0;
  logic [7:0]            win_fy_0;

  warp_gen u_warp_gen_0 (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_stripes   (cfg_stripes),
    .cfg_rows      (cfg_rows),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .h_valid       (h_valid[0]),
    .h_ready       (h_ready[0]),
    .h_data        (h_data),
    .rq_valid      (rq_valid[0]),
    .rq_ready      (rq_ready[0]),
    .rq_w          (rq_w[0]),
    .rs_valid      (rs_valid[0]),
    .rs_r          (rs_r),
    .rng_valid     (rng_valid[0]),
    .rng_lo        (rng_lo[0]),
    .rng_hi        (rng_hi[0]),
    .row_start     (row_start),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .adv           (adv),
    .tr_slot       (tr_slot[0]),
    .tr_col        (tr_col[0]),
    .tr_fx         (tr_fx[0]),
    .tr_fy         (tr_fy[0]),
    .tr_far_x      (tr_far_x[0]),
    .tr_far_y      (tr_far_y[0]),
    .ev_ring_clamp (lane_ring_clamp[0]),
    .ev_col_clamp  (lane_col_clamp[0])
  );

  strip_buffer u_strip_buffer_0 (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .busy        (busy),
    .adv         (adv),
    .tr_slot     (tr_slot[0]),
    .tr_col      (tr_col[0]),
    .tr_fx       (tr_fx[0]),
    .tr_fy       (tr_fy[0]),
    .tr_far_x    (tr_far_x[0]),
    .tr_far_y    (tr_far_y[0]),
    .wr_go       (wr_go),
    .wr_slot     (wr_slot),
    .wr_word     (wr_word),
    .wr_data     (grp_data[0]),
    .win_valid   (win_valid_0),
    .win_flip    (win_flip_0),
    .win_top_row (win_top_row_0),
    .win_sample  (win_sample_0),
    .win_fx      (win_fx_0),
    .win_fy      (win_fy_0)
  );

  bilinear u_bilinear_0 (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .busy           (busy),
    .win_valid      (win_valid_0),
    .win_flip       (win_flip_0),
    .win_top_row    (win_top_row_0),
    .win_sample     (win_sample_0),
    .win_fx         (win_fx_0),
    .win_fy         (win_fy_0),
    .smp_valid      (smp_valid[0]),
    .smp            (smp[0]),
    .smp_next_valid (smp_next_valid[0]),
    .smp_next       (smp_next[0])
  );

  // Lane 1
  logic                  win_valid_1;
  logic                  win_flip_1;
  logic                  win_top_row_1;
  logic [1:0][1:0][15:0] win_sample_1;
  logic [7:0]            win_fx_1;
  logic [7:0]            win_fy_1;

  warp_gen u_warp_gen_1 (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_stripes   (cfg_stripes),
    .cfg_rows      (cfg_rows),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .h_valid       (h_valid[1]),
    .h_ready       (h_ready[1]),
    .h_data        (h_data),
    .rq_valid      (rq_valid[1]),
    .rq_ready      (rq_ready[1]),
    .rq_w          (rq_w[1]),
    .rs_valid      (rs_valid[1]),
    .rs_r          (rs_r),
    .rng_valid     (rng_valid[1]),
    .rng_lo        (rng_lo[1]),
    .rng_hi        (rng_hi[1]),
    .row_start     (row_start),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .adv           (adv),
    .tr_slot       (tr_slot[1]),
    .tr_col        (tr_col[1]),
    .tr_fx         (tr_fx[1]),
    .tr_fy         (tr_fy[1]),
    .tr_far_x      (tr_far_x[1]),
    .tr_far_y      (tr_far_y[1]),
    .ev_ring_clamp (lane_ring_clamp[1]),
    .ev_col_clamp  (lane_col_clamp[1])
  );

  strip_buffer u_strip_buffer_1 (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .busy        (busy),
    .adv         (adv),
    .tr_slot     (tr_slot[1]),
    .tr_col      (tr_col[1]),
    .tr_fx       (tr_fx[1]),
    .tr_fy       (tr_fy[1]),
    .tr_far_x    (tr_far_x[1]),
    .tr_far_y    (tr_far_y[1]),
    .wr_go       (wr_go),
    .wr_slot     (wr_slot),
    .wr_word     (wr_word),
    .wr_data     (grp_data[1]),
    .win_valid   (win_valid_1),
    .win_flip    (win_flip_1),
    .win_top_row (win_top_row_1),
    .win_sample  (win_sample_1),
    .win_fx      (win_fx_1),
    .win_fy      (win_fy_1)
  );

  bilinear u_bilinear_1 (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .busy           (busy),
    .win_valid      (win_valid_1),
    .win_flip       (win_flip_1),
    .win_top_row    (win_top_row_1),
    .win_sample     (win_sample_1),
    .win_fx         (win_fx_1),
    .win_fy         (win_fy_1),
    .smp_valid      (smp_valid[1]),
    .smp            (smp[1]),
    .smp_next_valid (smp_next_valid[1]),
    .smp_next       (smp_next[1])
  );

  // Lane 2
  logic                  win_valid_2;
  logic                  win_flip_2;
  logic                  win_top_row_2;
  logic [1:0][1:0][15:0] win_sample_2;
  logic [7:0]            win_fx_2;
  logic [7:0]            win_fy_2;

  warp_gen u_warp_gen_2 (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .cfg_stripes   (cfg_stripes),
    .cfg_rows      (cfg_rows),
    .cfg_cx        (cfg_cx),
    .cfg_cy        (cfg_cy),
    .h_valid       (h_valid[2]),
    .h_ready       (h_ready[2]),
    .h_data        (h_data),
    .rq_valid      (rq_valid[2]),
    .rq_ready      (rq_ready[2]),
    .rq_w          (rq_w[2]),
    .rs_valid      (rs_valid[2]),
    .rs_r          (rs_r),
    .rng_valid     (rng_valid[2]),
    .rng_lo        (rng_lo[2]),
    .rng_hi        (rng_hi[2]),
    .row_start     (row_start),
    .win_lo        (win_lo),
    .win_hi        (win_hi),
    .adv           (adv),
    .tr_slot       (tr_slot[2]),
    .tr_col        (tr_col[2]),
    .tr_fx         (tr_fx[2]),
    .tr_fy         (tr_fy[2]),
    .tr_far_x      (tr_far_x[2]),
    .tr_far_y      (tr_far_y[2]),
    .ev_ring_clamp (lane_ring_clamp[2]),
    .ev_col_clamp  (lane_col_clamp[2])
  );

  strip_buffer u_strip_buffer_2 (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .busy        (busy),
    .adv         (adv),
    .tr_slot     (tr_slot[2]),
    .tr_col      (tr_col[2]),
    .tr_fx       (tr_fx[2]),
    .tr_fy       (tr_fy[2]),
    .tr_far_x    (tr_far_x[2]),
    .tr_far_y    (tr_far_y[2]),
    .wr_go       (wr_go),
    .wr_slot     (wr_slot),
    .wr_word     (wr_word),
    .wr_data     (grp_data[2]),
    .win_valid   (win_valid_2),
    .win_flip    (win_flip_2),
    .win_top_row (win_top_row_2),
    .win_sample  (win_sample_2),
    .win_fx      (win_fx_2),
    .win_fy      (win_fy_2)
  );

  bilinear u_bilinear_2 (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .busy           (busy),
    .win_valid      (win_valid_2),
    .win_flip       (win_flip_2),
    .win_top_row    (win_top_row_2),
    .win_sample     (win_sample_2),
    .win_fx         (win_fx_2),
    .win_fy         (win_fy_2),
    .smp_valid      (smp_valid[2]),
    .smp            (smp[2]),
    .smp_next_valid (smp_next_valid[2]),
    .smp_next       (smp_next[2])
  );

  // ========================================================================
  // Merge
  // ========================================================================

  merge #(
    .WT_ENTRIES (WT_ENTRIES)
  ) u_merge (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .cfg_gain    (cfg_gain),
    .smp_valid   (smp_valid[0]),
    .smp         (smp),
    .mout_valid  (mout_valid_q),
    .mout_ready  (mout_ready),
    .mout_first  (mout_first),
    .mout_data   (mout_data),
    .pos_retire  (pos_retire),
    .fifo_count  (fifo_count),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_exp     (tbl_exp),
    .tbl_index   (tbl_index),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

  // ========================================================================
  // Debug observation
  // ========================================================================

  // Both registers load at the same edges as the selected lane's coordinate
  // and sample registers, so the strobes show the lane's true latency.
  logic        dbg_selected;
  logic [4:0]  dbg_lane_slot;
  logic [7:0]  dbg_lane_col;
  logic        dbg_lane_valid;
  logic [15:0] dbg_lane_sample;

  assign dbg_selected = (cfg_dbg_sel != 2'd3);

  always_comb begin
    case (cfg_dbg_sel)
      2'd0: begin
        dbg_lane_slot   = tr_slot[0];
        dbg_lane_col    = tr_col[0];
        dbg_lane_valid  = smp_next_valid[0];
        dbg_lane_sample = smp_next[0];
      end
      2'd1: begin
        dbg_lane_slot   = tr_slot[1];
        dbg_lane_col    = tr_col[1];
        dbg_lane_valid  = smp_next_valid[1];
        dbg_lane_sample = smp_next[1];
      end
      default: begin
        dbg_lane_slot   = tr_slot[2];
        dbg_lane_col    = tr_col[2];
        dbg_lane_valid  = smp_next_valid[2];
        dbg_lane_sample = smp_next[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      dbg_coord_valid_q  <= 1'b0;
      dbg_coord_slot     <= '0;
      dbg_coord_col      <= '0;
      dbg_sample_valid_q <= 1'b0;
      dbg_sample         <= '0;
    end else begin
      dbg_coord_valid_q  <= adv & dbg_selected;
      dbg_sample_valid_q <= dbg_lane_valid & dbg_selected;
      if (adv & dbg_selected) begin
        dbg_coord_slot <= dbg_lane_slot;
        dbg_coord_col  <= dbg_lane_col;
      end
      if (dbg_lane_valid & dbg_selected) begin
        dbg_sample <= dbg_lane_sample;
      end
    end
  end

  // ========================================================================
  // Port handshakes
  // ========================================================================

  // The registers behind the ports take the reset at the next clk edge, so
  // the handshake outputs are gated by core_rst from its assertion.
  assign sin_ready        = sin_ready_q & ~core_rst;
  assign gyro_ready       = gyro_ready_q & ~core_rst;
  assign mout_valid       = mout_valid_q & ~core_rst;
  assign dbg_coord_valid  = dbg_coord_valid_q & ~core_rst;
  assign dbg_sample_valid = dbg_sample_valid_q & ~core_rst;

  // ========================================================================
  // Scan
  // ========================================================================

  // Chains are stitched on the placed database.
  assign scan_out = '0;

endmodule
