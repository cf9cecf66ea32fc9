-- Injector row path, cycle level

const
  -- scaled DRAM timing set
  T_RAS: 3;
  T_RP: 2;
  T_RRD: 2;
  T_FAW: 9;
  T_RFC: 5;

  ENTRIES: 1;
  OWN_BANKS: 2;

  -- Compare a row candidate with the bank of either part in C1
  FILL_CHECKS_BANK_TIMING: true;

  -- Acknowledge only where a controller ACT to the bank would be legal
  ACK_WHEN_ACT_LEGAL: true;

type
  -- entry e leases its own bank, the controller keeps two banks
  entry_t: scalarset(ENTRIES);
  own_t: scalarset(OWN_BANKS);
  history_t: 0 .. T_FAW - 2;

  row_op_t: enum { NO_ROW, ACT, PRE, REFAB };
  target_t: enum { LEASED, OWN };

  slot_t: record
    row_op: row_op_t;
    target: target_t;
    entry: entry_t;
    own: own_t;
    row_grant: boolean;
    injected: boolean;
    ack: array [entry_t] of boolean;
    release: boolean;
  end;

  -- cycles since the last command, saturating
  bank_state_t: record
    open: boolean;
    since_act: 0 .. T_RAS;
    since_pre: 0 .. T_RP;
  end;

  candidate_t: enum { NO_CANDIDATE, CAND_ACT, CAND_PRE };

var
  -- DRAM, through the slot on phy_cmd
  leased: array [entry_t] of bank_state_t;
  owned_bank: array [own_t] of bank_state_t;
  since_ref: 0 .. T_RFC;
  -- ACTs on phy_cmd, newest at 0
  act_history: array [history_t] of boolean;

  -- command register
  c1: slot_t;

  -- injector
  valid: array [entry_t] of boolean;
  valid_slot: array [entry_t] of boolean;
  owned: array [entry_t] of boolean;
  closing: array [entry_t] of boolean;
  row_cand: candidate_t;
  row_cand_entry: entry_t;

  -- controller
  lease_ack: array [entry_t] of boolean;
  release: boolean;
  ctl_closed: array [entry_t] of boolean;
  -- granted row parts and ACTs, as the controller counts them
  row_history: array [history_t] of boolean;

-- ACT in the next slot meets tRRD and tFAW against a history that ends
-- with the slot before it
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

-- Bank timing of a command in the slot after the last one sent
function act_legal(s: bank_state_t; ref: 0 .. T_RFC): boolean;
begin
  return !s.open & s.since_pre + 1 >= T_RP & ref + 1 >= T_RFC;
end;

function pre_legal(s: bank_state_t): boolean;
begin
  return !s.open | s.since_act + 1 >= T_RAS;
end;

function pre_after_c1(s: bank_state_t): boolean;
begin
  return s.open & s.since_act + 1 >= T_RAS;
end;


function names_entry(s: slot_t; e: entry_t): boolean;
begin
  return s.row_op = REFAB | (s.row_op != NO_ROW & s.target = LEASED & s.entry = e);
end;

function acked_valid(e: entry_t): boolean;
begin
  return valid[e] & lease_ack[e];
end;

procedure tick(var s: bank_state_t);
begin
  if s.since_act < T_RAS then s.since_act := s.since_act + 1; endif;
  if s.since_pre < T_RP then s.since_pre := s.since_pre + 1; endif;
end;

procedure advance_time();
begin
  for e: entry_t do tick(leased[e]); endfor;
  for o: own_t do tick(owned_bank[o]); endfor;
  if since_ref < T_RFC then since_ref := since_ref + 1; endif;
end;

procedure shift(var history: array [history_t] of boolean);
begin
  for h: history_t do
    if h < T_FAW - 2 then
      history[T_FAW - 2 - h] := history[T_FAW - 3 - h];
    endif;
  endfor;
end;

-- Bank state once C1 has left, as the controller sees it in cycle t
function after_c1(s: bank_state_t; named: boolean): bank_state_t;
var next: bank_state_t;
begin
  next := s;
  if next.since_act < T_RAS then next.since_act := next.since_act + 1; endif;
  if next.since_pre < T_RP then next.since_pre := next.since_pre + 1; endif;
  if named & c1.row_op = ACT then
    next.open := true;
    next.since_act := 0;
  elsif named & c1.row_op = PRE then
    next.open := false;
    next.since_pre := 0;
  endif;
  return next;
end;

function leased_next(e: entry_t): bank_state_t;
begin
  return after_c1(leased[e], (c1.row_op = ACT | c1.row_op = PRE) & c1.target = LEASED & c1.entry = e);
end;

function open_after_c1(e: entry_t): boolean;
var next: bank_state_t;
begin
  next := leased_next(e);
  return next.open;
end;

function own_next(o: own_t): bank_state_t;
begin
  return after_c1(owned_bank[o], (c1.row_op = ACT | c1.row_op = PRE) & c1.target = OWN & c1.own = o);
end;

function ref_next(): 0 .. T_RFC;
begin
  if c1.row_op = REFAB then
    return 0;
  elsif since_ref < T_RFC then
    return since_ref + 1;
  endif;
  return T_RFC;
end;

procedure dram_row(var s: bank_state_t; op: row_op_t; injected: boolean);
begin
  if op = ACT then
    assert !s.open "ACT to an open bank";
    assert s.since_pre >= T_RP "tRP";
    assert since_ref >= T_RFC "tRFC";
    s.open := true;
    s.since_act := 0;
  elsif op = PRE then
    if injected then
      assert s.open "retrainer PRE to a closed bank";
    endif;
    if s.open then
      assert s.since_act >= T_RAS "tRAS";
    endif;
    s.open := false;
    s.since_pre := 0;
  elsif op = REFAB then
    assert !s.open "REFab with a bank open";
    assert s.since_pre >= T_RP "tRP before REFab";
  endif;
end;

-- The slot in C1 reaches the DRAM
procedure send(s: slot_t);
begin
  if s.row_op = ACT then
    assert act_fits(act_history) "tRRD or tFAW";
  endif;
  shift(act_history);
  act_history[0] := s.row_op = ACT;
  if s.row_op = REFAB then
    for e: entry_t do dram_row(leased[e], REFAB, false); endfor;
    for o: own_t do dram_row(owned_bank[o], REFAB, false); endfor;
    assert since_ref >= T_RFC "tRFC before REFab";
    since_ref := 0;
  elsif s.row_op != NO_ROW & s.target = LEASED then
    dram_row(leased[s.entry], s.row_op, s.injected);
  elsif s.row_op != NO_ROW then
    dram_row(owned_bank[s.own], s.row_op, s.injected);
  endif;
end;

startstate
begin
  for e: entry_t do
    leased[e].open := false;
    leased[e].since_act := T_RAS;
    leased[e].since_pre := T_RP;
    valid[e] := false;
    valid_slot[e] := false;
    owned[e] := false;
    closing[e] := false;
    lease_ack[e] := false;
    ctl_closed[e] := true;
  endfor;
  for o: own_t do
    owned_bank[o].open := false;
    owned_bank[o].since_act := T_RAS;
    owned_bank[o].since_pre := T_RP;
  endfor;
  since_ref := T_RFC;
  for h: history_t do
    act_history[h] := false;
    row_history[h] := false;
  endfor;
  c1.row_op := NO_ROW;
  undefine c1.target;
  undefine c1.entry;
  undefine c1.own;
  c1.row_grant := false;
  c1.injected := false;
  for e: entry_t do
    c1.ack[e] := false;
  endfor;
  c1.release := false;
  row_cand := NO_CANDIDATE;
  undefine row_cand_entry;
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
  closed_done: boolean;
  withdraw: boolean;
  requested: boolean;
  cand: candidate_t;
  cand_entry: entry_t;
  block: boolean;
  b: entry_t;
  valid_before: array [entry_t] of boolean;
begin
  advance_time();

  -- ending, from state and C1, before the shadow takes C1
  valid_before := valid;
  for e: entry_t do
    ending[e] := closing[e] | c1.release;
    acked[e] := owned[e] | c1.ack[e];
  endfor;

  -- next row candidate, from the shadow through slot t-2 and C1
  cand := NO_CANDIDATE;
  undefine cand_entry;
  if !c1.injected then
    for pass: 0 .. 1 do
      for e: entry_t do
        if cand = NO_CANDIDATE & (pass = 0) = (e = first) &
           valid[e] & owned[e] & ending[e] & leased[e].open &
           leased[e].since_act + 2 >= T_RAS then
          cand := CAND_PRE;
          cand_entry := e;
        endif;
      endfor;
    endfor;
    for pass: 0 .. 1 do
      for e: entry_t do
        if cand = NO_CANDIDATE & (pass = 0) = (e = first) &
           valid[e] & owned[e] & !ending[e] & !leased[e].open &
           leased[e].since_pre + 2 >= T_RP & since_ref + 2 >= T_RP then
          cand := CAND_ACT;
          cand_entry := e;
        endif;
      endfor;
    endfor;
  endif;

  -- entries leaving: withdrawn, ended before the acknowledgement, closed
  for e: entry_t do
    withdraw := valid_slot[e] & !acked[e] & c1.row_op = ACT & !c1.injected &
                names_entry(c1, e);
    closed_done := (!leased[e].open | (c1.injected & c1.row_op = PRE & names_entry(c1, e))) &
                   !(c1.row_op = ACT & names_entry(c1, e)) &
                   !(row_cand = CAND_ACT & row_cand_entry = e);
    drop[e] := withdraw | (!acked[e] & ending[e]) | (owned[e] & ending[e] & closed_done);
  endfor;

  -- the controller obeys the lease
  if c1.row_op != NO_ROW & !c1.injected then
    for e: entry_t do
      assert !(valid_slot[e] & acked[e] & names_entry(c1, e))
        "controller commands an acknowledged leased bank";
    endfor;
  endif;

  -- request a bank the shadow shows closed, one per cycle
  requested := false;
  for pass: 0 .. 1 do
    for e: entry_t do
      if !requested & (pass = 0) = (e = first) &
         !valid[e] & !c1.ack[e] & !lease_ack[e] & !c1.release &
         !leased[e].open & !(c1.row_op = ACT & names_entry(c1, e)) then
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

  -- controller's slot t
  slot := ctl;
  slot.ack := lease_ack;
  slot.release := release;

  -- lease field of slot t
  if lease = 1 then
    slot.ack[e_lease] := true;
    lease_ack[e_lease] := true;
    ctl_closed[e_lease] := false;
  elsif lease = 2 then
    slot.ack[e_lease] := false;
    lease_ack[e_lease] := false;
  elsif lease = 3 then
    slot.release := true;
    release := true;
  endif;

  -- fill the granted row part, checking the candidate against C1
  if row_cand != NO_CANDIDATE & slot.row_grant & slot.row_op = NO_ROW then
    b := row_cand_entry;
    block := c1.injected;
    if FILL_CHECKS_BANK_TIMING & names_entry(c1, b) then
      block := true;
    endif;
    if row_cand = CAND_ACT & (c1.row_op = ACT | !act_fits(act_history) | c1.release) then
      block := true;
    endif;
    if !block then
      if row_cand = CAND_ACT then
        slot.row_op := ACT;
      else
        slot.row_op := PRE;
      endif;
      slot.target := LEASED;
      slot.entry := b;
      slot.injected := true;
    endif;
  endif;

  -- controller parts pass unchanged, retrainer commands go to owned banks
  if ctl.row_op != NO_ROW then
    assert !slot.injected & slot.row_op = ctl.row_op "controller row part replaced";
  endif;
  if slot.injected then
    assert valid[slot.entry] & owned[slot.entry] & !drop[slot.entry]
      "retrainer row command to a bank not leased";
  endif;

  -- controller's count of ACTs
  shift(row_history);
  row_history[0] := ctl.row_grant | ctl.row_op = ACT;

  -- entries for cycle t+1
  for e: entry_t do
    if drop[e] then
      valid[e] := false;
    endif;
    valid_slot[e] := valid_before[e];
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
  c1 := slot;
end;

-- Controller guards, on what it knows in cycle t: its own commands, the
-- granted parts, ctl_lease and the DRAM timing up to slot t-1
function lease_ok(lease: 0 .. 4; e: entry_t; first: entry_t): boolean;
begin
  if lease = 1 then
    return valid[e] & !lease_ack[e] & ctl_closed[e] &
           (!ACK_WHEN_ACT_LEGAL | act_legal(leased_next(e), ref_next()));
  elsif lease = 2 then
    return lease_ack[e] & !valid[e];
  elsif lease = 4 then
    return valid[e] & !closing[e];
  elsif lease = 3 then
    return !release & e = first;
  endif;
  return e = first;
end;

-- Take back banks whose entries cleared, drop a release once all are clear
procedure controller_sees_lease();
begin
  for e: entry_t do
    if lease_ack[e] & !valid[e] then
      ctl_closed[e] := false;
    endif;
  endfor;
  if release & forall e: entry_t do !valid[e] endforall then
    release := false;
  endif;
end;

procedure empty_row(var ctl: slot_t);
begin
  ctl.row_op := NO_ROW;
  undefine ctl.target;
  undefine ctl.entry;
  undefine ctl.own;
  ctl.row_grant := false;
  ctl.injected := false;
  undefine ctl.ack;
  ctl.release := false;
end;

-- Controller's own banks
ruleset op: row_op_t; o: own_t; lease: 0 .. 4; e_lease: entry_t; first: entry_t do
  rule "controller row command to its own bank"
    lease_ok(lease, e_lease, first) &
    ((op = ACT & act_legal(own_next(o), ref_next()) & act_fits(row_history)) |
     (op = PRE & pre_after_c1(own_next(o))))
  ==>
  var ctl: slot_t;
  begin
    empty_row(ctl);
    ctl.row_op := op;
    ctl.target := OWN;
    ctl.own := o;
    controller_sees_lease();
    cycle(ctl, lease, e_lease, first);
  end;
end;

-- Leased banks outside an acknowledged lease. A PRE restarts tRP.
ruleset op: row_op_t; e_row: entry_t; lease: 0 .. 4; e_lease: entry_t; first: entry_t do
  rule "controller row command to a leased bank"
    lease_ok(lease, e_lease, first) &
    !acked_valid(e_row) & !(lease = 1 & e_lease = e_row) &
    ((op = ACT & ctl_closed[e_row] & act_legal(leased_next(e_row), ref_next()) & act_fits(row_history)) |
     (op = PRE & pre_legal(leased_next(e_row))))
  ==>
  var ctl: slot_t;
  begin
    empty_row(ctl);
    ctl.row_op := op;
    ctl.target := LEASED;
    ctl.entry := e_row;
    controller_sees_lease();
    cycle(ctl, lease, e_lease, first);
    ctl_closed[e_row] := op = PRE;
  end;
end;

-- Empty or granted row part
ruleset grant: boolean; lease: 0 .. 4; e_lease: entry_t; first: entry_t do
  rule "controller row part without a command"
    lease_ok(lease, e_lease, first)
  ==>
  var ctl: slot_t;
  begin
    empty_row(ctl);
    ctl.row_grant := grant;
    controller_sees_lease();
    cycle(ctl, lease, e_lease, first);
  end;
end;

-- REFab once every bank is closed and no acknowledgement is held
ruleset lease: 0 .. 4; e_lease: entry_t; first: entry_t do
  rule "controller REFab"
    lease_ok(lease, e_lease, first) & lease != 1 &
    (forall e: entry_t do ctl_closed[e] & !lease_ack[e] & act_legal(leased_next(e), ref_next()) endforall) &
    (forall o: own_t do act_legal(own_next(o), ref_next()) endforall)
  ==>
  var ctl: slot_t;
  begin
    empty_row(ctl);
    ctl.row_op := REFAB;
    controller_sees_lease();
    cycle(ctl, lease, e_lease, first);
  end;
end;

invariant "controller believes a leased bank closed while it is open"
  forall e: entry_t do ctl_closed[e] -> !open_after_c1(e) endforall;

liveness "release answered"
  !release;
