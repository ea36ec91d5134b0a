// ==========================================================================
// cdc_handshake.sv     Toggle handshake for register access across clocks
// ==========================================================================

module cdc_handshake #(
  parameter int ADDR_WIDTH = 10,
  parameter int DATA_WIDTH = 32
) (
  // Requesting side
  input  logic                  pclk,
  input  logic                  pclk_reset,
  input  logic                  start,
  input  logic [ADDR_WIDTH-1:0] addr,
  input  logic [DATA_WIDTH-1:0] wdata,
  input  logic                  write,
  output logic                  waiting,
  // Held in the clk domain, stable once waiting has fallen
  output logic [DATA_WIDTH-1:0] ack_rdata,
  output logic                  ack_slverr,

  // Serving side
  input  logic                  clk,
  input  logic                  clk_reset,
  output logic                  access,
  output logic [ADDR_WIDTH-1:0] access_addr,
  output logic [DATA_WIDTH-1:0] access_wdata,
  output logic                  access_write,
  input  logic                  done,
  input  logic [DATA_WIDTH-1:0] done_rdata,
  input  logic                  done_slverr
);

  logic                  req_toggle;
  logic [ADDR_WIDTH-1:0] req_addr;
  logic [DATA_WIDTH-1:0] req_wdata;
  logic                  req_write;
  logic                  req_synced;
  logic                  req_seen;
  logic                  req_new;
  logic                  ack_toggle;
  logic                  ack_synced;

  // ------------------------------------------------------------------------
  // Request, pclk domain
  // ------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      req_toggle <= 1'b0;
    end else if (start) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held until the acknowledge returns
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr  <= addr;
      req_wdata <= wdata;
      req_write <= write;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .reset (pclk_reset),
    .d     (ack_toggle),
    .q     (ack_synced)
  );

  assign waiting = req_toggle ^ ack_synced;

  // ------------------------------------------------------------------------
  // Access, clk domain
  // ------------------------------------------------------------------------

  sync_2ff u_req_sync (
    .clk   (clk),
    .reset (clk_reset),
    .d     (req_toggle),
    .q     (req_synced)
  );

  assign req_new = req_synced ^ req_seen;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      req_seen   <= 1'b0;
      access     <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      req_seen <= req_synced;
      access   <= req_new;
      if (done) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Payload captured once the request toggle has passed the synchronizer
  always_ff @(posedge clk) begin
    if (req_new) begin
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
      access_write <= req_write;
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      ack_rdata  <= done_rdata;
      ack_slverr <= done_slverr;
    end
  end

endmodule
