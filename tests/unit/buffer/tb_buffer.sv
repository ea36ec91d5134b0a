// ==========================================================================
// tb_buffer.sv     Unit testbench of the stripe buffer path
// ==========================================================================

`timescale 1ns/1ps

module tb_buffer;

  localparam int LANES      = 3;
  localparam int POSITIONS  = hdr_pkg::POSITIONS;
  localparam int FIFO_DEPTH = hdr_pkg::FIFO_DEPTH;
  localparam int START_GAP  = hdr_pkg::ROW_START_GAP;
  localparam int QUEUE      = 1024;
  localparam int LATENCY    = 6;

  // ------------------------------------------------------------------------
  // Options
  // ------------------------------------------------------------------------

  int unsigned seed;
  int          frames;
  int          rows_option;
  int          stripes_option;
  int          mixed;
  int          in_pct;
  int          out_pct;
  int          range_delay;
  int          late_pct;
  int          spread_pct;
  int          retire_max;
  int          reset_at;
  int          pause_frame;
  int          check_rate;
  int          need_clamp;
  int          need_credit;
  int          timeout;
  int          band_start;
  int          offset_lo;
  int          offset_hi;
  int          junk;
  int          stray_pct;
  int          hold_option;

  initial begin
    if (!$value$plusargs("seed=%d", seed))            seed = 1;
    if (!$value$plusargs("frames=%d", frames))        frames = 2;
    if (!$value$plusargs("rows=%d", rows_option))     rows_option = 48;
    if (!$value$plusargs("stripes=%d", stripes_option)) stripes_option = 2;
    if (!$value$plusargs("mixed=%d", mixed))          mixed = 1;
    if (!$value$plusargs("in=%d", in_pct))            in_pct = 100;
    if (!$value$plusargs("out=%d", out_pct))          out_pct = 100;
    if (!$value$plusargs("range_delay=%d", range_delay)) range_delay = 8;
    if (!$value$plusargs("late=%d", late_pct))        late_pct = 0;
    if (!$value$plusargs("spread=%d", spread_pct))    spread_pct = 0;
    if (!$value$plusargs("retire=%d", retire_max))    retire_max = 12;
    if (!$value$plusargs("reset_at=%d", reset_at))    reset_at = -1;
    if (!$value$plusargs("pause=%d", pause_frame))    pause_frame = -1;
    if (!$value$plusargs("rate=%d", check_rate))      check_rate = 0;
    if (!$value$plusargs("need_clamp=%d", need_clamp)) need_clamp = 0;
    if (!$value$plusargs("need_credit=%d", need_credit)) need_credit = 0;
    if (!$value$plusargs("timeout=%d", timeout))      timeout = 2000000;
    if (!$value$plusargs("band_start=%d", band_start)) band_start = 8;
    if (!$value$plusargs("offset_lo=%d", offset_lo))  offset_lo = -8;
    if (!$value$plusargs("offset_hi=%d", offset_hi))  offset_hi = 24;
    if (!$value$plusargs("junk=%d", junk))            junk = 0;
    if (!$value$plusargs("stray=%d", stray_pct))      stray_pct = 0;
    if (!$value$plusargs("hold=%d", hold_option))     hold_option = 0;
  end

  // ------------------------------------------------------------------------
  // Pseudo-random numbers and image contents
  // ------------------------------------------------------------------------

  int unsigned prng;

  function automatic int unsigned next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0)
      return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // One sample in eight is 0 or full scale, to reach the rounding extremes
  function automatic logic [15:0] pixel(int epoch, int frame_id, int stripe, int row, int col, int lane);
    int unsigned hash;
    hash = seed ^ (epoch * 32'h9E3779B1) ^ (frame_id * 32'h85EBCA77) ^ (stripe * 32'hC2B2AE3D);
    hash = hash ^ (row * 32'h27D4EB2F) ^ (col * 32'h165667B1) ^ (lane * 32'hD3A2646C);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A2D39;
    hash = hash ^ (hash >> 15);
    if (hash[31:28] == 4'h0)
      return 16'h0000;
    if (hash[31:28] == 4'h1)
      return 16'hFFFF;
    return hash[15:0];
  endfunction

  // Bilinear interpolation as written in the specification, section 4.6,
  // with fractions 0 to 256
  function automatic logic [15:0] interpolate(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic [15:0] d, int fx, int fy);
    longint top;
    longint bot;
    longint sum;
    top = longint'(a) * (256 - longint'(fx)) + longint'(b) * longint'(fx);
    bot = longint'(c) * (256 - longint'(fx)) + longint'(d) * longint'(fx);
    sum = (top * (256 - longint'(fy)) + bot * longint'(fy) + 32768) >>> 16;
    return sum[15:0];
  endfunction

  function automatic int frame_rows(int frame_id);
    return (mixed != 0 && frame_id % 2 == 1) ? 8 : rows_option;
  endfunction

  function automatic int frame_stripes(int frame_id);
    return (mixed != 0 && frame_id % 2 == 1) ? 1 : stripes_option;
  endfunction

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                         core_rst;
  logic                         scan_en;
  logic                         ctrl_enable;
  logic                         ctrl_hold;
  logic [4:0]                   cfg_stripes;
  logic [11:0]                  cfg_rows;
  logic                         sin_valid;
  logic                         sin_ready;
  logic                         sin_first;
  logic [63:0]                  sin_data;
  logic                         frame_start;
  logic                         frame_parity;
  logic                         busy;
  logic                         ev_frame_done;
  logic                         in_frame;
  logic [2:0]                   rng_valid;
  logic [2:0][11:0]             rng_lo;
  logic [2:0][11:0]             rng_hi;
  logic                         row_start;
  logic [11:0]                  win_lo;
  logic [11:0]                  win_hi;
  logic                         adv;
  logic                         grp_valid;
  logic [2:0][127:0]            grp_data;
  logic                         wr_go;
  logic [4:0]                   wr_slot;
  logic [4:0]                   wr_word;
  logic                         pos_retire;
  logic [6:0]                   fifo_count;
  logic [LANES-1:0][4:0]        tr_slot;
  logic [LANES-1:0][7:0]        tr_col;
  logic [LANES-1:0][7:0]        tr_fx;
  logic [LANES-1:0][7:0]        tr_fy;
  logic [LANES-1:0]             tr_far_x;
  logic [LANES-1:0]             tr_far_y;
  logic [LANES-1:0]             lane_win_valid;
  logic [LANES-1:0]             lane_win_flip;
  logic [LANES-1:0]             lane_win_top_row;
  logic [LANES-1:0][1:0][1:0][15:0] lane_win_sample;
  logic [LANES-1:0][7:0]        lane_win_fx;
  logic [LANES-1:0][7:0]        lane_win_fy;
  logic [LANES-1:0]             smp_valid;
  logic [LANES-1:0][15:0]       smp;
  logic [LANES-1:0]             smp_next_valid;
  logic [LANES-1:0][15:0]       smp_next;

  // Unpacked views of the lane ports, so that loops can index them
  logic [127:0] group_word [LANES];
  logic         lane_smp_valid [LANES];
  logic [15:0]  lane_smp [LANES];
  logic         lane_next_valid [LANES];
  logic [15:0]  lane_next [LANES];
  logic         lane_range_valid [LANES];
  logic [11:0]  lane_range_lo [LANES];
  logic [11:0]  lane_range_hi [LANES];
  logic [4:0]   lane_tr_slot [LANES];
  logic [7:0]   lane_tr_col [LANES];
  logic [7:0]   lane_tr_fx [LANES];
  logic [7:0]   lane_tr_fy [LANES];
  logic         lane_tr_far_x [LANES];
  logic         lane_tr_far_y [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_view
    assign group_word[lane]      = grp_data[lane];
    assign lane_smp_valid[lane]  = smp_valid[lane];
    assign lane_smp[lane]        = smp[lane];
    assign lane_next_valid[lane] = smp_next_valid[lane];
    assign lane_next[lane]       = smp_next[lane];
    assign rng_valid[lane]       = lane_range_valid[lane];
    assign rng_lo[lane]          = lane_range_lo[lane];
    assign rng_hi[lane]          = lane_range_hi[lane];
    assign tr_slot[lane]         = lane_tr_slot[lane];
    assign tr_col[lane]          = lane_tr_col[lane];
    assign tr_fx[lane]           = lane_tr_fx[lane];
    assign tr_fy[lane]           = lane_tr_fy[lane];
    assign tr_far_x[lane]        = lane_tr_far_x[lane];
    assign tr_far_y[lane]        = lane_tr_far_y[lane];
  end

  stripe_writer u_writer (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .sin_valid   (sin_valid),
    .sin_ready   (sin_ready),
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

  frame_ctrl u_ctrl (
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

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    strip_buffer u_buffer (
      .clk        (clk),
      .core_rst   (core_rst),
      .scan_en    (scan_en),
      .busy       (busy),
      .adv        (adv),
      .tr_slot    (tr_slot[lane]),
      .tr_col     (tr_col[lane]),
      .tr_fx      (tr_fx[lane]),
      .tr_fy      (tr_fy[lane]),
      .tr_far_x   (tr_far_x[lane]),
      .tr_far_y   (tr_far_y[lane]),
      .wr_go      (wr_go),
      .wr_slot    (wr_slot),
      .wr_word    (wr_word),
      .wr_data    (grp_data[lane]),
      .win_valid  (lane_win_valid[lane]),
      .win_flip   (lane_win_flip[lane]),
      .win_top_row (lane_win_top_row[lane]),
      .win_sample (lane_win_sample[lane]),
      .win_fx     (lane_win_fx[lane]),
      .win_fy     (lane_win_fy[lane])
    );

    bilinear u_interp (
      .clk            (clk),
      .core_rst       (core_rst),
      .scan_en        (scan_en),
      .busy           (busy),
      .win_valid      (lane_win_valid[lane]),
      .win_flip       (lane_win_flip[lane]),
      .win_top_row    (lane_win_top_row[lane]),
      .win_sample     (lane_win_sample[lane]),
      .win_fx         (lane_win_fx[lane]),
      .win_fy         (lane_win_fy[lane]),
      .smp_valid      (smp_valid[lane]),
      .smp            (smp[lane]),
      .smp_next_valid (smp_next_valid[lane]),
      .smp_next       (smp_next[lane])
    );
  end

  // ------------------------------------------------------------------------
  // Testbench state
  // ------------------------------------------------------------------------

  int errors;
  int now;
  int epoch;
  int reset_edges;
  int reset_done;
  bit prev_enable;
  bit prev_hold;
  int hold_until;
  logic sin_ready_taken;

  // Frames as seen at the ports
  int  frames_started;
  int  frames_done;
  int  dut_frame;
  bit  tb_busy;
  int  frame_positions_issued;
  int  frame_positions_retired;
  int  frame_words_written;
  int  complete_edge;
  int  pause_until;

  // Input stream
  int          in_frame_index;
  int          in_stripe;
  int          in_row;
  int          in_group;
  int          in_lane;
  int          in_half;
  bit          in_more;
  int          beats_taken;
  int          junk_left;
  bit          in_junk;
  int          junk_taken;
  int          stray_sent;

  // Warp generator stub
  int          stub_stripe;
  int          stub_row;
  bit          stub_more;
  bit          stub_armed;
  int          range_wait [LANES];
  int          range_lo [LANES];
  int          range_hi [LANES];
  int          range_offset [LANES];
  bit          range_shown [LANES];

  // Read side
  int          read_stripe;
  int          read_row;
  int          row_issued;
  bit          row_open;
  int          row_start_edge;
  int          prev_win_lo;
  bit          stripe_has_row;
  int          max_overwritten;
  int          pos_row [LANES][POSITIONS];
  int          pos_col [LANES][POSITIONS];
  int          pos_fx [LANES][POSITIONS];
  int          pos_fy [LANES][POSITIONS];
  bit          pos_far_x [LANES][POSITIONS];
  bit          pos_far_y [LANES][POSITIONS];
  int          pos_index;

  // Write side and buffer shadow
  int          write_stripe;
  int          write_row;
  int          write_word;
  int          rows_complete;
  logic [15:0] shadow [LANES][32][256];
  longint      shadow_tag [32][32];

  // Expected samples
  int          expect_edge [LANES][QUEUE];
  logic [15:0] expect_value [LANES][QUEUE];
  int          expect_head [LANES];
  int          expect_tail [LANES];
  bit          prev_next_valid [LANES];
  logic [15:0] prev_next [LANES];

  // Merge stub
  int          retire_time [QUEUE];
  int          retire_head;
  int          retire_tail;
  int          last_retire_time;
  int          inflight;
  bit          fifo_grow;

  // Coverage
  int          align_hits [8][2][2];
  int          wrap_hits [2][2];
  int          phase_hits [1:6];
  int          after_write_hits [1:2];
  int          recent_adv [8];
  int          last_write_edge;
  int          clamp_high_hits;
  int          far_hits [2][2];
  int          hold_hits;
  int          clamp_low_hits;
  int          credit_stall_hits;
  int          samples_checked;
  int          max_latency;
  int          band_first_edge;
  int          band_last_edge;
  int          band_rows;

  function automatic longint tag_of(int frame_id, int stripe, int row);
    return (((longint'(epoch) * 64 + frame_id) * 32 + stripe) * 4096) + row;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", now, message);
  endtask

  // ------------------------------------------------------------------------
  // Model reset, at start and at each core reset
  // ------------------------------------------------------------------------

  function automatic int frame_beats(int frame_id);
    return 192 * frame_rows(frame_id) * frame_stripes(frame_id);
  endfunction

  function automatic int beats_into_frame();
    return (((in_stripe * frame_rows(in_frame_index) + in_row) * 32 + in_group) * 3 + in_lane) * 2 + in_half;
  endfunction

  // The source is not reset with the core. The rest of an interrupted
  // frame reaches the block as beats without the marker, which it drops.
  task automatic clear_models();
    int done;
    done = beats_into_frame();
    junk_left = (in_more && done != 0) ? frame_beats(in_frame_index) - done : 0;
    junk_left += junk;
    in_junk = 0;
    epoch++;
    frames_started = 0;
    frames_done = 0;
    dut_frame = -1;
    tb_busy = 0;
    frame_positions_issued = 0;
    frame_positions_retired = 0;
    frame_words_written = 0;
    complete_edge = -1;
    pause_until = -1;
    in_frame_index = 0;
    in_stripe = 0;
    in_row = 0;
    in_group = 0;
    in_lane = 0;
    in_half = 0;
    in_more = 1;
    beats_taken = 0;
    stub_more = 0;
    stub_armed = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      range_shown[lane] = 0;
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
      prev_next_valid[lane] = 0;
    end
    row_open = 0;
    pos_index = POSITIONS;
    retire_head = 0;
    retire_tail = 0;
    last_retire_time = 0;
    inflight = 0;
    fifo_grow = 0;
  endtask

  // ------------------------------------------------------------------------
  // Stub helpers
  // ------------------------------------------------------------------------

  task automatic start_stripe_ranges(input int stripe);
    for (int lane = 0; lane < LANES; lane++)
      range_offset[lane] = offset_lo + random_below(offset_hi - offset_lo + 1);
  endtask

  // Ranges of the next row, shown after a random delay per lane
  task automatic arm_ranges();
    int rows;
    rows = frame_rows(dut_frame);
    for (int lane = 0; lane < LANES; lane++) begin
      int lo;
      int hi;
      range_offset[lane] += random_below(3) - 1;
      if (range_offset[lane] < offset_lo - 2)
        range_offset[lane] = offset_lo - 2;
      if (range_offset[lane] > offset_hi + 2)
        range_offset[lane] = offset_hi + 2;
      lo = stub_row + range_offset[lane] - 1 - random_below(2);
      hi = stub_row + range_offset[lane] + 2 + random_below(2);
      if (chance(spread_pct))
        hi += random_below(30);
      if (chance(spread_pct))
        lo -= random_below(12);
      if (lo < 0)
        lo = 0;
      if (lo > rows - 4)
        lo = rows - 4;
      if (hi < lo + 3)
        hi = lo + 3;
      if (hi > rows - 1)
        hi = rows - 1;
      range_lo[lane] = lo;
      range_hi[lane] = hi;
      range_shown[lane] = 0;
      range_wait[lane] = random_below(range_delay + 1);
      if (chance(late_pct))
        range_wait[lane] += 200 + random_below(200);
    end
    stub_armed = 1;
  endtask

  // Positions of a started row, inside its window
  task automatic build_positions(input int lo, input int hi);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        int row;
        int fraction;
        row = lo + random_below(hi - 1 - lo);
        if (chance(25)) begin
          for (int candidate = lo; candidate <= hi - 2; candidate++) begin
            if (candidate % 32 >= 30)
              row = candidate;
          end
        end
        pos_row[lane][position] = row;
        pos_col[lane][position] = random_below(254);
        fraction = random_below(10);
        pos_fx[lane][position] = (fraction == 0) ? 0 : (fraction == 1) ? 255 : random_below(256);
        fraction = random_below(10);
        pos_fy[lane][position] = (fraction == 0) ? 0 : (fraction == 1) ? 255 : random_below(256);

        // A far flag comes with a zero fraction, as the warp generator sends it
        pos_far_x[lane][position] = chance(12);
        pos_far_y[lane][position] = chance(12);
        if (pos_far_x[lane][position])
          pos_fx[lane][position] = 0;
        if (pos_far_y[lane][position])
          pos_fy[lane][position] = 0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Monitor and models, at every rising edge
  // ------------------------------------------------------------------------

  always @(posedge clk) begin
    now++;

    if (core_rst) begin
      reset_edges++;
      if (reset_edges > 1) begin
        if (sin_ready || adv || wr_go || row_start || frame_start || busy || in_frame || grp_valid || ev_frame_done)
          fail("control output high during reset");
        if (|smp_valid || |smp_next_valid || |lane_win_valid)
          fail("lane valid high during reset");
      end
    end else begin
      reset_edges = 0;

      // Frame end and start
      if (ev_frame_done) begin
        int total;
        total = POSITIONS * frame_rows(dut_frame) * frame_stripes(dut_frame);
        if (!tb_busy)
          fail("frame done without a frame");
        if (frame_positions_retired != total || frame_positions_issued != total)
          fail($sformatf("frame done after %0d of %0d positions", frame_positions_retired, total));
        if (frame_words_written != 32 * frame_rows(dut_frame) * frame_stripes(dut_frame))
          fail("frame done before every word was written");
        frames_done++;
        if (!frame_start)
          tb_busy = 0;
        if (dut_frame == pause_frame)
          pause_until = now + 300;
      end

      if (frame_start) begin
        if (!prev_enable)
          fail("frame start without ctrl_enable");
        if (prev_hold)
          fail("frame start while ctrl_hold is high");
        if (tb_busy && !ev_frame_done)
          fail("frame start while a frame runs");
        if (frame_parity !== frames_started[0])
          fail($sformatf("frame_parity %0d for frame %0d", frame_parity, frames_started));
        if (pause_until >= 0 && now < pause_until)
          fail("frame start during the pause");
        frames_started++;
        dut_frame++;
        tb_busy = 1;
        cfg_stripes <= 5'(frame_stripes(dut_frame));
        cfg_rows <= 12'(frame_rows(dut_frame));
        frame_positions_issued = 0;
        frame_positions_retired = 0;
        frame_words_written = 0;
        complete_edge = -1;
        read_stripe = 0;
        read_row = 0;
        row_open = 0;
        stripe_has_row = 0;
        prev_win_lo = 0;
        max_overwritten = -1;
        write_stripe = 0;
        write_row = 0;
        write_word = 0;
        rows_complete = 0;
        stub_stripe = 0;
        stub_row = 0;
        stub_more = 1;
        start_stripe_ranges(0);
        arm_ranges();
      end

      if (busy !== tb_busy)
        fail($sformatf("busy %0d, expected %0d", busy, tb_busy));
      if (in_frame !== tb_busy)
        fail("in_frame differs from the frame state");

      // Input beats
      if (sin_valid && sin_ready && in_junk) begin
        if (!tb_busy)
          fail("beat without the marker taken outside a frame");
        junk_left--;
        junk_taken++;
      end else if (sin_valid && sin_ready) begin
        if (!tb_busy || in_frame_index != dut_frame)
          fail($sformatf("beat of frame %0d taken in frame %0d", in_frame_index, dut_frame));
        beats_taken++;
        in_half++;
        if (in_half == 2) begin
          in_half = 0;
          in_lane++;
        end
        if (in_lane == 3) begin
          in_lane = 0;
          in_group++;
        end
        if (in_group == 32) begin
          in_group = 0;
          in_row++;
        end
        if (in_row == frame_rows(in_frame_index)) begin
          in_row = 0;
          in_stripe++;
        end
        if (in_stripe == frame_stripes(in_frame_index)) begin
          in_stripe = 0;
          in_frame_index++;
          junk_left = junk;
          if (in_frame_index == frames)
            in_more = 0;
        end
      end

      // Scheduling rules
      if (adv && wr_go)
        fail("adv and wr_go together");
      if (wr_go && last_write_edge == now - 1)
        fail("wr_go in two cycles in a row");

      // Writes
      if (wr_go) begin
        int slot;
        if (!grp_valid)
          fail("wr_go without a group");
        if (!tb_busy)
          fail("wr_go outside a frame");
        if (write_stripe > read_stripe)
          fail("write of the next stripe before the stripe was issued");
        if (wr_slot != 5'(write_row) || wr_word != 5'(write_word))
          fail($sformatf("write slot %0d word %0d, expected %0d %0d", wr_slot, wr_word, write_row % 32, write_word));
        slot = write_row % 32;
        if (write_stripe == read_stripe && write_row >= 32) begin
          if (row_open && write_row - 32 >= prev_win_lo)
            fail($sformatf("row %0d overwrites row %0d of the row being issued", write_row, write_row - 32));
          if (write_row - 32 > max_overwritten)
            max_overwritten = write_row - 32;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int sample = 0; sample < 8; sample++) begin
            logic [15:0] value;
            value = pixel(epoch, dut_frame, write_stripe, write_row, 8 * write_word + sample, lane);
            if (group_word[lane][16 * sample +: 16] !== value)
              fail($sformatf("group word lane %0d sample %0d", lane, sample));
            shadow[lane][slot][8 * write_word + sample] = value;
          end
        end
        shadow_tag[slot][write_word] = tag_of(dut_frame, write_stripe, write_row);
        for (int back = 0; back < 8; back++) begin
          if (now - recent_adv[back] >= 1 && now - recent_adv[back] <= LATENCY)
            phase_hits[now - recent_adv[back]]++;
        end
        last_write_edge = now;
        frame_words_written++;
        write_word++;
        if (write_word == 32) begin
          write_word = 0;
          write_row++;
          if (write_stripe == read_stripe)
            rows_complete = write_row;
        end
        if (write_row == frame_rows(dut_frame)) begin
          write_row = 0;
          write_stripe++;
        end
      end

      // Row start
      if (row_start) begin
        int low;
        int high;
        int expect_lo;
        int expect_hi;
        if (!stub_more)
          fail("row start beyond the frame");
        if (row_open)
          fail("row start before the previous row was issued");
        for (int lane = 0; lane < LANES; lane++) begin
          if (!range_shown[lane])
            fail("row start without every range");
        end
        low = range_lo[0];
        high = range_hi[0];
        for (int lane = 1; lane < LANES; lane++) begin
          if (range_lo[lane] < low)
            low = range_lo[lane];
          if (range_hi[lane] > high)
            high = range_hi[lane];
        end
        expect_lo = stripe_has_row ? ((low > prev_win_lo) ? low : prev_win_lo) : low;
        expect_hi = (high < expect_lo + 27) ? high : expect_lo + 27;
        if (expect_hi < expect_lo + 3)
          expect_hi = expect_lo + 3;
        if (high > expect_lo + 27)
          clamp_high_hits++;
        if (low < expect_lo)
          clamp_low_hits++;
        if (win_lo != 12'(expect_lo) || win_hi != 12'(expect_hi))
          fail($sformatf("window %0d..%0d, expected %0d..%0d", win_lo, win_hi, expect_lo, expect_hi));
        if (stub_stripe != read_stripe || stub_row != read_row)
          fail("row start out of order");
        if (!(write_stripe > read_stripe || (write_stripe == read_stripe && rows_complete > expect_hi)))
          fail($sformatf("row start with rows up to %0d unwritten", expect_hi));
        if (expect_lo <= max_overwritten)
          fail($sformatf("window from %0d needs overwritten row %0d", expect_lo, max_overwritten));
        if (read_row >= band_start && band_first_edge < 0)
          band_first_edge = now;
        if (band_first_edge >= 0 && band_last_edge < 0 && read_row >= band_start + band_rows)
          band_last_edge = now;
        prev_win_lo = expect_lo;
        stripe_has_row = 1;
        row_open = 1;
        row_issued = 0;
        row_start_edge = now;
        build_positions(expect_lo, expect_hi);
        pos_index = 0;
        stub_row++;
        if (stub_row == frame_rows(dut_frame)) begin
          stub_row = 0;
          stub_stripe++;
          start_stripe_ranges(stub_stripe);
        end
        if (stub_stripe == frame_stripes(dut_frame)) begin
          stub_more = 0;
          stub_armed = 0;
        end else begin
          arm_ranges();
        end
      end

      // Read issue
      if (adv) begin
        if (!row_open || row_issued >= POSITIONS)
          fail("adv without a position");
        if (now - row_start_edge < START_GAP)
          fail($sformatf("adv %0d cycles after row_start", now - row_start_edge));
        if (fifo_count + inflight >= FIFO_DEPTH)
          fail("adv without output credit");
        for (int lane = 0; lane < LANES; lane++) begin
          int row;
          int col;
          int slot;
          int below;
          logic [15:0] corner [4];
          row = pos_row[lane][pos_index];
          col = pos_col[lane][pos_index];
          slot = row % 32;
          below = (row + 2) % 32;
          if (shadow_tag[slot][col / 8] != tag_of(dut_frame, read_stripe, row) ||
              shadow_tag[slot][(col + 2) / 8] != tag_of(dut_frame, read_stripe, row) ||
              shadow_tag[below][col / 8] != tag_of(dut_frame, read_stripe, row + 2) ||
              shadow_tag[below][(col + 2) / 8] != tag_of(dut_frame, read_stripe, row + 2))
            fail($sformatf("read of rows %0d and %0d finds other rows in the ring", row, row + 2));
          corner[0] = shadow[lane][slot][col];
          corner[1] = shadow[lane][slot][col + 2];
          corner[2] = shadow[lane][below][col];
          corner[3] = shadow[lane][below][col + 2];
          expect_edge[lane][expect_tail[lane] % QUEUE] = now;
          expect_value[lane][expect_tail[lane] % QUEUE] = interpolate(corner[0], corner[1], corner[2], corner[3],
                                                                      pos_far_x[lane][pos_index] ? 256 : pos_fx[lane][pos_index],
                                                                      pos_far_y[lane][pos_index] ? 256 : pos_fy[lane][pos_index]);
          far_hits[pos_far_x[lane][pos_index]][pos_far_y[lane][pos_index]]++;
          expect_tail[lane]++;
          align_hits[col % 8][(col / 8) % 2][(slot / 2) % 2]++;
          if (slot >= 30)
            wrap_hits[slot - 30][(col % 8 >= 6) ? 1 : 0]++;
        end
        if (now - last_write_edge >= 1 && now - last_write_edge <= 2)
          after_write_hits[now - last_write_edge]++;
        recent_adv[now % 8] = now;
        pos_index++;
        row_issued++;
        inflight++;
        frame_positions_issued++;
        if (hold_option != 0 && frame_positions_issued == POSITIONS * frame_rows(dut_frame) * frame_stripes(dut_frame))
          hold_until = now + 300 + random_below(400);
        if (row_issued == POSITIONS) begin
          row_open = 0;
          read_row++;
          if (read_row == frame_rows(dut_frame)) begin
            read_row = 0;
            read_stripe++;
            stripe_has_row = 0;
            prev_win_lo = 0;
            max_overwritten = -1;
            rows_complete = (write_stripe == read_stripe) ? write_row : 0;
          end
        end
      end else if (row_open && row_issued < POSITIONS && now - row_start_edge >= START_GAP && !wr_go) begin
        if (fifo_count + inflight >= FIFO_DEPTH)
          credit_stall_hits++;
      end

      // Samples
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_smp_valid[lane] !== lane_smp_valid[0])
          fail("lanes out of lockstep");
        if (lane_smp_valid[lane] !== prev_next_valid[lane] || (lane_smp_valid[lane] && lane_smp[lane] !== prev_next[lane]))
          fail("smp_next differs from the registered sample");
        if (lane_smp_valid[lane]) begin
          int latency;
          if (expect_head[lane] == expect_tail[lane]) begin
            fail("sample without a coordinate");
          end else begin
            latency = now - 1 - expect_edge[lane][expect_head[lane] % QUEUE];
            if (latency != LATENCY)
              fail($sformatf("lane %0d latency %0d", lane, latency));
            if (latency > max_latency)
              max_latency = latency;
            if (lane_smp[lane] !== expect_value[lane][expect_head[lane] % QUEUE])
              fail($sformatf("lane %0d sample %h, expected %h", lane, lane_smp[lane], expect_value[lane][expect_head[lane] % QUEUE]));
            expect_head[lane]++;
            samples_checked++;
          end
        end
        prev_next_valid[lane] = lane_next_valid[lane];
        prev_next[lane] = lane_next[lane];
      end
      if (smp_valid[0]) begin
        int when;
        when = now + 1 + random_below(retire_max);
        if (when <= last_retire_time)
          when = last_retire_time + 1;
        retire_time[retire_tail % QUEUE] = when;
        retire_tail++;
        last_retire_time = when;
      end

      // Retire and output FIFO
      fifo_grow = 0;
      if (pos_retire) begin
        inflight--;
        frame_positions_retired++;
        fifo_grow = 1;
      end
      if (fifo_count > FIFO_DEPTH)
        fail("output FIFO overflow");

      // Frame end
      if (tb_busy && complete_edge < 0 && frame_positions_retired == POSITIONS * frame_rows(dut_frame) * frame_stripes(dut_frame) && frame_words_written == 32 * frame_rows(dut_frame) * frame_stripes(dut_frame))
        complete_edge = now;
      if (complete_edge >= 0 && tb_busy && !ev_frame_done && now - complete_edge > 3)
        fail("frame not done after its last position retired");
      if (ev_frame_done)
        complete_edge = -1;

      // Ranges shown at the negedge before this edge
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_range_valid[lane] && !row_start)
          range_shown[lane] = 1;
      end
    end

    prev_enable = ctrl_enable;
    prev_hold = ctrl_hold;
  end

  // ------------------------------------------------------------------------
  // Stimulus, at every falling edge
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    if (reset_at >= 0 && now == reset_at && reset_done == 0) begin
      core_rst = 1;
      reset_done = 1;
    end else if (core_rst && reset_edges >= 32) begin
      core_rst = 0;
      clear_models();
    end

    if (core_rst) begin
      ctrl_enable = 0;
      ctrl_hold = 0;
      sin_valid = 0;
      for (int lane = 0; lane < LANES; lane++)
        lane_range_valid[lane] = 0;
      pos_retire = 0;
      fifo_count = '0;
      cfg_stripes = 5'd20;
      cfg_rows = 12'd2160;
    end else begin
      // Enable, cleared once the last frame has started and during a pause
      if (frames_started >= frames)
        ctrl_enable = 0;
      else if (pause_frame >= 0 && frames_started == pause_frame + 1 && frames_done <= pause_frame)
        ctrl_enable = 0;
      else if (pause_until >= 0 && now < pause_until)
        ctrl_enable = 0;
      else
        ctrl_enable = 1;

      // Hold from each frame's last read issue, which must keep the next
      // frame back
      ctrl_hold = hold_until >= 0 && now < hold_until;
      if (ctrl_hold && ctrl_enable && !busy)
        hold_hits++;

      // Input beats, held until taken. A marker on a later beat of a frame
      // must be ignored.
      if (!sin_valid || sin_ready_taken) begin
        in_junk = junk_left > 0;
        sin_valid = (in_more || in_junk) && chance(in_pct);
        if (in_junk) begin
          sin_first = 0;
          sin_data = {next_random(), next_random()};
        end else begin
          sin_first = beats_into_frame() == 0;
          if (!sin_first && chance(stray_pct)) begin
            sin_first = 1;
            stray_sent++;
          end
          for (int sample = 0; sample < 4; sample++)
            sin_data[16 * sample +: 16] = pixel(epoch, in_frame_index, in_stripe, in_row, 8 * in_group + 4 * in_half + sample, in_lane);
        end
      end

      // Ranges
      for (int lane = 0; lane < LANES; lane++) begin
        if (stub_armed && !lane_range_valid[lane] && range_wait[lane] == 0) begin
          lane_range_valid[lane] = 1;
          lane_range_lo[lane] = 12'(range_lo[lane]);
          lane_range_hi[lane] = 12'(range_hi[lane]);
        end else if (stub_armed && range_wait[lane] > 0) begin
          range_wait[lane]--;
        end
      end

      // Transport registers
      for (int lane = 0; lane < LANES; lane++) begin
        if (pos_index < POSITIONS) begin
          lane_tr_slot[lane] = 5'(pos_row[lane][pos_index] % 32);
          lane_tr_col[lane] = 8'(pos_col[lane][pos_index]);
          lane_tr_fx[lane] = 8'(pos_fx[lane][pos_index]);
          lane_tr_fy[lane] = 8'(pos_fy[lane][pos_index]);
          lane_tr_far_x[lane] = pos_far_x[lane][pos_index];
          lane_tr_far_y[lane] = pos_far_y[lane][pos_index];
        end
      end

      // Merge stub
      pos_retire = 0;
      if (retire_head != retire_tail && retire_time[retire_head % QUEUE] <= now) begin
        pos_retire = 1;
        retire_head++;
      end
      if (fifo_grow)
        fifo_count = fifo_count + 7'd1;
      fifo_grow = 0;
      if (fifo_count != 0 && chance(out_pct))
        fifo_count = fifo_count - 7'd1;
    end
  end

  // A beat is taken at the rising edge, and the next one is set up after it
  always @(posedge clk) begin
    sin_ready_taken <= sin_valid & sin_ready & ~core_rst;
  end

  // Ranges drop when row_start is seen
  always @(posedge clk) begin
    if (!core_rst && row_start) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_range_valid[lane] <= 0;
    end
  end

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin
    prng = seed | 1;
    scan_en = 0;
    errors = 0;
    now = 0;
    epoch = 0;
    band_first_edge = -1;
    band_last_edge = -1;
    band_rows = 32;
    last_write_edge = -100;
    max_latency = 0;
    for (int back = 0; back < 8; back++)
      recent_adv[back] = -100;
    in_more = 1;
    in_stripe = 0;
    in_row = 0;
    in_group = 0;
    in_lane = 0;
    in_half = 0;
    in_frame_index = 0;
    clear_models();
    core_rst = 1;
    ctrl_enable = 0;
    ctrl_hold = 0;
    hold_until = -1;
    sin_valid = 0;
    sin_first = 0;
    sin_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_range_valid[lane] = 0;
      lane_range_lo[lane] = '0;
      lane_range_hi[lane] = '0;
      lane_tr_slot[lane] = '0;
      lane_tr_col[lane] = '0;
      lane_tr_fx[lane] = '0;
      lane_tr_fy[lane] = '0;
      lane_tr_far_x[lane] = 0;
      lane_tr_far_y[lane] = 0;
    end
    pos_retire = 0;
    fifo_count = '0;
    cfg_stripes = 5'd20;
    cfg_rows = 12'd2160;
    reset_done = 0;
    reset_edges = 0;
    repeat (4) @(negedge clk);
    core_rst = 0;
    clear_models();

    while (!(frames_done >= frames && !busy) && now < timeout)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (now >= timeout)
      fail("timeout, the schedule stalled");
    if (beats_taken != 0 && in_more)
      fail("input beats left over");
    for (int lane = 0; lane < LANES; lane++) begin
      if (expect_head[lane] != expect_tail[lane])
        fail("coordinates without a sample");
    end
    for (int low = 0; low < 8; low++)
      for (int parity = 0; parity < 2; parity++)
        for (int bank_row = 0; bank_row < 2; bank_row++)
          if (align_hits[low][parity][bank_row] == 0)
            fail($sformatf("alignment c[2:0]=%0d c[3]=%0d s[1]=%0d never read", low, parity, bank_row));
    for (int slot = 0; slot < 2; slot++)
      for (int span = 0; span < 2; span++)
        if (wrap_hits[slot][span] == 0)
          fail($sformatf("slot %0d with span %0d never read", slot + 30, span));
    for (int phase = 1; phase <= LATENCY; phase++)
      if (phase_hits[phase] == 0)
        fail($sformatf("no write %0d edges after a coordinate", phase));
    for (int phase = 1; phase <= 2; phase++)
      if (after_write_hits[phase] == 0)
        fail($sformatf("no coordinate %0d edges after a write", phase));
    if (need_clamp != 0 && (clamp_high_hits == 0 || clamp_low_hits == 0))
      fail("window clamps not reached");
    if (need_credit != 0 && credit_stall_hits == 0)
      fail("output credit never ran out");
    for (int far_x = 0; far_x < 2; far_x++)
      for (int far_y = 0; far_y < 2; far_y++)
        if (far_hits[far_x][far_y] == 0)
          fail($sformatf("far flags x %0d y %0d never read", far_x, far_y));
    if (junk != 0 && junk_taken == 0)
      fail("no beat without the marker was dropped");
    if (stray_pct != 0 && stray_sent == 0)
      fail("no stray marker was sent");
    if (hold_option != 0 && hold_hits == 0)
      fail("hold never kept a frame back");

    $display("samples %0d, max latency %0d, frames %0d, clamps high %0d low %0d, credit stalls %0d",
             samples_checked, max_latency, frames_done, clamp_high_hits, clamp_low_hits, credit_stall_hits);
    $display("dropped beats %0d, stray markers %0d, hold cycles %0d", junk_taken, stray_sent, hold_hits);
    $display("write phases %0d %0d %0d %0d %0d %0d", phase_hits[1], phase_hits[2], phase_hits[3], phase_hits[4], phase_hits[5], phase_hits[6]);
    if (band_last_edge > 0) begin
      real per_pixel;
      per_pixel = real'(band_last_edge - band_first_edge) / real'(band_rows * 192);
      $display("band of %0d rows: %0d cycles, %0.3f cycles per output pixel", band_rows, band_last_edge - band_first_edge, per_pixel);
      if (check_rate != 0 && per_pixel > 1.9)
        fail("band slower than 1.9 cycles per pixel");
    end else if (check_rate != 0) begin
      fail("band not measured");
    end
    if (samples_checked == 0)
      fail("no sample checked");

    if (errors == 0)
      $display("PASS tb_buffer seed %0d", seed);
    else
      $display("FAIL tb_buffer seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
