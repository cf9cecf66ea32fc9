// Command injector
module brt_inj
  import brt_pkg::*;
#(
  parameter int CHECK_UIS = 8
) (
  input  logic                 clock_on,
  input  logic                 clock_shadow,
  input  logic                 clock_channel,
  input  logic                 rst_n,
  input  logic                 channel_enable,
  input  logic [SLOT_BITS-1:0] ctl_cmd,
  output logic [SLOT_BITS-1:0] phy_cmd,
  output logic [23:0]          ctl_lease,
  input  logic [15:0]          cfg_rsv_row,
  input  logic [11:0]          cfg_lease_max,
  input  logic [11:0]          cfg_open_wait,
  input  logic                 probe,
  input  logic                 probe_pc,
  input  logic                 ahead,
  input  logic                 ahead_pc,
  output logic                 rd_valid,
  output logic [5:0]           rd_column,
  output logic                 busy,
  output logic                 viol
);

  localparam int ENTRIES = LEASE_ENTRIES;

  // A candidate formed in cycle c goes into slot c+1, and the bank timers
  // in cycle c count from an event in slot c-2, so a timer needs the DRAM
  // gap less three.
  localparam logic [5:0] WAIT_RCD = 6'(T_RCD - 3);
  localparam logic [5:0] WAIT_RP = 6'(T_RP - 3);
  localparam logic [5:0] WAIT_RAS = 6'(T_RAS - 3);

  // ACTs in the slots before C1 that count toward tFAW
  localparam int FAW_SLOTS = T_FAW - 2;

  // Slots with the acknowledgement low before an entry is requested again.
  // This keeps a late acknowledgement of the old request from being taken
  // for the new one.
  localparam logic [2:0] REST_SLOTS = 3'd4;

  // Wait after the gate opens for a lease ahead of a sweep that the channel
  // joins. The last eight points can be shorter than LEASE.OPEN_WAIT, so
  // only the stopped timers' catch-up (the least legal OPEN_WAIT) is kept.
  localparam logic [11:0] JOIN_WAIT = 12'd14;

  // A checker that takes two passes a burst needs a free cycle between reads
  localparam bit READ_GAP = CHECK_UIS != UIS;

  // Command register and the slot it holds
  logic [SLOT_BITS-1:0] c1;
  logic                 row_own;

  logic       c1_row_valid;
  logic [1:0] c1_row_op;
  logic [3:0] c1_row_bank;
  logic       c1_row_pc;
  logic       c1_row_act;
  logic       c1_col_valid;
  logic [3:0] c1_col_bank;
  logic       c1_col_pc;
  logic       c1_col_read;
  logic       c1_release;
  logic [3:0] c1_ack;

  assign phy_cmd = c1;
  assign rd_column = c1[COL_LSB +: 6];

  assign c1_row_valid = c1[ROW_VALID];
  assign c1_row_op = c1[ROW_OP_LSB +: 2];
  assign c1_row_bank = c1[ROW_BANK_LSB +: 4];
  assign c1_row_pc = c1[ROW_PC];
  assign c1_row_act = c1_row_valid & (c1_row_op == OP_ACT);
  assign c1_col_valid = c1[COL_VALID];
  assign c1_col_bank = c1[COL_BANK_LSB +: 4];
  assign c1_col_pc = c1[COL_PC];
  assign c1_col_read = c1_col_valid & (c1[COL_OP] == OP_RD);
  assign c1_release = c1[RELEASE];
  assign c1_ack = c1[LEASE_ACK_LSB +: 4];

  // State
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] valid_slot;
  logic [ENTRIES-1:0] owned;
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] expire;
  logic [3:0]         bank [ENTRIES];
  logic [2:0]         rest [ENTRIES];
  logic [5:0]         since_row [ENTRIES];
  logic [ENTRIES-1:0] read_recent;
  logic [11:0]        age [ENTRIES];
  logic [ENTRIES-1:0] aged;
  logic [ENTRIES-1:0] near_end;
  logic [2:0]         stopped [ENTRIES];
  logic [ENTRIES-1:0] bank_open;
  logic [31:0]        open;
  logic [11:0]        limit_close;
  logic [11:0]        limit_stop;
  logic               bound_short;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] pending_second;
  logic [1:0]         pair_pc;
  logic [1:0]         held;

  logic               row_cand_valid;
  logic               row_cand_act;
  logic [1:0]         row_cand_entry;
  logic [3:0]         row_cand_bank;
  logic               row_cand_pc;
  logic [1:0]         col_ok;
  logic [3:0]         col_bank [2];
  logic               col_pc;
  logic               last_second;
  logic [5:0]         column;

  logic               gate_missed;
  logic [11:0]        wait_count;
  logic               settled;
  logic               counting;
  logic               waited;
  logic               joining;

  logic [FAW_SLOTS-1:0] act_history;
  logic [3:0]           act_count;
  logic [3:0]           act_count_next;
  logic                 faw_ok;

  // Lease entries on the port
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ctl_lease[LEASE_BITS*i +: LEASE_BITS] = {valid[i], valid[i] & pair_pc[i / 2], bank[i] & {4{valid[i]}}};
    end
  end

  // Pairs in use
  assign held[0] = valid[0] | valid[1];
  assign held[1] = valid[2] | valid[3];

  // Wait after the gate opens
  assign counting = ~waited;

  // Pseudo-channels wanted
  logic [1:0] wanted;

  assign wanted[0] = (probe & ~probe_pc) | (ahead & ~ahead_pc);
  assign wanted[1] = (probe & probe_pc) | (ahead & ahead_pc);

  // Entry conditions from state and C1
  logic [ENTRIES-1:0] c1_row_names;
  logic [ENTRIES-1:0] c1_col_names;
  logic [ENTRIES-1:0] acked;
  logic [ENTRIES-1:0] violate;
  logic [ENTRIES-1:0] withdraw;
  logic [ENTRIES-1:0] ending;
  logic [ENTRIES-1:0] usable;
  logic [ENTRIES-1:0] pre_ok;
  logic [ENTRIES-1:0] act_ok;
  logic [ENTRIES-1:0] read_ok;
  logic [ENTRIES-1:0] closed_done;
  logic [ENTRIES-1:0] drop;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic pc;
      logic foreign;
      pc = pair_pc[i / 2];
      c1_row_names[i] = c1_row_valid & (c1_row_pc == pc) & (c1_row_op[1] | (c1_row_bank == bank[i]));
      c1_col_names[i] = c1_col_valid & (c1_col_pc == pc) & (c1_col_bank == bank[i]);
      // Judge the slot in C1 against the entries as they were when it was sent
      foreign = valid_slot[i] & ((c1_row_names[i] & ~row_own) | (c1_col_names[i] & ~rd_valid));
      acked[i] = owned[i] | c1_ack[i];
      violate[i] = foreign & acked[i];
      withdraw[i] = foreign & ~acked[i] & c1_row_names[i] & ~row_own & (c1_row_op == OP_ACT);
      ending[i] = closing[i] | c1_release | ~wanted[pc] | aged[i];

      // A violation in C1 takes the entry out after the choice below
      usable[i] = valid[i] & owned[i] & ~expire[i] & ~near_end[i];

      pre_ok[i] = usable[i] & ending[i] & bank_open[i] & (since_row[i] >= WAIT_RAS) & ~read_recent[i]
                & ~c1_col_names[i];
      act_ok[i] = usable[i] & ~ending[i] & ~bank_open[i] & (since_row[i] >= WAIT_RP);
      read_ok[i] = usable[i] & ~ending[i] & bank_open[i] & (since_row[i] >= WAIT_RCD);

      // Closed by our PRE in C1 or already, with no ACT of ours on the way
      closed_done[i] = (~bank_open[i] | (row_own & c1_row_names[i] & (c1_row_op == OP_PRE)))
                     & ~(c1_row_act & c1_row_names[i])
                     & ~(row_cand_valid & row_cand_act & (row_cand_entry == 2'(i)));

      drop[i] = violate[i] | withdraw[i] | expire[i] | (~acked[i] & ending[i])
              | (owned[i] & ending[i] & closed_done[i]);
    end
  end

  // Choose the next request: one entry per cycle, two banks of a pair in
  // different bank groups, lowest eligible bank first. A pseudo-channel that
  // no pair holds takes the lowest free pair.
  logic [ENTRIES-1:0] free;
  logic [1:0]         pair_free;
  logic [15:0]        taken [2];
  logic [1:0]         have;
  logic [1:0]         target [2];
  logic [3:0]         pick [2];
  logic               request_any;
  logic               request_pc;
  logic [ENTRIES-1:0] request;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free[i] = ~valid[i] & ~c1_ack[i] & (rest[i] == REST_SLOTS);
    end
    for (int q = 0; q < 2; q++) begin
      pair_free[q] = free[2*q] & free[2*q + 1];
    end

    // Bank groups that the valid entries of each pair name
    for (int q = 0; q < 2; q++) begin
      taken[q] = 16'd0;
      for (int e = 2*q; e < 2*q + 2; e++) begin
        if (valid[e]) begin
          taken[q][4*bank[e][3:2] +: 4] = 4'hF;
        end
      end
    end

    for (int p = 0; p < 2; p++) begin
      logic [15:0] eligible;
      logic [1:0]  holder;
      logic [6:0]  half;
      logic [2:0]  quarter;
      logic        pair;
      logic        room;

      // Use the pair that holds p, else the lowest free pair
      for (int q = 0; q < 2; q++) begin
        holder[q] = held[q] & (pair_pc[q] == p[0]);
      end
      pair = ~holder[0] & (holder[1] | ~pair_free[0]);
      room = (|holder) ? (free[{pair, 1'b0}] | free[{pair, 1'b1}]) : pair_free[pair];
      target[p] = free[{pair, 1'b0}] ? {pair, 1'b0} : {pair, 1'b1};

      // A free pair names no bank, so the holder's groups are the partner's
      eligible = ~open[16*p +: 16] & ~({16{holder[0]}} & taken[0]) & ~({16{holder[1]}} & taken[1]);
      if (c1_row_act & (c1_row_pc == p[0])) begin
        eligible[c1_row_bank] = 1'b0;
      end
      have[p] = wanted[p] & room & (|eligible);

      // Find the lowest eligible bank by halves to keep the path short. The
      // top bit of each half is only needed as the last one left.
      half = (|eligible[7:0]) ? eligible[6:0] : eligible[14:8];
      quarter = (|half[3:0]) ? half[2:0] : half[6:4];
      pick[p] = {~(|eligible[7:0]), ~(|half[3:0]), ~(|quarter[1:0]), ~quarter[0] & (quarter[1] | ~quarter[2])};
    end
    request_any = channel_enable & settled & ~c1_release & (|have);
    request_pc = ~have[0];
    for (int i = 0; i < ENTRIES; i++) begin
      request[i] = request_any & (target[request_pc] == 2'(i));
    end
  end

  // Row candidate for the next slot: PRE first, then ACT
  logic       row_next_valid;
  logic       row_next_act;
  logic [1:0] row_next_entry;

  always_comb begin
    row_next_act = ~(|pre_ok);
    row_next_entry = 2'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (row_next_act ? act_ok[i] : pre_ok[i]) begin
        row_next_entry = 2'(i);
      end
    end
    row_next_valid = ~row_own & ((|pre_ok) | (|act_ok)) & ~violate[row_next_entry];
  end

  // Fill the row part
  logic row_c1_block;
  logic row_ready;
  logic fill_row;

  assign row_c1_block = row_own
                      | (c1_row_valid & (c1_row_pc == row_cand_pc) & (c1_row_op[1] | (c1_row_bank == row_cand_bank)))
                      | (c1_col_valid & (c1_col_pc == row_cand_pc) & (c1_col_bank == row_cand_bank))
                      | (row_cand_act & (c1_row_act | ~faw_ok | c1_release));
  assign row_ready = rst_n & row_cand_valid & ~row_c1_block;

  // Only grant, valid and the column part's bank of the incoming slot
  assign fill_row = row_ready & ctl_cmd[ROW_GRANT] & ~ctl_cmd[ROW_VALID]
                  & ~(ctl_cmd[COL_VALID] & (ctl_cmd[COL_PC] == row_cand_pc)
                      & (ctl_cmd[COL_BANK_LSB +: 4] == row_cand_bank));

  // Read from the pair that holds the probed pseudo-channel
  logic [1:0] reading;
  logic       read_pair;

  assign reading[0] = pair_pc[0] == probe_pc;
  assign reading[1] = pair_pc[1] == probe_pc;
  assign read_pair = held[1] & reading[1];

  // Fill the column part: the pair's bank that C1 leaves free, alternating
  logic [1:0] col_use;
  logic       col_second;
  logic [3:0] col_sel_bank;
  logic       col_ready;
  logic       fill_col;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic block;
      block = (c1_col_read & (c1_col_pc == col_pc) & (c1_col_bank[3:2] == col_bank[k][3:2]))
            | (c1_col_valid & ~rd_valid & (c1_col_pc == col_pc) & (c1_col_bank == col_bank[k]))
            | (c1_row_valid & (c1_row_pc == col_pc) & (c1_row_op[1] | (c1_row_bank == col_bank[k])));
      col_use[k] = col_ok[k] & ~block;
    end
  end

  assign col_second = col_use[1] & (~col_use[0] | ~last_second);
  assign col_sel_bank = col_second ? col_bank[1] : col_bank[0];
  assign col_ready = rst_n & (|col_use) & ~c1_release & ~(READ_GAP & rd_valid);

  // Compare both banks with the incoming row part and select late
  logic [1:0] col_late_hit;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      col_late_hit[k] = ctl_cmd[ROW_VALID] & (ctl_cmd[ROW_PC] == col_pc)
                      & (ctl_cmd[ROW_OP_LSB + 1] | (ctl_cmd[ROW_BANK_LSB +: 4] == col_bank[k]));
    end
  end

  assign fill_col = col_ready & ctl_cmd[COL_GRANT] & ~ctl_cmd[COL_VALID]
                  & ~(col_second ? col_late_hit[1] : col_late_hit[0]);

  // Command register
  always_ff @(posedge clock_on) begin
    c1 <= ctl_cmd;
    if (fill_row) begin
      c1[ROW_VALID:ROW_LSB] <= {1'b1, 1'b0, ~row_cand_act, row_cand_pc, row_cand_bank, cfg_rsv_row};
    end
    if (fill_col) begin
      c1[COL_VALID:COL_LSB] <= {1'b1, OP_RD, col_pc, col_sel_bank, column};
    end
  end

  // Fill flags
  always_ff @(posedge clock_on) begin
    if (!rst_n) begin
      row_own <= 1'b0;
      rd_valid <= 1'b0;
      row_cand_valid <= 1'b0;
      col_ok <= 2'b00;
    end else begin
      row_own <= fill_row;
      rd_valid <= fill_col;
      row_cand_valid <= row_next_valid;
      col_ok[0] <= probe & reading[read_pair] & read_ok[{read_pair, 1'b0}] & ~violate[{read_pair, 1'b0}];
      col_ok[1] <= probe & reading[read_pair] & read_ok[{read_pair, 1'b1}] & ~violate[{read_pair, 1'b1}];
    end
  end

  // Decode the slot on phy_cmd into the open bits. Their gate opens only for
  // a row command in C1, which stands in for its valid bit here.
  always_ff @(posedge clock_shadow) begin
    if (!rst_n) begin
      open <= '1;
    end else begin
      case (c1_row_op)
        OP_ACT: open[{c1_row_pc, c1_row_bank}] <= 1'b1;
        OP_PRE: open[{c1_row_pc, c1_row_bank}] <= 1'b0;
        default: open[16*c1_row_pc +: 16] <= 16'd0;
      endcase
    end
  end

  // Candidates. A valid flag is set only from a lease held in the cycle
  // before, and then the channel clock runs, so a candidate is never read
  // stale.
  always_ff @(posedge clock_channel) begin
    if (!rst_n) begin
      last_second <= 1'b0;
    end else if (fill_col) begin
      last_second <= col_second;
    end
    row_cand_act <= row_next_act;
    row_cand_entry <= row_next_entry;
    row_cand_bank <= bank[row_next_entry];
    row_cand_pc <= pair_pc[row_next_entry[1]];
    col_pc <= probe_pc;
    col_bank[0] <= bank[{read_pair, 1'b0}];
    col_bank[1] <= bank[{read_pair, 1'b1}];
  end

  // Hits still to report, at most two per entry (slots t and t + 1)
  logic [ENTRIES-1:0] hit_once;
  logic [ENTRIES-1:0] hit_twice;
  logic [ENTRIES-1:0] report;

  assign hit_once = pending | violate;
  assign hit_twice = pending_second | (pending & violate);
  assign report = hit_once & ~(hit_once - 4'd1);

  // Lease entries and violations
  always_ff @(posedge clock_on) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      pending_second <= '0;
      viol <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (request[i]) begin
          valid[i] <= 1'b1;
        end else begin
          valid[i] <= valid[i] & ~drop[i];
        end
      end

      // Report violations one per cycle
      viol <= |hit_once;
      pending <= (hit_once & ~report) | (hit_twice & report);
      pending_second <= hit_twice & ~report;
    end
  end

  // Entry state. It changes only with a request or a valid entry, and the
  // channel clock runs in the cycle after either. A closed bank's flag and
  // the rest count drift while the gate is shut, but neither is read before
  // the next request, which waits at least 14 cycles after the gate opens.
  always_ff @(posedge clock_channel) begin
    if (!rst_n) begin
      valid_slot <= '0;
      bank_open <= '0;
      owned <= '0;
      closing <= '0;
      expire <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        rest[i] <= 3'd0;
      end
    end else begin
      valid_slot <= valid;
      for (int i = 0; i < ENTRIES; i++) begin
        if (request[i]) begin
          bank[i] <= pick[request_pc];
          bank_open[i] <= 1'b0;
          owned[i] <= 1'b0;
          closing[i] <= 1'b0;
          expire[i] <= 1'b0;
        end else begin
          if (c1_row_names[i]) begin
            bank_open[i] <= (c1_row_op == OP_ACT);
          end
          owned[i] <= owned[i] | (valid[i] & c1_ack[i]);
          closing[i] <= valid[i] & ending[i];
          expire[i] <= valid[i] & (stopped[i][2] | (bound_short & near_end[i]));
        end
        if (valid[i] | c1_ack[i]) begin
          rest[i] <= 3'd0;
        end else if (rest[i] != REST_SLOTS) begin
          rest[i] <= rest[i] + 3'd1;
        end
      end

      // Give a pair the pseudo-channel of its request
      for (int q = 0; q < 2; q++) begin
        if (request[2*q] | request[2*q + 1]) begin
          pair_pc[q] <= request_pc;
        end
      end
    end
  end

  // Lease bound, ending 48 cycles ahead. Candidates stop 7 cycles before
  // it, because one formed in cycle n leaves on phy_cmd in n + 2 and the
  // last 4 cycles must stay clear. An entry that is still valid is dropped
  // 4 cycles after its candidates stop (at once for a bound below 8), so it
  // clears 2 cycles before the bound. Only the channel's timers read these.
  always_ff @(posedge clock_channel) begin
    limit_close <= (cfg_lease_max > 12'(LEASE_MARGIN)) ? cfg_lease_max - 12'(LEASE_MARGIN) : 12'd0;
    limit_stop <= (cfg_lease_max > 12'd7) ? cfg_lease_max - 12'd7 : 12'd0;
    bound_short <= cfg_lease_max < 12'd8;
  end

  // Keep the channel gate open while leases are held or requested
  always_ff @(posedge clock_on) begin
    if (!rst_n) begin
      busy <= 1'b1;
      gate_missed <= 1'b0;
      settled <= 1'b0;
    end else begin
      busy <= (|valid) | request_any | counting;
      gate_missed <= ~channel_enable;
      settled <= channel_enable & ~gate_missed & waited;
    end
  end

  // Bank timers of the leased banks
  always_ff @(posedge clock_channel) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (request[i] | (valid[i] & c1_row_names[i])) begin
        since_row[i] <= 6'd0;
      end else if (since_row[i] != 6'h3F) begin
        since_row[i] <= since_row[i] + 6'd1;
      end
      read_recent[i] <= valid[i] & c1_col_names[i];
      if (request[i]) begin
        age[i] <= 12'd0;
        aged[i] <= 1'b0;
        near_end[i] <= 1'b0;
        stopped[i] <= 3'd0;
      end else begin
        if (valid[i] & (age[i] != 12'hFFF)) begin
          age[i] <= age[i] + 12'd1;
        end
        aged[i] <= age[i] >= limit_close;
        near_end[i] <= age[i] >= limit_stop;
        stopped[i] <= {stopped[i][1:0], near_end[i]};
      end
    end
  end

  // ACTs on phy_cmd for tFAW, and the wait after the gate opens
  assign act_count_next = act_count - {3'd0, act_history[FAW_SLOTS-1]} + {3'd0, c1_row_act};

  always_ff @(posedge clock_channel) begin
    if (!rst_n) begin
      act_history <= '0;
      act_count <= 4'd0;
      faw_ok <= 1'b1;
      wait_count <= 12'd0;
      waited <= 1'b0;
      joining <= 1'b0;
      column <= 6'd0;
    end else begin
      act_history <= {act_history[FAW_SLOTS-2:0], c1_row_act};
      act_count <= act_count_next;
      faw_ok <= act_count_next <= 4'd3;
      if (gate_missed) begin
        wait_count <= 12'd0;
        waited <= 1'b0;
        joining <= ahead;
      end else begin
        if (counting) begin
          wait_count <= wait_count + 12'd1;
        end
        waited <= wait_count >= (joining ? JOIN_WAIT : cfg_open_wait);
      end
      if (fill_col) begin
        column <= column + 6'd1;
      end
    end
  end

endmodule
