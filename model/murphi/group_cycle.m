-- Half ownership and group events, one est_clk cycle per rule, as in jc_group.

const
  CHAINS: 2;
  HALVES: 2;
  EVENTS: 3;
  QUEUE:  4;          -- event queue, one entry per half
  GRANT:  true;       -- a window starts only in a cycle the share unit grants

type
  chain_t: 0..CHAINS-1;
  half_t:  0..HALVES-1;
  event_t: 0..EVENTS-1;
  queue_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  ready_t: 0..CHAINS*HALVES-1;
  ready_count_t: 0..CHAINS*HALVES;

  state_t:  enum { FREE, WRITING, READY, CORRELATING, WAITING, ESTIMATING };
  bus_t:    enum { IDLE, DONE, START, DONE_START };
  source_t: enum { LOWER, OWN, HIGHER };

  half_rec: record
    state:   state_t;
    event:   event_t;
    carrier: boolean;
    member:  boolean;
    slot:    queue_t;   -- event queue entry, once closed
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
  expired:      boolean;   -- timer at zero
  newest_valid: boolean;
  newest:       event_t;

  -- EVENT QUEUE
  events:      array [queue_t] of entry_rec;
  event_read:  queue_t;
  event_write: queue_t;
  event_count: count_t;

  -- CORRELATION QUEUE
  ready:       array [ready_t] of slot_rec;
  ready_read:  ready_t;
  ready_write: ready_t;
  ready_count: ready_count_t;
  correlator_busy: boolean;
  correlator_slot: slot_rec;

  -- JOB
  job_valid:   boolean;
  job:         job_rec;
  outstanding: boolean;

  -- WRITE TARGET
  write_active: boolean;
  write_chain:  chain_t;
  write_half:   half_t;

  -- ENVIRONMENT
  in_flight:     boolean;
  estimator_job: job_rec;   -- defined while outstanding

  -- ORDER CHECK
  last_valid: boolean;
  last_event: event_t;

function held(s: state_t): boolean;
begin
  return s = READY | s = CORRELATING | s = WAITING;
end;

procedure free_half(c: chain_t; h: half_t);
begin
  assert buffer[c][h].state != FREE "half freed twice";
  buffer[c][h].state := FREE;
  buffer[c][h].member := false;
  undefine buffer[c][h].event;
  undefine buffer[c][h].carrier;
  undefine buffer[c][h].slot;
end;

procedure step(bus: bus_t; ok: boolean; source: source_t; c: chain_t; e: event_t;
               carrier: boolean; job_ready: boolean; job_done_in: boolean;
               correlator: boolean; due: boolean);
var
  start, done, own, other, end_good, end_bad, job_done: boolean;
  free0, free1, free_chain: boolean;
  alloc: half_t;
  same, newer, join, join_ok, opening, accept, arrive_close: boolean;
  member_of_chain, writer_member, writer_stays, timeout_close, all_ready: boolean;
  close, nonempty, push, finish, take, head_done, issue, job_take, drained: boolean;
  next_job: job_rec;
  any: boolean;
  head: slot_rec;
begin
  -- DECISIONS FROM REGISTERED STATE
  start := bus = START | bus = DONE_START;
  done := bus = DONE | bus = DONE_START;
  own := start & source = OWN;
  other := start & source != OWN;
  end_good := write_active & done & ok;
  end_bad := write_active & ((done & !ok) | (start & !done));
  job_done := job_done_in & outstanding;

  -- free half, bypassing job_done
  free0 := buffer[c][0].state = FREE | (buffer[c][0].state = ESTIMATING & job_done);
  free1 := buffer[c][1].state = FREE | (buffer[c][1].state = ESTIMATING & job_done);
  free_chain := free0 | free1;
  if free0 then alloc := 0; else alloc := 1; end;

  -- arrival
  same := open & start & e = open_event;
  newer := !newest_valid | e > newest;
  member_of_chain := buffer[c][0].member | buffer[c][1].member;
  join := own & same;
  join_ok := join & !member_of_chain & carrier = open_carrier & free_chain;
  opening := own & !same & newer;
  accept := join_ok | (opening & free_chain);
  arrive_close := open & ((other & (!same | source = HIGHER)) | (own & !same));

  -- closure
  writer_member := write_active & buffer[write_chain][write_half].member;
  writer_stays := writer_member & !end_good & !end_bad;
  timeout_close := open & expired & !writer_stays & !join_ok;
  all_ready := open & forall i: chain_t do exists h: half_t do
                 buffer[i][h].member & held(buffer[i][h].state) end end;
  close := open & (arrive_close | all_ready | timeout_close);
  nonempty := (exists i: chain_t do exists h: half_t do
                 buffer[i][h].member & held(buffer[i][h].state) end end)
              | (writer_member & end_good);
  push := close & nonempty;

  -- correlator, shared with another group
  -- One choice serves both ends: a busy correlator finishes, an idle one is
  -- granted to this group. Without a grant a ready half waits.
  finish := correlator & correlator_busy;
  take := (correlator | !GRANT) & !correlator_busy & ready_count > 0;

  -- job issue
  head_done := event_count > 0
    & !exists i: chain_t do exists h: half_t do
        !buffer[i][h].member & held(buffer[i][h].state)
        & buffer[i][h].slot = event_read & buffer[i][h].state != WAITING end end;
  issue := !job_valid & !outstanding & head_done;
  job_take := job_valid & job_ready;
  drained := !open & event_count = 0 & !job_valid & !outstanding
    & forall i: chain_t do forall h: half_t do buffer[i][h].state = FREE end end;

  if issue then
    any := false;
    next_job.event := events[event_read].event;
    next_job.carrier := events[event_read].carrier;
    for i: chain_t do
      next_job.present[i] := false;
      next_job.half[i] := 0;
      for h: half_t do
        if !buffer[i][h].member & buffer[i][h].state = WAITING
           & buffer[i][h].slot = event_read then
          if next_job.present[i] then error "two halves of one chain in a job"; end;
          next_job.present[i] := true;
          next_job.half[i] := h;
          any := true;
        end;
      end;
    end;
    if !any then error "queued event without a window"; end;
    if last_valid & next_job.event <= last_event then error "events out of order"; end;
    for i: chain_t do
      for h: half_t do
        if buffer[i][h].state != FREE & buffer[i][h].event < next_job.event then
          error "half of an older event held at job issue";
        end;
      end;
    end;
  end;

  -- UPDATES AT THE EDGE
  if end_good then
    buffer[write_chain][write_half].state := READY;
    assert ready_count < CHAINS*HALVES "correlation queue overflow";
    ready[ready_write].chain := write_chain;
    ready[ready_write].half := write_half;
    ready_write := (ready_write + 1) % (CHAINS*HALVES);
  end;
  if end_bad then
    free_half(write_chain, write_half);
  end;

  if job_done then
    for i: chain_t do
      for h: half_t do
        if buffer[i][h].state = ESTIMATING then
          if !(estimator_job.present[i] & estimator_job.half[i] = h) then
            error "freed a half the estimator does not hold";
          end;
          free_half(i, h);
        end;
      end;
    end;
    undefine estimator_job;
  end;

  if finish then
    assert buffer[correlator_slot.chain][correlator_slot.half].state = CORRELATING
      "correlation done for a half not being correlated";
    buffer[correlator_slot.chain][correlator_slot.half].state := WAITING;
    correlator_busy := false;
    undefine correlator_slot;
  end;

  if take then
    head := ready[ready_read];
    assert buffer[head.chain][head.half].state = READY "correlation of a half that is not ready";
    buffer[head.chain][head.half].state := CORRELATING;
    correlator_slot := head;
    correlator_busy := true;
    undefine ready[ready_read];
    ready_read := (ready_read + 1) % (CHAINS*HALVES);
  end;
  ready_count := ready_count + (end_good ? 1 : 0) - (take ? 1 : 0);

  if job_take then
    for i: chain_t do
      if job.present[i] then
        assert buffer[i][job.half[i]].state = WAITING & buffer[i][job.half[i]].event = job.event
          "job names a half that does not hold its event";
        buffer[i][job.half[i]].state := ESTIMATING;
      end;
    end;
    estimator_job := job;
    undefine events[event_read];
    event_read := (event_read + 1) % QUEUE;
    job_valid := false;
    undefine job;
  end;
  outstanding := job_take | (outstanding & !job_done);

  if close then
    for i: chain_t do
      for h: half_t do
        if buffer[i][h].member then
          buffer[i][h].member := false;
          if buffer[i][h].state != FREE then
            if buffer[i][h].state = WRITING then error "event closed with a member being written"; end;
            buffer[i][h].slot := event_write;
          end;
        end;
      end;
    end;
    if push then
      assert event_count < QUEUE | job_take "event queue overflow";
      events[event_write].event := open_event;
      events[event_write].carrier := open_carrier;
      event_write := (event_write + 1) % QUEUE;
    end;
    open := false;
    undefine open_event;
    undefine open_carrier;
  end;
  event_count := event_count + (push ? 1 : 0) - (job_take ? 1 : 0);

  if accept then
    assert buffer[c][alloc].state = FREE "frame given a half that is not free";
    buffer[c][alloc].state := WRITING;
    buffer[c][alloc].event := e;
    buffer[c][alloc].carrier := carrier;
    buffer[c][alloc].member := true;
    undefine buffer[c][alloc].slot;
  end;

  if start then
    write_active := accept;
    if accept then
      write_chain := c;
      write_half := alloc;
    else
      undefine write_chain;
      undefine write_half;
    end;
  elsif done then
    write_active := false;
    undefine write_chain;
    undefine write_half;
  end;

  if opening then
    open := true;
    open_event := e;
    open_carrier := carrier;
    newest_valid := true;
    newest := e;
  elsif drained then
    newest_valid := false;
    undefine newest;
    last_valid := false;
    undefine last_event;
  end;
  expired := !opening & !close & open & (expired | due);

  if issue then
    job_valid := true;
    job := next_job;
    last_valid := true;
    last_event := next_job.event;
  end;

  if start then in_flight := true; elsif done then in_flight := false; end;
end;

-- ONE CYCLE
-- A bus action is one distinct bus cycle: idle, done (bad, good), a start,
-- or done (bad, good) with a start. A start is a frame of an own chain, of a
-- lower group or of a higher group, with its event. The estimator input is
-- none, job_ready or job_done, which never meet because an offer and a job in
-- progress exclude each other.

const
  STARTS: EVENTS * (CHAINS + 2);   -- own chains, lower group, higher group

type
  action_t: 0..3 + 3 * STARTS - 1;
  estimator_t: enum { NOTHING, ACCEPT, FINISHED };

ruleset action: action_t; estimator: estimator_t; correlator: boolean; due: boolean do
  rule "cycle"
    (((action >= 1 & action <= 2) | action >= 3 + STARTS) -> in_flight)
    & (estimator = ACCEPT -> job_valid)
    & (estimator = FINISHED -> outstanding)
    & (correlator -> (correlator_busy | (GRANT & ready_count > 0)))
    & (due -> (open & !expired))
  ==>
  var
    bus: bus_t;
    ok: boolean;
    k: 0..STARTS-1;
    source: source_t;
    c: chain_t;
    e: event_t;
  begin
    c := 0;
    e := 0;
    k := 0;
    source := OWN;
    ok := false;
    if action = 0 then
      bus := IDLE;
    elsif action <= 2 then
      bus := DONE;
      ok := action = 2;
    else
      if action < 3 + STARTS then
        bus := START;
        k := action - 3;
      else
        bus := DONE_START;
        ok := action >= 3 + 2 * STARTS;
        k := (action - 3 - STARTS) % STARTS;
      end;
      if k < EVENTS * CHAINS then
        c := k / EVENTS;
        e := k % EVENTS;
      elsif k < EVENTS * (CHAINS + 1) then
        source := LOWER;
        e := k - EVENTS * CHAINS;
      else
        source := HIGHER;
        e := k - EVENTS * (CHAINS + 1);
      end;
    end;
    step(bus, ok, source, c, e, false, estimator = ACCEPT, estimator = FINISHED, correlator, due);
  end;
end;

startstate "reset"
begin
  for c: chain_t do
    for h: half_t do
      buffer[c][h].state := FREE;
      buffer[c][h].member := false;
      undefine buffer[c][h].event;
      undefine buffer[c][h].carrier;
      undefine buffer[c][h].slot;
    end;
  end;
  open := false;
  undefine open_event;
  undefine open_carrier;
  expired := false;
  newest_valid := false;
  undefine newest;
  undefine events;
  event_read := 0;
  event_write := 0;
  event_count := 0;
  undefine ready;
  ready_read := 0;
  ready_write := 0;
  ready_count := 0;
  correlator_busy := false;
  undefine correlator_slot;
  job_valid := false;
  undefine job;
  outstanding := false;
  write_active := false;
  undefine write_chain;
  undefine write_half;
  in_flight := false;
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

invariant "writer only during a frame"
  write_active -> in_flight;

invariant "correlator owns its half"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = CORRELATING)
      = (correlator_busy & correlator_slot.chain = c & correlator_slot.half = h)
  end end;

invariant "estimator owns its halves"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = ESTIMATING)
      = (outstanding & estimator_job.present[c] & estimator_job.half[c] = h)
  end end;

invariant "ready halves are queued once"
  forall c: chain_t do forall h: half_t do
    (buffer[c][h].state = READY)
      = (exists i: ready_t do
           ((i + CHAINS*HALVES - ready_read) % (CHAINS*HALVES)) < ready_count
           & ready[i].chain = c & ready[i].half = h end)
  end end;

-- DATA

invariant "members belong to the open event"
  forall c: chain_t do forall h: half_t do
    buffer[c][h].member -> (open & buffer[c][h].state != FREE
                            & buffer[c][h].state != ESTIMATING
                            & buffer[c][h].event = open_event)
  end end;

invariant "closed halves point at their queue entry"
  forall c: chain_t do forall h: half_t do
    (!buffer[c][h].member & held(buffer[c][h].state))
      -> (((buffer[c][h].slot + QUEUE - event_read) % QUEUE) < event_count
          & events[buffer[c][h].slot].event = buffer[c][h].event)
  end end;

invariant "every queued event holds a window"
  forall q: queue_t do
    (((q + QUEUE - event_read) % QUEUE) < event_count)
      -> exists c: chain_t do exists h: half_t do
           !buffer[c][h].member & held(buffer[c][h].state) & buffer[c][h].slot = q end end
  end;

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

invariant "offer and job in progress exclude"
  !(job_valid & outstanding);

invariant "open event is newest"
  open -> (newest_valid & open_event = newest);

invariant "timer only while open"
  expired -> open;

-- DEADLOCK
-- The proof that the group can always drain is run by make model-liveness,
-- because it takes longer than the rest of the check. Without it, the
-- invariants above still put every held half on a path that ends in free:
-- the bus ends every frame, the correlation queue is served in order, a
-- queued event waits only on its own ready and correlating halves, and the
-- estimator takes and finishes every job.

liveness "group can drain"
  !open & event_count = 0 & !job_valid & !outstanding
  & forall c: chain_t do forall h: half_t do buffer[c][h].state = FREE end end;
