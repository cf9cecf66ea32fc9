// Edge finder
module brt_edge
  import brt_pkg::*;
(
  input  logic                clock,
  input  logic                rst_n,
  input  logic [7:0]          thresh,

  // Sweep to evaluate
  input  logic                start,
  input  logic                start_pc,
  output logic                busy,

  // Error-count memory reads
  output logic                ram_request,
  output logic [5:0]          ram_addr,
  input  logic                ram_grant,
  output logic [1:0]          ram_group,
  input  logic [63:0]         group_data,

  // Result beats
  output logic                beat_valid,
  output logic                beat_pc,
  output logic [3:0]          beat_pair,
  output logic [19:0]         beat_edges,
  input  logic                beat_taken
);

  // Eight DQs are evaluated per pass, so a sweep takes four passes of 32 reads
  localparam int GROUP = 8;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    SEND
  } state_t;

  state_t      state;
  logic        pc;
  logic [1:0]  group;
  logic [5:0]  issued;
  logic [1:0]  pair;
  logic        pending;
  logic        pending_pc;
  logic        fresh;

  logic        read_valid;
  logic [4:0]  read_word;
  logic        hit_valid;
  logic [4:0]  hit_word;
  logic [GROUP-1:0] hit;

  logic [GROUP-1:0][4:0] left;
  logic [GROUP-1:0][4:0] right;

  logic        begin_sweep;
  logic        begin_pass;
  logic        pass_sent;
  logic        drained;

  assign busy = (state != IDLE) | pending;

  // Issue the reads of a pass, left words then right words
  assign ram_request = (state == READ) & ~issued[5];
  assign ram_addr = {pc, issued[4:0]};

  assign drained = (state == READ) & issued[5] & ~read_valid & ~hit_valid;
  assign pass_sent = (state == SEND) & beat_taken & (pair == 2'd3);
  assign begin_sweep = ((state == IDLE) & (start | pending)) | (pass_sent & (group == 2'd3) & pending);
  assign begin_pass = begin_sweep | (pass_sent & (group != 2'd3));

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      pending_pc <= 1'b0;
      pc <= 1'b0;
      group <= 2'd0;
      issued <= 6'd0;
      pair <= 2'd0;
    end else begin
      // Hold one sweep that arrives while another is evaluated
      if (start && (state != IDLE || pending)) begin
        pending <= 1'b1;
        pending_pc <= start_pc;
      end else if (begin_sweep) begin
        pending <= 1'b0;
      end

      if (begin_sweep) begin
        pc <= pending ? pending_pc : start_pc;
        group <= 2'd0;
      end else if (begin_pass) begin
        group <= group + 2'd1;
      end

      if (begin_pass) begin
        issued <= 6'd0;
      end else if (ram_request && ram_grant) begin
        issued <= issued + 6'd1;
      end

      if (beat_valid && beat_taken) begin
        pair <= pair + 2'd1;
      end

      if (begin_pass) begin
        state <= READ;
      end else if (drained) begin
        state <= SEND;
      end else if (pass_sent) begin
        state <= IDLE;
      end
    end
  end

  // Compare the group's counts with the threshold
  assign ram_group = group;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      hit_valid <= 1'b0;
      fresh <= 1'b0;
    end else begin
      read_valid <= ram_request & ram_grant;
      hit_valid <= read_valid;
      fresh <= begin_pass;
    end
  end

  always_ff @(posedge clock) begin
    read_word <= issued[4:0];
    hit_word <= read_word;
    for (int d = 0; d < GROUP; d++) begin
      hit[d] <= group_data[8*d +: 8] >= thresh;
    end
  end

  // Keep the least k that reaches the threshold, 16 when none does. The
  // edges are cleared in the first cycle of a pass, before its first read
  // returns, to keep res_ready away from their enables.
  always_ff @(posedge clock) begin
    for (int d = 0; d < GROUP; d++) begin
      if (fresh) begin
        left[d] <= 5'd16;
        right[d] <= 5'd16;
      end else if (hit_valid && hit[d]) begin
        if (!hit_word[4] && left[d][4]) begin
          left[d] <= {1'b0, hit_word[3:0]};
        end
        if (hit_word[4] && right[d][4]) begin
          right[d] <= {1'b0, hit_word[3:0]};
        end
      end
    end
  end

  // Offer two DQs per beat
  assign beat_valid = (state == SEND);
  assign beat_pc = pc;
  assign beat_pair = {group, pair};
  assign beat_edges = {right[2*pair+1], left[2*pair+1], right[2*pair], left[2*pair]};

endmodule
