// DQ state memory bank
module brt_ram256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic ram_clock;

  // Open the gate only for an access, and during reset
  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (ce | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (ram_clock)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
