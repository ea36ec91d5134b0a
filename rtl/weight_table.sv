// ==========================================================================
// weight_table.sv     Weight table of one exposure in flip-flops
// ==========================================================================

module weight_table #(
  parameter int WT_ENTRIES  = 64,
  parameter int INDEX_WIDTH = $clog2(WT_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   scan_en,
  input  logic                   write_enable,
  input  logic [INDEX_WIDTH-1:0] write_index,
  input  logic [7:0]             write_data,
  input  logic [INDEX_WIDTH-1:0] read_index,
  output logic [7:0]             read_data
);

  logic                       table_clk;
  logic [7:0]                 load_value;
  logic [WT_ENTRIES-1:0][7:0] entries;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (write_enable),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  // Reset shares the write port, so every bit needs only one load mux.
  assign load_value = core_rst ? 8'd0 : write_data;

  // The gated clock ticks only for a write to this table or during reset,
  // so an entry needs no more than its index match.
  always_ff @(posedge table_clk) begin
    for (int entry = 0; entry < WT_ENTRIES; entry++) begin
      if (core_rst || write_index == INDEX_WIDTH'(entry)) begin
        entries[entry] <= load_value;
      end
    end
  end

  assign read_data = entries[read_index];

endmodule
