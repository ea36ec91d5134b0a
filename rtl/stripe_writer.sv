// ==========================================================================
// stripe_writer.sv     Stripe input register and word-group staging
// ==========================================================================

module stripe_writer (
  input  logic              clk,
  input  logic              core_rst,
  input  logic              scan_en,

  // Stripe input
  input  logic              sin_valid,
  output logic              sin_ready,
  input  logic              sin_first,
  input  logic [63:0]       sin_data,

  // Frame and geometry
  input  logic              frame_start,
  input  logic              in_frame,
  input  logic [4:0]        cfg_stripes,
  input  logic [11:0]       cfg_rows,

  // Head word group, one word per exposure
  output logic              grp_valid,
  output logic [2:0][127:0] grp_data,
  input  logic              wr_go
);

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic        input_clk;
  logic        in_valid;
  logic        in_ready;
  logic        in_first;
  logic [63:0] in_data;
  logic        beat;
  logic        seeking;
  logic        take;

  clock_gate u_input_gate (
    .clk     (clk),
    .enable  (sin_ready),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  // The pins go straight to flip-flops. A beat was taken when the registered
  // valid meets the ready that was driven at the same edge.
  always_ff @(posedge clk) begin
    in_valid <= sin_valid;
  end

  always_ff @(posedge input_clk) begin
    in_first <= sin_first;
    in_data  <= sin_data;
  end

  always_ff @(posedge clk) begin
    if (core_rst)
      in_ready <= 1'b0;
    else
      in_ready <= sin_ready;
  end

  assign beat = in_valid & in_ready;

  // ------------------------------------------------------------------------
  // Frame marker
  // ------------------------------------------------------------------------

  // From each frame start, beats are taken and dropped until one carries
  // the marker. That beat is beat 0, and the marker is ignored after it.
  always_ff @(posedge clk) begin
    if (core_rst || frame_start)
      seeking <= 1'b1;
    else if (beat & in_first)
      seeking <= 1'b0;
  end

  assign take = beat & (~seeking | in_first);

  // ------------------------------------------------------------------------
  // Frame position of the next beat
  // ------------------------------------------------------------------------

  logic [2:0]  beat_index;
  logic [4:0]  group_index;
  logic [11:0] row_index;
  logic [4:0]  stripe_index;
  logic        frame_taken;
  logic [11:0] rows_last;
  logic [4:0]  stripes_last;
  logic        group_last;
  logic        beat_last;
  logic        beat_second_last;

  assign rows_last        = cfg_rows - 12'd1;
  assign stripes_last     = cfg_stripes - 5'd1;
  assign group_last       = (group_index == 5'd31) & (row_index == rows_last) & (stripe_index == stripes_last);
  assign beat_last        = group_last & (beat_index == 3'd5);
  assign beat_second_last = group_last & (beat_index == 3'd4);

  always_ff @(posedge clk) begin
    if (core_rst || frame_start) begin
      beat_index   <= '0;
      group_index  <= '0;
      row_index    <= '0;
      stripe_index <= '0;
      frame_taken  <= 1'b0;
    end else if (take) begin
      if (beat_index == 3'd5) begin
        beat_index  <= '0;
        group_index <= group_index + 5'd1;
        if (group_index == 5'd31) begin
          if (row_index == rows_last) begin
            row_index    <= '0;
            stripe_index <= stripe_index + 5'd1;
          end else begin
            row_index <= row_index + 12'd1;
          end
        end
      end else begin
        beat_index <= beat_index + 3'd1;
      end
      if (beat_last)
        frame_taken <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Staging of two word groups
  // ------------------------------------------------------------------------

  logic [1:0] slot_full;
  logic       head;
  logic       tail;

  logic [1:0][2:0][127:0] stage_data;

  // One gated register per beat position, so that a beat loads without a
  // multiplexer in front of its 64 flip-flops
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar position = 0; position < 6; position++) begin : g_position
      logic        beat_clk;
      logic [63:0] beat_data;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (take & (tail == 1'(slot)) & (beat_index == 3'(position))),
        .reset   (core_rst),
        .scan_en (scan_en),
        .gclk    (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_data <= in_data;
      end

      assign stage_data[slot][position / 2][64 * (position % 2) +: 64] = beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_full <= '0;
      head      <= 1'b0;
      tail      <= 1'b0;
    end else begin
      if (take && beat_index == 3'd5) begin
        slot_full[tail] <= 1'b1;
        tail            <= ~tail;
      end
      if (wr_go) begin
        slot_full[head] <= 1'b0;
        head            <= ~head;
      end
    end
  end

  assign grp_valid = slot_full[head];
  assign grp_data  = head ? stage_data[1] : stage_data[0];

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  // sin_ready is a register, so a beat may still be taken at the next edge
  // and another one at the edge after. Room is therefore counted for the beat
  // in the input register and for both of those, and the frame's count stops
  // two beats ahead. Pops after the next edge are not counted.
  logic [1:0] full_after;
  logic [1:0] pending;
  logic       room;
  logic       frame_open;
  logic       ready_next;

  assign full_after = 2'(slot_full[0]) + 2'(slot_full[1]) - 2'(wr_go);
  assign pending    = 2'(take) + 2'(sin_ready);
  assign room       = (full_after == 2'd0) | ((full_after == 2'd1) & (4'(beat_index) + 4'(pending) <= 4'd5));
  assign frame_open = ~frame_taken & ~(beat_last & (take | sin_ready)) & ~(beat_second_last & take & sin_ready);
  assign ready_next = in_frame & frame_open & room;

  always_ff @(posedge clk) begin
    if (core_rst)
      sin_ready <= 1'b0;
    else
      sin_ready <= ready_next;
  end

endmodule
