// ==========================================================================
// hdr_engine_tb.sv     Self-checking top-level testbench of hdr_engine
// ==========================================================================

`timescale 1ns/1ps

module hdr_engine_tb;

  // ==========================================================================
  // Limits and sizes
  // ==========================================================================

  localparam int  WT_ENTRIES        = 32;
  localparam int  ROW_PIXELS        = 192;
  localparam int  ROW_POSITIONS     = 196;
  localparam int  LATENCY_LIMIT     = 6;
  localparam real PIXEL_CYCLE_LIMIT = 1.9;
  localparam int  BAND_FIRST_ROW    = 8;
  localparam int  BAND_ROWS         = 64;
  localparam int  FIRST_WINDOW_ROWS = 5;

  localparam real PCLK_NS           = 5.0;
  localparam int  RESET_CLK_CYCLES  = 32;
  localparam int  RESET_PCLK_CYCLES = 6;
  localparam int  GYRO_READY_CYCLES = 4;
  localparam int  IRQ_FALL_EDGES    = 4;
  localparam int  IRQ_RISE_EDGES    = 8;
  localparam real SWEEP_STEP_NS     = 0.25;
  localparam int  CUT_RECORD        = 1;

  localparam int  MAX_FRAMES        = 8;
  localparam int  MAX_REGS          = 1 << 12;
  localparam int  MAX_GYRO          = 1 << 12;
  localparam int  MAX_BEATS         = 1 << 20;
  localparam int  MAX_PIXELS        = 1 << 20;
  localparam int  DEBUG_QUEUE       = 64;

  localparam int  APB_TIMEOUT_EDGES = 400;
  localparam int  POLL_LIMIT        = 4000;
  localparam int  PROGRESS_LIMIT    = 40000;
  localparam real DRIVE_NS          = 1.0;
  localparam real CLK_DRIVE_NS      = 0.1;

  localparam int  LONG_STALL_CYCLES = 200;
  localparam int  TOGGLE_RUN_CYCLES = 32;
  localparam int  HOLD_CHECK_CYCLES = 3000;

  localparam int  ROW_BEATS         = 192;
  localparam int  RING_ROWS         = 32;
  localparam int  WINDOW_ROW_SPAN   = 2;
  localparam int  STAGED_BEATS      = 14;
  localparam int  RING_STALL_PIXEL  = 3 * ROW_PIXELS + 64;
  localparam int  RING_STOP_CYCLES  = 1000;
  localparam int  RING_STALL_LIMIT  = 20000;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_BRIDGE       = 12'h004;
  localparam logic [11:0] ADDR_CTRL         = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT  = 12'h01C;
  localparam logic [11:0] ADDR_GEOMETRY     = 12'h020;
  localparam logic [11:0] ADDR_CENTER       = 12'h024;
  localparam logic [11:0] ADDR_FOCAL        = 12'h028;
  localparam logic [11:0] ADDR_INV_FOCAL    = 12'h02C;
  localparam logic [11:0] ADDR_TRACK_ORIGIN = 12'h030;
  localparam logic [11:0] ADDR_LINE_STEP    = 12'h034;
  localparam logic [11:0] ADDR_ROW_OFFSET0  = 12'h038;
  localparam logic [11:0] ADDR_ROW_OFFSET1  = 12'h03C;
  localparam logic [11:0] ADDR_ROW_OFFSET2  = 12'h040;
  localparam logic [11:0] ADDR_GAIN0        = 12'h044;
  localparam logic [11:0] ADDR_GAIN1        = 12'h048;
  localparam logic [11:0] ADDR_GAIN2        = 12'h04C;
  localparam logic [11:0] ADDR_DEBUG        = 12'h050;
  localparam logic [11:0] ADDR_WT0          = 12'h400;
  localparam logic [11:0] ADDR_WT1          = 12'h600;
  localparam logic [11:0] ADDR_WT2          = 12'h800;

  localparam logic [31:0] ID_VALUE          = 32'h4844_5231;

  localparam logic [31:0] CTRL_ENABLE       = 32'h1;
  localparam logic [31:0] CTRL_COMMIT       = 32'h2;
  localparam logic [31:0] CTRL_HOLD         = 32'h4;

  localparam int REGISTER_COUNT = 19;
  localparam logic [11:0] REGISTERS [REGISTER_COUNT] = '{
    ADDR_ID, ADDR_BRIDGE, ADDR_CTRL, ADDR_STATUS, ADDR_IRQ_ENABLE, ADDR_FRAME_COUNT,
    ADDR_GEOMETRY, ADDR_CENTER, ADDR_FOCAL, ADDR_INV_FOCAL, ADDR_TRACK_ORIGIN,
    ADDR_LINE_STEP, ADDR_ROW_OFFSET0, ADDR_ROW_OFFSET1, ADDR_ROW_OFFSET2,
    ADDR_GAIN0, ADDR_GAIN1, ADDR_GAIN2, ADDR_DEBUG
  };

  localparam int CONFIG_COUNT = 14;
  localparam logic [11:0] CONFIG_REGISTERS [CONFIG_COUNT] = '{
    ADDR_IRQ_ENABLE, ADDR_GEOMETRY, ADDR_CENTER, ADDR_FOCAL, ADDR_INV_FOCAL,
    ADDR_TRACK_ORIGIN, ADDR_LINE_STEP, ADDR_ROW_OFFSET0, ADDR_ROW_OFFSET1,
    ADDR_ROW_OFFSET2, ADDR_GAIN0, ADDR_GAIN1, ADDR_GAIN2, ADDR_DEBUG
  };

  localparam int ERROR_COUNT = 18;
  localparam logic [11:0] ERROR_ADDRESSES [ERROR_COUNT] = '{
    12'h008, 12'h00C, 12'h054, 12'h058, 12'h0FC, 12'h100, 12'h200, 12'h3FC,
    ADDR_WT0 + 12'(4 * WT_ENTRIES), 12'h5FC, ADDR_WT1 + 12'(4 * WT_ENTRIES), 12'h7FC,
    ADDR_WT2 + 12'(4 * WT_ENTRIES), 12'h9FC, 12'hA00, 12'hC00, 12'hE04, 12'hFFC
  };

  localparam int TABLE_SAMPLES = 8;
  localparam int TABLE_INDICES [TABLE_SAMPLES] = '{0, 1, 2, 4, 8, 16, 24, WT_ENTRIES - 1};

  // Staged registers that can be written while a frame runs
  localparam int TARGET_COUNT = 9;
  localparam logic [11:0] TARGETS [TARGET_COUNT] = '{
    ADDR_TRACK_ORIGIN, ADDR_GAIN0, ADDR_FOCAL, ADDR_ROW_OFFSET1, ADDR_INV_FOCAL,
    ADDR_LINE_STEP, ADDR_CENTER, ADDR_GAIN2, ADDR_ROW_OFFSET2
  };

  localparam int PULSE_LENGTHS = 12;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk        = 0;
  logic        pclk       = 0;
  logic        rst_n      = 1;
  logic        presetn    = 1;
  logic        scan_en    = 0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  logic        sin_valid  = 0;
  logic        sin_ready;
  logic        sin_first  = 0;
  logic [63:0] sin_data   = '0;

  logic        gyro_valid = 0;
  logic        gyro_ready;
  logic [79:0] gyro_data  = '0;

  logic        apb_psel    = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite  = 0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        mout_valid;
  logic        mout_ready = 0;
  logic        mout_first;
  logic [23:0] mout_data;

  logic        dbg_coord_valid;
  logic [4:0]  dbg_coord_slot;
  logic [7:0]  dbg_coord_col;
  logic        dbg_sample_valid;
  logic [15:0] dbg_sample;

  hdr_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sin_valid        (sin_valid),
    .sin_ready        (sin_ready),
    .sin_first        (sin_first),
    .sin_data         (sin_data),
    .gyro_valid       (gyro_valid),
    .gyro_ready       (gyro_ready),
    .gyro_data        (gyro_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .mout_valid       (mout_valid),
    .mout_ready       (mout_ready),
    .mout_first       (mout_first),
    .mout_data        (mout_data),
    .dbg_coord_valid  (dbg_coord_valid),
    .dbg_coord_slot   (dbg_coord_slot),
    .dbg_coord_col    (dbg_coord_col),
    .dbg_sample_valid (dbg_sample_valid),
    .dbg_sample       (dbg_sample)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_name;
  string       case_dir;
  bit          failed = 0;
  int unsigned rng_state = 32'h2545_F491;
  bit          seed_ready = 0;
  real         clk_period_ns = 0.926;
  real         pclk_phase_ns = 0.0;
  real         reset_min_ns;
  real         reset_asserted_at = 0.0;
  real         last_pclk_rise = 0.0;
  real         first_pclk_rise = 0.0;

  // Case data
  logic [31:0] meta_mem [0:4 * MAX_FRAMES + 1];
  logic [43:0] regs_mem [0:MAX_REGS - 1];
  logic [79:0] gyro_mem [0:MAX_GYRO - 1];
  logic [63:0] sin_mem  [0:MAX_BEATS - 1];
  logic [23:0] mout_mem [0:MAX_PIXELS - 1];

  int          frames;
  int          regs_count  [MAX_FRAMES];
  int          gyro_count  [MAX_FRAMES];
  int          beat_count  [MAX_FRAMES];
  int          pixel_count [MAX_FRAMES];
  int          regs_first  [MAX_FRAMES];
  int          gyro_first  [MAX_FRAMES];
  int          beat_first  [MAX_FRAMES];
  int          pixel_first [MAX_FRAMES];
  int          total_regs;
  int          total_gyro;
  int          total_beats;
  int          total_pixels;
  logic [31:0] expected_status;
  int          first_rows;
  int          first_stripes;
  int          frame_stripes [MAX_FRAMES];

  // Register image as software last wrote it
  logic [31:0] shadow [0:1023];

  // Streams
  bit          stream_on         = 0;
  bit          out_armed         = 0;
  bit          out_unchecked     = 0;
  bit          track_preloaded   = 0;
  bit          progress_armed    = 0;
  bit          sin_ready_allowed = 0;
  bit          sin_random        = 0;
  bit          ready_random      = 0;
  int          sin_percent       = 100;
  int          ready_percent     = 100;
  int          sin_percent_now   = 100;
  int          ready_percent_now = 100;
  int          ready_ceiling     = 100;
  int          in_index          = 0;
  int          out_index         = 0;
  int          idle_cycles       = 0;
  longint      cycle             = 0;
  bit          hold_pending      = 0;
  logic [23:0] hold_data;
  logic        hold_first;

  // Rest of a frame cut by a core reset, which the source still sends
  bit          sin_from_drain    = 0;
  int          drain_index       = 0;
  int          drain_end         = 0;
  int          drain_taken       = 0;

  // Output stall patterns
  bit          ready_patterns    = 0;
  int          ready_mode        = 0;
  longint      stall_until       = 0;
  int          stall_run         = 0;
  int          stall_longest     = 0;
  int          stall_single      = 0;
  int          toggle_run        = 0;
  int          toggle_longest    = 0;
  logic        ready_last        = 0;

  // Ring limit stall, with the least top row shown for the row being issued
  bit          ring_stall        = 0;
  int          refused_run       = 0;
  int          issue_row         = -1;
  int          issue_top_bound   = 0;

  // Short exposure passed through unchanged
  bit          passthrough       = 0;
  int          edge_pixels       = 0;

  // Reset windows
  int          core_low_edges   = 0;
  int          core_high_edges  = 0;
  bit          core_reset_seen  = 0;
  bit          core_fall_unseen = 0;
  longint      core_rise_cycle  = 0;
  real         core_fall_edge   = 0.0;
  int          apb_low_edges    = 0;
  int          apb_high_edges   = 0;
  bit          apb_reset_seen   = 0;

  // Gyro records, counted at the clk edge that takes them
  int          gyro_taken       = 0;
  logic [79:0] gyro_taken_data  = '0;
  longint      gyro_taken_cycle = 0;

  // Throughput marks
  longint      mark_start;
  longint      mark_band_first;
  longint      mark_band_last;
  longint      mark_stripe_end;
  longint      mark_stripe_next;
  longint      mark_last_pixel;

  // Debug port
  bit          dbg_sel_known = 1;
  int          dbg_sel       = 3;
  longint      dbg_queue [DEBUG_QUEUE];
  int          dbg_head      = 0;
  int          dbg_count     = 0;
  int          dbg_pairs     = 0;
  longint      dbg_coords    = 0;
  int          latency_max   = 0;
  int          latency_min   = 1 << 30;
  bit          cover_col   [3][8];
  bit          cover_word  [3][2];
  bit          cover_row   [3][2];
  bit          cover_wrap  [3];
  logic [4:0]  dbg_shown_slot   = '0;
  logic [7:0]  dbg_shown_col    = '0;
  logic [15:0] dbg_shown_sample = '0;
  int          dbg_cleared      = 0;

  // APB master
  bit          apb_active = 0;
  int          apb_owner  = 0;
  event        apb_aborted;
  bit          apb_done   = 0;
  bit          apb_err    = 0;
  logic [31:0] apb_rdata  = '0;
  real         apb_ready_at = -1.0;
  int          apb_edges  = 0;
  int          apb_transfer_edges = 0;
  int          crossing_done = 0;

  // Mid-traffic interruption of a pass
  typedef enum int {CUT_NONE, CUT_CORE, CUT_BOTH_CORE_FIRST, CUT_BOTH_APB_FIRST, CUT_PULSE} cut_kind_t;
  cut_kind_t   cut_kind = CUT_NONE;

  // Reset pulses
  typedef enum int {PULSE_APB, PULSE_CORE, PULSE_BOTH} pulse_kind_t;
  pulse_kind_t pulse_kind        = PULSE_APB;
  bit          pulse_request     = 0;
  bit          pulse_mid         = 0;
  bit          pulse_window_open = 0;
  bit          pulse_passes_stop = 0;
  bit          pulse_passes_busy = 0;
  bit          pulse_was_mid     = 0;
  string       pulse_what        = "";
  int          pulse_choice      = 0;
  int          pulse_trials      = 0;
  int          pulse_mid_trials  = 0;
  int          pulse_crossing    = 0;
  int          pulse_local       = 0;
  int          pulse_refused     = 0;
  int          crossing_floor    = 0;
  int          pulse_cut_taken   = 0;
  int          pulse_cut_dropped = 0;
  int          pulse_edges_min   = 1 << 30;
  int          pulse_edges_max   = 0;
  logic [31:0] image_status      = '0;
  logic [31:0] image_frames      = '0;
  bit          image_running     = 0;

  // Interrupt expected from STATUS and IRQ_ENABLE, checked outside a grace time
  bit          irq_watch         = 0;
  int          irq_grace         = 0;

  // Register accesses of a trial, run by one loop
  typedef enum int {OP_WRITE, OP_READ, OP_BRIDGE, OP_RUNNING} op_kind_t;
  localparam int OP_LIMIT = 32;
  op_kind_t    op_kind [OP_LIMIT];
  logic [11:0] op_addr [OP_LIMIT];
  logic [31:0] op_data [OP_LIMIT];
  int          op_count = 0;

  // Gyro records sent again during a frame
  bit          gyro_replay       = 0;
  bit          gyro_replay_busy  = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, case %s, time %0.3f ns, cycle %0d)",
               reason, test_name, case_name, $realtime, cycle);
    end
    $finish;
  endtask

  function automatic string reset_edge_text(input logic level, input int low_edges, input int high_edges,
                                            input string reset, input string clock);
    if (!level)
      return $sformatf("%s low at %0d %s edges", reset, low_edges, clock);
    return $sformatf("%s edge %0d after %s rose", clock, high_edges, reset);
  endfunction

  // The first pclk rising edge after the given time
  function automatic real next_pclk_edge(input real at);
    return first_pclk_rise + PCLK_NS * ($floor((at - first_pclk_rise) / PCLK_NS) + 1.0);
  endfunction

  function automatic int unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic real random_unit();
    return real'(next_random() & 32'h00FF_FFFF) / 16777216.0;
  endfunction

  function automatic int unsigned text_hash(input string text);
    int unsigned hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ int'(text[i])) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic int count_lines(input string path);
    int    fd;
    int    lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(line, fd) > 0)
      if (line.len() > 0 && line[0] != "\n" && line[0] != "\r")
        lines++;
    $fclose(fd);
    return lines;
  endfunction

  // Frame boundaries in the case streams
  function automatic bit frame_first_beat(input int index);
    for (int f = 0; f < frames; f++)
      if (index == beat_first[f])
        return 1;
    return 0;
  endfunction

  function automatic bit frame_first_pixel(input int index);
    for (int f = 0; f < frames; f++)
      if (index == pixel_first[f])
        return 1;
    return 0;
  endfunction

  function automatic int frame_end_beat(input int index);
    for (int f = 0; f < frames; f++)
      if (index < beat_first[f] + beat_count[f])
        return beat_first[f] + beat_count[f];
    return total_beats;
  endfunction

  // Short-exposure sample of an output pixel, taken from the input beats
  function automatic logic [15:0] short_sample(input int index);
    int frame;
    int local_index;
    int rows;
    int stripe;
    int row;
    int column;
    int beat;
    frame = 0;
    for (int f = 0; f < frames; f++)
      if (index >= pixel_first[f])
        frame = f;
    local_index = index - pixel_first[frame];
    rows   = pixel_count[frame] / (ROW_PIXELS * frame_stripes[frame]);
    stripe = local_index / (ROW_PIXELS * rows);
    row    = local_index / ROW_PIXELS % rows;
    column = local_index % ROW_PIXELS + 32;
    beat   = beat_first[frame] + (stripe * rows + row) * 192 + column / 8 * 6 + 4 + column % 8 / 4;
    return sin_mem[beat][16 * (column % 4) +: 16];
  endfunction

  function automatic bit edge_pixel(input int index);
    int frame;
    int local_index;
    int rows;
    int stripe;
    int row;
    int column;
    frame = 0;
    for (int f = 0; f < frames; f++)
      if (index >= pixel_first[f])
        frame = f;
    local_index = index - pixel_first[frame];
    rows   = pixel_count[frame] / (ROW_PIXELS * frame_stripes[frame]);
    stripe = local_index / (ROW_PIXELS * rows);
    row    = local_index / ROW_PIXELS % rows;
    column = stripe * ROW_PIXELS + local_index % ROW_PIXELS;
    return row < 2 || row >= rows - 2 || column < 2 || column >= ROW_PIXELS * frame_stripes[frame] - 2;
  endfunction

  // ==========================================================================
  // Register model
  // ==========================================================================

  function automatic bit is_table(input logic [11:0] addr);
    return addr >= ADDR_WT0 && addr < ADDR_WT2 + 12'h200 &&
           int'(addr[8:2]) < WT_ENTRIES;
  endfunction

  function automatic bit is_crossing(input logic [11:0] addr);
    return addr[11:2] > 1;
  endfunction

  // A value that the register can hold, other than 0, its reset value and
  // the values given
  function automatic logic [31:0] fresh_value(input logic [11:0] addr, input logic [31:0] avoid0,
                                              input logic [31:0] avoid1, input logic [31:0] avoid2);
    logic [31:0] value;
    do
      value = 32'(next_random()) & write_mask(addr);
    while (value == 0 || value == reset_value(addr) || value == avoid0 || value == avoid1 || value == avoid2);
    return value;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] addr);
    case (addr)
      ADDR_ID:          return ID_VALUE;
      ADDR_GEOMETRY:    return {4'h0, 12'd2160, 11'h0, 5'd20};
      ADDR_CENTER:      return {4'h0, 12'd1080, 4'h0, 12'd1920};
      ADDR_FOCAL:       return 32'h001F_4000;
      ADDR_INV_FOCAL:   return 32'h0020_C49B;
      ADDR_LINE_STEP:   return 32'd1864;
      ADDR_ROW_OFFSET1: return 32'd16;
      ADDR_ROW_OFFSET2: return 32'd32;
      ADDR_GAIN0:       return 32'h0000_0100;
      ADDR_GAIN1:       return 32'h0000_0800;
      ADDR_GAIN2:       return 32'h0000_4000;
      ADDR_DEBUG:       return 32'h0000_0003;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input logic [11:0] addr);
    if (is_table(addr))
      return 32'h0000_00FF;
    case (addr)
      ADDR_CTRL:         return CTRL_ENABLE | CTRL_HOLD;
      ADDR_IRQ_ENABLE:   return 32'h0000_000E;
      ADDR_GEOMETRY:     return 32'h0FFF_001F;
      ADDR_CENTER:       return 32'h0FFF_0FFF;
      ADDR_FOCAL:        return 32'h007F_FFFF;
      ADDR_INV_FOCAL:    return 32'h007F_FFFF;
      ADDR_TRACK_ORIGIN: return 32'h007F_FFFF;
      ADDR_LINE_STEP:    return 32'h0000_FFFF;
      ADDR_ROW_OFFSET0:  return 32'h0000_0FFF;
      ADDR_ROW_OFFSET1:  return 32'h0000_0FFF;
      ADDR_ROW_OFFSET2:  return 32'h0000_0FFF;
      ADDR_GAIN0:        return 32'h0000_FFFF;
      ADDR_GAIN1:        return 32'h0000_FFFF;
      ADDR_GAIN2:        return 32'h0000_FFFF;
      ADDR_DEBUG:        return 32'h0000_0003;
      default:           return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 1024; i++)
      shadow[i] = reset_value(12'(i << 2));
  endfunction

  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] mask;
    mask = write_mask(addr);
    if (mask != 0)
      shadow[addr[11:2]] = data & mask;
  endfunction

  function automatic logic [11:0] table_address(input int table_index, input int entry);
    return 12'(ADDR_WT0 + 12'h200 * table_index + 4 * entry);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.926;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (seed_ready);
    #(pclk_phase_ns);
    first_pclk_rise = $realtime;
    forever begin
      pclk = 1;
      #(PCLK_NS / 2.0);
      pclk = 0;
      #(PCLK_NS / 2.0);
    end
  end

  // ==========================================================================
  // Core clock monitors and stream drivers
  // ==========================================================================

  bit gyro_ready_seen;

  always @(posedge clk) begin
    bit moved;
    int latency;
    int lane;
    bit unseen;
    int top_reach;
    int top_bound;

    cycle = cycle + 1;
    moved = 0;

    // Core reset window. The handshake outputs are low from the fall of
    // rst_n, so every edge of the window is checked, including the first
    // edge after a pulse that no edge saw. The debug values clear at the
    // first edge that sees the reset, so they are checked from the next.
    unseen           = core_fall_unseen && rst_n;
    core_fall_unseen = 0;
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      core_reset_seen = 1;
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000)
        core_high_edges = core_high_edges + 1;
      if (core_high_edges == 1)
        core_rise_cycle = cycle;
    end
    if (!rst_n || (core_reset_seen && core_high_edges <= 3)) begin
      if (sin_valid && sin_ready)
        fail($sformatf("stripe beat taken while the core is in reset (%s)",
                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
      if (gyro_valid && gyro_ready)
        fail($sformatf("gyro record taken while the core is in reset (%s)",
                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
      if (mout_valid && mout_ready)
        fail($sformatf("pixel taken while the core is in reset (%s)",
                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
      if (sin_ready || gyro_ready || mout_valid || dbg_coord_valid || dbg_sample_valid)
        fail($sformatf("core reset: sin_ready %b gyro_ready %b mout_valid %b dbg %b%b not low (%s)",
                       sin_ready, gyro_ready, mout_valid, dbg_coord_valid, dbg_sample_valid,
                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
    end
    if (gyro_valid && gyro_ready) begin
      gyro_taken       = gyro_taken + 1;
      gyro_taken_data  = gyro_data;
      gyro_taken_cycle = cycle;
    end
    if (unseen) begin
      dbg_shown_slot   = '0;
      dbg_shown_col    = '0;
      dbg_shown_sample = '0;
    end else if ((!rst_n && core_low_edges >= 2) || (rst_n && core_reset_seen && core_high_edges <= 3)) begin
      if (dbg_coord_slot !== '0 || dbg_coord_col !== '0 || dbg_sample !== '0)
        fail($sformatf("core reset: dbg_coord_slot %0d dbg_coord_col %0d dbg_sample %04x not 0 (%s)",
                       dbg_coord_slot, dbg_coord_col, dbg_sample,
                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
      if (dbg_shown_slot != 0 || dbg_shown_col != 0 || dbg_shown_sample != 0)
        dbg_cleared = dbg_cleared + 1;
      dbg_shown_slot   = '0;
      dbg_shown_col    = '0;
      dbg_shown_sample = '0;
    end
    if (!rst_n || unseen)
      gyro_ready_seen = 0;
    else if (gyro_ready)
      gyro_ready_seen = 1;
    if (rst_n && core_reset_seen && core_high_edges == GYRO_READY_CYCLES + 1 && !gyro_ready_seen)
      fail("gyro_ready did not rise within 4 clk cycles after rst_n rose");
    if (rst_n && !unseen && core_reset_seen && sin_ready && !sin_ready_allowed)
      fail("sin_ready high while no frame was started");

    if (rst_n && !unseen && core_reset_seen) begin
      // Input beats
      if (sin_valid && sin_ready) begin
        if (sin_from_drain) begin
          drain_index = drain_index + 1;
          drain_taken = drain_taken + 1;
        end else
          in_index = in_index + 1;
        moved = 1;
      end
      if (ring_stall && sin_valid && !sin_ready)
        refused_run = refused_run + 1;
      else
        refused_run = 0;

      // Output pixels
      if (hold_pending && !(mout_valid && mout_data == hold_data && mout_first == hold_first))
        fail("mout_valid, mout_first or mout_data changed while mout_ready was low");
      if (mout_valid && mout_ready) begin
        moved = 1;
        if (!out_armed)
          fail($sformatf("pixel %06x (mout_first %b) sent while no pixel is expected", mout_data, mout_first));
        else if (out_index >= total_pixels)
          fail($sformatf("extra pixel %06x after the %0d expected", mout_data, total_pixels));
        else if (out_unchecked)
          ;
        else if (mout_data !== mout_mem[out_index])
          fail($sformatf("pixel %0d (row %0d of the pass, column %0d): got %06x, expected %06x",
                         out_index, out_index / ROW_PIXELS, out_index % ROW_PIXELS,
                         mout_data, mout_mem[out_index]));
        else if (mout_first !== frame_first_pixel(out_index))
          fail($sformatf("pixel %0d: mout_first %b, expected %b", out_index, mout_first,
                         frame_first_pixel(out_index)));
        if (passthrough && !out_unchecked) begin
          if (mout_data !== {8'h0, short_sample(out_index)})
            fail($sformatf("pixel %0d (row %0d of the pass, column %0d): got %06x, short exposure sent %04x",
                           out_index, out_index / ROW_PIXELS, out_index % ROW_PIXELS,
                           mout_data, short_sample(out_index)));
          if (edge_pixel(out_index))
            edge_pixels = edge_pixels + 1;
        end
        if (out_index == BAND_FIRST_ROW * ROW_PIXELS)
          mark_band_first = cycle;
        if (out_index == (BAND_FIRST_ROW + BAND_ROWS) * ROW_PIXELS)
          mark_band_last = cycle;
        if (out_index == first_rows * ROW_PIXELS - 1)
          mark_stripe_end = cycle;
        if (out_index == first_rows * ROW_PIXELS)
          mark_stripe_next = cycle;
        mark_last_pixel = cycle;
        out_index = out_index + 1;
      end
      hold_pending = mout_valid && !mout_ready;
      hold_data    = mout_data;
      hold_first   = mout_first;

      // Stall statistics while a pixel waits
      if (mout_valid && !mout_ready)
        stall_run = stall_run + 1;
      else if (mout_valid) begin
        if (stall_run == 1)
          stall_single = stall_single + 1;
        stall_run = 0;
      end
      if (stall_run > stall_longest)
        stall_longest = stall_run;
      if (mout_valid && mout_ready != ready_last)
        toggle_run = toggle_run + 1;
      else if (mout_valid)
        toggle_run = 0;
      if (toggle_run > toggle_longest)
        toggle_longest = toggle_run;
      ready_last = mout_ready;

      // Debug strobes, sample before coordinate so that a full pipeline pairs in order
      if (dbg_sample_valid) begin
        if (dbg_count == 0)
          fail("dbg_sample_valid without an earlier dbg_coord_valid");
        latency   = int'(cycle - dbg_queue[dbg_head]);
        dbg_head  = (dbg_head + 1) % DEBUG_QUEUE;
        dbg_count = dbg_count - 1;
        dbg_pairs = dbg_pairs + 1;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("sample latency %0d cycles, above %0d", latency, LATENCY_LIMIT));
      end
      if (dbg_coord_valid) begin
        if (dbg_count == DEBUG_QUEUE)
          fail("more than 64 coordinates without a sample");
        dbg_queue[(dbg_head + dbg_count) % DEBUG_QUEUE] = cycle;
        dbg_count  = dbg_count + 1;
        dbg_coords = dbg_coords + 1;

        // The top row lies at least two rows under the last row written, and
        // no row is written before its beats are taken, so the shown slot is
        // unwrapped to the highest row that can hold it
        top_reach = in_index / ROW_BEATS - 1 - WINDOW_ROW_SPAN;
        top_bound = top_reach - ((top_reach - int'(dbg_coord_slot)) % RING_ROWS + RING_ROWS) % RING_ROWS;
        if (int'((dbg_coords - 1) / ROW_POSITIONS) != issue_row) begin
          issue_row       = int'((dbg_coords - 1) / ROW_POSITIONS);
          issue_top_bound = top_bound;
        end else if (top_bound < issue_top_bound)
          issue_top_bound = top_bound;
        if (dbg_sel_known && dbg_sel < 3) begin
          lane = dbg_sel;
          cover_col[lane][dbg_coord_col[2:0]] = 1;
          cover_word[lane][dbg_coord_col[3]]  = 1;
          cover_row[lane][dbg_coord_slot[1]]  = 1;
          if (dbg_coord_slot >= 30)
            cover_wrap[lane] = 1;
        end
      end
      if (dbg_sel_known && dbg_sel == 3 && (dbg_coord_valid || dbg_sample_valid))
        fail("debug strobe while DEBUG.SEL is 3");

      // Debug values hold between strobes
      if (dbg_coord_valid === 1'b1) begin
        dbg_shown_slot = dbg_coord_slot;
        dbg_shown_col  = dbg_coord_col;
      end else if (dbg_coord_slot !== dbg_shown_slot || dbg_coord_col !== dbg_shown_col)
        fail($sformatf("dbg_coord_slot %0d dbg_coord_col %0d without a strobe, last shown %0d %0d",
                       dbg_coord_slot, dbg_coord_col, dbg_shown_slot, dbg_shown_col));
      if (dbg_sample_valid === 1'b1)
        dbg_shown_sample = dbg_sample;
      else if (dbg_sample !== dbg_shown_sample)
        fail($sformatf("dbg_sample %04x without a strobe, last shown %04x", dbg_sample, dbg_shown_sample));
    end else begin
      hold_pending = 0;
    end

    // Progress
    if (moved)
      idle_cycles = 0;
    else if (progress_armed && out_index < total_pixels) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles > PROGRESS_LIMIT && in_index == total_beats)
        fail($sformatf("timeout: the source stopped after its last beat, and pixels %0d to %0d never came in %0d cycles (mout_valid %b)",
                       out_index, total_pixels - 1, PROGRESS_LIMIT, mout_valid));
      if (idle_cycles > PROGRESS_LIMIT)
        fail($sformatf("no transfer for %0d cycles: beats %0d of %0d, pixels %0d of %0d, sin_ready %b, mout_valid %b",
                       PROGRESS_LIMIT, in_index, total_beats, out_index, total_pixels,
                       sin_ready, mout_valid));
    end

    // Next beat and ready
    if (cycle % 64 == 0) begin
      sin_percent_now   = sin_random   ? sin_percent   + random_below(101 - sin_percent)   : 100;
      ready_percent_now = ready_random ? ready_percent + random_below(ready_ceiling + 1 - ready_percent) : 100;
    end
    if (!stream_on)
      sin_valid <= 0;
    else if (sin_valid && !sin_ready)
      ;
    else if (drain_index < drain_end) begin
      sin_valid      <= random_below(100) < sin_percent_now;
      sin_data       <= sin_mem[drain_index];
      sin_first      <= frame_first_beat(drain_index);
      sin_from_drain <= 1;
    end else if (in_index < total_beats && (ring_stall || random_below(100) < sin_percent_now)) begin
      sin_valid      <= 1;
      sin_data       <= sin_mem[in_index];
      sin_first      <= frame_first_beat(in_index);
      sin_from_drain <= 0;
    end else
      sin_valid <= 0;
    mout_ready <= next_ready();
  end

  // Random ready, or in the backpressure run a pattern chosen every 64
  // cycles: random, toggling every cycle, a stall of 64 to 400 cycles, or
  // single-cycle stalls.
  function automatic bit next_ready();
    if (ring_stall)
      return 0;
    if (!ready_patterns)
      return random_below(100) < ready_percent_now;
    if (cycle < stall_until)
      return 0;
    if (cycle % 64 == 0) begin
      ready_mode = random_below(6);
      if (ready_mode == 3)
        stall_until = cycle + 64 + random_below(337);
    end
    case (ready_mode)
      0, 1:    return random_below(100) < ready_percent_now;
      2:       return cycle[0];
      3:       return 0;
      4:       return random_below(5) != 0;
      default: return 1;
    endcase
  endfunction

  // ==========================================================================
  // APB clock monitors
  // ==========================================================================

  // The response and the interrupt are 0 from the fall of presetn, so every
  // edge of the window is checked, including the first edge after a pulse
  // that no edge saw.
  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
    if (!presetn) begin
      apb_low_edges  = apb_low_edges + 1;
      apb_high_edges = 0;
      apb_reset_seen = 1;
    end else begin
      apb_low_edges = 0;
      if (apb_high_edges < 1000)
        apb_high_edges = apb_high_edges + 1;
    end
    if (!presetn || (apb_reset_seen && apb_high_edges <= 3)) begin
      if (apb_psel && apb_penable && apb_pready)
        fail($sformatf("APB transfer completed while the APB side is in reset (%s)",
                       reset_edge_text(presetn, apb_low_edges, apb_high_edges, "presetn", "pclk")));
      if (apb_pready || apb_pslverr || apb_prdata != 0 || apb_irq)
        fail($sformatf("APB reset: pready %b pslverr %b prdata %08x irq %b not 0 (%s)",
                       apb_pready, apb_pslverr, apb_prdata, apb_irq,
                       reset_edge_text(presetn, apb_low_edges, apb_high_edges, "presetn", "pclk")));
    end else if (presetn && apb_reset_seen && apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  // Interrupt level against the register image
  always @(posedge pclk) begin
    logic [3:0] enabled;
    string      outcome;
    enabled = image_status[3:0] & shadow[ADDR_IRQ_ENABLE[11:2]][3:0];
    outcome = "an interrupt lost";
    if (apb_irq)
      outcome = "an interrupt that no transfer asked for";
    if (irq_grace > 0)
      irq_grace = irq_grace - 1;
    else if (irq_watch && presetn && apb_irq !== (enabled[3:1] != 0))
      fail($sformatf("apb_irq %b with STATUS %08x and IRQ_ENABLE %08x, %s, after the %s",
                     apb_irq, image_status, shadow[ADDR_IRQ_ENABLE[11:2]], outcome, pulse_what));
  end

  // A reset pulse that no clock edge sees still opens the reset windows
  always @(negedge rst_n) begin
    crossing_done    = 0;
    core_fall_edge   = next_pclk_edge($realtime);
    core_fall_unseen = 1;
    core_high_edges  = 0;
    core_reset_seen  = 1;
    hold_pending     = 0;
    gyro_ready_seen  = 0;
  end

  always @(negedge presetn) begin
    crossing_done  = 0;
    apb_high_edges = 0;
    apb_reset_seen = 1;
  end

  // Outputs at the falls themselves, 1 ps after them
  always @(negedge rst_n) begin
    #(0.001);
    if (!rst_n && (sin_ready || gyro_ready || mout_valid || dbg_coord_valid || dbg_sample_valid))
      fail($sformatf("sin_ready %b gyro_ready %b mout_valid %b dbg %b%b not low at the fall of rst_n",
                     sin_ready, gyro_ready, mout_valid, dbg_coord_valid, dbg_sample_valid));
  end

  always @(negedge presetn) begin
    #(0.001);
    if (!presetn && (apb_pready || apb_pslverr || apb_prdata != 0 || apb_irq))
      fail($sformatf("pready %b pslverr %b prdata %08x irq %b not 0 at the fall of presetn",
                     apb_pready, apb_pslverr, apb_prdata, apb_irq));
  end

  // A transfer's apb_pready, by the edge that raised it
  always @(posedge apb_pready)
    apb_ready_at = $realtime;

  // ==========================================================================
  // Timing helpers
  // ==========================================================================

  // Release resets and start asynchronous accesses well clear of both clocks'
  // rising edges, so that zero-delay simulation gives no race at the pins.
  task automatic settle();
    real since;
    forever begin
      @(negedge clk);
      #(0.1);
      since = $realtime - last_pclk_rise;
      if (since > 0.3 && since < PCLK_NS - 0.3)
        break;
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic hold_reset();
    real remaining;
    remaining = reset_asserted_at + reset_min_ns - $realtime;
    if (remaining > 0.0)
      #(remaining);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // One access; now = 1 raises apb_psel at once instead of after the next
  // edge. An abort frees the bus and ends the aborted call at once.
  task automatic apb_access(input bit write, input logic [11:0] addr,
                            input logic [31:0] wdata, input bit now);
    int owner;
    if (apb_active)
      fail("testbench issued two APB accesses at once");
    apb_owner = apb_owner + 1;
    owner     = apb_owner;
    apb_done     = 0;
    apb_err      = 0;
    apb_rdata    = '0;
    apb_edges    = 0;
    apb_ready_at = -1.0;
    if (!now) begin
      @(posedge pclk or apb_aborted);
      if (owner != apb_owner)
        return;
      #(DRIVE_NS);
      if (owner != apb_owner)
        return;
    end
    apb_active  = 1;
    apb_psel    = 1;
    apb_penable = 0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    forever begin
      @(posedge pclk or apb_aborted);
      if (owner != apb_owner)
        return;
      apb_edges = apb_edges + 1;
      if (apb_penable && apb_pready) begin
        apb_rdata = apb_prdata;
        apb_err   = apb_pslverr;
        apb_done  = 1;
        break;
      end
      if (apb_edges > APB_TIMEOUT_EDGES)
        fail($sformatf("APB %s of %03x got no apb_pready", write ? "write" : "read", addr));
      #(DRIVE_NS);
      if (owner != apb_owner)
        return;
      apb_penable = 1;
    end
    if (!apb_err && is_crossing(addr))
      crossing_done = crossing_done + 1;
    #(DRIVE_NS);
    if (owner != apb_owner)
      return;
    apb_psel    = 0;
    apb_penable = 0;
    apb_active  = 0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_access(1, addr, data, 0);
    if (apb_err)
      fail($sformatf("APB write of %08x to %03x completed with apb_pslverr", data, addr));
    shadow_write(addr, data);
  endtask

  // apb_pwdata carries random values during reads, which must have no effect
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(0, addr, 32'(next_random()), 0);
    if (apb_err)
      fail($sformatf("APB read of %03x completed with apb_pslverr", addr));
    data = apb_rdata;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03x read %08x, expected %08x", what, addr, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr,
                                  input logic [31:0] data, input string what);
    apb_access(write, addr, data, 0);
    if (!apb_err)
      fail($sformatf("%s: %s of %03x completed without apb_pslverr", what,
                     write ? "write" : "read", addr));
    if (!write && apb_rdata != 0)
      fail($sformatf("%s: read of %03x with apb_pslverr returned %08x", what, addr, apb_rdata));
  endtask

  // Reads the value each edge leaves, from the current one to 'edges' later
  task automatic expect_irq(input logic level, input int edges, input string what);
    for (int i = 0; i <= edges; i++) begin
      if (apb_irq === level)
        return;
      @(posedge pclk);
      #(0.1);
    end
    fail($sformatf("apb_irq not %b within %0d pclk cycles %s", level, edges, what));
  endtask

  task automatic check_reset_values(input string what);
    logic [11:0] addr;
    for (int i = 0; i < REGISTER_COUNT; i++)
      apb_expect(REGISTERS[i], reset_value(REGISTERS[i]), what);
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < TABLE_SAMPLES; i++) begin
        addr = table_address(t, TABLE_INDICES[i]);
        apb_expect(addr, 32'h0, what);
      end
  endtask

  task automatic check_configuration(input string what);
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_expect(CONFIG_REGISTERS[i], shadow[CONFIG_REGISTERS[i][11:2]], what);
  endtask

  task automatic check_tables(input string what);
    logic [11:0] addr;
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < WT_ENTRIES; i++) begin
        addr = table_address(t, i);
        apb_expect(addr, shadow[addr[11:2]], what);
      end
  endtask

  task automatic wait_core_visible();
    logic [31:0] bridge;
    for (int i = 0; i < 20; i++) begin
      apb_read(ADDR_BRIDGE, bridge);
      if (bridge == 0)
        return;
    end
    fail("BRIDGE.CORE_RESET stayed 1 after rst_n rose");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The source and the sink are not reset with the core
  task automatic core_reset_effects();
    out_armed         = 0;
    progress_armed    = 0;
    sin_ready_allowed = 0;
    dbg_sel_known     = 1;
    dbg_sel           = 3;
    dbg_head          = 0;
    dbg_count         = 0;
    shadow_reset();
  endtask

  task automatic abort_apb_master();
    apb_owner   = apb_owner + 1;
    apb_psel    = 0;
    apb_penable = 0;
    apb_active  = 0;
    -> apb_aborted;
  endtask

  task automatic reset_both_idle();
    #(DRIVE_NS);
    rst_n   = 0;
    presetn = 0;
    abort_apb_master();
    core_reset_effects();
    #(2.0 * reset_min_ns);
    settle();
    rst_n   = 1;
    presetn = 1;
    wait_pclk(8);
    wait_clk(8);
  endtask

  // The outcome of a transfer that the last fall of rst_n met, judged at
  // the ports. If apb_pready rose no later than the first pclk edge after
  // the fall, the transfer ends normally, else with apb_pslverr and no data.
  task automatic check_core_cut(input string what, input bit write, input logic [31:0] value);
    bit normal;

    // The fall may be in this time step, and its own process records its edge
    #(0.001);
    if (!apb_done)
      fail($sformatf("%s: the transfer that rst_n met did not complete", what));
    normal = apb_ready_at >= 0.0 && apb_ready_at < core_fall_edge + 0.001;
    if (normal && (apb_err || (!write && apb_rdata !== value)))
      fail($sformatf("%s: apb_pready rose at %0.3f ns, by the first pclk edge after rst_n fell (%0.3f ns), but the %s ended with apb_pslverr %b and data %08x, expected a normal end%s",
                     what, apb_ready_at, core_fall_edge, access_name(write), apb_err, apb_rdata,
                     write ? "" : $sformatf(" with %08x", value)));
    if (!normal && (!apb_err || apb_rdata !== 0))
      fail($sformatf("%s: apb_pready rose at %0.3f ns, after the first pclk edge after rst_n fell (%0.3f ns), but the %s ended with apb_pslverr %b and data %08x",
                     what, apb_ready_at, core_fall_edge, access_name(write), apb_err, apb_rdata));
  endtask

  // Core reset with an access in flight. The access starts at the pclk edge
  // before edge 0 and rst_n falls after edge 'edge_index' (-1: before edge 0).
  task automatic core_reset_during_access(input logic [11:0] addr, input logic [31:0] data,
                                          input int edge_index, output bit caught);
    bit ready_at_assert;
    bit done_at_assert;
    fork
      apb_access(1, addr, data, 0);
      begin
        wait (apb_active);
        if (edge_index < 0)
          #(0.5);
        else begin
          wait_pclk(edge_index + 1);
          #(1.3 + 2.4 * random_unit());
        end
        ready_at_assert   = apb_pready;
        done_at_assert    = apb_done || !apb_active;
        rst_n             = 0;
        reset_asserted_at = $realtime;
        core_reset_effects();
      end
    join
    caught = !done_at_assert && !ready_at_assert;
    check_core_cut($sformatf("write to %03x with rst_n after edge %0d", addr, edge_index), 1, '0);
  endtask

  // Release rst_n with an access to a core register already selected in the
  // first pclk cycle after the release.
  task automatic release_core_with_access();
    settle();
    rst_n = 1;
    apb_access(0, ADDR_CTRL, '0, 1);
    if (!apb_err)
      fail("read of CTRL starting in the first pclk cycle after rst_n rose completed without apb_pslverr");
    if (apb_rdata != 0)
      fail("read of CTRL with apb_pslverr returned data");
    wait_core_visible();
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  task automatic load_file(input string name, input int expected, output int lines);
    lines = count_lines({case_dir, "/", name});
    if (lines < 0)
      fail($sformatf("case file %s/%s is missing", case_dir, name));
    if (lines != expected)
      fail($sformatf("case file %s/%s has %0d lines, meta.hex gives %0d", case_dir, name, lines, expected));
  endtask

  task automatic load_case();
    int lines;
    int rows;
    int stripes;
    logic [11:0] addr;
    logic [31:0] data;

    case_dir = {"tests/cases/", case_name};
    lines = count_lines({case_dir, "/meta.hex"});
    if (lines < 6)
      fail($sformatf("case %s has no usable meta.hex", case_name));
    $readmemh({case_dir, "/meta.hex"}, meta_mem, 0, lines - 1);
    frames = int'(meta_mem[0]);
    if (frames < 1 || frames > MAX_FRAMES || lines != 4 * frames + 2)
      fail($sformatf("meta.hex of %s gives %0d frames in %0d lines", case_name, frames, lines));

    total_regs   = 0;
    total_gyro   = 0;
    total_beats  = 0;
    total_pixels = 0;
    for (int f = 0; f < frames; f++) begin
      regs_count[f]  = int'(meta_mem[1 + 4 * f]);
      gyro_count[f]  = int'(meta_mem[2 + 4 * f]);
      beat_count[f]  = int'(meta_mem[3 + 4 * f]);
      pixel_count[f] = int'(meta_mem[4 + 4 * f]);
      regs_first[f]  = total_regs;
      gyro_first[f]  = total_gyro;
      beat_first[f]  = total_beats;
      pixel_first[f] = total_pixels;
      total_regs     = total_regs + regs_count[f];
      total_gyro     = total_gyro + gyro_count[f];
      total_beats    = total_beats + beat_count[f];
      total_pixels   = total_pixels + pixel_count[f];
    end
    expected_status = meta_mem[1 + 4 * frames];
    if ((expected_status & ~32'hC) != 0)
      fail($sformatf("meta.hex of %s expects STATUS bits %08x outside 3:2", case_name, expected_status));
    if (total_regs > MAX_REGS || total_gyro > MAX_GYRO || total_beats > MAX_BEATS || total_pixels > MAX_PIXELS)
      fail($sformatf("case %s is larger than the testbench holds", case_name));

    load_file("regs.hex", total_regs, lines);
    load_file("gyro.hex", total_gyro, lines);
    load_file("sin.hex", total_beats, lines);
    load_file("mout.hex", total_pixels, lines);
    if (total_regs > 0)
      $readmemh({case_dir, "/regs.hex"}, regs_mem, 0, total_regs - 1);
    if (total_gyro > 0)
      $readmemh({case_dir, "/gyro.hex"}, gyro_mem, 0, total_gyro - 1);
    if (total_beats > 0)
      $readmemh({case_dir, "/sin.hex"}, sin_mem, 0, total_beats - 1);
    if (total_pixels > 0)
      $readmemh({case_dir, "/mout.hex"}, mout_mem, 0, total_pixels - 1);

    // Geometry of each frame from the writes up to it
    rows    = 2160;
    stripes = 20;
    for (int f = 0; f < frames; f++) begin
      for (int i = regs_first[f]; i < regs_first[f] + regs_count[f]; i++) begin
        {addr, data} = regs_mem[i];
        if (addr == ADDR_GEOMETRY) begin
          rows    = int'(data[27:16]);
          stripes = int'(data[4:0]);
        end
      end
      if (f == 0) begin
        first_rows    = rows;
        first_stripes = stripes;
      end
      frame_stripes[f] = stripes;
      if (pixel_count[f] != ROW_PIXELS * rows * stripes || beat_count[f] != ROW_PIXELS * rows * stripes)
        fail($sformatf("frame %0d of %s: %0d beats and %0d pixels for %0d rows of %0d stripes",
                       f, case_name, beat_count[f], pixel_count[f], rows, stripes));
    end
  endtask

  // ==========================================================================
  // Case flow
  // ==========================================================================

  typedef enum int {WRITES_ALL, WRITES_REGISTERS, WRITES_TABLES} writes_t;

  task automatic apply_writes(input int frame, input writes_t which = WRITES_ALL);
    logic [11:0] addr;
    logic [31:0] data;
    for (int i = regs_first[frame]; i < regs_first[frame] + regs_count[frame]; i++) begin
      {addr, data} = regs_mem[i];
      if (which == WRITES_REGISTERS && is_table(addr))
        continue;
      if (which == WRITES_TABLES && !is_table(addr))
        continue;
      if (addr == ADDR_CTRL && data[0])
        sin_ready_allowed = 1;
      apb_write(addr, data);
    end
  endtask

  // Frame 0 of the apb run starts under CTRL.HOLD. Tables of other values
  // are loaded first, the case's tables only while HOLD keeps the frame
  // back, so a frame started early would use the wrong weights.
  task automatic start_held();
    logic [31:0] status;
    logic [11:0] addr;
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < WT_ENTRIES; i++) begin
        addr = table_address(t, i);
        apb_write(addr, 32'((t * 37 + i * 11 + 90) & 8'hFF));
      end
    apb_write(ADDR_CTRL, CTRL_HOLD | CTRL_COMMIT | CTRL_ENABLE);
    apb_expect(ADDR_CTRL, CTRL_HOLD | CTRL_COMMIT | CTRL_ENABLE, "CTRL with HOLD, a commit pending and ENABLE");
    apb_expect_error(1, ADDR_GAIN1, 32'h0000_0123, "staged write with a commit pending under HOLD");
    wait_clk(HOLD_CHECK_CYCLES);
    apb_read(ADDR_STATUS, status);
    if (status[0])
      fail("STATUS.BUSY read 1 with CTRL.HOLD set, so a frame started");
    apply_writes(0, WRITES_TABLES);
    apb_read(ADDR_STATUS, status);
    if (status[0])
      fail("STATUS.BUSY read 1 after the table load under CTRL.HOLD");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT under CTRL.HOLD");
    sin_ready_allowed = 1;
    apb_write(ADDR_CTRL, CTRL_ENABLE);
  endtask

  // Inputs change a little after the edge, because Verilator lets a design
  // see a value assigned at its own sampling edge. The record is held, also
  // through a core reset, until the clk monitor counts it taken.
  task automatic hold_gyro(input logic [79:0] record, input string what);
    int taken;
    int waited;
    gyro_valid = 1;
    gyro_data  = record;
    taken      = gyro_taken;
    waited     = 0;
    do begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      waited++;
      if (waited > 20000)
        fail($sformatf("%s not taken", what));
    end while (gyro_taken == taken);
    gyro_valid = 0;
  endtask

  task automatic send_gyro(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      hold_gyro(gyro_mem[i], $sformatf("gyro record %0d", i));
    end
  endtask

  task automatic wait_gyro_idle();
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > 20000)
        fail("gyro_ready stayed low after the last record");
    end while (!gyro_ready);
  endtask

  // Frame f has started once its commit has been taken and f frames are done.
  task automatic wait_frame_started(input int frame);
    logic [31:0] ctrl;
    logic [31:0] count;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      apb_read(ADDR_CTRL, ctrl);
      if ((ctrl & ~CTRL_COMMIT) !== shadow[ADDR_CTRL[11:2]])
        fail($sformatf("CTRL read %08x with ENABLE and HOLD written as %08x", ctrl, shadow[ADDR_CTRL[11:2]]));
      if (!ctrl[1]) begin
        apb_read(ADDR_FRAME_COUNT, count);
        if (int'(count) >= frame)
          return;
      end
    end
    fail($sformatf("frame %0d did not start", frame));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0])
        return;
    end
    fail("timeout: STATUS.BUSY stayed 1 after the last pixel, so the frame never ended (no FRAME_DONE)");
  endtask

  task automatic begin_pass();
    in_index       = 0;
    out_index      = 0;
    idle_cycles    = 0;
    hold_pending   = 0;
    dbg_head       = 0;
    dbg_count      = 0;
    dbg_coords     = 0;
    mark_start     = -1;
    mark_band_first  = -1;
    mark_band_last   = -1;
    mark_stripe_end  = -1;
    mark_stripe_next = -1;
    mark_last_pixel  = -1;
    out_armed      = 1;
    stream_on      = 1;
  endtask

  task automatic run_pass(output bit cut);
    logic [31:0] ctrl;
    cut = 0;
    begin_pass();

    // Frame 0 setup
    apply_writes(0, test_name == "apb" ? WRITES_REGISTERS : WRITES_ALL);
    if (!track_preloaded) begin
      send_gyro(gyro_first[0], gyro_count[0]);
      wait_gyro_idle();
    end
    hook_before_start();

    // Start
    if (test_name == "apb")
      start_held();
    else begin
      sin_ready_allowed = 1;
      apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_ENABLE);
    end
    mark_start     = cycle;
    progress_armed = 1;

    // Staged writes and records of the next frame, early in the frame before it
    for (int f = 1; f < frames; f++) begin
      wait_frame_started(f - 1);
      fork
        apply_writes(f);
        send_gyro(gyro_first[f], gyro_count[f]);
      join
      apb_read(ADDR_CTRL, ctrl);
      if (ctrl != 32'h3)
        fail($sformatf("CTRL read %08x after the staged writes of frame %0d, expected a pending commit", ctrl, f));
      hook_staged(f);
    end

    // Last frame
    wait_frame_started(frames - 1);
    apb_write(ADDR_CTRL, 32'h0);
    hook_last_frame(cut);
    if (cut)
      return;

    // Drain
    while (out_index < total_pixels)
      @(posedge clk);
    wait_idle();
    sin_ready_allowed = 0;
    progress_armed    = 0;
    end_checks();
  endtask

  task automatic end_checks();
    wait_clk(300);
    if (in_index != total_beats)
      fail($sformatf("frame ended with %0d of %0d input beats taken", in_index, total_beats));
    if (out_index != total_pixels)
      fail($sformatf("%0d pixels of %0d", out_index, total_pixels));
    apb_expect(ADDR_STATUS, expected_status | 32'h2, "STATUS after the last frame");
    apb_expect(ADDR_FRAME_COUNT, 32'(frames), "FRAME_COUNT after the last frame");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after the last frame");
    if (dbg_count != 0)
      fail($sformatf("%0d debug coordinates without a sample", dbg_count));
    if (drain_index != drain_end)
      fail($sformatf("the block took %0d of the %0d beats left of the cut frame", drain_taken,
                     drain_end - drain_index + drain_taken));
  endtask

  // ==========================================================================
  // Test hooks
  // ==========================================================================

  task automatic hook_before_start();
    case (test_name)
      "align": begin
        apb_write(ADDR_DEBUG, 32'h0);
        dbg_sel_known = 1;
        dbg_sel       = 0;
      end
      "apb",
      "reset_apb": begin
        apb_write(ADDR_IRQ_ENABLE, pulse_mid ? 32'hC : 32'h2);
        expect_irq(0, 0, "before the first frame");
      end
      "reset_core",
      "reset_both": begin
        if (cut_kind != CUT_NONE)
          select_lane(random_below(3));
      end
      default: ;
    endcase
  endtask

  task automatic hook_staged(input int frame);
    logic [31:0] ctrl;
    if (test_name == "apb") begin
      // A second commit while one is pending gives one commit
      apb_write(ADDR_CTRL, 32'h3);
      apb_expect(ADDR_CTRL, 32'h3, "CTRL with a commit pending");

      // A staged write while the commit is pending is refused, so the
      // next frame uses the committed group alone
      apb_expect_error(1, ADDR_GAIN0, shadow[ADDR_GAIN0[11:2]] ^ 32'h0000_0140,
                       "staged write with a commit pending during a frame");
      apb_expect_error(1, ADDR_CENTER, shadow[ADDR_CENTER[11:2]] ^ 32'h0003_0005,
                       "staged write with a commit pending during a frame");
      apb_expect(ADDR_GAIN0, shadow[ADDR_GAIN0[11:2]], "GAIN0 after a refused staged write");
      apb_read(ADDR_CTRL, ctrl);
      if (ctrl != 32'h3)
        fail($sformatf("CTRL read %08x after the refused staged writes; frame %0d started before they were checked",
                       ctrl, frame));

      // Only reads of IRQ_ENABLE, with other data on apb_pwdata, until the
      // frame start that applies the commit
      for (int i = 0; i <= POLL_LIMIT && !apb_irq; i++) begin
        if (i == POLL_LIMIT)
          fail("timeout: no FRAME_DONE interrupt from frame 0");
        apb_access(0, ADDR_IRQ_ENABLE, ~shadow[ADDR_IRQ_ENABLE[11:2]], 0);
        if (apb_err || apb_rdata != shadow[ADDR_IRQ_ENABLE[11:2]])
          fail($sformatf("IRQ_ENABLE read %08x with apb_pslverr %b around a frame start", apb_rdata, apb_err));
      end
      apb_expect(ADDR_IRQ_ENABLE, shadow[ADDR_IRQ_ENABLE[11:2]], "IRQ_ENABLE after a frame start");
    end
  endtask

  task automatic hook_last_frame(output bit cut);
    cut = 0;
    case (test_name)
      "align":      align_last_frame();
      "apb":        apb_last_frame();
      "reset_apb": begin
        if (pulse_mid)
          pulse_window(cut);
        else
          apb_reset_trials();
      end
      "reset_core",
      "reset_both": begin
        if (pulse_mid)
          pulse_window(cut);
        else if (cut_kind != CUT_NONE) begin
          cut_traffic();
          cut = 1;
        end
      end
      default: ;
    endcase
  endtask

  // ==========================================================================
  // Alignment
  // ==========================================================================

  task automatic select_lane(input int lane);
    dbg_sel_known = 0;
    apb_write(ADDR_DEBUG, 32'(lane));
    dbg_sel       = lane;
    dbg_sel_known = 1;
  endtask

  task automatic align_last_frame();
    ring_limit_stall();
    while (out_index < total_pixels / 3)
      @(posedge clk);
    select_lane(1);
    while (out_index < 2 * total_pixels / 3)
      @(posedge clk);
    select_lane(2);
  endtask

  task automatic align_checks();
    longint positions;
    bit     wrapped;
    positions = longint'(total_pixels) / ROW_PIXELS * ROW_POSITIONS;
    if (dbg_pairs == 0)
      fail("no debug coordinate and sample pair was seen");
    if (dbg_coords != positions)
      fail($sformatf("%0d debug coordinates for %0d positions", dbg_coords, positions));
    wrapped = 0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int i = 0; i < 8; i++)
        if (!cover_col[lane][i])
          fail($sformatf("lane %0d: no coordinate with column bits 2:0 = %0d", lane, i));
      for (int i = 0; i < 2; i++) begin
        if (!cover_word[lane][i])
          fail($sformatf("lane %0d: no coordinate with column bit 3 = %0d", lane, i));
        if (!cover_row[lane][i])
          fail($sformatf("lane %0d: no coordinate with slot bit 1 = %0d", lane, i));
      end
      wrapped = wrapped | cover_wrap[lane];
    end
    if (!wrapped)
      fail("no coordinate in slot 30 or 31, so the ring wrap was not seen");
    $display("sample latency %0d to %0d cycles over %0d pairs, ring wrap seen in lanes %b%b%b",
             latency_min, latency_max, dbg_pairs, cover_wrap[2], cover_wrap[1], cover_wrap[0]);
    $display("FIGURE sample_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Ring limit
  // ==========================================================================

  // A few rows into the stripe the sink stops and the source offers every
  // beat, until the writer has refused beats for RING_STOP_CYCLES.
  //
  // The lowest row still needed is not seen at the ports. With the reader
  // stopped inside a row it is that row's win_lo, under which no window top
  // row of the row lies, so the least top row shown bounds it from above.
  // Beyond row win_lo + 31 the writer holds at most two staged groups, a beat
  // waiting for its pair and the input register.
  task automatic ring_limit_stall();
    longint started;
    longint held;
    int     beats_before;
    int     stripe_beats;
    int     beat_limit;
    int     issued;
    bit     stopped;

    while (out_index < RING_STALL_PIXEL)
      @(posedge clk);
    if (out_index / ROW_PIXELS != RING_STALL_PIXEL / ROW_PIXELS)
      fail($sformatf("ring limit stall came at pixel %0d, past row %0d", out_index, RING_STALL_PIXEL / ROW_PIXELS));
    if (!dbg_sel_known || dbg_sel == 3)
      fail("ring limit stall with no lane shown at the debug port");

    // Hold the output
    ring_stall   = 1;
    started      = cycle;
    beats_before = in_index;
    stripe_beats = first_rows * ROW_BEATS;
    stopped      = 0;
    while (!stopped && in_index < stripe_beats && cycle - started < RING_STALL_LIMIT) begin
      @(posedge clk);
      stopped = refused_run >= RING_STOP_CYCLES;
    end
    held       = cycle - started;
    ring_stall = 0;

    // Figures and checks
    issued     = int'(dbg_coords);
    beat_limit = (issue_top_bound + RING_ROWS) * ROW_BEATS + STAGED_BEATS;
    $display("ring limit: output held %0d cycles at pixel %0d, reader at position %0d of row %0d, lowest row still needed %0d or below; %0d beats taken in the stall, input at row %0d beat %0d (%0d beats, at most %0d), then %0d cycles refused",
             held, out_index, issued % ROW_POSITIONS, issued / ROW_POSITIONS, issue_top_bound,
             in_index - beats_before, (in_index - 1) / ROW_BEATS, (in_index - 1) % ROW_BEATS, in_index,
             beat_limit, refused_run);
    if (issued % ROW_POSITIONS == 0 || issued / ROW_POSITIONS != issue_row)
      fail($sformatf("ring limit stall: the reader stopped after %0d positions, at a row boundary", issued));
    if (in_index >= stripe_beats)
      fail($sformatf("ring limit: the writer took all %0d beats of the stripe while the output was held at row %0d",
                     stripe_beats, out_index / ROW_PIXELS));
    else if (!stopped)
      fail($sformatf("ring limit: the writer neither stopped nor finished the stripe in %0d cycles", held));
    if (in_index > beat_limit)
      fail($sformatf("ring limit: %0d beats taken with row %0d or below still needed, above %0d for a ring of %0d rows",
                     in_index, issue_top_bound, beat_limit, RING_ROWS));
  endtask

  // ==========================================================================
  // Register interface
  // ==========================================================================

  task automatic apb_register_checks();
    logic [11:0] addr;
    logic [31:0] data;

    // Reset values and aliases of the byte address
    check_reset_values("reset value");
    apb_expect(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    apb_expect(12'h01E, 32'h0, "FRAME_COUNT with address bits 1:0 set");

    // Read and write
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      addr = CONFIG_REGISTERS[i];
      if (addr == ADDR_GEOMETRY) begin
        apb_write(addr, 32'hF000_FFE0 | {4'h0, 12'd2158, 16'd19});
        apb_expect(addr, shadow[addr[11:2]], "GEOMETRY");
        apb_write(addr, {4'h0, 12'd8, 16'd1});
        apb_expect(addr, shadow[addr[11:2]], "GEOMETRY");
      end else begin
        apb_write(addr, 32'hFFFF_FFFF ^ (addr == ADDR_DEBUG ? 32'h3 : 32'h0));
        apb_expect(addr, shadow[addr[11:2]], "register after writing ones");
        apb_write(addr, 32'hA5A5_A5A5 ^ 32'(addr));
        apb_expect(addr, shadow[addr[11:2]], "register after writing a pattern");
      end
      apb_expect(addr, shadow[addr[11:2]], "register read a second time");
    end
    apb_write(ADDR_CTRL, 32'hFFFF_FFF8);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after writing ones outside ENABLE, COMMIT and HOLD");
    apb_write(ADDR_CTRL, CTRL_HOLD);
    apb_expect(ADDR_CTRL, CTRL_HOLD, "CTRL with HOLD");
    apb_expect(ADDR_CTRL, CTRL_HOLD, "CTRL with HOLD read a second time");
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, CTRL_COMMIT);
    apb_expect(ADDR_CTRL, CTRL_COMMIT, "CTRL with a commit pending and ENABLE 0");
    apb_expect_error(1, ADDR_CENTER, 32'h0123_0456, "staged write with a commit pending while idle");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after writing ones while idle");
    expect_irq(0, 0, "with STATUS clear and every enable set");

    // Read-only registers
    apb_access(1, ADDR_ID, 32'h0, 0);
    apb_access(1, ADDR_BRIDGE, 32'hFFFF_FFFF, 0);
    apb_access(1, ADDR_FRAME_COUNT, 32'hFFFF_FFFF, 0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_BRIDGE, 32'h0, "BRIDGE after a write");
    apb_expect(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");

    // Table entries on every address bit
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < TABLE_SAMPLES; i++) begin
        addr = table_address(t, TABLE_INDICES[i]);
        apb_write(addr, 32'hFFFF_FF00 | 32'((t * 73 + i * 29 + 1) & 8'hFF));
      end

    // Unknown addresses and entries beyond the tables
    for (int i = 0; i < ERROR_COUNT; i++) begin
      apb_expect_error(1, ERROR_ADDRESSES[i], 32'hFFFF_FFFF, "unknown address");
      apb_expect_error(0, ERROR_ADDRESSES[i], 32'h0, "unknown address");
    end

    // Nothing written above aliases another entry
    for (int t = 0; t < 3; t++)
      for (int i = 0; i < WT_ENTRIES; i++) begin
        addr = table_address(t, i);
        apb_expect(addr, shadow[addr[11:2]], "table entry");
      end
    check_configuration("register after the error accesses");

    // Every written register returns to its reset value
    reset_both_idle();
    check_reset_values("reset value after a reset of written registers");
  endtask

  task automatic apb_last_frame();
    logic [31:0] status;
    logic [11:0] addr;
    bit          refused_write;
    bit          refused_read;
    bit          refused_last;
    logic [31:0] refused_data;

    // Tables are closed while BUSY is 1, checked between two reads of BUSY
    apb_read(ADDR_STATUS, status);
    if (!status[0])
      fail("STATUS.BUSY read 0 during a frame");
    if (frames > 1 && !status[1])
      fail("STATUS.FRAME_DONE read 0 after the first frame");
    addr = table_address(1, 3);
    apb_access(1, addr, ~shadow[addr[11:2]], 0);
    refused_write = apb_err;
    apb_access(0, addr, '0, 0);
    refused_read  = apb_err;
    refused_data  = apb_rdata;
    addr = table_address(2, WT_ENTRIES - 1);
    apb_access(1, addr, ~shadow[addr[11:2]], 0);
    refused_last  = apb_err;
    apb_read(ADDR_STATUS, status);
    if (!status[0])
      fail("the frame ended before the table accesses during BUSY were checked");
    if (!refused_write || !refused_last)
      fail("table write while BUSY completed without apb_pslverr");
    if (!refused_read || refused_data != 0)
      fail($sformatf("table read while BUSY gave apb_pslverr %b and data %08x", refused_read, refused_data));

    // A staged write without a commit changes only the staged value
    apb_write(ADDR_LINE_STEP, shadow[ADDR_LINE_STEP[11:2]] ^ 32'h0000_5A5A);
    apb_expect(ADDR_LINE_STEP, shadow[ADDR_LINE_STEP[11:2]], "staged LINE_STEP during a frame");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after ENABLE was cleared during the last frame");

    // Interrupt from the first frame, cleared during the last one
    if (frames > 1) begin
      expect_irq(1, IRQ_RISE_EDGES, "with FRAME_DONE set and enabled");
      apb_write(ADDR_STATUS, 32'h2);
      apb_read(ADDR_STATUS, status);
      if (status[0] && status[1])
        fail("FRAME_DONE still set after the clearing write during a frame");
      if (status[0])
        expect_irq(0, IRQ_FALL_EDGES, "after FRAME_DONE was cleared");
    end
  endtask

  task automatic apb_end_checks();
    logic [11:0] addr;
    logic [3:0]  clamps;

    clamps = expected_status[3:0];
    expect_irq(1, IRQ_RISE_EDGES, "after the last FRAME_DONE");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    expect_irq(0, IRQ_FALL_EDGES, "after IRQ_ENABLE was cleared");
    apb_expect(ADDR_STATUS, expected_status | 32'h2, "STATUS after IRQ_ENABLE was cleared");
    apb_write(ADDR_IRQ_ENABLE, 32'h2);
    expect_irq(1, IRQ_RISE_EDGES, "after IRQ_ENABLE was set again");

    // Clearing by writing ones
    apb_write(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_STATUS, expected_status | 32'h2, "STATUS after writing 0");
    apb_write(ADDR_STATUS, 32'h1);
    apb_expect(ADDR_STATUS, expected_status | 32'h2, "STATUS after writing 1 to BUSY");
    apb_write(ADDR_STATUS, 32'h2);
    expect_irq(0, IRQ_FALL_EDGES, "after FRAME_DONE was cleared");
    apb_expect(ADDR_STATUS, expected_status, "STATUS after clearing FRAME_DONE");
    if (clamps != 0) begin
      apb_write(ADDR_IRQ_ENABLE, 32'hC);
      expect_irq(1, IRQ_RISE_EDGES, "with a clamp bit set and enabled");
      apb_write(ADDR_STATUS, 32'hC);
      expect_irq(0, IRQ_FALL_EDGES, "after the clamp bits were cleared");
    end
    apb_expect(ADDR_STATUS, 32'h0, "STATUS after clearing every bit");

    // Tables kept the frame-0 load, and open again while idle
    check_tables("table entry after a frame with refused writes");
    addr = table_address(1, 3);
    apb_write(addr, ~shadow[addr[11:2]]);
    apb_expect(addr, shadow[addr[11:2]], "table entry written while idle");
    check_configuration("staged register after the run");
  endtask

  // ==========================================================================
  // Resets in mid-traffic
  // ==========================================================================

  // The length of an uninterrupted crossing transfer, in pclk edges from the
  // edge that first sees apb_psel to the edge that completes it
  task automatic measure_transfer(input logic [11:0] addr);
    apb_access(0, addr, '0, 0);
    if (apb_err)
      fail($sformatf("read of %03x completed with apb_pslverr", addr));
    apb_transfer_edges = apb_edges - 1;
    if (apb_transfer_edges < 1)
      fail("crossing transfer completed without a wait state");
  endtask

  // presetn in every cycle of writes and reads to a clk register while the
  // frame runs; the trials continue after the frame if it is too short.
  task automatic apb_reset_trials();
    logic [31:0] value;
    logic [31:0] written;
    int          during_frame;
    int          trials;
    bit          write;
    bit          done_at_assert;

    apb_read(ADDR_TRACK_ORIGIN, value);
    measure_transfer(ADDR_TRACK_ORIGIN);
    during_frame = 0;
    trials       = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int k = -1; k <= apb_transfer_edges; k++) begin
        write   = kind == 0;
        written = 32'(next_random()) & 32'h007F_FFFF;
        if (written == value)
          written = written ^ 32'h1;
        fork
          apb_access(write, ADDR_TRACK_ORIGIN, written, 0);
          begin
            wait (apb_active);
            if (k < 0)
              #(0.5);
            else begin
              wait_pclk(k + 1);
              #(1.3 + 2.4 * random_unit());
            end
            done_at_assert    = apb_done || !apb_active;
            presetn           = 0;
            reset_asserted_at = $realtime;
            if (!done_at_assert)
              abort_apb_master();
          end
        join
        if (out_index < total_pixels)
          during_frame++;
        trials++;
        if (done_at_assert && apb_err)
          fail("access completed before presetn fell but with apb_pslverr");
        if (done_at_assert && !write && apb_rdata != value)
          fail($sformatf("TRACK_ORIGIN read %08x before presetn fell, expected %08x", apb_rdata, value));

        // The release, with the read-back already selected in its first cycle
        hold_reset();
        settle();
        presetn = 1;
        apb_access(0, ADDR_TRACK_ORIGIN, '0, 1);
        if (apb_err)
          fail("read in the first pclk cycle after presetn rose completed with apb_pslverr");
        if (write && done_at_assert && apb_rdata != written)
          fail($sformatf("write completed before presetn fell, TRACK_ORIGIN reads %08x, expected %08x",
                         apb_rdata, written));
        if (write && apb_rdata != value && apb_rdata != written)
          fail($sformatf("write cut by presetn left TRACK_ORIGIN at %08x, neither %08x nor %08x",
                         apb_rdata, value, written));
        if (!write && apb_rdata != value)
          fail($sformatf("read cut by presetn changed TRACK_ORIGIN to %08x from %08x", apb_rdata, value));
        value = apb_rdata;
        shadow[ADDR_TRACK_ORIGIN[11:2]] = value;
      end
    $display("presetn asserted in %0d cycles of crossing transfers of %0d edges, %0d of them during the frame",
             trials, apb_transfer_edges, during_frame);
    if (during_frame == 0)
      fail("no presetn trial fell within the frame");
  endtask

  // presetn about 1 ns after the pclk edge that raised apb_pready. The
  // response and the interrupt are 0 from the fall, and the master, which
  // still holds the access, must not see it complete at the next edge.
  task automatic apb_reset_at_ready(input logic [11:0] addr, input bit refused);
    bit completed;
    fork
      apb_access(0, addr, 32'(next_random()), 0);
      begin
        wait (apb_active);
        do begin
          @(posedge pclk);
          #(DRIVE_NS + 0.1);
        end while (!apb_pready);
        if (!apb_irq || apb_pslverr !== refused || (!refused && apb_prdata == 0))
          fail($sformatf("read of %03x before presetn: apb_irq %b, apb_pslverr %b and data %08x, expected irq high and %s",
                         addr, apb_irq, apb_pslverr, apb_prdata, refused ? "an error" : "data"));
        presetn           = 0;
        reset_asserted_at = $realtime;
        #(0.001);
        if (apb_pready || apb_pslverr || apb_prdata != 0 || apb_irq)
          fail($sformatf("read of %03x: pready %b pslverr %b prdata %08x irq %b, not 0 as presetn fell %0.1f ns after the edge that raised apb_pready",
                         addr, apb_pready, apb_pslverr, apb_prdata, apb_irq, DRIVE_NS + 0.1));
        @(posedge pclk);
        #(0.1);
        completed = apb_done;
        abort_apb_master();
      end
    join
    if (completed)
      fail($sformatf("read of %03x completed at the first pclk edge after presetn fell", addr));
  endtask

  // presetn with apb_irq high clears the interrupt output only: at a random
  // point, and with apb_pready high for a read and for a refused read
  task automatic apb_reset_with_irq();
    for (int kind = 0; kind < 3; kind++) begin
      expect_irq(1, IRQ_RISE_EDGES, "after the frame");
      if (kind == 0) begin
        #(random_unit() * PCLK_NS);
        presetn           = 0;
        reset_asserted_at = $realtime;
      end else
        apb_reset_at_ready(kind == 1 ? ADDR_STATUS : ERROR_ADDRESSES[0], kind == 2);
      hold_reset();
      settle();
      presetn = 1;
      apb_access(0, ADDR_STATUS, '0, 1);
      if (apb_err || apb_rdata != (expected_status | 32'h2))
        fail($sformatf("STATUS read %08x with apb_pslverr %b after presetn, expected %08x",
                       apb_rdata, apb_err, expected_status | 32'h2));
      expect_irq(1, IRQ_RISE_EDGES, "after presetn with FRAME_DONE still set");
      apb_expect(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after presetn");
    end
  endtask

  // Core reset or both resets at a random point of the frame
  task automatic cut_traffic();
    int  point;
    bit  caught;
    bit  both;
    real gap;
    int  cleared;

    point = total_pixels * (15 + random_below(30)) / 100;
    while (out_index < point)
      @(posedge clk);
    wait_clk(random_below(200));
    both = cut_kind != CUT_CORE;
    #(random_unit() * clk_period_ns);
    cleared = dbg_cleared;

    if (!both) begin
      core_reset_during_access(ADDR_IRQ_ENABLE, 32'hE, 0, caught);
      start_drain();
      if (!caught)
        fail("the access meant to be in flight at rst_n had already completed");
      hold_reset();
      release_core_with_access();
    end else begin
      fork
        apb_access(1, ADDR_IRQ_ENABLE, 32'hE, 0);
        begin
          wait (apb_active);
          wait_pclk(1 + random_below(3));
          #(1.3 + 2.4 * random_unit());
          rst_n             = 0;
          presetn           = 0;
          reset_asserted_at = $realtime;
          abort_apb_master();
          core_reset_effects();
          start_drain();
        end
      join
      hold_reset();
      release_both(cut_kind == CUT_BOTH_CORE_FIRST);
    end
    check_reset_values("reset value after the reset in mid-traffic");
    if (dbg_cleared == cleared)
      fail("the debug port held no value other than 0 when the core reset came");
    $display("core reset at pixel %0d of %0d and beat %0d of %0d; the source goes on with %0d beats of the cut frame",
             out_index, total_pixels, in_index, total_beats, drain_end - drain_index + drain_taken);
  endtask

  // The source keeps its beat and goes on with the rest of the cut frame
  task automatic start_drain();
    if (in_index >= total_beats - ROW_PIXELS)
      fail($sformatf("the cut came at beat %0d of %0d, with no row of the frame left to send", in_index, total_beats));
    drain_index    = in_index;
    drain_end      = frame_end_beat(in_index);
    drain_taken    = 0;
    sin_from_drain = 1;
  endtask

  // Both resets released in the given order, with an access selected in the
  // first pclk cycle after the later release
  task automatic release_both(input bit core_first);
    settle();
    if (core_first) begin
      rst_n = 1;
      wait_pclk(1 + random_below(3));
      settle();
      presetn = 1;
      apb_access(0, ADDR_CTRL, '0, 1);
      if (apb_err)
        fail("read of CTRL in the first pclk cycle after presetn rose, with rst_n released first, completed with apb_pslverr");
      if (apb_rdata != 0)
        fail($sformatf("CTRL read %08x after both resets", apb_rdata));
    end else begin
      presetn = 1;
      wait_pclk(3 + random_below(3));
      settle();
      rst_n = 1;
      apb_access(0, ADDR_CTRL, '0, 1);
      if (!apb_err)
        fail("read of CTRL in the first pclk cycle after rst_n rose, with presetn released first, completed without apb_pslverr");
    end
    wait_core_visible();
  endtask

  // rst_n alone in every cycle of a crossing write while idle
  task automatic core_reset_trials();
    bit          caught;
    logic [31:0] written;
    measure_transfer(ADDR_GAIN0);
    for (int k = -1; k <= apb_transfer_edges; k++) begin
      written = 32'(next_random()) & 32'h0000_FFFF;
      if (written == reset_value(ADDR_GAIN0))
        written = written ^ 32'h1;
      core_reset_during_access(ADDR_GAIN0, written, k, caught);
      hold_reset();
      release_core_with_access();
      apb_expect(ADDR_GAIN0, reset_value(ADDR_GAIN0), "GAIN0 after a write cut by rst_n");
    end
  endtask

  // Both resets in every cycle of a crossing write while idle, released in
  // alternating order
  task automatic both_reset_trials();
    logic [31:0] written;
    measure_transfer(ADDR_GAIN1);
    for (int k = -1; k <= apb_transfer_edges; k++) begin
      written = 32'(next_random()) & 32'h0000_FFFF;
      if (written == reset_value(ADDR_GAIN1))
        written = written ^ 32'h1;
      fork
        apb_access(1, ADDR_GAIN1, written, 0);
        begin
          wait (apb_active);
          if (k < 0)
            #(0.5);
          else begin
            wait_pclk(k + 1);
            #(1.3 + 2.4 * random_unit());
          end
          rst_n             = 0;
          presetn           = 0;
          reset_asserted_at = $realtime;
          if (apb_active && !apb_done)
            abort_apb_master();
          core_reset_effects();
        end
      join
      hold_reset();
      release_both((k & 1) == 0);
      apb_expect(ADDR_GAIN1, reset_value(ADDR_GAIN1), "GAIN1 after a write cut by both resets");
    end
  endtask

  // A long core reset while idle
  task automatic core_reset_held();
    #(DRIVE_NS);
    rst_n = 0;
    core_reset_effects();
    wait_pclk(RESET_PCLK_CYCLES);
    apb_expect(ADDR_BRIDGE, 32'h1, "BRIDGE during a core reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID during a core reset");
    apb_expect_error(1, ADDR_DEBUG, 32'h0, "core register write during a core reset");
    apb_expect_error(0, ADDR_CTRL, 32'h0, "core register read during a core reset");
    apb_expect_error(0, table_address(0, 0), 32'h0, "table read during a core reset");
    release_core_with_access();
    apb_expect(ADDR_DEBUG, reset_value(ADDR_DEBUG), "DEBUG after a write during a core reset");
  endtask

  // ==========================================================================
  // Core reset at the ports
  // ==========================================================================

  // The case's records with their rates negated, so that every track entry
  // that a frame reads differs from the case's
  function automatic logic [79:0] other_rates(input logic [79:0] record);
    logic [79:0] result;
    result        = record;
    result[63:48] = -record[63:48];
    result[47:32] = -record[47:32];
    result[31:16] = -record[31:16];
    return result;
  endfunction

  // rst_n about 300 ps after a clk edge after which gyro_ready, sin_ready and
  // mout_valid are high, with the sources and the sink ready. Nothing may be
  // taken at the next edge. The gyro source keeps its record through the
  // reset and the block takes it afterwards. The frame runs on a track of
  // other rates and its pixels are not compared. The rest of the records
  // follow, and the next pass, which sends none, checks the track.
  task automatic port_reset_trial();
    logic [79:0] record;
    int          taken;
    int          searched;
    bit          found;
    real         fall_at;
    real         edge_at;

    // Frame on a track of other rates
    begin_pass();
    out_unchecked = 1;
    apply_writes(0);
    for (int i = gyro_first[0]; i < gyro_first[0] + gyro_count[0]; i++) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      hold_gyro(other_rates(gyro_mem[i]), $sformatf("gyro record %0d of other rates", i));
    end
    wait_gyro_idle();
    sin_ready_allowed = 1;
    apb_write(ADDR_CTRL, CTRL_COMMIT | CTRL_ENABLE);
    progress_armed = 1;
    send_gyro(gyro_first[0], CUT_RECORD);
    while (out_index == 0)
      @(posedge clk);

    // Edge E0, with the fall kept 50 ps away from pclk edges
    found    = 0;
    searched = 0;
    while (!found) begin
      @(posedge clk);
      #(CLK_DRIVE_NS);
      searched = searched + 1;
      if (searched > 4000)
        fail("no clk edge with gyro_ready, sin_ready and mout_valid high while the frame ran");
      fall_at = $realtime + 0.3 - CLK_DRIVE_NS;
      edge_at = next_pclk_edge(fall_at);
      found   = gyro_ready && !gyro_valid && sin_valid && sin_ready && mout_valid && mout_ready &&
                edge_at - fall_at > 0.05 && fall_at - (edge_at - PCLK_NS) > 0.05;
    end

    // The record goes up with gyro_ready high, and rst_n falls alone
    record = gyro_mem[gyro_first[0] + CUT_RECORD];
    taken  = gyro_taken;
    fork
      hold_gyro(record, "gyro record offered as rst_n fell");
      begin
        #(fall_at - $realtime);
        rst_n             = 0;
        reset_asserted_at = $realtime;
        core_reset_effects();
        start_drain();
        hold_reset();
        release_core_with_access();
      end
    join
    if (gyro_taken_cycle < core_rise_cycle)
      fail($sformatf("the gyro record offered as rst_n fell was taken at cycle %0d, before rst_n rose at cycle %0d",
                     gyro_taken_cycle, core_rise_cycle));
    if (gyro_taken != taken + 1 || gyro_taken_data !== record)
      fail($sformatf("%0d gyro records taken after rst_n fell, the last %020x, expected the record offered as it fell, %020x",
                     gyro_taken - taken, gyro_taken_data, record));
    if (gyro_taken_cycle > core_rise_cycle + GYRO_READY_CYCLES)
      fail($sformatf("the gyro record offered as rst_n fell was taken %0d cycles after rst_n rose",
                     gyro_taken_cycle - core_rise_cycle));
    $display("rst_n fell 300 ps after a clk edge with gyro_ready, sin_ready and mout_valid high, at pixel %0d and beat %0d; gyro record %0d taken %0d cycles after rst_n rose",
             out_index, in_index, CUT_RECORD, gyro_taken_cycle - core_rise_cycle);

    // Rest of the track
    send_gyro(gyro_first[0] + CUT_RECORD + 1, gyro_count[0] - CUT_RECORD - 1);
    wait_gyro_idle();
    out_unchecked = 0;
  endtask

  // rst_n swept across a read of a staged register in steps of 0.25 ns, and
  // also 20 and 35 ps before each pclk edge, one read per reset
  function automatic real sweep_offset(input int index, input int steps);
    if (index < steps)
      return 0.1 + SWEEP_STEP_NS * index;
    return PCLK_NS * real'((index - steps) / 2 + 1) - DRIVE_NS - ((index - steps) % 2 == 0 ? 0.02 : 0.035);
  endfunction

  task automatic core_reset_read_sweep();
    logic [11:0] target;
    logic [31:0] value;
    int          steps;
    int          edges;
    real         fall_at;
    real         half;
    real         phase;
    real         before_edge;
    int          first_edge;
    int          first_edge_close;
    int          later_edge;
    int          ready_before;

    target = ADDR_GAIN2;
    measure_transfer(target);
    edges            = apb_transfer_edges + 3;
    steps            = int'($floor(edges * PCLK_NS / SWEEP_STEP_NS));
    first_edge       = 0;
    first_edge_close = 0;
    later_edge       = 0;
    ready_before     = 0;
    for (int i = 0; i < steps + 2 * edges; i++) begin
      value = fresh_value(target, shadow[target[11:2]], 0, 0);
      apb_write(target, value);
      fork
        apb_access(0, target, 32'(next_random()), 0);
        begin
          wait (apb_active);
          fall_at = $realtime + sweep_offset(i, steps);

          // Keep 4 ps from clk edges, moving the fall earlier
          half  = clk_period_ns / 2.0;
          phase = fall_at - half * $floor(fall_at / half);
          if (phase < 0.004 || phase > half - 0.004)
            fall_at = fall_at - 0.008;
          #(fall_at - $realtime);
          rst_n             = 0;
          reset_asserted_at = $realtime;
          core_reset_effects();
        end
      join
      check_core_cut($sformatf("read of %03x with rst_n %0.3f ns after the start", target, sweep_offset(i, steps)),
                     0, value);
      before_edge = core_fall_edge - fall_at;
      if (apb_ready_at < fall_at)
        ready_before = ready_before + 1;
      else if (apb_ready_at < core_fall_edge + 0.001) begin
        first_edge = first_edge + 1;
        if (before_edge < 0.05)
          first_edge_close = first_edge_close + 1;
      end else
        later_edge = later_edge + 1;
      hold_reset();
      release_core_with_access();
    end
    $display("rst_n swept across %0d reads of %03x (%0d pclk edges each): %0d ended normally with apb_pready at the first pclk edge after the fall (%0d with the fall under 50 ps before it), %0d with apb_pslverr, %0d after apb_pready had risen",
             steps + 2 * edges, target, apb_transfer_edges, first_edge, first_edge_close, later_edge, ready_before);
    if (first_edge_close == 0 || later_edge == 0 || ready_before == 0)
      fail("the rst_n sweep missed one of its outcomes");
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Under one clk cycle, one to three clk cycles, under one pclk cycle, one
  // to five pclk cycles, 31 clk cycles and the minimum of both clocks
  function automatic real pulse_length(input int index);
    case (index)
      0:       return 0.4 * clk_period_ns;
      1:       return clk_period_ns;
      2:       return 2.0 * clk_period_ns;
      3:       return 3.0 * clk_period_ns;
      4:       return 0.7 * PCLK_NS;
      5:       return PCLK_NS;
      6:       return 2.0 * PCLK_NS;
      7:       return 16.0 * clk_period_ns;
      8:       return 4.0 * PCLK_NS;
      9:       return (RESET_PCLK_CYCLES - 1) * PCLK_NS;
      10:      return (RESET_CLK_CYCLES - 1) * clk_period_ns;
      default: return reset_min_ns;
    endcase
  endfunction

  function automatic string pulse_name(input pulse_kind_t which);
    case (which)
      PULSE_APB:  return "presetn";
      PULSE_CORE: return "rst_n";
      default:    return "presetn and rst_n";
    endcase
  endfunction

  // Reset edges are kept 40 ps away from every clock edge, because zero-delay
  // simulation would otherwise order them against the clock at random.
  function automatic real clear_of_edges(input real at);
    real half;
    real phase;
    bit  near;
    half = clk_period_ns / 2.0;
    do begin
      phase = at - half * $floor(at / half);
      near  = phase < 0.04 || phase > half - 0.04;
      phase = at - pclk_phase_ns - PCLK_NS / 2.0 * $floor((at - pclk_phase_ns) / (PCLK_NS / 2.0));
      near  = near || phase < 0.04 || phase > PCLK_NS / 2.0 - 0.04;
      if (near)
        at = at + 0.02;
    end while (near);
    return at;
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // A crossing transfer that completes sooner than any uninterrupted one
  // took an acknowledge meant for another transfer. The interrupt may move
  // while a write to STATUS or IRQ_ENABLE is still in flight.
  task automatic pulse_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input bit now, input int min_edges);
    bit moves_irq;
    moves_irq = write && (addr == ADDR_STATUS || addr == ADDR_IRQ_ENABLE);
    if (moves_irq)
      irq_grace = 1 << 20;
    apb_access(write, addr, data, now);
    if (moves_irq)
      irq_grace = IRQ_RISE_EDGES + 1;
    if (apb_err)
      pulse_refused = pulse_refused + 1;
    else if (!is_crossing(addr))
      pulse_local = pulse_local + 1;
    else begin
      pulse_crossing = pulse_crossing + 1;
      if (apb_edges < min_edges)
        fail($sformatf("%s of %03x completed after %0d pclk edges, sooner than an uninterrupted crossing transfer",
                       access_name(write), addr, apb_edges));
      if (min_edges == crossing_floor && apb_edges < pulse_edges_min)
        pulse_edges_min = apb_edges;
      if (min_edges == crossing_floor && apb_edges > pulse_edges_max)
        pulse_edges_max = apb_edges;
    end
  endtask

  function automatic void add_op(input op_kind_t kind, input logic [11:0] addr, input logic [31:0] data);
    op_kind[op_count] = kind;
    op_addr[op_count] = addr;
    op_data[op_count] = data;
    op_count = op_count + 1;
  endfunction

  // Every register against the image. While the frame runs, STATUS and
  // FRAME_COUNT show it running or just done, and the tables are closed.
  function automatic void add_image_ops();
    logic [11:0] addr;
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      addr = REGISTERS[i];
      if (image_running && (addr == ADDR_STATUS || addr == ADDR_FRAME_COUNT))
        add_op(OP_RUNNING, addr, '0);
      else if (addr == ADDR_STATUS)
        add_op(OP_READ, addr, image_status);
      else if (addr == ADDR_FRAME_COUNT)
        add_op(OP_READ, addr, image_frames);
      else if (addr == ADDR_BRIDGE)
        add_op(OP_READ, addr, '0);
      else
        add_op(OP_READ, addr, shadow[addr[11:2]]);
    end
    if (!image_running) begin
      addr = table_address(pulse_choice % 3, pulse_choice * 5 % WT_ENTRIES);
      add_op(OP_READ, addr, shadow[addr[11:2]]);
    end
  endfunction

  task automatic run_ops(input string what);
    int  tries;
    bit  done_seen;
    done_seen = 0;
    for (int i = 0; i < op_count; i++) begin
      tries = 0;
      do begin
        pulse_access(op_kind[i] == OP_WRITE, op_addr[i],
                     op_kind[i] == OP_WRITE ? op_data[i] : 32'(next_random()), 1, crossing_floor);
        tries = tries + 1;
      end while (op_kind[i] == OP_BRIDGE && !apb_err && apb_rdata != 0 && tries < 20);
      if (apb_err)
        fail($sformatf("%s: %s of %03x completed with apb_pslverr", what,
                       access_name(op_kind[i] == OP_WRITE), op_addr[i]));
      case (op_kind[i])
        OP_WRITE:
          shadow_write(op_addr[i], op_data[i]);
        OP_READ:
          if (apb_rdata !== op_data[i])
            fail($sformatf("%s: register %03x read %08x, expected %08x", what, op_addr[i], apb_rdata, op_data[i]));
        OP_BRIDGE:
          if (apb_rdata != 0)
            fail($sformatf("%s: BRIDGE.CORE_RESET stayed 1 after rst_n rose", what));
        default:
          if (op_addr[i] == ADDR_STATUS) begin
            done_seen = apb_rdata[1];
            if ((apb_rdata[1:0] != 2'b01 && apb_rdata[1:0] != 2'b10) || (apb_rdata & ~32'h3 & ~expected_status) != 0)
              fail($sformatf("%s: STATUS read %08x while the frame runs or has just ended", what, apb_rdata));
          end else if (apb_rdata > 1 || (done_seen && apb_rdata != 1))
            fail($sformatf("%s: FRAME_COUNT read %08x in the first frame, FRAME_DONE %b", what, apb_rdata, done_seen));
      endcase
    end
    op_count = 0;
  endtask

  task automatic start_gyro_replay();
    if (!gyro_mem[gyro_first[0]][79])
      fail($sformatf("case %s: the first gyro record does not restart the track, so the records cannot be sent again",
                     case_name));
    gyro_replay      = 1;
    gyro_replay_busy = 1;
    fork
      begin
        int record;
        record = 0;
        while (gyro_replay) begin
          send_gyro(gyro_first[0] + record, 1);
          record = (record + 1) % gyro_count[0];
        end
        gyro_replay_busy = 0;
      end
    join_none
  endtask

  task automatic stop_gyro_replay();
    gyro_replay = 0;
    wait (!gyro_replay_busy);
  endtask

  // One pulse in the given cycle of a crossing transfer to a staged register
  // or table entry, with the next access selected in the first pclk cycle
  // after the release. The register written last holds a value that neither
  // its reset nor a repeated transfer would leave, and the register read
  // last before it holds another value, so a repeated access or a taken
  // acknowledge of another transfer shows in the data.
  task automatic pulse_trial(input pulse_kind_t which, input int length_index, input int offset,
                             input bit write_last, input bit odd, input bit mid);
    logic [11:0] target;
    logic [11:0] other;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] other_value;
    logic [31:0] next_value;
    string       what;
    bit          core;
    bit          apb;
    bit          done_at_assert;
    bit          first_cycle;
    bit          follow_write;
    logic [11:0] follow_addr;
    int          min_edges;
    real         fall_at;
    real         rise_at;

    core = which != PULSE_APB;
    apb  = which != PULSE_CORE;
    what = $sformatf("%s pulse of %0.2f ns after edge %0d of a %s", pulse_name(which),
                     pulse_length(length_index), offset, access_name(write_last));
    pulse_what = what;

    // Registers of the trial
    pulse_choice = pulse_choice + 1;
    other        = TARGETS[(pulse_choice + 4) % TARGET_COUNT];
    if (!mid && pulse_choice % 5 == 4)
      target = table_address(pulse_choice % 3, pulse_choice * 7 % WT_ENTRIES);
    else if (!mid && which == PULSE_APB && pulse_choice % 5 == 2)
      target = ADDR_IRQ_ENABLE;
    else
      target = TARGETS[pulse_choice % TARGET_COUNT];

    // Distinct values, and the parity of crossing transfers since the reset
    other_value = shadow[other[11:2]];
    if (other_value == 0 || other_value == reset_value(other)) begin
      other_value = fresh_value(other, shadow[target[11:2]], 0, 0);
      add_op(OP_WRITE, other, other_value);
    end
    previous = fresh_value(target, shadow[target[11:2]], other_value, 0);
    add_op(OP_WRITE, target, previous);
    if ((crossing_done + op_count + 1) % 2 != int'(odd))
      add_op(OP_READ, target, previous);
    add_op(OP_READ, other, other_value);
    run_ops({what, ": before the pulse"});
    written    = fresh_value(target, previous, other_value, 0);
    next_value = fresh_value(target, previous, written, other_value);

    // The pulse. presetn ends the transfer at once, rst_n alone lets it run.
    irq_grace = 1 << 20;
    fork
      apb_access(write_last, target, write_last ? written : ~written, 0);
      begin
        wait (apb_active);
        if (offset < 0)
          #(0.5);
        else begin
          wait_pclk(offset + 1);
          #(1.3 + 2.4 * random_unit());
        end
        fall_at = clear_of_edges($realtime);
        #(fall_at - $realtime);
        done_at_assert = apb_done || !apb_active;
        if (core)
          rst_n = 0;
        if (apb)
          presetn = 0;
        if (apb && !done_at_assert)
          abort_apb_master();
        pulse_was_mid = mid && gyro_replay && out_armed && out_index > 0 && out_index < total_pixels;
        if (core) begin
          core_reset_effects();
          image_status  = '0;
          image_frames  = '0;
          image_running = 0;
          if (mid)
            start_drain();
        end
        rise_at = clear_of_edges(fall_at + pulse_length(length_index));
        #(rise_at - $realtime);
        if (core)
          rst_n = 1;
        if (apb)
          presetn = 1;
      end
    join

    // The transfer that the pulse met
    pulse_trials = pulse_trials + 1;
    if (pulse_was_mid)
      pulse_mid_trials = pulse_mid_trials + 1;
    if (done_at_assert && apb_err)
      fail($sformatf("%s: the transfer completed before the pulse but with apb_pslverr", what));
    if (which == PULSE_CORE)
      check_core_cut(what, write_last, previous);
    if (apb_done && !write_last && apb_rdata !== (apb_err ? 32'h0 : previous))
      fail($sformatf("%s: the read completed with %08x and apb_pslverr %b", what, apb_rdata, apb_err));
    if (apb_done && !apb_err && write_last && !core)
      shadow_write(target, written);

    // The first access after the release, or right after a transfer that
    // rst_n alone left running
    first_cycle  = last_pclk_rise < rise_at;
    follow_write = which != PULSE_APB || (write_last && done_at_assert);
    follow_addr  = which == PULSE_APB && !write_last ? other : target;
    min_edges    = crossing_floor + (which == PULSE_CORE ? 0 : 1);
    pulse_access(follow_write, follow_addr, follow_write ? next_value : '0, 1, min_edges);
    if (which == PULSE_CORE && first_cycle && !apb_err)
      fail($sformatf("%s: access in the first pclk cycle after rst_n rose completed without apb_pslverr", what));
    if (which == PULSE_APB && apb_err)
      fail($sformatf("%s: access in the first pclk cycle after presetn rose completed with apb_pslverr", what));
    if (follow_write && !apb_err)
      shadow_write(target, next_value);
    if (which == PULSE_APB && !write_last && apb_rdata !== other_value)
      fail($sformatf("%s: read of %03x after the release gave %08x, expected %08x", what, other,
                     apb_rdata, other_value));
    if (which == PULSE_APB && write_last && !done_at_assert) begin
      if (offset < 0 && apb_rdata !== previous)
        fail($sformatf("%s: the write that presetn met before it started left %03x at %08x, not %08x",
                       what, target, apb_rdata, previous));
      if (apb_rdata !== previous && apb_rdata !== written)
        fail($sformatf("%s: the write cut by presetn left %03x at %08x, neither %08x nor %08x", what,
                       target, apb_rdata, previous, written));
      if (apb_rdata === written)
        pulse_cut_taken = pulse_cut_taken + 1;
      else
        pulse_cut_dropped = pulse_cut_dropped + 1;
      shadow[target[11:2]] = apb_rdata;
    end
    if (irq_grace > 3 + IRQ_RISE_EDGES)
      irq_grace = 3 + IRQ_RISE_EDGES;

    // A repeated write shows in the target, a taken acknowledge in the
    // reads. Every register is read after the last cycle of each length, and
    // after each pulse that cuts a frame.
    if (core)
      add_op(OP_BRIDGE, ADDR_BRIDGE, '0);
    add_op(OP_READ, target, shadow[target[11:2]]);
    add_op(OP_READ, other, shadow[other[11:2]]);
    if (offset == crossing_floor || (core && mid))
      add_image_ops();
    run_ops(what);
  endtask

  // Every length in every cycle of the transfer while idle, and for presetn
  // also while a frame runs. The lengths under one pclk cycle, which no pclk
  // edge may see, then come again in every cycle with the other access.
  // Resets that cut the frame restart it for each pulse, so they take eight
  // lengths, from under one clk cycle to the minimum.
  localparam int SHORT_LENGTHS = 5;
  localparam int CUT_LENGTHS   = 8;
  localparam int CUT_LENGTH_INDEX [CUT_LENGTHS] = '{0, 1, 3, 4, 5, 7, 10, 11};

  function automatic int plan_size(input pulse_kind_t which, input bit mid);
    return mid && which != PULSE_APB ? CUT_LENGTHS : (PULSE_LENGTHS + SHORT_LENGTHS) * (crossing_floor + 2);
  endfunction

  // The last access turns between a write and a read, and the completed
  // crossing transfers since the last reset between an even and an odd
  // number, so that every length and every cycle meets all four
  task automatic plan_entry(input int index, input bit full, output int length_index, output int offset,
                            output bit write_last, output bit odd);
    int cycles;
    int turn;
    cycles = crossing_floor + 2;
    if (full) begin
      length_index = index / cycles % PULSE_LENGTHS;
      offset       = index % cycles - 1;
      turn         = length_index + offset + 1 + (index >= PULSE_LENGTHS * cycles ? 1 : 0);
      write_last   = turn % 2 == 0;
      odd          = turn / 2 % 2 == 1;
    end else begin
      length_index = CUT_LENGTH_INDEX[index];
      offset       = index % cycles - 1;
      write_last   = index % 3 != 2;
      odd          = index / 2 % 2 == 1;
    end
  endtask

  // Hook of a pass: the frame runs while the trials use it
  task automatic pulse_window(output bit cut);
    pulse_window_open = 1;
    wait (!pulse_window_open);
    cut = pulse_kind != PULSE_APB;
  endtask

  task automatic pulse_passes(input pulse_kind_t which);
    bit cut;
    pulse_passes_busy = 1;
    while (!pulse_passes_stop) begin
      if (which == PULSE_APB)
        reset_both_idle();
      run_pass(cut);
      if (which != PULSE_APB && !cut)
        fail("the reset pulse in mid-traffic did not happen");
    end
    pulse_passes_busy = 0;
  endtask

  // Idle trials, then trials in the frames of passes that run alongside.
  // A pulse of rst_n cuts its frame. presetn pulses go on while the sink is
  // slowed down, to the last tenth of the frame.
  task automatic pulse_runs(input pulse_kind_t which);
    int length_index;
    int offset;
    bit write_last;
    bit odd;
    int index;
    int point;
    int ready_floor;
    bit sin_gaps;

    ready_floor = ready_percent;
    sin_gaps    = sin_random;

    // Shortest uninterrupted crossing transfer, one edge of synchronizer
    // phase below the shortest seen
    measure_transfer(ADDR_TRACK_ORIGIN);
    crossing_floor = apb_transfer_edges;
    for (int i = 0; i < 8; i++) begin
      measure_transfer(TARGETS[i]);
      if (apb_transfer_edges < crossing_floor)
        crossing_floor = apb_transfer_edges;
    end
    image_status  = which == PULSE_APB ? expected_status | 32'h2 : '0;
    image_frames  = which == PULSE_APB ? 32'(frames) : '0;
    image_running = 0;
    irq_watch     = 1;
    for (int mid = 0; mid < 2; mid++) begin
      index = 0;
      if (mid == 1) begin
        irq_watch         = 0;
        pulse_mid         = 1;
        pulse_passes_stop = 0;
        if (which != PULSE_APB) begin
          cut_kind   = CUT_PULSE;
          sin_random = 0;
        end
        fork
          pulse_passes(which);
        join_none
        wait (pulse_passes_busy);
      end
      while (index < plan_size(which, mid == 1)) begin
        if (mid == 1) begin
          wait (pulse_window_open);
          if (which == PULSE_APB) begin
            ready_percent     = 2;
            ready_ceiling     = 6;
            ready_percent_now = 2;
          end
          start_gyro_replay();
          point = which == PULSE_APB ? 0 : total_beats * (30 + random_below(40)) / 100;
          while (out_index == 0 || in_index < point)
            @(posedge clk);
          image_running = which == PULSE_APB;
          irq_watch     = 1;
        end
        do begin
          plan_entry(index, which == PULSE_APB || mid == 0, length_index, offset, write_last, odd);
          pulse_trial(which, length_index, offset, write_last, odd, mid == 1);
          if (mid == 0 || pulse_was_mid)
            index = index + 1;
          else if (which != PULSE_APB)
            fail($sformatf("%s pulse %0d came while no frame ran", pulse_name(which), index));
        end while (mid == 1 && which == PULSE_APB && index < plan_size(which, 1) &&
                   out_index < total_pixels * 9 / 10);
        if (mid == 1) begin
          irq_watch         = 0;
          image_running     = 0;
          ready_percent     = ready_floor;
          ready_ceiling     = 100;
          ready_percent_now = ready_floor;
          stop_gyro_replay();
          if (index >= plan_size(which, 1))
            pulse_passes_stop = 1;
          pulse_window_open = 0;
        end
      end
    end
    wait (!pulse_passes_busy);
    irq_watch     = 0;
    pulse_mid     = 0;
    cut_kind      = CUT_NONE;
    sin_random    = sin_gaps;

    $display("%s pulses: %0d trials, %0d of them in mid-traffic, %0d lengths in %0d cycles of crossing transfers of %0d to %0d edges",
             pulse_name(which), pulse_trials, pulse_mid_trials, PULSE_LENGTHS, crossing_floor + 2,
             pulse_edges_min, pulse_edges_max);
    $display("%s pulses: %0d accesses counted at the clk side, each from one transfer (%0d completed, %0d cut writes taken), %0d cut writes dropped, %0d refused with apb_pslverr, %0d to ID and BRIDGE",
             pulse_name(which), pulse_crossing + pulse_cut_taken, pulse_crossing, pulse_cut_taken,
             pulse_cut_dropped, pulse_refused, pulse_local);
  endtask

  // The sweep runs in a process of its own, because the simulator builds a
  // task into every place that calls it
  initial
    forever begin
      wait (pulse_request);
      pulse_runs(pulse_kind);
      pulse_request = 0;
    end

  task automatic sweep_pulses(input pulse_kind_t which);
    pulse_kind    = which;
    pulse_request = 1;
    wait (!pulse_request);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic workload_figures();
    longint band_cycles;
    longint band_pixels;
    longint stripe_start;
    real    per_pixel;
    if (mark_band_first < 0 || mark_band_last < 0)
      fail($sformatf("case %s has %0d rows, too few for a band of rows %0d to %0d",
                     case_name, first_rows, BAND_FIRST_ROW, BAND_FIRST_ROW + BAND_ROWS));
    if (mark_stripe_end < 0 || mark_stripe_next < 0)
      fail($sformatf("case %s has %0d stripes, too few for a stripe start", case_name, first_stripes));
    band_cycles  = mark_band_last - mark_band_first;
    band_pixels  = longint'(BAND_ROWS) * ROW_PIXELS;
    stripe_start = mark_stripe_next - mark_stripe_end;
    per_pixel    = real'(band_cycles) / real'(band_pixels);
    $display("band of %0d rows: %0d cycles, %0.3f cycles per pixel; frame of %0d pixels in %0d cycles",
             BAND_ROWS, band_cycles, per_pixel, total_pixels, mark_last_pixel - mark_start);
    $display("FIGURE band_cycles %0d", band_cycles);
    $display("FIGURE band_pixels %0d", band_pixels);
    $display("FIGURE stripe_start_cycles %0d", stripe_start);
    $display("FIGURE cycles %0d", mark_last_pixel - mark_start);
    if (per_pixel > PIXEL_CYCLE_LIMIT)
      fail($sformatf("%0.3f cycles per pixel over the band, above %0.1f", per_pixel, PIXEL_CYCLE_LIMIT));

    // The case's first window is rows 0 to 3, so a stripe start waits for
    // four input rows and at most one more row of write slots and pipeline
    if (stripe_start > FIRST_WINDOW_ROWS * ROW_PIXELS)
      fail($sformatf("stripe start of %0d cycles, above %0d for a first window of four rows",
                     stripe_start, FIRST_WINDOW_ROWS * ROW_PIXELS));
  endtask

  task automatic stall_checks();
    $display("output stalls: longest %0d cycles, %0d single cycles, longest run of toggling ready %0d",
             stall_longest, stall_single, toggle_longest);
    if (stall_longest < LONG_STALL_CYCLES)
      fail($sformatf("longest output stall %0d cycles, below %0d", stall_longest, LONG_STALL_CYCLES));
    if (stall_single == 0)
      fail("no single-cycle output stall");
    if (toggle_longest < TOGGLE_RUN_CYCLES)
      fail($sformatf("mout_ready toggled for at most %0d cycles in a row", toggle_longest));
  endtask

  // The zero_weight case must weigh exposure 2 alone at gain 1.0 with no
  // rotation, so that every pixel is the short exposure's input sample.
  task automatic passthrough_premise();
    logic [11:0] addr;
    logic [31:0] data;
    logic [79:0] word;
    bit          gain_one;
    int          zero_entries;
    gain_one     = 0;
    zero_entries = 0;
    for (int i = 0; i < total_regs; i++) begin
      {addr, data} = regs_mem[i];
      if (addr == ADDR_GAIN2)
        gain_one = data[15:0] == 16'h0100;
      if (is_table(addr) && addr < ADDR_WT2 && data[7:0] == 0)
        zero_entries++;
    end
    for (int i = 0; i < total_gyro; i++) begin
      word = gyro_mem[i];
      if (!word[79] && word[63:16] != 0)
        fail($sformatf("case %s: gyro record %0d turns the camera", case_name, i));
    end
    if (!gain_one || zero_entries != 2 * WT_ENTRIES)
      fail($sformatf("case %s does not weigh the short exposure alone at GAIN2 = 0x100", case_name));
  endtask

  task automatic set_traffic(input bit sin_gaps, input int sin_floor,
                             input bit ready_gaps, input int ready_floor);
    sin_random        = sin_gaps;
    sin_percent       = sin_floor;
    ready_random      = ready_gaps;
    ready_percent     = ready_floor;
    sin_percent_now   = sin_gaps ? sin_floor : 100;
    ready_percent_now = ready_gaps ? ready_floor : 100;
  endtask

  task automatic run_test();
    bit cut;
    case (test_name)
      "workload": begin
        set_traffic(0, 100, 0, 100);
        run_pass(cut);
        workload_figures();
      end
      "align": begin
        set_traffic(1, 40, 1, 70);
        run_pass(cut);
        align_checks();
      end
      "backpressure": begin
        set_traffic(1, 20, 1, 20);
        ready_patterns = 1;
        run_pass(cut);
        stall_checks();
      end
      "zero_weight": begin
        set_traffic(1, 85, 1, 85);
        passthrough_premise();
        passthrough = 1;
        run_pass(cut);
        $display("every pixel equals the short exposure's input sample, %0d of them on the first or last two rows or columns",
                 edge_pixels);
        if (edge_pixels == 0)
          fail("no edge pixel was checked against the input");
      end
      "frames2",
      "edges",
      "ring",
      "knot": begin
        set_traffic(1, 85, 1, 85);
        run_pass(cut);
        if (test_name == "ring" && !expected_status[2])
          fail("the ring case does not expect RING_CLAMP");
      end
      "apb": begin
        set_traffic(1, 70, 1, 70);
        apb_register_checks();
        run_pass(cut);
        apb_end_checks();
      end
      "reset_core": begin
        set_traffic(0, 100, 0, 100);
        port_reset_trial();
        set_traffic(1, 80, 1, 60);
        track_preloaded = 1;
        run_pass(cut);
        track_preloaded = 0;
        core_reset_read_sweep();
        core_reset_trials();
        core_reset_held();
        sweep_pulses(PULSE_CORE);
        cut_kind = CUT_CORE;
        run_pass(cut);
        if (!cut)
          fail("the core reset in mid-traffic did not happen");
        cut_kind = CUT_NONE;
        run_pass(cut);
      end
      "reset_apb": begin
        set_traffic(1, 80, 1, 60);
        run_pass(cut);
        apb_reset_with_irq();
        sweep_pulses(PULSE_APB);
      end
      "reset_both": begin
        set_traffic(1, 80, 1, 60);
        both_reset_trials();
        sweep_pulses(PULSE_BOTH);
        cut_kind = CUT_BOTH_CORE_FIRST;
        run_pass(cut);
        if (!cut)
          fail("the resets in mid-traffic did not happen");
        cut_kind = CUT_BOTH_APB_FIRST;
        run_pass(cut);
        if (!cut)
          fail("the resets in mid-traffic did not happen");
        cut_kind = CUT_NONE;
        run_pass(cut);
      end
      default:
        fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    longint      limit_cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.926;
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    rng_state = text_hash({test_name, "/", case_name}) ^ (seed * 32'h9E37_79B9);
    if (rng_state == 0)
      rng_state = 32'h2545_F491;
    pclk_phase_ns = 0.05 + random_unit() * (PCLK_NS - 0.1);
    reset_min_ns  = RESET_CLK_CYCLES * clk_period_ns;
    if (RESET_PCLK_CYCLES * PCLK_NS > reset_min_ns)
      reset_min_ns = RESET_PCLK_CYCLES * PCLK_NS;
    reset_min_ns = reset_min_ns + 0.01;
    seed_ready   = 1;
    shadow_reset();
    for (int lane = 0; lane < 3; lane++) begin
      cover_wrap[lane] = 0;
      for (int i = 0; i < 8; i++)
        cover_col[lane][i] = 0;
      for (int i = 0; i < 2; i++) begin
        cover_word[lane][i] = 0;
        cover_row[lane][i]  = 0;
      end
    end
    $display("test %s, case %s, clk %0.3f ns, pclk phase %0.3f ns", test_name, case_name,
             clk_period_ns, pclk_phase_ns);

    load_case();
    limit_cycles = 400000 + 40 * longint'(total_beats + total_pixels);
    fork
      begin
        wait_clk(int'(limit_cycles));
        fail($sformatf("watchdog after %0d cycles", limit_cycles));
      end
    join_none

    reset_both_idle();
    run_test();
    if (!failed) begin
      $display("%s: %0d frames, %0d pixels checked", case_name, frames, total_pixels);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
