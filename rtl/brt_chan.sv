// Retrainer channel
module brt_chan
  import brt_pkg::*;
#(
  parameter int CHECK_UIS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command path and monitor data
  input  logic [SLOT_BITS-1:0]  ctl_cmd,
  output logic [SLOT_BITS-1:0]  phy_cmd,
  output logic [23:0]           ctl_lease,
  input  logic [MON_BITS-1:0]   mon_data,

  // Configuration
  input  logic [7:0]            cfg_bursts,
  input  logic [7:0]            cfg_thresh,
  input  logic [15:0]           cfg_rsv_row,
  input  logic [5:0]            cfg_return_tap,
  input  logic [62:0]           cfg_line_keep,
  input  logic [63:0]           cfg_line_late,
  input  logic [11:0]           cfg_lease_max,
  input  logic [11:0]           cfg_open_wait,

  // Point in force for reads on the command path
  input  logic                  probe,
  input  logic                  probe_pc,
  input  logic                  ahead,
  input  logic                  ahead_pc,
  input  logic                  point_pending,
  input  logic                  point_start,

  // Point in force at the accumulators
  input  logic                  acc_restart,
  input  logic [5:0]            acc_point,
  input  logic                  acc_probe,

  // Sequencer link
  output logic                  part_done,
  output logic                  part_short,
  output logic                  part_viol,

  // Result beats
  output logic                  beat_valid,
  output logic                  beat_pc,
  output logic [3:0]            beat_pair,
  output logic [19:0]           beat_edges,
  input  logic                  beat_taken,

  // Window reads
  input  logic                  win_read,
  input  logic [5:0]            win_word,
  input  logic [2:0]            win_lane,
  input  logic                  win_fetch,
  output logic                  win_grant,
  output logic [31:0]           win_data
);

  localparam int COUNT_BITS = $clog2(CHECK_UIS + 1);
  localparam int LATENCY_LINE = 64;

  logic clock_on;
  logic clock_shadow;
  logic clock_channel;
  logic clock_monitor;
  logic clock_check;
  logic clock_edge;
  logic channel_enable;
  logic check_enable;
  logic edge_enable;
  logic monitor_load;
  logic reset_n;

  // Clocks
  brt_clkgate u_gate_on (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clock (clock_on)
  );

  brt_clkgate u_gate_shadow (
    .clk         (clk),
    .enable      (phy_cmd[ROW_VALID] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_shadow)
  );

  brt_clkgate u_gate_channel (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clock (clock_channel)
  );

  brt_clkgate u_gate_monitor (
    .clk         (clk),
    .enable      (monitor_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (clock_monitor)
  );

  brt_clkgate u_gate_check (
    .clk         (clk),
    .enable      (check_enable),
    .test_enable (scan_en),
    .gated_clock (clock_check)
  );

  brt_clkgate u_gate_edge (
    .clk         (clk),
    .enable      (edge_enable),
    .test_enable (scan_en),
    .gated_clock (clock_edge)
  );

  // Take the reset once more close to the channel
  always_ff @(posedge clock_on) begin
    reset_n <= rst_n;
  end

  // Injector
  logic       read_sent;
  logic [5:0] read_column;
  logic       injector_busy;
  logic       violation;

  brt_inj #(
    .CHECK_UIS (CHECK_UIS)
  ) u_inj (
    .clock_on       (clock_on),
    .clock_shadow   (clock_shadow),
    .clock_channel  (clock_channel),
    .rst_n          (reset_n),
    .channel_enable (channel_enable),
    .ctl_cmd        (ctl_cmd),
    .phy_cmd        (phy_cmd),
    .ctl_lease      (ctl_lease),
    .cfg_rsv_row    (cfg_rsv_row),
    .cfg_lease_max  (cfg_lease_max),
    .cfg_open_wait  (cfg_open_wait),
    .probe          (probe),
    .probe_pc       (probe_pc),
    .ahead          (ahead),
    .ahead_pc       (ahead_pc),
    .rd_valid       (read_sent),
    .rd_column      (read_column),
    .busy           (injector_busy),
    .viol           (violation)
  );

  // Count reads sent for the point on the command path. The count is only
  // read while the channel probes, and a probe starts two cycles ahead of
  // the point start that clears the count, so it stops with the channel.
  logic [7:0] reads;
  logic [8:0] reads_sum;
  logic [7:0] reads_next;

  assign reads_sum = {1'b0, reads} + {8'd0, read_sent};
  assign reads_next = point_start ? {7'd0, read_sent} : (reads_sum[8] ? 8'hFF : reads_sum[7:0]);

  always_ff @(posedge clock_channel) begin
    if (!reset_n) begin
      reads <= 8'd0;
    end else begin
      reads <= reads_next;
    end
  end

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      part_done <= 1'b0;
      part_viol <= 1'b0;
    end else begin
      part_done <= ~point_pending & (~probe | (reads_next >= cfg_bursts));
      part_viol <= violation;
    end
  end

  // Delay reads by the monitor latency. Columns advance by one for every
  // read, so a count of returned reads gives the column of each return.
  // A read left past the tap by a shorter MON_LAT is counted late and not
  // checked.
  logic [LATENCY_LINE-1:0] in_flight;
  logic               returning;
  logic [3:0]         returned;
  logic [5:0]         return_column;
  logic [6:0]         flight_wait;

  assign returning = in_flight[cfg_return_tap];

  always_comb begin
    returned = {3'd0, returning};
    for (int s = 0; s < LATENCY_LINE; s += 7) begin
      returned = returned + {3'd0, in_flight[s] & cfg_line_late[s]};
    end
  end

  always_ff @(posedge clock_channel) begin
    if (!reset_n) begin
      in_flight <= '0;
      return_column <= 6'd0;
    end else begin
      in_flight <= {in_flight[LATENCY_LINE-2:0] & cfg_line_keep, read_sent};
      return_column <= return_column + 6'(returned);
    end
  end

  // Hold the gate open for the length of the line after every read,
  // whatever MON_LAT is, so that the lease wait after the gate opens does
  // not depend on the latency
  always_ff @(posedge clock_channel) begin
    if (!reset_n) begin
      flight_wait <= 7'd0;
    end else if (read_sent) begin
      flight_wait <= 7'(LATENCY_LINE);
    end else if (flight_wait != 7'd0) begin
      flight_wait <= flight_wait - 7'd1;
    end
  end

  // Monitor register
  logic [MON_BITS-1:0] monitor;
  logic [5:0]          monitor_column;
  logic                monitor_valid;
  logic                second_pass;

  always_ff @(posedge clock_monitor) begin
    monitor <= mon_data;
    monitor_column <= return_column;
  end

  // Check the burst against the pattern
  logic [MON_BITS-1:0]       pattern;
  logic [DQS*COUNT_BITS-1:0] pass_errors;
  logic [DQS*4-1:0]          burst_errors;
  logic                      burst_valid;

  brt_patgen u_patgen (
    .column  (monitor_column),
    .pattern (pattern)
  );

  brt_check #(
    .CHECK_UIS (CHECK_UIS)
  ) u_check (
    .data    (monitor),
    .pattern (pattern),
    .second  (second_pass),
    .errors  (pass_errors)
  );

  if (CHECK_UIS == UIS) begin : g_single
    assign monitor_load = returning;
    assign second_pass = 1'b0;

    always_ff @(posedge clock_channel) begin
      if (!reset_n) begin
        monitor_valid <= 1'b0;
        burst_valid <= 1'b0;
      end else begin
        monitor_valid <= monitor_load;
        burst_valid <= monitor_valid;
      end
    end

    always_ff @(posedge clock_check) begin
      burst_errors <= monitor_valid ? pass_errors : '0;
    end
  end else begin : g_double
    logic [DQS*COUNT_BITS-1:0] first_errors;

    // A return that meets the second pass of the previous burst is lost
    assign monitor_load = returning & ~monitor_valid;

    always_ff @(posedge clock_channel) begin
      if (!reset_n) begin
        monitor_valid <= 1'b0;
        second_pass <= 1'b0;
        burst_valid <= 1'b0;
      end else begin
        monitor_valid <= monitor_load;
        second_pass <= monitor_valid;
        burst_valid <= second_pass;
      end
    end

    always_ff @(posedge clock_check) begin
      first_errors <= pass_errors;
      for (int d = 0; d < DQS; d++) begin
        burst_errors[4*d +: 4] <= second_pass ? 4'(first_errors[COUNT_BITS*d +: COUNT_BITS]) + 4'(pass_errors[COUNT_BITS*d +: COUNT_BITS]) : 4'd0;
      end
    end
  end

  // Accumulate errors of the point at the accumulators
  logic [MON_BITS-1:0] counts;
  logic [7:0]          bursts_checked;
  logic                count_write;

  brt_accum u_accum (
    .clock        (clock_check),
    .errors       (burst_errors),
    .errors_valid (burst_valid),
    .restart      (acc_restart),
    .counts       (counts),
    .bursts       (bursts_checked)
  );

  assign count_write = acc_restart & acc_probe;

  // Track the sweep and discard it after a short point
  logic sweep_whole;
  logic sweep_last;
  logic sweep_good;
  logic edge_start;

  assign sweep_last = (acc_point[4:0] == 5'd31);
  assign sweep_good = ((acc_point[4:0] == 5'd0) | sweep_whole) & (bursts_checked >= cfg_bursts);
  assign edge_start = count_write & sweep_last & sweep_good;

  always_ff @(posedge clock_on) begin
    if (!reset_n) begin
      sweep_whole <= 1'b0;
      part_short <= 1'b0;
    end else begin
      if (acc_restart) begin
        sweep_whole <= acc_probe & sweep_good;
      end
      part_short <= count_write & sweep_last & ~sweep_good;
    end
  end

  // Edge finder
  logic                edge_busy;
  logic                edge_request;
  logic [5:0]          edge_addr;
  logic [MON_BITS-1:0] ram_data;
  logic [1:0]          edge_group;
  logic [1:0]          ram_group;
  logic [63:0]         group_data;

  brt_edge u_edge (
    .clock       (clock_edge),
    .rst_n       (reset_n),
    .thresh      (cfg_thresh),
    .start       (edge_start),
    .start_pc    (acc_point[5]),
    .busy        (edge_busy),
    .ram_request (edge_request),
    .ram_addr    (edge_addr),
    .ram_grant   (~count_write),
    .ram_group   (edge_group),
    .group_data  (group_data),
    .beat_valid  (beat_valid),
    .beat_pc     (beat_pc),
    .beat_pair   (beat_pair),
    .beat_edges  (beat_edges),
    .beat_taken  (beat_taken)
  );

  // Error-count memory: accumulator writes, then edge reads, then window reads
  logic       ram_access;
  logic [5:0] ram_addr;

  assign win_grant = win_read & ~count_write & ~edge_request;
  assign ram_access = count_write | edge_request | win_read;
  assign ram_addr = count_write ? acc_point : (edge_request ? edge_addr : win_word);

  // Share the edge finder's quarter select with window reads. The edge finder
  // has no read returning in the cycle after a window read.
  assign ram_group = win_fetch ? win_lane[2:1] : edge_group;
  assign group_data = ram_data[64*ram_group +: 64];
  assign win_data = win_lane[0] ? group_data[63:32] : group_data[31:0];

  brt_ram64x256 u_ram (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_enable (scan_en),
    .ce          (ram_access),
    .we          (count_write),
    .addr        (ram_addr),
    .wdata       (counts),
    .rdata       (ram_data)
  );

  // Keep the channel clock running while reads, leases or counts are pending
  assign channel_enable = ~reset_n | probe | ahead | injector_busy | read_sent | (flight_wait != 7'd0)
                        | monitor_valid | second_pass | burst_valid | acc_probe | edge_busy;

  // Clock the checker while a burst is in flight or a point ends, and the
  // edge finder while it runs
  assign check_enable = channel_enable & (~reset_n | monitor_valid | second_pass | burst_valid | acc_restart);
  assign edge_enable = channel_enable & (~reset_n | edge_start | edge_busy);

endmodule
