diff --git a/tb/hdr_engine_tb.sv b/tb/hdr_engine_tb.sv
index d41dfa7..c2e3d04 100644
--- a/tb/hdr_engine_tb.sv
+++ b/tb/hdr_engine_tb.sv
@@ -101,6 +101,15 @@ module hdr_engine_tb;
   localparam int TABLE_SAMPLES = 8;
   localparam int TABLE_INDICES [TABLE_SAMPLES] = '{0, 1, 2, 4, 8, 16, 24, WT_ENTRIES - 1};
 
+  // Staged registers that can be written while a frame runs
+  localparam int TARGET_COUNT = 9;
+  localparam logic [11:0] TARGETS [TARGET_COUNT] = '{
+    ADDR_TRACK_ORIGIN, ADDR_GAIN0, ADDR_FOCAL, ADDR_ROW_OFFSET1, ADDR_INV_FOCAL,
+    ADDR_LINE_STEP, ADDR_CENTER, ADDR_GAIN2, ADDR_ROW_OFFSET2
+  };
+
+  localparam int PULSE_LENGTHS = 12;
+
   // ==========================================================================
   // Ports
   // ==========================================================================
@@ -233,6 +242,7 @@ module hdr_engine_tb;
   int          ready_percent     = 100;
   int          sin_percent_now   = 100;
   int          ready_percent_now = 100;
+  int          ready_ceiling     = 100;
   int          in_index          = 0;
   int          out_index         = 0;
   int          idle_cycles       = 0;
@@ -263,12 +273,14 @@ module hdr_engine_tb;
   int          edge_pixels       = 0;
 
   // Reset windows
-  int          core_low_edges  = 0;
-  int          core_high_edges = 0;
-  bit          core_reset_seen = 0;
-  int          apb_low_edges   = 0;
-  int          apb_high_edges  = 0;
-  bit          apb_reset_seen  = 0;
+  int          core_low_edges   = 0;
+  int          core_high_edges  = 0;
+  bit          core_reset_seen  = 0;
+  bit          core_fall_unseen = 0;
+  int          apb_low_edges    = 0;
+  int          apb_high_edges   = 0;
+  bit          apb_reset_seen   = 0;
+  bit          apb_fall_unseen  = 0;
 
   // Throughput marks
   longint      mark_start;
@@ -299,17 +311,60 @@ module hdr_engine_tb;
 
   // APB master
   bit          apb_active = 0;
-  bit          apb_abort  = 0;
+  int          apb_owner  = 0;
+  event        apb_aborted;
   bit          apb_done   = 0;
   bit          apb_err    = 0;
   logic [31:0] apb_rdata  = '0;
   int          apb_edges  = 0;
   int          apb_transfer_edges = 0;
+  int          crossing_done = 0;
 
   // Mid-traffic interruption of a pass
-  typedef enum int {CUT_NONE, CUT_CORE, CUT_BOTH_CORE_FIRST, CUT_BOTH_APB_FIRST} cut_kind_t;
+  typedef enum int {CUT_NONE, CUT_CORE, CUT_BOTH_CORE_FIRST, CUT_BOTH_APB_FIRST, CUT_PULSE} cut_kind_t;
   cut_kind_t   cut_kind = CUT_NONE;
 
+  // Reset pulses
+  typedef enum int {PULSE_APB, PULSE_CORE, PULSE_BOTH} pulse_kind_t;
+  pulse_kind_t pulse_kind        = PULSE_APB;
+  bit          pulse_request     = 0;
+  bit          pulse_mid         = 0;
+  bit          pulse_window_open = 0;
+  bit          pulse_passes_stop = 0;
+  bit          pulse_passes_busy = 0;
+  bit          pulse_was_mid     = 0;
+  string       pulse_what        = "";
+  int          pulse_choice      = 0;
+  int          pulse_trials      = 0;
+  int          pulse_mid_trials  = 0;
+  int          pulse_crossing    = 0;
+  int          pulse_local       = 0;
+  int          pulse_refused     = 0;
+  int          crossing_floor    = 0;
+  int          pulse_cut_taken   = 0;
+  int          pulse_cut_dropped = 0;
+  int          pulse_edges_min   = 1 << 30;
+  int          pulse_edges_max   = 0;
+  logic [31:0] image_status      = '0;
+  logic [31:0] image_frames      = '0;
+  bit          image_running     = 0;
+
+  // Interrupt expected from STATUS and IRQ_ENABLE, checked outside a grace time
+  bit          irq_watch         = 0;
+  int          irq_grace         = 0;
+
+  // Register accesses of a trial, run by one loop
+  typedef enum int {OP_WRITE, OP_READ, OP_BRIDGE, OP_RUNNING} op_kind_t;
+  localparam int OP_LIMIT = 32;
+  op_kind_t    op_kind [OP_LIMIT];
+  logic [11:0] op_addr [OP_LIMIT];
+  logic [31:0] op_data [OP_LIMIT];
+  int          op_count = 0;
+
+  // Gyro records sent again during a frame
+  bit          gyro_replay       = 0;
+  bit          gyro_replay_busy  = 0;
+
   // ==========================================================================
   // Helpers
   // ==========================================================================
@@ -323,6 +378,13 @@ module hdr_engine_tb;
     $finish;
   endtask
 
+  function automatic string reset_edge_text(input logic level, input int low_edges, input int high_edges,
+                                            input string reset, input string clock);
+    if (!level)
+      return $sformatf("%s low at %0d %s edges", reset, low_edges, clock);
+    return $sformatf("%s edge %0d after %s rose", clock, high_edges, reset);
+  endfunction
+
   function automatic int unsigned next_random();
     rng_state = rng_state ^ (rng_state << 13);
     rng_state = rng_state ^ (rng_state >> 17);
@@ -432,6 +494,21 @@ module hdr_engine_tb;
            int'(addr[8:2]) < WT_ENTRIES;
   endfunction
 
+  function automatic bit is_crossing(input logic [11:0] addr);
+    return addr[11:2] > 1;
+  endfunction
+
+  // A value that the register can hold, other than 0, its reset value and
+  // the values given
+  function automatic logic [31:0] fresh_value(input logic [11:0] addr, input logic [31:0] avoid0,
+                                              input logic [31:0] avoid1, input logic [31:0] avoid2);
+    logic [31:0] value;
+    do
+      value = 32'(next_random()) & write_mask(addr);
+    while (value == 0 || value == reset_value(addr) || value == avoid0 || value == avoid1 || value == avoid2);
+    return value;
+  endfunction
+
   function automatic logic [31:0] reset_value(input logic [11:0] addr);
     case (addr)
       ADDR_ID:          return ID_VALUE;
@@ -520,11 +597,16 @@ module hdr_engine_tb;
     bit moved;
     int latency;
     int lane;
+    bit unseen;
 
     cycle = cycle + 1;
     moved = 0;
 
-    // Core reset window
+    // Core reset window. The first edge after a pulse that no edge saw is a
+    // reset edge and is not checked, like the first low edge of a longer
+    // pulse.
+    unseen           = core_fall_unseen && rst_n;
+    core_fall_unseen = 0;
     if (!rst_n) begin
       core_low_edges  = core_low_edges + 1;
       core_high_edges = 0;
@@ -534,29 +616,35 @@ module hdr_engine_tb;
       if (core_high_edges < 1000)
         core_high_edges = core_high_edges + 1;
     end
-    if ((!rst_n && core_low_edges >= 2) || (rst_n && core_reset_seen && core_high_edges <= 3)) begin
+    if (unseen) begin
+      dbg_shown_slot   = '0;
+      dbg_shown_col    = '0;
+      dbg_shown_sample = '0;
+    end else if ((!rst_n && core_low_edges >= 2) || (rst_n && core_reset_seen && core_high_edges <= 3)) begin
       if (sin_ready || gyro_ready || mout_valid || dbg_coord_valid || dbg_sample_valid)
-        fail($sformatf("core reset: sin_ready %b gyro_ready %b mout_valid %b dbg %b%b not low",
-                       sin_ready, gyro_ready, mout_valid, dbg_coord_valid, dbg_sample_valid));
+        fail($sformatf("core reset: sin_ready %b gyro_ready %b mout_valid %b dbg %b%b not low (%s)",
+                       sin_ready, gyro_ready, mout_valid, dbg_coord_valid, dbg_sample_valid,
+                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
       if (dbg_coord_slot !== '0 || dbg_coord_col !== '0 || dbg_sample !== '0)
-        fail($sformatf("core reset: dbg_coord_slot %0d dbg_coord_col %0d dbg_sample %04x not 0",
-                       dbg_coord_slot, dbg_coord_col, dbg_sample));
+        fail($sformatf("core reset: dbg_coord_slot %0d dbg_coord_col %0d dbg_sample %04x not 0 (%s)",
+                       dbg_coord_slot, dbg_coord_col, dbg_sample,
+                       reset_edge_text(rst_n, core_low_edges, core_high_edges, "rst_n", "clk")));
       if (dbg_shown_slot != 0 || dbg_shown_col != 0 || dbg_shown_sample != 0)
         dbg_cleared = dbg_cleared + 1;
       dbg_shown_slot   = '0;
       dbg_shown_col    = '0;
       dbg_shown_sample = '0;
     end
-    if (!rst_n)
+    if (!rst_n || unseen)
       gyro_ready_seen = 0;
     else if (gyro_ready)
       gyro_ready_seen = 1;
     if (rst_n && core_reset_seen && core_high_edges == GYRO_READY_CYCLES + 1 && !gyro_ready_seen)
       fail("gyro_ready did not rise within 4 clk cycles after rst_n rose");
-    if (rst_n && core_reset_seen && sin_ready && !sin_ready_allowed)
+    if (rst_n && !unseen && core_reset_seen && sin_ready && !sin_ready_allowed)
       fail("sin_ready high while no frame was started");
 
-    if (rst_n && core_reset_seen) begin
+    if (rst_n && !unseen && core_reset_seen) begin
       // Input beats
       if (sin_valid && sin_ready) begin
         if (sin_from_drain) begin
@@ -689,11 +777,11 @@ module hdr_engine_tb;
     // Next beat and ready
     if (cycle % 64 == 0) begin
       sin_percent_now   = sin_random   ? sin_percent   + random_below(101 - sin_percent)   : 100;
-      ready_percent_now = ready_random ? ready_percent + random_below(101 - ready_percent) : 100;
+      ready_percent_now = ready_random ? ready_percent + random_below(ready_ceiling + 1 - ready_percent) : 100;
     end
     if (!stream_on)
       sin_valid <= 0;
-    else if (sin_valid && !(rst_n && sin_ready))
+    else if (sin_valid && !(rst_n && !unseen && sin_ready))
       ;
     else if (drain_index < drain_end) begin
       sin_valid      <= random_below(100) < sin_percent_now;
@@ -737,7 +825,10 @@ module hdr_engine_tb;
   // ==========================================================================
 
   always @(posedge pclk) begin
-    last_pclk_rise = $realtime;
+    bit unseen;
+    last_pclk_rise  = $realtime;
+    unseen          = apb_fall_unseen && presetn;
+    apb_fall_unseen = 0;
     if (!presetn) begin
       apb_low_edges  = apb_low_edges + 1;
       apb_high_edges = 0;
@@ -747,14 +838,49 @@ module hdr_engine_tb;
       if (apb_high_edges < 1000)
         apb_high_edges = apb_high_edges + 1;
     end
-    if ((!presetn && apb_low_edges >= 2) || (presetn && apb_reset_seen && apb_high_edges <= 3)) begin
+    if (unseen)
+      ;
+    else if ((!presetn && apb_low_edges >= 2) || (presetn && apb_reset_seen && apb_high_edges <= 3)) begin
       if (apb_pready || apb_pslverr || apb_prdata != 0 || apb_irq)
-        fail($sformatf("APB reset: pready %b pslverr %b prdata %08x irq %b not 0",
-                       apb_pready, apb_pslverr, apb_prdata, apb_irq));
+        fail($sformatf("APB reset: pready %b pslverr %b prdata %08x irq %b not 0 (%s)",
+                       apb_pready, apb_pslverr, apb_prdata, apb_irq,
+                       reset_edge_text(presetn, apb_low_edges, apb_high_edges, "presetn", "pclk")));
     end else if (presetn && apb_reset_seen && apb_pready && !(apb_psel && apb_penable))
       fail("apb_pready high outside an access phase");
   end
 
+  // Interrupt level against the register image
+  always @(posedge pclk) begin
+    logic [3:0] enabled;
+    string      outcome;
+    enabled = image_status[3:0] & shadow[ADDR_IRQ_ENABLE[11:2]][3:0];
+    outcome = "an interrupt lost";
+    if (apb_irq)
+      outcome = "an interrupt that no transfer asked for";
+    if (irq_grace > 0)
+      irq_grace = irq_grace - 1;
+    else if (irq_watch && presetn && apb_irq !== (enabled[3:1] != 0))
+      fail($sformatf("apb_irq %b with STATUS %08x and IRQ_ENABLE %08x, %s, after the %s",
+                     apb_irq, image_status, shadow[ADDR_IRQ_ENABLE[11:2]], outcome, pulse_what));
+  end
+
+  // A reset pulse that no clock edge sees still opens the reset windows
+  always @(negedge rst_n) begin
+    crossing_done    = 0;
+    core_fall_unseen = 1;
+    core_high_edges  = 0;
+    core_reset_seen  = 1;
+    hold_pending     = 0;
+    gyro_ready_seen  = 0;
+  end
+
+  always @(negedge presetn) begin
+    crossing_done   = 0;
+    apb_fall_unseen = 1;
+    apb_high_edges  = 0;
+    apb_reset_seen  = 1;
+  end
+
   // ==========================================================================
   // Timing helpers
   // ==========================================================================
@@ -791,19 +917,26 @@ module hdr_engine_tb;
   // APB master
   // ==========================================================================
 
-  // One access; now = 1 raises apb_psel at once instead of after the next edge.
+  // One access; now = 1 raises apb_psel at once instead of after the next
+  // edge. An abort frees the bus and ends the aborted call at once.
   task automatic apb_access(input bit write, input logic [11:0] addr,
                             input logic [31:0] wdata, input bit now);
+    int owner;
     if (apb_active)
       fail("testbench issued two APB accesses at once");
+    apb_owner = apb_owner + 1;
+    owner     = apb_owner;
     apb_done  = 0;
     apb_err   = 0;
     apb_rdata = '0;
     apb_edges = 0;
-    apb_abort = 0;
     if (!now) begin
-      @(posedge pclk);
+      @(posedge pclk or apb_aborted);
+      if (owner != apb_owner)
+        return;
       #(DRIVE_NS);
+      if (owner != apb_owner)
+        return;
     end
     apb_active  = 1;
     apb_psel    = 1;
@@ -812,10 +945,10 @@ module hdr_engine_tb;
     apb_paddr   = addr;
     apb_pwdata  = wdata;
     forever begin
-      @(posedge pclk);
+      @(posedge pclk or apb_aborted);
+      if (owner != apb_owner)
+        return;
       apb_edges = apb_edges + 1;
-      if (apb_abort)
-        break;
       if (apb_penable && apb_pready) begin
         apb_rdata = apb_prdata;
         apb_err   = apb_pslverr;
@@ -825,10 +958,15 @@ module hdr_engine_tb;
       if (apb_edges > APB_TIMEOUT_EDGES)
         fail($sformatf("APB %s of %03x got no apb_pready", write ? "write" : "read", addr));
       #(DRIVE_NS);
-      if (!apb_abort)
-        apb_penable = 1;
+      if (owner != apb_owner)
+        return;
+      apb_penable = 1;
     end
+    if (!apb_err && is_crossing(addr))
+      crossing_done = crossing_done + 1;
     #(DRIVE_NS);
+    if (owner != apb_owner)
+      return;
     apb_psel    = 0;
     apb_penable = 0;
     apb_active  = 0;
@@ -929,9 +1067,11 @@ module hdr_engine_tb;
   endtask
 
   task automatic abort_apb_master();
-    apb_abort   = 1;
+    apb_owner   = apb_owner + 1;
     apb_psel    = 0;
     apb_penable = 0;
+    apb_active  = 0;
+    -> apb_aborted;
   endtask
 
   task automatic reset_both_idle();
@@ -1283,7 +1423,7 @@ module hdr_engine_tb;
       end
       "apb",
       "reset_apb": begin
-        apb_write(ADDR_IRQ_ENABLE, 32'h2);
+        apb_write(ADDR_IRQ_ENABLE, pulse_mid ? 32'hC : 32'h2);
         expect_irq(0, 0, "before the first frame");
       end
       "reset_core",
@@ -1332,10 +1472,17 @@ module hdr_engine_tb;
     case (test_name)
       "align":      align_last_frame();
       "apb":        apb_last_frame();
-      "reset_apb":  apb_reset_trials();
+      "reset_apb": begin
+        if (pulse_mid)
+          pulse_window(cut);
+        else
+          apb_reset_trials();
+      end
       "reset_core",
       "reset_both": begin
-        if (cut_kind != CUT_NONE) begin
+        if (pulse_mid)
+          pulse_window(cut);
+        else if (cut_kind != CUT_NONE) begin
           cut_traffic();
           cut = 1;
         end
@@ -1801,6 +1948,499 @@ module hdr_engine_tb;
     apb_expect(ADDR_DEBUG, reset_value(ADDR_DEBUG), "DEBUG after a write during a core reset");
   endtask
 
+  // ==========================================================================
+  // Reset pulses
+  // ==========================================================================
+
+  // Under one clk cycle, one to three clk cycles, under one pclk cycle, one
+  // to five pclk cycles, 31 clk cycles and the minimum of both clocks
+  function automatic real pulse_length(input int index);
+    case (index)
+      0:       return 0.4 * clk_period_ns;
+      1:       return clk_period_ns;
+      2:       return 2.0 * clk_period_ns;
+      3:       return 3.0 * clk_period_ns;
+      4:       return 0.7 * PCLK_NS;
+      5:       return PCLK_NS;
+      6:       return 2.0 * PCLK_NS;
+      7:       return 16.0 * clk_period_ns;
+      8:       return 4.0 * PCLK_NS;
+      9:       return (RESET_PCLK_CYCLES - 1) * PCLK_NS;
+      10:      return (RESET_CLK_CYCLES - 1) * clk_period_ns;
+      default: return reset_min_ns;
+    endcase
+  endfunction
+
+  function automatic string pulse_name(input pulse_kind_t which);
+    case (which)
+      PULSE_APB:  return "presetn";
+      PULSE_CORE: return "rst_n";
+      default:    return "presetn and rst_n";
+    endcase
+  endfunction
+
+  // Reset edges are kept 40 ps away from every clock edge, because zero-delay
+  // simulation would otherwise order them against the clock at random.
+  function automatic real clear_of_edges(input real at);
+    real half;
+    real phase;
+    bit  near;
+    half = clk_period_ns / 2.0;
+    do begin
+      phase = at - half * $floor(at / half);
+      near  = phase < 0.04 || phase > half - 0.04;
+      phase = at - pclk_phase_ns - PCLK_NS / 2.0 * $floor((at - pclk_phase_ns) / (PCLK_NS / 2.0));
+      near  = near || phase < 0.04 || phase > PCLK_NS / 2.0 - 0.04;
+      if (near)
+        at = at + 0.02;
+    end while (near);
+    return at;
+  endfunction
+
+  function automatic string access_name(input bit write);
+    if (write)
+      return "write";
+    return "read";
+  endfunction
+
+  // A crossing transfer that completes sooner than any uninterrupted one
+  // took an acknowledge meant for another transfer. The interrupt may move
+  // while a write to STATUS or IRQ_ENABLE is still in flight.
+  task automatic pulse_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
+                              input bit now, input int min_edges);
+    bit moves_irq;
+    moves_irq = write && (addr == ADDR_STATUS || addr == ADDR_IRQ_ENABLE);
+    if (moves_irq)
+      irq_grace = 1 << 20;
+    apb_access(write, addr, data, now);
+    if (moves_irq)
+      irq_grace = IRQ_RISE_EDGES + 1;
+    if (apb_err)
+      pulse_refused = pulse_refused + 1;
+    else if (!is_crossing(addr))
+      pulse_local = pulse_local + 1;
+    else begin
+      pulse_crossing = pulse_crossing + 1;
+      if (apb_edges < min_edges)
+        fail($sformatf("%s of %03x completed after %0d pclk edges, sooner than an uninterrupted crossing transfer",
+                       access_name(write), addr, apb_edges));
+      if (min_edges == crossing_floor && apb_edges < pulse_edges_min)
+        pulse_edges_min = apb_edges;
+      if (min_edges == crossing_floor && apb_edges > pulse_edges_max)
+        pulse_edges_max = apb_edges;
+    end
+  endtask
+
+  function automatic void add_op(input op_kind_t kind, input logic [11:0] addr, input logic [31:0] data);
+    op_kind[op_count] = kind;
+    op_addr[op_count] = addr;
+    op_data[op_count] = data;
+    op_count = op_count + 1;
+  endfunction
+
+  // Every register against the image. While the frame runs, STATUS and
+  // FRAME_COUNT show it running or just done, and the tables are closed.
+  function automatic void add_image_ops();
+    logic [11:0] addr;
+    for (int i = 0; i < REGISTER_COUNT; i++) begin
+      addr = REGISTERS[i];
+      if (image_running && (addr == ADDR_STATUS || addr == ADDR_FRAME_COUNT))
+        add_op(OP_RUNNING, addr, '0);
+      else if (addr == ADDR_STATUS)
+        add_op(OP_READ, addr, image_status);
+      else if (addr == ADDR_FRAME_COUNT)
+        add_op(OP_READ, addr, image_frames);
+      else if (addr == ADDR_BRIDGE)
+        add_op(OP_READ, addr, '0);
+      else
+        add_op(OP_READ, addr, shadow[addr[11:2]]);
+    end
+    if (!image_running) begin
+      addr = table_address(pulse_choice % 3, pulse_choice * 5 % WT_ENTRIES);
+      add_op(OP_READ, addr, shadow[addr[11:2]]);
+    end
+  endfunction
+
+  task automatic run_ops(input string what);
+    int  tries;
+    bit  done_seen;
+    done_seen = 0;
+    for (int i = 0; i < op_count; i++) begin
+      tries = 0;
+      do begin
+        pulse_access(op_kind[i] == OP_WRITE, op_addr[i],
+                     op_kind[i] == OP_WRITE ? op_data[i] : 32'(next_random()), 1, crossing_floor);
+        tries = tries + 1;
+      end while (op_kind[i] == OP_BRIDGE && !apb_err && apb_rdata != 0 && tries < 20);
+      if (apb_err)
+        fail($sformatf("%s: %s of %03x completed with apb_pslverr", what,
+                       access_name(op_kind[i] == OP_WRITE), op_addr[i]));
+      case (op_kind[i])
+        OP_WRITE:
+          shadow_write(op_addr[i], op_data[i]);
+        OP_READ:
+          if (apb_rdata !== op_data[i])
+            fail($sformatf("%s: register %03x read %08x, expected %08x", what, op_addr[i], apb_rdata, op_data[i]));
+        OP_BRIDGE:
+          if (apb_rdata != 0)
+            fail($sformatf("%s: BRIDGE.CORE_RESET stayed 1 after rst_n rose", what));
+        default:
+          if (op_addr[i] == ADDR_STATUS) begin
+            done_seen = apb_rdata[1];
+            if ((apb_rdata[1:0] != 2'b01 && apb_rdata[1:0] != 2'b10) || (apb_rdata & ~32'h3 & ~expected_status) != 0)
+              fail($sformatf("%s: STATUS read %08x while the frame runs or has just ended", what, apb_rdata));
+          end else if (apb_rdata > 1 || (done_seen && apb_rdata != 1))
+            fail($sformatf("%s: FRAME_COUNT read %08x in the first frame, FRAME_DONE %b", what, apb_rdata, done_seen));
+      endcase
+    end
+    op_count = 0;
+  endtask
+
+  task automatic start_gyro_replay();
+    if (!gyro_mem[gyro_first[0]][79])
+      fail($sformatf("case %s: the first gyro record does not restart the track, so the records cannot be sent again",
+                     case_name));
+    gyro_replay      = 1;
+    gyro_replay_busy = 1;
+    fork
+      begin
+        int record;
+        record = 0;
+        while (gyro_replay) begin
+          send_gyro(gyro_first[0] + record, 1);
+          record = (record + 1) % gyro_count[0];
+        end
+        gyro_replay_busy = 0;
+      end
+    join_none
+  endtask
+
+  task automatic stop_gyro_replay();
+    gyro_replay = 0;
+    wait (!gyro_replay_busy);
+  endtask
+
+  // One pulse in the given cycle of a crossing transfer to a staged register
+  // or table entry, with the next access selected in the first pclk cycle
+  // after the release. The register written last holds a value that neither
+  // its reset nor a repeated transfer would leave, and the register read
+  // last before it holds another value, so a repeated access or a taken
+  // acknowledge of another transfer shows in the data.
+  task automatic pulse_trial(input pulse_kind_t which, input int length_index, input int offset,
+                             input bit write_last, input bit odd, input bit mid);
+    logic [11:0] target;
+    logic [11:0] other;
+    logic [31:0] previous;
+    logic [31:0] written;
+    logic [31:0] other_value;
+    logic [31:0] next_value;
+    string       what;
+    bit          core;
+    bit          apb;
+    bit          done_at_assert;
+    bit          ready_at_assert;
+    bit          caught;
+    bit          first_cycle;
+    bit          follow_write;
+    logic [11:0] follow_addr;
+    int          min_edges;
+    real         fall_at;
+    real         rise_at;
+
+    core = which != PULSE_APB;
+    apb  = which != PULSE_CORE;
+    what = $sformatf("%s pulse of %0.2f ns after edge %0d of a %s", pulse_name(which),
+                     pulse_length(length_index), offset, access_name(write_last));
+    pulse_what = what;
+
+    // Registers of the trial
+    pulse_choice = pulse_choice + 1;
+    other        = TARGETS[(pulse_choice + 4) % TARGET_COUNT];
+    if (!mid && pulse_choice % 5 == 4)
+      target = table_address(pulse_choice % 3, pulse_choice * 7 % WT_ENTRIES);
+    else if (!mid && which == PULSE_APB && pulse_choice % 5 == 2)
+      target = ADDR_IRQ_ENABLE;
+    else
+      target = TARGETS[pulse_choice % TARGET_COUNT];
+
+    // Distinct values, and the parity of crossing transfers since the reset
+    other_value = shadow[other[11:2]];
+    if (other_value == 0 || other_value == reset_value(other)) begin
+      other_value = fresh_value(other, shadow[target[11:2]], 0, 0);
+      add_op(OP_WRITE, other, other_value);
+    end
+    previous = fresh_value(target, shadow[target[11:2]], other_value, 0);
+    add_op(OP_WRITE, target, previous);
+    if ((crossing_done + op_count + 1) % 2 != int'(odd))
+      add_op(OP_READ, target, previous);
+    add_op(OP_READ, other, other_value);
+    run_ops({what, ": before the pulse"});
+    written    = fresh_value(target, previous, other_value, 0);
+    next_value = fresh_value(target, previous, written, other_value);
+
+    // The pulse. presetn ends the transfer at once, rst_n alone lets it run.
+    irq_grace = 1 << 20;
+    fork
+      apb_access(write_last, target, write_last ? written : ~written, 0);
+      begin
+        wait (apb_active);
+        if (offset < 0)
+          #(0.5);
+        else begin
+          wait_pclk(offset + 1);
+          #(1.3 + 2.4 * random_unit());
+        end
+        fall_at = clear_of_edges($realtime);
+        #(fall_at - $realtime);
+        done_at_assert  = apb_done || !apb_active;
+        ready_at_assert = apb_pready;
+        if (core)
+          rst_n = 0;
+        if (apb)
+          presetn = 0;
+        if (apb && !done_at_assert)
+          abort_apb_master();
+        pulse_was_mid = mid && gyro_replay && out_armed && out_index > 0 && out_index < total_pixels;
+        if (core) begin
+          core_reset_effects();
+          image_status  = '0;
+          image_frames  = '0;
+          image_running = 0;
+          if (mid)
+            start_drain();
+        end
+        rise_at = clear_of_edges(fall_at + pulse_length(length_index));
+        #(rise_at - $realtime);
+        if (core)
+          rst_n = 1;
+        if (apb)
+          presetn = 1;
+      end
+    join
+
+    // The transfer that the pulse met
+    pulse_trials = pulse_trials + 1;
+    if (pulse_was_mid)
+      pulse_mid_trials = pulse_mid_trials + 1;
+    caught = !done_at_assert && !ready_at_assert;
+    if (done_at_assert && apb_err)
+      fail($sformatf("%s: the transfer completed before the pulse but with apb_pslverr", what));
+    if (which == PULSE_CORE && caught && !apb_err)
+      fail($sformatf("%s: the transfer in flight at rst_n completed without apb_pslverr", what));
+    if (apb_done && !write_last && apb_rdata !== (apb_err ? 32'h0 : previous))
+      fail($sformatf("%s: the read completed with %08x and apb_pslverr %b", what, apb_rdata, apb_err));
+    if (apb_done && !apb_err && write_last && !core)
+      shadow_write(target, written);
+
+    // The first access after the release, or right after a transfer that
+    // rst_n alone left running
+    first_cycle  = last_pclk_rise < rise_at;
+    follow_write = which != PULSE_APB || (write_last && done_at_assert);
+    follow_addr  = which == PULSE_APB && !write_last ? other : target;
+    min_edges    = crossing_floor + (which == PULSE_CORE ? 0 : 1);
+    pulse_access(follow_write, follow_addr, follow_write ? next_value : '0, 1, min_edges);
+    if (which == PULSE_CORE && first_cycle && !apb_err)
+      fail($sformatf("%s: access in the first pclk cycle after rst_n rose completed without apb_pslverr", what));
+    if (which == PULSE_APB && apb_err)
+      fail($sformatf("%s: access in the first pclk cycle after presetn rose completed with apb_pslverr", what));
+    if (follow_write && !apb_err)
+      shadow_write(target, next_value);
+    if (which == PULSE_APB && !write_last && apb_rdata !== other_value)
+      fail($sformatf("%s: read of %03x after the release gave %08x, expected %08x", what, other,
+                     apb_rdata, other_value));
+    if (which == PULSE_APB && write_last && !done_at_assert) begin
+      if (offset < 0 && apb_rdata !== previous)
+        fail($sformatf("%s: the write that presetn met before it started left %03x at %08x, not %08x",
+                       what, target, apb_rdata, previous));
+      if (apb_rdata !== previous && apb_rdata !== written)
+        fail($sformatf("%s: the write cut by presetn left %03x at %08x, neither %08x nor %08x", what,
+                       target, apb_rdata, previous, written));
+      if (apb_rdata === written)
+        pulse_cut_taken = pulse_cut_taken + 1;
+      else
+        pulse_cut_dropped = pulse_cut_dropped + 1;
+      shadow[target[11:2]] = apb_rdata;
+    end
+    if (irq_grace > 3 + IRQ_RISE_EDGES)
+      irq_grace = 3 + IRQ_RISE_EDGES;
+
+    // A repeated write shows in the target, a taken acknowledge in the
+    // reads. Every register is read after the last cycle of each length, and
+    // after each pulse that cuts a frame.
+    if (core)
+      add_op(OP_BRIDGE, ADDR_BRIDGE, '0);
+    add_op(OP_READ, target, shadow[target[11:2]]);
+    add_op(OP_READ, other, shadow[other[11:2]]);
+    if (offset == crossing_floor || (core && mid))
+      add_image_ops();
+    run_ops(what);
+  endtask
+
+  // Every length in every cycle of the transfer while idle, and for presetn
+  // also while a frame runs. The lengths under one pclk cycle, which no pclk
+  // edge may see, then come again in every cycle with the other access.
+  // Resets that cut the frame restart it for each pulse, so they take eight
+  // lengths, from under one clk cycle to the minimum.
+  localparam int SHORT_LENGTHS = 5;
+  localparam int CUT_LENGTHS   = 8;
+  localparam int CUT_LENGTH_INDEX [CUT_LENGTHS] = '{0, 1, 3, 4, 5, 7, 10, 11};
+
+  function automatic int plan_size(input pulse_kind_t which, input bit mid);
+    return mid && which != PULSE_APB ? CUT_LENGTHS : (PULSE_LENGTHS + SHORT_LENGTHS) * (crossing_floor + 2);
+  endfunction
+
+  // The last access turns between a write and a read, and the completed
+  // crossing transfers since the last reset between an even and an odd
+  // number, so that every length and every cycle meets all four
+  task automatic plan_entry(input int index, input bit full, output int length_index, output int offset,
+                            output bit write_last, output bit odd);
+    int cycles;
+    int turn;
+    cycles = crossing_floor + 2;
+    if (full) begin
+      length_index = index / cycles % PULSE_LENGTHS;
+      offset       = index % cycles - 1;
+      turn         = length_index + offset + 1 + (index >= PULSE_LENGTHS * cycles ? 1 : 0);
+      write_last   = turn % 2 == 0;
+      odd          = turn / 2 % 2 == 1;
+    end else begin
+      length_index = CUT_LENGTH_INDEX[index];
+      offset       = index % cycles - 1;
+      write_last   = index % 3 != 2;
+      odd          = index / 2 % 2 == 1;
+    end
+  endtask
+
+  // Hook of a pass: the frame runs while the trials use it
+  task automatic pulse_window(output bit cut);
+    pulse_window_open = 1;
+    wait (!pulse_window_open);
+    cut = pulse_kind != PULSE_APB;
+  endtask
+
+  task automatic pulse_passes(input pulse_kind_t which);
+    bit cut;
+    pulse_passes_busy = 1;
+    while (!pulse_passes_stop) begin
+      if (which == PULSE_APB)
+        reset_both_idle();
+      run_pass(cut);
+      if (which != PULSE_APB && !cut)
+        fail("the reset pulse in mid-traffic did not happen");
+    end
+    pulse_passes_busy = 0;
+  endtask
+
+  // Idle trials, then trials in the frames of passes that run alongside.
+  // A pulse of rst_n cuts its frame. presetn pulses go on while the sink is
+  // slowed down, to the last tenth of the frame.
+  task automatic pulse_runs(input pulse_kind_t which);
+    int length_index;
+    int offset;
+    bit write_last;
+    bit odd;
+    int index;
+    int point;
+    int ready_floor;
+    bit sin_gaps;
+
+    ready_floor = ready_percent;
+    sin_gaps    = sin_random;
+
+    // Shortest uninterrupted crossing transfer, one edge of synchronizer
+    // phase below the shortest seen
+    measure_transfer(ADDR_TRACK_ORIGIN);
+    crossing_floor = apb_transfer_edges;
+    for (int i = 0; i < 8; i++) begin
+      measure_transfer(TARGETS[i]);
+      if (apb_transfer_edges < crossing_floor)
+        crossing_floor = apb_transfer_edges;
+    end
+    image_status  = which == PULSE_APB ? expected_status | 32'h2 : '0;
+    image_frames  = which == PULSE_APB ? 32'(frames) : '0;
+    image_running = 0;
+    irq_watch     = 1;
+    for (int mid = 0; mid < 2; mid++) begin
+      index = 0;
+      if (mid == 1) begin
+        irq_watch         = 0;
+        pulse_mid         = 1;
+        pulse_passes_stop = 0;
+        if (which != PULSE_APB) begin
+          cut_kind   = CUT_PULSE;
+          sin_random = 0;
+        end
+        fork
+          pulse_passes(which);
+        join_none
+        wait (pulse_passes_busy);
+      end
+      while (index < plan_size(which, mid == 1)) begin
+        if (mid == 1) begin
+          wait (pulse_window_open);
+          if (which == PULSE_APB) begin
+            ready_percent     = 2;
+            ready_ceiling     = 6;
+            ready_percent_now = 2;
+          end
+          start_gyro_replay();
+          point = which == PULSE_APB ? 0 : total_beats * (30 + random_below(40)) / 100;
+          while (out_index == 0 || in_index < point)
+            @(posedge clk);
+          image_running = which == PULSE_APB;
+          irq_watch     = 1;
+        end
+        do begin
+          plan_entry(index, which == PULSE_APB || mid == 0, length_index, offset, write_last, odd);
+          pulse_trial(which, length_index, offset, write_last, odd, mid == 1);
+          if (mid == 0 || pulse_was_mid)
+            index = index + 1;
+          else if (which != PULSE_APB)
+            fail($sformatf("%s pulse %0d came while no frame ran", pulse_name(which), index));
+        end while (mid == 1 && which == PULSE_APB && index < plan_size(which, 1) &&
+                   out_index < total_pixels * 9 / 10);
+        if (mid == 1) begin
+          irq_watch         = 0;
+          image_running     = 0;
+          ready_percent     = ready_floor;
+          ready_ceiling     = 100;
+          ready_percent_now = ready_floor;
+          stop_gyro_replay();
+          if (index >= plan_size(which, 1))
+            pulse_passes_stop = 1;
+          pulse_window_open = 0;
+        end
+      end
+    end
+    wait (!pulse_passes_busy);
+    irq_watch     = 0;
+    pulse_mid     = 0;
+    cut_kind      = CUT_NONE;
+    sin_random    = sin_gaps;
+
+    $display("%s pulses: %0d trials, %0d of them in mid-traffic, %0d lengths in %0d cycles of crossing transfers of %0d to %0d edges",
+             pulse_name(which), pulse_trials, pulse_mid_trials, PULSE_LENGTHS, crossing_floor + 2,
+             pulse_edges_min, pulse_edges_max);
+    $display("%s pulses: %0d accesses counted at the clk side, each from one transfer (%0d completed, %0d cut writes taken), %0d cut writes dropped, %0d refused with apb_pslverr, %0d to ID and BRIDGE",
+             pulse_name(which), pulse_crossing + pulse_cut_taken, pulse_crossing, pulse_cut_taken,
+             pulse_cut_dropped, pulse_refused, pulse_local);
+  endtask
+
+  // The sweep runs in a process of its own, because the simulator builds a
+  // task into every place that calls it
+  initial
+    forever begin
+      wait (pulse_request);
+      pulse_runs(pulse_kind);
+      pulse_request = 0;
+    end
+
+  task automatic sweep_pulses(input pulse_kind_t which);
+    pulse_kind    = which;
+    pulse_request = 1;
+    wait (!pulse_request);
+  endtask
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1930,6 +2570,7 @@ module hdr_engine_tb;
         set_traffic(1, 80, 1, 60);
         core_reset_trials();
         core_reset_held();
+        sweep_pulses(PULSE_CORE);
         cut_kind = CUT_CORE;
         run_pass(cut);
         if (!cut)
@@ -1941,10 +2582,12 @@ module hdr_engine_tb;
         set_traffic(1, 80, 1, 60);
         run_pass(cut);
         apb_reset_with_irq();
+        sweep_pulses(PULSE_APB);
       end
       "reset_both": begin
         set_traffic(1, 80, 1, 60);
         both_reset_trials();
+        sweep_pulses(PULSE_BOTH);
         cut_kind = CUT_BOTH_CORE_FIRST;
         run_pass(cut);
         if (!cut)
