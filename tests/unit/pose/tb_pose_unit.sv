// ==========================================================================
// tb_pose_unit.sv     Self-checking testbench of the pose unit
// ==========================================================================

`timescale 1ns / 1ps

module tb_pose_unit;

  localparam int OP_END             = 0;
  localparam int OP_RESET           = 1;
  localparam int OP_GYRO            = 2;
  localparam int OP_GYRO_BACKGROUND = 3;
  localparam int OP_FRAME           = 4;
  localparam int OP_IDLE            = 5;
  localparam int OP_DRAIN           = 6;

  localparam int PACE_RANDOM        = 0;
  localparam int PACE_ALWAYS        = 1;
  localparam int PACE_SLOW          = 2;

  // Steady-state bound for three homographies with the output always ready
  localparam int ROW_CYCLES_LIMIT   = 120;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic             clk;
  logic             core_rst;
  logic             scan_en;
  logic             gyro_valid;
  logic             gyro_ready;
  logic [79:0]      gyro_data;
  logic             frame_start;
  logic             frame_parity;
  logic [4:0]       cfg_stripes;
  logic [11:0]      cfg_rows;
  logic [22:0]      cfg_focal;
  logic [22:0]      cfg_inv_focal;
  logic [22:0]      cfg_track_origin;
  logic [15:0]      cfg_line_step;
  logic [2:0][11:0] cfg_row_offset;
  logic [2:0]       h_valid;
  logic [2:0]       h_ready;
  logic [215:0]     h_data;

  pose_unit dut (.*);

  initial begin
    clk = 1'b0;
    forever #0.463 clk = ~clk;
  end

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [31:0]  script [0:255];
  logic [79:0]  records [0:1023];
  logic [159:0] frames [0:63];
  logic [223:0] expected [0:4095];
  string        vectors;
  int           seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({vectors, "/script.hex"}, script);
    $readmemh({vectors, "/records.hex"}, records);
    $readmemh({vectors, "/frames.hex"}, frames);
    $readmemh({vectors, "/expect.hex"}, expected);
  end

  int passed;
  int failed;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // ------------------------------------------------------------------------
  // Gyro records
  // ------------------------------------------------------------------------

  int record_next;
  int records_left;
  int take_cycle;
  int cycle;
  bit ready_pending;
  int ready_worst;

  // A record waits at most for one homography program (36 cycles) and its
  // own integration (35 cycles), plus two cycles in the port registers
  localparam int READY_LIMIT = 73;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_rst) begin
      take_cycle <= -1;
      ready_pending <= 1'b0;
    end else if (gyro_valid && gyro_ready) begin
      if (take_cycle >= 0 && cycle - take_cycle < 64) begin
        fail($sformatf("records taken %0d cycles apart", cycle - take_cycle));
      end
      take_cycle <= cycle;
      ready_pending <= 1'b1;
    end else if (gyro_ready && ready_pending) begin
      ready_pending <= 1'b0;
      if (cycle - take_cycle > ready_worst) begin
        ready_worst <= cycle - take_cycle;
      end
      if (cycle - take_cycle > READY_LIMIT) begin
        fail($sformatf("gyro_ready returned %0d cycles after a record", cycle - take_cycle));
      end
    end
    // The next record follows at once in half of the cases
    if (gyro_valid && gyro_ready) begin
      record_next <= record_next + 1;
      records_left <= records_left - 1;
      if (records_left > 1 && $urandom_range(1) == 0) begin
        gyro_data <= records[record_next + 1];
      end else begin
        gyro_valid <= 1'b0;
        gyro_data <= {$urandom(), $urandom(), $urandom()};
      end
    end else if (!gyro_valid && records_left > 0 && $urandom_range(3) == 0) begin
      gyro_valid <= 1'b1;
      gyro_data <= records[record_next];
    end
  end

  // ------------------------------------------------------------------------
  // Homographies
  // ------------------------------------------------------------------------

  int expect_next;
  int accept_left;
  int pace;
  int transfer_cycles [$];

  always @(posedge clk) begin
    for (int e = 0; e < 3; e++) begin
      if (h_valid[e] && h_ready[e]) begin
        if (expected[expect_next][217:216] !== e[1:0] || expected[expect_next][215:0] !== h_data) begin
          fail($sformatf("homography %0d: exposure %0d data %h, expected exposure %0d data %h",
                         expect_next, e, h_data, expected[expect_next][217:216],
                         expected[expect_next][215:0]));
        end else begin
          passed++;
        end
        expect_next <= expect_next + 1;
        accept_left <= accept_left - 1;
        transfer_cycles.push_back(cycle);
      end
    end
    for (int e = 0; e < 3; e++) begin
      h_ready[e] <= (accept_left > 1 || (accept_left == 1 && !(h_valid & h_ready)))
                    && (pace == PACE_ALWAYS
                        || (pace == PACE_RANDOM && $urandom_range(2) == 0)
                        || (pace == PACE_SLOW && $urandom_range(60) == 0));
    end
  end

  // ------------------------------------------------------------------------
  // Port rules
  // ------------------------------------------------------------------------

  logic [2:0]   last_valid;
  logic [215:0] last_data;
  logic         last_hold;
  logic         last_reset;
  int           ready_wait;

  always @(posedge clk) begin
    if (!core_rst && !last_reset && (^{h_valid, gyro_ready}) === 1'bx) begin
      fail("h_valid or gyro_ready unknown");
    end
    if (h_valid & (h_valid - 3'd1)) begin
      fail($sformatf("h_valid %b has more than one bit", h_valid));
    end
    if (last_hold && (h_valid !== last_valid || h_data !== last_data)) begin
      fail("homography changed before it was taken");
    end
    if (last_reset && (gyro_ready !== 1'b0 || h_valid !== '0)) begin
      fail("gyro_ready or h_valid high during reset");
    end
    last_hold <= h_valid != '0 && !(h_valid & h_ready) && !frame_start && !core_rst;
    last_valid <= h_valid;
    last_data <= h_data;
    last_reset <= core_rst;
  end

  // ------------------------------------------------------------------------
  // Script
  // ------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_frame(input int index);
    logic [159:0] word;
    word = frames[index];
    @(posedge clk);
    frame_start <= 1'b1;
    frame_parity <= word[138];
    @(posedge clk);
    frame_start <= 1'b0;
    frame_parity <= ~word[138];
    cfg_stripes <= word[137:133];
    cfg_rows <= word[132:121];
    cfg_focal <= word[120:98];
    cfg_inv_focal <= word[97:75];
    cfg_track_origin <= word[74:52];
    cfg_line_step <= word[51:36];
    cfg_row_offset[2] <= word[35:24];
    cfg_row_offset[1] <= word[23:12];
    cfg_row_offset[0] <= word[11:0];
  endtask

  task automatic run_frame(input int index, input int count, input int frame_pace);
    int target;
    int limit;
    int worst;
    int started;
    target = expect_next + count;
    pace = frame_pace;
    transfer_cycles.delete();
    start_frame(index);
    started = cycle;
    accept_left = count;
    limit = 4000 * count + 2000;
    while (expect_next < target && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (expect_next < target) begin
      fail($sformatf("frame %0d delivered %0d of %0d homographies", index,
                     count - (target - expect_next), count));
      expect_next = target;
    end
    if (frame_pace == PACE_ALWAYS) begin
      worst = 0;
      for (int k = 3; k + 3 < transfer_cycles.size(); k++) begin
        if (transfer_cycles[k + 3] - transfer_cycles[k] > worst) begin
          worst = transfer_cycles[k + 3] - transfer_cycles[k];
        end
      end
      $display("FIGURE pose_first_homography_cycles %0d", transfer_cycles[0] - started);
      $display("FIGURE pose_cycles_per_three_homographies %0d", worst);
      if (worst >= ROW_CYCLES_LIMIT) begin
        fail($sformatf("three homographies took %0d cycles", worst));
      end else begin
        passed++;
      end
    end
    pace = PACE_RANDOM;
  endtask

  initial begin
    int pc;
    int frame_index;
    logic [3:0] op;
    logic [27:0] arg;

    core_rst = 1'b1;
    scan_en = 1'b0;
    gyro_valid = 1'b0;
    gyro_data = '0;
    frame_start = 1'b0;
    frame_parity = 1'b0;
    cfg_stripes = '0;
    cfg_rows = '0;
    cfg_focal = '0;
    cfg_inv_focal = '0;
    cfg_track_origin = '0;
    cfg_line_step = '0;
    cfg_row_offset = '0;
    h_ready = '0;
    record_next = 0;
    records_left = 0;
    take_cycle = -1;
    ready_pending = 1'b0;
    ready_worst = 0;
    cycle = 0;
    expect_next = 0;
    accept_left = 0;
    pace = PACE_RANDOM;
    passed = 0;
    failed = 0;
    pc = 0;
    frame_index = 0;
    void'($urandom(seed));

    forever begin
      op = script[pc][31:28];
      arg = script[pc][27:0];
      pc++;
      case (op)
        OP_RESET: begin
          @(posedge clk);
          core_rst <= 1'b1;
          wait_cycles(arg);
          core_rst <= 1'b0;
          ready_wait = 0;
          while (!gyro_ready && ready_wait < 8) begin
            @(posedge clk);
            ready_wait++;
          end
          if (ready_wait > 4) begin
            fail($sformatf("gyro_ready rose %0d cycles after reset", ready_wait));
          end
        end
        OP_GYRO: begin
          records_left = arg;
          wait (records_left == 0);
        end
        OP_GYRO_BACKGROUND: begin
          records_left = arg;
        end
        OP_FRAME: begin
          run_frame(frame_index, arg[23:0], arg[27:24]);
          frame_index++;
        end
        OP_IDLE: begin
          wait_cycles(arg);
        end
        OP_DRAIN: begin
          wait (records_left == 0);
          wait_cycles(150);
        end
        default: begin
          wait_cycles(20);
          $display("FIGURE pose_gyro_ready_worst_cycles %0d", ready_worst);
          $display("%0d passed, %0d failed", passed, failed);
          $finish;
        end
      endcase
    end
  end

endmodule
