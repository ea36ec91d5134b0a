// ==========================================================================
// fakeram_256x128.v     Behavioural model of the 256x128 SRAM macro
// ==========================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];
  integer     word;

  // A read returns the old word, and rd_out holds while ce_in is low. An
  // unknown control bit corrupts the output and, if it can write, the array,
  // so that a four-state run shows it.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^addr_in === 1'bx || we_in === 1'bx) begin
        rd_out <= {128{1'bx}};
        if (we_in !== 1'b0) begin
          for (word = 0; word < 256; word = word + 1)
            mem[word] <= {128{1'bx}};
        end
      end else begin
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
