-- Injector pipeline, cycle level

const
  -- scaled DRAM timing set
  T_RCD: 2;
  T_RAS: 3;
  T_RP: 2;
  T_RTP: 2;
  T_CCDL: 2;
  T_RRD: 2;
  T_FAW: 9;

  -- Check a column or PRE candidate against the slot in C1 too
  FILL_CHECKS_BANK_TIMING: true;

  -- Check a RD candidate against the controller's reads for tCCDL
  FILL_CHECKS_CONTROLLER_READS: true;

  -- Acknowledge only where a controller ACT to the bank would be legal
  ACK_WHEN_ACT_LEGAL: true;

type
  -- banks 0 and 1 in group 0, banks 2 and 3 in group 1
  bank_t: 0 .. 3;
  group_t: 0 .. 1;
  -- entry e leases bank 2e, one bank of each group
  entry_t: 0 .. 1;
  history_t: 0 .. T_FAW - 2;
  row_op_t: enum { NO_ROW, ACT, PRE };
  col_op_t: enum { NO_COL, RD };

  slot_t: record
    row_op: row_op_t;
    row_bank: bank_t;
    row_grant: boolean;
    col_op: col_op_t;
    col_bank: bank_t;
    col_grant: boolean;
    injected_row: boolean;
    injected_col: boolean;
  end;

  -- cycles since the last command, saturating
  bank_state_t: record
    open: boolean;
    since_act: 0 .. T_RAS;
    since_pre: 0 .. T_RP;
    since_rd: 0 .. T_RTP;
  end;

var
  -- DRAM and the shadow, through the slot on phy_cmd
  banks: array [bank_t] of bank_state_t;
  since_group_rd: array [group_t] of 0 .. T_CCDL;
  -- ACTs on phy_cmd in the last T_FAW - 1 cycles, newest at 0
  act_history: array [history_t] of boolean;
  -- row grants or ACTs, as the controller counts them
  row_history: array [history_t] of boolean;

  -- command register
  c1: slot_t;

  -- lease
  lease_valid: array [entry_t] of boolean;
  acked: array [entry_t] of boolean;
  closing: array [entry_t] of boolean;
  lease_ack: array [entry_t] of boolean;
  release: boolean;
  last_read: entry_t;

function bank_of(e: entry_t): bank_t;
begin
  return 2 * e;
end;

function group_of(b: bank_t): group_t;
begin
  return b / 2;
end;

function entry_owns(b: bank_t): boolean;
begin
  return (b = 0 & lease_ack[0]) | (b = 2 & lease_ack[1]);
end;

-- ACT at the next phy_cmd cycle meets tRRD and tFAW against a history
function act_fits(history: array [history_t] of boolean): boolean;
var count: 0 .. T_FAW;
begin
  if history[0] then
    return false;
  endif;
  count := 0;
  for h: history_t do
    if history[h] then
      count := count + 1;
    endif;
  endfor;
  return count < 4;
end;

-- Timing of a command at the next phy_cmd cycle, from bank state
function act_legal(s: bank_state_t): boolean;
begin
  return !s.open & s.since_pre + 1 >= T_RP;
end;

function pre_legal(s: bank_state_t): boolean;
begin
  return s.open & s.since_act + 1 >= T_RAS & s.since_rd + 1 >= T_RTP;
end;

function rd_legal(s: bank_state_t; since_group: 0 .. T_CCDL): boolean;
begin
  return s.open & s.since_act + 1 >= T_RCD & since_group + 1 >= T_CCDL;
end;

procedure advance_time();
begin
  for b: bank_t do
    if banks[b].since_act < T_RAS then banks[b].since_act := banks[b].since_act + 1; endif;
    if banks[b].since_pre < T_RP then banks[b].since_pre := banks[b].since_pre + 1; endif;
    if banks[b].since_rd < T_RTP then banks[b].since_rd := banks[b].since_rd + 1; endif;
  endfor;
  for g: group_t do
    if since_group_rd[g] < T_CCDL then since_group_rd[g] := since_group_rd[g] + 1; endif;
  endfor;
  for h: history_t do
    if h < T_FAW - 2 then
      act_history[T_FAW - 2 - h] := act_history[T_FAW - 3 - h];
      row_history[T_FAW - 2 - h] := row_history[T_FAW - 3 - h];
    endif;
  endfor;
end;

-- The slot in C1 reaches the DRAM
procedure send(s: slot_t);
var b: bank_t;
begin
  act_history[0] := false;
  row_history[0] := s.row_grant;
  if s.row_op = ACT then
    b := s.row_bank;
    assert !banks[b].open "ACT to an open bank";
    assert banks[b].since_pre >= T_RP "tRP";
    assert act_history[1] = false "tRRD";
    assert act_fits(act_history) "tFAW";
    banks[b].open := true;
    banks[b].since_act := 0;
    act_history[0] := true;
    row_history[0] := true;
  elsif s.row_op = PRE then
    b := s.row_bank;
    if s.injected_row then
      assert banks[b].open "injector PRE to a closed bank";
    endif;
    if banks[b].open then
      assert banks[b].since_act >= T_RAS "tRAS";
      assert banks[b].since_rd >= T_RTP "tRTP";
    endif;
    banks[b].open := false;
    banks[b].since_pre := 0;
  endif;
  if s.col_op = RD then
    b := s.col_bank;
    assert banks[b].open "RD to a closed bank";
    assert banks[b].since_act >= T_RCD "tRCD";
    assert since_group_rd[group_of(b)] >= T_CCDL "tCCDL";
    banks[b].since_rd := 0;
    since_group_rd[group_of(b)] := 0;
  endif;
end;

startstate
begin
  for b: bank_t do
    banks[b].open := false;
    banks[b].since_act := T_RAS;
    banks[b].since_pre := T_RP;
    banks[b].since_rd := T_RTP;
  endfor;
  for g: group_t do
    since_group_rd[g] := T_CCDL;
  endfor;
  for h: history_t do
    act_history[h] := false;
    row_history[h] := false;
  endfor;
  c1.row_op := NO_ROW;
  undefine c1.row_bank;
  c1.row_grant := false;
  c1.col_op := NO_COL;
  undefine c1.col_bank;
  c1.col_grant := false;
  c1.injected_row := false;
  c1.injected_col := false;
  for e: entry_t do
    lease_valid[e] := false;
    acked[e] := false;
    closing[e] := false;
    lease_ack[e] := false;
  endfor;
  release := false;
  last_read := 1;
end;

-- One phy_clk cycle t. The controller presents slot t on ctl_cmd with a row
-- choice, a column choice, its lease field and the environment's events.
ruleset row: 0 .. 9; col: 0 .. 5; ack_change: 0 .. 2; event: 0 .. 3 do
  rule "cycle"
    (event != 1 | !release)
  ==>
  var
    slot: slot_t;
    candidate_row: row_op_t;
    candidate_row_entry: entry_t;
    candidate_rd: boolean;
    candidate_rd_entry: entry_t;
    pick: entry_t;
    old_banks: array [bank_t] of bank_state_t;
    old_group: array [group_t] of 0 .. T_CCDL;
    b: bank_t;
    row_choice: 0 .. 9;
    col_choice: 0 .. 5;
    next_valid: array [entry_t] of boolean;
  begin
    advance_time();

    -- form the candidates from state through slot t-2
    old_banks := banks;
    old_group := since_group_rd;
    candidate_row := NO_ROW;
    undefine candidate_row_entry;
    candidate_rd := false;
    undefine candidate_rd_entry;
    for e: entry_t do
      b := bank_of(e);
      if acked[e] & lease_valid[e] & (closing[e] | release) & pre_legal(banks[b]) then
        candidate_row := PRE;
        candidate_row_entry := e;
      endif;
    endfor;
    if candidate_row = NO_ROW then
      for e: entry_t do
        b := bank_of(e);
        if acked[e] & lease_valid[e] & !closing[e] & !release & act_legal(banks[b]) then
          candidate_row := ACT;
          candidate_row_entry := e;
        endif;
      endfor;
    endif;
    for e: entry_t do
      b := bank_of(e);
      if acked[e] & lease_valid[e] & !closing[e] & !release &
         rd_legal(banks[b], since_group_rd[group_of(b)]) &
         (!candidate_rd | e != last_read) then
        candidate_rd := true;
        candidate_rd_entry := e;
      endif;
    endfor;

    -- slot t-1 leaves on phy_cmd
    send(c1);

    -- slot t from the controller, which counts granted parts as its own
    -- ACTs and reads; a choice it may not make becomes an empty part
    row_choice := row;
    col_choice := col;
    if row >= 2 & row < 6 then
      if entry_owns(row - 2) | !act_legal(banks[row - 2]) | !act_fits(row_history) then
        row_choice := 0;
      endif;
    elsif row >= 6 then
      if entry_owns(row - 6) | !banks[row - 6].open | !pre_legal(banks[row - 6]) then
        row_choice := 0;
      endif;
    endif;
    if col >= 2 then
      if entry_owns(col - 2) | c1.col_grant | row_choice = col + 4 |
         !rd_legal(banks[col - 2], since_group_rd[group_of(col - 2)]) then
        col_choice := 0;
      endif;
    endif;
    slot.row_grant := row_choice = 1;
    slot.col_grant := col_choice = 1;
    slot.injected_row := false;
    slot.injected_col := false;
    if row_choice >= 2 & row_choice < 6 then
      slot.row_op := ACT;
      slot.row_bank := row_choice - 2;
    elsif row_choice >= 6 then
      slot.row_op := PRE;
      slot.row_bank := row_choice - 6;
    else
      slot.row_op := NO_ROW;
      undefine slot.row_bank;
    endif;
    if col_choice >= 2 then
      slot.col_op := RD;
      slot.col_bank := col_choice - 2;
    else
      slot.col_op := NO_COL;
      undefine slot.col_bank;
    endif;

    -- lease field of slot t
    if ack_change = 1 then
      for e: entry_t do
        if lease_valid[e] & !lease_ack[e] &
           (!ACK_WHEN_ACT_LEGAL | act_legal(banks[bank_of(e)])) &
           !(slot.row_op != NO_ROW & slot.row_bank = bank_of(e)) &
           !(slot.col_op != NO_COL & slot.col_bank = bank_of(e)) then
          lease_ack[e] := true;
        endif;
      endfor;
    elsif ack_change = 2 then
      for e: entry_t do
        if !lease_valid[e] & lease_ack[e] then
          lease_ack[e] := false;
        endif;
      endfor;
    endif;
    if event = 1 then
      release := true;
    endif;

    -- fill decision: candidates against C1 and slot t
    if slot.row_op = NO_ROW & slot.row_grant & candidate_row != NO_ROW then
      b := bank_of(candidate_row_entry);
      if candidate_row = ACT then
        if act_fits(act_history) & !release &
           (!FILL_CHECKS_BANK_TIMING | act_legal(banks[b])) then
          slot.row_op := ACT;
          slot.row_bank := b;
          slot.injected_row := true;
        endif;
      elsif !FILL_CHECKS_BANK_TIMING | pre_legal(banks[b]) then
        slot.row_op := PRE;
        slot.row_bank := b;
        slot.injected_row := true;
      endif;
    endif;
    if slot.col_op = NO_COL & slot.col_grant & candidate_rd & !release then
      b := bank_of(candidate_rd_entry);
      if (!FILL_CHECKS_BANK_TIMING |
          rd_legal(banks[b], since_group_rd[group_of(b)])) &
         (!FILL_CHECKS_CONTROLLER_READS | c1.col_op != RD | c1.injected_col |
          group_of(c1.col_bank) != group_of(b)) &
         !(slot.row_op = PRE & slot.row_bank = b) then
        slot.col_op := RD;
        slot.col_bank := b;
        slot.injected_col := true;
        last_read := candidate_rd_entry;
      endif;
    endif;

    -- controller parts pass unchanged
    assert row_choice < 2 | !slot.injected_row "controller row part replaced";
    assert col_choice < 2 | !slot.injected_col "controller column part replaced";
    assert row_choice < 2 | (slot.row_op != NO_ROW & slot.row_bank = (row_choice - 2) % 4) "controller row part changed";
    assert col_choice < 2 | (slot.col_op = RD & slot.col_bank = col_choice - 2) "controller column part changed";

    -- injector owns only acknowledged banks
    if slot.injected_row then
      assert lease_valid[slot.row_bank / 2] & acked[slot.row_bank / 2] "row command to a bank not leased";
    endif;
    if slot.injected_col then
      assert lease_valid[slot.col_bank / 2] & acked[slot.col_bank / 2] "RD to a bank not leased";
    endif;

    -- lease entries for cycle t+1
    for e: entry_t do
      b := bank_of(e);
      next_valid[e] := lease_valid[e];
      if event = 2 + e & lease_valid[e] then
        closing[e] := true;
      endif;
      if lease_valid[e] then
        -- withdraw on a controller ACT, or end once closed after closing
        if !acked[e] & !lease_ack[e] & slot.row_op = ACT & slot.row_bank = b then
          next_valid[e] := false;
        elsif !acked[e] & !lease_ack[e] & (release | closing[e]) then
          next_valid[e] := false;
        elsif acked[e] & (release | closing[e]) & !banks[b].open &
              !(c1.row_op = ACT & c1.row_bank = b) & !(slot.row_op = ACT & slot.row_bank = b) then
          next_valid[e] := false;
        endif;
        if lease_ack[e] then
          acked[e] := true;
        endif;
      elsif !lease_ack[e] & !release & !banks[b].open &
            !(c1.row_op = ACT & c1.row_bank = b) & !(slot.row_op = ACT & slot.row_bank = b) then
        -- request a closed bank
        next_valid[e] := true;
        closing[e] := false;
        acked[e] := false;
      endif;
      if !next_valid[e] then
        acked[e] := false;
        closing[e] := false;
      endif;
      lease_valid[e] := next_valid[e];
    endfor;
    if release & !lease_valid[0] & !lease_valid[1] then
      release := false;
    endif;

    c1 := slot;
  end;
end;

invariant "controller commands an acknowledged bank"
  !(c1.row_op != NO_ROW & !c1.injected_row & entry_owns(c1.row_bank) & lease_valid[c1.row_bank / 2]);

liveness "release answered"
  !release;
