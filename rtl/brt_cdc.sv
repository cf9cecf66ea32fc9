// AHB to PHY-domain crossing
module brt_cdc (
  input  logic        ahb_clk,
  input  logic        phy_clk,
  input  logic        phy_rst_n,
  input  logic        test_enable,

  // AHB side
  input  logic        ahb_start,
  input  logic [13:0] ahb_addr,
  input  logic        ahb_write,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_idle,
  output logic        ahb_done,
  output logic        ahb_abort,
  output logic [31:0] ahb_rdata,
  output logic        ahb_phy_ready,

  // PHY side
  output logic        phy_access,
  output logic [13:0] phy_addr,
  output logic        phy_write,
  output logic [31:0] phy_wdata,
  input  logic        phy_done,
  input  logic [31:0] phy_rdata
);

  logic ahb_clock;
  logic phy_clock;

  logic        request;
  logic [13:0] addr_hold;
  logic        write_hold;
  logic [31:0] wdata_hold;
  logic        ack_sync;
  logic        ready_sync;

  logic request_sync;
  logic ready;
  logic busy;
  logic ack;

  brt_clkgate u_ahb_gate (
    .clk         (ahb_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (ahb_clock)
  );

  brt_clkgate u_phy_gate (
    .clk         (phy_clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (phy_clock)
  );

  // Hold the request until acknowledged. The AHB reset does not touch it, so
  // an accepted write always completes; only a PHY-domain reset withdraws it.
  always_ff @(posedge ahb_clock) begin
    if (!ready_sync) begin
      request <= 1'b0;
    end else if (ack_sync) begin
      request <= 1'b0;
    end else if (ahb_start) begin
      request <= 1'b1;
    end
  end

  // Hold the transfer data while the request is pending
  always_ff @(posedge ahb_clock) begin
    if (ahb_start) begin
      addr_hold <= ahb_addr;
      write_hold <= ahb_write;
      wdata_hold <= ahb_wdata;
    end
  end

  brt_sync u_ack_sync (
    .clk (ahb_clock),
    .d   (ack),
    .q   (ack_sync)
  );

  brt_sync u_ready_sync (
    .clk (ahb_clock),
    .d   (ready),
    .q   (ready_sync)
  );

  assign ahb_idle = ~request & ~ack_sync;
  assign ahb_done = request & ack_sync & ready_sync;
  assign ahb_abort = request & ~ready_sync;
  assign ahb_phy_ready = ready_sync;

  // Read data stay stable while the acknowledgement is high
  assign ahb_rdata = phy_rdata;

  brt_sync u_request_sync (
    .clk (phy_clock),
    .d   (request),
    .q   (request_sync)
  );

  // Report ready only once any request from before the reset is withdrawn
  always_ff @(posedge phy_clock) begin
    if (!phy_rst_n) begin
      ready <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!request_sync) begin
        ready <= 1'b1;
      end
      if (phy_access) begin
        busy <= 1'b1;
      end else if (phy_done) begin
        busy <= 1'b0;
      end
      if (phy_done) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign phy_access = ready & request_sync & ~ack & ~busy;
  assign phy_addr = addr_hold;
  assign phy_write = write_hold;
  assign phy_wdata = wdata_hold;

endmodule
