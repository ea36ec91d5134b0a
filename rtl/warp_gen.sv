// ==========================================================================
// warp_gen.sv     Warp generator of one exposure
// ==========================================================================

module warp_gen (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  // Frame start and active configuration
  input  logic         frame_start,
  input  logic [4:0]   cfg_stripes,
  input  logic [11:0]  cfg_rows,
  input  logic [11:0]  cfg_cx,
  input  logic [11:0]  cfg_cy,

  // Homography of the next row
  input  logic         h_valid,
  output logic         h_ready,
  input  logic [215:0] h_data,

  // Reciprocal request and result
  output logic         rq_valid,
  input  logic         rq_ready,
  output logic [23:0]  rq_w,
  input  logic         rs_valid,
  input  logic [23:0]  rs_r,

  // Row range of the prepared row
  output logic         rng_valid,
  output logic [11:0]  rng_lo,
  output logic [11:0]  rng_hi,

  // Row start, shared window and position advance
  input  logic         row_start,
  input  logic [11:0]  win_lo,
  input  logic [11:0]  win_hi,
  input  logic         adv,

  // Transport register and clamp events
  output logic [4:0]   tr_slot,
  output logic [7:0]   tr_col,
  output logic [7:0]   tr_fx,
  output logic [7:0]   tr_fy,
  output logic         tr_far_x,
  output logic         tr_far_y,
  output logic         ev_ring_clamp,
  output logic         ev_col_clamp
);

  // Multiplier operations, also the tags of their results
  localparam logic [2:0] OP_S0 = 3'd0;
  localparam logic [2:0] OP_U0 = 3'd1;
  localparam logic [2:0] OP_V0 = 3'd2;
  localparam logic [2:0] OP_KU = 3'd3;
  localparam logic [2:0] OP_KV = 3'd4;

  // Multiplicand sources: homography entries by packed index, then U and V
  localparam logic [3:0] A_H22 = 4'd0;
  localparam logic [3:0] A_H21 = 4'd1;
  localparam logic [3:0] A_H20 = 4'd2;
  localparam logic [3:0] A_H12 = 4'd3;
  localparam logic [3:0] A_H11 = 4'd4;
  localparam logic [3:0] A_H10 = 4'd5;
  localparam logic [3:0] A_H02 = 4'd6;
  localparam logic [3:0] A_H01 = 4'd7;
  localparam logic [3:0] A_H00 = 4'd8;
  localparam logic [3:0] A_U   = 4'd9;
  localparam logic [3:0] A_V   = 4'd10;

  // Chunk sources. The constant gives 16 in byte 0, for H02 << 12 and
  // H12 << 12, and 4 in byte 1, for H22 << 10.
  localparam logic [1:0] B_X     = 2'd0;
  localparam logic [1:0] B_Y     = 2'd1;
  localparam logic [1:0] B_CONST = 2'd2;
  localparam logic [1:0] B_R     = 2'd3;

  // Request sequence
  localparam logic [2:0] REQUEST_IDLE      = 3'd0;
  localparam logic [2:0] REQUEST_FORM      = 3'd1;
  localparam logic [2:0] REQUEST_WAIT      = 3'd2;
  localparam logic [2:0] REQUEST_SEND      = 3'd3;
  localparam logic [2:0] REQUEST_STEP_LOW  = 3'd4;
  localparam logic [2:0] REQUEST_STEP_HIGH = 3'd5;

  // Reciprocal requests outstanding at most, one result slot each
  localparam logic [1:0] CREDITS = 2'd3;

  // ------------------------------------------------------------------------
  // Frame constants
  // ------------------------------------------------------------------------

  logic        frame_setup;
  logic [11:5] image_imax;
  logic [10:0] image_vmax;
  logic [11:0] image_vlimit;
  logic [11:0] rows_last;
  logic [11:0] rows_low;
  logic [4:0]  stripes_last;

  always_ff @(posedge clk) begin
    if (core_rst)
      frame_setup <= 1'b0;
    else
      frame_setup <= frame_start;
  end

  // image_imax holds bits 11:5 of 96 STRIPES - 2, whose bits 4:0 are
  // always 11110
  always_ff @(posedge clk) begin
    if (frame_setup) begin
      image_imax   <= {1'b0, cfg_stripes, 1'b0} + {2'b00, cfg_stripes} - 7'd1;
      image_vmax   <= cfg_rows[11:1] - 11'd2;
      image_vlimit <= {1'b0, cfg_rows[11:1]} - 12'd1;
      rows_last    <= cfg_rows - 12'd1;
      rows_low     <= cfg_rows - 12'd4;
      stripes_last <= cfg_stripes - 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Homography buffers
  // ------------------------------------------------------------------------

  logic         engine_start;
  logic         held_full;
  logic [215:0] held_h;
  logic [215:0] work_h;
  logic         held_clk;
  logic         work_clk;

  assign h_ready = !held_full;

  always_ff @(posedge clk) begin
    if (core_rst)
      held_full <= 1'b0;
    else if (h_valid && !held_full)
      held_full <= 1'b1;
    else if (engine_start)
      held_full <= 1'b0;
  end

  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (h_valid & !held_full),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  clock_gate u_work_gate (
    .clk     (clk),
    .enable  (engine_start),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge held_clk) begin
    held_h <= h_data;
  end

  always_ff @(posedge work_clk) begin
    work_h <= held_h;
  end

  logic [8:0][23:0] work_entry;
  logic [23:0]      h00;
  logic [23:0]      h10;
  logic [23:0]      h20;

  assign work_entry = work_h;
  assign h00        = work_entry[A_H00];
  assign h10        = work_entry[A_H10];
  assign h20        = work_entry[A_H20];

  // ------------------------------------------------------------------------
  // Row and stripe of the row being prepared
  // ------------------------------------------------------------------------

  logic        pending_full;
  logic        range_write;
  logic        engine_live;
  logic        engine_busy;
  logic [4:0]  engine_stripe;
  logic [11:0] engine_row;
  logic [13:0] engine_x;
  logic [13:0] engine_y;
  logic [11:5] engine_base_half;

  assign engine_start = engine_live && !engine_busy && held_full && !pending_full && !frame_setup;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      engine_live <= 1'b0;
      engine_busy <= 1'b0;
    end else begin
      if (frame_setup)
        engine_live <= 1'b1;
      else if (range_write && engine_row == rows_last && engine_stripe == stripes_last)
        engine_live <= 1'b0;
      if (engine_start)
        engine_busy <= 1'b1;
      else if (range_write)
        engine_busy <= 1'b0;
    end
  end

  // X is the centred column of knot 0 (192k - 2 - CX) and Y the centred
  // row. The stripe base column 192k - 32 is kept halved (96k - 16), and
  // only its bits 11:5 are registered, because bits 4:0 are always 10000.
  // Synthesis removes a flip-flop that holds a constant, and the rtl check
  // then finds no partner for it.
  always_ff @(posedge clk) begin
    if (frame_setup) begin
      engine_stripe    <= 5'd0;
      engine_row       <= 12'd0;
      engine_x         <= -14'd2 - {2'b00, cfg_cx};
      engine_y         <= -{2'b00, cfg_cy};
      engine_base_half <= -7'd1;
    end else if (range_write) begin
      if (engine_row == rows_last) begin
        engine_stripe    <= engine_stripe + 5'd1;
        engine_row       <= 12'd0;
        engine_x         <= engine_x + 14'd192;
        engine_y         <= -{2'b00, cfg_cy};
        engine_base_half <= engine_base_half + 7'd3;
      end else begin
        engine_row       <= engine_row + 12'd1;
        engine_y         <= engine_y + 14'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Operation sequence
  // ------------------------------------------------------------------------

  // Per row: S0, U0 and V0 from the homography, then KU and KV for each
  // knot. An operation issues its passes back to back once it may start.
  // S0 includes H22 << 10, so that W is a field of S0 and needs no adder.
  logic        sequence_busy;
  logic [2:0]  sequence_op;
  logic [2:0]  sequence_pass;
  logic [2:0]  sequence_knot;
  logic        op_ready;
  logic        issue;
  logic        u_busy;
  logic        v_busy;
  logic [1:0]  result_count;

  // Pass fields: multiplicand, chunk source, chunk byte, first, shift, last
  logic [10:0] pass_code;
  logic [3:0]  pass_a;
  logic [1:0]  pass_b;
  logic [1:0]  pass_byte;
  logic        pass_first;
  logic        pass_shift;
  logic        pass_last;

  always_comb begin
    case ({sequence_op, sequence_pass})
      {OP_S0, 3'd0}: pass_code = {A_H20, B_X,     2'd1, 3'b100};
      {OP_S0, 3'd1}: pass_code = {A_H21, B_Y,     2'd1, 3'b000};
      {OP_S0, 3'd2}: pass_code = {A_H22, B_CONST, 2'd1, 3'b000};
      {OP_S0, 3'd3}: pass_code = {A_H20, B_X,     2'd0, 3'b010};
      {OP_S0, 3'd4}: pass_code = {A_H21, B_Y,     2'd0, 3'b001};
      {OP_U0, 3'd0}: pass_code = {A_H00, B_X,     2'd1, 3'b100};
      {OP_U0, 3'd1}: pass_code = {A_H01, B_Y,     2'd1, 3'b000};
      {OP_U0, 3'd2}: pass_code = {A_H02, B_CONST, 2'd0, 3'b000};
      {OP_U0, 3'd3}: pass_code = {A_H00, B_X,     2'd0, 3'b010};
      {OP_U0, 3'd4}: pass_code = {A_H01, B_Y,     2'd0, 3'b001};
      {OP_V0, 3'd0}: pass_code = {A_H10, B_X,     2'd1, 3'b100};
      {OP_V0, 3'd1}: pass_code = {A_H11, B_Y,     2'd1, 3'b000};
      {OP_V0, 3'd2}: pass_code = {A_H12, B_CONST, 2'd0, 3'b000};
      {OP_V0, 3'd3}: pass_code = {A_H10, B_X,     2'd0, 3'b010};
      {OP_V0, 3'd4}: pass_code = {A_H11, B_Y,     2'd0, 3'b001};
      {OP_KU, 3'd0}: pass_code = {A_U,   B_R,     2'd2, 3'b100};
      {OP_KU, 3'd1}: pass_code = {A_U,   B_R,     2'd1, 3'b010};
      {OP_KU, 3'd2}: pass_code = {A_U,   B_R,     2'd0, 3'b011};
      {OP_KV, 3'd0}: pass_code = {A_V,   B_R,     2'd2, 3'b100};
      {OP_KV, 3'd1}: pass_code = {A_V,   B_R,     2'd1, 3'b010};
      {OP_KV, 3'd2}: pass_code = {A_V,   B_R,     2'd0, 3'b011};
      default:       pass_code = {A_V,   B_R,     2'd0, 3'b001};
    endcase
  end

  assign {pass_a, pass_b, pass_byte, pass_first, pass_shift, pass_last} = pass_code;

  always_comb begin
    case (sequence_op)
      OP_KU:   op_ready = (result_count != 2'd0) && !u_busy;
      OP_KV:   op_ready = !v_busy;
      default: op_ready = 1'b1;
    endcase
  end

  assign issue = sequence_busy && (sequence_pass != 3'd0 || op_ready);

  always_ff @(posedge clk) begin
    if (core_rst)
      sequence_busy <= 1'b0;
    else if (engine_start)
      sequence_busy <= 1'b1;
    else if (issue && pass_last && sequence_op == OP_KV && sequence_knot == 3'd7)
      sequence_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      sequence_op   <= OP_S0;
      sequence_pass <= 3'd0;
      sequence_knot <= 3'd0;
    end else if (issue && pass_last) begin
      sequence_pass <= 3'd0;
      case (sequence_op)
        OP_S0:   sequence_op <= OP_U0;
        OP_U0:   sequence_op <= OP_V0;
        OP_V0:   sequence_op <= OP_KU;
        OP_KU:   sequence_op <= OP_KV;
        default: sequence_op <= OP_KU;
      endcase
      if (sequence_op == OP_KV)
        sequence_knot <= sequence_knot + 3'd1;
    end else if (issue) begin
      sequence_pass <= sequence_pass + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Pass operands in sign-magnitude form
  // ------------------------------------------------------------------------

  // A negative multiplicand goes as its one's complement, one short of the
  // magnitude, and the multiplier adds the missing chunk. This keeps an
  // adder out of the operand path.
  logic [32:0] u_prime;
  logic [32:0] v_prime;
  logic [23:0] result_head;
  logic [23:0] selected_entry;
  logic [25:0] a_value;
  logic [25:0] a_complement;
  logic [13:0] b_signed;
  logic [13:0] b_absolute;
  logic [23:0] b_magnitude;
  logic        b_negative;
  logic [7:0]  pass_chunk;

  assign selected_entry = work_entry[pass_a];

  always_comb begin
    case (pass_a)
      A_U:     a_value = u_prime[32:7];
      A_V:     a_value = v_prime[32:7];
      default: a_value = {{2{selected_entry[23]}}, selected_entry};
    endcase
  end

  assign a_complement = a_value ^ {26{a_value[25]}};

  assign b_signed   = (pass_b == B_X) ? engine_x : engine_y;
  assign b_absolute = b_signed[13] ? -b_signed : b_signed;
  assign b_negative = !pass_b[1] && b_signed[13];

  always_comb begin
    case (pass_b)
      B_CONST: b_magnitude = 24'h000410;
      B_R:     b_magnitude = result_head;
      default: b_magnitude = {10'd0, b_absolute};
    endcase
  end

  assign pass_chunk = b_magnitude[8 * pass_byte +: 8];

  // ------------------------------------------------------------------------
  // Multiplier
  // ------------------------------------------------------------------------

  logic        product_valid;
  logic [2:0]  product_tag;
  logic [46:0] product;

  warp_multiplier u_multiplier (
    .clk          (clk),
    .core_rst     (core_rst),
    .in_valid     (issue),
    .in_magnitude (a_complement),
    .in_short     (a_value[25]),
    .in_chunk     (pass_chunk),
    .in_negate    (a_value[25] ^ b_negative),
    .in_first     (pass_first),
    .in_shift     (pass_shift),
    .in_last      (pass_last),
    .in_tag       (sequence_op),
    .out_valid    (product_valid),
    .out_tag      (product_tag),
    .out_product  (product)
  );

  // ------------------------------------------------------------------------
  // Knot numerators
  // ------------------------------------------------------------------------

  // U and V are kept shifted right by 5, which leaves U >> 12 and V >> 12
  // unchanged, and step by H00 and H10 from one knot to the next. Each step
  // adds the low 16 bits in one cycle and the high 17 bits in the next.
  logic       u_pending;
  logic       v_pending;
  logic [1:0] u_step;
  logic [1:0] v_step;
  logic       u_carry;
  logic       v_carry;
  logic       knot_u_issued;
  logic       knot_v_issued;

  assign knot_u_issued = issue && pass_last && sequence_op == OP_KU;
  assign knot_v_issued = issue && pass_last && sequence_op == OP_KV;

  assign u_busy = u_pending || u_step != 2'd0;
  assign v_busy = v_pending || v_step != 2'd0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      u_pending <= 1'b0;
      v_pending <= 1'b0;
      u_step    <= 2'd0;
      v_step    <= 2'd0;
    end else begin
      if (engine_start)
        u_pending <= 1'b1;
      else if (product_valid && product_tag == OP_U0)
        u_pending <= 1'b0;
      if (engine_start)
        v_pending <= 1'b1;
      else if (product_valid && product_tag == OP_V0)
        v_pending <= 1'b0;
      if (knot_u_issued)
        u_step <= 2'd1;
      else if (u_step == 2'd1)
        u_step <= 2'd2;
      else
        u_step <= 2'd0;
      if (knot_v_issued)
        v_step <= 2'd1;
      else if (v_step == 2'd1)
        v_step <= 2'd2;
      else
        v_step <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag == OP_U0)
      u_prime <= product[37:5];
    else if (u_step == 2'd1)
      {u_carry, u_prime[15:0]} <= {1'b0, u_prime[15:0]} + {1'b0, h00[15:0]};
    else if (u_step == 2'd2)
      u_prime[32:16] <= u_prime[32:16] + {{9{h00[23]}}, h00[23:16]} + {16'd0, u_carry};
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_tag == OP_V0)
      v_prime <= product[37:5];
    else if (v_step == 2'd1)
      {v_carry, v_prime[15:0]} <= {1'b0, v_prime[15:0]} + {1'b0, h10[15:0]};
    else if (v_step == 2'd2)
      v_prime[32:16] <= v_prime[32:16] + {{9{h10[23]}}, h10[23:16]} + {16'd0, v_carry};
  end

  // ------------------------------------------------------------------------
  // Reciprocal requests
  // ------------------------------------------------------------------------

  // T is (S + (H22 << 10)) >> 5 and steps by H20, so W = T >> 5. At most three
  // requests are outstanding, which the three result slots can hold, so the
  // reciprocal latency is covered by the passes of the knots before.
  logic [2:0]  request_state;
  logic [2:0]  request_knot;
  logic [1:0]  credit;
  logic [32:0] t_prime;
  logic        t_carry;
  logic [22:0] w_clamped;
  logic [22:0] request_w;

  always_comb begin
    if (t_prime[32])
      w_clamped = 23'h200000;
    else if (t_prime[31:28] != 4'd0)
      w_clamped = 23'h7FFFFF;
    else if (t_prime[27:26] == 2'b00)
      w_clamped = 23'h200000;
    else
      w_clamped = t_prime[27:5];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_state <= REQUEST_IDLE;
      rq_valid      <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (product_valid && product_tag == OP_S0)
            request_state <= REQUEST_FORM;
        end
        REQUEST_FORM: begin
          request_state <= REQUEST_WAIT;
        end
        REQUEST_WAIT: begin
          if (credit != CREDITS) begin
            rq_valid      <= 1'b1;
            request_state <= REQUEST_SEND;
          end
        end
        REQUEST_SEND: begin
          if (rq_ready) begin
            rq_valid      <= 1'b0;
            request_state <= (request_knot == 3'd7) ? REQUEST_IDLE : REQUEST_STEP_LOW;
          end
        end
        REQUEST_STEP_LOW: begin
          request_state <= REQUEST_STEP_HIGH;
        end
        default: begin
          request_state <= REQUEST_FORM;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start)
      request_knot <= 3'd0;
    else if (rq_valid && rq_ready)
      request_knot <= request_knot + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (request_state == REQUEST_FORM)
      request_w <= w_clamped;
  end

  assign rq_w = {1'b0, request_w};

  always_ff @(posedge clk) begin
    if (product_valid && product_tag == OP_S0)
      t_prime <= product[37:5];
    else if (request_state == REQUEST_STEP_LOW)
      {t_carry, t_prime[15:0]} <= {1'b0, t_prime[15:0]} + {1'b0, h20[15:0]};
    else if (request_state == REQUEST_STEP_HIGH)
      t_prime[32:16] <= t_prime[32:16] + {{9{h20[23]}}, h20[23:16]} + {16'd0, t_carry};
  end

  // ------------------------------------------------------------------------
  // Reciprocal results
  // ------------------------------------------------------------------------

  // Results arrive without back-pressure, in request order. The head stays
  // until the last pass of KV has read it.
  logic [2:0][23:0] result_slot;
  logic [1:0]       result_write_index;
  logic [1:0]       result_read_index;

  assign result_head = result_slot[result_read_index];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      result_write_index <= 2'd0;
      result_read_index  <= 2'd0;
      result_count       <= 2'd0;
      credit             <= 2'd0;
    end else begin
      if (rs_valid)
        result_write_index <= (result_write_index == 2'd2) ? 2'd0 : result_write_index + 2'd1;
      if (knot_v_issued)
        result_read_index <= (result_read_index == 2'd2) ? 2'd0 : result_read_index + 2'd1;
      result_count <= result_count + {1'b0, rs_valid} - {1'b0, knot_v_issued};
      credit       <= credit + {1'b0, rq_valid & rq_ready} - {1'b0, knot_v_issued};
    end
  end

  always_ff @(posedge clk) begin
    if (rs_valid)
      result_slot[result_write_index] <= rs_r;
  end

  // ------------------------------------------------------------------------
  // Knots
  // ------------------------------------------------------------------------

  logic        knot_valid;
  logic        knot_is_v;
  logic [23:0] knot_value;

  always_ff @(posedge clk) begin
    if (core_rst)
      knot_valid <= 1'b0;
    else
      knot_valid <= product_valid && (product_tag == OP_KU || product_tag == OP_KV);
  end

  always_ff @(posedge clk) begin
    knot_is_v  <= product_tag == OP_KV;
    // Round half up: the reciprocal of 1.0 is one unit low
    knot_value <= product[46:23] + {23'd0, product[22]} + {2'b00, (product_tag == OP_KV) ? cfg_cy : cfg_cx, 10'd0};
  end

  // Differences of successive knots, kept with the first knot for the row
  logic [2:0]  knot_index;
  logic [23:0] last_u;
  logic [23:0] last_v;
  logic [24:0] held_du;
  logic [24:0] held_dv;
  logic        write_go;
  logic [2:0]  write_index;
  logic [24:0] diff_u;
  logic [24:0] diff_v;
  logic [23:0] v_min;
  logic [23:0] v_max;

  assign diff_u = {knot_value[23], knot_value} - {last_u[23], last_u};
  assign diff_v = {knot_value[23], knot_value} - {last_v[23], last_v};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      range_write <= 1'b0;
      write_go    <= 1'b0;
    end else begin
      range_write <= knot_valid && knot_is_v && knot_index == 3'd7;
      write_go    <= knot_valid && knot_is_v;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start)
      knot_index <= 3'd0;
    else if (knot_valid && knot_is_v)
      knot_index <= knot_index + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (knot_valid && !knot_is_v) begin
      last_u  <= knot_value;
      held_du <= diff_u;
    end
  end

  always_ff @(posedge clk) begin
    if (knot_valid && knot_is_v) begin
      last_v      <= knot_value;
      held_dv     <= diff_v;
      write_index <= knot_index;
      if (knot_index == 3'd0 || $signed(knot_value) < $signed(v_min))
        v_min <= knot_value;
      if (knot_index == 3'd0 || $signed(knot_value) > $signed(v_max))
        v_max <= knot_value;
    end
  end

  // ------------------------------------------------------------------------
  // Prepared row
  // ------------------------------------------------------------------------

  // Slot 0 holds the first knot and slot n the differences from knot n-1 to
  // knot n. Each slot is written once per row, in the cycle after its V
  // value, from registered differences.
  logic [23:0]      pending_u0;
  logic [23:0]      pending_v0;
  wire  [6:0][24:0] pending_du;
  wire  [6:0][24:0] pending_dv;
  logic             pending_py;
  logic [11:5]      pending_base_half;
  logic             first_clk;

  clock_gate u_first_gate (
    .clk     (clk),
    .enable  (write_go & (write_index == 3'd0)),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    pending_u0 <= last_u;
    pending_v0 <= last_v;
  end

  for (genvar slot = 1; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [24:0] du;
    logic [24:0] dv;

    clock_gate u_slot_gate (
      .clk     (clk),
      .enable  (write_go & (write_index == 3'(slot))),
      .reset   (core_rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      du <= held_du;
      dv <= held_dv;
    end

    assign pending_du[slot-1] = du;
    assign pending_dv[slot-1] = dv;
  end

  // ------------------------------------------------------------------------
  // Row range
  // ------------------------------------------------------------------------

  logic [14:0] low_row;
  logic [14:0] high_row;

  assign low_row  = {v_min[23], v_min[23:10]} - 15'd1;
  assign high_row = {v_max[23], v_max[23:10]} + 15'd2;

  always_ff @(posedge clk) begin
    if (core_rst)
      pending_full <= 1'b0;
    else if (range_write)
      pending_full <= 1'b1;
    else if (row_start)
      pending_full <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (range_write) begin
      if (low_row[14])
        rng_lo <= 12'd0;
      else if (low_row[13:0] > {2'b00, rows_low})
        rng_lo <= rows_low;
      else
        rng_lo <= low_row[11:0];
      if (high_row[14] || high_row[13:0] < 14'd3)
        rng_hi <= 12'd3;
      else if (high_row[13:0] > {2'b00, rows_last})
        rng_hi <= rows_last;
      else
        rng_hi <= high_row[11:0];
      pending_py        <= engine_row[0];
      pending_base_half <= engine_base_half;
    end
  end

  assign rng_valid = pending_full;

  // ------------------------------------------------------------------------
  // Linear steps and transport register
  // ------------------------------------------------------------------------

  warp_stepper u_stepper (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .row_start      (row_start),
    .win_lo         (win_lo),
    .win_hi         (win_hi),
    .adv            (adv),
    .next_u0        (pending_u0),
    .next_v0        (pending_v0),
    .next_du        (pending_du),
    .next_dv        (pending_dv),
    .next_py        (pending_py),
    .next_base_half (pending_base_half),
    .image_imax     (image_imax),
    .image_vmax     (image_vmax),
    .image_vlimit   (image_vlimit),
    .tr_slot        (tr_slot),
    .tr_col         (tr_col),
    .tr_fx          (tr_fx),
    .tr_fy          (tr_fy),
    .tr_far_x       (tr_far_x),
    .tr_far_y       (tr_far_y),
    .ev_ring_clamp  (ev_ring_clamp),
    .ev_col_clamp   (ev_col_clamp)
  );

endmodule
