// PHY, DRAM and delay-code bus model with the reference model
`timescale 1ns / 1ps
module brt_tb_phy
  import brt_pkg::*;
  import brt_tb_pkg::*;
(
  input  logic                           clk,
  input  logic                           phy_rst_n,
  input  logic [CHANNELS*SLOT_BITS-1:0]  ctl_cmd,
  input  logic [CHANNELS*SLOT_BITS-1:0]  phy_cmd,
  input  logic [CHANNELS*24-1:0]         ctl_lease,
  input  logic                           dcb_valid,
  input  logic [7:0]                     dcb_data,
  output logic [CHANNELS*MON_BITS-1:0]   mon_data,
  output logic [CHANNELS*32-1:0]         bank_act_ok,
  output logic [CHANNELS*32-1:0]         bank_rd_ok
);

  localparam int NEVER = -1000000;

  // An entry that ends at its bound must have had its PRE if the row parts
  // were granted for this many cycles before, which covers tRAS and tRTP
  // within the 48 cycles that it is ending
  localparam int BOUND_ROW_WINDOW = 40;

  // Loops carry unroll_disable because unrolled channel and DQ loops make the
  // generated C++ too large to build in reasonable time.

  // Configuration as software set it
  logic [15:0] cfg_rsv_row = DEF_RSV_ROW;
  int cfg_mon_lat = DEF_MON_LAT;
  int cfg_probe_base = DEF_PROBE_BASE;
  int cfg_bursts = DEF_BURSTS;
  int cfg_thresh = DEF_THRESH;
  int cfg_thresh_offset = 0;
  int cfg_lease_max = DEF_LEASE_MAX;
  int cfg_timeout = DEF_TIMEOUT;
  int cfg_changed = 0;
  int base_expected = DEF_PROBE_BASE;
  int base_previous = DEF_PROBE_BASE;
  bit base_changing = 0;
  bit checks_on = 0;
  bit want_bank_state [CHANNELS];
  bit quiet_dcb = 0;
  bit quiet_lease = 0;
  bit hold_monitor = 0;

  int cycle = 0;
  int errors = 0;

  // Cycle counter
  always @(posedge clk) cycle <= cycle + 1;

  // PHY domain held in reset at a port that goes quiet from edge first_edge
  localparam int CMD_QUIET_EDGE = 5;
  localparam int DCB_QUIET_EDGE = 3;

  function automatic bit in_reset(input int first_edge);
    if (phy_rst_n !== 1'b1) return cycle - reset_fall >= first_edge;
    return cycle - reset_rise <= 3;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endtask

  // DRAM state per channel, pseudo-channel and bank
  bit dram_open [CHANNELS][2][BANKS];
  logic [15:0] dram_row [CHANNELS][2][BANKS];
  int t_act [CHANNELS][2][BANKS];
  int t_pre [CHANNELS][2][BANKS];
  int t_rd [CHANNELS][2][BANKS];
  int t_rd_group [CHANNELS][2][4];
  int t_ref [CHANNELS][2];
  int act_hist [CHANNELS][4];

  // Bank shadow as the injector should see it
  logic [31:0] shadow_open [CHANNELS];
  logic [31:0] shadow_prev [CHANNELS];
  logic [31:0] shadow_prev2 [CHANNELS];

  // Lease protocol state
  logic [23:0] lease_prev [CHANNELS];
  slot_t slot_prev [CHANNELS];
  int ent_since [CHANNELS][4];
  int ent_ack [CHANNELS][4];
  int ent_viol [CHANNELS][4];
  int ent_viol_deadline [CHANNELS][4];
  int rel_first [CHANNELS];
  int row_withheld [CHANNELS];
  bit rel_granted [CHANNELS];
  int next_column [CHANNELS];

  // Statistics
  int returns [CHANNELS];
  int reads_sent [CHANNELS];
  int injected [CHANNELS];
  int requests [CHANNELS];
  int first_request [CHANNELS];
  int traps_seen = 0;
  bit ctl_opened [CHANNELS][2][BANKS];
  logic [4:0] ack_bank [CHANNELS][4];
  logic [3:0] ack_prev [CHANNELS];
  logic [23:0] lease_prev2 [CHANNELS];
  int ack_checks = 0;
  int ack_low_run [CHANNELS][4];
  int rerequests_checked = 0;
  int bound_clears = 0;
  int late_pres = 0;
  int same_bank_requests = 0;
  int viol_expected = 0;
  int viol_by_channel [CHANNELS];
  int withdrawals = 0;
  int short_expected = 0;
  int sweeps_seen = 0;
  int probe_frames = 0;
  int mask_frames = 0;
  int code_frames = 0;
  int code_frames_checked = 0;
  int moves_seen = 0;
  int release_max [CHANNELS];
  int lease_max_seen = 0;
  int act_after_request = 1000000;
  int picks_checked = 0;
  slot_t out_prev [CHANNELS];

  // Reset tracking: the bench sets these where it drives the port, so edge n
  // of the domain clock after a change comes at reset_fall + n or reset_rise + n
  int reset_fall = 0;
  int reset_rise = NEVER;
  bit reset_low = 1;

  // Read returns in flight
  bit rt_valid [CHANNELS][64];
  bit rt_pc [CHANNELS][64];
  logic [5:0] rt_col [CHANNELS][64];
  int rt_sent [CHANNELS][64];

  // Monitor and eye model
  bit mon_on [CHANNELS];
  int mon_pc [CHANNELS];
  int mon_side [CHANNELS];
  int mon_k [CHANNELS];
  logic [CHANNELS-1:0] mask_stored = '0;
  logic [CHANNELS-1:0] mask_pending = '0;
  int base_pending = 0;
  int phy_base = 0;
  bit mask_waiting = 0;
  int mask_end = NEVER;
  int probe_last = NEVER;
  int probe_last_idx = -1;
  int probe_last_pc = -1;
  int probe_at [POINTS * 2];
  int probe_gaps_checked = 0;
  int probe_spacings_checked = 0;
  int dropped_points = 0;
  int code_frames_at_probe = 0;
  int sweeps_after_frames = 0;
  int timed_out_points = 0;
  int main_code [CHANNELS][2][DQS];
  int eye_lo [CHANNELS][2][DQS];
  int eye_hi [CHANNELS][2][DQS];
  int eye_soft [CHANNELS][2][DQS];
  int init_vote [CHANNELS][2][DQS];
  int init_age [CHANNELS][2][DQS];
  logic [MON_BITS-1:0] pattern [COLUMNS];

  // Point visits and sweeps
  bit visit_open [CHANNELS];
  bit visit_closed [CHANNELS];
  bit seq_fresh [CHANNELS];
  logic [7:0] cur_counts [CHANNELS][DQS];
  int cur_bursts [CHANNELS];
  logic [7:0] exp_mem [CHANNELS][64][DQS];
  bit exp_known [CHANNELS][64];
  bit sw_valid [CHANNELS];
  int sw_pc [CHANNELS];
  int sw_next [CHANNELS];
  bit sw_short [CHANNELS];
  int sw_done [CHANNELS][2];
  logic [7:0] sw_counts [CHANNELS][32][DQS];
  int sweeps_valid [CHANNELS][2];
  int sweeps_short [CHANNELS];

  // Bursts checked in every cycle of a sweep's points
  bit every_cycle = 0;
  bit sw_every_cycle [CHANNELS];
  int span_from [CHANNELS];
  int span_cycles [CHANNELS];
  int span_missing [CHANNELS];
  int span_first_gap [CHANNELS];
  int spans_checked = 0;

  // Points and sweeps that reads in flight at a DRAM.MON_LAT write may reach
  int lat_fuzzy_from = NEVER;
  int lat_fuzzy_until = NEVER;
  // Cycles after lat_fuzzy_until in which reads in flight can still return
  int lat_fuzzy_tail = 0;
  int visit_from [CHANNELS];
  bit sw_fuzzy [CHANNELS];
  int short_slack = 0;

  // First byte of the latest code frame
  int code_frame_start = NEVER;
  int code_frame_channel = -1;

  // Records and expected code frames
  logic [31:0] rec [CHANNELS][2][DQS];
  bit tracked [CHANNELS][2];
  logic [63:0] exq [CHANNELS][2][4];
  int exq_count [CHANNELS][2];

  // Delay-code bus receiver
  int frame_kind = 0;
  int frame_pos = 0;
  logic [7:0] frame [9];

  initial begin
    /*verilator unroll_disable*/ for (int column = 0; column < COLUMNS; column++) pattern[column] = pattern_burst(column[5:0]);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        t_ref[c][p] = NEVER;
        sw_done[c][p] = NEVER;
        /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
          t_act[c][p][b] = NEVER;
          t_pre[c][p][b] = NEVER;
          t_rd[c][p][b] = NEVER;
        end
        /*verilator unroll_disable*/ for (int g = 0; g < 4; g++) t_rd_group[c][p][g] = NEVER;
      end
      /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
        act_hist[c][i] = NEVER;
        ent_ack[c][i] = -1;
        ent_viol[c][i] = -1;
        ent_viol_deadline[c][i] = -1;
        ack_low_run[c][i] = 1000;
      end
      rel_first[c] = -1;
      first_request[c] = -1;
      span_from[c] = -1;
      shadow_open[c] = '1;
      shadow_prev[c] = '1;
      shadow_prev2[c] = '1;
      out_prev[c] = '0;
      lease_prev[c] = '0;
      lease_prev2[c] = '0;
      ack_prev[c] = '0;
    end
    /*verilator unroll_disable*/ for (int i = 0; i < POINTS * 2; i++) probe_at[i] = NEVER;
    mon_data = '0;
  end

  // ---------------------------------------------------------------------
  // Eye set-up: centred eyes a few taps off the main code
  task automatic setup_eyes(input int seed_offset);
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
          int centre_shift;
          int half;
          centre_shift = ((c * 7 + p * 5 + d * 3 + seed_offset) % 9) - 4;
          half = 11 + ((c + d) % 4);
          main_code[c][p][d] = 96 + ((c * 13 + d * 5 + p * 17) % 64);
          eye_lo[c][p][d] = main_code[c][p][d] + centre_shift - half;
          eye_hi[c][p][d] = main_code[c][p][d] + centre_shift + half;
          eye_soft[c][p][d] = (d % 4 == 1) ? 2 : (d % 4 == 3) ? 1 : 0;
          init_age[c][p][d] = 100 + d;
        end
      end
    end
  endtask

  // Eye of one DQ with a main code and edge margins
  task automatic set_eye(input int c, input int p, input int d, input int main, input int lo,
                         input int hi, input int margin);
    main_code[c][p][d] = main;
    eye_lo[c][p][d] = lo;
    eye_hi[c][p][d] = hi;
    eye_soft[c][p][d] = margin;
  endtask

  // Record written by software
  task automatic set_record(input int c, input int p, input int d, input logic [31:0] value);
    rec[c][p][d] = value;
  endtask

  // ---------------------------------------------------------------------
  // Errors of one burst at the monitor's point
  function automatic logic [MON_BITS-1:0] burst_errors(input int c, input int p);
    logic [MON_BITS-1:0] errs;
    int offset;
    errs = '0;
    offset = phy_base + mon_k[c];
    if (mon_side[c] == 0) offset = -offset;
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      int code;
      code = clamp_code(main_code[c][p][d] + offset);
      /*verilator unroll_disable*/ for (int u = 0; u < UIS; u++) begin
        int jitter;
        int lo;
        int hi;
        jitter = (d * 5 + u * 3 + c) % (eye_soft[c][p][d] + 1);
        lo = eye_lo[c][p][d] + jitter;
        hi = eye_hi[c][p][d] - jitter;
        if (code < lo || code > hi) errs[8 * d + u] = 1'b1;
        else if (eye_soft[c][p][d] > 0 && (code == lo || code == hi) && ($urandom % 4 == 0))
          errs[8 * d + u] = 1'b1;
      end
    end
    return errs;
  endfunction

  // ---------------------------------------------------------------------
  // Reference model: sweep results, records and code frames
  task automatic complete_sweep(input int c);
    int p;
    logic [63:0] steps;
    bit moved;
    p = sw_pc[c];
    sw_done[c][p] = cycle;
    if (sw_fuzzy[c]) begin
      short_slack++;
      if (tracked[c][p]) $display("[%0d] channel %0d pc %0d: sweep measured across a DRAM.MON_LAT write, records no longer tracked",
                                  cycle, c, p);
      tracked[c][p] = 0;
      exq_count[c][p] = 0;
      return;
    end
    if (sw_short[c] && sw_every_cycle[c])
      fail($sformatf("channel %0d pc %0d: sweep discarded although every slot part was granted", c, p));
    if (sw_short[c]) begin
      short_expected++;
      sweeps_short[c]++;
      $display("[%0d] channel %0d pc %0d sweep discarded (short point)", cycle, c, p);
      return;
    end
    sweeps_valid[c][p]++;
    if (!tracked[c][p]) return;
    steps = '0;
    moved = 0;
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      logic [7:0] left_counts [POINTS];
      logic [7:0] right_counts [POINTS];
      int left;
      int right;
      int dir;
      int main;
      int vote;
      int age;
      /*verilator unroll_disable*/ for (int k = 0; k < POINTS; k++) begin
        left_counts[k] = sw_counts[c][k][d];
        right_counts[k] = sw_counts[c][16 + k][d];
      end
      left = find_edge(left_counts, cfg_thresh + cfg_thresh_offset);
      right = find_edge(right_counts, cfg_thresh + cfg_thresh_offset);
      dir = edge_direction(left, right);
      main = int'(rec[c][p][d][7:0]);
      vote = record_vote(rec[c][p][d]);
      age = int'(rec[c][p][d][31:20]);
      if (dir != 0 && dir == vote) begin
        if (main + dir >= 0 && main + dir <= 255) begin
          main = main + dir;
          age = 0;
          steps[2 * d +: 2] = (dir > 0) ? 2'd1 : 2'd3;
          moved = 1;
        end else begin
          age = (age < 4095) ? age + 1 : 4095;
        end
        vote = 0;
      end else begin
        vote = dir;
        age = (age < 4095) ? age + 1 : 4095;
      end
      rec[c][p][d] = make_record(main, left, right, vote, age);
    end
    if (moved) begin
      if (exq_count[c][p] >= 4) fail($sformatf("channel %0d pc %0d: expected code frames overflow", c, p));
      else begin
        exq[c][p][exq_count[c][p]] = steps;
        exq_count[c][p]++;
      end
    end
  endtask

  task automatic end_visit(input int c);
    int idx;
    int word;
    if (!visit_open[c]) return;
    visit_open[c] = 0;
    idx = mon_side[c] * 16 + mon_k[c];
    word = point_word(mon_pc[c], mon_side[c], mon_k[c]);
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) exp_mem[c][word][d] = cur_counts[c][d];
    exp_known[c][word] = 1;
    if (visit_from[c] <= lat_fuzzy_until + lat_fuzzy_tail && cycle >= lat_fuzzy_from) begin
      exp_known[c][word] = 0;
      sw_fuzzy[c] = 1;
    end
    if (cur_bursts[c] < ((cfg_bursts == 0) ? 1 : cfg_bursts)) sw_short[c] = 1;
    if (sw_valid[c] && sw_pc[c] == mon_pc[c] && sw_next[c] == idx) begin
      /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) sw_counts[c][idx][d] = cur_counts[c][d];
      sw_next[c] = idx + 1;
      if (idx == 31) begin
        sw_valid[c] = 0;
        complete_sweep(c);
      end
    end else begin
      sw_valid[c] = 0;
    end
  endtask

  // Close the point in force when no later probe frame will end it
  task automatic flush_channel(input int c);
    if (visit_open[c]) begin
      end_visit(c);
      visit_closed[c] = 1;
    end
  endtask

  // Close the check of a sweep's points 0 to 30
  task automatic finish_span(input int c);
    if (span_from[c] < 0) return;
    spans_checked++;
    if (span_missing[c] != 0)
      fail($sformatf("channel %0d pc %0d: no burst checked in %0d of the %0d cycles of points 0 to 30, first in cycle %0d, %0d cycles after point 0 began, with every slot part granted",
                     c, mon_pc[c], span_missing[c], span_cycles[c], span_first_gap[c],
                     span_first_gap[c] - span_from[c]));
    span_from[c] = -1;
  endtask

  // Cycles in which reads in flight at a DRAM.MON_LAT write can return
  function automatic bit lat_window();
    return cycle >= lat_fuzzy_from && cycle <= lat_fuzzy_until + lat_fuzzy_tail;
  endfunction

  // A mask frame ended in the cycle before this probe frame
  function automatic bit mask_just_sent();
    return mask_end == cycle - 1;
  endfunction

  // Probe frames left out: the sweeps of the channel that they reach have no
  // results that the model can predict
  task automatic skip_points(input int c, input int p);
    dropped_points++;
    if (sw_valid[c]) short_slack++;
    sw_valid[c] = 0;
    /*verilator unroll_disable*/ for (int q = 0; q < 2; q++) begin
      if (tracked[c][q]) $display("[%0d] channel %0d pc %0d: probe frames left out after a DRAM.MON_LAT write, records no longer tracked",
                                  cycle, c, q);
      tracked[c][q] = 0;
      exq_count[c][q] = 0;
    end
  endtask

  task automatic start_visit(input int c, input int p, input int side, input int k);
    int idx;
    idx = side * 16 + k;
    if (idx == 31) finish_span(c);
    if (mon_on[c] && !seq_fresh[c]) begin
      int prev;
      prev = mon_side[c] * 16 + mon_k[c];
      if (!((prev == 31 && idx == 0) || (prev != 31 && idx == prev + 1 && p == mon_pc[c]))) begin
        // After a shorter DRAM.MON_LAT the probe frames of points whose reads
        // were all in flight may be left out, so the sweeps there lose points
        if (lat_window() && ((p == mon_pc[c] && idx > prev) || (p != mon_pc[c] && mask_just_sent()))) begin
          skip_points(c, p);
        end else begin
          fail($sformatf("channel %0d: probe point {%0d,%0d,%0d} does not follow {%0d,%0d,%0d}",
                         c, p, side, k, mon_pc[c], mon_side[c], mon_k[c]));
        end
      end
    end else if (idx != 0) begin
      if (lat_window() && mask_just_sent()) skip_points(c, p);
      else fail($sformatf("channel %0d: first probe point of a sweep is {%0d,%0d,%0d}", c, p, side, k));
    end
    if (idx == 0 && exq_count[c][p] != 0)
      fail($sformatf("channel %0d pc %0d: sweep starts before the previous sweep's code frame was sent", c, p));
    seq_fresh[c] = 0;
    mon_on[c] = 1;
    mon_pc[c] = p;
    mon_side[c] = side;
    mon_k[c] = k;
    visit_open[c] = 1;
    visit_closed[c] = 0;
    visit_from[c] = cycle;
    cur_bursts[c] = 0;
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) cur_counts[c][d] = '0;
    if (idx == 0) begin
      sw_valid[c] = 1;
      sw_pc[c] = p;
      sw_next[c] = 0;
      sw_short[c] = 0;
      sw_fuzzy[c] = 0;
      sw_every_cycle[c] = every_cycle;
      span_from[c] = every_cycle ? cycle + 1 : -1;
      span_cycles[c] = 0;
      span_missing[c] = 0;
      span_first_gap[c] = -1;
    end
  endtask

  // ---------------------------------------------------------------------
  // Frames
  task automatic apply_probe(input logic [7:0] value);
    int p;
    int side;
    int k;
    p = value[5];
    side = value[4];
    k = value[3:0];
    probe_frames++;
    if (side == 1 && k == 15) sweeps_seen++;
    // A sweep that lost its last probe frame after a DRAM.MON_LAT write
    // still ended
    else if (lat_window() && probe_last_idx >= 0 && probe_last_idx != 31 && probe_last_pc >= 0 &&
             (p != probe_last_pc || side * 16 + k <= probe_last_idx))
      sweeps_seen++;

    // Check the mask frame right before a sweep's first probe frame
    if (side == 0 && k == 0 && !(mask_waiting && mask_end == cycle - 1))
      fail($sformatf("delay-code bus: probe frame %h starts a sweep without a mask frame in the three cycles before",
                     value));
    // Count sweeps that began only after code frames filled the gap before them
    if (side == 0 && k == 0 && probe_last_idx == 31 && code_frames != code_frames_at_probe) sweeps_after_frames++;
    code_frames_at_probe = code_frames;

    if (mask_waiting) begin
      mask_stored = mask_pending;
      phy_base = base_pending;
      mask_waiting = 0;
    end

    // Consecutive probe bytes are 8 cycles apart at least, whatever was
    // written to the registers
    if (probe_last != NEVER && cycle - probe_last < 8)
      fail($sformatf("delay-code bus: probe frame %h %0d cycles after the probe byte before", value,
                     cycle - probe_last));
    probe_spacings_checked++;

    // Check the point length against the reads that returned for it
    if (probe_last_idx >= 0 && side * 16 + k == probe_last_idx + 1 && probe_last > cfg_changed) begin
      int gap;
      int length;
      bit timed_out;
      gap = cycle - probe_last;
      length = (cfg_timeout < 8) ? 8 : cfg_timeout;
      timed_out = 0;
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
        if (mask_stored[c] && visit_open[c] && cur_bursts[c] < ((cfg_bursts == 0) ? 1 : cfg_bursts)) timed_out = 1;
      end
      probe_gaps_checked++;
      if (timed_out) timed_out_points++;
      if (gap < 8 || gap > length || (timed_out && gap != length))
        fail($sformatf("delay-code bus: probe frame %h %0d cycles after the last, %s (DWELL.TIMEOUT %0d)", value, gap,
                       timed_out ? "a channel had too few reads returned for the point" : "every channel had its reads",
                       cfg_timeout));
    end
    if (side == 0 && k == 0) begin
      /*verilator unroll_disable*/ for (int i = 0; i < POINTS * 2; i++) probe_at[i] = NEVER;
    end
    probe_at[side * 16 + k] = cycle;
    probe_last = cycle;
    probe_last_idx = side * 16 + k;
    probe_last_pc = p;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (mask_stored[c]) begin
        end_visit(c);
        start_visit(c, p, side, k);
      end else if (mon_on[c]) begin
        end_visit(c);
        mon_on[c] = 0;
        span_from[c] = -1;
      end
    end
  endtask

  task automatic apply_code(input int c, input int p, input logic [63:0] steps);
    code_frames++;
    if (tracked[c][p]) begin
      if (exq_count[c][p] == 0 && visit_open[c] && mon_pc[c] == p && mon_side[c] == 1 && mon_k[c] == 15)
        flush_channel(c);
      if (exq_count[c][p] == 0) begin
        fail($sformatf("channel %0d pc %0d: unexpected code frame %h", c, p, steps));
      end else begin
        if (exq[c][p][0] !== steps)
          fail($sformatf("channel %0d pc %0d: code frame steps %h, model %h", c, p, steps, exq[c][p][0]));
        /*verilator unroll_disable*/ for (int i = 0; i < 3; i++) exq[c][p][i] = exq[c][p][i + 1];
        exq_count[c][p]--;
        code_frames_checked++;
      end
    end
    /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) begin
      int code;
      code = main_code[c][p][d];
      case (steps[2 * d +: 2])
        2'd1: code++;
        2'd3: code--;
        2'd2: fail($sformatf("channel %0d pc %0d DQ %0d: step code 2", c, p, d));
        default: ;
      endcase
      if (steps[2 * d +: 2] == 2'd1 || steps[2 * d +: 2] == 2'd3) moves_seen++;
      if (code < 0 || code > 255) begin
        if (tracked[c][p]) fail($sformatf("channel %0d pc %0d DQ %0d: step leaves the code range", c, p, d));
        code = clamp_code(code);
      end
      main_code[c][p][d] = code;
      if (tracked[c][p] && int'(rec[c][p][d][7:0]) != code)
        fail($sformatf("channel %0d pc %0d DQ %0d: PHY code %0d, record %0d", c, p, d, code, rec[c][p][d][7:0]));
    end
  endtask

  task automatic receive_byte(input bit valid, input logic [7:0] value);
    if (frame_kind != 0) begin
      if (!valid) begin
        // The domain may stop a frame anywhere once its reset has fallen
        if (!reset_low) fail($sformatf("delay-code bus: gap in a frame after byte %0d", frame_pos));
        frame_kind = 0;
        return;
      end
      frame[frame_pos] = value;
      frame_pos++;
      if (frame_kind == 1 && frame_pos == 3) begin
        mask_pending = {frame[2], frame[1]};
        base_pending = frame[0][3:0];
        mask_waiting = 1;
        mask_end = cycle;
        mask_frames++;
        // While an EDGE write is in flight either value may go out
        if (base_pending != base_expected && !(base_changing && base_pending == base_previous))
          fail($sformatf("delay-code bus: mask frame carries PROBE_BASE %0d, EDGE.PROBE_BASE is %0d", base_pending,
                         base_expected));
        frame_kind = 0;
      end else if (frame_kind == 2 && frame_pos == 9) begin
        apply_code(int'(frame[0][3:0]), int'(frame[0][5]), {frame[8], frame[7], frame[6], frame[5],
                                                            frame[4], frame[3], frame[2], frame[1]});
        frame_kind = 0;
      end
      return;
    end
    if (mask_waiting && mask_end == cycle - 1 && !(valid && value[7:6] == FRAME_PROBE))
      fail("delay-code bus: mask frame not followed by a probe frame");
    if (!valid) return;
    if (quiet_dcb) fail("delay-code bus: byte sent in a run that probes nothing");
    frame[0] = value;
    frame_pos = 1;
    if (value[7:4] == FRAME_MASK[7:4]) frame_kind = 1;
    else if (value[7:6] == FRAME_PROBE) begin
      // A probe frame sent as the domain enters reset ends the sweep the reset stops
      if (!reset_low) apply_probe(value);
    end
    else if (value[7:6] == FRAME_CODE && value[4] == 1'b0) begin
      frame_kind = 2;
      code_frame_start = cycle;
      code_frame_channel = value[3:0];
    end
    else fail($sformatf("delay-code bus: bad frame header %h", value));
  endtask

  // ---------------------------------------------------------------------
  // DRAM timing and bank states of one command
  task automatic check_row_command(input int c, input slot_t s, input bit own);
    int p;
    int b;
    string who;
    p = s[ROW_PC];
    b = s[ROW_BANK_LSB +: 4];
    who = own ? "retrainer" : "controller";
    if (cycle - t_ref[c][p] < T_RFC)
      fail($sformatf("channel %0d: %s row command %0d to pc %0d breaks tRFC", c, who, s[ROW_OP_LSB +: 2], p));
    case (s[ROW_OP_LSB +: 2])
      OP_ACT: begin
        if (!own) ctl_opened[c][p][b] = 1;
        if (dram_open[c][p][b]) fail($sformatf("channel %0d: %s ACT to open bank %0d/%0d", c, who, p, b));
        if (cycle - t_pre[c][p][b] < T_RP) fail($sformatf("channel %0d: %s ACT %0d/%0d breaks tRP", c, who, p, b));
        if (cycle - t_act[c][p][b] < T_RC) fail($sformatf("channel %0d: %s ACT %0d/%0d breaks tRC", c, who, p, b));
        if (cycle - act_hist[c][0] < T_RRD) fail($sformatf("channel %0d: %s ACT %0d/%0d breaks tRRD", c, who, p, b));
        if (cycle - act_hist[c][3] < T_FAW) fail($sformatf("channel %0d: %s ACT %0d/%0d breaks tFAW", c, who, p, b));
        dram_open[c][p][b] = 1;
        dram_row[c][p][b] = s[ROW_LSB +: 16];
        t_act[c][p][b] = cycle;
        /*verilator unroll_disable*/ for (int i = 3; i > 0; i--) act_hist[c][i] = act_hist[c][i - 1];
        act_hist[c][0] = cycle;
      end
      OP_PRE: begin
        if (!own) ctl_opened[c][p][b] = 0;
        if (dram_open[c][p][b]) begin
          if (cycle - t_act[c][p][b] < T_RAS) fail($sformatf("channel %0d: %s PRE %0d/%0d breaks tRAS", c, who, p, b));
          if (cycle - t_rd[c][p][b] < T_RTP) fail($sformatf("channel %0d: %s PRE %0d/%0d breaks tRTP", c, who, p, b));
          dram_open[c][p][b] = 0;
          t_pre[c][p][b] = cycle;
        end
      end
      OP_PREAB: begin
        /*verilator unroll_disable*/ for (int i = 0; i < BANKS; i++) begin
          ctl_opened[c][p][i] = 0;
          if (dram_open[c][p][i]) begin
            if (cycle - t_act[c][p][i] < T_RAS) fail($sformatf("channel %0d: %s PREab breaks tRAS of bank %0d/%0d", c, who, p, i));
            if (cycle - t_rd[c][p][i] < T_RTP) fail($sformatf("channel %0d: %s PREab breaks tRTP of bank %0d/%0d", c, who, p, i));
            dram_open[c][p][i] = 0;
            t_pre[c][p][i] = cycle;
          end
        end
      end
      OP_REFAB: begin
        /*verilator unroll_disable*/ for (int i = 0; i < BANKS; i++) begin
          if (dram_open[c][p][i]) fail($sformatf("channel %0d: %s REFab with bank %0d/%0d open", c, who, p, i));
          if (cycle - t_pre[c][p][i] < T_RP) fail($sformatf("channel %0d: %s REFab breaks tRP of bank %0d/%0d", c, who, p, i));
        end
        t_ref[c][p] = cycle;
      end
      default: ;
    endcase
  endtask

  task automatic check_column_command(input int c, input slot_t s, input bit own);
    int p;
    int b;
    string who;
    p = s[COL_PC];
    b = s[COL_BANK_LSB +: 4];
    who = own ? "retrainer" : "controller";
    if (!dram_open[c][p][b]) begin
      fail($sformatf("channel %0d: %s column command to closed bank %0d/%0d", c, who, p, b));
      return;
    end
    if (cycle - t_act[c][p][b] < T_RCD) fail($sformatf("channel %0d: %s column command %0d/%0d breaks tRCD", c, who, p, b));
    if (s[COL_OP] == OP_RD) begin
      if (cycle - t_rd_group[c][p][b / 4] < T_CCDL)
        fail($sformatf("channel %0d: %s RD %0d/%0d breaks tCCDL", c, who, p, b));
      t_rd[c][p][b] = cycle;
      t_rd_group[c][p][b / 4] = cycle;
    end
    if (own && dram_row[c][p][b] != cfg_rsv_row)
      fail($sformatf("channel %0d: retrainer RD of bank %0d/%0d with row %h open", c, p, b, dram_row[c][p][b]));
  endtask

  function automatic void shadow_apply(input int c, input slot_t s);
    int p;
    int b;
    if (!s[ROW_VALID]) return;
    p = s[ROW_PC];
    b = s[ROW_BANK_LSB +: 4];
    case (s[ROW_OP_LSB +: 2])
      OP_ACT: shadow_open[c][p * 16 + b] = 1;
      OP_PRE: shadow_open[c][p * 16 + b] = 0;
      default: begin
        shadow_open[c][p * 16 +: 16] = '0;
      end
    endcase
  endfunction

  // Lowest bank of a pseudo-channel that the shadow shows closed, without
  // the bank of an ACT in the slot just sent and the partner's bank group
  function automatic int lowest_closed(input int c, input int p, input bit partner_valid, input logic [1:0] group,
                                       input logic [31:0] shadow, input bit skip_act);
    /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
      if (shadow[p * 16 + b]) continue;
      if (skip_act && out_prev[c][ROW_VALID] && out_prev[c][ROW_OP_LSB +: 2] == OP_ACT && int'(out_prev[c][ROW_PC]) == p &&
          int'(out_prev[c][ROW_BANK_LSB +: 4]) == b)
        continue;
      if (partner_valid && b / 4 == int'(group)) continue;
      return b;
    end
    return -1;
  endfunction

  // Entry of a valid lease naming a bank, or -1
  function automatic int lease_of(input logic [23:0] lease, input int p, input int b);
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (lease[6 * i + 5] && int'(lease[6 * i + 4]) == p && int'(lease[6 * i +: 4]) == b) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------
  // Retrainer command checks against the leases it holds
  task automatic check_injected(input int c, input slot_t s, input bit row_part);
    int p;
    int b;
    int i;
    int age;
    bit act_or_read;
    logic [23:0] held;
    held = lease_prev[c];
    injected[c]++;
    if (row_part) begin
      p = s[ROW_PC];
      b = s[ROW_BANK_LSB +: 4];
      act_or_read = (s[ROW_OP_LSB +: 2] == OP_ACT);
      if (s[ROW_OP_LSB +: 2] != OP_ACT && s[ROW_OP_LSB +: 2] != OP_PRE)
        fail($sformatf("channel %0d: retrainer row command %0d", c, s[ROW_OP_LSB +: 2]));
      if (s[ROW_OP_LSB +: 2] == OP_ACT && s[ROW_LSB +: 16] != cfg_rsv_row)
        fail($sformatf("channel %0d: retrainer ACT of row %h", c, s[ROW_LSB +: 16]));
    end else begin
      p = s[COL_PC];
      b = s[COL_BANK_LSB +: 4];
      act_or_read = 1;
      if (s[COL_OP] != OP_RD) fail($sformatf("channel %0d: retrainer WR", c));
      if (int'(s[COL_LSB +: 6]) != next_column[c])
        fail($sformatf("channel %0d: retrainer RD column %0d, expected %0d", c, s[COL_LSB +: 6], next_column[c]));
      next_column[c] = (int'(s[COL_LSB +: 6]) + 1) % COLUMNS;
    end
    if (in_reset(CMD_QUIET_EDGE)) begin
      fail($sformatf("channel %0d: retrainer command while the PHY domain is in reset", c));
      return;
    end
    i = lease_of(held, p, b);
    if (i < 0) begin
      fail($sformatf("channel %0d: retrainer command to bank %0d/%0d without a lease", c, p, b));
      return;
    end
    if (ent_ack[c][i] < 0 || ent_ack[c][i] > cycle - 2)
      fail($sformatf("channel %0d: retrainer command to bank %0d/%0d before the acknowledgement was seen", c, p, b));

    // Allow no command to the bank in the last 4 cycles of the lease bound
    age = cycle - ent_since[c][i] + 1;
    if (age > cfg_lease_max - 4) begin
      string command;
      command = "RD";
      if (row_part) command = (s[ROW_OP_LSB +: 2] == OP_PRE) ? "PRE" : "ACT";
      fail($sformatf("channel %0d: retrainer %s to bank %0d/%0d in cycle %0d of its lease entry %0d, LEASE.MAX %0d allows no command after cycle %0d",
                     c, command, p, b, age, i, cfg_lease_max, cfg_lease_max - 4));
    end else if (row_part && s[ROW_OP_LSB +: 2] == OP_PRE && age > cfg_lease_max - 12)
      late_pres++;
    if (ent_viol[c][i] >= 0 && ent_viol[c][i] <= cycle - 1)
      fail($sformatf("channel %0d: retrainer command to bank %0d/%0d after a contract violation", c, p, b));
    // Count tRP from the request, the cycle before the entry shows valid
    if (row_part && s[ROW_OP_LSB +: 2] == OP_ACT) begin
      if (cycle - ent_since[c][i] < act_after_request) act_after_request = cycle - ent_since[c][i];
      if (cycle - ent_since[c][i] < T_RP - 1)
        fail($sformatf("channel %0d: retrainer ACT to bank %0d/%0d %0d cycles after its entry became valid", c, p, b,
                       cycle - ent_since[c][i]));
    end
    if (act_or_read && rel_first[c] >= 0 && rel_first[c] <= cycle - 2)
      fail($sformatf("channel %0d: retrainer ACT or RD to bank %0d/%0d after a release request", c, p, b));
  endtask

  // Controller command against acknowledged leases (contract)
  task automatic check_contract(input int c, input slot_t s, input int p, input int b, input bit all_banks,
                                input bit is_act);
    logic [23:0] held;
    held = lease_prev[c];
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (held[6 * i + 5] && int'(held[6 * i + 4]) == p && (all_banks || int'(held[6 * i +: 4]) == b)) begin
        if (ent_ack[c][i] >= 0 || s[LEASE_ACK_LSB + i]) begin
          // Count every hit, also a second one before the entry reads invalid
          viol_expected++;
          viol_by_channel[c]++;
          if (ent_viol[c][i] < 0) begin
            ent_viol[c][i] = cycle - 1;
            ent_viol_deadline[c][i] = cycle;
          end
          $display("[%0d] channel %0d: contract violation on bank %0d/%0d (entry %0d)", cycle, c, p,
                   held[6 * i +: 4], i);
        end else if (is_act) begin
          withdrawals++;
          ent_viol_deadline[c][i] = cycle;
          $display("[%0d] channel %0d: controller ACT withdraws request %0d", cycle, c, i);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Slot pass-through and DRAM checks of one channel
  task automatic check_slot(input int c);
    slot_t sent;
    slot_t out;
    bit row_injected;
    bit col_injected;
    bit quiet;
    sent = ctl_cmd[c * SLOT_BITS +: SLOT_BITS];
    out = phy_cmd[c * SLOT_BITS +: SLOT_BITS];
    quiet = in_reset(CMD_QUIET_EDGE);
    row_injected = 0;
    col_injected = 0;

    // Compare the slot with the controller's slot of the previous cycle
    if (out[47:40] !== sent[47:40] || out[26:24] !== sent[26:24])
      fail($sformatf("channel %0d: lease or reserved bits changed, sent %h, phy_cmd %h", c, sent, out));
    if (out[23:0] !== sent[23:0]) begin
      if (!(sent[ROW_GRANT] && !sent[ROW_VALID] && out[ROW_VALID] === 1'b1))
        fail($sformatf("channel %0d: row part changed, sent %h, phy_cmd %h", c, sent, out));
      else row_injected = 1;
    end
    if (out[39:27] !== sent[39:27]) begin
      if (!(sent[COL_GRANT] && !sent[COL_VALID] && out[COL_VALID] === 1'b1))
        fail($sformatf("channel %0d: column part changed, sent %h, phy_cmd %h", c, sent, out));
      else col_injected = 1;
    end

    // Controller commands against the leases
    if (sent[ROW_VALID]) begin
      check_contract(c, sent, sent[ROW_PC], sent[ROW_BANK_LSB +: 4], sent[ROW_OP_LSB +: 2] == OP_PREAB ||
                     sent[ROW_OP_LSB +: 2] == OP_REFAB, sent[ROW_OP_LSB +: 2] == OP_ACT);
    end
    if (sent[COL_VALID]) check_contract(c, sent, sent[COL_PC], sent[COL_BANK_LSB +: 4], 0, 0);

    // Retrainer commands
    if (row_injected) check_injected(c, out, 1);
    if (col_injected) check_injected(c, out, 0);

    // DRAM rules for every command
    if (out[ROW_VALID] === 1'b1) check_row_command(c, out, row_injected);
    if (out[COL_VALID] === 1'b1) check_column_command(c, out, col_injected);

    // Schedule the monitor data of a retrainer read
    if (col_injected && out[COL_OP] == OP_RD) begin
      int slot;
      slot = (cycle + cfg_mon_lat) % 64;
      // A shorter DRAM.MON_LAT brings a new read back with one sent before
      // the write, which is lost
      if (rt_valid[c][slot] && !(rt_sent[c][slot] >= lat_fuzzy_from && rt_sent[c][slot] <= lat_fuzzy_until))
        fail($sformatf("channel %0d: two reads return in one cycle", c));
      rt_valid[c][slot] = 1;
      rt_pc[c][slot] = out[COL_PC];
      rt_col[c][slot] = out[COL_LSB +: 6];
      rt_sent[c][slot] = cycle;
      reads_sent[c]++;
    end

    // Bank shadow
    shadow_prev2[c] = shadow_prev[c];
    shadow_prev[c] = shadow_open[c];
    shadow_apply(c, out);
    // The injector's shadow resets with the domain, not with the port
    if (quiet) shadow_open[c] = '1;
    slot_prev[c] = sent;
    out_prev[c] = out;
  endtask

  // ---------------------------------------------------------------------
  // Lease entries of one channel
  task automatic check_lease(input int c);
    logic [23:0] now;
    logic [23:0] earlier;
    slot_t sent;
    bit quiet;
    now = ctl_lease[24 * c +: 24];
    earlier = lease_prev[c];
    sent = ctl_cmd[c * SLOT_BITS +: SLOT_BITS];
    quiet = in_reset(CMD_QUIET_EDGE);
    if (quiet && now != '0) fail($sformatf("channel %0d: lease entries %h while the PHY domain is in reset", c, now));
    if (quiet_lease && now != '0) fail($sformatf("channel %0d: lease %h requested while probing is off", c, now));

    // Release tracking
    if (sent[RELEASE]) begin
      if (rel_first[c] < 0) begin
        rel_first[c] = cycle - 1;
        rel_granted[c] = 1;
      end
      if (!(sent[ROW_GRANT] && !sent[ROW_VALID])) rel_granted[c] = 0;
    end else begin
      rel_first[c] = -1;
    end

    // Last slot whose row part was not offered empty
    if (!(sent[ROW_GRANT] && !sent[ROW_VALID])) row_withheld[c] = cycle;

    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      bit v_now;
      bit v_before;
      int p;
      int b;
      v_now = now[6 * i + 5];
      v_before = earlier[6 * i + 5];
      p = now[6 * i + 4];
      b = now[6 * i +: 4];

      // Acknowledgement seen by the injector
      if (v_before && sent[LEASE_ACK_LSB + i] && ent_ack[c][i] < 0) ent_ack[c][i] = cycle - 1;

      // Check the controller model's own acknowledgement rules
      if (sent[LEASE_ACK_LSB + i] && !ack_prev[c][i]) begin
        int ap;
        int ab;
        // The controller decided from the entries of two cycles earlier
        ack_bank[c][i] = lease_prev2[c][6 * i +: 5];
        ap = lease_prev2[c][6 * i + 4];
        ab = lease_prev2[c][6 * i +: 4];
        ack_checks++;
        if (!lease_prev2[c][6 * i + 5]) fail($sformatf("channel %0d: controller acknowledged invalid entry %0d", c, i));
        if (ctl_opened[c][ap][ab])
          fail($sformatf("channel %0d: controller acknowledged entry %0d of bank %0d/%0d that it opened", c, i, ap, ab));
        if (cycle - t_pre[c][ap][ab] < T_RP || cycle - t_ref[c][ap] < T_RFC)
          fail($sformatf("channel %0d: controller acknowledged entry %0d of bank %0d/%0d before its own ACT is legal",
                         c, i, ap, ab));
        /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin
          if (j != i && sent[LEASE_ACK_LSB + j] && ack_prev[c][j] && ack_bank[c][j] == ack_bank[c][i])
            fail($sformatf("channel %0d: controller acknowledged entry %0d while acknowledgement %0d names its bank",
                           c, i, j));
        end
      end

      if (v_now && !v_before) begin
        requests[c]++;
        if (first_request[c] < 0) first_request[c] = cycle;
        ent_since[c][i] = cycle;
        ent_ack[c][i] = -1;
        ent_viol[c][i] = -1;
        ent_viol_deadline[c][i] = -1;
        if (shadow_prev[c][p * 16 + b] && shadow_prev2[c][p * 16 + b])
          fail($sformatf("channel %0d: lease entry %0d requests bank %0d/%0d that is not closed", c, i, p, b));
        if (!quiet && !reset_low && cycle - reset_rise > 8) begin
          int lowest;
          int lowest_later;
          int lowest_earlier;
          // Controller row commands in the last slots may fall either side
          // of the decision, so either view of the shadow is accepted
          lowest = lowest_closed(c, p, earlier[6 * (i ^ 1) + 5], earlier[6 * (i ^ 1) + 2 +: 2], shadow_prev2[c], 1);
          lowest_later = lowest_closed(c, p, earlier[6 * (i ^ 1) + 5], earlier[6 * (i ^ 1) + 2 +: 2], shadow_prev[c], 0);
          lowest_earlier = lowest_closed(c, p, earlier[6 * (i ^ 1) + 5], earlier[6 * (i ^ 1) + 2 +: 2], shadow_prev2[c], 0);
          picks_checked++;
          if (lowest != b && lowest_later != b && lowest_earlier != b)
            fail($sformatf("channel %0d: lease entry %0d requests bank %0d/%0d, lowest closed bank is %0d", c, i, p, b,
                           lowest));
        end
        if (sent[LEASE_ACK_LSB + i])
          fail($sformatf("channel %0d: lease entry %0d requested while its acknowledgement is high", c, i));
        // Count the slots up to the previous one, because this cycle's slot
        // reached the injector after its decision
        if (!quiet && !reset_low && cycle - reset_rise > 8) begin
          rerequests_checked++;
          if (ack_low_run[c][i] < 4)
            fail($sformatf("channel %0d: lease entry %0d requested after only %0d slots with its acknowledgement low",
                           c, i, ack_low_run[c][i]));
        end
        /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin
          if (j != i && !now[6 * j + 5] && sent[LEASE_ACK_LSB + j] && ack_bank[c][j] == now[6 * i +: 5])
            same_bank_requests++;
        end
        /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin
          if (j != i && now[6 * j + 5] && now[6 * j +: 5] == now[6 * i +: 5])
            fail($sformatf("channel %0d: lease entries %0d and %0d name one bank", c, i, j));
        end
      end else if (v_now && v_before) begin
        if (now[6 * i +: 5] != earlier[6 * i +: 5])
          fail($sformatf("channel %0d: lease entry %0d changed bank while valid", c, i));
        if (cycle - ent_since[c][i] + 1 > cfg_lease_max)
          fail($sformatf("channel %0d: lease entry %0d valid for more than LEASE.MAX", c, i));
        if (ent_viol_deadline[c][i] >= 0 && cycle > ent_viol_deadline[c][i])
          fail($sformatf("channel %0d: lease entry %0d not cleared after a controller command to its bank", c, i));
      end else if (!v_now && v_before) begin
        int bp;
        int bb;
        int held;
        bp = earlier[6 * i + 4];
        bb = earlier[6 * i +: 4];
        held = cycle - ent_since[c][i];
        if (held > lease_max_seen) lease_max_seen = held;
        // Only the lease bound clears an acknowledged entry with its bank
        // open, and at most 2 cycles before LEASE.MAX
        if (ent_ack[c][i] >= 0 && ent_viol[c][i] < 0 && !quiet && !reset_low && dram_open[c][bp][bb]) begin
          if (held < cfg_lease_max - 2)
            fail($sformatf("channel %0d: lease entry %0d of bank %0d/%0d cleared with the bank open after %0d cycles",
                           c, i, bp, bb, held));
          else if (cycle - row_withheld[c] > BOUND_ROW_WINDOW)
            fail($sformatf("channel %0d: lease entry %0d of bank %0d/%0d reached its bound open, with every row part granted for the last %0d cycles",
                           c, i, bp, bb, cycle - row_withheld[c]));
          else bound_clears++;
        end
        ent_ack[c][i] = -1;
      end

      // Release bound
      if (v_now && rel_first[c] >= 0 && rel_granted[c] && cycle > rel_first[c] + RELEASE_BOUND + 2)
        fail($sformatf("channel %0d: lease entry %0d still valid %0d cycles after the release request", c, i,
                       cycle - rel_first[c]));
    end
    // Check the pseudo-channels and bank groups of the pairs
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      /*verilator unroll_disable*/ for (int j = i + 1; j < 4; j++) begin
        if (!now[6 * i + 5] || !now[6 * j + 5]) continue;
        if (j == (i ^ 1) && now[6 * i + 4] != now[6 * j + 4])
          fail($sformatf("channel %0d: lease entries %0d and %0d of one pair name pseudo-channels %0d and %0d", c, i,
                         j, now[6 * i + 4], now[6 * j + 4]));
        if (j == (i ^ 1) && now[6 * i + 2 +: 2] == now[6 * j + 2 +: 2])
          fail($sformatf("channel %0d: lease entries %0d and %0d of one pair name bank group %0d", c, i, j,
                         now[6 * i + 2 +: 2]));
        if (j != (i ^ 1) && now[6 * i + 4] == now[6 * j + 4])
          fail($sformatf("channel %0d: lease entries %0d and %0d of both pairs serve pseudo-channel %0d", c, i, j,
                         now[6 * i + 4]));
      end
    end
    if (rel_first[c] >= 0 && now == '0 && earlier != '0) begin
      if (cycle - rel_first[c] > release_max[c]) release_max[c] = cycle - rel_first[c];
    end
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (sent[LEASE_ACK_LSB + i]) ack_low_run[c][i] = 0;
      else if (ack_low_run[c][i] < 1000) ack_low_run[c][i]++;
    end
    lease_prev2[c] = earlier;
    lease_prev[c] = now;
    ack_prev[c] = sent[LEASE_ACK_LSB +: 4];
  endtask

  // ---------------------------------------------------------------------
  // Monitor data of one channel
  // In a cycle without a returning read the monitor holds its last word when
  // hold_monitor is set, as the interface asks of a PHY. Otherwise it drives
  // random data, which the block must ignore. The random words are drawn in
  // both cases, so that holding the monitor leaves every other random choice
  // of the run, and with it the timing of the load windows, unchanged.
  task automatic drive_monitor(input int c, output logic [MON_BITS-1:0] data);
    int slot;
    slot = cycle % 64;

    // Count the cycles of the sweep's points without a burst
    if (span_from[c] >= 0 && cycle >= span_from[c]) begin
      span_cycles[c]++;
      if (!rt_valid[c][slot]) begin
        span_missing[c]++;
        if (span_first_gap[c] < 0) span_first_gap[c] = cycle;
      end
    end

    if (!rt_valid[c][slot]) begin
      /*verilator unroll_disable*/ for (int w = 0; w < MON_BITS / 32; w++) data[32 * w +: 32] = $urandom;
      if (hold_monitor) data = mon_data[c * MON_BITS +: MON_BITS];
      return;
    end
    rt_valid[c][slot] = 0;
    data = pattern[rt_col[c][slot]];
    if (rt_sent[c][slot] < reset_fall + CMD_QUIET_EDGE || (rt_sent[c][slot] <= reset_rise + 4 && reset_rise >= reset_fall))
      return;
    // Drop a read in flight at a DRAM.MON_LAT write that comes back outside its sweep
    if (rt_sent[c][slot] >= lat_fuzzy_from && rt_sent[c][slot] <= lat_fuzzy_until &&
        (!mon_on[c] || int'(rt_pc[c][slot]) != mon_pc[c] || visit_closed[c] || !visit_open[c]))
      return;
    if (!mon_on[c]) begin
      fail($sformatf("channel %0d: read returns while the monitor does not sample the channel", c));
      return;
    end
    if (int'(rt_pc[c][slot]) != mon_pc[c]) begin
      fail($sformatf("channel %0d: read of pc %0d returns while the monitor samples pc %0d", c, rt_pc[c][slot],
                     mon_pc[c]));
      return;
    end
    if (visit_closed[c] || !visit_open[c]) begin
      fail($sformatf("channel %0d: read returns after its sweep ended", c));
      return;
    end
    begin
      logic [MON_BITS-1:0] errs;
      errs = burst_errors(c, mon_pc[c]);
      // Mark every burst with one error in DQ 31, so that a burst counted
      // for the wrong point always changes that DQ's counts
      errs[MON_BITS - 1] = 1'b1;
      data = data ^ errs;
      /*verilator unroll_disable*/ for (int d = 0; d < DQS; d++) cur_counts[c][d] = add_count(cur_counts[c][d], $countones(errs[8 * d +: 8]));
      cur_bursts[c]++;
      returns[c]++;
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset of the PHY domain as the model sees it
  task automatic phy_reset_seen();
    mask_waiting = 0;
    probe_last_idx = -1;
    base_expected = DEF_PROBE_BASE;
    base_changing = 0;
    sweeps_seen = 0;
    short_expected = 0;
    short_slack = 0;
    viol_expected = 0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (visit_open[c]) begin
        exp_known[c][point_word(mon_pc[c], mon_side[c], mon_k[c])] = 0;
        visit_open[c] = 0;
      end
      seq_fresh[c] = 1;
      sw_valid[c] = 0;
      span_from[c] = -1;
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        if (exq_count[c][p] != 0 || cycle - sw_done[c][p] < 600) begin
          if (tracked[c][p]) $display("[%0d] channel %0d pc %0d: results in flight at reset, records no longer tracked",
                                      cycle, c, p);
          tracked[c][p] = 0;
          exq_count[c][p] = 0;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Sample outputs and drive inputs on the falling edge
  always @(negedge clk) begin
    logic [CHANNELS*MON_BITS-1:0] data;
    if (!phy_rst_n && !reset_low) begin
      reset_low = 1;
      phy_reset_seen();
    end else if (phy_rst_n && reset_low) begin
      reset_low = 0;
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) next_column[c] = 0;
    end

    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      logic [MON_BITS-1:0] word;
      drive_monitor(c, word);
      data[c * MON_BITS +: MON_BITS] = word;
    end
    mon_data <= data;

    if (checks_on) begin
      // A frame may go on up to edge 2 of a reset, and one cut there is lost
      if (in_reset(DCB_QUIET_EDGE)) begin
        if (dcb_valid === 1'b1) fail("dcb_valid high while the PHY domain is in reset");
        frame_kind = 0;
      end else begin
        receive_byte(dcb_valid === 1'b1, dcb_data);
      end
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
        check_slot(c);
        check_lease(c);
      end
    end else begin
      /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) lease_prev[c] = ctl_lease[24 * c +: 24];
    end

    // Bank readiness for the controller's deliberate commands
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      if (!want_bank_state[c]) continue;
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
          bank_act_ok[c * 32 + p * 16 + b] <= !dram_open[c][p][b] && (cycle - t_pre[c][p][b] > T_RP + 2) &&
                                              (cycle - t_act[c][p][b] > T_RC + 2);
          bank_rd_ok[c * 32 + p * 16 + b] <= dram_open[c][p][b] && (cycle - t_act[c][p][b] > T_RCD + 4);
        end
      end
    end
  end

endmodule
