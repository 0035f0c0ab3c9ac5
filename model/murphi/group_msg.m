-- Half ownership and group events, one message at a time.

const
  CHAINS: 2;
  HALVES: 2;
  EVENTS: 3;
  QUEUE:  4;          -- one entry per half is always enough

type
  chain_t: 0..CHAINS-1;
  half_t:  0..HALVES-1;
  event_t: 0..EVENTS-1;
  queue_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  ready_t: 0..CHAINS*HALVES-1;
  ready_count_t: 0..CHAINS*HALVES;

  state_t: enum { FREE, WRITING, READY, CORRELATING, WAITING, ESTIMATING };

  -- other groups' frames need only their position against this group
  source_t: enum { LOWER, OWN, HIGHER };

  half_rec: record
    state:   state_t;
    event:   event_t;
    carrier: boolean;
    member:  boolean;  -- belongs to the open event
  end;

  entry_rec: record
    event:   event_t;
    carrier: boolean;
  end;

  slot_rec: record
    chain: chain_t;
    half:  half_t;
  end;

  job_rec: record
    event:   event_t;
    carrier: boolean;
    present: array [chain_t] of boolean;
    half:    array [chain_t] of half_t;
  end;

var
  -- OWNERSHIP TABLE
  buffer: array [chain_t] of array [half_t] of half_rec;

  -- OPEN EVENT
  open:         boolean;
  open_event:   event_t;
  open_carrier: boolean;
  expired:      boolean;
  newest_valid: boolean;
  newest:       event_t;

  -- EVENT QUEUE, head at 0
  events:      array [queue_t] of entry_rec;
  event_count: count_t;

  -- CORRELATION QUEUE, head at 0
  ready:       array [ready_t] of slot_rec;
  ready_count: ready_count_t;

  -- JOB OFFER
  job_valid: boolean;
  job:       job_rec;

  -- DEFRAMER
  in_flight:    boolean;
  write_active: boolean;
  write_chain:  chain_t;
  write_half:   half_t;

  -- CORRELATOR
  correlator_busy: boolean;
  correlator_slot: slot_rec;

  -- ESTIMATOR
  estimator_busy: boolean;
  estimator_job:  job_rec;

  -- ORDER CHECK
  last_valid: boolean;
  last_event: event_t;

-- HELPERS

function held(s: state_t): boolean;
begin
  return s = READY | s = CORRELATING | s = WAITING;
end;

function has_member(c: chain_t): boolean;
begin
  return exists h: half_t do buffer[c][h].member end;
end;

function has_free(c: chain_t): boolean;
begin
  return exists h: half_t do buffer[c][h].state = FREE end;
end;

function drained(): boolean;
begin
  return !open & event_count = 0 & !job_valid & !estimator_busy
       & forall c: chain_t do forall h: half_t do buffer[c][h].state = FREE end end;
end;

procedure free_half(c: chain_t; h: half_t);
begin
  assert buffer[c][h].state != FREE "half freed twice";
  buffer[c][h].state := FREE;
  buffer[c][h].member := false;
  undefine buffer[c][h].event;
  undefine buffer[c][h].carrier;
end;

procedure end_frame(ok: boolean);
begin
  if write_active then
    if buffer[write_chain][write_half].state != WRITING then
      error "frame end for a half not being written";
    end;
    if ok then
      buffer[write_chain][write_half].state := READY;
      assert ready_count < CHAINS*HALVES "correlation queue overflow";
      ready[ready_count].chain := write_chain;
      ready[ready_count].half := write_half;
      ready_count := ready_count + 1;
    else
      free_half(write_chain, write_half);
    end;
  end;
  in_flight := false;
  write_active := false;
  undefine write_chain;
  undefine write_half;
end;

procedure close_event();
var any: boolean;
begin
  any := false;
  for c: chain_t do
    for h: half_t do
      if buffer[c][h].member then
        if buffer[c][h].state = WRITING then
          error "event closed with a member being written";
        end;
        any := true;
        buffer[c][h].member := false;
      end;
    end;
  end;
  if any then
    if event_count = QUEUE then
      error "event queue overflow";
    end;
    events[event_count].event := open_event;
    events[event_count].carrier := open_carrier;
    event_count := event_count + 1;
  end;
  open := false;
  expired := false;
  undefine open_event;
  undefine open_carrier;
end;

procedure accept(c: chain_t; e: event_t; carrier: boolean);
var h: half_t;
begin
  if buffer[c][0].state = FREE then h := 0; else h := 1; end;
  buffer[c][h].state := WRITING;
  buffer[c][h].event := e;
  buffer[c][h].carrier := carrier;
  buffer[c][h].member := true;
  write_active := true;
  write_chain := c;
  write_half := h;
end;

-- DEFRAMER MESSAGES

ruleset source: source_t; c: chain_t; e: event_t; carrier: boolean do
  rule "frame start"
    source = OWN | (c = 0 & carrier = false)
  ==>
  begin
    -- a start while a frame is in flight cuts that frame
    if in_flight then end_frame(false); end;
    in_flight := true;

    if source != OWN then
      if open & (e != open_event | source = HIGHER) then close_event(); end;
    elsif open & e = open_event then
      if !has_member(c) & carrier = open_carrier & has_free(c) then
        accept(c, e, carrier);
      end;
    else
      if open then close_event(); end;
      if !newest_valid | e > newest then
        open := true;
        open_event := e;
        open_carrier := carrier;
        expired := false;
        newest_valid := true;
        newest := e;
        if has_free(c) then accept(c, e, carrier); end;
      end;
    end;
  end;
end;

ruleset ok: boolean do
  rule "frame done"
    in_flight
  ==>
  begin
    end_frame(ok);
  end;
end;

rule "link loss"
  in_flight
==>
begin
  end_frame(false);
end;

-- TIMER

rule "timeout"
  open & !expired
==>
begin
  expired := true;
end;

-- CLOSURE

rule "close on timeout"
  open & expired
  & !exists c: chain_t do exists h: half_t do
      buffer[c][h].member & buffer[c][h].state = WRITING end end
==>
begin
  close_event();
end;

rule "close when complete"
  open & forall c: chain_t do exists h: half_t do
    buffer[c][h].member & held(buffer[c][h].state) end end
==>
begin
  close_event();
end;

-- CORRELATOR

rule "correlation start"
  !correlator_busy & ready_count > 0
==>
begin
  correlator_slot := ready[0];
  if buffer[ready[0].chain][ready[0].half].state != READY then
    error "correlation of a half that is not ready";
  end;
  buffer[ready[0].chain][ready[0].half].state := CORRELATING;
  for i: ready_t do
    if i + 1 < ready_count then ready[i] := ready[i + 1]; end;
  end;
  undefine ready[ready_count - 1];
  ready_count := ready_count - 1;
  correlator_busy := true;
end;

rule "correlation done"
  correlator_busy
==>
begin
  if buffer[correlator_slot.chain][correlator_slot.half].state != CORRELATING then
    error "correlation done for a half not being correlated";
  end;
  buffer[correlator_slot.chain][correlator_slot.half].state := WAITING;
  correlator_busy := false;
  undefine correlator_slot;
end;

-- JOB ISSUE

rule "job issue"
  !job_valid & !estimator_busy & event_count > 0
  & !exists c: chain_t do exists h: half_t do
      !buffer[c][h].member & buffer[c][h].state != FREE
      & buffer[c][h].event = events[0].event
      & (buffer[c][h].state = READY | buffer[c][h].state = CORRELATING) end end
==>
var any: boolean;
begin
  any := false;
  job.event := events[0].event;
  job.carrier := events[0].carrier;
  for c: chain_t do
    job.present[c] := false;
    job.half[c] := 0;
    for h: half_t do
      if buffer[c][h].state = WAITING & buffer[c][h].event = events[0].event then
        if job.present[c] then error "two halves of one chain in a job"; end;
        job.present[c] := true;
        job.half[c] := h;
        any := true;
      end;
    end;
  end;
  if !any then error "queued event without a window"; end;

  -- ascending order since the group last drained
  if last_valid & job.event <= last_event then error "events out of order"; end;
  last_valid := true;
  last_event := job.event;

  -- no half of an older event may still be held
  for c: chain_t do
    for h: half_t do
      if buffer[c][h].state != FREE & buffer[c][h].event < job.event then
        error "half of an older event held at job issue";
      end;
    end;
  end;

  job_valid := true;
end;

-- ESTIMATOR MESSAGES

rule "job accept"
  job_valid & !estimator_busy
==>
begin
  for c: chain_t do
    if job.present[c] then
      if buffer[c][job.half[c]].state != WAITING | buffer[c][job.half[c]].event != job.event then
        error "job names a half that does not hold its event";
      end;
      buffer[c][job.half[c]].state := ESTIMATING;
    end;
  end;
  for i: queue_t do
    if i + 1 < event_count then events[i] := events[i + 1]; end;
  end;
  undefine events[event_count - 1];
  event_count := event_count - 1;
  estimator_busy := true;
  estimator_job := job;
  job_valid := false;
  undefine job;
end;

rule "job done"
  estimator_busy
==>
begin
  for c: chain_t do
    if estimator_job.present[c] then
      if buffer[c][estimator_job.half[c]].state != ESTIMATING then
        error "job done for a half not being estimated";
      end;
      free_half(c, estimator_job.half[c]);
    end;
  end;
  estimator_busy := false;
  undefine estimator_job;
end;

-- DRAIN

rule "drained"
  newest_valid & drained()
==>
begin
  newest_valid := false;
  undefine newest;
  last_valid := false;
  undefine last_event;
end;

startstate "reset"
begin
  for c: chain_t do
    for h: half_t do
      buffer[c][h].state := FREE;
      buffer[c][h].member := false;
      undefine buffer[c][h].event;
      undefine buffer[c][h].carrier;
    end;
  end;
  open := false;
  expired := false;
  undefine open_event;
  undefine open_carrier;
  newest_valid := false;
  undefine newest;
  undefine events;
  event_count := 0;
  undefine ready;
  ready_count := 0;
  job_valid := false;
  undefine job;
  in_flight := false;
  write_active := false;
  undefine write_chain;
  undefine write_half;
  correlator_busy := false;
  undefine correlator_slot;
  estimator_busy := false;
  undefine estimator_job;
  last_valid := false;
  undefine last_event;
end;

-- OWNERSHIP

invariant "writer owns its half"
  write_active -> buffer[write_chain][write_half].state = WRITING;

invariant "one half being written"
  forall c: chain_t do forall h: half_t do
    buffer[c][h].state = WRITING -> (write_active & write_chain = c & write_half = h)
  end end;

invariant "correlator owns its half"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = CORRELATING)
      = (correlator_busy & correlator_slot.chain = c & correlator_slot.half = h)
  end end;

invariant "estimator owns its halves"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = ESTIMATING)
      = (estimator_busy & estimator_job.present[c] & estimator_job.half[c] = h)
  end end;

invariant "ready halves are queued once"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = READY)
      = (exists i: ready_t do i < ready_count & ready[i].chain = c & ready[i].half = h end)
  end end;

-- DATA

invariant "members belong to the open event"
  forall c: chain_t do forall h: half_t do
    buffer[c][h].member -> (open & buffer[c][h].state != FREE
                            & buffer[c][h].state != ESTIMATING
                            & buffer[c][h].event = open_event)
  end end;

invariant "one window per chain and event"
  forall c: chain_t do
    (buffer[c][0].state != FREE & buffer[c][1].state != FREE)
      -> buffer[c][0].event != buffer[c][1].event
  end;

invariant "offered job holds its event"
  job_valid -> forall c: chain_t do
    (job.present[c] -> (buffer[c][job.half[c]].state = WAITING
                        & buffer[c][job.half[c]].event = job.event))
    & forall h: half_t do
        (buffer[c][h].state = WAITING & buffer[c][h].event = job.event)
          -> (job.present[c] & job.half[c] = h)
      end
  end;

invariant "queued events ascend"
  forall i: queue_t do forall j: queue_t do
    (i < j & j < event_count) -> events[i].event < events[j].event
  end end;

invariant "open event is newest"
  open -> (newest_valid & open_event = newest);

-- DEADLOCK

liveness "group can drain"
  drained();
