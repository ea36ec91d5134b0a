// ==========================================================================
// output_fifo.sv     Output FIFO whose head is the output register
// ==========================================================================

module output_fifo #(
  parameter int DEPTH       = 64,
  parameter int WIDTH       = 24,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   core_rst,
  input  logic                   push,
  input  logic                   push_first,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_first,
  output logic [WIDTH-1:0]       out_data,
  output logic [COUNT_WIDTH-1:0] count
);

  // The output register is one of the DEPTH entries.
  localparam int STORE_DEPTH   = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);

  logic [STORE_DEPTH-1:0][WIDTH-1:0] store;
  logic [STORE_DEPTH-1:0]            store_first;
  logic [POINTER_WIDTH-1:0]          write_pointer;
  logic [POINTER_WIDTH-1:0]          read_pointer;
  logic                              pop;
  logic                              out_free;
  logic                              store_empty;
  logic                              from_store;
  logic                              bypass;
  logic                              store_write;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  assign pop         = out_valid & out_ready;
  assign out_free    = ~out_valid | out_ready;
  assign store_empty = count == COUNT_WIDTH'(out_valid);
  assign from_store  = out_free & ~store_empty;
  assign bypass      = out_free & store_empty & push;
  assign store_write = push & ~bypass;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid     <= 1'b0;
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (out_free) begin
        out_valid <= ~store_empty | push;
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
      if (store_write) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(STORE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (from_store) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(STORE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer]       <= push_data;
      store_first[write_pointer] <= push_first;
    end
  end

  // The marker is a control output, so it is reset and falls whenever the
  // output register empties.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_first <= 1'b0;
    end else if (from_store) begin
      out_first <= store_first[read_pointer];
    end else if (out_free) begin
      out_first <= bypass & push_first;
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= store[read_pointer];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

endmodule
