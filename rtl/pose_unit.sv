// ==========================================================================
// pose_unit.sv     Gyro integration and row homographies
// ==========================================================================

module pose_unit
  import pose_pkg::*;
(
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             gyro_valid,
  output logic             gyro_ready,
  input  logic [79:0]      gyro_data,

  input  logic             frame_start,
  input  logic             frame_parity,
  input  logic [4:0]       cfg_stripes,
  input  logic [11:0]      cfg_rows,
  input  logic [22:0]      cfg_focal,
  input  logic [22:0]      cfg_inv_focal,
  input  logic [22:0]      cfg_track_origin,
  input  logic [15:0]      cfg_line_step,
  input  logic [2:0][11:0] cfg_row_offset,

  output logic [2:0]       h_valid,
  input  logic [2:0]       h_ready,
  output logic [215:0]     h_data
);

  // Q1.22 constants
  localparam logic [23:0] ONE           = 24'h400000;
  localparam logic [23:0] THREE_HALVES  = 24'h600000;
  localparam logic [23:0] MINUS_HALF    = 24'hE00000;

  // Cycles from one record taken to gyro_ready, so that records are taken
  // at least 64 cycles apart
  localparam logic [5:0]  RECORD_GAP    = 6'd61;

  function automatic logic [23:0] widen(logic [15:0] value);
    return {{8{value[15]}}, value};
  endfunction

  function automatic logic [23:0] expand(logic [15:0] value);
    return {value, 8'd0};
  endfunction

  function automatic logic [15:0] round14(logic [23:0] value);
    return value[23:8] + {15'd0, value[7]};
  endfunction

  // ------------------------------------------------------------------------
  // Gyro record intake
  // ------------------------------------------------------------------------

  logic        gyro_valid_q;
  logic        gyro_restart_q;
  logic [6:0]  gyro_slot_q;
  logic [47:0] gyro_rates_q;

  always_ff @(posedge clk) begin
    gyro_valid_q <= gyro_valid;
    gyro_restart_q <= gyro_data[79];
    gyro_slot_q <= gyro_data[78:72];
    gyro_rates_q <= gyro_data[63:16];
  end

  // gyro_ready is high for single cycles, so a record taken at one edge is
  // seen in the captured pins before the port can accept another.
  logic        ready_q;
  logic        taken;
  logic        record_full;
  logic        release_record;
  logic [5:0]  record_gap;

  assign taken = gyro_valid_q & ready_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_q <= 1'b0;
      gyro_ready <= 1'b0;
      record_full <= 1'b0;
      record_gap <= '0;
    end else begin
      ready_q <= gyro_ready;
      gyro_ready <= !gyro_ready && !taken && !record_full && record_gap == '0;
      if (taken) begin
        record_full <= 1'b1;
      end else if (release_record) begin
        record_full <= 1'b0;
      end
      if (taken) begin
        record_gap <= RECORD_GAP;
      end else if (record_gap != '0) begin
        record_gap <= record_gap - 6'd1;
      end
    end
  end

  // Record register
  logic        record_clk;
  logic        record_restart;
  logic [6:0]  record_slot;
  logic [15:0] record_dx;
  logic [15:0] record_dy;
  logic [15:0] record_dz;

  clock_gate u_record_gate (
    .clk     (clk),
    .enable  (taken),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_restart <= gyro_restart_q;
    record_slot <= gyro_slot_q;
    record_dx <= gyro_rates_q[47:32];
    record_dy <= gyro_rates_q[31:16];
    record_dz <= gyro_rates_q[15:0];
  end

  // ------------------------------------------------------------------------
  // Frame position
  // ------------------------------------------------------------------------

  logic        parity;
  logic        running;
  logic        first;
  logic [4:0]  stripe;
  logic [11:0] row;
  logic [1:0]  exposure;
  logic        last_exposure;
  logic        last_row;
  logic        last_stripe;
  logic [1:0]  next_exposure;
  logic [11:0] next_row;
  logic [12:0] line;
  logic        advance;
  logic        tau_done;

  always_comb begin
    last_exposure = exposure == 2'd2;
    last_row = row == cfg_rows - 12'd1;
    last_stripe = stripe == cfg_stripes - 5'd1;
    next_exposure = last_exposure ? 2'd0 : exposure + 2'd1;
    if (!last_exposure) begin
      next_row = row;
    end else if (last_row) begin
      next_row = '0;
    end else begin
      next_row = row + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      first <= 1'b0;
      stripe <= '0;
      row <= '0;
      exposure <= '0;
    end else if (frame_start) begin
      running <= 1'b1;
      first <= 1'b1;
      stripe <= '0;
      row <= '0;
      exposure <= '0;
    end else begin
      if (tau_done) begin
        first <= 1'b0;
      end
      if (advance) begin
        exposure <= next_exposure;
        row <= next_row;
        if (last_exposure && last_row) begin
          if (last_stripe) begin
            running <= 1'b0;
          end else begin
            stripe <= stripe + 5'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      parity <= frame_parity;
    end
  end

  // Sensor line of the row time that the programs compute next: the
  // current homography before the first one of a frame, else the one after.
  // It is formed in two steps, since its first use comes at least two
  // cycles after a frame start and six after the position advances.
  logic [11:0] line_row;
  logic [1:0]  line_exposure;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      line_row <= '0;
      line_exposure <= '0;
    end else if (first) begin
      line_row <= row;
      line_exposure <= exposure;
    end else begin
      line_row <= next_row;
      line_exposure <= next_exposure;
    end
    line <= {1'b0, line_row} + {1'b0, cfg_row_offset[line_exposure]};
  end

  // Last homography of the frame, registered for the dispatch
  logic at_last;

  always_ff @(posedge clk) begin
    at_last <= last_exposure && last_row && last_stripe;
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  uop_t        uop;
  logic [6:0]  pc;
  logic [6:0]  pc_step;
  logic [6:0]  pc_next;
  logic [6:0]  dispatch;
  logic [6:0]  record_entry;
  logic [6:0]  return_pc;
  logic        return_valid;
  logic        out_busy;
  logic        blocked;
  logic        preempt;
  logic        record_pending;
  logic        frame_done;

  pose_rom u_rom (
    .pc  (pc),
    .uop (uop)
  );

  // A record preempts a homography that waits for the output register.
  // The waiting program holds no live value outside the rotation sums,
  // which the integration does not touch.
  always_comb begin
    blocked = uop.hold & out_busy;
    preempt = blocked & record_full;
    advance = uop.fin;
    tau_done = uop.last & pc[6] & ~uop.fin;
    release_record = uop.track_op == TRACK_WRITE;
    record_pending = record_full & ~release_record;
    frame_done = advance & at_last;
    record_entry = record_restart ? PC_RST : PC_INT;
  end

  always_comb begin
    if (record_pending) begin
      dispatch = record_entry;
    end else if (return_valid) begin
      dispatch = return_pc;
    end else if (running && !frame_done && first && !tau_done) begin
      dispatch = PC_TAU;
    end else if (running && !frame_done) begin
      dispatch = PC_HOM;
    end else begin
      dispatch = PC_IDLE;
    end
  end

  // A frame start abandons any homography program
  always_comb begin
    if (uop.last) begin
      pc_step = dispatch;
    end else if (preempt) begin
      pc_step = record_entry;
    end else if (blocked) begin
      pc_step = pc;
    end else begin
      pc_step = pc + 7'd1;
    end
    pc_next = (frame_start && pc_step[6]) ? PC_IDLE : pc_step;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pc <= PC_IDLE;
      return_valid <= 1'b0;
    end else begin
      pc <= pc_next;
      if (frame_start) begin
        return_valid <= 1'b0;
      end else if (preempt) begin
        return_valid <= 1'b1;
      end else if (uop.last && !record_pending) begin
        return_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (preempt) begin
      return_pc <= pc;
    end
  end

  // ------------------------------------------------------------------------
  // Register file and operands
  // ------------------------------------------------------------------------

  // Entries 0 to 3 hold the integration state q, 4 to 7 the interpolated
  // orientation, 8 to 11 the relative rotation and 12 to 15 the scaled
  // matrix entries. Integration reuses 4 to 7, 12 and 13.
  logic [15:0][23:0] rf;
  logic [63:0]       track_data;
  logic [22:8]       tau;
  logic [22:0]       origin;
  logic [8:0]        weight_a;
  logic [23:0]       operand_a0;
  logic [23:0]       operand_b0;
  logic [23:0]       operand_a1;
  logic [23:0]       operand_b1;
  logic              round0;
  logic              round1;
  logic              low0;
  logic              low1;
  logic              invert0;
  logic              invert1;

  assign origin = {cfg_track_origin[22] ^ parity, cfg_track_origin[21:0]};
  assign weight_a = 9'd256 - {1'b0, tau[15:8]};

  always_comb begin
    case (uop.a0)
      S_Q0:           operand_a0 = rf[0];
      S_Q1:           operand_a0 = rf[1];
      S_Q2:           operand_a0 = rf[2];
      S_Q3:           operand_a0 = rf[3];
      S_T0:           operand_a0 = rf[4];
      S_T1:           operand_a0 = rf[5];
      S_T2:           operand_a0 = rf[6];
      S_T3:           operand_a0 = rf[7];
      S_U0:           operand_a0 = rf[8];
      S_U1:           operand_a0 = rf[9];
      S_U2:           operand_a0 = rf[10];
      S_V0:           operand_a0 = rf[12];
      S_V1:           operand_a0 = rf[13];
      S_V2:           operand_a0 = rf[14];
      S_V3:           operand_a0 = rf[15];
      S_RW:           operand_a0 = expand(track_data[63:48]);
      S_RY:           operand_a0 = expand(track_data[31:16]);
      S_ORIGIN:       operand_a0 = {1'b0, origin};
      S_THREE_HALVES: operand_a0 = THREE_HALVES;
      S_ONE:          operand_a0 = ONE;
      default:        operand_a0 = '0;
    endcase
  end

  always_comb begin
    case (uop.b0)
      S_T0:           operand_b0 = rf[4];
      S_T1:           operand_b0 = rf[5];
      S_T2:           operand_b0 = rf[6];
      S_T3:           operand_b0 = rf[7];
      S_U0:           operand_b0 = rf[8];
      S_U2:           operand_b0 = rf[10];
      S_U3:           operand_b0 = rf[11];
      S_V1:           operand_b0 = rf[13];
      S_DY:           operand_b0 = widen(record_dy);
      S_DZ:           operand_b0 = widen(record_dz);
      S_WEIGHT_A:     operand_b0 = {15'd0, weight_a};
      S_UNIT:         operand_b0 = 24'd1;
      S_FOCAL:        operand_b0 = {1'b0, cfg_focal};
      S_INV_FOCAL:    operand_b0 = {1'b0, cfg_inv_focal};
      S_ONE:          operand_b0 = ONE;
      default:        operand_b0 = '0;
    endcase
  end

  always_comb begin
    case (uop.a1)
      S_Q0:           operand_a1 = rf[0];
      S_Q1:           operand_a1 = rf[1];
      S_Q2:           operand_a1 = rf[2];
      S_Q3:           operand_a1 = rf[3];
      S_T1:           operand_a1 = rf[5];
      S_T3:           operand_a1 = rf[7];
      S_U0:           operand_a1 = rf[8];
      S_U1:           operand_a1 = rf[9];
      S_U3:           operand_a1 = rf[11];
      S_V0:           operand_a1 = rf[12];
      S_RX:           operand_a1 = expand(track_data[47:32]);
      S_RZ:           operand_a1 = expand(track_data[15:0]);
      S_BW:           operand_a1 = widen(track_data[63:48]);
      S_BX:           operand_a1 = widen(track_data[47:32]);
      S_BY:           operand_a1 = widen(track_data[31:16]);
      S_BZ:           operand_a1 = widen(track_data[15:0]);
      S_LINE:         operand_a1 = {11'd0, line};
      default:        operand_a1 = '0;
    endcase
  end

  always_comb begin
    case (uop.b1)
      S_T0:           operand_b1 = rf[4];
      S_T1:           operand_b1 = rf[5];
      S_T2:           operand_b1 = rf[6];
      S_T3:           operand_b1 = rf[7];
      S_U1:           operand_b1 = rf[9];
      S_U2:           operand_b1 = rf[10];
      S_U3:           operand_b1 = rf[11];
      S_DX:           operand_b1 = widen(record_dx);
      S_DY:           operand_b1 = widen(record_dy);
      S_DZ:           operand_b1 = widen(record_dz);
      S_WEIGHT_B:     operand_b1 = {16'd0, tau[15:8]};
      S_STEP:         operand_b1 = {8'd0, cfg_line_step};
      S_MINUS_HALF:   operand_b1 = MINUS_HALF;
      default:        operand_b1 = '0;
    endcase
  end

  // The rounding follows from the operands. Products with the conjugated
  // reference components round up, which negates them exactly, and the
  // interpolation weights and the line step take the low half.
  always_comb begin
    round0 = uop.a0 == S_RY;
    round1 = uop.a1 == S_RX || uop.a1 == S_RZ;
    low0 = uop.b0 == S_WEIGHT_A || uop.b0 == S_UNIT;
    low1 = uop.b1 == S_WEIGHT_B || uop.b1 == S_STEP;
    invert0 = uop.sign0 == MINUS;
    invert1 = uop.sign1 == MINUS;
  end

  // ------------------------------------------------------------------------
  // Multipliers
  // ------------------------------------------------------------------------

  logic [23:0] product0;
  logic [23:0] product1;

  pose_multiplier u_multiplier0 (
    .clk       (clk),
    .a         (operand_a0),
    .b         (operand_b0),
    .round_up  (round0),
    .low_half  (low0),
    .shift     (uop.doubled),
    .invert    (invert0),
    .product   (product0)
  );

  pose_multiplier u_multiplier1 (
    .clk       (clk),
    .a         (operand_a1),
    .b         (operand_b1),
    .round_up  (round1),
    .low_half  (low1),
    .shift     (uop.doubled),
    .invert    (invert1),
    .product   (product1)
  );

  // ------------------------------------------------------------------------
  // Adder and write control, four and five stages behind the issue
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic   add;
    logic   fin;
    logic   to_acc1;
    logic   from_acc0;
    logic   from_acc1;
    sign_t  sign0;
    sign_t  sign1;
    dest_t  dest;
  } stage_t;

  stage_t issue;
  stage_t stage [1:5];
  stage_t adder;
  stage_t writer;
  logic   write_enable;

  always_comb begin
    issue.add = uop.add;
    issue.fin = uop.fin;
    issue.to_acc1 = uop.chain == NEW1 || uop.chain == ON1;
    issue.from_acc0 = uop.chain == ON0;
    issue.from_acc1 = uop.chain == ON1;
    issue.sign0 = uop.sign0;
    issue.sign1 = uop.sign1;
    issue.dest = uop.dest;
  end

  // A frame start cancels the completion of a homography in flight. Its
  // other writes land before those of the next program and are harmless.
  function automatic stage_t survive(stage_t s, logic cancel);
    stage_t r;
    r = s;
    r.fin = s.fin & ~cancel;
    return r;
  endfunction

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage[1] <= '0;
      stage[2] <= '0;
      stage[3] <= '0;
      stage[4] <= '0;
      stage[5] <= '0;
    end else begin
      stage[1] <= survive(issue, frame_start);
      stage[2] <= survive(stage[1], frame_start);
      stage[3] <= survive(stage[2], frame_start);
      stage[4] <= survive(stage[3], frame_start);
      stage[5] <= survive(stage[4], frame_start);
    end
  end

  assign adder = stage[4];
  assign writer = stage[5];
  assign write_enable = writer.add;

  // ------------------------------------------------------------------------
  // Adder
  // ------------------------------------------------------------------------

  logic [23:0] acc0_save;
  logic [23:0] acc0_carry;
  logic [23:0] acc1_save;
  logic [23:0] acc1_carry;
  logic [23:0] base_save;
  logic [23:0] base_carry;
  logic [23:0] first_save;
  logic [23:0] first_majority;
  logic [23:0] first_carry;
  logic [23:0] second_save;
  logic [23:0] second_majority;
  logic [23:0] second_carry;
  logic [23:0] pair_save;
  logic [23:0] pair_carry;
  logic [23:0] result;

  // The accumulators are kept in carry-save form, so a continued sum needs
  // no carry propagation before the next line and the full add moves to the
  // write stage. A subtracted product arrives inverted and takes a carry into
  // bit 0 of its carry row. Doubled sums arrive as doubled products and
  // never continue an accumulator.
  always_comb begin
    base_save = (acc0_save & {24{adder.from_acc0}}) | (acc1_save & {24{adder.from_acc1}});
    base_carry = (acc0_carry & {24{adder.from_acc0}}) | (acc1_carry & {24{adder.from_acc1}});

    first_save = base_save ^ base_carry ^ product0;
    first_majority = (base_save & base_carry) | (base_save & product0) | (base_carry & product0);
    first_carry = {first_majority[22:0], adder.sign0 == MINUS};

    second_save = first_save ^ first_carry ^ product1;
    second_majority = (first_save & first_carry) | (first_save & product1) | (first_carry & product1);
    second_carry = {second_majority[22:0], adder.sign1 == MINUS};
  end

  always_ff @(posedge clk) begin
    if (adder.add) begin
      if (adder.to_acc1) begin
        acc1_save <= second_save;
        acc1_carry <= second_carry;
      end else begin
        acc0_save <= second_save;
        acc0_carry <= second_carry;
      end
    end
    pair_save <= second_save;
    pair_carry <= second_carry;
  end

  // Write-back add, carry select at bit 12
  logic [12:0] result_low;
  logic [11:0] result_high;
  logic [11:0] result_high_carry;

  always_comb begin
    result_low = {1'b0, pair_save[11:0]} + {1'b0, pair_carry[11:0]};
    result_high = pair_save[23:12] + pair_carry[23:12];
    result_high_carry = pair_save[23:12] + pair_carry[23:12] + 12'd1;
    result = {result_low[12] ? result_high_carry : result_high, result_low[11:0]};
  end

  // ------------------------------------------------------------------------
  // Register file write
  // ------------------------------------------------------------------------

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic        entry_load;
    logic [23:0] value;

    assign entry_write = write_enable && writer.dest == dest_t'(k + 1);

    if (k >= 4 && k < 8) begin : g_capture
      assign entry_load = entry_write | uop.capture;
    end else begin : g_plain
      assign entry_load = entry_write;
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .reset   (core_rst),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    if (k < 4) begin : g_state
      always_ff @(posedge entry_clk) begin
        if (core_rst) begin
          value <= (k == 0) ? ONE : '0;
        end else begin
          value <= result;
        end
      end
    end else if (k < 8) begin : g_orientation
      always_ff @(posedge entry_clk) begin
        if (uop.capture) begin
          value <= widen(track_data[63 - 16 * (k - 4) -: 16]);
        end else begin
          value <= result;
        end
      end
    end else begin : g_temporary
      always_ff @(posedge entry_clk) begin
        value <= result;
      end
    end

    assign rf[k] = value;
  end

  // Row time
  logic tau_clk;
  logic tau_load;

  assign tau_load = write_enable && writer.dest == D_TAU;

  clock_gate u_tau_gate (
    .clk     (clk),
    .enable  (tau_load),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (tau_clk)
  );

  always_ff @(posedge tau_clk) begin
    tau <= result[22:8];
  end

  // ------------------------------------------------------------------------
  // Homography output
  // ------------------------------------------------------------------------

  // Slot 0 is H00 at the top of h_data, slot 8 is H22 at the bottom
  for (genvar k = 0; k < 9; k++) begin : g_slot
    logic        slot_clk;
    logic        slot_load;
    logic [23:0] value;

    assign slot_load = write_enable && writer.dest == dest_t'(int'(D_H00) + k);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (slot_load),
      .reset   (core_rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= result;
    end

    assign h_data[215 - 24 * k -: 24] = value;
  end

  logic [1:0] out_exposure;
  logic       transfer;

  assign transfer = |(h_valid & h_ready);

  always_ff @(posedge clk) begin
    if (core_rst || frame_start) begin
      out_busy <= 1'b0;
      h_valid <= '0;
    end else begin
      if (uop.fin) begin
        out_busy <= 1'b1;
      end else if (transfer) begin
        out_busy <= 1'b0;
      end
      if (writer.fin) begin
        h_valid <= 3'b001 << out_exposure;
      end else if (transfer) begin
        h_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (uop.fin) begin
      out_exposure <= exposure;
    end
  end

  // ------------------------------------------------------------------------
  // Track memory
  // ------------------------------------------------------------------------

  logic        track_enable;
  logic        track_write;
  logic [6:0]  track_address;
  logic [63:0] track_word;

  always_comb begin
    track_enable = uop.track_op != TRACK_IDLE;
    track_write = uop.track_op == TRACK_WRITE;
    case (uop.track_at)
      AT_ENTRY: track_address = tau[22:16];
      AT_NEXT:  track_address = tau[22:16] + 7'd1;
      AT_REF:   track_address = origin[22:16];
      default:  track_address = record_slot;
    endcase
    track_word = {round14(rf[0]), round14(rf[1]), round14(rf[2]), round14(rf[3])};
  end

  sram_track u_track (
    .rd_out  (track_data),
    .addr_in (track_address),
    .we_in   (track_write),
    .wd_in   (track_word),
    .clk     (clk),
    .ce_in   (track_enable)
  );

endmodule
