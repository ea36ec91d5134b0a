// ==========================================================================
// frame_ctrl.sv     Frame, row and write-slot scheduling
// ==========================================================================

module frame_ctrl (
  input  logic                 clk,
  input  logic                 core_rst,

  // Control and geometry
  input  logic                 ctrl_enable,
  input  logic                 ctrl_hold,
  input  logic [4:0]           cfg_stripes,
  input  logic [11:0]          cfg_rows,

  // Frame status
  output logic                 frame_start,
  output logic                 frame_parity,
  output logic                 busy,
  output logic                 ev_frame_done,
  output logic                 in_frame,

  // Row ranges, shared window and read issue
  input  logic [2:0]           rng_valid,
  input  logic [2:0][11:0]     rng_lo,
  input  logic [2:0][11:0]     rng_hi,
  output logic                 row_start,
  output logic [11:0]          win_lo,
  output logic [11:0]          win_hi,
  output logic                 adv,

  // Buffer writes
  input  logic                 grp_valid,
  output logic                 wr_go,
  output logic [4:0]           wr_slot,
  output logic [4:0]           wr_word,

  // Output credit
  input  logic                 pos_retire,
  input  logic [6:0]           fifo_count
);

  localparam logic [7:0]  LAST_POSITION = 8'(hdr_pkg::POSITIONS - 1);
  localparam logic [4:0]  LAST_WORD     = 5'(hdr_pkg::WORDS_PER_ROW - 1);
  localparam logic [12:0] RING_REACH    = 13'(hdr_pkg::RING_ROWS - 1);
  localparam logic [11:0] WINDOW_REACH  = 12'(hdr_pkg::WINDOW_SPAN - 1);
  localparam logic [11:0] WINDOW_MIN    = 12'd3;
  localparam logic [2:0]  START_GAP     = 3'(hdr_pkg::ROW_START_GAP - 1);
  localparam logic [7:0]  FIFO_LIMIT    = 8'(hdr_pkg::FIFO_DEPTH);

  logic        running;
  logic        start_now;
  logic        start_row;
  logic        read_issue;
  logic        row_last_issue;
  logic        write_grant;
  logic [6:0]  inflight;
  logic [11:0] rows_last;

  logic [4:0]  read_stripe;
  logic [11:0] read_row;
  logic [7:0]  position;
  logic        row_active;
  logic [2:0]  gap;
  logic        stripe_fresh;

  logic [4:0]  write_stripe;
  logic [11:0] write_row;
  logic [12:0] write_need;
  logic [4:0]  write_word;

  assign rows_last = cfg_rows - 12'd1;

  // ------------------------------------------------------------------------
  // Frames
  // ------------------------------------------------------------------------

  logic read_done;
  logic write_done;
  logic frame_end;

  assign read_done  = (read_stripe == cfg_stripes);
  assign write_done = (write_stripe == cfg_stripes);
  assign frame_end  = running & read_done & write_done & (inflight == 7'd0);
  assign start_now  = ctrl_enable & ~ctrl_hold & (~running | frame_end);

  // The parity resets to 1, so that the first frame after reset is frame 0
  always_ff @(posedge clk) begin
    if (core_rst) begin
      running       <= 1'b0;
      frame_start   <= 1'b0;
      ev_frame_done <= 1'b0;
      frame_parity  <= 1'b1;
    end else begin
      running       <= start_now | (running & ~frame_end);
      frame_start   <= start_now;
      ev_frame_done <= frame_end;
      if (start_now)
        frame_parity <= ~frame_parity;
    end
  end

  assign busy     = running;
  assign in_frame = running;

  // ------------------------------------------------------------------------
  // Shared window of the next row
  // ------------------------------------------------------------------------

  // The candidate window is built over three stages from the ranges that the
  // warp generators hold until row_start, and is recomputed every cycle
  // without clearing. A stale candidate cannot start a row, because the next
  // row waits for the 196 positions of the current one or for four written
  // rows of a new stripe. After a stripe's last position the write floor
  // may see the old stripe's candidate for one cycle, which is harmless
  // because the writer is then at row 0 of the new stripe or still in the
  // old one.
  logic [11:0] floor_lo;
  logic [11:0] lo_pair;
  logic [11:0] hi_pair;

  assign floor_lo = stripe_fresh ? 12'd0 : win_lo;
  assign lo_pair  = (rng_lo[1] < rng_lo[0]) ? rng_lo[1] : rng_lo[0];
  assign hi_pair  = (rng_hi[1] > rng_hi[0]) ? rng_hi[1] : rng_hi[0];

  // Union of the three ranges
  logic        span_valid;
  logic [11:0] span_lo;
  logic [11:0] span_hi;

  always_ff @(posedge clk) begin
    if (core_rst)
      span_valid <= 1'b0;
    else
      span_valid <= &rng_valid;
  end

  always_ff @(posedge clk) begin
    span_lo <= (rng_lo[2] < lo_pair) ? rng_lo[2] : lo_pair;
    span_hi <= (rng_hi[2] > hi_pair) ? rng_hi[2] : hi_pair;
  end

  // Lowest row, never below the previous row's
  logic        cand_valid;
  logic [11:0] cand_lo;
  logic [11:0] cand_hi;

  always_ff @(posedge clk) begin
    if (core_rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= span_valid;
  end

  always_ff @(posedge clk) begin
    cand_lo <= (span_lo > floor_lo) ? span_lo : floor_lo;
    cand_hi <= span_hi;
  end

  // Highest row, 4 to 28 rows above the lowest
  logic        next_valid;
  logic [11:0] next_lo;
  logic [11:0] next_hi;
  logic [11:0] reach_min;
  logic [11:0] reach_max;

  assign reach_min = cand_lo + WINDOW_MIN;
  assign reach_max = cand_lo + WINDOW_REACH;

  always_ff @(posedge clk) begin
    if (core_rst)
      next_valid <= 1'b0;
    else
      next_valid <= cand_valid;
  end

  always_ff @(posedge clk) begin
    next_lo <= cand_lo;
    if (cand_hi > reach_max)
      next_hi <= reach_max;
    else if (cand_hi < reach_min)
      next_hi <= reach_min;
    else
      next_hi <= cand_hi;
  end

  // ------------------------------------------------------------------------
  // Row start
  // ------------------------------------------------------------------------

  logic rows_ready;

  assign rows_ready = (write_stripe > read_stripe) | ((write_stripe == read_stripe) & (write_row > next_hi));
  assign start_row  = running & ~read_done & ~row_active & next_valid & rows_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      win_lo <= '0;
      win_hi <= '0;
    end else if (start_row) begin
      win_lo <= next_lo;
      win_hi <= next_hi;
    end
  end

  // ------------------------------------------------------------------------
  // Write grant
  // ------------------------------------------------------------------------

  // A row may overwrite the slot of the row 32 below it only if that row
  // lies under the lowest row still needed. That is the window of the row
  // being issued or, once it is fully issued, the window that the next row
  // will get. A stripe's first window can reach past row 31, and with a
  // floor of 0 it would wait for rows that could never be written.
  // write_need runs RING_REACH rows behind write_row, so the floor is
  // compared without an add ahead of the grant.
  logic [11:0] ring_floor;
  logic        write_open;

  assign ring_floor  = (~row_active & cand_valid) ? cand_lo : floor_lo;
  assign write_open  = (write_stripe < read_stripe) | ((write_stripe == read_stripe) & ($signed(write_need) <= $signed({1'b0, ring_floor})));
  assign write_grant = grp_valid & ~wr_go & write_open;

  // The counters move while wr_go is high, so wr_slot and wr_word name the
  // granted group during that cycle.
  always_ff @(posedge clk) begin
    if (core_rst || start_now) begin
      write_stripe <= '0;
      write_row    <= '0;
      write_need   <= -RING_REACH;
      write_word   <= '0;
    end else if (wr_go) begin
      write_word <= write_word + 5'd1;
      if (write_word == LAST_WORD) begin
        if (write_row == rows_last) begin
          write_row    <= '0;
          write_need   <= -RING_REACH;
          write_stripe <= write_stripe + 5'd1;
        end else begin
          write_row  <= write_row + 12'd1;
          write_need <= write_need + 13'd1;
        end
      end
    end
  end

  assign wr_slot = write_row[4:0];
  assign wr_word = write_word;

  // ------------------------------------------------------------------------
  // Read issue
  // ------------------------------------------------------------------------

  logic credit_ok;

  assign credit_ok      = (8'(fifo_count) + 8'(inflight)) < FIFO_LIMIT;
  assign read_issue     = row_active & (gap == 3'd0) & credit_ok & ~write_grant;
  assign row_last_issue = read_issue & (position == LAST_POSITION);

  always_ff @(posedge clk) begin
    if (core_rst || start_now) begin
      read_stripe  <= '0;
      read_row     <= '0;
      position     <= '0;
      row_active   <= 1'b0;
      gap          <= '0;
      stripe_fresh <= 1'b1;
    end else if (start_row) begin
      position     <= '0;
      row_active   <= 1'b1;
      gap          <= START_GAP;
      stripe_fresh <= 1'b0;
    end else begin
      if (gap != 3'd0)
        gap <= gap - 3'd1;
      if (read_issue)
        position <= position + 8'd1;
      if (row_last_issue) begin
        row_active <= 1'b0;
        if (read_row == rows_last) begin
          read_row     <= '0;
          read_stripe  <= read_stripe + 5'd1;
          stripe_fresh <= 1'b1;
        end else begin
          read_row <= read_row + 12'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      inflight <= '0;
    else
      inflight <= inflight + 7'(read_issue) - 7'(pos_retire);
  end

  // ------------------------------------------------------------------------
  // Decision registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      row_start <= 1'b0;
      adv       <= 1'b0;
      wr_go     <= 1'b0;
    end else begin
      row_start <= start_row;
      adv       <= read_issue;
      wr_go     <= write_grant;
    end
  end

endmodule
