// ==========================================================================
// tb_warp.sv     Unit testbench of three warp generators and the reciprocal
// ==========================================================================

`timescale 1ns / 1ps

module tb_warp;

  localparam int POSITIONS = 196;
  localparam int MAX_ROWS  = 4096;
  localparam int MAX_WORDS = MAX_ROWS * POSITIONS;

  // ------------------------------------------------------------------------
  // Clock, reset and stimulus
  // ------------------------------------------------------------------------

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic               core_rst;
  logic               scan_en;
  logic               frame_start;
  logic [4:0]         cfg_stripes;
  logic [11:0]        cfg_rows;
  logic [11:0]        cfg_cx;
  logic [11:0]        cfg_cy;
  logic [2:0]         h_valid;
  logic [2:0]         h_ready;
  logic [2:0][215:0]  h_data;
  logic [2:0]         rq_valid;
  logic [2:0]         rq_ready;
  logic [2:0][23:0]   rq_w;
  logic [2:0]         rs_valid;
  logic [23:0]        rs_r;
  logic [2:0]         rng_valid;
  logic [2:0][11:0]   rng_lo;
  logic [2:0][11:0]   rng_hi;
  logic               row_start;
  logic [11:0]        win_lo;
  logic [11:0]        win_hi;
  logic               adv;
  logic [2:0][4:0]    tr_slot;
  logic [2:0][7:0]    tr_col;
  logic [2:0][7:0]    tr_fx;
  logic [2:0][7:0]    tr_fy;
  logic [2:0]         tr_far_x;
  logic [2:0]         tr_far_y;
  logic [2:0]         ev_ring_clamp;
  logic [2:0]         ev_col_clamp;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  recip_unit u_recip (
    .clk      (clk),
    .core_rst (core_rst),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_w     (rq_w),
    .rs_valid (rs_valid),
    .rs_r     (rs_r)
  );

  for (genvar e = 0; e < 3; e++) begin : g_lane
    warp_gen u_warp (
      .clk           (clk),
      .core_rst      (core_rst),
      .scan_en       (scan_en),
      .frame_start   (frame_start),
      .cfg_stripes   (cfg_stripes),
      .cfg_rows      (cfg_rows),
      .cfg_cx        (cfg_cx),
      .cfg_cy        (cfg_cy),
      .h_valid       (h_valid[e]),
      .h_ready       (h_ready[e]),
      .h_data        (h_data[e]),
      .rq_valid      (rq_valid[e]),
      .rq_ready      (rq_ready[e]),
      .rq_w          (rq_w[e]),
      .rs_valid      (rs_valid[e]),
      .rs_r          (rs_r),
      .rng_valid     (rng_valid[e]),
      .rng_lo        (rng_lo[e]),
      .rng_hi        (rng_hi[e]),
      .row_start     (row_start),
      .win_lo        (win_lo),
      .win_hi        (win_hi),
      .adv           (adv),
      .tr_slot       (tr_slot[e]),
      .tr_col        (tr_col[e]),
      .tr_fx         (tr_fx[e]),
      .tr_fy         (tr_fy[e]),
      .tr_far_x      (tr_far_x[e]),
      .tr_far_y      (tr_far_y[e]),
      .ev_ring_clamp (ev_ring_clamp[e]),
      .ev_col_clamp  (ev_col_clamp[e])
    );
  end

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [47:0]  config_word   [0:63];
  logic [95:0]  row_word      [0:MAX_ROWS-1];
  logic [215:0] homography0   [0:MAX_ROWS-1];
  logic [215:0] homography1   [0:MAX_ROWS-1];
  logic [215:0] homography2   [0:MAX_ROWS-1];
  logic [32:0]  position0     [0:MAX_WORDS-1];
  logic [32:0]  position1     [0:MAX_WORDS-1];
  logic [32:0]  position2     [0:MAX_WORDS-1];

  string vectors;
  int    seed;
  int    dense;
  int    total_rows;
  int    checks;
  int    errors;
  int    ring_events;
  int    column_events;
  int    longest_wait;
  int    longest_prepare;

  function automatic logic [215:0] homography(int e, int index);
    if (e == 0)
      return homography0[index];
    else if (e == 1)
      return homography1[index];
    else
      return homography2[index];
  endfunction

  function automatic logic [32:0] position(int e, int index);
    if (e == 0)
      return position0[index];
    else if (e == 1)
      return position1[index];
    else
      return position2[index];
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // ------------------------------------------------------------------------
  // Homography feeders, one per lane, with random gaps
  // ------------------------------------------------------------------------

  for (genvar e = 0; e < 3; e++) begin : g_feed
    initial begin
      h_valid[e] = 1'b0;
      h_data[e]  = '0;
      wait (total_rows > 0);
      for (int index = 0; index < total_rows; index++) begin
        @(negedge clk);
        if (!dense) begin
          int gap;
          gap = ($urandom % 4 == 0) ? $urandom % 300 : $urandom % 4;
          repeat (gap) @(negedge clk);
        end
        h_valid[e] = 1'b1;
        h_data[e]  = homography(e, index);
        while (!h_ready[e])
          @(negedge clk);
        @(negedge clk);
        h_valid[e] = 1'b0;
        h_data[e]  = {216{1'b1}};
      end
    end
  end

  // ------------------------------------------------------------------------
  // Clamp events and range timing
  // ------------------------------------------------------------------------

  // Stimulus changes at the falling edge, so the rising edge samples what
  // the lanes see, and every output is checked at the next falling edge.
  logic [2:0] expect_ring;
  logic [2:0] expect_column;
  logic [2:0] taken_ring;
  logic [2:0] taken_column;
  logic       range_ready;
  time        last_row_start;

  always @(posedge clk) begin
    taken_ring   <= adv ? expect_ring : 3'b000;
    taken_column <= adv ? expect_column : 3'b000;
  end

  initial begin
    taken_ring     = '0;
    taken_column   = '0;
    range_ready    = 1'b0;
    last_row_start = 0;
    forever begin
      @(negedge clk);
      if (!core_rst) begin
        if (^{h_ready, rq_valid, rng_valid, ev_ring_clamp, ev_col_clamp} === 1'bx)
          fail("unknown control output");
        if (ev_ring_clamp !== taken_ring || ev_col_clamp !== taken_column)
          fail($sformatf("events %b %b, expected %b %b", ev_ring_clamp, ev_col_clamp, taken_ring, taken_column));
        ring_events   += $countones(ev_ring_clamp);
        column_events += $countones(ev_col_clamp);
        if (rng_valid == 3'b111 && !range_ready && int'(($time - last_row_start) / 1ns) > longest_prepare)
          longest_prepare = int'(($time - last_row_start) / 1ns);
        range_ready = rng_valid == 3'b111;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame control
  // ------------------------------------------------------------------------

  task automatic take_position(int row_index, int j);
    logic [32:0] word;
    adv = 1'b1;
    checks++;
    if (^{tr_slot, tr_col, tr_fx, tr_fy, tr_far_x, tr_far_y} === 1'bx)
      fail("unknown transport register");
    for (int e = 0; e < 3; e++) begin
      word = position(e, row_index * POSITIONS + j);
      checks++;
      if ({tr_slot[e], tr_col[e], tr_fx[e], tr_fy[e], tr_far_x[e], tr_far_y[e]} !== word[32:2])
        fail($sformatf("row %0d lane %0d position %0d: slot %0d col %0d fx %0d fy %0d far %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                       row_index, e, j, tr_slot[e], tr_col[e], tr_fx[e], tr_fy[e], tr_far_x[e], tr_far_y[e],
                       word[32:28], word[27:20], word[19:12], word[11:4], word[3], word[2]));
      expect_ring[e]   = word[1];
      expect_column[e] = word[0];
    end
    @(negedge clk);
    adv = 1'b0;
  endtask

  initial begin
    int frames;
    int row_index;
    int wait_cycles;
    int gap;
    logic [47:0] frame_word;
    logic [95:0] expected;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("dense=%d", dense))
      dense = 0;
    void'($urandom(seed));

    $readmemh({vectors, "/config.hex"}, config_word);
    $readmemh({vectors, "/rows.hex"}, row_word);
    $readmemh({vectors, "/homography0.hex"}, homography0);
    $readmemh({vectors, "/homography1.hex"}, homography1);
    $readmemh({vectors, "/homography2.hex"}, homography2);
    $readmemh({vectors, "/position0.hex"}, position0);
    $readmemh({vectors, "/position1.hex"}, position1);
    $readmemh({vectors, "/position2.hex"}, position2);

    frames          = int'(config_word[0]);
    checks          = 0;
    errors          = 0;
    ring_events     = 0;
    column_events   = 0;
    longest_wait    = 0;
    longest_prepare = 0;
    core_rst        = 1'b1;
    scan_en         = 1'b0;
    frame_start     = 1'b0;
    row_start       = 1'b0;
    adv             = 1'b0;
    win_lo          = '0;
    win_hi          = '0;
    cfg_stripes     = '0;
    cfg_rows        = '0;
    cfg_cx          = '0;
    cfg_cy          = '0;
    repeat (8) @(negedge clk);
    core_rst = 1'b0;

    for (int frame = 0; frame < frames; frame++) begin
      frame_word = config_word[frame + 1];
      total_rows = total_rows + int'(frame_word[40:36]) * int'(frame_word[35:24]);
    end

    row_index = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_word  = config_word[frame + 1];
      repeat (3) @(negedge clk);
      cfg_stripes = frame_word[40:36];
      cfg_rows    = frame_word[35:24];
      cfg_cx      = frame_word[23:12];
      cfg_cy      = frame_word[11:0];
      frame_start    = 1'b1;
      last_row_start = $time;
      @(negedge clk);
      frame_start = 1'b0;

      for (int row = 0; row < int'(cfg_stripes) * int'(cfg_rows); row++) begin
        // Range of the next row
        wait_cycles = 0;
        while (rng_valid != 3'b111) begin
          @(negedge clk);
          wait_cycles++;
        end
        if (row > 0 && wait_cycles > longest_wait)
          longest_wait = wait_cycles;
        expected = row_word[row_index];
        for (int e = 0; e < 3; e++) begin
          checks++;
          if (rng_lo[e] !== expected[71 - 24 * e -: 12] || rng_hi[e] !== expected[59 - 24 * e -: 12])
            fail($sformatf("row %0d lane %0d range %0d..%0d, expected %0d..%0d", row_index, e,
                           rng_lo[e], rng_hi[e], expected[71 - 24 * e -: 12], expected[59 - 24 * e -: 12]));
        end
        if (!dense)
          repeat ($urandom % 6) @(negedge clk);

        // Row start; the window is scrambled after the pulse
        row_start      = 1'b1;
        last_row_start = $time;
        win_lo         = expected[95:84];
        win_hi    = expected[83:72];
        @(negedge clk);
        row_start = 1'b0;
        win_lo    = 12'($urandom);
        win_hi    = 12'($urandom);
        gap       = dense ? 0 : $urandom % 4;
        repeat (3 + gap) @(negedge clk);

        // Positions with random stops
        for (int j = 0; j < POSITIONS; j++) begin
          if (!dense && $urandom % 3 == 0) begin
            gap = ($urandom % 16 == 0) ? $urandom % 40 : $urandom % 3;
            repeat (gap) @(negedge clk);
          end
          take_position(row_index, j);
        end
        row_index++;
      end
    end

    repeat (20) @(negedge clk);
    if (errors == 0 && row_index != total_rows)
      fail("row count");
    if (dense && longest_wait != 0)
      fail($sformatf("a range was late by %0d cycles in a dense run", longest_wait));
    $display("%s: %0d rows, %0d checks, %0d ring events, %0d column events",
             vectors, row_index, checks, ring_events, column_events);
    $display("%s: longest wait for a range %0d cycles, longest preparation %0d cycles",
             vectors, longest_wait, longest_prepare);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "warp_gen mismatches");
    $finish;
  end

  initial begin
    total_rows = 0;
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
