// Partition bench at CHECK_UIS 4
`timescale 1ns / 1ps
module brt_part_uis4_tb;
  import brt_pkg::*;

  localparam int SWEEPS = 4;
  localparam int SWEEP_POINTS = 32;
  localparam int BURSTS = 32;
  localparam int TIMEOUT = 512;
  localparam int MON_LAT = 24;
  localparam int THRESH = 16;
  localparam int TALLY_DQ = 31;
  localparam int TALLY_LANE = 7;
  localparam int RATE_BAR = 45;
  localparam int SETTLE_LIMIT = 4000;
  localparam int PRE_DELAY = 40;
  localparam int MESSAGES_PER_KIND = 10;

  typedef logic [SLOT_BITS-1:0] slot_t;

  // Clock and cycle count
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Partition pins
  logic [PART_CHANNELS*SLOT_BITS-1:0] ctl_cmd = '0;
  logic [PART_CHANNELS*SLOT_BITS-1:0] phy_cmd;
  logic [PART_CHANNELS*24-1:0]        ctl_lease;
  logic [PART_CHANNELS*MON_BITS-1:0]  mon_data = '0;
  logic                               seq_end = 1'b0;
  logic [5:0]                         seq_next_point = '0;
  logic [PART_CHANNELS-1:0]           seq_next_probe = '0;
  logic [PART_CHANNELS-1:0]           seq_sweep_probe = '0;
  logic                               seq_sweep_pc = 1'b0;
  logic [PART_CHANNELS-1:0]           part_done;
  logic [PART_CHANNELS-1:0]           part_short;
  logic [PART_CHANNELS-1:0]           part_viol;
  logic                               res_valid;
  logic [1:0]                         res_channel;
  logic                               res_pc;
  logic [3:0]                         res_pair;
  logic [19:0]                        res_edges;
  logic                               res_ready = 1'b0;
  logic                               win_req = 1'b0;
  logic [10:0]                        win_addr = '0;
  logic                               win_ack;
  logic [31:0]                        win_rdata;
  logic [PART_CHAINS-1:0]             scan_out;

  brt_part #(
    .CHECK_UIS (4)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_cmd         (ctl_cmd),
    .phy_cmd         (phy_cmd),
    .ctl_lease       (ctl_lease),
    .mon_data        (mon_data),
    .cfg_bursts      (8'(BURSTS)),
    .cfg_thresh      (8'(THRESH)),
    .cfg_rsv_row     (DEF_RSV_ROW),
    .cfg_mon_lat     (6'(MON_LAT)),
    .cfg_lease_max   (DEF_LEASE_MAX),
    .cfg_open_wait   (DEF_OPEN_WAIT),
    .seq_end         (seq_end),
    .seq_next_point  (seq_next_point),
    .seq_next_probe  (seq_next_probe),
    .seq_sweep_probe (seq_sweep_probe),
    .seq_sweep_pc    (seq_sweep_pc),
    .part_done       (part_done),
    .part_short      (part_short),
    .part_viol       (part_viol),
    .res_valid       (res_valid),
    .res_channel     (res_channel),
    .res_pc          (res_pc),
    .res_pair        (res_pair),
    .res_edges       (res_edges),
    .res_ready       (res_ready),
    .win_req         (win_req),
    .win_addr        (win_addr),
    .win_ack         (win_ack),
    .win_rdata       (win_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Run settings
  int col_every = 1;
  int limit = 30000;
  int reset_end = 10;
  int enable_at = 40;

  // Failures, printed up to a few of each kind
  int errors = 0;
  int kind_count [string];

  function automatic void fail(input string kind, input string message);
    errors++;
    if (!kind_count.exists(kind)) kind_count[kind] = 0;
    kind_count[kind]++;
    if (kind_count[kind] <= MESSAGES_PER_KIND)
      $display("FAIL cycle %0d: %s", cycle, message);
    else if (kind_count[kind] == MESSAGES_PER_KIND + 1)
      $display("FAIL cycle %0d: further '%s' failures are counted but not printed", cycle, kind);
  endfunction

  // Pattern row and the eye of every DQ
  logic [MON_BITS-1:0] pattern [COLUMNS];

  function automatic logic [MON_BITS-1:0] pattern_word(input int column);
    logic [14:0] state;
    logic [MON_BITS-1:0] word;
    state = {column[5:0], PRBS_SEED_LOW};
    for (int i = 0; i < MON_BITS; i++) begin
      word[i] = state[14] ^ state[13];
      state = {state[13:0], word[i]};
    end
    return word;
  endfunction

  // The tally DQ is in error at every point, so its count is the number of
  // bursts checked. Every other DQ errs from its edge outward.
  function automatic int left_edge(input int c, input int p, input int d);
    if (d == TALLY_DQ) return 0;
    return (3 * d + 5 * c + 7 * p + 1) % 17;
  endfunction

  function automatic int right_edge(input int c, input int p, input int d);
    if (d == TALLY_DQ) return 0;
    return (5 * d + 3 * c + 11 * p + 6) % 17;
  endfunction

  function automatic bit in_error(input int c, input int p, input int point, input int d);
    int k;
    k = point % 16;
    return (point >= 16) ? (k >= right_edge(c, p, d)) : (k >= left_edge(c, p, d));
  endfunction

  function automatic logic [19:0] expected_edges(input int c, input int p, input int pair);
    return {5'(right_edge(c, p, 2 * pair + 1)), 5'(left_edge(c, p, 2 * pair + 1)),
            5'(right_edge(c, p, 2 * pair)), 5'(left_edge(c, p, 2 * pair))};
  endfunction

  function automatic int sweep_pc(input int s);
    return s % 2;
  endfunction

  // Controller state
  slot_t ctl_prev [PART_CHANNELS];
  logic [23:0] lease_seen [PART_CHANNELS];
  bit acked [PART_CHANNELS][4];
  int pre_due [PART_CHANNELS][2][BANKS];
  int last_pre [PART_CHANNELS][2][BANKS];
  int requests = 0;
  int controller_pres = 0;

  // PHY state
  int next_column [PART_CHANNELS];
  bit return_valid [64][PART_CHANNELS];
  int return_column [64][PART_CHANNELS];
  int return_point [64][PART_CHANNELS];
  logic [MON_BITS-1:0] monitor_word [PART_CHANNELS];
  int reads [PART_CHANNELS];
  int reads_outside = 0;
  int returned [SWEEPS][PART_CHANNELS][SWEEP_POINTS];

  // Sequencer state
  int sweep = -1;
  int point = 0;
  bit running = 1'b0;
  bit finished = 1'b0;
  int announced_at = -1000;
  int end_at = -1;
  int timed_out = 0;
  int point_start [SWEEPS][SWEEP_POINTS];
  int point_length [SWEEPS][SWEEP_POINTS];
  bit sweep_ended [SWEEPS];
  int sweep_end_cycle [SWEEPS];
  int sweep_waits = 0;
  int attribute_at = -1;
  int attribute_next = -1;
  int read_point = -1;
  int sweep_probe_at = -1;
  logic [3:0] sweep_probe_next = '0;
  logic sweep_pc_next = 1'b0;

  // Result state
  int next_sweep [PART_CHANNELS];
  int next_pair [PART_CHANNELS];
  int settled [SWEEPS][PART_CHANNELS];
  int beats = 0;
  int shorts = 0;
  bit valid_before = 1'b0;
  int last_ready = -1000;

  // Window state
  int window_queue [$];
  bit window_busy = 1'b0;
  int window_entry = 0;
  int window_gap = 0;
  bit window_drop = 1'b0;
  int window_left [SWEEPS];
  bit window_done [SWEEPS];
  bit window_queued [SWEEPS];
  int tally [SWEEPS][PART_CHANNELS][SWEEP_POINTS];
  int least_tally [SWEEPS];

  initial begin
    void'($value$plusargs("col_every=%d", col_every));
    void'($value$plusargs("limit=%d", limit));
    if (col_every < 1) col_every = 1;
    for (int col = 0; col < COLUMNS; col++) pattern[col] = pattern_word(col);
    for (int c = 0; c < PART_CHANNELS; c++) begin
      ctl_prev[c] = '0;
      lease_seen[c] = '0;
      next_column[c] = 0;
      monitor_word[c] = '0;
      reads[c] = 0;
      next_sweep[c] = 0;
      next_pair[c] = 0;
      for (int i = 0; i < 4; i++) acked[c][i] = 1'b0;
      for (int p = 0; p < 2; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          pre_due[c][p][b] = -1;
          last_pre[c][p][b] = -1000;
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      for (int c = 0; c < PART_CHANNELS; c++) return_valid[i][c] = 1'b0;
    end
    for (int s = 0; s < SWEEPS; s++) begin
      sweep_ended[s] = 1'b0;
      window_done[s] = 1'b0;
      window_queued[s] = 1'b0;
      window_left[s] = 0;
      least_tally[s] = 1000;
      for (int c = 0; c < PART_CHANNELS; c++) begin
        settled[s][c] = 0;
        for (int q = 0; q < SWEEP_POINTS; q++) begin
          returned[s][c][q] = 0;
          tally[s][c][q] = -1;
        end
      end
    end
    $display("brt_part CHECK_UIS 4: BURSTS %0d, TIMEOUT %0d, MON_LAT %0d, THRESH %0d, %0d sweeps of four channels",
             BURSTS, TIMEOUT, MON_LAT, THRESH, SWEEPS);
    $display("row parts granted in every slot, column parts granted %0s",
             (col_every == 1) ? "in every slot" : $sformatf("every %0d cycles", col_every));
  end

  // ---------------------------------------------------------------------
  // Controller: grants, PREab after reset, prompt acknowledgements, and a
  // PRE of every bank whose acknowledged lease has ended

  function automatic bit named_by_ack(input int c, input int p, input int b);
    for (int i = 0; i < 4; i++) begin
      if (acked[c][i] && lease_seen[c][6 * i + 5] && int'(lease_seen[c][6 * i + 4]) == p &&
          int'(lease_seen[c][6 * i +: 4]) == b)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic slot_t controller_slot(input int c, input int t);
    slot_t slot;
    int pick_p;
    int pick_b;
    slot = '0;
    slot[ROW_GRANT] = 1'b1;
    slot[COL_GRANT] = (t % col_every) == 0;

    // Acknowledge a request once no PRE of ours to its bank is owed
    for (int i = 0; i < 4; i++) begin
      int p;
      int b;
      p = int'(lease_seen[c][6 * i + 4]);
      b = int'(lease_seen[c][6 * i +: 4]);
      if (!lease_seen[c][6 * i + 5]) continue;
      if (!acked[c][i] && pre_due[c][p][b] < 0 && t - last_pre[c][p][b] >= T_RP) begin
        acked[c][i] = 1'b1;
        requests++;
      end
      slot[LEASE_ACK_LSB + i] = acked[c][i];
    end

    // PREab of both pseudo-channels once reset is over
    pick_p = -1;
    pick_b = -1;
    if (t == reset_end + 10 || t == reset_end + 12) begin
      slot[ROW_PC] = (t == reset_end + 12);
      slot[ROW_OP_LSB +: 2] = OP_PREAB;
      slot[ROW_VALID] = 1'b1;
      slot[ROW_GRANT] = 1'b0;
      return slot;
    end

    // A PRE that is due, or owed to a bank that is requested again
    for (int p = 0; p < 2 && pick_p < 0; p++) begin
      for (int b = 0; b < BANKS && pick_p < 0; b++) begin
        if (pre_due[c][p][b] < 0 || named_by_ack(c, p, b)) continue;
        if (t >= pre_due[c][p][b]) begin
          pick_p = p;
          pick_b = b;
        end
        for (int i = 0; i < 4; i++) begin
          if (lease_seen[c][6 * i + 5] && lease_seen[c][6 * i +: 5] == {p[0], b[3:0]}) begin
            pick_p = p;
            pick_b = b;
          end
        end
      end
    end
    if (pick_p >= 0) begin
      slot[ROW_BANK_LSB +: 4] = pick_b[3:0];
      slot[ROW_PC] = pick_p[0];
      slot[ROW_OP_LSB +: 2] = OP_PRE;
      slot[ROW_VALID] = 1'b1;
      slot[ROW_GRANT] = 1'b0;
      pre_due[c][pick_p][pick_b] = -1;
      last_pre[c][pick_p][pick_b] = t;
      controller_pres++;
    end
    return slot;
  endfunction

  // Follow the lease entries shown in this cycle
  function automatic void follow_leases(input int c, input logic [23:0] lease, input int t);
    for (int i = 0; i < 4; i++) begin
      bit was;
      bit now;
      was = lease_seen[c][6 * i + 5];
      now = lease[6 * i + 5];
      if (was && (!now || lease[6 * i +: 5] != lease_seen[c][6 * i +: 5])) begin
        if (acked[c][i]) pre_due[c][lease_seen[c][6 * i + 4]][lease_seen[c][6 * i +: 4]] = t + PRE_DELAY;
        acked[c][i] = 1'b0;
      end
    end
    lease_seen[c] = lease;
  endfunction

  // ---------------------------------------------------------------------
  // PHY: slots passed unchanged, reads only in granted parts, monitor data
  // MON_LAT cycles after each retrainer read

  function automatic void check_slot(input int c, input slot_t in_slot, input slot_t out_slot, input int t);
    if (out_slot[47:40] != in_slot[47:40] || out_slot[26:24] != in_slot[26:24])
      fail("slot passage", $sformatf("channel %0d: lease, grant or reserved bits of slot %0d changed on phy_cmd", c, t - 1));
    if ((in_slot[ROW_VALID] || !in_slot[ROW_GRANT]) && out_slot[23:0] != in_slot[23:0])
      fail("slot passage", $sformatf("channel %0d: row part of slot %0d changed, though it was not an empty granted part", c, t - 1));
    if ((in_slot[COL_VALID] || !in_slot[COL_GRANT]) && out_slot[39:27] != in_slot[39:27])
      fail("slot passage", $sformatf("channel %0d: column part of slot %0d changed, though it was not an empty granted part", c, t - 1));
  endfunction

  function automatic void take_read(input int c, input slot_t out_slot, input int t);
    int column;
    int ring;
    column = int'(out_slot[COL_LSB +: 6]);
    if (column != next_column[c])
      fail("read column", $sformatf("channel %0d: read to column %0d, expected column %0d (columns advance by one per read)",
                                    c, column, next_column[c]));
    next_column[c] = (column + 1) % COLUMNS;
    reads[c]++;
    ring = (t + MON_LAT) % 64;
    return_valid[ring][c] = 1'b1;
    return_column[ring][c] = column;
    return_point[ring][c] = read_point;
    if (read_point < 0) begin
      reads_outside++;
    end else begin
      int s;
      int q;
      s = read_point / SWEEP_POINTS;
      q = read_point % SWEEP_POINTS;
      if (int'(out_slot[COL_PC]) != sweep_pc(s))
        fail("read pc", $sformatf("channel %0d: read to pseudo-channel %0d during sweep %0d, which probes pseudo-channel %0d",
                                  c, out_slot[COL_PC], s, sweep_pc(s)));
      returned[s][c][q]++;
    end
  endfunction

  function automatic logic [MON_BITS-1:0] monitor_return(input int c, input int column, input int code);
    logic [MON_BITS-1:0] word;
    word = pattern[column];
    if (code >= 0) begin
      int p;
      int q;
      p = sweep_pc(code / SWEEP_POINTS);
      q = code % SWEEP_POINTS;
      for (int d = 0; d < DQS; d++) begin
        if (in_error(c, p, q, d)) word[8 * d + (d + q) % 8] = ~word[8 * d + (d + q) % 8];
      end
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------
  // Sequencer: four sweeps of all four channels, alternating pseudo-channels

  // A sweep of a pseudo-channel waits for the earlier sweep of that
  // pseudo-channel to be settled and its counts read
  function automatic bit may_start(input int s);
    if (s < 2) return 1'b1;
    return window_done[s - 2];
  endfunction

  function automatic void announce(input int t, input int s, input int q, input logic [3:0] probe);
    seq_end <= 1'b1;
    seq_next_point <= {1'(sweep_pc((s < 0) ? 0 : s)), 5'(q)};
    seq_next_probe <= probe;
    announced_at = t;
    end_at = -1;
    attribute_at = t + 5;
    attribute_next = (probe != 0) ? s * SWEEP_POINTS + q : -1;
  endfunction

  function automatic void begin_sweep(input int t, input int s);
    sweep = s;
    point = 0;
    running = 1'b1;
    point_start[s][0] = t;
    announce(t, s, 0, 4'hF);
    sweep_probe_at = t + 1;
    sweep_probe_next = (s + 1 < SWEEPS) ? 4'hF : 4'h0;
    sweep_pc_next = 1'(sweep_pc(s + 1));
    $display("cycle %0d: sweep %0d (pc %0d) starts", t, s, sweep_pc(s));
  endfunction

  function automatic void end_point(input int t, input bit expired);
    point_length[sweep][point] = t - announced_at;
    if (expired) begin
      timed_out++;
      $display("cycle %0d: sweep %0d point %0d timed out after %0d cycles", t, sweep, point, TIMEOUT);
    end
    if (point + 1 < SWEEP_POINTS) begin
      point++;
      point_start[sweep][point] = t;
      announce(t, sweep, point, 4'hF);
      return;
    end

    // Last point of the sweep
    sweep_ended[sweep] = 1'b1;
    sweep_end_cycle[sweep] = t;
    running = 1'b0;
    begin
      int total;
      total = 0;
      for (int q = 0; q < SWEEP_POINTS; q++) total += point_length[sweep][q];
      $display("cycle %0d: sweep %0d (pc %0d) ends, %0d cycles, %0d points timed out so far",
               t, sweep, sweep_pc(sweep), total, timed_out);
    end
    if (sweep + 1 == SWEEPS) begin
      finished = 1'b1;
      announce(t, sweep, 0, 4'h0);
    end else if (may_start(sweep + 1)) begin
      begin_sweep(t, sweep + 1);
    end else begin
      sweep_waits++;
      $display("cycle %0d: sweep %0d waits for the counts of sweep %0d", t, sweep + 1, sweep - 1);
      announce(t, sweep, 0, 4'h0);
    end
  endfunction

  function automatic void sequencer_step(input int t, input logic [3:0] done);
    seq_end <= 1'b0;
    if (t == sweep_probe_at) begin
      seq_sweep_probe <= sweep_probe_next;
      seq_sweep_pc <= sweep_pc_next;
    end

    // Enable: the first sweep is announced at once
    if (t == enable_at) begin
      seq_sweep_probe <= 4'hF;
      seq_sweep_pc <= 1'b0;
    end
    if (t == enable_at + 1) begin
      begin_sweep(t, 0);
      return;
    end

    // End the point 4 cycles after the done flags, as the top's link and
    // sequencer registers do, or at the timeout
    if (running) begin
      if (end_at < 0 && t >= announced_at + 4 && done == 4'hF)
        end_at = (t + 4 > announced_at + 8) ? t + 4 : announced_at + 8;
      if (t == announced_at + TIMEOUT && (end_at < 0 || end_at > t)) end_point(t, 1'b1);
      else if (t == end_at) end_point(t, 1'b0);
    end else if (!finished && sweep >= 0 && t >= announced_at + 8 && may_start(sweep + 1)) begin
      begin_sweep(t, sweep + 1);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Results: a beat for each pair of every sweep, or a short pulse

  function automatic void settle_check(input int t);
    for (int s = 0; s < SWEEPS; s++) begin
      if (!sweep_ended[s]) continue;
      for (int c = 0; c < PART_CHANNELS; c++) begin
        if (settled[s][c] == 0 && t - sweep_end_cycle[s] > SETTLE_LIMIT) begin
          fail("no results", $sformatf("channel %0d sweep %0d (pc %0d): neither 16 result beats nor part_short within %0d cycles of its end",
                                       c, s, sweep_pc(s), SETTLE_LIMIT));
          settled[s][c] = 3;
          if (next_sweep[c] == s) begin
            next_sweep[c]++;
            next_pair[c] = 0;
          end
        end
      end
    end
  endfunction

  function automatic void take_short(input int c, input int t);
    int s;
    s = next_sweep[c];
    shorts++;
    if (s >= SWEEPS || !sweep_ended[s]) begin
      fail("short", $sformatf("channel %0d: part_short with no sweep ended that still owes results", c));
      return;
    end
    fail("short", $sformatf("channel %0d sweep %0d (pc %0d): part_short, the sweep was discarded (every point must have DWELL.BURSTS %0d bursts checked)",
                            c, s, sweep_pc(s), BURSTS));
    if (next_pair[c] != 0)
      fail("result order", $sformatf("channel %0d sweep %0d: part_short after %0d of its result beats", c, s, next_pair[c]));
    settled[s][c] = 2;
    next_sweep[c]++;
    next_pair[c] = 0;
  endfunction

  function automatic void take_beat(input int t);
    int c;
    int s;
    logic [19:0] expected;
    c = int'(res_channel);
    s = next_sweep[c];
    beats++;
    if (s >= SWEEPS || !sweep_ended[s]) begin
      fail("result beat", $sformatf("channel %0d: result beat pc %0d pair %0d with no sweep ended that owes results",
                                    c, res_pc, res_pair));
      return;
    end
    expected = expected_edges(c, sweep_pc(s), next_pair[c]);
    if (int'(res_pc) != sweep_pc(s) || int'(res_pair) != next_pair[c])
      fail("result beat", $sformatf("channel %0d sweep %0d: beat for pc %0d pair %0d, expected pc %0d pair %0d",
                                    c, s, res_pc, res_pair, sweep_pc(s), next_pair[c]));
    else if (res_edges !== expected)
      fail("result beat", $sformatf("channel %0d pc %0d pair %0d: edges {R1 L1 R0 L0} = {%0d %0d %0d %0d}, expected {%0d %0d %0d %0d}",
                                    c, res_pc, res_pair, res_edges[19:15], res_edges[14:10], res_edges[9:5], res_edges[4:0],
                                    expected[19:15], expected[14:10], expected[9:5], expected[4:0]));
    next_pair[c]++;
    if (next_pair[c] == 16) begin
      settled[s][c] = 1;
      next_sweep[c]++;
      next_pair[c] = 0;
      $display("cycle %0d: channel %0d sweep %0d (pc %0d): 16 result beats", t, c, s, sweep_pc(s));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Error-count window: the lane of the tally DQ for every point

  function automatic void queue_counts(input int s);
    window_queued[s] = 1'b1;
    for (int q = 0; q < SWEEP_POINTS; q++) begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        window_queue.push_back((s * SWEEP_POINTS + q) * PART_CHANNELS + c);
        window_left[s]++;
      end
    end
  endfunction

  function automatic void check_counts(input int entry, input logic [31:0] data);
    int c;
    int q;
    int s;
    int p;
    int count;
    c = entry % PART_CHANNELS;
    q = (entry / PART_CHANNELS) % SWEEP_POINTS;
    s = entry / (PART_CHANNELS * SWEEP_POINTS);
    p = sweep_pc(s);
    count = int'(data[8 * (TALLY_DQ % 4) +: 8]);
    tally[s][c][q] = count;
    if (count < least_tally[s]) least_tally[s] = count;
    if (count < BURSTS)
      fail("bursts checked", $sformatf("channel %0d sweep %0d (pc %0d) point %0d: %0d bursts checked of %0d returned, fewer than DWELL.BURSTS %0d",
                                       c, s, p, q, count, returned[s][c][q], BURSTS));
    else if (count > returned[s][c][q])
      fail("bursts checked", $sformatf("channel %0d sweep %0d (pc %0d) point %0d: %0d bursts checked, but only %0d reads returned",
                                       c, s, p, q, count, returned[s][c][q]));
    for (int i = 0; i < 3; i++) begin
      int d;
      int want;
      d = 4 * TALLY_LANE + i;
      want = in_error(c, p, q, d) ? count : 0;
      if (int'(data[8 * i +: 8]) != want)
        fail("error count", $sformatf("channel %0d sweep %0d (pc %0d) point %0d DQ %0d: count %0d, expected %0d",
                                      c, s, p, q, d, data[8 * i +: 8], want));
    end
    window_left[s]--;
    if (window_left[s] == 0) begin
      window_done[s] = 1'b1;
      $display("cycle %0d: sweep %0d error counts read, least bursts checked in a point %0d", cycle, s, least_tally[s]);
    end
  endfunction

  function automatic void window_step(input int t);
    // Drop the request in the cycle after the acknowledgement, as a
    // registered top does
    if (window_drop) begin
      win_req <= 1'b0;
      window_drop = 1'b0;
      window_gap = 3;
      return;
    end
    if (window_busy) begin
      if (win_ack === 1'b1) begin
        check_counts(window_entry, win_rdata);
        window_busy = 1'b0;
        window_drop = 1'b1;
      end
      return;
    end
    if (window_gap > 0) begin
      window_gap--;
      return;
    end
    if (window_queue.size() > 0) begin
      int c;
      int q;
      int s;
      window_entry = window_queue.pop_front();
      c = window_entry % PART_CHANNELS;
      q = (window_entry / PART_CHANNELS) % SWEEP_POINTS;
      s = window_entry / (PART_CHANNELS * SWEEP_POINTS);
      win_req <= 1'b1;
      win_addr <= {2'(c), 1'(sweep_pc(s)), 5'(q), 3'(TALLY_LANE)};
      window_busy = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Sample the partition's outputs and drive its inputs on the falling edge

  always @(negedge clk) begin
    int t;
    logic [PART_CHANNELS*SLOT_BITS-1:0] slots;
    logic [PART_CHANNELS*MON_BITS-1:0] monitor;
    logic ready;
    t = cycle;

    if (t == reset_end) rst_n <= 1'b1;

    // Reads from cycle A + 5 on belong to the announced point
    if (t == attribute_at) read_point = attribute_next;

    // Commands that left, and the monitor data of this cycle
    for (int c = 0; c < PART_CHANNELS; c++) begin
      slot_t out_slot;
      int ring;
      out_slot = phy_cmd[SLOT_BITS * c +: SLOT_BITS];
      if (t > reset_end + 4) begin
        check_slot(c, ctl_prev[c], out_slot, t);
        if (!ctl_prev[c][COL_VALID] && ctl_prev[c][COL_GRANT] && out_slot[COL_VALID] && out_slot[COL_OP] == OP_RD)
          take_read(c, out_slot, t);
      end
      ring = t % 64;
      if (return_valid[ring][c]) begin
        monitor_word[c] = monitor_return(c, return_column[ring][c], return_point[ring][c]);
        return_valid[ring][c] = 1'b0;
      end
      monitor[MON_BITS * c +: MON_BITS] = monitor_word[c];
    end
    mon_data <= monitor;

    // Slots of this cycle, then the leases shown in it
    for (int c = 0; c < PART_CHANNELS; c++) begin
      slot_t slot;
      slot = controller_slot(c, t);
      slots[SLOT_BITS * c +: SLOT_BITS] = slot;
      ctl_prev[c] = slot;
      follow_leases(c, ctl_lease[24 * c +: 24], t);
    end
    ctl_cmd <= slots;

    if (t > reset_end + 4) begin
      if (part_viol !== 4'h0) fail("violation", $sformatf("part_viol %b, though the controller keeps the contract", part_viol));
      for (int c = 0; c < PART_CHANNELS; c++) begin
        if (part_short[c] === 1'b1) take_short(c, t);
      end
    end

    sequencer_step(t, part_done);

    // Take a result beat at most every third cycle
    ready = valid_before && (t - last_ready >= 3);
    res_ready <= ready;
    if (ready) last_ready = t;
    if (ready && res_valid === 1'b1) take_beat(t);
    valid_before = (res_valid === 1'b1);

    // Read the counts of a sweep once every channel has settled it
    for (int s = 0; s < SWEEPS; s++) begin
      bit all;
      all = sweep_ended[s] && !window_queued[s];
      for (int c = 0; c < PART_CHANNELS; c++) all &= (settled[s][c] != 0);
      if (all) queue_counts(s);
    end
    window_step(t);
    settle_check(t);

    if (finished && window_done[SWEEPS - 1]) finish_run(t);
    if (t >= limit) begin
      fail("watchdog", $sformatf("run did not end within %0d cycles", limit));
      finish_run(t);
    end
  end

  // ---------------------------------------------------------------------
  // Summary and verdict

  function automatic void finish_run(input int t);
    for (int s = 0; s < SWEEPS; s++) begin
      for (int c = 0; c < PART_CHANNELS; c++) begin
        if (settled[s][c] == 0)
          fail("no results", $sformatf("channel %0d sweep %0d: not settled when the run ended", c, s));
      end
    end

    // Bursts checked per 100 cycles inside the points. The first sweep is left
    // out, because its first point holds the wait before the first lease.
    for (int c = 0; c < PART_CHANNELS; c++) begin
      int checked;
      int cycles;
      checked = 0;
      cycles = 0;
      for (int s = 1; s < SWEEPS; s++) begin
        for (int q = 0; q < SWEEP_POINTS; q++) begin
          if (tally[s][c][q] > 0) checked += tally[s][c][q];
          if (sweep_ended[s]) cycles += point_length[s][q];
        end
      end
      if (cycles > 0) begin
        $display("channel %0d: %0d bursts checked in %0d cycles of sweeps 1 to %0d, %0d.%0d per 100 cycles, %0d reads in all",
                 c, checked, cycles, SWEEPS - 1, 100 * checked / cycles, (1000 * checked / cycles) % 10, reads[c]);
        if (100 * checked < RATE_BAR * cycles)
          fail("burst rate", $sformatf("channel %0d: %0d bursts checked per 100 cycles, below %0d (one burst every two cycles)",
                                       c, 100 * checked / cycles, RATE_BAR));
      end
    end
    $display("summary: %0d cycles, %0d result beats, %0d short pulses, %0d points timed out, %0d sweep waits",
             t, beats, shorts, timed_out, sweep_waits);
    $display("summary: %0d leases acknowledged, %0d controller PREs, %0d reads outside a point",
             requests, controller_pres, reads_outside);
    foreach (kind_count[kind]) $display("summary: %0d failures of kind '%s'", kind_count[kind], kind);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", errors);
    $finish;
  endfunction

endmodule

// Clock gate cell of the kit, as a latch on the low phase
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
