// ==========================================================================
// tb_recip.sv     Unit testbench of the shared reciprocal
// ==========================================================================

`timescale 1ns / 1ps

module tb_recip;

  localparam longint DIVIDEND = (64'd1 << 45) - 64'd1;
  localparam int     LOW      = 1 << 21;
  localparam int     HIGH     = (1 << 23) - 1;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  logic            core_rst;
  logic [2:0]      rq_valid;
  logic [2:0]      rq_ready;
  logic [2:0][23:0] rq_w;
  logic [2:0]      rs_valid;
  logic [23:0]     rs_r;

  recip_unit u_recip (
    .clk      (clk),
    .core_rst (core_rst),
    .rq_valid (rq_valid),
    .rq_ready (rq_ready),
    .rq_w     (rq_w),
    .rs_valid (rs_valid),
    .rs_r     (rs_r)
  );

  // ------------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------------

  // Per lane, in order: divisors to send, then the cycle each was taken.
  // Entries from taken up to checked await their result.
  localparam int ENTRIES = 1 << 16;

  int      divisor   [3][ENTRIES];
  int      sent_cycle[3][ENTRIES];
  int      queued    [3];
  int      taken     [3];
  int      checked   [3];
  logic [2:0] transfer;
  int      cycle;
  int      checks;
  int      errors;
  int      latency_min;
  int      latency_max;
  int      idle_percent;
  int      seed;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  function automatic int pending();
    return queued[0] + queued[1] + queued[2] - checked[0] - checked[1] - checked[2];
  endfunction

  function automatic void queue(int e, int w);
    divisor[e][queued[e]] = w;
    queued[e]++;
  endfunction

  function automatic longint quotient(int e, int index);
    return DIVIDEND / longint'(divisor[e][index]);
  endfunction

  // ------------------------------------------------------------------------
  // Request drivers and result checker
  // ------------------------------------------------------------------------

  // Requests change at the falling edge. A request that is valid and ready
  // there is taken at the next rising edge.
  initial begin
    transfer = '0;
    cycle    = 0;
    queued   = '{0, 0, 0};
    taken    = '{0, 0, 0};
    checked  = '{0, 0, 0};
    forever begin
      @(negedge clk);
      cycle++;
      if (!core_rst) begin
        if ($countones(rs_valid) > 1)
          fail($sformatf("result on several lanes %b", rs_valid));
        for (int e = 0; e < 3; e++) begin
          if (rs_valid[e]) begin
            checks++;
            if (checked[e] == taken[e]) begin
              fail($sformatf("lane %0d: result without request", e));
            end else begin
              int latency;
              latency = cycle - sent_cycle[e][checked[e]];
              if (latency < latency_min)
                latency_min = latency;
              if (latency > latency_max)
                latency_max = latency;
              if (longint'(rs_r) != quotient(e, checked[e]))
                fail($sformatf("lane %0d: w %0d r %0d, expected %0d", e, divisor[e][checked[e]], rs_r, quotient(e, checked[e])));
              checked[e]++;
            end
          end
        end
      end
      for (int e = 0; e < 3; e++) begin
        if (transfer[e])
          rq_valid[e] = 1'b0;
        if (!rq_valid[e] && taken[e] != queued[e] && $urandom % 100 >= idle_percent) begin
          rq_valid[e] = 1'b1;
          rq_w[e]     = 24'(divisor[e][taken[e]]);
        end
      end
      #0.1;
      transfer = rq_valid & rq_ready;
      if ((rq_ready & ~rq_valid) != 3'b000 || $countones(rq_ready) > 1)
        fail($sformatf("ready %b for valid %b", rq_ready, rq_valid));
      if (rq_valid != 3'b000 && transfer == 3'b000)
        fail("no request taken");
      for (int e = 0; e < 3; e++) begin
        if (transfer[e]) begin
          if (int'(rq_w[e]) != divisor[e][taken[e]])
            fail($sformatf("lane %0d: request out of order", e));
          sent_cycle[e][taken[e]] = cycle;
          taken[e]++;
        end
      end
    end
  end

  task automatic drain();
    while (pending() != 0)
      @(negedge clk);
    repeat (4) @(negedge clk);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int window [3];

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    checks       = 0;
    errors       = 0;
    latency_min  = 1000;
    latency_max  = 0;
    idle_percent = 50;
    rq_valid     = '0;
    rq_w         = '0;
    core_rst     = 1'b1;
    repeat (4) @(negedge clk);
    core_rst = 1'b0;

    // Range ends and quotient-digit boundaries
    for (int e = 0; e < 3; e++) begin
      queue(e, LOW);
      queue(e, HIGH);
      queue(e, LOW + 1);
      queue(e, HIGH - 1);
      queue(e, (1 << 22) - 1);
      queue(e, 1 << 22);
      queue(e, 2796202);
      queue(e, 2796203);
    end
    drain();

    // Exhaustive spans at both ends, around 2^22 and around 2^23 / 3, shared
    // out over the lanes
    for (int w = LOW; w < LOW + 6144; w++)
      queue(w % 3, w);
    for (int w = (1 << 22) - 3072; w < (1 << 22) + 3072; w++)
      queue(w % 3, w);
    for (int w = 2796202 - 3072; w < 2796202 + 3072; w++)
      queue(w % 3, w);
    for (int w = HIGH - 6143; w <= HIGH; w++)
      queue(w % 3, w);
    idle_percent = 0;
    drain();

    // Random divisors with random gaps
    idle_percent = 60;
    for (int count = 0; count < 60000; count++)
      queue($urandom % 3, LOW + int'($urandom % (HIGH - LOW + 1)));
    drain();

    // Fairness: three lanes always requesting get one grant each in every
    // three cycles
    idle_percent = 0;
    for (int count = 0; count < 3000; count++)
      for (int e = 0; e < 3; e++)
        queue(e, LOW + int'($urandom % (HIGH - LOW + 1)));
    repeat (2) @(negedge clk);
    for (int round = 0; round < 2000; round++) begin
      window = '{0, 0, 0};
      repeat (3) begin
        @(negedge clk);
        #0.2;
        for (int e = 0; e < 3; e++)
          window[e] += int'(transfer[e]);
      end
      checks++;
      if (window[0] != 1 || window[1] != 1 || window[2] != 1)
        fail($sformatf("grants %0d %0d %0d in three cycles", window[0], window[1], window[2]));
    end
    drain();

    $display("recip_unit: %0d results, latency %0d to %0d cycles", checks - 2000, latency_min, latency_max);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "recip_unit mismatches");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "timeout");
  end

endmodule
