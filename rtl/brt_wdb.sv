// Write-data through-bus
module brt_wdb (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic [brt_pkg::WDB_BITS-1:0]  wdb_in,
  output logic [brt_pkg::WDB_BITS-1:0]  wdb_out
);

  localparam int BYTES = brt_pkg::WDB_BITS / 8;

  logic bus_clock;
  logic [brt_pkg::WDB_BITS-1:0] reversed;
  logic [brt_pkg::WDB_BITS-1:0] stage1;
  logic [brt_pkg::WDB_BITS-1:0] stage2;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (bus_clock)
  );

  // Number the bytes in the neighbour's order
  always_comb begin
    for (int j = 0; j < BYTES; j++) begin
      reversed[8*(BYTES-1-j) +: 8] = wdb_in[8*j +: 8];
    end
  end

  // Two stages, no reset
  always_ff @(posedge bus_clock) begin
    stage1 <= reversed;
    stage2 <= stage1;
  end

  assign wdb_out = stage2;

endmodule
