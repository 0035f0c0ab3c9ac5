-- Freeze handshake of the estimate history: ctl freezes one chain's ring and reads it while est writes.

const
  CHAINS: 2;
  SLOTS:  2;
  VALUES: 2;
  WAIT:   true;              -- false lets ctl request a new freeze before the last release is seen

type
  chain_t: 0 .. CHAINS - 1;
  slot_t:  0 .. SLOTS - 1;
  value_t: 0 .. VALUES - 1;
  fstate_t: enum { F_IDLE, F_REQUEST, F_FROZEN, F_RELEASE };

var
  ring:         array [chain_t] of array [slot_t] of value_t;
  wptr:         array [chain_t] of slot_t;
  req_s:        boolean;                         -- request as est sees it
  frozen:       boolean;
  frozen_chain: chain_t;
  ack:          boolean;
  ack_wptr:     slot_t;
  fstate:       fstate_t;
  req:          boolean;
  freeze_chain: chain_t;
  ack_s:        boolean;                         -- acknowledge as ctl sees it
  base:         slot_t;
  snapshot:     array [slot_t] of value_t;       -- the frozen ring when ctl took it

startstate
begin
  for c: chain_t do
    for k: slot_t do
      ring[c][k] := 0;
    end;
    wptr[c] := 0;
  end;
  req_s := false;
  frozen := false;
  undefine frozen_chain;
  ack := false;
  undefine ack_wptr;
  fstate := F_IDLE;
  req := false;
  undefine freeze_chain;
  ack_s := false;
  undefine base;
  for k: slot_t do
    undefine snapshot[k];
  end;
end;

-- EST SIDE

ruleset c: chain_t; v: value_t do
  rule "record arrives"
    true
  ==>
  begin
    if !(frozen & frozen_chain = c) then
      ring[c][wptr[c]] := v;
      wptr[c] := (wptr[c] + 1) % SLOTS;
    end;
  end;
end;

rule "est releases"
  !req_s & (frozen | ack)
==>
begin
  frozen := false;
  undefine frozen_chain;
  ack := false;
  undefine ack_wptr;
end;

rule "est freezes the requested chain"
  req_s & !frozen
==>
begin
  frozen := true;
  frozen_chain := freeze_chain;
end;

rule "est acknowledges with the pointer"
  req_s & frozen & !ack
==>
begin
  ack := true;
  ack_wptr := wptr[frozen_chain];
end;

-- CROSSINGS

rule "request reaches est"
  req_s != req
==>
begin
  req_s := req;
end;

rule "acknowledge reaches ctl"
  ack_s != ack
==>
begin
  ack_s := ack;
end;

-- CTL SIDE

ruleset c: chain_t do
  rule "ctl requests a freeze"
    fstate = F_IDLE & (!WAIT | !ack_s)
  ==>
  begin
    freeze_chain := c;
    req := true;
    fstate := F_REQUEST;
  end;
end;

rule "ctl takes the frozen ring"
  fstate = F_REQUEST & ack_s
==>
begin
  assert frozen & frozen_chain = freeze_chain "acknowledge belongs to another chain";
  base := ack_wptr;
  for k: slot_t do
    snapshot[k] := ring[freeze_chain][k];
  end;
  fstate := F_FROZEN;
end;

ruleset k: slot_t do
  rule "ctl reads a record"
    fstate = F_FROZEN
  ==>
  begin
    assert ring[freeze_chain][k] = snapshot[k] "frozen ring changed under a read";
    assert base = wptr[freeze_chain] "frozen pointer moved";
  end;
end;

rule "ctl releases"
  fstate = F_FROZEN
==>
begin
  req := false;
  fstate := F_RELEASE;
  undefine base;
  for k: slot_t do
    undefine snapshot[k];
  end;
end;

rule "release seen"
  fstate = F_RELEASE & (!WAIT | !ack_s)
==>
begin
  fstate := F_IDLE;
  undefine freeze_chain;
end;
