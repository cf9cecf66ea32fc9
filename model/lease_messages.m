-- Bank lease, message level

const
  BANKS: 4;
  ENTRIES: 4;

  -- Let the controller break the contract
  CONTROLLER_BREAKS: true;

  -- Let the PHY domain reset in mid-lease
  PHY_RESETS: true;

  -- Acknowledge only a bank that the controller's own commands left closed
  ACK_CLOSED_ONLY: true;

  -- Acknowledge no bank that another held acknowledgement names
  ACK_ONE_PER_BANK: true;

type
  bank_t: scalarset(BANKS);
  entry_t: scalarset(ENTRIES);
  op_t: enum { ACT, RD, PRE };

  -- injector's side of one entry
  phase_t: enum { FREE, REQUESTED, OWNED, DROPPING, ENDED };

  -- controller's view of one bank
  view_t: enum { CLOSED, OPEN, UNKNOWN };

  refresh_t: enum { NO_REFRESH, RELEASING, CLOSING };

var
  -- DRAM bank states
  dram_open: array [bank_t] of boolean;

  -- ctl_lease
  lease_valid: array [entry_t] of boolean;
  lease_bank: array [entry_t] of bank_t;

  -- lease field of the slots
  lease_ack: array [entry_t] of boolean;
  release: boolean;

  -- injector
  phase: array [entry_t] of phase_t;
  closing: array [entry_t] of boolean;
  shadow_open: array [bank_t] of boolean;

  -- controller
  ack_bank: array [entry_t] of bank_t;
  ended_without_pre: array [entry_t] of boolean;
  view: array [bank_t] of view_t;
  refresh: refresh_t;
  broken: boolean;

function controller_owns(b: bank_t): boolean;
begin
  return !exists i: entry_t do lease_ack[i] & ack_bank[i] = b endexists;
end;

function injector_owns(b: bank_t): boolean;
begin
  return exists i: entry_t do
    phase[i] = OWNED & lease_valid[i] & lease_ack[i] & lease_bank[i] = b
  endexists;
end;

procedure clear_entry(i: entry_t);
begin
  lease_valid[i] := false;
  undefine lease_bank[i];
  closing[i] := false;
end;

-- Apply a command at the DRAM and decode it into the bank shadow
procedure send(b: bank_t; op: op_t; from_injector: boolean; breaking: boolean);
begin
  -- check the command order at the DRAM
  if op = ACT then
    assert !dram_open[b] "ACT to an open bank";
  elsif op = RD then
    assert dram_open[b] "RD to a closed bank";
  elsif from_injector then
    assert dram_open[b] "injector PRE to a closed bank";
  endif;

  -- check ownership
  if from_injector then
    assert injector_owns(b) "injector commands a bank it does not own";
    assert !release | op = PRE "injector ACT or RD during a release request";
  else
    assert breaking | !exists i: entry_t do
      lease_valid[i] & lease_ack[i] & lease_bank[i] = b
    endexists "controller commands an acknowledged leased bank";
  endif;

  -- injector reacts to a controller command in the same slot
  if !from_injector then
    for i: entry_t do
      if lease_valid[i] & lease_bank[i] = b & (phase[i] = REQUESTED | phase[i] = OWNED) then
        if lease_ack[i] then
          phase[i] := DROPPING;
        elsif op = ACT then
          phase[i] := DROPPING;
        endif;
      endif;
    endfor;
  endif;

  dram_open[b] := op != PRE;
  shadow_open[b] := op != PRE;
end;

startstate
begin
  for b: bank_t do
    dram_open[b] := false;
    shadow_open[b] := true;
    view[b] := UNKNOWN;
  endfor;
  for i: entry_t do
    lease_valid[i] := false;
    undefine lease_bank[i];
    lease_ack[i] := false;
    phase[i] := FREE;
    closing[i] := false;
    undefine ack_bank[i];
    ended_without_pre[i] := false;
  endfor;
  release := false;
  refresh := NO_REFRESH;
  broken := false;
end;

-- Controller: own traffic
ruleset b: bank_t; op: op_t do
  rule "controller command"
    controller_owns(b) & refresh != CLOSING &
    ((op = ACT & view[b] = CLOSED) | (op = RD & view[b] = OPEN) | (op = PRE & view[b] != CLOSED))
  ==>
  begin
    send(b, op, false, false);
    if op = PRE then
      view[b] := CLOSED;
    else
      view[b] := OPEN;
    endif;
  end;
end;

-- Controller: a command to an acknowledged leased bank, legal at the DRAM
ruleset i: entry_t; op: op_t do
  rule "controller breaks the contract"
    CONTROLLER_BREAKS & lease_valid[i] & lease_ack[i] &
    ((op = ACT & !dram_open[lease_bank[i]]) | (op != ACT & dram_open[lease_bank[i]]))
  ==>
  var b: bank_t;
  begin
    b := lease_bank[i];
    send(b, op, false, true);
    broken := true;
    ended_without_pre[i] := true;
  end;
end;

-- Controller: phase 2, acknowledge
ruleset i: entry_t do
  rule "controller acknowledges"
    lease_valid[i] & !lease_ack[i] &
    (!ACK_CLOSED_ONLY | view[lease_bank[i]] = CLOSED) &
    (!ACK_ONE_PER_BANK | controller_owns(lease_bank[i]))
  ==>
  begin
    lease_ack[i] := true;
    ack_bank[i] := lease_bank[i];
    ended_without_pre[i] := false;
  end;
end;

-- Controller: phase 4, take the bank back
ruleset i: entry_t do
  rule "controller clears acknowledgement"
    lease_ack[i] & !lease_valid[i]
  ==>
  begin
    if ended_without_pre[i] then
      view[ack_bank[i]] := UNKNOWN;
    else
      view[ack_bank[i]] := CLOSED;
    endif;
    lease_ack[i] := false;
    undefine ack_bank[i];
    ended_without_pre[i] := false;
  end;
end;

-- Controller: refresh
rule "controller requests release"
  refresh = NO_REFRESH
==>
begin
  refresh := RELEASING;
  release := true;
end;

rule "controller sees every lease ended"
  refresh = RELEASING &
  forall i: entry_t do !lease_valid[i] & !lease_ack[i] endforall
==>
begin
  refresh := CLOSING;
end;

ruleset b: bank_t do
  rule "controller precharges for refresh"
    refresh = CLOSING & view[b] != CLOSED
  ==>
  begin
    send(b, PRE, false, false);
    view[b] := CLOSED;
  end;
end;

rule "controller sends REFab"
  refresh = CLOSING & forall b: bank_t do view[b] = CLOSED endforall
==>
begin
  for b: bank_t do
    assert !dram_open[b] "REFab with a bank open";
    shadow_open[b] := false;
  endfor;
  release := false;
  refresh := NO_REFRESH;
end;

-- Injector: phase 1, request a bank that the shadow shows closed
ruleset i: entry_t; b: bank_t do
  rule "injector requests"
    phase[i] = FREE & !lease_ack[i] & !release & !shadow_open[b] &
    !exists j: entry_t do lease_valid[j] & lease_bank[j] = b endexists
  ==>
  begin
    lease_valid[i] := true;
    lease_bank[i] := b;
    phase[i] := REQUESTED;
  end;
end;

ruleset i: entry_t do
  rule "injector sees acknowledgement"
    phase[i] = REQUESTED & lease_ack[i] & !release & !closing[i]
  ==>
  begin
    phase[i] := OWNED;
  end;

  rule "injector withdraws request"
    phase[i] = REQUESTED & (release | closing[i])
  ==>
  begin
    clear_entry(i);
    phase[i] := ENDED;
  end;

  -- lease bound or sweep change
  rule "injector must close"
    (phase[i] = REQUESTED | phase[i] = OWNED) & !closing[i]
  ==>
  begin
    closing[i] := true;
  end;

  rule "injector activates"
    phase[i] = OWNED & !closing[i] & !release & !shadow_open[lease_bank[i]]
  ==>
  begin
    send(lease_bank[i], ACT, true, false);
  end;

  rule "injector reads"
    phase[i] = OWNED & !closing[i] & !release & shadow_open[lease_bank[i]]
  ==>
  begin
    send(lease_bank[i], RD, true, false);
  end;

  rule "injector precharges"
    phase[i] = OWNED & (closing[i] | release) & shadow_open[lease_bank[i]]
  ==>
  begin
    send(lease_bank[i], PRE, true, false);
  end;

  -- phase 3
  rule "injector clears entry"
    phase[i] = OWNED & (closing[i] | release) & !shadow_open[lease_bank[i]]
  ==>
  begin
    clear_entry(i);
    phase[i] := ENDED;
  end;

  -- contract violation or withdrawal, no PRE
  rule "injector drops entry"
    phase[i] = DROPPING
  ==>
  begin
    clear_entry(i);
    phase[i] := ENDED;
  end;

  rule "injector sees acknowledgement low"
    phase[i] = ENDED & !lease_ack[i]
  ==>
  begin
    phase[i] := FREE;
  end;
end;

-- PHY-domain reset: entries drop without PRE, shadow shows every bank open
rule "PHY-domain reset"
  PHY_RESETS
==>
begin
  for i: entry_t do
    clear_entry(i);
    phase[i] := FREE;
    if lease_ack[i] then
      ended_without_pre[i] := true;
    endif;
  endfor;
  for b: bank_t do
    shadow_open[b] := true;
  endfor;
end;

-- Unexpected messages
invariant "acknowledgement drops only after the entry clears"
  forall i: entry_t do phase[i] = OWNED -> lease_ack[i] endforall;

invariant "acknowledgement names the entry's bank"
  forall i: entry_t do
    (lease_valid[i] & lease_ack[i]) -> ack_bank[i] = lease_bank[i]
  endforall;

invariant "two entries name one bank"
  forall i: entry_t do forall j: entry_t do
    (i != j & lease_valid[i] & lease_valid[j]) -> lease_bank[i] != lease_bank[j]
  endforall endforall;

invariant "controller and injector both own a bank"
  forall b: bank_t do !(controller_owns(b) & injector_owns(b)) endforall;

invariant "shadow wrong for an owned bank"
  forall i: entry_t do
    phase[i] = OWNED -> shadow_open[lease_bank[i]] = dram_open[lease_bank[i]]
  endforall;

-- Progress
liveness "refresh completes"
  refresh = NO_REFRESH;

liveness "entry can be requested again"
  forall i: entry_t do phase[i] = FREE endforall;
