// ==========================================================================
// reset_pulse_check.sv     Clocks, resets and transfer monitor of apb_regs
// ==========================================================================

module reset_pulse_check (
  input        clk,
  input        rst_n,
  input        rst_n_p,
  input        pclk,
  input        presetn,
  input        presetn_c,
  input        stop,
  input        apb_psel,
  input        apb_penable,
  input        apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  input        frame_start,
  input        busy,
  input        ev_frame_done,
  input        ev_ring_clamp,
  input        ev_col_clamp,
  input        tbl_ack,
  input [7:0]  tbl_rdata
);

  // --------------------------------------------------------------------------
  // Register block and its reset synchronizers
  // --------------------------------------------------------------------------

  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        cross_start;
  wire        cross_reset;
  wire [9:0]  start_addr;
  wire [31:0] start_wdata;
  wire        start_write;
  wire        access;
  wire [9:0]  access_addr;
  wire [31:0] access_wdata;
  wire        access_write;
  wire        clk_reset;
  wire        done;
  wire [31:0] done_rdata;
  wire        done_slverr;

  // With SPLIT the pclk synchronizer of rst_n and the clk synchronizer of
  // presetn get pins of their own, so that a pulse can reach one
  // synchronizer of a port and not the other.
`ifdef SPLIT
  wire rst_n_pclk  = rst_n_p;
  wire presetn_clk = presetn_c;
`else
  wire rst_n_pclk  = rst_n;
  wire presetn_clk = presetn;
`endif

  apb_regs_resets u_block (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_p       (rst_n_pclk),
    .pclk          (pclk),
    .presetn       (presetn),
    .presetn_c     (presetn_clk),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .frame_start   (frame_start),
    .busy          (busy),
    .ev_frame_done (ev_frame_done),
    .ev_ring_clamp (ev_ring_clamp),
    .ev_col_clamp  (ev_col_clamp),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .cross_start   (cross_start),
    .cross_reset   (cross_reset),
    .start_addr    (start_addr),
    .start_wdata   (start_wdata),
    .start_write   (start_write),
    .access        (access),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_write  (access_write),
    .clk_reset     (clk_reset),
    .done          (done),
    .done_rdata    (done_rdata),
    .done_slverr   (done_slverr)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // Both clocks are free inputs, so their edges come in any order, at any
  // rate and in the same step. The reset pins are free after step 0, with
  // no minimum pulse length. Every flip-flop starts at 0, which stands for
  // the power-up reset having met its minimum length.
  initial assume (!clk && !pclk && !rst_n && !presetn && !rst_n_p && !presetn_c);

  reg        clk_last         = 1'b0;
  reg        pclk_last        = 1'b0;
  reg        rst_n_last       = 1'b0;
  reg        presetn_last     = 1'b0;
  reg        pready_last      = 1'b0;
  reg        pslverr_last     = 1'b0;
  reg [31:0] prdata_last      = 32'd0;
  reg        start_last       = 1'b0;
  reg [9:0]  addr_last        = 10'd0;
  reg [31:0] wdata_last       = 32'd0;
  reg        write_last       = 1'b0;
  reg        done_last        = 1'b0;
  reg        clk_reset_last   = 1'b0;
  reg [31:0] done_rdata_last  = 32'd0;
  reg        done_slverr_last = 1'b0;

  always @($global_clock) begin
    clk_last         <= clk;
    pclk_last        <= pclk;
    rst_n_last       <= rst_n;
    presetn_last     <= presetn;
    pready_last      <= apb_pready;
    pslverr_last     <= apb_pslverr;
    prdata_last      <= apb_prdata;
    start_last       <= cross_start && !cross_reset;
    addr_last        <= start_addr;
    wdata_last       <= start_wdata;
    write_last       <= start_write;
    done_last        <= done;
    clk_reset_last   <= clk_reset;
    done_rdata_last  <= done_rdata;
    done_slverr_last <= done_slverr;
  end

  // --------------------------------------------------------------------------
  // Events
  // --------------------------------------------------------------------------

  // A start is the pclk edge that moves the request toggle of the crossing,
  // and an access is the clk edge that loads the crossing's access output
  // with 1. An acknowledge is the clk edge that moves the acknowledge
  // toggle. A completion is a pclk edge at which apb_pready is high.
  wire clk_rise    = clk && !clk_last;
  wire pclk_rise   = pclk && !pclk_last;
  wire in_reset    = !rst_n || !presetn || !rst_n_pclk || !presetn_clk;
  wire request     = pclk_rise && start_last;
  wire served      = clk_rise && access;
  wire acknowledge = clk_rise && done_last && !clk_reset_last;
  wire completion  = pclk_rise && pready_last;
  wire good_end    = completion && !pslverr_last;

  // --------------------------------------------------------------------------
  // Transfer monitor
  // --------------------------------------------------------------------------

  // waiting is the number of starts less the number of accesses since the
  // last reset, where reset is any reset pin low. The properties keep it at
  // 0 or 1, so a boolean with the waiting start's payload is enough.
  // open is a transfer to the clk domain that has not completed. presetn
  // ends it, rst_n does not. had_access is set by its access, and acked
  // by the acknowledge that follows, which also keeps the returned data.
  //
  // saw_core_reset marks an open transfer that rst_n found before
  // apb_pready was set. A start in a step with rst_n low, or with rst_n low
  // since the pclk edge before, counts as found too, since the sequencer
  // took its decision before the reset reached it. fall_window is set from
  // the fall that found the transfer until the first pclk edge after it,
  // and exempt is set when apb_pready rises at that edge.
  //
  // A pclk edge in the step in which rst_n falls is taken to come before
  // the fall, because every pclk flip-flop clocked in that step takes its D
  // input from the step before. The opposite order is the same edge one
  // step later, which the solver tries as well.
  reg        waiting        = 1'b0;
  reg [9:0]  waiting_addr   = 10'd0;
  reg [31:0] waiting_wdata  = 32'd0;
  reg        waiting_write  = 1'b0;
  reg        open           = 1'b0;
  reg        had_access     = 1'b0;
  reg        acked          = 1'b0;
  reg [31:0] acked_rdata    = 32'd0;
  reg        acked_slverr   = 1'b0;
  reg        low_since_edge = 1'b0;
  reg        saw_core_reset = 1'b0;
  reg        fall_window    = 1'b0;
  reg        exempt         = 1'b0;

  always @($global_clock) begin
    if (in_reset)
      waiting <= 1'b0;
    else if (request)
      waiting <= 1'b1;
    else if (served)
      waiting <= 1'b0;

    if (request) begin
      waiting_addr  <= addr_last;
      waiting_wdata <= wdata_last;
      waiting_write <= write_last;
    end

    if (!presetn)
      open <= 1'b0;
    else if (request)
      open <= 1'b1;
    else if (completion)
      open <= 1'b0;

    if (request)
      had_access <= 1'b0;
    else if (served && waiting && !in_reset)
      had_access <= 1'b1;

    if (request) begin
      acked <= 1'b0;
    end else if (acknowledge && open && had_access && !acked) begin
      acked        <= 1'b1;
      acked_rdata  <= done_rdata_last;
      acked_slverr <= done_slverr_last;
    end

    if (pclk_rise)
      low_since_edge <= !rst_n;
    else if (!rst_n)
      low_since_edge <= 1'b1;

    if (request) begin
      saw_core_reset <= !rst_n || low_since_edge;
      fall_window    <= !rst_n && rst_n_last && !low_since_edge;
      exempt         <= 1'b0;
    end else if (!saw_core_reset && !rst_n && open && !completion && !apb_pready) begin
      saw_core_reset <= 1'b1;
      fall_window    <= 1'b1;
    end else if (fall_window && pclk_rise) begin
      fall_window <= 1'b0;
      exempt      <= apb_pready;
    end
  end

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------

  // No step with a reset port low is checked, because an edge in the step
  // in which a port falls may still come before the reset. A start that
  // the block drops in reset without an access is allowed.
  //
  // ACCESS       At every access a start since the last reset is waiting,
  //              and the access carries its address, write data and
  //              direction. So no access comes without a start, none comes
  //              twice, and the access of a transfer that was in flight at
  //              a reset may come before that reset but never after it.
  // ACKNOWLEDGE  A transfer to the clk domain that completes with
  //              apb_pslverr = 0 has had its access since its start.
  // IN_FLIGHT    A transfer to the clk domain that rst_n finds open
  //              completes with apb_pslverr = 1, unless its apb_pready
  //              rises at the first pclk edge after the fall. That one
  //              ends as without the reset, with the acknowledged
  //              apb_pslverr. A normal end returns the acknowledged data,
  //              and every end with apb_pslverr = 1 returns 0. It is
  //              checked in every step, reset or not.
  always @* begin
    if (!in_reset) begin
`ifdef ACCESS
      if (served)
        assert (waiting);
      if (served && waiting)
        assert (access_addr == waiting_addr && access_wdata == waiting_wdata
                && access_write == waiting_write);
`endif
`ifdef ACKNOWLEDGE
      if (good_end && open)
        assert (had_access);
`endif
    end
`ifdef IN_FLIGHT
    if (completion && open && saw_core_reset && !exempt)
      assert (pslverr_last);
    if (completion && open && exempt)
      assert (acked && pslverr_last == acked_slverr);
    if (completion && open && acked && !pslverr_last)
      assert (prdata_last == acked_rdata);
    if (completion && pslverr_last)
      assert (prdata_last == 32'd0);
`endif
  end

  // --------------------------------------------------------------------------
  // Reset pulses
  // --------------------------------------------------------------------------

  // A pulse is a reset port low after it was high once, and its edge count
  // holds the rising edges of both clocks while the port is low
  reg       core_up      = 1'b0;
  reg       apb_up       = 1'b0;
  reg       core_pulsed  = 1'b0;
  reg       apb_pulsed   = 1'b0;
  reg [1:0] core_edges   = 2'd0;
  reg [1:0] apb_edges    = 2'd0;
  reg       hit_open     = 1'b0;
  reg       hit_served   = 1'b0;

  wire edge_now = clk_rise || pclk_rise;

  always @($global_clock) begin
    if (rst_n)
      core_up <= 1'b1;
    if (presetn)
      apb_up <= 1'b1;

    if (!rst_n && core_up) begin
      core_pulsed <= 1'b1;
      if (rst_n_last)
        core_edges <= {1'b0, edge_now};
      else if (edge_now && core_edges != 2'd3)
        core_edges <= core_edges + 2'd1;
    end

    if (!presetn && apb_up) begin
      apb_pulsed <= 1'b1;
      if (presetn_last)
        apb_edges <= {1'b0, edge_now};
      else if (edge_now && apb_edges != 2'd3)
        apb_edges <= apb_edges + 2'd1;
    end

    // Pulse after the access of an open transfer, for that transfer alone
    // and for the rest of the run
    if (request)
      hit_open <= 1'b0;
    else if (in_reset && open && had_access)
      hit_open <= 1'b1;

    if (in_reset && open && had_access)
      hit_served <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // ID and BRIDGE with clk stopped
  // --------------------------------------------------------------------------

  // LOCAL  From the step after stop, clk has no edge. An access to ID or
  //        BRIDGE, counted from the first step in which the master presents
  //        it with presetn high, completes by the 4th pclk edge after that
  //        step. presetn stays high until then, and the master holds psel,
  //        paddr and pwrite until apb_pready. rst_n stays free.
  //
  // The bound is set by an access already presented when presetn rises. Its
  // synchronizer releases at the 2nd pclk edge, the sequencer starts the
  // access at the 3rd, and apb_pready is sampled at the 4th. A local access
  // never waits for the clk domain, so no clk edge is needed.
  localparam LOCAL_EDGES = 4;

  reg        stopped         = 1'b0;
  reg        stop_pulse      = 1'b0;
  reg        local_open      = 1'b0;
  reg [2:0]  local_edges     = 3'd0;
  reg        apb_psel_last   = 1'b0;
  reg [11:0] apb_paddr_last  = 12'd0;
  reg        apb_pwrite_last = 1'b0;

  wire local_select = apb_psel && apb_paddr[11:3] == 9'd0;

  always @($global_clock) begin
    apb_psel_last   <= apb_psel;
    apb_paddr_last  <= apb_paddr;
    apb_pwrite_last <= apb_pwrite;

    if (stop)
      stopped <= 1'b1;

    if (stopped && !presetn && apb_up)
      stop_pulse <= 1'b1;

    if (!local_open) begin
      if (stopped && presetn && local_select) begin
        local_open  <= 1'b1;
        local_edges <= 3'd0;
      end
    end else if (completion) begin
      local_open <= 1'b0;
    end else if (pclk_rise && local_edges != 3'd7) begin
      local_edges <= local_edges + 3'd1;
    end
  end

`ifdef LOCAL
  always @* begin
    if (stopped)
      assume (clk == clk_last);
    if (local_open)
      assume (presetn);
    if (presetn && presetn_last && apb_psel_last && !completion)
      assume (apb_psel && apb_paddr == apb_paddr_last
              && apb_pwrite == apb_pwrite_last);

    if (local_open)
      assert (local_edges < LOCAL_EDGES);

`ifdef COVER
    // Bound met exactly after a pulse with clk stopped
    cover (local_open && completion && stop_pulse
           && local_edges == LOCAL_EDGES - 1);
`endif
  end
`endif

  // --------------------------------------------------------------------------
  // Cover statements
  // --------------------------------------------------------------------------

  wire good_access = !in_reset && served && waiting;
  wire no_pulse    = !core_pulsed && !apb_pulsed;

`ifdef COVER
`ifndef LOCAL
  always @* begin
    cover (good_access && no_pulse);
    cover (good_access && core_pulsed && core_edges == 2'd0 && !apb_pulsed);
    cover (good_access && apb_pulsed && apb_edges == 2'd0 && !core_pulsed);
    cover (good_access && core_pulsed && apb_pulsed);
    cover (good_access && hit_served);
    cover (!in_reset && good_end && open && core_pulsed && core_edges == 2'd0);
    cover (!in_reset && good_end && open && apb_pulsed && apb_edges == 2'd0);
    cover (!in_reset && completion && pslverr_last && open && hit_open);
    cover (!in_reset && completion && open && saw_core_reset && core_pulsed);
    cover (completion && open && exempt && !pslverr_last);
    cover (completion && open && saw_core_reset && !exempt && acked);
  end
`endif
`endif

endmodule
