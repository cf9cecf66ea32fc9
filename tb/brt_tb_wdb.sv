// Write-data through-bus driver and checker
`timescale 1ns / 1ps
module brt_tb_wdb
  import brt_pkg::*;
(
  input  logic                clk,
  input  logic [WDB_BITS-1:0] wdb_out,
  output logic [WDB_BITS-1:0] wdb_in
);

  bit checks_on = 0;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  logic [WDB_BITS-1:0] sent [3];
  int sent_count = 0;

  initial wdb_in = '0;

  // Neighbour's bit order: bytes in reverse
  function automatic logic [WDB_BITS-1:0] reverse_bytes(input logic [WDB_BITS-1:0] value);
    logic [WDB_BITS-1:0] result;
    /*verilator unroll_disable*/ for (int j = 0; j < WDB_BITS / 8; j++) result[8 * (WDB_BITS / 8 - 1 - j) +: 8] = value[8 * j +: 8];
    return result;
  endfunction

  always @(negedge clk) begin
    logic [WDB_BITS-1:0] next;
    cycle++;

    // Check the word driven two cycles earlier
    if (checks_on && sent_count >= 2) begin
      checked++;
      if (wdb_out !== reverse_bytes(sent[1])) begin
        errors++;
        if (errors <= 5) $display("BENCH FAIL through-bus cycle %0d: wdb_out %h, expected %h", cycle, wdb_out,
                                  reverse_bytes(sent[1]));
      end
    end

    // Drive a fresh random word
    /*verilator unroll_disable*/ for (int w = 0; w < WDB_BITS / 32; w++) next[32 * w +: 32] = $urandom;
    sent[1] = sent[0];
    sent[0] = next;
    if (sent_count < 2) sent_count++;
    wdb_in <= next;
  end

endmodule
