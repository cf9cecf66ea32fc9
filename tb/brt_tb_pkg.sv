// Testbench types and reference functions
`timescale 1ns / 1ps
package brt_tb_pkg;
  import brt_pkg::*;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [7:0] counts_t [DQS];

  // Register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_CTRL = 16'h0010;
  localparam logic [15:0] A_DWELL = 16'h0014;
  localparam logic [15:0] A_EDGE = 16'h0018;
  localparam logic [15:0] A_DRAM = 16'h001C;
  localparam logic [15:0] A_LEASE = 16'h0020;
  localparam logic [15:0] A_EVENTS = 16'h0024;
  localparam logic [15:0] A_SWEEPS = 16'h0028;
  localparam logic [15:0] A_RECORDS = 16'h1000;
  localparam logic [15:0] A_COUNTS = 16'h8000;

  // Register reset values as read back
  localparam logic [31:0] RESET_CTRL = 32'h0;
  localparam logic [31:0] RESET_DWELL = {8'h0, DEF_TIMEOUT, DEF_BURSTS};
  localparam logic [31:0] RESET_EDGE = {20'h0, DEF_PROBE_BASE, DEF_THRESH};
  localparam logic [31:0] RESET_DRAM = {10'h0, DEF_MON_LAT, DEF_RSV_ROW};
  localparam logic [31:0] RESET_LEASE = {4'h0, DEF_OPEN_WAIT, 4'h0, DEF_LEASE_MAX};

  // Release bound with every row part granted
  localparam int RELEASE_BOUND = 40;

  // Burst of the pattern row for one column
  function automatic logic [MON_BITS-1:0] pattern_burst(input logic [5:0] column);
    logic [14:0] state;
    logic [MON_BITS-1:0] burst;
    state = {column, PRBS_SEED_LOW};
    for (int i = 0; i < MON_BITS; i++) begin
      burst[i] = state[14] ^ state[13];
      state = {state[13:0], burst[i]};
    end
    return burst;
  endfunction

  // Error-count word of a point
  function automatic int point_word(input int pc, input int edge_side, input int k);
    return pc * 32 + edge_side * 16 + k;
  endfunction

  // Probe frame byte of a point
  function automatic logic [7:0] probe_byte(input int pc, input int edge_side, input int k);
    return {2'b10, pc[0], edge_side[0], k[3:0]};
  endfunction

  // Edge of one side: least k whose count reaches the threshold
  function automatic int find_edge(input logic [7:0] counts [POINTS], input int thresh);
    for (int k = 0; k < POINTS; k++) begin
      if (int'(counts[k]) >= thresh) return k;
    end
    return POINTS;
  endfunction

  // Direction from the two edges
  function automatic int edge_direction(input int left, input int right);
    if (right - left >= 2) return 1;
    if (left - right >= 2) return -1;
    return 0;
  endfunction

  // Record fields
  function automatic logic [31:0] make_record(input int main, input int left, input int right,
                                             input int vote, input int age);
    logic [1:0] vote_code;
    vote_code = (vote > 0) ? 2'd1 : (vote < 0) ? 2'd3 : 2'd0;
    return {age[11:0], vote_code, right[4:0], left[4:0], main[7:0]};
  endfunction

  function automatic int record_vote(input logic [31:0] record);
    case (record[19:18])
      2'd1: return 1;
      2'd3: return -1;
      default: return 0;
    endcase
  endfunction

  // Saturating add of UI errors to a count
  function automatic logic [7:0] add_count(input logic [7:0] count, input int errors);
    int sum;
    sum = int'(count) + errors;
    return (sum > 255) ? 8'd255 : sum[7:0];
  endfunction

  // Clamp a monitor code to the PHY's range
  function automatic int clamp_code(input int code);
    if (code < 0) return 0;
    if (code > 255) return 255;
    return code;
  endfunction

endpackage
