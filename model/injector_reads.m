-- Injector column path, cycle level

const
  -- scaled DRAM timing set
  T_RCD: 2;
  T_RAS: 3;
  T_RP: 2;
  T_RTP: 4;
  T_CCDL: 2;

  -- Compare a candidate with the bank of the other part in C1
  FILL_CHECKS_BANK_TIMING: true;

  -- Hold a RD for tCCDL after a controller read in C1, not only after our own
  FILL_CHECKS_CONTROLLER_READS: true;

  -- Acknowledge only where a controller ACT to the bank would be legal
  ACK_WHEN_ACT_LEGAL: true;

type
  -- bank group g holds the bank of entry g and one bank of the controller
  entry_t: scalarset(2);

  row_op_t: enum { NO_ROW, ACT, PRE };
  col_op_t: enum { NO_COL, RD };

  slot_t: record
    row_op: row_op_t;
    row_entry: entry_t;
    row_grant: boolean;
    row_injected: boolean;
    col_op: col_op_t;
    col_group: entry_t;
    col_leased: boolean;
    col_grant: boolean;
    col_injected: boolean;
    ack: array [entry_t] of boolean;
    release: boolean;
  end;

  -- cycles since the last command, saturating
  bank_state_t: record
    open: boolean;
    since_act: 0 .. T_RAS;
    since_pre: 0 .. T_RP;
    since_rd: 0 .. T_RTP;
  end;

  candidate_t: enum { NO_CANDIDATE, CAND_ACT, CAND_PRE };

var
  -- DRAM, through the slot on phy_cmd; the controller's banks stay open
  leased: array [entry_t] of bank_state_t;
  since_group_rd: array [entry_t] of 0 .. T_CCDL;

  -- command register
  c1: slot_t;

  -- injector
  valid: array [entry_t] of boolean;
  owned: array [entry_t] of boolean;
  closing: array [entry_t] of boolean;
  row_cand: candidate_t;
  row_cand_entry: entry_t;
  col_ok: array [entry_t] of boolean;
  last_read: entry_t;

  -- controller
  lease_ack: array [entry_t] of boolean;
  release: boolean;

function row_names(s: slot_t; e: entry_t): boolean;
begin
  return s.row_op != NO_ROW & s.row_entry = e;
end;

function reads_leased(s: slot_t; e: entry_t): boolean;
begin
  return s.col_op = RD & s.col_leased & s.col_group = e;
end;

function reads_group(s: slot_t; g: entry_t): boolean;
begin
  return s.col_op = RD & s.col_group = g;
end;

procedure advance_time();
begin
  for e: entry_t do
    if leased[e].since_act < T_RAS then leased[e].since_act := leased[e].since_act + 1; endif;
    if leased[e].since_pre < T_RP then leased[e].since_pre := leased[e].since_pre + 1; endif;
    if leased[e].since_rd < T_RTP then leased[e].since_rd := leased[e].since_rd + 1; endif;
    if since_group_rd[e] < T_CCDL then since_group_rd[e] := since_group_rd[e] + 1; endif;
  endfor;
end;

-- The slot in C1 reaches the DRAM
procedure send(s: slot_t);
var e: entry_t;
begin
  if s.row_op = ACT then
    e := s.row_entry;
    assert !leased[e].open "ACT to an open bank";
    assert leased[e].since_pre >= T_RP "tRP";
    leased[e].open := true;
    leased[e].since_act := 0;
  elsif s.row_op = PRE then
    e := s.row_entry;
    assert leased[e].open "retrainer PRE to a closed bank";
    assert leased[e].since_act >= T_RAS "tRAS";
    assert leased[e].since_rd >= T_RTP "tRTP";
    leased[e].open := false;
    leased[e].since_pre := 0;
  endif;
  if s.col_op = RD then
    e := s.col_group;
    assert since_group_rd[e] >= T_CCDL "tCCDL";
    since_group_rd[e] := 0;
    if s.col_leased then
      assert leased[e].open "RD to a closed bank";
      assert leased[e].since_act >= T_RCD "tRCD";
      leased[e].since_rd := 0;
    endif;
  endif;
end;

startstate
begin
  for e: entry_t do
    leased[e].open := false;
    leased[e].since_act := T_RAS;
    leased[e].since_pre := T_RP;
    leased[e].since_rd := T_RTP;
    since_group_rd[e] := T_CCDL;
    valid[e] := false;
    owned[e] := false;
    closing[e] := false;
    col_ok[e] := false;
    lease_ack[e] := false;
    c1.ack[e] := false;
  endfor;
  c1.row_op := NO_ROW;
  undefine c1.row_entry;
  c1.row_grant := false;
  c1.row_injected := false;
  c1.col_op := NO_COL;
  undefine c1.col_group;
  undefine c1.col_leased;
  c1.col_grant := false;
  c1.col_injected := false;
  c1.release := false;
  row_cand := NO_CANDIDATE;
  undefine row_cand_entry;
  undefine last_read;
  release := false;
end;

-- One phy_clk cycle t. C1 holds slot t-1, the controller presents slot t.
-- lease: 0 nothing, 1 acknowledge, 2 clear an acknowledgement, 3 release,
-- 4 the injector must close (lease bound or sweep change). first breaks
-- ties between the entries.
procedure cycle(ctl: slot_t; lease: 0 .. 4; e_lease: entry_t; first: entry_t);
var
  slot: slot_t;
  ending: array [entry_t] of boolean;
  acked: array [entry_t] of boolean;
  drop: array [entry_t] of boolean;
  next_col_ok: array [entry_t] of boolean;
  use: array [entry_t] of boolean;
  closed_done: boolean;
  requested: boolean;
  cand: candidate_t;
  cand_entry: entry_t;
  block: boolean;
  pick: entry_t;
  picked: boolean;
begin
  advance_time();
  for e: entry_t do
    ending[e] := closing[e] | c1.release;
    acked[e] := owned[e] | c1.ack[e];
  endfor;

  -- next candidates, from the shadow through slot t-2 and C1
  cand := NO_CANDIDATE;
  undefine cand_entry;
  if !c1.row_injected then
    for pass: 0 .. 1 do
      for e: entry_t do
        if cand = NO_CANDIDATE & (pass = 0) = (e = first) &
           valid[e] & owned[e] & ending[e] & leased[e].open &
           leased[e].since_act + 2 >= T_RAS & leased[e].since_rd + 2 >= T_RTP &
           !reads_leased(c1, e) then
          cand := CAND_PRE;
          cand_entry := e;
        endif;
      endfor;
    endfor;
    for pass: 0 .. 1 do
      for e: entry_t do
        if cand = NO_CANDIDATE & (pass = 0) = (e = first) &
           valid[e] & owned[e] & !ending[e] & !leased[e].open &
           leased[e].since_pre + 2 >= T_RP then
          cand := CAND_ACT;
          cand_entry := e;
        endif;
      endfor;
    endfor;
  endif;
  for e: entry_t do
    next_col_ok[e] := valid[e] & owned[e] & !ending[e] & leased[e].open &
                      leased[e].since_act + 2 >= T_RCD;
  endfor;

  -- entries leaving: ended before the acknowledgement, or closed
  for e: entry_t do
    closed_done := (!leased[e].open | (c1.row_injected & c1.row_op = PRE & row_names(c1, e))) &
                   !(c1.row_op = ACT & row_names(c1, e)) &
                   !(row_cand = CAND_ACT & row_cand_entry = e);
    drop[e] := (!acked[e] & ending[e]) | (owned[e] & ending[e] & closed_done);
  endfor;

  -- request a bank the shadow shows closed, one per cycle
  requested := false;
  for pass: 0 .. 1 do
    for e: entry_t do
      if !requested & (pass = 0) = (e = first) &
         !valid[e] & !c1.ack[e] & !lease_ack[e] & !c1.release &
         !leased[e].open & !(c1.row_op = ACT & row_names(c1, e)) then
        requested := true;
        valid[e] := true;
        owned[e] := false;
        closing[e] := false;
        drop[e] := false;
      endif;
    endfor;
  endfor;

  -- slot t-1 leaves on phy_cmd
  send(c1);

  -- controller's slot t and its lease field
  slot := ctl;
  slot.ack := lease_ack;
  slot.release := release;
  if lease = 1 then
    slot.ack[e_lease] := true;
    lease_ack[e_lease] := true;
  elsif lease = 2 then
    slot.ack[e_lease] := false;
    lease_ack[e_lease] := false;
  elsif lease = 3 then
    slot.release := true;
    release := true;
  endif;

  -- fill the granted row part, checking the candidate against C1
  if row_cand != NO_CANDIDATE & slot.row_grant & slot.row_op = NO_ROW then
    block := c1.row_injected;
    if FILL_CHECKS_BANK_TIMING & (row_names(c1, row_cand_entry) | reads_leased(c1, row_cand_entry)) then
      block := true;
    endif;
    if row_cand = CAND_ACT & (c1.row_op = ACT | c1.release) then
      block := true;
    endif;
    if !block then
      if row_cand = CAND_ACT then
        slot.row_op := ACT;
      else
        slot.row_op := PRE;
      endif;
      slot.row_entry := row_cand_entry;
      slot.row_injected := true;
    endif;
  endif;

  -- fill the granted column part, alternating between the two banks
  for e: entry_t do
    use[e] := col_ok[e];
    if reads_group(c1, e) & (FILL_CHECKS_CONTROLLER_READS | c1.col_injected) then
      use[e] := false;
    endif;
    if FILL_CHECKS_BANK_TIMING & row_names(c1, e) then
      use[e] := false;
    endif;
  endfor;
  picked := false;
  undefine pick;
  for e: entry_t do
    if use[e] & (!picked | isundefined(last_read) | e != last_read) then
      picked := true;
      pick := e;
    endif;
  endfor;
  if picked & !c1.release & slot.col_grant & slot.col_op = NO_COL then
    slot.col_op := RD;
    slot.col_group := pick;
    slot.col_leased := true;
    slot.col_injected := true;
    last_read := pick;
  endif;

  -- controller parts pass unchanged, retrainer commands go to owned banks
  if ctl.row_op != NO_ROW then
    assert !slot.row_injected "controller row part replaced";
  endif;
  if ctl.col_op != NO_COL then
    assert !slot.col_injected & slot.col_group = ctl.col_group & !slot.col_leased
      "controller column part replaced";
  endif;
  if slot.row_injected then
    assert valid[slot.row_entry] & owned[slot.row_entry] & !drop[slot.row_entry]
      "retrainer row command to a bank not leased";
  endif;
  if slot.col_injected then
    assert valid[slot.col_group] & owned[slot.col_group] & !drop[slot.col_group]
      "retrainer RD to a bank not leased";
  endif;

  -- entries for cycle t+1
  for e: entry_t do
    if drop[e] then
      valid[e] := false;
    endif;
    if valid[e] then
      owned[e] := owned[e] | c1.ack[e];
      closing[e] := closing[e] | c1.release | (lease = 4 & e_lease = e);
    else
      owned[e] := false;
      closing[e] := false;
    endif;
  endfor;
  row_cand := cand;
  if cand = NO_CANDIDATE then
    undefine row_cand_entry;
  else
    row_cand_entry := cand_entry;
  endif;
  col_ok := next_col_ok;
  c1 := slot;
end;

-- Bank state once C1 has left, as the controller sees it in cycle t
function act_legal_after_c1(e: entry_t): boolean;
begin
  if row_names(c1, e) then
    return c1.row_op = PRE & 1 >= T_RP;
  endif;
  return !leased[e].open & leased[e].since_pre + 2 >= T_RP;
end;

-- Controller guards, on what it knows in cycle t
function lease_ok(lease: 0 .. 4; e: entry_t; first: entry_t): boolean;
begin
  if lease = 1 then
    return valid[e] & !lease_ack[e] &
           !(row_names(c1, e) & c1.row_op = ACT) & !(leased[e].open & !row_names(c1, e)) &
           (!ACK_WHEN_ACT_LEGAL | act_legal_after_c1(e));
  elsif lease = 2 then
    return lease_ack[e] & !valid[e];
  elsif lease = 4 then
    return valid[e] & !closing[e];
  elsif lease = 3 then
    return !release & e = first;
  endif;
  return e = first;
end;

-- Drop a release once every entry is clear
procedure controller_sees_lease();
begin
  if release & forall e: entry_t do !valid[e] endforall then
    release := false;
  endif;
end;

-- col: 0 empty, 1 granted, 2 RD to the controller's bank of group g. A
-- granted column part counts as a read of the controller's.
ruleset row_grant: boolean; col: 0 .. 2; g: entry_t; lease: 0 .. 4; e_lease: entry_t; first: entry_t do
  rule "controller slot"
    lease_ok(lease, e_lease, first) &
    (col = 2 | g = first) &
    (col != 2 | !(c1.col_grant | (reads_group(c1, g) & !c1.col_injected)))
  ==>
  var ctl: slot_t;
  begin
    ctl.row_op := NO_ROW;
    undefine ctl.row_entry;
    ctl.row_grant := row_grant;
    ctl.row_injected := false;
    ctl.col_grant := col = 1;
    ctl.col_injected := false;
    if col = 2 then
      ctl.col_op := RD;
      ctl.col_group := g;
      ctl.col_leased := false;
    else
      ctl.col_op := NO_COL;
      undefine ctl.col_group;
      undefine ctl.col_leased;
    endif;
    undefine ctl.ack;
    ctl.release := false;
    controller_sees_lease();
    cycle(ctl, lease, e_lease, first);
  end;
end;

liveness "release answered"
  !release;
