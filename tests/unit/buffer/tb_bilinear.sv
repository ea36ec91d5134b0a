// ==========================================================================
// tb_bilinear.sv     Directed and random interpolation cases
// ==========================================================================

`timescale 1ns/1ps

module tb_bilinear;

  localparam int DEPTH = 4;
  localparam int CASES = 40000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                  core_rst;
  logic                  busy;
  logic                  win_valid;
  logic                  win_flip;
  logic                  win_top_row;
  logic                  win_far_y;
  logic [1:0][1:0][15:0] win_sample;
  logic [7:0]            win_fx;
  logic [7:0]            win_fy;
  logic                  smp_valid;
  logic [15:0]           smp;
  logic                  smp_next_valid;
  logic [15:0]           smp_next;

  bilinear u_interp (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (1'b0),
    .busy           (busy),
    .win_valid      (win_valid),
    .win_flip       (win_flip),
    .win_top_row    (win_top_row),
    .win_sample     (win_sample),
    .win_fx         (win_fx),
    .win_fy         (win_fy),
    .smp_valid      (smp_valid),
    .smp            (smp),
    .smp_next_valid (smp_next_valid),
    .smp_next       (smp_next)
  );

  // ------------------------------------------------------------------------
  // Reference
  // ------------------------------------------------------------------------

  int unsigned seed;
  int unsigned prng;

  function automatic int unsigned next_random();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  // Fractions 0 to 256
  function automatic logic [15:0] interpolate(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic [15:0] d, int fx, int fy);
    longint top;
    longint bot;
    longint sum;
    top = longint'(a) * (256 - longint'(fx)) + longint'(b) * longint'(fx);
    bot = longint'(c) * (256 - longint'(fx)) + longint'(d) * longint'(fx);
    sum = (top * (256 - longint'(fy)) + bot * longint'(fy) + 32768) >>> 16;
    return sum[15:0];
  endfunction

  // Corner values and fractions that reach the extremes of every product
  function automatic logic [15:0] pick_sample(int unsigned choice);
    case (choice % 6)
      0:       return 16'h0000;
      1:       return 16'hFFFF;
      2:       return 16'h8000;
      3:       return 16'h7FFF;
      default: return 16'(next_random());
    endcase
  endfunction

  function automatic logic [7:0] pick_fraction(int unsigned choice);
    case (choice % 7)
      0:       return 8'd0;
      1:       return 8'd255;
      2:       return 8'd128;
      3:       return 8'd1;
      default: return 8'(next_random());
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  logic [15:0] expect_value [CASES + 16];
  int          expect_edge [CASES + 16];
  int          sent;
  int          checked;
  int          errors;
  int          now;
  bit          prev_next_valid;
  logic [15:0] prev_next;

  always @(posedge clk) begin
    now++;
    if (!core_rst) begin
      // The stimulus stands for a window register loaded at the previous edge
      if (win_valid) begin
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        logic [15:0] d;
        a = win_flip ? win_sample[1][0] : win_sample[0][0];
        b = win_flip ? win_sample[1][1] : win_sample[0][1];
        c = win_flip ? win_sample[0][0] : win_sample[1][0];
        d = win_flip ? win_sample[0][1] : win_sample[1][1];
        expect_value[sent] = interpolate(a, b, c, d, int'(win_fx), win_far_y ? 256 : int'(win_fy));
        expect_edge[sent] = now - 1;
        sent++;
      end
      if (smp_valid !== prev_next_valid || (smp_valid && smp !== prev_next)) begin
        errors++;
        $display("ERROR edge %0d: smp_next differs from the registered sample", now);
      end
      if (smp_valid) begin
        if (checked >= sent) begin
          errors++;
          $display("ERROR edge %0d: sample without a window", now);
        end else begin
          if (now - 1 - expect_edge[checked] != DEPTH) begin
            errors++;
            $display("ERROR edge %0d: latency %0d", now, now - 1 - expect_edge[checked]);
          end
          if (smp !== expect_value[checked]) begin
            errors++;
            if (errors < 20)
              $display("ERROR edge %0d: sample %h, expected %h", now, smp, expect_value[checked]);
          end
          checked++;
        end
      end
    end
    prev_next_valid = smp_next_valid;
    prev_next = smp_next;
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    prng = seed | 1;
    errors = 0;
    sent = 0;
    checked = 0;
    now = 0;
    core_rst = 1;
    busy = 0;
    win_valid = 0;
    win_flip = 0;
    win_far_y = 0;
    win_top_row = 0;
    win_sample = '0;
    win_fx = '0;
    win_fy = '0;
    repeat (4) @(negedge clk);
    core_rst = 0;
    busy = 1;

    for (int index = 0; index < CASES; index++) begin
      @(negedge clk);
      win_valid = (next_random() % 8) != 0;
      win_flip = next_random() % 2;
      win_fx = pick_fraction(next_random());
      win_fy = pick_fraction(next_random());

      // A far row comes from the strip buffer as a swapped top row and a
      // zero fraction, and must give the result of a fraction of 256
      win_far_y = (next_random() % 6) == 0;
      win_top_row = win_flip ^ win_far_y;
      if (win_far_y)
        win_fy = 8'd0;
      win_sample[0][0] = pick_sample(next_random());
      win_sample[0][1] = pick_sample(next_random());
      win_sample[1][0] = pick_sample(next_random());
      win_sample[1][1] = pick_sample(next_random());

      // Idle stretch with the lane clock stopped
      if (index % 5000 == 4999) begin
        @(negedge clk);
        win_valid = 0;
        repeat (DEPTH + 2) @(negedge clk);
        busy = 0;
        repeat (10) @(negedge clk);
        if (smp_valid !== 1'b0 || smp_next_valid !== 1'b0) begin
          errors++;
          $display("ERROR: valid while the lane clock is stopped");
        end
        busy = 1;
      end
    end
    @(negedge clk);
    win_valid = 0;
    repeat (DEPTH + 4) @(negedge clk);

    if (checked != sent || sent == 0) begin
      errors++;
      $display("ERROR: %0d windows sent, %0d samples checked", sent, checked);
    end
    if (errors == 0)
      $display("PASS tb_bilinear, %0d samples", checked);
    else
      $display("FAIL tb_bilinear: %0d errors", errors);
    $finish;
  end

endmodule
