// ==========================================================================
// strip_buffer.sv     Circular 32-row strip buffer of one exposure
// ==========================================================================

module strip_buffer (
  input  logic                  clk,
  input  logic                  core_rst,
  input  logic                  scan_en,
  input  logic                  busy,

  // Transport register of the warp generator
  input  logic                  adv,
  input  logic [4:0]            tr_slot,
  input  logic [7:0]            tr_col,
  input  logic [7:0]            tr_fx,
  input  logic [7:0]            tr_fy,
  input  logic                  tr_far_x,
  input  logic                  tr_far_y,

  // Head word group of the stripe writer
  input  logic                  wr_go,
  input  logic [4:0]            wr_slot,
  input  logic [4:0]            wr_word,
  input  logic [127:0]          wr_data,

  // Window register, [bank row][left, right]
  output logic                  win_valid,
  output logic                  win_flip,
  output logic                  win_top_row,
  output logic [1:0][1:0][15:0] win_sample,
  output logic [7:0]            win_fx,
  output logic [7:0]            win_fy
);

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic lane_clk;
  logic write_clk;

  clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (busy),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_go),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  // ------------------------------------------------------------------------
  // Source coordinate register (edge 0)
  // ------------------------------------------------------------------------

  logic       coord_valid;
  logic [4:0] coord_slot;
  logic [7:0] coord_col;
  logic [7:0] coord_fx;
  logic [7:0] coord_fy;
  logic       coord_far_x;
  logic       coord_far_y;

  // The data fields load on every lane clock, because the transport register
  // holds its position until adv and only coord_valid qualifies a read.
  always_ff @(posedge lane_clk) begin
    if (core_rst)
      coord_valid <= 1'b0;
    else
      coord_valid <= adv;
  end

  always_ff @(posedge lane_clk) begin
    coord_slot  <= tr_slot;
    coord_col   <= tr_col;
    coord_fx    <= tr_fx;
    coord_fy    <= tr_fy;
    coord_far_x <= tr_far_x;
    coord_far_y <= tr_far_y;
  end

  // ------------------------------------------------------------------------
  // Write register
  // ------------------------------------------------------------------------

  logic         write_valid;
  logic [4:0]   write_slot;
  logic [4:0]   write_word;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (core_rst)
      write_valid <= 1'b0;
    else
      write_valid <= wr_go;
  end

  always_ff @(posedge write_clk) begin
    write_slot <= wr_slot;
    write_word <= wr_word;
    write_data <= wr_data;
  end

  // ------------------------------------------------------------------------
  // Decode (edge 1)
  // ------------------------------------------------------------------------

  logic [4:0]       slot_below;
  logic             word_span;
  logic [1:0][4:0]  row_slot;
  logic [1:0][3:0]  pair_index;
  logic [7:0]       write_addr;
  logic [1:0]       write_bank;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;

  assign slot_below = coord_slot + 5'd2;
  assign word_span  = coord_col[2] & coord_col[1];

  // Rows s and s+2 by bank row s[1]
  assign row_slot[0] = coord_slot[1] ? slot_below : coord_slot;
  assign row_slot[1] = coord_slot[1] ? coord_slot : slot_below;

  // Word pair c[7:4] by word parity, one further on for the right word
  assign pair_index[0] = coord_col[7:4] + {3'd0, coord_col[3]};
  assign pair_index[1] = coord_col[7:4];

  assign write_addr = {write_slot[4:2], write_slot[0], write_word[4:1]};
  assign write_bank = {write_slot[1], write_word[0]};

  // Bank b = {s[1], c[3]}. A read enables only the banks that the window
  // touches, and the write address wins the mux.
  for (genvar bank = 0; bank < 4; bank++) begin : g_decode
    assign bank_we[bank]   = write_valid & (write_bank == 2'(bank));
    assign bank_ce[bank]   = bank_we[bank] | (coord_valid & ((coord_col[3] == 1'(bank % 2)) | word_span));
    assign bank_addr[bank] = write_valid ? write_addr : {row_slot[bank / 2][4:2], coord_slot[0], pair_index[bank % 2]};
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  logic [3:0][127:0] bank_rdata;

  sram_bank u_bank_0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (write_data),
    .rdata (bank_rdata[0])
  );

  sram_bank u_bank_1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (write_data),
    .rdata (bank_rdata[1])
  );

  sram_bank u_bank_2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (write_data),
    .rdata (bank_rdata[2])
  );

  sram_bank u_bank_3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (write_data),
    .rdata (bank_rdata[3])
  );

  // ------------------------------------------------------------------------
  // Column select controls (edge 1)
  // ------------------------------------------------------------------------

  logic       select_valid;
  logic       select_flip;
  logic       select_top_row;
  logic [2:0] select_left_lane;
  logic [2:0] select_right_lane;
  logic       select_left_parity;
  logic       select_right_parity;
  logic [7:0] select_fx;
  logic [7:0] select_fy;
  logic [2:0] right_lane;
  logic       right_parity;

  assign right_lane   = coord_col[2:0] + 3'd2;
  assign right_parity = coord_col[3] ^ word_span;

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      select_valid <= 1'b0;
    else
      select_valid <= coord_valid;
  end

  // A far flag points the near column or row at the far one, so that the
  // data path keeps its muxes and the far sample reaches both corners.
  always_ff @(posedge lane_clk) begin
    select_flip         <= coord_slot[1];
    select_top_row      <= coord_slot[1] ^ coord_far_y;
    select_left_lane    <= coord_far_x ? right_lane : coord_col[2:0];
    select_right_lane   <= right_lane;
    select_left_parity  <= coord_far_x ? right_parity : coord_col[3];
    select_right_parity <= right_parity;
    select_fx           <= coord_fx;
    select_fy           <= coord_fy;
  end

  // ------------------------------------------------------------------------
  // Column select and window register (edge 2)
  // ------------------------------------------------------------------------

  logic [3:0][15:0]      left_sample;
  logic [3:0][15:0]      right_sample;
  logic [1:0][1:0][15:0] column_sample;

  // Lane select at each bank, then word parity within each bank row
  for (genvar bank = 0; bank < 4; bank++) begin : g_column
    assign left_sample[bank]  = bank_rdata[bank][16 * select_left_lane +: 16];
    assign right_sample[bank] = bank_rdata[bank][16 * select_right_lane +: 16];
  end

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign column_sample[row][0] = select_left_parity ? left_sample[2 * row + 1] : left_sample[2 * row];
    assign column_sample[row][1] = select_right_parity ? right_sample[2 * row + 1] : right_sample[2 * row];
  end

  always_ff @(posedge lane_clk) begin
    if (core_rst)
      win_valid <= 1'b0;
    else
      win_valid <= select_valid;
  end

  always_ff @(posedge lane_clk) begin
    win_flip    <= select_flip;
    win_top_row <= select_top_row;
    win_sample  <= column_sample;
    win_fx      <= select_fx;
    win_fy      <= select_fy;
  end

endmodule
