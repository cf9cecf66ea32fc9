// Probe sequencer
module brt_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Configuration
  input  logic        enable,
  input  logic [2:0]  load,
  input  logic [15:0] timeout,

  // Activity of the probe path, and this block's share of it
  input  logic        active,
  output logic        busy,

  // Partition status, registered at the top
  input  logic [15:0] done,
  input  logic [15:0] short,

  // Sweeps whose code frames are out, {pc 1, pc 0} by channel
  input  logic [31:0] resolved,

  // A probe frame is past its cycle in the serialiser
  input  logic        frames_late,

  // Announcements
  output logic        announce,
  output logic [5:0]  next_point,
  output logic [3:0]  next_probe,
  output logic [3:0]  sweep_probe,
  output logic        sweep_pc,

  // Counters
  input  logic        short_clear,
  output logic [15:0] short_count,
  output logic [31:0] sweeps
);

  localparam int CH = brt_pkg::CHANNELS;
  localparam logic [2:0] SETTLED = 3'd7;

  logic seq_clock;
  logic sweep_clock;
  logic event_clock;
  logic events;

  // Sweep in force
  logic        running;
  logic [4:0]  index;
  logic        pc;
  logic [1:0]  start;
  logic [1:0]  sweep_load;
  logic [3:0]  set;

  // Point timing
  logic [2:0]  settle;
  logic [15:0] remaining;
  logic        all_done;

  // Sweep after the current one
  logic        candidate_pc;
  logic [1:0]  candidate_start;
  logic [2:0]  candidate_load;
  logic [3:0]  candidate_set;
  logic        candidate_clear;
  logic        upcoming_pc;
  logic [1:0]  upcoming_start;
  logic [1:0]  upcoming_load;
  logic [3:0]  upcoming_set;
  logic        upcoming_ok;
  logic        upcoming_clear;

  // Code frames still owed per channel and pseudo-channel
  logic [31:0] pending;
  logic [15:0] latest_pc;
  logic [15:0] early_short;

  logic [4:0]  short_sum;
  logic [4:0]  short_total;
  logic [16:0] short_next;

  logic settled;
  logic expired;
  logic point_end;
  logic last_point;
  logic sweep_end;
  logic start_sweep;
  logic continue_sweep;
  logic begin_sweep;
  logic fire;

  brt_clkgate u_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (test_enable),
    .gated_clock (seq_clock)
  );

  // Per-sweep state stops while nothing probes
  brt_clkgate u_sweep_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (sweep_clock)
  );

  // Owed frames and the short count change only with a result, a short
  // pulse, a sweep end or a clear
  assign events = (|short) | (|resolved) | sweep_end | short_clear | (short_total != 5'd0);

  brt_clkgate u_event_gate (
    .clk         (clk),
    .enable      (events | ~rst_n),
    .test_enable (test_enable),
    .gated_clock (event_clock)
  );

  // Pick the sweep that follows
  always_comb begin
    candidate_pc = running ? ~pc : pc;
    candidate_start = (running && pc) ? start + sweep_load : start;
    candidate_load = (load > 3'd4) ? 3'd4 : load;
    for (int j = 0; j < 4; j++) begin
      candidate_set[j] = ({1'b0, 2'(j - int'(candidate_start))} < candidate_load);
    end
    candidate_clear = 1'b1;
    for (int c = 0; c < CH; c++) begin
      if (pending[16*candidate_pc + c] && candidate_set[c % 4]) begin
        candidate_clear = 1'b0;
      end
    end
  end

  always_ff @(posedge seq_clock) begin
    upcoming_pc <= candidate_pc;
    upcoming_start <= candidate_start;
    upcoming_load <= candidate_load[1:0];
    upcoming_set <= candidate_set;
    upcoming_ok <= enable & (candidate_load != 3'd0);
    upcoming_clear <= candidate_clear;
  end

  assign sweep_probe = upcoming_ok ? upcoming_set : 4'd0;
  assign sweep_pc = upcoming_pc;

  // Decide when the point ends. The settle count keeps every point at least
  // eight cycles long, which the done read-back and the mask frames need.
  // A point also waits while a probe frame that a shorter DRAM.MON_LAT left
  // behind its cycle is still queued, so that the next point's probe frame
  // keeps its own cycle.
  assign settled = (settle == SETTLED);
  assign expired = (remaining[15:1] == 15'd0);
  assign point_end = running & settled & (all_done | expired) & ~frames_late;
  assign last_point = (index == 5'd31);
  assign sweep_end = point_end & last_point;
  assign start_sweep = ~running & settled & upcoming_ok & upcoming_clear & ~frames_late;
  assign continue_sweep = sweep_end & upcoming_ok & upcoming_clear;
  assign begin_sweep = start_sweep | continue_sweep;
  assign fire = point_end | start_sweep;
  assign busy = running | start_sweep | announce;

  // Collect the done flags of the probing channels
  always_ff @(posedge sweep_clock) begin
    all_done <= &(done | ~{4{set}});
  end

  // Keep the rotation and the point spacing while idle
  always_ff @(posedge seq_clock) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 1'b0;
      start <= 2'd0;
      settle <= SETTLED;
    end else begin
      if (fire) begin
        settle <= 3'd0;
      end else if (!settled) begin
        settle <= settle + 3'd1;
      end
      if (begin_sweep) begin
        running <= 1'b1;
        pc <= upcoming_pc;
        start <= upcoming_start;
      end else if (sweep_end) begin
        running <= 1'b0;
        pc <= upcoming_pc;
        start <= upcoming_start;
      end
    end
  end

  // Count sweeps, which end only while the probe path runs
  always_ff @(posedge sweep_clock) begin
    if (!rst_n) begin
      sweeps <= 32'd0;
    end else if (sweep_end) begin
      sweeps <= sweeps + 32'd1;
    end
  end

  // Step through points and sweeps
  always_ff @(posedge sweep_clock) begin
    if (!rst_n) begin
      index <= 5'd0;
      sweep_load <= 2'd0;
      set <= 4'd0;
      remaining <= 16'd0;
      announce <= 1'b0;
      next_point <= 6'd0;
      next_probe <= 4'd0;
    end else begin
      announce <= fire;
      if (fire) begin
        remaining <= timeout;
      end else if (remaining != 16'd0) begin
        remaining <= remaining - 16'd1;
      end
      if (begin_sweep) begin
        index <= 5'd0;
        sweep_load <= upcoming_load;
        set <= upcoming_set;
        next_point <= {upcoming_pc, 5'd0};
        next_probe <= upcoming_set;
      end else if (sweep_end) begin
        next_probe <= 4'd0;
      end else if (point_end) begin
        index <= index + 5'd1;
        next_point <= {pc, index + 5'd1};
      end
    end
  end

  // Track owed code frames. A short pulse settles one sweep of its channel,
  // the only one owed, or the running sweep when none is owed yet. Short
  // pulses and results do not always come in sweep order, because a short
  // pulse can come before the held results of the channel's earlier sweep.
  // A short pulse always follows the end of its own sweep, so with both
  // pseudo-channels owed it settles the later one.
  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      pending <= 32'd0;
      early_short <= 16'd0;
      latest_pc <= 16'd0;
    end else begin
      for (int c = 0; c < CH; c++) begin
        logic owed;
        logic both;
        logic oldest;
        logic ends;
        logic early;
        owed = pending[c] | pending[16 + c];
        both = pending[c] & pending[16 + c];
        oldest = both ? latest_pc[c] : pending[16 + c];
        ends = sweep_end & set[c % 4];
        early = early_short[c] | (short[c] & ~owed);
        for (int p = 0; p < 2; p++) begin
          logic keep;
          logic add;
          keep = pending[16*p + c] & ~resolved[16*p + c] & ~(short[c] & owed & (oldest == p[0]));
          add = ends & ~early & (pc == p[0]);
          pending[16*p + c] <= keep | add;
        end
        early_short[c] <= early & ~ends;
        if (ends) begin
          latest_pc[c] <= pc;
        end
      end
    end
  end

  // Count discarded sweeps, saturating
  always_comb begin
    short_sum = 5'd0;
    for (int c = 0; c < CH; c++) begin
      short_sum = short_sum + 5'(short[c]);
    end
  end

  assign short_next = {1'b0, short_count} + {12'd0, short_total};

  always_ff @(posedge event_clock) begin
    if (!rst_n) begin
      short_total <= 5'd0;
      short_count <= 16'd0;
    end else begin
      short_total <= short_sum;
      if (short_clear) begin
        short_count <= 16'd0;
      end else if (short_next[16]) begin
        short_count <= 16'hFFFF;
      end else begin
        short_count <= short_next[15:0];
      end
    end
  end

endmodule
