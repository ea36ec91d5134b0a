// ==========================================================================
// apb_regs_tb.sv     Self-checking unit testbench of the register block
// ==========================================================================

`timescale 1ns/1ps

module apb_regs_tb;

  parameter int WT_ENTRIES = 64;

  localparam real CLK_PERIOD   = 0.926;
  localparam real PCLK_PERIOD  = 5.0;
  // 32 clk cycles and 6 pclk cycles, the minimum of either reset
  localparam real RESET_LENGTH = 30.0;
  // Reset assertion points swept over one transfer, in clk cycles
  localparam int  SWEEP_STEPS  = 56;
  localparam int  TIMEOUT      = 400;
  // Stimulus changes this long after the clock edge, never at it
  localparam real PCLK_DRIVE   = 0.5;
  localparam real CLK_DRIVE    = 0.1;

  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] BRIDGE       = 12'h004;
  localparam logic [11:0] CTRL         = 12'h010;
  localparam logic [11:0] STATUS       = 12'h014;
  localparam logic [11:0] IRQ_ENABLE   = 12'h018;
  localparam logic [11:0] FRAME_COUNT  = 12'h01C;
  localparam logic [11:0] GEOMETRY     = 12'h020;
  localparam logic [11:0] CENTER       = 12'h024;
  localparam logic [11:0] LINE_STEP    = 12'h034;
  localparam logic [11:0] GAIN0        = 12'h044;
  localparam logic [11:0] GAIN2        = 12'h04C;
  localparam logic [11:0] DEBUG        = 12'h050;
  localparam logic [11:0] WT0          = 12'h400;
  localparam logic [31:0] ID_VALUE     = 32'h4844_5231;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned seed;
  int unsigned random_state;
  int          errors;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000) / 1000.0;
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    $display("%.3f ns  ERROR  %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
  end

  // Random starting phase of each clock
  initial begin
    #0.001;
    #(random_fraction() * CLK_PERIOD);
    forever begin
      #(CLK_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #0.002;
    #(random_fraction() * PCLK_PERIOD);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  logic core_rst;
  logic apb_reset;
  logic core_reset_p;
  logic apb_reset_c;

  reset_sync u_core_reset (.clk(clk),  .rst_n(rst_n),   .reset(core_rst));
  reset_sync u_apb_reset  (.clk(pclk), .rst_n(presetn), .reset(apb_reset));
  reset_sync u_core_pclk  (.clk(pclk), .rst_n(rst_n),   .reset(core_reset_p));
  reset_sync u_apb_clk    (.clk(clk),  .rst_n(presetn), .reset(apb_reset_c));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             apb_psel    = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite  = 1'b0;
  logic [11:0]      apb_paddr   = '0;
  logic [31:0]      apb_pwdata  = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             apb_irq;

  logic             frame_start   = 1'b0;
  logic             busy          = 1'b0;
  logic             ev_frame_done = 1'b0;
  logic             ev_ring_clamp = 1'b0;
  logic             ev_col_clamp  = 1'b0;

  logic             ctrl_enable;
  logic             ctrl_hold;
  logic [4:0]       cfg_stripes;
  logic [11:0]      cfg_rows;
  logic [11:0]      cfg_cx;
  logic [11:0]      cfg_cy;
  logic [22:0]      cfg_focal;
  logic [22:0]      cfg_inv_focal;
  logic [22:0]      cfg_track_origin;
  logic [15:0]      cfg_line_step;
  logic [2:0][11:0] cfg_row_offset;
  logic [2:0][15:0] cfg_gain;
  logic [1:0]       cfg_dbg_sel;

  logic             tbl_req;
  logic             tbl_write;
  logic [1:0]       tbl_exp;
  logic [6:0]       tbl_index;
  logic [7:0]       tbl_wdata;
  logic             tbl_ack;
  logic [7:0]       tbl_rdata;

  apb_regs #(.WT_ENTRIES(WT_ENTRIES)) dut (
    .pclk             (pclk),
    .apb_reset        (apb_reset),
    .core_reset_p     (core_reset_p),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .clk              (clk),
    .core_rst         (core_rst),
    .apb_reset_c      (apb_reset_c),
    .scan_en          (1'b0),
    .frame_start      (frame_start),
    .busy             (busy),
    .ev_frame_done    (ev_frame_done),
    .ev_ring_clamp    (ev_ring_clamp),
    .ev_col_clamp     (ev_col_clamp),
    .ctrl_enable      (ctrl_enable),
    .ctrl_hold        (ctrl_hold),
    .cfg_stripes      (cfg_stripes),
    .cfg_rows         (cfg_rows),
    .cfg_cx           (cfg_cx),
    .cfg_cy           (cfg_cy),
    .cfg_focal        (cfg_focal),
    .cfg_inv_focal    (cfg_inv_focal),
    .cfg_track_origin (cfg_track_origin),
    .cfg_line_step    (cfg_line_step),
    .cfg_row_offset   (cfg_row_offset),
    .cfg_gain         (cfg_gain),
    .cfg_dbg_sel      (cfg_dbg_sel),
    .tbl_req          (tbl_req),
    .tbl_write        (tbl_write),
    .tbl_exp          (tbl_exp),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata)
  );

  // ==========================================================================
  // Weight-table stub in place of the merge
  // ==========================================================================

  // One-cycle request, acknowledged 1 to 4 cycles later. The read data
  // holds noise outside the acknowledge cycle.
  logic [7:0] stub_table [0:3*WT_ENTRIES-1];
  int         stub_countdown;
  logic       stub_write;
  logic [1:0] stub_exp;
  logic [6:0] stub_index;
  logic [7:0] stub_wdata;
  int         stub_accesses;

  always @(posedge clk) begin
    if (core_rst) begin
      tbl_ack        <= 1'b0;
      tbl_rdata      <= '0;
      stub_countdown <= 0;
      for (int entry = 0; entry < 3 * WT_ENTRIES; entry++) begin
        stub_table[entry] <= '0;
      end
    end else begin
      tbl_ack   <= 1'b0;
      tbl_rdata <= 8'(random_word());
      if (tbl_req) begin
        if (stub_countdown != 0) begin
          fail("tbl_req while a table access is outstanding");
        end
        if (busy) begin
          fail("table access while busy");
        end
        if (tbl_exp > 2'd2 || int'(tbl_index) >= WT_ENTRIES) begin
          fail($sformatf("table access out of range, exposure %0d index %0d", tbl_exp, tbl_index));
        end
        stub_write     <= tbl_write;
        stub_exp       <= tbl_exp;
        stub_index     <= tbl_index;
        stub_wdata     <= tbl_wdata;
        stub_countdown <= 1 + int'(random_word() % 4);
        stub_accesses  <= stub_accesses + 1;
      end else if (stub_countdown != 0) begin
        if (tbl_write !== stub_write || tbl_exp !== stub_exp || tbl_index !== stub_index
            || tbl_wdata !== stub_wdata) begin
          fail("table request fields changed before the acknowledge");
        end
        if (stub_countdown == 1) begin
          tbl_ack <= 1'b1;
          if (stub_write) begin
            stub_table[int'(stub_exp) * WT_ENTRIES + int'(stub_index)] <= stub_wdata;
          end else begin
            tbl_rdata <= stub_table[int'(stub_exp) * WT_ENTRIES + int'(stub_index)];
          end
        end
        stub_countdown <= stub_countdown - 1;
      end
    end
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  // Staged registers 0x020 to 0x04C by word, with their masks and resets
  logic [31:0] staged_mask  [0:11];
  logic [31:0] staged_reset [0:11];
  logic [31:0] staged_model [0:11];
  logic [31:0] active_model [0:11];
  logic        enable_model;
  logic        hold_model;
  logic        commit_model;
  logic [3:1]  irq_enable_model;
  logic [1:0]  debug_model;
  logic [3:1]  status_model;
  logic [15:0] count_model;
  logic [7:0]  table_model [0:3*WT_ENTRIES-1];

  initial begin
    staged_mask[0]  = 32'h0FFF_001F;
    staged_mask[1]  = 32'h0FFF_0FFF;
    staged_mask[2]  = 32'h007F_FFFF;
    staged_mask[3]  = 32'h007F_FFFF;
    staged_mask[4]  = 32'h007F_FFFF;
    staged_mask[5]  = 32'h0000_FFFF;
    staged_mask[6]  = 32'h0000_0FFF;
    staged_mask[7]  = 32'h0000_0FFF;
    staged_mask[8]  = 32'h0000_0FFF;
    staged_mask[9]  = 32'h0000_FFFF;
    staged_mask[10] = 32'h0000_FFFF;
    staged_mask[11] = 32'h0000_FFFF;

    staged_reset[0]  = (32'd2160 << 16) | 32'd20;
    staged_reset[1]  = (32'd1080 << 16) | 32'd1920;
    staged_reset[2]  = 32'h001F_4000;
    staged_reset[3]  = 32'h0020_C49B;
    staged_reset[4]  = 32'd0;
    staged_reset[5]  = 32'd1864;
    staged_reset[6]  = 32'd0;
    staged_reset[7]  = 32'd16;
    staged_reset[8]  = 32'd32;
    staged_reset[9]  = 32'h0000_0100;
    staged_reset[10] = 32'h0000_0800;
    staged_reset[11] = 32'h0000_4000;
  end

  task automatic model_core_reset();
    for (int word = 0; word < 12; word++) begin
      staged_model[word] = staged_reset[word];
      active_model[word] = staged_reset[word];
    end
    enable_model     = 1'b0;
    hold_model       = 1'b0;
    commit_model     = 1'b0;
    irq_enable_model = '0;
    debug_model      = 2'd3;
    status_model     = '0;
    count_model      = '0;
    for (int entry = 0; entry < 3 * WT_ENTRIES; entry++) begin
      table_model[entry] = '0;
    end
  endtask

  function automatic bit is_staged(input logic [11:0] addr);
    return addr >= 12'h020 && addr <= 12'h04C;
  endfunction

  function automatic bit is_table(input logic [11:0] addr);
    return addr >= 12'h400 && addr < 12'hA00;
  endfunction

  function automatic int table_entry(input logic [11:0] addr);
    return int'((addr - 12'h400) >> 9) * WT_ENTRIES + int'(addr[8:2]);
  endfunction

  function automatic bit model_error(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (word <= 12'h004 || (word >= 12'h010 && word <= 12'h050)) begin
      return 1'b0;
    end
    if (is_table(word)) begin
      return int'(word[8:2]) >= WT_ENTRIES || busy;
    end
    return 1'b1;
  endfunction

  // A staged write is refused while a commit is pending
  function automatic bit model_write_error(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return model_error(word) || (is_staged(word) && commit_model);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (model_error(word)) begin
      return '0;
    end
    if (is_staged(word)) begin
      return staged_model[(word - 12'h020) >> 2];
    end
    if (is_table(word)) begin
      return {24'd0, table_model[table_entry(word)]};
    end
    case (word)
      ID:          return ID_VALUE;
      BRIDGE:      return {31'd0, core_reset_p};
      CTRL:        return {29'd0, hold_model, commit_model, enable_model};
      STATUS:      return {28'd0, status_model, busy};
      IRQ_ENABLE:  return {28'd0, irq_enable_model, 1'b0};
      FRAME_COUNT: return {16'd0, count_model};
      DEBUG:       return {30'd0, debug_model};
      default:     return '0;
    endcase
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    if (model_write_error(word)) begin
      return;
    end
    if (is_staged(word)) begin
      staged_model[(word - 12'h020) >> 2] = data & staged_mask[(word - 12'h020) >> 2];
    end else if (is_table(word)) begin
      table_model[table_entry(word)] = data[7:0];
    end else begin
      case (word)
        CTRL: begin
          enable_model = data[0];
          hold_model   = data[2];
          if (data[1]) begin
            commit_model = 1'b1;
          end
        end
        STATUS:     status_model     = status_model & ~data[3:1];
        IRQ_ENABLE: irq_enable_model = data[3:1];
        DEBUG:      debug_model      = data[1:0];
        default: begin
        end
      endcase
    end
  endtask

  task automatic model_frame_start();
    if (commit_model) begin
      for (int word = 0; word < 12; word++) begin
        active_model[word] = staged_model[word];
      end
      commit_model = 1'b0;
    end
  endtask

  task automatic check_active(input string where);
    logic [31:0] seen [0:11];
    seen[0]  = {4'd0, cfg_rows, 11'd0, cfg_stripes};
    seen[1]  = {4'd0, cfg_cy, 4'd0, cfg_cx};
    seen[2]  = {9'd0, cfg_focal};
    seen[3]  = {9'd0, cfg_inv_focal};
    seen[4]  = {9'd0, cfg_track_origin};
    seen[5]  = {16'd0, cfg_line_step};
    seen[6]  = {20'd0, cfg_row_offset[0]};
    seen[7]  = {20'd0, cfg_row_offset[1]};
    seen[8]  = {20'd0, cfg_row_offset[2]};
    seen[9]  = {16'd0, cfg_gain[0]};
    seen[10] = {16'd0, cfg_gain[1]};
    seen[11] = {16'd0, cfg_gain[2]};
    for (int word = 0; word < 12; word++) begin
      if (seen[word] !== active_model[word]) begin
        fail($sformatf("%s: active 0x%03x is 0x%08x, expected 0x%08x", where, 12'h020 + 4 * word,
                       seen[word], active_model[word]));
      end
    end
    if (ctrl_enable !== enable_model || ctrl_hold !== hold_model || cfg_dbg_sel !== debug_model) begin
      fail($sformatf("%s: ctrl_enable %b ctrl_hold %b cfg_dbg_sel %0d, expected %b %b %0d", where,
                     ctrl_enable, ctrl_hold, cfg_dbg_sel, enable_model, hold_model, debug_model));
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  real last_done;
  int  transfers;

  // Starts in the cycle in which it is called. Ends just after the edge that
  // samples apb_pready, or aborts at an edge where presetn is low.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input bit enable_early, output logic [31:0] rdata,
                              output bit slverr, output bit completed);
    int          cycles;
    logic        ready_sample;
    logic [31:0] rdata_sample;
    logic        slverr_sample;
    completed   = 1'b0;
    slverr      = 1'b0;
    rdata       = 'x;
    cycles      = 0;
    #(PCLK_DRIVE);
    apb_psel    = 1'b1;
    apb_penable = enable_early;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;

    // End of the setup phase
    @(posedge pclk);
    #(PCLK_DRIVE);
    apb_penable = 1'b1;

    // Access phase. Outputs are sampled half a cycle ahead of the edge that
    // takes them.
    while (presetn) begin
      @(negedge pclk);
      ready_sample  = apb_pready;
      rdata_sample  = apb_prdata;
      slverr_sample = apb_pslverr;
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (ready_sample) begin
        if (cycles == 0) begin
          fail($sformatf("access to 0x%03x completed without a wait state", addr));
        end
        rdata     = rdata_sample;
        slverr    = slverr_sample;
        completed = 1'b1;
        last_done = $realtime;
        transfers = transfers + 1;
        break;
      end
      cycles = cycles + 1;
      if (cycles > TIMEOUT) begin
        fail($sformatf("access to 0x%03x never completed", addr));
        break;
      end
    end
    #(PCLK_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Checked access against the model, with optional idle cycles before it
  task automatic apb_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          expected_error;
    bit          slverr;
    bit          completed;
    int          idle;
    idle = int'(random_word() % 4);
    repeat (1 + idle) @(posedge pclk);
    expected_error = write ? model_write_error(addr) : model_error(addr);
    expected       = (write | expected_error) ? 32'd0 : model_read(addr);
    apb_transfer(write, addr, wdata, random_word() % 8 == 0, rdata, slverr, completed);
    if (!completed) begin
      fail($sformatf("access to 0x%03x aborted", addr));
    end else if (slverr !== expected_error) begin
      fail($sformatf("%s 0x%03x: pslverr %b, expected %b", write ? "write" : "read", addr, slverr,
                     expected_error));
    end else if (rdata !== expected) begin
      fail($sformatf("%s 0x%03x: prdata 0x%08x, expected 0x%08x", write ? "write" : "read", addr,
                     rdata, expected));
    end
    if (write) begin
      model_write(addr, wdata);
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    apb_check(1'b1, addr, wdata);
  endtask

  task automatic apb_read(input logic [11:0] addr);
    apb_check(1'b0, addr, 32'd0);
  endtask

  task automatic read_all_registers();
    apb_read(ID);
    apb_read(BRIDGE);
    for (logic [11:0] addr = CTRL; addr <= DEBUG; addr = addr + 12'd4) begin
      apb_read(addr);
    end
  endtask

  // ==========================================================================
  // Core-side stimulus
  // ==========================================================================

  task automatic pulse_frame_start();
    @(posedge clk);
    #(CLK_DRIVE);
    frame_start = 1'b1;
    @(posedge clk);
    #(CLK_DRIVE);
    frame_start = 1'b0;
    model_frame_start();
    @(posedge clk);
  endtask

  task automatic pulse_events(input logic [3:1] events);
    @(posedge clk);
    #(CLK_DRIVE);
    ev_frame_done = events[1];
    ev_ring_clamp = events[2];
    ev_col_clamp  = events[3];
    @(posedge clk);
    #(CLK_DRIVE);
    ev_frame_done = 1'b0;
    ev_ring_clamp = 1'b0;
    ev_col_clamp  = 1'b0;
    status_model = status_model | events;
    if (events[1]) begin
      count_model = count_model + 16'd1;
    end
  endtask

  task automatic check_irq_settled(input string where);
    repeat (5) @(posedge pclk);
    if (apb_irq !== |(status_model & irq_enable_model)) begin
      fail($sformatf("%s: apb_irq %b, status %b enable %b", where, apb_irq, status_model,
                     irq_enable_model));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic apb_reset_at_edge;
  logic core_rst_at_edge;
  logic pready_at_edge;
  int   gated_edges;
  logic gate_enable = 1'b0;
  bit   monitors_on = 1'b0;
  int   enabled_edges;
  int   core_accesses;
  int   core_requests;

  // Sampled at the falling edges, where every register output is settled
  always @(negedge pclk) begin
    if (apb_reset_at_edge === 1'b1
        && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== '0 || apb_irq !== 1'b0)) begin
      fail("APB outputs not 0 during the APB reset");
    end
    if (apb_pready === 1'b1 && pready_at_edge === 1'b1) begin
      fail("apb_pready high in two cycles in a row");
    end
    apb_reset_at_edge = apb_reset;
    pready_at_edge    = apb_pready;
    if (dut.cross_start === 1'b1 && dut.cross_reset === 1'b0) begin
      core_requests = core_requests + 1;
    end
  end

  always @(negedge clk) begin
    if (core_rst_at_edge === 1'b1 && (tbl_req !== 1'b0 || ctrl_enable !== 1'b0 || ctrl_hold !== 1'b0)) begin
      fail("tbl_req, ctrl_enable or ctrl_hold not 0 during the core reset");
    end
    core_rst_at_edge = core_rst;
    gate_enable = dut.config_write === 1'b1 || dut.commit_apply === 1'b1;
    if (gate_enable) begin
      enabled_edges = enabled_edges + 1;
    end
    if (dut.u_cdc.access === 1'b1) begin
      core_accesses = core_accesses + 1;
    end
  end

  // The configuration clock pulses at every enabled edge, and otherwise
  // only in reset
  always @(posedge dut.config_clk) begin
    if (monitors_on && !gate_enable && core_rst !== 1'b1) begin
      fail("configuration clock pulsed without an enable");
    end
    gated_edges = gated_edges + 1;
  end

  always @(posedge clk) begin
    #0.01;
    if (gate_enable && dut.config_clk !== 1'b1) begin
      fail("configuration clock missed an enabled edge");
    end
  end

  // BRIDGE.CORE_RESET falls within 3 pclk cycles of rst_n rising
  real rst_n_rise;

  always @(posedge rst_n) begin
    rst_n_rise = $realtime;
  end

  always @(negedge dut.core_in_reset) begin
    if ($realtime - rst_n_rise > 3.0 * PCLK_PERIOD) begin
      fail($sformatf("CORE_RESET fell %.2f ns after rst_n rose", $realtime - rst_n_rise));
    end
  end

  // ==========================================================================
  // Directed tests
  // ==========================================================================

  task automatic test_reset_values();
    check_active("reset");
    read_all_registers();
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;

    // Every writable register, all ones, random and zero
    for (logic [11:0] addr = CTRL; addr <= DEBUG; addr = addr + 12'd4) begin
      if (addr == STATUS) begin
        continue;
      end
      apb_write(addr, 32'hFFFF_FFFC);
      apb_read(addr);
      value = random_word() & 32'hFFFF_FFFC;
      apb_write(addr, value);
      apb_read(addr);
      apb_write(addr, 32'd0);
      apb_read(addr);
      apb_write(addr, random_word() & 32'hFFFF_FFFD);
    end

    // Read-only registers ignore writes
    apb_write(ID, 32'h0);
    apb_write(BRIDGE, 32'hFFFF_FFFF);
    apb_write(FRAME_COUNT, 32'hFFFF_FFFF);
    apb_write(STATUS, 32'h0000_0001);
    read_all_registers();

    // Unlisted addresses
    apb_read(12'h008);
    apb_read(12'h00C);
    apb_write(12'h00C, 32'hFFFF_FFFF);
    apb_read(12'h054);
    apb_write(12'h058, 32'hFFFF_FFFF);
    apb_read(12'h3FC);
    apb_write(12'hA00, 32'hFFFF_FFFF);
    apb_read(12'hFFC);

    // Byte address bits 1:0 are ignored
    apb_write(DEBUG | 12'h003, 32'h2);
    apb_read(DEBUG | 12'h001);

    // ENABLE, HOLD and SEL act at once
    apb_write(CTRL, 32'h1);
    apb_write(DEBUG, 32'h1);
    repeat (3) @(posedge pclk);
    check_active("enable and debug");
    apb_write(CTRL, 32'h5);
    apb_read(CTRL);
    repeat (3) @(posedge pclk);
    check_active("hold");
    apb_write(CTRL, 32'h4);
    apb_read(CTRL);
    check_active("hold without enable");
    apb_write(CTRL, 32'h0);
    apb_write(DEBUG, 32'h3);
    read_all_registers();
  endtask

  task automatic test_commit();
    // Staged writes alone change nothing active
    apb_write(CTRL, 32'h0);
    pulse_frame_start();
    for (logic [11:0] addr = GEOMETRY; addr <= GAIN2; addr = addr + 12'd4) begin
      apb_write(addr, random_word());
    end
    check_active("staged writes");
    pulse_frame_start();
    check_active("frame start without commit");

    // Commit, pending until the frame start. Staged writes are refused
    // meanwhile and leave the staged value as it was.
    apb_write(CTRL, 32'h3);
    apb_read(CTRL);
    for (logic [11:0] addr = GEOMETRY; addr <= GAIN2; addr = addr + 12'd4) begin
      apb_write(addr, random_word());
      apb_read(addr);
    end
    apb_write(CTRL, 32'h7);
    apb_read(CTRL);
    apb_write(CTRL, 32'h1);
    repeat (10) @(posedge clk);
    check_active("commit pending");
    pulse_frame_start();
    check_active("commit applied");
    apb_read(CTRL);

    // A staged write during the frame waits for the next commit
    apb_write(LINE_STEP, random_word());
    apb_write(GAIN0, random_word());
    pulse_frame_start();
    check_active("write without commit");

    // Two commits, one application
    apb_write(CTRL, 32'h2);
    apb_write(CENTER, random_word());
    apb_write(CTRL, 32'h3);
    check_active("two commits");
    pulse_frame_start();
    check_active("two commits applied");
    apb_read(CTRL);
    apb_write(GEOMETRY, random_word());
    pulse_frame_start();
    check_active("one application only");
    read_all_registers();
  endtask

  // A commit request and a staged write at the edge of a frame start
  task automatic test_commit_same_edge();
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    logic [31:0] value;

    // Commit request meets the frame start: it stays pending
    apb_write(CTRL, 32'h0);
    apb_write(GAIN2, random_word());
    @(posedge pclk);
    fork
      apb_transfer(1'b1, CTRL, 32'h3, 1'b0, rdata, slverr, completed);
      begin
        wait (dut.u_cdc.access === 1'b1);
        #(CLK_DRIVE);
        frame_start = 1'b1;
        @(posedge clk);
        #(CLK_DRIVE);
        frame_start = 1'b0;
      end
    join
    model_frame_start();
    model_write(CTRL, 32'h3);
    check_active("commit at the frame start edge");
    apb_read(CTRL);
    pulse_frame_start();
    check_active("commit applied one frame later");

    // Staged write meets the applying frame start: the commit is still
    // pending at that edge, so the write is refused
    apb_write(CTRL, 32'h2);
    value = random_word();
    @(posedge pclk);
    fork
      apb_transfer(1'b1, GAIN0, value, 1'b0, rdata, slverr, completed);
      begin
        wait (dut.u_cdc.access === 1'b1);
        #(CLK_DRIVE);
        frame_start = 1'b1;
        @(posedge clk);
        #(CLK_DRIVE);
        frame_start = 1'b0;
      end
    join
    if (!completed || slverr !== 1'b1) begin
      fail($sformatf("staged write at the applying edge: completed %b pslverr %b, expected 1 1",
                     completed, slverr));
    end
    model_write(GAIN0, value);
    model_frame_start();
    check_active("staged write at the applying edge");
    apb_read(GAIN0);
    apb_write(GAIN0, value);
    apb_read(GAIN0);
    read_all_registers();
  endtask

  task automatic test_status();
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    int          fall_cycles;

    busy = 1'b1;
    apb_read(STATUS);
    busy = 1'b0;
    apb_read(STATUS);

    // Each event, then clear one bit at a time
    for (int bit_index = 1; bit_index <= 3; bit_index++) begin
      pulse_events(3'(1 << (bit_index - 1)));
      apb_read(STATUS);
    end
    apb_read(FRAME_COUNT);
    apb_write(STATUS, 32'h0);
    apb_read(STATUS);
    for (int bit_index = 1; bit_index <= 3; bit_index++) begin
      apb_write(STATUS, 32'(1 << bit_index));
      apb_read(STATUS);
    end

    // Interrupt per enable bit
    for (int bit_index = 1; bit_index <= 3; bit_index++) begin
      apb_write(IRQ_ENABLE, 32'(1 << bit_index));
      pulse_events(3'b111 & ~3'(1 << (bit_index - 1)));
      check_irq_settled("other events");
      pulse_events(3'(1 << (bit_index - 1)));
      check_irq_settled("enabled event");

      // Falls within four pclk cycles of the clearing write
      @(posedge pclk);
      apb_transfer(1'b1, STATUS, 32'(1 << bit_index), 1'b0, rdata, slverr, completed);
      model_write(STATUS, 32'(1 << bit_index));
      fall_cycles = 0;
      while (apb_irq !== 1'b0 && fall_cycles < 10) begin
        @(posedge pclk);
        fall_cycles = fall_cycles + 1;
      end
      if (fall_cycles > 4) begin
        fail($sformatf("apb_irq fell %0d pclk cycles after the clearing write", fall_cycles));
      end
      check_irq_settled("cleared");
      apb_write(STATUS, 32'hE);
    end
    apb_write(IRQ_ENABLE, 32'hE);
    pulse_events(3'b111);
    check_irq_settled("all enabled");
    apb_write(IRQ_ENABLE, 32'h0);
    check_irq_settled("all disabled");

    // An event in the cycle of the clearing write wins
    for (int bit_index = 1; bit_index <= 3; bit_index++) begin
      @(posedge pclk);
      fork
        apb_transfer(1'b1, STATUS, 32'hE, 1'b0, rdata, slverr, completed);
        begin
          wait (dut.u_cdc.access === 1'b1);
          #(CLK_DRIVE);
          ev_frame_done = (bit_index == 1);
          ev_ring_clamp = (bit_index == 2);
          ev_col_clamp  = (bit_index == 3);
          @(posedge clk);
          #(CLK_DRIVE);
          ev_frame_done = 1'b0;
          ev_ring_clamp = 1'b0;
          ev_col_clamp  = 1'b0;
        end
      join
      model_write(STATUS, 32'hE);
      status_model[bit_index] = 1'b1;
      if (bit_index == 1) begin
        count_model = count_model + 16'd1;
      end
      apb_read(STATUS);
      apb_read(FRAME_COUNT);
    end

    // FRAME_COUNT wraps at 16 bits
    @(posedge clk);
    #(CLK_DRIVE);
    ev_frame_done = 1'b1;
    repeat (65539) @(posedge clk);
    #(CLK_DRIVE);
    ev_frame_done = 1'b0;
    count_model = count_model + 16'd3;
    status_model[1] = 1'b1;
    apb_read(FRAME_COUNT);
    apb_write(STATUS, 32'hE);
    read_all_registers();
  endtask

  task automatic test_tables();
    logic [11:0] addr;

    // Every entry, written and read back while idle
    busy = 1'b0;
    for (int exposure = 0; exposure < 3; exposure++) begin
      for (int index = 0; index < WT_ENTRIES; index++) begin
        addr = WT0 + 12'(exposure * 12'h200) + 12'(4 * index);
        apb_write(addr, random_word());
      end
    end
    for (int exposure = 0; exposure < 3; exposure++) begin
      for (int index = 0; index < WT_ENTRIES; index++) begin
        addr = WT0 + 12'(exposure * 12'h200) + 12'(4 * index);
        apb_read(addr);
      end
    end

    // Indices at and above WT_ENTRIES, and beyond the third table
    for (int exposure = 0; exposure < 3; exposure++) begin
      addr = WT0 + 12'(exposure * 12'h200) + 12'(4 * WT_ENTRIES);
      apb_write(addr, 32'hFF);
      apb_read(addr);
      apb_read(WT0 + 12'(exposure * 12'h200) + 12'h1FC);
    end
    apb_read(12'hA00);

    // While busy, no effect and read 0
    busy = 1'b1;
    for (int count = 0; count < 12; count++) begin
      addr = WT0 + 12'((count % 3) * 12'h200) + 12'(4 * (random_word() % WT_ENTRIES));
      apb_write(addr, random_word());
      apb_read(addr);
    end
    busy = 1'b0;
    for (int count = 0; count < 12; count++) begin
      addr = WT0 + 12'((count % 3) * 12'h200) + 12'(4 * (random_word() % WT_ENTRIES));
      apb_read(addr);
    end

    // Back-to-back accesses with no idle cycle between them
    for (int count = 0; count < 16; count++) begin
      logic [31:0] rdata;
      bit          slverr;
      bit          completed;
      addr = (count % 2 == 0) ? WT0 + 12'(4 * count) : ID;
      apb_transfer(count % 4 == 0, addr, 32'(count), 1'b0, rdata, slverr, completed);
      if (count % 4 == 0) begin
        model_write(addr, 32'(count));
      end else if (rdata !== model_read(addr) || slverr !== 1'b0) begin
        fail($sformatf("back-to-back read 0x%03x gave 0x%08x", addr, rdata));
      end
    end
    apb_read(WT0);
  endtask

  // Compare the stub's tables with the model
  task automatic check_tables(input string where);
    for (int entry = 0; entry < 3 * WT_ENTRIES; entry++) begin
      if (stub_table[entry] !== table_model[entry]) begin
        fail($sformatf("%s: table entry %0d is 0x%02x, expected 0x%02x", where, entry,
                       stub_table[entry], table_model[entry]));
      end
    end
  endtask

  // ==========================================================================
  // Resets in each cycle of a transfer
  // ==========================================================================

  int sweep_runs;
  int in_flight_errors;

  task automatic reset_sweep(input bit core, input bit apb, input int offset);
    logic [31:0] rdata;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] seen;
    logic [31:0] expected_new;
    logic [11:0] target;
    bit          slverr;
    bit          completed;
    bit          write;
    bit          core_last;
    bit          done_before_reset;
    real         reset_time;
    int          accesses_before;
    int          requests_before;
    int          access_kind;
    string       kind;

    kind = core ? (apb ? "both resets" : "core reset") : "APB reset";
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      access_kind = (step + offset) % 4;
      case (access_kind)
        0: target = GAIN0 + 12'(4 * (random_word() % 3));
        1: target = WT0 + 12'((random_word() % 3) * 12'h200) + 12'(4 * (random_word() % WT_ENTRIES));
        2: target = DEBUG;
        default: target = 12'h020 + 12'(4 * (random_word() % 12));
      endcase
      write     = access_kind != 3;
      new_value = random_word() & 32'h0000_FFFD;
      old_value = model_read(target);
      busy      = 1'b0;
      if (target == DEBUG) begin
        expected_new = {30'd0, new_value[1:0]};
      end else if (is_table(target)) begin
        expected_new = {24'd0, new_value[7:0]};
      end else begin
        expected_new = new_value & staged_mask[(target - 12'h020) >> 2];
      end

      @(posedge pclk);
      accesses_before = core_accesses;
      requests_before = core_requests;
      completed = 1'b0;
      fork
        apb_transfer(write, target, new_value, 1'b0, rdata, slverr, completed);
        begin
          #(real'(step) * CLK_PERIOD + random_fraction() * CLK_PERIOD);
          reset_time = $realtime;
          if (core) begin
            rst_n = 1'b0;
          end
          if (apb) begin
            presetn = 1'b0;
          end
        end
      join

      done_before_reset = completed && last_done < reset_time;

      // An access in flight when rst_n falls completes with an error
      if (core && completed && reset_time < last_done - PCLK_PERIOD - 0.001) begin
        in_flight_errors = in_flight_errors + 1;
        if (slverr !== 1'b1 || rdata !== 32'd0) begin
          fail($sformatf("%s at step %0d: access in flight gave pslverr %b prdata 0x%08x", kind,
                         step, slverr, rdata));
        end
      end

      // Hold for the minimum length, then release in random order
      #(RESET_LENGTH - ($realtime - reset_time));
      if (core) begin
        model_core_reset();
      end
      core_last = core;
      if (core && apb) begin
        core_last = random_word() % 2 == 0;
        if (core_last) begin
          presetn = 1'b1;
          #(random_fraction() * 2.0 * PCLK_PERIOD);
          rst_n = 1'b1;
        end else begin
          rst_n = 1'b1;
          #(random_fraction() * 2.0 * PCLK_PERIOD);
          presetn = 1'b1;
        end
      end else begin
        rst_n   = 1'b1;
        presetn = 1'b1;
      end

      // An access in the first pclk cycle after the last release, set up
      // at the next edge or half a cycle earlier. After rst_n it must fail.
      // After presetn it completes normally, or fails only while the core
      // reset is still seen.
      if (step % 2 == 0) begin
        @(posedge pclk);
      end else begin
        @(negedge pclk);
      end
      apb_transfer(1'b0, CENTER, 32'd0, step % 3 == 0, rdata, slverr, completed);
      if (!completed) begin
        fail($sformatf("%s at step %0d: first access after the release aborted", kind, step));
      end else if (core_last && (slverr !== 1'b1 || rdata !== 32'd0)) begin
        fail($sformatf("%s at step %0d: first access after rst_n gave pslverr %b", kind, step, slverr));
      end else if (!core_last && !(core && slverr === 1'b1 && rdata === 32'd0)
                   && (slverr !== 1'b0 || rdata !== model_read(CENTER))) begin
        fail($sformatf("%s at step %0d: first access after presetn gave pslverr %b prdata 0x%08x",
                       kind, step, slverr, rdata));
      end

      // Core registers answer once CORE_RESET reads 0
      seen = 32'd1;
      for (int poll = 0; poll < 6 && seen !== 32'd0; poll++) begin
        apb_transfer(1'b0, BRIDGE, 32'd0, 1'b0, seen, slverr, completed);
      end
      if (seen !== 32'd0) begin
        fail($sformatf("%s at step %0d: CORE_RESET still set", kind, step));
      end
      apb_read(CTRL);

      // A write in flight at the APB reset took effect in full or not at all
      if (!core && write) begin
        apb_transfer(1'b0, target, 32'd0, 1'b0, seen, slverr, completed);
        if (slverr !== 1'b0) begin
          fail($sformatf("%s at step %0d: read of 0x%03x failed", kind, step, target));
        end else if (seen === expected_new) begin
          model_write(target, new_value);
        end else if (seen !== old_value || (done_before_reset && expected_new !== old_value)) begin
          fail($sformatf("%s at step %0d: 0x%03x holds 0x%08x, old 0x%08x, new 0x%08x", kind, step,
                         target, seen, old_value, expected_new));
        end
      end
      read_all_registers();
      check_active(kind);
      check_tables(kind);
      check_irq_settled(kind);

      // No request is carried out twice, or without being issued
      if (core_accesses - accesses_before > core_requests - requests_before) begin
        fail($sformatf("%s at step %0d: %0d requests carried out for %0d issued", kind, step,
                       core_accesses - accesses_before, core_requests - requests_before));
      end
      sweep_runs = sweep_runs + 1;
    end
  endtask

  // APB reset leaves the core side running
  task automatic test_apb_reset_keeps_core();
    apb_write(IRQ_ENABLE, 32'h4);
    pulse_events(3'b010);
    check_irq_settled("before the APB reset");
    @(posedge pclk);
    #(random_fraction() * PCLK_PERIOD);
    presetn = 1'b0;
    #(RESET_LENGTH);
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
    check_irq_settled("after the APB reset");
    read_all_registers();
    check_active("after the APB reset");
    apb_write(STATUS, 32'hE);
    check_irq_settled("cleared after the APB reset");
  endtask

  // ID and BRIDGE answer during the core reset, and core registers fail
  task automatic test_core_reset_access();
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    @(posedge pclk);
    rst_n = 1'b0;
    model_core_reset();
    repeat (2) @(posedge pclk);
    apb_read(ID);
    apb_read(BRIDGE);
    apb_transfer(1'b1, CTRL, 32'h1, 1'b0, rdata, slverr, completed);
    if (slverr !== 1'b1) begin
      fail("write during the core reset did not fail");
    end
    apb_transfer(1'b0, WT0, 32'd0, 1'b0, rdata, slverr, completed);
    if (slverr !== 1'b1 || rdata !== 32'd0) begin
      fail("table read during the core reset did not fail");
    end
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_read(BRIDGE);
    read_all_registers();
    check_active("after the core reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors           = 0;
    transfers        = 0;
    sweep_runs       = 0;
    in_flight_errors = 0;
    gated_edges      = 0;
    enabled_edges    = 0;
    core_accesses    = 0;
    core_requests    = 0;
    stub_accesses    = 0;
    rst_n_rise       = 0.0;
    model_core_reset();

    #(RESET_LENGTH + 1.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(negedge clk);
    gated_edges   = 0;
    enabled_edges = 0;
    monitors_on   = 1'b1;

    test_reset_values();
    test_registers();
    test_commit();
    test_commit_same_edge();
    test_status();
    test_tables();
    check_tables("tables");
    test_apb_reset_keeps_core();
    test_core_reset_access();

    reset_sweep(1'b1, 1'b0, 0);
    reset_sweep(1'b0, 1'b1, 1);
    reset_sweep(1'b1, 1'b1, 2);
    reset_sweep(1'b0, 1'b1, 3);
    reset_sweep(1'b1, 1'b0, 2);

    repeat (4) @(posedge clk);
    if (enabled_edges == 0) begin
      fail("the configuration clock was never enabled");
    end
    if (core_accesses > core_requests || core_accesses < core_requests - sweep_runs) begin
      fail($sformatf("%0d requests carried out for %0d issued", core_accesses, core_requests));
    end
    if (in_flight_errors == 0) begin
      fail("no core reset met an access in flight");
    end

    $display("apb_regs_tb: %0d transfers, %0d reset runs (%0d in flight), %0d table accesses, %0d gated edges",
             transfers, sweep_runs, in_flight_errors, stub_accesses, gated_edges);
    if (errors == 0) begin
      $display("apb_regs_tb PASS seed %0d", seed);
    end else begin
      $display("apb_regs_tb FAIL seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("apb_regs_tb FAIL: watchdog");
    $finish;
  end

endmodule
