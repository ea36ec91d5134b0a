// ==========================================================================
// apb_regs.sv     APB slave, configuration, status and table access
// ==========================================================================

module apb_regs #(
  parameter int WT_ENTRIES = 32
) (
  // APB, pclk domain
  input  logic                  pclk,
  input  logic                  apb_reset,
  input  logic                  core_reset_p,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  apb_irq,

  // Core, clk domain
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  apb_reset_c,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  logic                  busy,
  input  logic                  ev_frame_done,
  input  logic                  ev_ring_clamp,
  input  logic                  ev_col_clamp,

  // Active configuration
  output logic                  ctrl_enable,
  output logic                  ctrl_hold,
  output logic [4:0]            cfg_stripes,
  output logic [11:0]           cfg_rows,
  output logic [11:0]           cfg_cx,
  output logic [11:0]           cfg_cy,
  output logic [22:0]           cfg_focal,
  output logic [22:0]           cfg_inv_focal,
  output logic [22:0]           cfg_track_origin,
  output logic [15:0]           cfg_line_step,
  output logic [2:0][11:0]      cfg_row_offset,
  output logic [2:0][15:0]      cfg_gain,
  output logic [1:0]            cfg_dbg_sel,

  // Weight tables in the merge
  output logic                  tbl_req,
  output logic                  tbl_write,
  output logic [1:0]            tbl_exp,
  output logic [6:0]            tbl_index,
  output logic [7:0]            tbl_wdata,
  input  logic                  tbl_ack,
  input  logic [7:0]            tbl_rdata
);

  // ------------------------------------------------------------------------
  // Register map, word addresses
  // ------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_CTRL         = 10'h004;
  localparam logic [9:0]  ADDR_STATUS       = 10'h005;
  localparam logic [9:0]  ADDR_IRQ_ENABLE   = 10'h006;
  localparam logic [9:0]  ADDR_FRAME_COUNT  = 10'h007;
  localparam logic [9:0]  ADDR_GEOMETRY     = 10'h008;
  localparam logic [9:0]  ADDR_CENTER       = 10'h009;
  localparam logic [9:0]  ADDR_FOCAL        = 10'h00A;
  localparam logic [9:0]  ADDR_INV_FOCAL    = 10'h00B;
  localparam logic [9:0]  ADDR_TRACK_ORIGIN = 10'h00C;
  localparam logic [9:0]  ADDR_LINE_STEP    = 10'h00D;
  localparam logic [9:0]  ADDR_ROW_OFFSET0  = 10'h00E;
  localparam logic [9:0]  ADDR_ROW_OFFSET1  = 10'h00F;
  localparam logic [9:0]  ADDR_ROW_OFFSET2  = 10'h010;
  localparam logic [9:0]  ADDR_GAIN0        = 10'h011;
  localparam logic [9:0]  ADDR_GAIN1        = 10'h012;
  localparam logic [9:0]  ADDR_GAIN2        = 10'h013;
  localparam logic [9:0]  ADDR_DEBUG        = 10'h014;

  localparam logic [31:0] ID_VALUE          = 32'h4844_5231;

  // Reset values
  localparam logic [4:0]  RESET_STRIPES     = 5'd20;
  localparam logic [11:0] RESET_ROWS        = 12'd2160;
  localparam logic [11:0] RESET_CX          = 12'd1920;
  localparam logic [11:0] RESET_CY          = 12'd1080;
  localparam logic [22:0] RESET_FOCAL       = 23'h1F_4000;
  localparam logic [22:0] RESET_INV_FOCAL   = 23'h20_C49B;
  localparam logic [15:0] RESET_LINE_STEP   = 16'd1864;
  localparam logic [11:0] RESET_ROW_OFFSET0 = 12'd0;
  localparam logic [11:0] RESET_ROW_OFFSET1 = 12'd16;
  localparam logic [11:0] RESET_ROW_OFFSET2 = 12'd32;
  localparam logic [15:0] RESET_GAIN0       = 16'h0100;
  localparam logic [15:0] RESET_GAIN1       = 16'h0800;
  localparam logic [15:0] RESET_GAIN2       = 16'h4000;

  // ------------------------------------------------------------------------
  // APB input registers
  // ------------------------------------------------------------------------

  logic        psel_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  always_ff @(posedge pclk) begin
    psel_q   <= apb_psel;
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
  end

  // ------------------------------------------------------------------------
  // Access sequencing, pclk domain
  // ------------------------------------------------------------------------

  logic        core_in_reset;
  logic        core_hold;
  logic        core_held;
  logic        apb_hold;
  logic        cross_wait;
  logic        settle;
  logic        idle;
  logic        start;
  logic        local_access;
  logic        cross_start;
  logic        finish_local;
  logic        finish_cross;
  logic        cross_error;
  logic        cross_reset;
  logic        cross_waiting;
  logic [31:0] cross_rdata;
  logic        cross_slverr;
  logic [31:0] local_rdata;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  // A second stage behind the reset synchronizer. The core reset is asserted
  // asynchronously, and every decision of the sequencer that depends on it
  // must see one settled value.
  always_ff @(posedge pclk) begin
    core_in_reset <= core_reset_p;
  end

  // Neither end of the crossing leaves reset before the other end has been
  // reset. After a reset pulse shorter than its minimum, the end released
  // first would otherwise take the other end's last toggle as a new request
  // or acknowledge. The clk end's resets therefore reach the pclk side
  // through these synchronizers: core_hold extends the core reset, and
  // apb_hold stalls crossing accesses until the clk end has left the APB
  // reset.
  sync_2ff u_core_hold_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (core_rst),
    .q     (core_hold)
  );

  sync_2ff u_apb_hold_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (apb_reset_c),
    .q     (apb_hold)
  );

  assign core_held = core_in_reset | core_hold;

  // After pready the next two samples of psel still belong to the access
  // that just ended, so the slave waits two cycles before it is idle.
  assign idle         = ~cross_wait & ~pready_q & ~settle;
  assign start        = idle & psel_q & (local_access | ~apb_hold);
  assign local_access = (paddr_q[11:3] == 9'd0);
  assign cross_start  = start & ~local_access & ~core_held;
  assign finish_local = start & (local_access | core_held);
  assign finish_cross = cross_wait & ~cross_waiting;

  // The core reset clears the crossing, which ends an access in flight with
  // an error. Every flip-flop of the response takes the error from the
  // settled core_held, so an acknowledge that arrives in the pclk cycle in
  // which rst_n falls still ends its access normally.
  assign cross_error  = cross_slverr | core_held;

  assign local_rdata  = paddr_q[2] ? {31'd0, core_held} : ID_VALUE;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      cross_wait <= 1'b0;
      pready_q   <= 1'b0;
      settle     <= 1'b0;
      pslverr_q  <= 1'b0;
      prdata_q   <= '0;
    end else begin
      pready_q <= finish_local | finish_cross;
      settle   <= pready_q;

      if (cross_start) begin
        cross_wait <= 1'b1;
      end else if (finish_cross) begin
        cross_wait <= 1'b0;
      end

      if (finish_local) begin
        pslverr_q <= ~local_access;
        if (local_access & ~pwrite_q) begin
          prdata_q <= local_rdata;
        end else begin
          prdata_q <= '0;
        end
      end else if (finish_cross) begin
        pslverr_q <= cross_error;
        if (cross_error) begin
          prdata_q <= '0;
        end else begin
          prdata_q <= cross_rdata;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Crossing to the clk domain
  // ------------------------------------------------------------------------

  logic        core_side_reset;
  logic        cross_hold_c;
  logic        access;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        access_done;
  logic [31:0] done_rdata;
  logic        done_slverr;

  // Either reset clears both ends, so no half request survives. The clk end
  // stays in reset until the pclk end has cleared its request toggle, and
  // core_reset_p asserts that hold before core_in_reset has seen a pclk edge.
  assign cross_reset = apb_reset | core_held;

  reset_sync u_reset_cross_c (
    .clk   (clk),
    .rst_n (~(cross_reset | core_reset_p)),
    .reset (cross_hold_c)
  );

  assign core_side_reset = core_rst | apb_reset_c | cross_hold_c;

  cdc_handshake #(
    .ADDR_WIDTH (10),
    .DATA_WIDTH (32)
  ) u_cdc (
    .pclk         (pclk),
    .pclk_reset   (cross_reset),
    .start        (cross_start),
    .addr         (paddr_q),
    .wdata        (pwdata_q),
    .write        (pwrite_q),
    .waiting      (cross_waiting),
    .ack_rdata    (cross_rdata),
    .ack_slverr   (cross_slverr),
    .clk          (clk),
    .clk_reset    (core_side_reset),
    .access       (access),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_write (access_write),
    .done         (access_done),
    .done_rdata   (done_rdata),
    .done_slverr  (done_slverr)
  );

  // ------------------------------------------------------------------------
  // Address decode, clk domain
  // ------------------------------------------------------------------------

  logic        commit_pending;
  logic        write_access;
  logic        register_hit;
  logic        staged_hit;
  logic        staged_locked;
  logic        config_write;
  logic        table_hit;
  logic        table_index_ok;
  logic        table_go;
  logic        table_pending;
  logic [2:0]  table_select;
  logic [31:0] register_rdata;

  assign write_access   = access & access_write;
  assign staged_hit     = (access_addr >= ADDR_GEOMETRY) & (access_addr <= ADDR_GAIN2);
  assign config_write   = write_access & ((staged_hit & ~commit_pending)
                                          | (access_addr == ADDR_CTRL)
                                          | (access_addr == ADDR_IRQ_ENABLE)
                                          | (access_addr == ADDR_DEBUG));

  assign table_select   = access_addr[9:7] - 3'd2;
  assign table_hit      = (access_addr[9:7] >= 3'd2) & (access_addr[9:7] <= 3'd4);
  assign table_index_ok = ({1'b0, access_addr[6:0]} < 8'(WT_ENTRIES));
  assign table_go       = access & table_hit & table_index_ok & ~busy;

  // ------------------------------------------------------------------------
  // Configuration registers, gated clock
  // ------------------------------------------------------------------------

  logic        commit_request;
  logic        commit_apply;
  logic [3:1]  irq_enable;
  logic        config_clk;

  logic [4:0]       staged_stripes;
  logic [11:0]      staged_rows;
  logic [11:0]      staged_cx;
  logic [11:0]      staged_cy;
  logic [22:0]      staged_focal;
  logic [22:0]      staged_inv_focal;
  logic [22:0]      staged_track_origin;
  logic [15:0]      staged_line_step;
  logic [2:0][11:0] staged_row_offset;
  logic [2:0][15:0] staged_gain;

  assign commit_request = write_access & (access_addr == ADDR_CTRL) & access_wdata[1];
  assign commit_apply   = frame_start & commit_pending;

  clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_write | commit_apply),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  // Control
  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_hold   <= 1'b0;
      irq_enable  <= '0;
      cfg_dbg_sel <= 2'd3;
    end else if (write_access) begin
      case (access_addr)
        ADDR_CTRL: begin
          ctrl_enable <= access_wdata[0];
          ctrl_hold   <= access_wdata[2];
        end
        ADDR_IRQ_ENABLE: irq_enable  <= access_wdata[3:1];
        ADDR_DEBUG:      cfg_dbg_sel <= access_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // A commit requested at the edge of a frame start stays pending for the
  // next frame start, since the staged values may still change after it.
  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      commit_pending <= 1'b0;
    end else if (commit_request) begin
      commit_pending <= 1'b1;
    end else if (frame_start) begin
      commit_pending <= 1'b0;
    end
  end

  // Staged set. While a commit is pending, a write to it is refused, so
  // the group that was committed reaches the active set unchanged.
  assign staged_locked = write_access & staged_hit & commit_pending;

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      staged_stripes       <= RESET_STRIPES;
      staged_rows          <= RESET_ROWS;
      staged_cx            <= RESET_CX;
      staged_cy            <= RESET_CY;
      staged_focal         <= RESET_FOCAL;
      staged_inv_focal     <= RESET_INV_FOCAL;
      staged_track_origin  <= '0;
      staged_line_step     <= RESET_LINE_STEP;
      staged_row_offset[0] <= RESET_ROW_OFFSET0;
      staged_row_offset[1] <= RESET_ROW_OFFSET1;
      staged_row_offset[2] <= RESET_ROW_OFFSET2;
      staged_gain[0]       <= RESET_GAIN0;
      staged_gain[1]       <= RESET_GAIN1;
      staged_gain[2]       <= RESET_GAIN2;
    end else if (write_access & ~commit_pending) begin
      case (access_addr)
        ADDR_GEOMETRY: begin
          staged_stripes <= access_wdata[4:0];
          staged_rows    <= access_wdata[27:16];
        end
        ADDR_CENTER: begin
          staged_cx <= access_wdata[11:0];
          staged_cy <= access_wdata[27:16];
        end
        ADDR_FOCAL:        staged_focal         <= access_wdata[22:0];
        ADDR_INV_FOCAL:    staged_inv_focal     <= access_wdata[22:0];
        ADDR_TRACK_ORIGIN: staged_track_origin  <= access_wdata[22:0];
        ADDR_LINE_STEP:    staged_line_step     <= access_wdata[15:0];
        ADDR_ROW_OFFSET0:  staged_row_offset[0] <= access_wdata[11:0];
        ADDR_ROW_OFFSET1:  staged_row_offset[1] <= access_wdata[11:0];
        ADDR_ROW_OFFSET2:  staged_row_offset[2] <= access_wdata[11:0];
        ADDR_GAIN0:        staged_gain[0]       <= access_wdata[15:0];
        ADDR_GAIN1:        staged_gain[1]       <= access_wdata[15:0];
        ADDR_GAIN2:        staged_gain[2]       <= access_wdata[15:0];
        default: begin
        end
      endcase
    end
  end

  // Active set, copied from the staged set at the frame start after a commit
  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      cfg_stripes       <= RESET_STRIPES;
      cfg_rows          <= RESET_ROWS;
      cfg_cx            <= RESET_CX;
      cfg_cy            <= RESET_CY;
      cfg_focal         <= RESET_FOCAL;
      cfg_inv_focal     <= RESET_INV_FOCAL;
      cfg_track_origin  <= '0;
      cfg_line_step     <= RESET_LINE_STEP;
      cfg_row_offset[0] <= RESET_ROW_OFFSET0;
      cfg_row_offset[1] <= RESET_ROW_OFFSET1;
      cfg_row_offset[2] <= RESET_ROW_OFFSET2;
      cfg_gain[0]       <= RESET_GAIN0;
      cfg_gain[1]       <= RESET_GAIN1;
      cfg_gain[2]       <= RESET_GAIN2;
    end else if (commit_apply) begin
      cfg_stripes      <= staged_stripes;
      cfg_rows         <= staged_rows;
      cfg_cx           <= staged_cx;
      cfg_cy           <= staged_cy;
      cfg_focal        <= staged_focal;
      cfg_inv_focal    <= staged_inv_focal;
      cfg_track_origin <= staged_track_origin;
      cfg_line_step    <= staged_line_step;
      cfg_row_offset   <= staged_row_offset;
      cfg_gain         <= staged_gain;
    end
  end

  // ------------------------------------------------------------------------
  // Status, frame count and interrupt
  // ------------------------------------------------------------------------

  logic [3:1]  status_flags;
  logic [3:1]  status_clear;
  logic [15:0] frame_count;
  logic        irq_level;
  logic        irq_synced;
  logic        irq_q;

  assign status_clear = (write_access & (access_addr == ADDR_STATUS)) ? access_wdata[3:1] : 3'd0;

  // A clearing write loses against an event in the same cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      status_flags <= '0;
      frame_count  <= '0;
      irq_level    <= 1'b0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | {ev_col_clamp, ev_ring_clamp, ev_frame_done};
      irq_level    <= |(status_flags & irq_enable);
      if (ev_frame_done) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  sync_2ff u_irq_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (irq_level),
    .q     (irq_synced)
  );

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_synced;
    end
  end

  // ------------------------------------------------------------------------
  // Response outputs
  // ------------------------------------------------------------------------

  // The response registers take the reset at the next pclk edge, so the
  // outputs are gated from the moment presetn falls.
  assign apb_pready  = pready_q & ~apb_reset;
  assign apb_pslverr = pslverr_q & ~apb_reset;
  assign apb_prdata  = prdata_q & {32{~apb_reset}};
  assign apb_irq     = irq_q & ~apb_reset;

  // ------------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------------

  always_comb begin
    register_hit   = 1'b1;
    register_rdata = '0;
    case (access_addr)
      ADDR_CTRL:         register_rdata = {29'd0, ctrl_hold, commit_pending, ctrl_enable};
      ADDR_STATUS:       register_rdata = {28'd0, status_flags, busy};
      ADDR_IRQ_ENABLE:   register_rdata = {28'd0, irq_enable, 1'b0};
      ADDR_FRAME_COUNT:  register_rdata = {16'd0, frame_count};
      ADDR_GEOMETRY:     register_rdata = {4'd0, staged_rows, 11'd0, staged_stripes};
      ADDR_CENTER:       register_rdata = {4'd0, staged_cy, 4'd0, staged_cx};
      ADDR_FOCAL:        register_rdata = {9'd0, staged_focal};
      ADDR_INV_FOCAL:    register_rdata = {9'd0, staged_inv_focal};
      ADDR_TRACK_ORIGIN: register_rdata = {9'd0, staged_track_origin};
      ADDR_LINE_STEP:    register_rdata = {16'd0, staged_line_step};
      ADDR_ROW_OFFSET0:  register_rdata = {20'd0, staged_row_offset[0]};
      ADDR_ROW_OFFSET1:  register_rdata = {20'd0, staged_row_offset[1]};
      ADDR_ROW_OFFSET2:  register_rdata = {20'd0, staged_row_offset[2]};
      ADDR_GAIN0:        register_rdata = {16'd0, staged_gain[0]};
      ADDR_GAIN1:        register_rdata = {16'd0, staged_gain[1]};
      ADDR_GAIN2:        register_rdata = {16'd0, staged_gain[2]};
      ADDR_DEBUG:        register_rdata = {30'd0, cfg_dbg_sel};
      default:           register_hit   = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------------
  // Table access and acknowledge
  // ------------------------------------------------------------------------

  // The merge takes a one-cycle request and acknowledges it later, with
  // the read data, so tbl_req is a pulse and the fields hold until then.
  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      tbl_req       <= 1'b0;
      table_pending <= 1'b0;
    end else begin
      tbl_req <= table_go;
      if (table_go) begin
        table_pending <= 1'b1;
      end else if (tbl_ack) begin
        table_pending <= 1'b0;
      end
    end
  end

  assign tbl_write   = access_write;
  assign tbl_exp     = table_select[1:0];
  assign tbl_index   = access_addr[6:0];
  assign tbl_wdata   = access_wdata[7:0];

  // Writes and failed accesses return 0
  always_comb begin
    access_done = 1'b0;
    done_rdata  = '0;
    done_slverr = 1'b0;
    if (table_pending) begin
      access_done = tbl_ack;
      if (~access_write) begin
        done_rdata = {24'd0, tbl_rdata};
      end
    end else if (access & ~table_go) begin
      access_done = 1'b1;
      done_slverr = ~register_hit | staged_locked;
      if (~access_write & register_hit) begin
        done_rdata = register_rdata;
      end
    end
  end

endmodule
