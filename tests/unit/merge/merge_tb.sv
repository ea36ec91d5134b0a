// ==========================================================================
// merge_tb.sv     Self-checking unit testbench of the merge
// ==========================================================================

`timescale 1ps/1ps

module merge_tb;

  parameter int WT_ENTRIES = 64;

  localparam int DEPTH        = hdr_pkg::FIFO_DEPTH;
  localparam int POSITIONS    = hdr_pkg::POSITIONS;
  localparam int GUARD        = hdr_pkg::GUARD;
  localparam int MAX_SAMPLES  = 65536;
  localparam int MAX_FRAMES   = 8;
  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT      = 400000;

  // Cycles from the issue decision to smp_valid: the adv register, the
  // source coordinate register and six read edges
  localparam int ISSUE_DELAY  = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             clk = 1'b0;
  logic             core_rst;
  logic             frame_start;
  logic [2:0][15:0] cfg_gain;
  logic             smp_valid;
  logic [2:0][15:0] smp;
  logic             mout_valid;
  logic             mout_ready;
  logic             mout_first;
  logic [23:0]      mout_data;
  logic             pos_retire;
  logic [6:0]       fifo_count;
  logic             tbl_req;
  logic             tbl_write;
  logic [1:0]       tbl_exp;
  logic [6:0]       tbl_index;
  logic [7:0]       tbl_wdata;
  logic             tbl_ack;
  logic [7:0]       tbl_rdata;

  always #463 clk = ~clk;

  merge #(.WT_ENTRIES(WT_ENTRIES)) dut (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (1'b0),
    .frame_start (frame_start),
    .cfg_gain    (cfg_gain),
    .smp_valid   (smp_valid),
    .smp         (smp),
    .mout_valid  (mout_valid),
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

  // ==========================================================================
  // Case data and settings
  // ==========================================================================

  logic [31:0] meta     [64];
  logic [7:0]  tables   [3 * 128];
  logic [47:0] samples  [MAX_SAMPLES];
  logic [23:0] expected [MAX_SAMPLES];

  string       case_dir;
  int          frames;
  int          frame_rows [MAX_FRAMES];
  int          total_samples;
  int          total_pixels;
  int          issue_percent;
  int          ready_percent;
  int          ready_hold;
  int          reset_at;
  int          expect_full;
  int          expect_no_stall;
  int          errors;

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pixels_before(input int positions);
    int partial;
    partial = positions % POSITIONS;
    if (partial > POSITIONS - GUARD) begin
      partial = POSITIONS - GUARD;
    end
    partial = partial > GUARD ? partial - GUARD : 0;
    return (positions / POSITIONS) * (POSITIONS - 2 * GUARD) + partial;
  endfunction

  // The first pixel of every frame carries the frame marker
  function automatic bit first_of_frame(input int pixel);
    int start;
    start = 0;
    for (int frame = 0; frame < frames; frame++) begin
      if (pixel == start) begin
        return 1'b1;
      end
      start = start + frame_rows[frame] * (POSITIONS - 2 * GUARD);
    end
    return 1'b0;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Position issue, as frame_ctrl does it
  // ==========================================================================

  logic                   issue_active;
  int                     issue_limit;
  int                     next_sample;
  int                     issued_total;
  int                     retired_total;
  int                     delivered_total;
  int                     popped_total;
  int                     credit_stalls;
  int                     credit_peak;
  int                     active_cycles;
  int                     active_issues;
  logic [ISSUE_DELAY:0]   delay_valid;
  logic [47:0]            delay_data [ISSUE_DELAY+1];

  always @(negedge clk) begin
    bit want;
    bit credit;
    int in_flight;
    if (core_rst) begin
      delay_valid  <= '0;
      next_sample  <= 0;
      issued_total <= 0;
    end else begin
      in_flight = issued_total - retired_total;
      want      = issue_active && next_sample < issue_limit
                  && (next_random() % 100) < issue_percent;
      credit    = fifo_count + in_flight < DEPTH;
      if (fifo_count + in_flight > credit_peak) begin
        credit_peak <= fifo_count + in_flight;
      end
      if (issue_active && next_sample < issue_limit) begin
        active_cycles <= active_cycles + 1;
        if (want && credit) begin
          active_issues <= active_issues + 1;
        end
      end
      if (want && !credit) begin
        credit_stalls <= credit_stalls + 1;
      end
      delay_valid <= {delay_valid[ISSUE_DELAY-1:0], want && credit};
      delay_data[0] <= samples[next_sample];
      for (int stage = 1; stage <= ISSUE_DELAY; stage++) begin
        delay_data[stage] <= delay_data[stage-1];
      end
      if (want && credit) begin
        next_sample  <= next_sample + 1;
        issued_total <= issued_total + 1;
      end
    end
  end

  assign smp_valid = delay_valid[ISSUE_DELAY];
  assign smp       = delay_data[ISSUE_DELAY];

  // ==========================================================================
  // Output, retirement and FIFO accounting
  // ==========================================================================

  logic        held_valid;
  logic        held_first;
  logic [23:0] held_data;
  int          firsts_seen;
  int          ready_run;
  int          fifo_peak;
  int          acks_seen;

  always @(negedge clk) begin
    int   retired_now;
    logic ready;

    // Ready in runs of random length, seen by the merge at the next edge
    ready = mout_ready;
    if (ready_run <= 1) begin
      ready     = (next_random() % 100) < ready_percent;
      ready_run <= 1 + int'(next_random() % ready_hold);
    end else begin
      ready_run <= ready_run - 1;
    end
    mout_ready <= ready;

    if (core_rst) begin
      retired_total   <= 0;
      delivered_total <= 0;
      popped_total    <= 0;
      held_valid      <= 1'b0;
    end else begin
      if ((^{mout_valid, mout_first, pos_retire, fifo_count, tbl_ack}) === 1'bx) begin
        fail($sformatf("control output unknown: valid %b first %b retire %b count %b ack %b",
                       mout_valid, mout_first, pos_retire, fifo_count, tbl_ack));
      end
      if (!mout_valid && mout_first) begin
        fail("mout_first high without mout_valid");
      end

      // Retirement order: a position retires only after its pixel is in the FIFO
      retired_now = retired_total + int'(pos_retire);
      if (retired_now > delivered_total) begin
        fail($sformatf("retired %0d positions of %0d delivered", retired_now, delivered_total));
      end
      if (pixels_before(retired_now) > popped_total + fifo_count) begin
        fail($sformatf("position %0d retired before its pixel reached the FIFO", retired_now - 1));
      end
      if (popped_total + fifo_count > pixels_before(delivered_total)) begin
        fail($sformatf("FIFO holds %0d pixels, more than delivered", fifo_count));
      end
      if (fifo_count > DEPTH) begin
        fail($sformatf("fifo_count %0d above %0d", fifo_count, DEPTH));
      end
      if (fifo_count > fifo_peak) begin
        fifo_peak <= fifo_count;
      end
      retired_total   <= retired_now;
      delivered_total <= delivered_total + int'(smp_valid);

      // Output hold and data
      if (held_valid && (!mout_valid || mout_data !== held_data || mout_first !== held_first)) begin
        fail("mout_valid, mout_first or mout_data changed while mout_ready was low");
      end
      held_valid <= mout_valid && !ready;
      held_first <= mout_first;
      held_data  <= mout_data;
      if (mout_valid && ready) begin
        if (popped_total >= total_pixels) begin
          fail("pixel beyond the end of the case");
        end else if (mout_data !== expected[popped_total]) begin
          fail($sformatf("pixel %0d is %06x, expected %06x", popped_total, mout_data,
                         expected[popped_total]));
        end
        if (mout_first !== first_of_frame(popped_total)) begin
          fail($sformatf("pixel %0d has mout_first %b", popped_total, mout_first));
        end
        if (mout_first === 1'b1) begin
          firsts_seen <= firsts_seen + 1;
        end
        popped_total <= popped_total + 1;
      end
    end

    if (tbl_ack) begin
      acks_seen <= acks_seen + 1;
    end
  end

  // ==========================================================================
  // Register access to the weight tables
  // ==========================================================================

  int requests_sent;

  task automatic table_access(input bit write, input int exposure, input int index,
                              input int data, output int result);
    int wait_cycles;
    tbl_req       = 1'b1;
    tbl_write     = write;
    tbl_exp       = 2'(exposure);
    tbl_index     = 7'(index);
    tbl_wdata     = 8'(data);
    requests_sent = requests_sent + 1;
    wait_cycles   = 0;
    do begin
      @(negedge clk);
      tbl_req     = 1'b0;
      wait_cycles = wait_cycles + 1;
    end while (!tbl_ack && wait_cycles < 8);
    if (!tbl_ack) begin
      fail("no tbl_ack within 8 cycles");
    end
    result = int'(tbl_rdata);
  endtask

  task automatic load_tables();
    int unused;
    for (int exposure = 0; exposure < 3; exposure++) begin
      for (int index = 0; index < WT_ENTRIES; index++) begin
        table_access(1'b1, exposure, index, int'(tables[exposure * WT_ENTRIES + index]), unused);
      end
    end
  endtask

  task automatic check_tables(input bit cleared);
    int value;
    int wanted;
    for (int exposure = 0; exposure < 3; exposure++) begin
      for (int index = 0; index < WT_ENTRIES; index++) begin
        table_access(1'b0, exposure, index, 0, value);
        wanted = cleared ? 0 : int'(tables[exposure * WT_ENTRIES + index]);
        if (value != wanted) begin
          fail($sformatf("table %0d entry %0d reads %0d, expected %0d", exposure, index,
                         value, wanted));
        end
      end
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  int cycle;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycle(inout bit interrupted);
    @(negedge clk);
    if (cycle > TIMEOUT) begin
      fail("timeout");
      $fatal(1, "merge_tb FAIL: timeout");
    end
    if (reset_at > 0 && cycle >= reset_at) begin
      interrupted = 1'b1;
    end
  endtask

  task automatic run_frames(output bit interrupted);
    int base;
    interrupted = 1'b0;
    base        = 0;
    for (int frame = 0; frame < frames && !interrupted; frame++) begin

      // Start only once every position of the previous frame has retired
      while (!interrupted && retired_total != issued_total) begin
        wait_cycle(interrupted);
      end
      repeat (int'(next_random() % 6)) begin
        wait_cycle(interrupted);
      end
      for (int exposure = 0; exposure < 3; exposure++) begin
        cfg_gain[exposure] = meta[3 + 4 * frame + exposure][15:0];
      end
      frame_start = 1'b1;
      wait_cycle(interrupted);
      frame_start = 1'b0;
      repeat (hdr_pkg::ROW_START_GAP) begin
        wait_cycle(interrupted);
      end

      // Issue every position of the frame
      base         = base + frame_rows[frame] * POSITIONS;
      issue_limit  = base;
      issue_active = 1'b1;
      while (!interrupted && next_sample < base) begin
        wait_cycle(interrupted);
      end
      issue_active = 1'b0;
    end

    // Drain
    while (!interrupted && (popped_total < total_pixels || retired_total != issued_total
                            || issued_total != total_samples)) begin
      wait_cycle(interrupted);
    end
  endtask

  task automatic apply_reset(input int length);
    core_rst     = 1'b1;
    issue_active = 1'b0;
    frame_start  = 1'b0;
    tbl_req      = 1'b0;

    // Nonzero write data, so that a table that loads it during reset fails
    tbl_wdata    = 8'hA5;
    for (int count = 0; count < length; count++) begin
      @(negedge clk);
      if (mout_valid !== 1'b0 || mout_first !== 1'b0 || pos_retire !== 1'b0 || fifo_count !== 7'd0
          || tbl_ack !== 1'b0) begin
        fail("outputs not cleared during reset");
      end
    end
    core_rst = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit interrupted;
    int value;
    int seed;

    errors        = 0;
    requests_sent = 0;
    acks_seen     = 0;
    credit_stalls = 0;
    credit_peak   = 0;
    active_cycles = 0;
    active_issues = 0;
    fifo_peak     = 0;
    firsts_seen   = 0;
    cycle         = 0;
    ready_run     = 0;
    issue_active  = 1'b0;
    issue_limit   = 0;
    frame_start   = 1'b0;
    cfg_gain      = '0;
    tbl_req       = 1'b0;
    tbl_write     = 1'b0;
    tbl_exp       = '0;
    tbl_index     = '0;
    tbl_wdata     = '0;
    mout_ready    = 1'b0;
    core_rst      = 1'b1;

    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      $fatal(1, "merge_tb FAIL: +case_dir is missing");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("issue_percent=%d", issue_percent)) issue_percent = 100;
    if (!$value$plusargs("ready_percent=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("ready_hold=%d", ready_hold)) ready_hold = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("expect_full=%d", expect_full)) expect_full = 0;
    if (!$value$plusargs("expect_no_stall=%d", expect_no_stall)) expect_no_stall = 0;
    random_state = 32'h9E3779B9 ^ seed;

    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/tables.hex"}, tables);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/expected.hex"}, expected);
    if (meta[0] != WT_ENTRIES) begin
      $fatal(1, "merge_tb FAIL: case built for %0d entries, bench has %0d", meta[0], WT_ENTRIES);
    end
    frames        = int'(meta[1]);
    total_samples = 0;
    for (int frame = 0; frame < frames; frame++) begin
      frame_rows[frame] = int'(meta[2 + 4 * frame]);
      total_samples     = total_samples + frame_rows[frame] * POSITIONS;
    end
    total_pixels = pixels_before(total_samples);

    repeat (4) @(negedge clk);
    core_rst = 1'b0;
    @(negedge clk);

    load_tables();
    check_tables(1'b0);
    run_frames(interrupted);

    // Reset in mid-traffic, then the whole case again
    if (interrupted) begin
      if (fifo_count == 0 && issued_total == retired_total) begin
        fail("reset_at did not fall in mid-traffic");
      end
      $display("reset at cycle %0d with %0d pixels out, fifo_count %0d, %0d in flight",
               cycle, popped_total, fifo_count, issued_total - retired_total);
      reset_at = 0;
      apply_reset(RESET_CYCLES);
      table_access(1'b0, 2, WT_ENTRIES - 1, 0, value);
      if (value != 0) begin
        fail("table not cleared by reset");
      end
      check_tables(1'b1);
      load_tables();
      run_frames(interrupted);
    end

    repeat (20) @(negedge clk);
    if (popped_total != total_pixels) begin
      fail($sformatf("%0d pixels out of %0d", popped_total, total_pixels));
    end
    if (mout_valid || fifo_count != 0 || retired_total != total_samples) begin
      fail($sformatf("not drained: fifo_count %0d, retired %0d of %0d", fifo_count,
                     retired_total, total_samples));
    end
    if (firsts_seen < frames) begin
      fail($sformatf("%0d frame markers for %0d frames", firsts_seen, frames));
    end
    if (acks_seen != requests_sent) begin
      fail($sformatf("%0d acknowledges for %0d requests", acks_seen, requests_sent));
    end
    // The two newest positions wait in the window for their neighbours and
    // hold credit, so with the output stopped the FIFO fills to DEPTH - 2.
    if (expect_full != 0 && fifo_peak < DEPTH - 2) begin
      fail($sformatf("the FIFO filled only to %0d", fifo_peak));
    end
    if (expect_no_stall != 0 && credit_stalls != 0) begin
      fail($sformatf("%0d credit stalls with the output always ready", credit_stalls));
    end

    $display("credit peak %0d of %0d, fifo peak %0d, credit stalls %0d, issue rate %0d/%0d",
             credit_peak, DEPTH, fifo_peak, credit_stalls, active_issues, active_cycles);
    if (errors == 0) begin
      $display("merge_tb PASS %s: %0d pixels, %0d positions", case_dir, popped_total,
               retired_total);
      $finish;
    end else begin
      $fatal(1, "merge_tb FAIL %s: %0d errors", case_dir, errors);
    end
  end

endmodule
