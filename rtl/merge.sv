// ==========================================================================
// merge.sv     Three-exposure merge with smoothed table weights
// ==========================================================================

module merge #(
  parameter int WT_ENTRIES = 32
) (
  input  logic             clk,
  input  logic             core_rst,
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic [2:0][15:0] cfg_gain,

  input  logic             smp_valid,
  input  logic [2:0][15:0] smp,

  output logic             mout_valid,
  input  logic             mout_ready,
  output logic             mout_first,
  output logic [23:0]      mout_data,

  output logic             pos_retire,
  output logic [6:0]       fifo_count,

  input  logic             tbl_req,
  input  logic             tbl_write,
  input  logic [1:0]       tbl_exp,
  input  logic [6:0]       tbl_index,
  input  logic [7:0]       tbl_wdata,
  output logic             tbl_ack,
  output logic [7:0]       tbl_rdata
);

  localparam int INDEX_WIDTH = $clog2(WT_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(hdr_pkg::FIFO_DEPTH + 1);

  // What leaves the merge when a sample's position enters the window
  localparam logic [1:0] SLOT_NONE  = 2'd0;
  localparam logic [1:0] SLOT_DROP  = 2'd1;
  localparam logic [1:0] SLOT_WRITE = 2'd2;
  localparam logic [1:0] SLOT_LAST  = 2'd3;

  localparam logic [7:0] ENTRY_SCALE = WT_ENTRIES[7:0];

  logic [7:0]             position;
  logic [1:0]             entry_slot;
  logic                   scale_valid;
  logic [1:0]             scale_slot;
  logic                   index_valid;
  logic [1:0]             index_slot;
  logic                   table_read;
  logic [2:0]             table_write;
  logic [2:0][7:0]        read_weight;
  logic                   read_pending;
  logic [1:0]             read_exposure;
  logic [7:0]             read_result;
  logic                   window_fire;
  logic [1:0]             window_slot;
  logic [2:0][1:0]        smooth_slot;
  logic [2:0][7:0]        smoothed;
  logic [2:0][23:0]       normalized;
  logic [1:0]             sum_slot;
  logic [9:0]             sum_remainder;
  logic [23:0]            sum_numerator;
  logic [9:0]             sum_divisor;
  logic [11:0]            sum_divisor_triple;
  logic [1:0]             divided_slot;
  logic [23:0]            quotient;
  logic [COUNT_WIDTH-1:0] count;
  logic [2:0]             retire_arrivals;
  logic [2:0]             retire_total;
  logic [1:0]             retire_backlog;

  // ==========================================================================
  // Position in the row
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst || frame_start) begin
      position <= '0;
    end else if (smp_valid) begin
      position <= position == 8'(hdr_pkg::POSITIONS - 1) ? '0 : position + 1'b1;
    end
  end

  // A sample at position p releases the window centre p - 2. Guards 0 and 1
  // leave with their own samples, and the last sample of the row carries
  // out the last centre together with both trailing guards.
  always_comb begin
    if (position < 8'(hdr_pkg::GUARD)) begin
      entry_slot = SLOT_DROP;
    end else if (position < 8'(2 * hdr_pkg::GUARD)) begin
      entry_slot = SLOT_NONE;
    end else if (position == 8'(hdr_pkg::POSITIONS - 1)) begin
      entry_slot = SLOT_LAST;
    end else begin
      entry_slot = SLOT_WRITE;
    end
  end

  // ==========================================================================
  // Valid and slot pipeline ahead of the window
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_rst) begin
      scale_valid <= 1'b0;
      index_valid <= 1'b0;
      window_fire <= 1'b0;
    end else begin
      scale_valid <= smp_valid;
      index_valid <= scale_valid;
      window_fire <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_slot <= entry_slot;
    index_slot <= scale_slot;
    if (index_valid) begin
      window_slot <= index_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      smooth_slot <= '0;
    end else begin
      smooth_slot <= {smooth_slot[1:0], window_fire ? window_slot : SLOT_NONE};
    end
  end

  // ==========================================================================
  // Exposure lanes
  // ==========================================================================

  // A register read borrows the index registers, which are idle because
  // reads arrive only while no position is in the merge.
  assign table_read = tbl_req & ~tbl_write;

  for (genvar exposure = 0; exposure < 3; exposure++) begin : g_exposure
    logic [23:0]            product_sum;
    logic [23:0]            product_carry;
    logic [15:0]            scale_sample;
    logic [23:0]            scale_sum;
    logic [23:0]            scale_carry;
    logic [23:0]            scale_total;
    logic [15:0]            index_sample;
    logic [INDEX_WIDTH-1:0] table_index;
    logic [4:0][7:0]        window_weight;
    logic [2:0][15:0]       window_sample;

    // Table index (se * WT_ENTRIES) >> 16
    carry_save_multiplier #(.A_WIDTH(16)) u_scale (
      .a     (smp[exposure]),
      .b     (ENTRY_SCALE),
      .sum   (product_sum),
      .carry (product_carry)
    );

    always_ff @(posedge clk) begin
      scale_sample <= smp[exposure];
      scale_sum    <= product_sum;
      scale_carry  <= product_carry;
    end

    assign scale_total = scale_sum + scale_carry;

    always_ff @(posedge clk) begin
      index_sample <= scale_sample;
      if (table_read) begin
        table_index <= tbl_index[INDEX_WIDTH-1:0];
      end else begin
        table_index <= scale_total[16 +: INDEX_WIDTH];
      end
    end

    // Weight table
    assign table_write[exposure] = tbl_req & tbl_write & (tbl_exp == 2'(exposure));

    weight_table #(.WT_ENTRIES(WT_ENTRIES)) u_table (
      .clk          (clk),
      .core_rst     (core_rst),
      .scan_en      (scan_en),
      .write_enable (table_write[exposure]),
      .write_index  (tbl_index[INDEX_WIDTH-1:0]),
      .write_data   (tbl_wdata),
      .read_index   (table_index),
      .read_data    (read_weight[exposure])
    );

    // Window of five positions. Tap 0 is the newest. The window moves only
    // on a sample, so gaps in smp_valid leave it in place.
    always_ff @(posedge clk) begin
      if (index_valid) begin
        window_weight <= {window_weight[3:0], read_weight[exposure]};
        window_sample <= {window_sample[1:0], index_sample};
      end
    end

    // Smoothing and normalization of the centre position
    weight_smoother u_smoother (
      .clk      (clk),
      .taps     (window_weight),
      .smoothed (smoothed[exposure])
    );

    gain_multiplier u_gain (
      .clk        (clk),
      .sample     (window_sample[2]),
      .gain       (cfg_gain[exposure]),
      .normalized (normalized[exposure])
    );
  end

  // ==========================================================================
  // Register access to the tables
  // ==========================================================================

  // Acknowledged after the write edge, or with the read data
  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_pending <= 1'b0;
      tbl_ack      <= 1'b0;
    end else begin
      read_pending <= table_read;
      tbl_ack      <= (tbl_req & tbl_write) | read_pending;
    end
  end

  always_comb begin
    case (read_exposure)
      2'd0:    read_result = read_weight[0];
      2'd1:    read_result = read_weight[1];
      2'd2:    read_result = read_weight[2];
      default: read_result = 8'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (tbl_req) begin
      read_exposure <= tbl_exp;
    end
    if (read_pending) begin
      tbl_rdata <= read_result;
    end
  end

  // ==========================================================================
  // Weighted sum and divide
  // ==========================================================================

  weighted_sum #(.TAG_WIDTH(2)) u_weighted_sum (
    .clk            (clk),
    .core_rst       (core_rst),
    .in_tag         (smooth_slot[2]),
    .weights        (smoothed),
    .normalized     (normalized),
    .out_tag        (sum_slot),
    .remainder      (sum_remainder),
    .numerator_low  (sum_numerator),
    .divisor        (sum_divisor),
    .divisor_triple (sum_divisor_triple)
  );

  merge_divider #(.TAG_WIDTH(2)) u_divider (
    .clk               (clk),
    .core_rst          (core_rst),
    .in_tag            (sum_slot),
    .in_remainder      (sum_remainder),
    .in_numerator      (sum_numerator),
    .in_divisor        (sum_divisor),
    .in_divisor_triple (sum_divisor_triple),
    .out_tag           (divided_slot),
    .quotient          (quotient)
  );

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  // A frame starts only once every position of the one before has retired,
  // and a position retires no earlier than its FIFO write, so the first
  // write after a frame start is the frame's first pixel.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      first_pending <= 1'b0;
    end else if (frame_start) begin
      first_pending <= 1'b1;
    end else if (divided_slot[1]) begin
      first_pending <= 1'b0;
    end
  end

  output_fifo #(
    .DEPTH (hdr_pkg::FIFO_DEPTH),
    .WIDTH (24)
  ) u_fifo (
    .clk        (clk),
    .core_rst   (core_rst),
    .push       (divided_slot[1]),
    .push_first (first_pending),
    .push_data  (quotient),
    .out_valid  (mout_valid),
    .out_ready  (mout_ready),
    .out_first  (mout_first),
    .out_data   (mout_data),
    .count      (count)
  );

  assign fifo_count = 7'(count);

  // ==========================================================================
  // Position retirement
  // ==========================================================================

  // A slot can retire three positions, so the surplus waits in a backlog
  // and leaves one per cycle. Rows are 196 positions long, so the backlog
  // is empty again before the next row's last slot.
  always_comb begin
    case (divided_slot)
      SLOT_DROP:  retire_arrivals = 3'd1;
      SLOT_WRITE: retire_arrivals = 3'd1;
      SLOT_LAST:  retire_arrivals = 3'(1 + hdr_pkg::GUARD);
      default:    retire_arrivals = 3'd0;
    endcase
  end

  assign retire_total = {1'b0, retire_backlog} + retire_arrivals;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pos_retire     <= 1'b0;
      retire_backlog <= '0;
    end else begin
      pos_retire     <= retire_total != 3'd0;
      retire_backlog <= 2'(retire_total - 3'(retire_total != 3'd0));
    end
  end

endmodule
