// Retrainer partition
module brt_part
  import brt_pkg::*;
#(
  parameter int CHECK_UIS = 8
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Command path and monitor data
  input  logic [PART_CHANNELS*SLOT_BITS-1:0]  ctl_cmd,
  output logic [PART_CHANNELS*SLOT_BITS-1:0]  phy_cmd,
  output logic [PART_CHANNELS*24-1:0]         ctl_lease,
  input  logic [PART_CHANNELS*MON_BITS-1:0]   mon_data,

  // Configuration
  input  logic [7:0]                          cfg_bursts,
  input  logic [7:0]                          cfg_thresh,
  input  logic [15:0]                         cfg_rsv_row,
  input  logic [5:0]                          cfg_mon_lat,
  input  logic [11:0]                         cfg_lease_max,
  input  logic [11:0]                         cfg_open_wait,

  // Sequencer link
  input  logic                                seq_end,
  input  logic [5:0]                          seq_next_point,
  input  logic [PART_CHANNELS-1:0]            seq_next_probe,
  input  logic [PART_CHANNELS-1:0]            seq_sweep_probe,
  input  logic                                seq_sweep_pc,
  output logic [PART_CHANNELS-1:0]            part_done,
  output logic [PART_CHANNELS-1:0]            part_short,
  output logic [PART_CHANNELS-1:0]            part_viol,

  // Edge results
  output logic                                res_valid,
  output logic [1:0]                          res_channel,
  output logic                                res_pc,
  output logic [3:0]                          res_pair,
  output logic [19:0]                         res_edges,
  input  logic                                res_ready,

  // Error-count window
  input  logic                                win_req,
  input  logic [10:0]                         win_addr,
  output logic                                win_ack,
  output logic [31:0]                         win_rdata,

  // Scan
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [PART_CHAINS-1:0]              scan_in,
  output logic [PART_CHAINS-1:0]              scan_out
);

  // Bursts take one cycle more to reach the accumulators with two passes
  localparam int ACC_STAGES = (CHECK_UIS == UIS) ? 2 : 3;
  localparam int LATENCY_LINE = 64;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Clock and reset
  logic clock_on;
  logic reset_early_n;
  logic reset_n;

  brt_clkgate u_gate_on (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clock_on)
  );

  always_ff @(posedge clock_on) begin
    reset_early_n <= rst_n;
    reset_n <= reset_early_n;
  end

  // Register the configuration, with small values replaced
  logic        clock_config;
  logic        config_change;
  logic [7:0]  bursts_q;
  logic [7:0]  thresh_q;
  logic [15:0] rsv_row_q;
  logic [5:0]  return_tap_q;
  logic [11:0] lease_max_q;
  logic [11:0] open_wait_q;

  // Clock the configuration only after its pins have changed. The compare
  // is registered to keep it off the pins' budget, so a new value takes one
  // cycle more. BURSTS 0 and MON_LAT below 8 never reach the pins, and would
  // only hold the gate open.
  always_ff @(posedge clock_on) begin
    config_change <= ({cfg_bursts, cfg_thresh, cfg_rsv_row, cfg_mon_lat - 6'd1, cfg_lease_max, cfg_open_wait}
                      != {bursts_q, thresh_q, rsv_row_q, return_tap_q, lease_max_q, open_wait_q});
  end

  brt_clkgate u_gate_config (
    .clk         (clk),
    .enable      (config_change | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_config)
  );

  always_ff @(posedge clock_config) begin
    bursts_q <= (cfg_bursts == 8'd0) ? 8'd1 : cfg_bursts;
    thresh_q <= cfg_thresh;
    rsv_row_q <= cfg_rsv_row;
    return_tap_q <= (cfg_mon_lat < MIN_MON_LAT) ? MIN_MON_LAT - 6'd1 : cfg_mon_lat - 6'd1;
    lease_max_q <= cfg_lease_max;
    open_wait_q <= cfg_open_wait;
  end

  // Register the sequencer link
  logic                     end_q;
  logic [5:0]               next_point_q;
  logic [PART_CHANNELS-1:0] next_probe_q;
  logic [PART_CHANNELS-1:0] sweep_probe_q;
  logic                     sweep_pc_q;

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= seq_end;
    end
    next_point_q <= seq_next_point;
    next_probe_q <= seq_next_probe;
    sweep_probe_q <= seq_sweep_probe;
    sweep_pc_q <= seq_sweep_pc;
  end

  // Follow the announcement to cycle A + 5, where reads start to belong to
  // the next point
  logic [4:2]               end_delay;
  logic                     point_start;
  logic                     next_pc_hold;
  logic                     next_late_hold;
  logic [PART_CHANNELS-1:0] next_probe_hold;
  logic                     read_pc;
  logic                     read_late;
  logic [PART_CHANNELS-1:0] read_probe;
  logic [PART_CHANNELS-1:0] ahead;
  logic                     ahead_pc;

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      end_delay <= '0;
      point_start <= 1'b0;
      read_pc <= 1'b0;
      read_late <= 1'b0;
      read_probe <= '0;
      ahead <= '0;
    end else begin
      end_delay <= {end_delay[3:2], end_q};
      point_start <= end_delay[4];

      // Present the next point to the injectors two cycles before A + 5
      if (end_delay[2]) begin
        read_pc <= next_pc_hold;
        read_late <= next_late_hold;
        read_probe <= next_probe_hold;
      end

      // Lease ahead once the last eight points of a sweep have begun
      ahead <= {PART_CHANNELS{read_late & (|read_probe)}} & sweep_probe_q;
    end
    if (end_q) begin
      next_pc_hold <= next_point_q[5];
      next_late_hold <= next_point_q[4] & next_point_q[3];
      next_probe_hold <= next_probe_q;
    end
    ahead_pc <= sweep_pc_q;
  end

  // Queue announced points until their data reach the accumulators
  localparam int QUEUE_DEPTH = 16;

  logic                     clock_queue;
  logic [5:0]               queue_point [QUEUE_DEPTH];
  logic [PART_CHANNELS-1:0] queue_probe [QUEUE_DEPTH];
  logic [3:0]               queue_write;
  logic [3:0]               queue_read;

  // Stages where the latency lines drop an event once it is counted: the
  // tap, and every seventh stage past it. An event is past the tap only
  // after MON_LAT has been made shorter. It is then counted within six
  // cycles, before the first read sent after the change returns.
  logic [LATENCY_LINE-1:0] line_past;
  logic [LATENCY_LINE-1:0] line_late;
  logic [LATENCY_LINE-2:0] line_keep;

  assign line_past = {LATENCY_LINE{1'b1}} << (7'(return_tap_q) + 7'd1);

  for (genvar s = 0; s < LATENCY_LINE; s++) begin : g_late
    assign line_late[s] = (s % 7 == 0) && line_past[s];
  end

  for (genvar s = 0; s < LATENCY_LINE - 1; s++) begin : g_keep
    assign line_keep[s] = (6'(s) != return_tap_q) && !line_late[s];
  end

  // Delay the point change by the monitor latency and the check pipeline
  logic                     clock_line;
  logic                     line_busy;
  logic [LATENCY_LINE-1:0]  change_line;
  logic [3:0]               changes_seen;
  logic [3:0]               changes_owed;
  logic [3:0]               changes_due;
  logic [ACC_STAGES-1:0]    change_stage;
  logic                     acc_restart;
  logic [5:0]               acc_point;
  logic [PART_CHANNELS-1:0] acc_probe;

  always_comb begin
    changes_seen = {3'd0, change_line[return_tap_q]};
    for (int s = 0; s < LATENCY_LINE; s += 7) begin
      changes_seen = changes_seen + {3'd0, change_line[s] & line_late[s]};
    end
  end

  // Pass one point change a cycle to the accumulators. Late changes can be
  // counted several at once, and each must still close its point, so the
  // rest are owed to the following cycles.
  assign changes_due = changes_owed + changes_seen;
  assign acc_restart = change_stage[ACC_STAGES-1];

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      changes_owed <= 4'd0;
      change_stage <= '0;
      acc_point <= 6'd0;
      acc_probe <= '0;
    end else begin
      if (end_q) begin
        queue_write <= queue_write + 4'd1;
      end
      changes_owed <= changes_due - {3'd0, changes_due != 4'd0};
      change_stage <= {change_stage[ACC_STAGES-2:0], changes_due != 4'd0};
      if (acc_restart) begin
        queue_read <= queue_read + 4'd1;
        acc_point <= queue_point[queue_read];
        acc_probe <= queue_probe[queue_read];
      end
    end
  end

  // Shift the line only while a point change travels in it
  assign line_busy = point_start | (|change_line);

  brt_clkgate u_gate_line (
    .clk         (clk),
    .enable      (line_busy | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_line)
  );

  always_ff @(posedge clock_line) begin
    if (!reset_n) begin
      change_line <= '0;
    end else begin
      change_line <= {change_line[LATENCY_LINE-2:0] & line_keep, point_start};
    end
  end

  // Write a queue entry with each announcement
  brt_clkgate u_gate_queue (
    .clk         (clk),
    .enable      (end_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_queue)
  );

  always_ff @(posedge clock_queue) begin
    if (end_q) begin
      queue_point[queue_write] <= next_point_q;
      queue_probe[queue_write] <= next_probe_q;
    end
  end

  // Window requests
  logic                     win_req_q;
  logic [10:0]              win_addr_q;
  logic                     win_issue;
  logic                     win_fetch;
  logic [1:0]               win_hold;
  logic [PART_CHANNELS-1:0] win_read;
  logic [PART_CHANNELS-1:0] win_grant;
  logic [31:0]              win_data [PART_CHANNELS];

  // Channels
  logic [PART_CHANNELS-1:0] beat_valid;
  logic [PART_CHANNELS-1:0] beat_pc;
  logic [3:0]               beat_pair [PART_CHANNELS];
  logic [19:0]              beat_edges [PART_CHANNELS];
  logic [PART_CHANNELS-1:0] beat_taken;

  for (genvar c = 0; c < PART_CHANNELS; c++) begin : g_chan
    assign win_read[c] = win_issue & (win_addr_q[10:9] == 2'(c));

    brt_chan #(
      .CHECK_UIS (CHECK_UIS)
    ) u_chan (
      .clk            (clk),
      .rst_n          (reset_early_n),
      .scan_en        (scan_en),
      .ctl_cmd        (ctl_cmd[SLOT_BITS*c +: SLOT_BITS]),
      .phy_cmd        (phy_cmd[SLOT_BITS*c +: SLOT_BITS]),
      .ctl_lease      (ctl_lease[24*c +: 24]),
      .mon_data       (mon_data[MON_BITS*c +: MON_BITS]),
      .cfg_bursts     (bursts_q),
      .cfg_thresh     (thresh_q),
      .cfg_rsv_row    (rsv_row_q),
      .cfg_return_tap (return_tap_q),
      .cfg_line_keep  (line_keep),
      .cfg_line_late  (line_late),
      .cfg_lease_max  (lease_max_q),
      .cfg_open_wait  (open_wait_q),
      .probe          (read_probe[c]),
      .probe_pc       (read_pc),
      .ahead          (ahead[c]),
      .ahead_pc       (ahead_pc),
      .point_pending  (end_q | (|end_delay)),
      .point_start    (point_start),
      .acc_restart    (acc_restart),
      .acc_point      (acc_point),
      .acc_probe      (acc_probe[c]),
      .part_done      (part_done[c]),
      .part_short     (part_short[c]),
      .part_viol      (part_viol[c]),
      .beat_valid     (beat_valid[c]),
      .beat_pc        (beat_pc[c]),
      .beat_pair      (beat_pair[c]),
      .beat_edges     (beat_edges[c]),
      .beat_taken     (beat_taken[c]),
      .win_read       (win_read[c]),
      .win_word       (win_addr_q[8:3]),
      .win_lane       (win_addr_q[2:0]),
      .win_fetch      (win_fetch & (win_addr_q[10:9] == 2'(c))),
      .win_grant      (win_grant[c]),
      .win_data       (win_data[c])
    );
  end

  // Pass result beats in channel order. res_ready is used in the cycle it
  // arrives because the top takes the beat shown in that cycle.
  logic       res_load;
  logic [1:0] beat_channel;

  assign res_load = ~res_valid | res_ready;

  always_comb begin
    beat_channel = 2'd3;
    for (int c = PART_CHANNELS - 1; c >= 0; c--) begin
      if (beat_valid[c]) begin
        beat_channel = 2'(c);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < PART_CHANNELS; c++) begin
      beat_taken[c] = res_load & (beat_channel == 2'(c)) & beat_valid[c];
    end
  end

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else if (res_load) begin
      res_valid <= |beat_valid;
    end
  end

  // Clock the beat while one is shown or offered. Taking the last beat
  // loads the pins from channel 3's beat register, and they keep that value
  // while res_valid is low.
  logic clock_result;

  brt_clkgate u_gate_result (
    .clk         (clk),
    .enable      (res_valid | (|beat_valid) | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_result)
  );

  always_ff @(posedge clock_result) begin
    if (res_load) begin
      res_channel <= beat_channel;
      res_pc <= beat_pc[beat_channel];
      res_pair <= beat_pair[beat_channel];
      res_edges <= beat_edges[beat_channel];
    end
  end

  // Serve one window read at a time. The request stays high at the pins
  // until the acknowledgement has crossed both link registers, so a new
  // request is accepted only three cycles after the acknowledgement.
  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      win_req_q <= 1'b0;
      win_issue <= 1'b0;
      win_fetch <= 1'b0;
      win_hold <= 2'd0;
      win_ack <= 1'b0;
    end else begin
      win_req_q <= win_req;
      if (win_req_q && !win_issue && !win_fetch && win_hold == 2'd0) begin
        win_issue <= 1'b1;
      end else if (|win_grant) begin
        win_issue <= 1'b0;
      end
      win_fetch <= |win_grant;
      win_ack <= win_fetch;
      if (win_fetch) begin
        win_hold <= 2'd3;
      end else if (win_hold != 2'd0) begin
        win_hold <= win_hold - 2'd1;
      end
    end
  end

  // Clock the address and data only while a request is held at the pins,
  // which it is from before the read is issued until after its data return
  logic clock_window;

  brt_clkgate u_gate_window (
    .clk         (clk),
    .enable      (win_req_q | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_window)
  );

  always_ff @(posedge clock_window) begin
    win_addr_q <= win_addr;
    if (win_fetch) begin
      win_rdata <= win_data[win_addr_q[10:9]];
    end
  end

endmodule
