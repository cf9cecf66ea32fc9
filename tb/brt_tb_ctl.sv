// Memory controller model for the sixteen channels
`timescale 1ns / 1ps
module brt_tb_ctl
  import brt_pkg::*;
  import brt_tb_pkg::*;
(
  input  logic                          clk,
  input  logic                          phy_rst_n,
  input  logic [CHANNELS*24-1:0]        ctl_lease,
  input  logic [CHANNELS*32-1:0]        bank_act_ok,
  input  logic [CHANNELS*32-1:0]        bank_rd_ok,
  output logic [CHANNELS*SLOT_BITS-1:0] ctl_cmd
);

  localparam int NEVER = -1000000;

  // Loops carry unroll_disable because unrolled channel and DQ loops make the
  // generated C++ too large to build in reasonable time.

  // Settings per channel
  bit run [CHANNELS];
  bit grant_row [CHANNELS];
  bit grant_col [CHANNELS];
  int late_hold_from [CHANNELS];
  int late_hold_until [CHANNELS];
  int traffic [CHANNELS];
  bit refresh_on [CHANNELS];
  int refresh_at [CHANNELS];
  int row_block_from [CHANNELS];
  int row_block_until [CHANNELS];
  int col_block_from [CHANNELS];
  int col_block_until [CHANNELS];
  int col_every [CHANNELS];
  int col_every_until [CHANNELS];
  bit violate_req [CHANNELS];
  logic [3:0] violate_mask [CHANNELS];
  int withdraw_req [CHANNELS];
  logic [3:0] withdraw_mask [CHANNELS];
  bit release_req [CHANNELS];
  bit preab_req [CHANNELS][2];
  bit ack_hold [CHANNELS];
  bit ack_fast [CHANNELS];
  bit trap_req [CHANNELS];
  bit act_request [CHANNELS];
  int trap_pc [CHANNELS];
  bit double_hit_req [CHANNELS];
  bit double_hit_reads [CHANNELS];
  bit zero_payload = 0;

  // Results
  int violations_done [CHANNELS];
  int withdrawals_done [CHANNELS];
  int refreshes_done [CHANNELS];
  int own_commands [CHANNELS];
  int traps_done [CHANNELS];
  int traps_missed [CHANNELS];
  int holds_done [CHANNELS];
  int double_hits_done [CHANNELS];
  int double_hit_pc [CHANNELS];
  int same_bank_waits [CHANNELS];
  int errors = 0;

  // Bank state as the controller knows it
  logic [31:0] own_open [CHANNELS];
  int t_act [CHANNELS][2][BANKS];
  int t_pre [CHANNELS][2][BANKS];
  int t_col [CHANNELS][2][BANKS];
  bit wrote [CHANNELS][2][BANKS];
  int t_used [CHANNELS][2][BANKS];
  logic [31:0] dirty [CHANNELS];
  int dirty_since [CHANNELS][2][BANKS];
  int t_ref [CHANNELS][2];
  logic [15:0] row_hist [CHANNELS];

  // Leases
  logic [23:0] lease_seen [CHANNELS];
  bit ack [CHANNELS][4];
  int ack_since [CHANNELS][4];
  int stable [CHANNELS][4];
  logic [4:0] entry_bank [CHANNELS][4];
  bit entry_violated [CHANNELS][4];
  bit ack_ending [CHANNELS][4];
  int trap_state [CHANNELS];
  int withdraw_entry [CHANNELS];
  int withdraw_last [CHANNELS];
  int double_hit_state [CHANNELS];
  int double_hit_wait [CHANNELS];
  int double_hit_target [CHANNELS][2];

  // Refresh and column sequencing
  int refresh_state [CHANNELS];
  int refresh_time [CHANNELS];
  int col_state [CHANNELS];
  bit col_violate [CHANNELS];
  int act_wait [CHANNELS];
  int reset_seen = NEVER;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    ctl_cmd = '0;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      refresh_at[c] = T_REFI;
      withdraw_entry[c] = -1;
      withdraw_last[c] = -1;
      withdraw_mask[c] = 4'hF;
      violate_mask[c] = 4'hF;
      own_open[c] = '0;
      dirty[c] = '0;
      row_hist[c] = '0;
      lease_seen[c] = '0;
      /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
        t_ref[c][p] = NEVER;
        /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
          t_act[c][p][b] = NEVER;
          t_pre[c][p][b] = NEVER;
          t_col[c][p][b] = NEVER;
          t_used[c][p][b] = NEVER;
        end
      end
    end
  end

  function automatic bit named(input int c, input int p, input int b);
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (lease_seen[c][6 * i + 5] && int'(lease_seen[c][6 * i + 4]) == p && int'(lease_seen[c][6 * i +: 4]) == b)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit pc_named(input int c, input int p);
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (lease_seen[c][6 * i + 5] && int'(lease_seen[c][6 * i + 4]) == p) return 1;
    end
    return 0;
  endfunction

  function automatic bit pre_ok(input int c, input int p, input int b);
    return (cycle - t_act[c][p][b] > T_RAS) && (cycle - t_col[c][p][b] > (wrote[c][p][b] ? 12 : T_RTP));
  endfunction

  // An own ACT must fit tRRD and tFAW with granted row parts counted as ACTs
  function automatic bit act_window_ok(input int c);
    return !row_hist[c][1] && ($countones(row_hist[c][15:1]) <= 3);
  endfunction

  function automatic bit preab_ok(input int c, input int p);
    /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
      if (own_open[c][p * 16 + b] && !pre_ok(c, p, b)) return 0;
    end
    return cycle - t_ref[c][p] > T_RFC;
  endfunction

  function automatic slot_t row_command(input slot_t s, input int op, input int p, input int b, input int row);
    slot_t r;
    r = s;
    r[ROW_LSB +: 16] = row[15:0];
    r[ROW_BANK_LSB +: 4] = b[3:0];
    r[ROW_PC] = p[0];
    r[ROW_OP_LSB +: 2] = op[1:0];
    r[ROW_VALID] = 1'b1;
    r[ROW_GRANT] = 1'b0;
    return r;
  endfunction

  // ---------------------------------------------------------------------
  // Lease entries as seen in the previous cycle
  task automatic follow_leases(input int c, input logic [23:0] lease);
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      bit v;
      v = lease[6 * i + 5];
      if (v) begin
        if (lease_seen[c][6 * i + 5] && lease_seen[c][6 * i +: 5] == lease[6 * i +: 5]) stable[c][i]++;
        else stable[c][i] = 0;
        entry_bank[c][i] = lease[6 * i +: 5];
      end else begin
        stable[c][i] = 0;
        if (lease_seen[c][6 * i + 5]) begin
          int p;
          int b;
          p = entry_bank[c][i][4];
          b = entry_bank[c][i][3:0];

          // Count tRP from the clear, and treat an acknowledged bank as open
          t_pre[c][p][b] = cycle;
          t_used[c][p][b] = cycle;
          if (ack[c][i]) begin
            own_open[c][p * 16 + b] = 0;
            dirty[c][p * 16 + b] = 1;
            dirty_since[c][p][b] = cycle;
            if (ack_hold[c]) begin
              ack_ending[c][i] = 1;
              holds_done[c]++;
            end else begin
              ack[c][i] = 0;
            end
          end
        end
        entry_violated[c][i] = 0;
        if (withdraw_entry[c] == i) withdraw_entry[c] = -1;
      end
    end
    lease_seen[c] = lease;
  endtask

  // ---------------------------------------------------------------------
  // Refresh: release, PREab and REFab of both pseudo-channels
  task automatic refresh_step(input int c, inout slot_t s, inout bit row_used);
    case (refresh_state[c])
      1: if (lease_seen[c] == '0) refresh_state[c] = 2;
      2: if (!row_used && preab_ok(c, 0)) begin
           s = row_command(s, OP_PREAB, 0, 0, 0);
           row_used = 1;
           own_open[c][15:0] = '0;
           refresh_state[c] = 3;
         end
      3: if (!row_used && preab_ok(c, 1)) begin
           s = row_command(s, OP_PREAB, 1, 0, 0);
           row_used = 1;
           own_open[c][31:16] = '0;
           refresh_state[c] = 4;
           refresh_time[c] = cycle;
         end
      4: if (!row_used && cycle - refresh_time[c] > T_RP + 2) begin
           s = row_command(s, OP_REFAB, 0, 0, 0);
           row_used = 1;
           t_ref[c][0] = cycle;
           refresh_state[c] = 5;
         end
      5: if (!row_used) begin
           s = row_command(s, OP_REFAB, 1, 0, 0);
           row_used = 1;
           t_ref[c][1] = cycle;
           refresh_time[c] = cycle;
           refresh_state[c] = 6;
         end
      6: if (cycle - refresh_time[c] > T_RFC + 2) begin
           refresh_state[c] = 0;
           refreshes_done[c]++;
           refresh_at[c] = refresh_at[c] + T_REFI;
           $display("[%0d] channel %0d: refresh done", cycle, c);
         end
      default: ;
    endcase
    if (refresh_state[c] == 3) dirty[c][15:0] = '0;
    if (refresh_state[c] == 4) dirty[c][31:16] = '0;
  endtask

  // ---------------------------------------------------------------------
  // PREab to the pseudo-channel of the pair that was acknowledged first, in
  // two consecutive slots while both pairs are held, and with double_hit_reads
  // a RD to each bank of the other pair in the column parts of those slots.
  // The column parts are withheld for 6 slots before, so the PREab meets
  // tRTP after the retrainer's reads and the RDs meet tCCDL.
  task automatic double_hit_step(input int c, inout slot_t s, inout bit row_used, inout bit col_used,
                                 inout bit hold_col_grant);
    bit ready;
    int older;
    int younger;
    if (!double_hit_req[c] && double_hit_state[c] == 0) return;

    // Check that all four entries are held and acknowledged
    ready = 1;
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      if (!lease_seen[c][6 * i + 5] || !ack[c][i] || ack_ending[c][i]) ready = 0;
    end
    older = (stable[c][0] > stable[c][2]) ? 0 : 2;
    younger = 2 - older;
    if (ready) begin
      ready = stable[c][older] >= 80 && stable[c][older + 1] >= 80;
      /*verilator unroll_disable*/ for (int i = younger; i < younger + 2; i++) begin
        if (!bank_rd_ok[c * 32 + entry_bank[c][i][4] * 16 + entry_bank[c][i][3:0]]) ready = 0;
      end
    end

    case (double_hit_state[c])
      0: if (ready) begin
           double_hit_state[c] = 1;
           double_hit_wait[c] = 0;
         end
      1: if (!ready) double_hit_state[c] = 0;
         else if (++double_hit_wait[c] >= 6) double_hit_state[c] = 2;
      default: ;
    endcase
    if (double_hit_state[c] == 0) return;
    hold_col_grant = 1;
    if (double_hit_state[c] == 1 || row_used) return;

    // Hit slots t and t + 1
    if (double_hit_state[c] == 2) begin
      double_hit_pc[c] = entry_bank[c][older][4];
      double_hit_target[c][0] = younger;
      double_hit_target[c][1] = younger + 1;
    end
    s = row_command(s, OP_PREAB, double_hit_pc[c], 0, 0);
    row_used = 1;
    /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
      if (own_open[c][double_hit_pc[c] * 16 + b]) t_pre[c][double_hit_pc[c]][b] = cycle;
      own_open[c][double_hit_pc[c] * 16 + b] = 0;
    end
    if (double_hit_reads[c]) begin
      int i;
      i = double_hit_target[c][double_hit_state[c] - 2];
      s[COL_LSB +: 6] = $urandom;
      s[COL_BANK_LSB +: 4] = entry_bank[c][i][3:0];
      s[COL_PC] = entry_bank[c][i][4];
      s[COL_OP] = OP_RD;
      s[COL_VALID] = 1'b1;
      col_used = 1;
    end
    $display("[%0d] channel %0d: PREab to pc %0d in slot %0d of 2%s", cycle, c, double_hit_pc[c],
             double_hit_state[c] - 1, double_hit_reads[c] ? $sformatf(", RD to bank %0d/%0d", s[COL_PC], s[COL_BANK_LSB +: 4]) : "");
    if (double_hit_state[c] == 2) begin
      double_hit_state[c] = 3;
    end else begin
      double_hit_state[c] = 0;
      double_hit_req[c] = 0;
      double_hits_done[c]++;
    end
  endtask

  // ---------------------------------------------------------------------
  // Slot of one channel
  task automatic make_slot(input int c, output slot_t s);
    bit row_used;
    bit col_used;
    bit hold_row_grant;
    bit hold_col_grant;
    bit refreshing;
    int want_p;
    int want_b;

    // Empty parts carry random payload that must pass unchanged
    s = {$urandom, $urandom};
    // Name bank 0 in half of the empty row parts, the bank an injector most
    // often requests, so a decode of an empty part as a command shows
    if ($urandom % 2) s[ROW_BANK_LSB +: 4] = 4'd0;
    // With zero_payload the empty parts carry zeros, as a controller without
    // a command holds its bus. The random words above are drawn either way,
    // so the run's other random choices and its timing stay the same.
    if (zero_payload) s = '0;
    s[ROW_VALID] = 1'b0;
    s[COL_VALID] = 1'b0;
    s[47:41] = '0;
    row_used = 0;
    col_used = 0;
    hold_row_grant = 0;
    hold_col_grant = 0;
    row_hist[c] = row_hist[c] << 1;

    if (refresh_on[c] && refresh_state[c] == 0 && cycle >= refresh_at[c]) begin
      refresh_state[c] = 1;
      $display("[%0d] channel %0d: refresh starts", cycle, c);
    end
    refreshing = refresh_state[c] != 0;

    // Pending PREab requests from the test
    /*verilator unroll_disable*/ for (int p = 0; p < 2; p++) begin
      if (preab_req[c][p] && !row_used && !refreshing && preab_ok(c, p) && !(lease_seen[c][5] || lease_seen[c][11] ||
          lease_seen[c][17] || lease_seen[c][23])) begin
        s = row_command(s, OP_PREAB, p, 0, 0);
        row_used = 1;
        preab_req[c][p] = 0;
        /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
          if (own_open[c][p * 16 + b]) t_pre[c][p][b] = cycle;
          own_open[c][p * 16 + b] = 0;
          dirty[c][p * 16 + b] = 0;
        end
      end
    end

    if (refreshing) refresh_step(c, s, row_used);

    double_hit_step(c, s, row_used, col_used, hold_col_grant);

    // Trap: PREab, then an ACT to the first bank requested afterwards
    case (trap_state[c])
      0: if (trap_req[c] && !row_used && !refreshing && preab_ok(c, trap_pc[c]) && !pc_named(c, trap_pc[c])) begin
           s = row_command(s, OP_PREAB, trap_pc[c], 0, 0);
           row_used = 1;
           /*verilator unroll_disable*/ for (int b = 0; b < BANKS; b++) begin
             own_open[c][trap_pc[c] * 16 + b] = 0;
             dirty[c][trap_pc[c] * 16 + b] = 0;
             t_pre[c][trap_pc[c]][b] = cycle;
           end
           trap_state[c] = 1;
           $display("[%0d] channel %0d: trap set on pc %0d", cycle, c, trap_pc[c]);
         end
      1: begin
           hold_row_grant = 1;
           /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
             int b;
             b = entry_bank[c][i][3:0];
             if (lease_seen[c][6 * i + 5] && !ack[c][i] && stable[c][i] == 0 && int'(entry_bank[c][i][4]) == trap_pc[c])
             begin
               if (!row_used && act_window_ok(c) && cycle - t_pre[c][trap_pc[c]][b] > T_RP + 1 &&
                   cycle - t_act[c][trap_pc[c]][b] > T_RC + 1 && cycle - t_ref[c][trap_pc[c]] > T_RFC + 1) begin
                 s = row_command(s, OP_ACT, trap_pc[c], b, $urandom);
                 row_used = 1;
                 own_open[c][trap_pc[c] * 16 + b] = 1;
                 t_act[c][trap_pc[c]][b] = cycle;
                 t_used[c][trap_pc[c]][b] = cycle;
                 trap_state[c] = 2;
                 traps_done[c]++;
                 $display("[%0d] channel %0d: ACT to bank %0d/%0d in the slot after its request", cycle, c,
                          trap_pc[c], b);
               end else begin
                 traps_missed[c]++;
               end
             end
           end
         end
      2: begin
           /*verilator unroll_disable*/ for (int b = 0; b < BANKS && !row_used; b++) begin
             if (own_open[c][trap_pc[c] * 16 + b] && pre_ok(c, trap_pc[c], b) && !named(c, trap_pc[c], b)) begin
               s = row_command(s, OP_PRE, trap_pc[c], b, 0);
               row_used = 1;
               own_open[c][trap_pc[c] * 16 + b] = 0;
               t_pre[c][trap_pc[c]][b] = cycle;
               t_used[c][trap_pc[c]][b] = cycle;
               trap_state[c] = 0;
               trap_req[c] = 0;
             end
           end
         end
      default: ;
    endcase

    // Acknowledge requests once the bank is quiet
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      int p;
      int b;
      p = entry_bank[c][i][4];
      b = entry_bank[c][i][3:0];
      if (lease_seen[c][6 * i + 5] && !ack[c][i]) begin
        // With ack_fast a bank that the DRAM model shows closed and ready
        // needs no PRE of its own first
        if (ack_fast[c] && dirty[c][p * 16 + b] && !own_open[c][p * 16 + b] && bank_act_ok[c * 32 + p * 16 + b])
          dirty[c][p * 16 + b] = 0;
        // Take each withdrawal from another entry than the last one
        if (withdraw_req[c] > 0 && withdraw_entry[c] < 0 && withdraw_mask[c][i] && withdraw_last[c] != i &&
            !own_open[c][p * 16 + b])
          withdraw_entry[c] = i;
        if (withdraw_entry[c] == i) begin
          // Take the requested bank back with an ACT before acknowledging
          hold_row_grant = 1;
          if (withdraw_req[c] > 0 && !row_used && act_window_ok(c) && bank_act_ok[c * 32 + p * 16 + b] && stable[c][i] >= 2 &&
              cycle - t_ref[c][p] > T_RFC) begin
            s = row_command(s, OP_ACT, p, b, $urandom);
            row_used = 1;
            own_open[c][p * 16 + b] = 1;
            t_act[c][p][b] = cycle;
            t_used[c][p][b] = cycle;
            withdraw_req[c]--;
            withdraw_last[c] = i;
            withdrawals_done[c]++;
            $display("[%0d] channel %0d: controller ACT to requested bank %0d/%0d", cycle, c, p, b);
          end
        end else if (own_open[c][p * 16 + b] || dirty[c][p * 16 + b]) begin
          if (stable[c][i] >= 8 && !row_used && pre_ok(c, p, b) &&
              (!dirty[c][p * 16 + b] || cycle - dirty_since[c][p][b] > T_RAS + 8)) begin
            s = row_command(s, OP_PRE, p, b, 0);
            row_used = 1;
            own_open[c][p * 16 + b] = 0;
            dirty[c][p * 16 + b] = 0;
            t_pre[c][p][b] = cycle;
            t_used[c][p][b] = cycle;
          end
        end else if (!refreshing && !release_req[c] && stable[c][i] >= 2 && cycle - t_ref[c][p] > T_RFC + 1 &&
                     (ack_fast[c] ? bank_act_ok[c * 32 + p * 16 + b] :
                      cycle - t_used[c][p][b] >= 8 && cycle - t_pre[c][p][b] > T_RP + 1)) begin
          // Acknowledge only while no other held acknowledgement names the bank
          bit named_twice;
          named_twice = 0;
          /*verilator unroll_disable*/ for (int j = 0; j < 4; j++) begin
            if (j != i && ack[c][j] && entry_bank[c][j] == entry_bank[c][i]) named_twice = 1;
          end
          if (named_twice) begin
            same_bank_waits[c]++;
            $display("[%0d] channel %0d: entry %0d waits for another acknowledgement of bank %0d/%0d", cycle, c, i, p,
                     b);
          end else begin
            ack[c][i] = 1;
            ack_since[c][i] = cycle;
          end
        end
      end
    end

    // Precharge banks whose lease ended without a PRE
    /*verilator unroll_disable*/ for (int p = 0; p < 2 && !row_used && !refreshing && dirty[c] != '0; p++) begin
      /*verilator unroll_disable*/ for (int b = 0; b < BANKS && !row_used; b++) begin
        if (dirty[c][p * 16 + b] && !named(c, p, b) && cycle - dirty_since[c][p][b] > T_RAS + 8) begin
          s = row_command(s, OP_PRE, p, b, 0);
          row_used = 1;
          dirty[c][p * 16 + b] = 0;
          t_pre[c][p][b] = cycle;
          t_used[c][p][b] = cycle;
          $display("[%0d] channel %0d: PRE to bank %0d/%0d after its lease ended without one", cycle, c, p, b);
        end
      end
    end

    // Own row traffic
    if (run[c] && traffic[c] > 0 && !refreshing) begin
      int open_count;
      open_count = $countones(own_open[c]);
      /*verilator unroll_disable*/ for (int p = 0; p < 2 && !row_used && open_count != 0; p++) begin
        /*verilator unroll_disable*/ for (int b = 0; b < BANKS && !row_used; b++) begin
          if (own_open[c][p * 16 + b] && cycle - t_act[c][p][b] > 60 && pre_ok(c, p, b) && !named(c, p, b)) begin
            s = row_command(s, OP_PRE, p, b, 0);
            row_used = 1;
            own_open[c][p * 16 + b] = 0;
            t_pre[c][p][b] = cycle;
            t_used[c][p][b] = cycle;
          end
        end
      end
      if (!row_used && act_wait[c] == 0 && open_count < 2 && (act_request[c] || ($urandom % 100) < traffic[c]))
        act_wait[c] = 1;
      if (!row_used && act_wait[c] != 0) begin
        hold_row_grant = 1;
        act_wait[c]++;
        want_p = $urandom % 2;
        want_b = $urandom % BANKS;
        if (act_window_ok(c) && !own_open[c][want_p * 16 + want_b] && !dirty[c][want_p * 16 + want_b] &&
            !named(c, want_p, want_b) && cycle - t_pre[c][want_p][want_b] > T_RP + 1 &&
            cycle - t_act[c][want_p][want_b] > T_RC + 1 && cycle - t_ref[c][want_p] > T_RFC + 1 &&
            cycle - t_used[c][want_p][want_b] > 8) begin
          s = row_command(s, OP_ACT, want_p, want_b, $urandom);
          row_used = 1;
          own_open[c][want_p * 16 + want_b] = 1;
          t_act[c][want_p][want_b] = cycle;
          t_used[c][want_p][want_b] = cycle;
          act_wait[c] = 0;
          act_request[c] = 0;
        end else if (act_wait[c] > 64) begin
          act_wait[c] = 0;
        end
      end
    end else begin
      act_wait[c] = 0;
    end

    // Row grant, withheld while an entry is late_hold_from to late_hold_until
    // cycles old when these are set
    if (late_hold_until[c] > 0) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
        if (lease_seen[c][6 * i + 5] && stable[c][i] >= late_hold_from[c] && stable[c][i] <= late_hold_until[c])
          hold_row_grant = 1;
      end
    end
    if (run[c] && grant_row[c] && !row_used && !hold_row_grant &&
        !(cycle >= row_block_from[c] && cycle < row_block_until[c]))
      s[ROW_GRANT] = 1'b1;
    row_hist[c][0] = (row_used && s[ROW_OP_LSB +: 2] == OP_ACT) || s[ROW_GRANT];
    if (row_used) own_commands[c]++;

    // Column part: an own command is framed by two slots without a grant
    if (col_used) own_commands[c]++;
    else case (col_state[c])
      1: begin
        hold_col_grant = 1;
        col_state[c] = 2;
        if (col_violate[c]) begin
          /*verilator unroll_disable*/ for (int i = 0; i < 4 && !col_used; i++) begin
            int p;
            int b;
            p = entry_bank[c][i][4];
            b = entry_bank[c][i][3:0];
            if (lease_seen[c][6 * i + 5] && ack[c][i] && violate_mask[c][i] && bank_rd_ok[c * 32 + p * 16 + b]) begin
              s[COL_LSB +: 6] = $urandom;
              s[COL_BANK_LSB +: 4] = b[3:0];
              s[COL_PC] = p[0];
              s[COL_OP] = OP_RD;
              s[COL_VALID] = 1'b1;
              col_used = 1;
              entry_violated[c][i] = 1;
              violate_req[c] = 0;
              violations_done[c]++;
              $display("[%0d] channel %0d: controller RD to acknowledged leased bank %0d/%0d", cycle, c, p, b);
            end
          end
          col_violate[c] = 0;
        end else begin
          /*verilator unroll_disable*/ for (int p = 0; p < 2 && !col_used && own_open[c] != '0; p++) begin
            /*verilator unroll_disable*/ for (int b = 0; b < BANKS && !col_used; b++) begin
              if (own_open[c][p * 16 + b] && cycle - t_act[c][p][b] > T_RCD + 1 && !named(c, p, b)) begin
                s[COL_LSB +: 6] = $urandom;
                s[COL_BANK_LSB +: 4] = b[3:0];
                s[COL_PC] = p[0];
                s[COL_OP] = $urandom % 2;
                s[COL_VALID] = 1'b1;
                col_used = 1;
                t_col[c][p][b] = cycle;
                t_used[c][p][b] = cycle;
                wrote[c][p][b] = s[COL_OP];
              end
            end
          end
        end
        if (col_used) own_commands[c]++;
      end
      2: begin
        hold_col_grant = 1;
        col_state[c] = 0;
      end
      default: begin
        bit want_violation;
        want_violation = 0;
        if (violate_req[c]) begin
          /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
            if (lease_seen[c][6 * i + 5] && ack[c][i] && violate_mask[c][i] && cycle - ack_since[c][i] > 40 &&
                bank_rd_ok[c * 32 + entry_bank[c][i][4] * 16 + entry_bank[c][i][3:0]])
              want_violation = 1;
          end
        end
        if (want_violation || (run[c] && traffic[c] > 0 && !refreshing && ($urandom % 100) < traffic[c])) begin
          col_state[c] = 1;
          col_violate[c] = want_violation;
          hold_col_grant = 1;
        end
      end
    endcase
    if (run[c] && grant_col[c] && !col_used && !hold_col_grant &&
        !(cycle >= col_block_from[c] && cycle < col_block_until[c]) &&
        !(cycle < col_every_until[c] && col_every[c] > 1 && cycle % col_every[c] != 0))
      s[COL_GRANT] = 1'b1;

    // Lease field
    /*verilator unroll_disable*/ for (int i = 0; i < 4; i++) begin
      s[LEASE_ACK_LSB + i] = ack[c][i];
      if (ack_ending[c][i]) begin
        ack[c][i] = 0;
        ack_ending[c][i] = 0;
      end
    end
    s[RELEASE] = refreshing || release_req[c];
  endtask

  // Drive the slots on the falling edge from the leases of the previous cycle
  always @(negedge clk) begin
    logic [CHANNELS*SLOT_BITS-1:0] slots;
    if (!phy_rst_n) reset_seen = cycle;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) begin
      slot_t s;
      make_slot(c, s);
      slots[c * SLOT_BITS +: SLOT_BITS] = s;
    end
    ctl_cmd <= slots;
    /*verilator unroll_disable*/ for (int c = 0; c < CHANNELS; c++) follow_leases(c, ctl_lease[24 * c +: 24]);
  end

endmodule
