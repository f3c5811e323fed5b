-- Epoch protocol of the persist-order unit as messages between the top and the slices

const
  INITIATORS : 2;
  OTHER_WRITES : 1;
  SLICES : 2;
  ENTRIES : 2;
  TAGS : 4;
  EPOCHS : 8;
  STEER_DEPTH : 1;
  CLOSE_QUEUE_DEPTH : 1;
  GRANT_DEPTH : 1;

  -- Broken variants, each expected to give a counterexample
  BUG_REPORT_WITHOUT_HOLD : false;
  BUG_SINGLE_CLOSED_FLAG : false;
  BUG_NO_EPOCH_LIMIT : false;

type
  initiator_t : 0..INITIATORS-1;
  slice_t : scalarset(SLICES);
  entry_t : scalarset(ENTRIES);
  epoch_t : 0..EPOCHS-1;
  tag_t : 0..TAGS-1;

  lane_kind_t : enum { WRITE_LANE, CLOSE_MARKER };

  lane_t : record
    kind : lane_kind_t;
    initiator : initiator_t;
    epoch : epoch_t;
    barrier : boolean;
  end;

  steer_t : record
    count : 0..STEER_DEPTH;
    lanes : array [0..STEER_DEPTH-1] of lane_t;
  end;

  close_t : record
    initiator : initiator_t;
    epoch : epoch_t;
    holds : array [slice_t] of boolean;
  end;

  close_queue_t : record
    count : 0..CLOSE_QUEUE_DEPTH;
    closes : array [0..CLOSE_QUEUE_DEPTH-1] of close_t;
  end;

  grant_queue_t : record
    count : 0..GRANT_DEPTH;
    epochs : array [0..GRANT_DEPTH-1] of epoch_t;
  end;

  report_t : record
    valid : boolean;
    initiator : initiator_t;
    epoch : epoch_t;
  end;

  entry_state_t : enum { BLOCKED, IN_FLIGHT };

  entry_rec_t : record
    valid : boolean;
    initiator : initiator_t;
    epoch : epoch_t;
    state : entry_state_t;
  end;

  -- granted and closed are wide counters that the slice keeps itself
  slice_initiator_t : record
    granted : epoch_t;
    closed : epoch_t;
    count : 0..ENTRIES;
    held : boolean;
    reported : boolean;
    closed_flag : boolean;
  end;

  slice_rec_t : record
    entries : array [entry_t] of entry_rec_t;
    initiators : array [initiator_t] of slice_initiator_t;
    report : report_t;
  end;

  -- Epoch numbers of each initiator are kept relative to its oldest outstanding
  -- epoch, which is renumbered 0 whenever an acknowledgment leaves.
  tracker_t : record
    open : epoch_t;
    head : epoch_t;
    holds : array [slice_t] of boolean;
  end;

  ledger_slot_t : record
    holds : array [slice_t] of boolean;
    durable : array [slice_t] of boolean;
  end;

var
  tracker : array [initiator_t] of tracker_t;
  ledger : array [initiator_t] of array [tag_t] of ledger_slot_t;
  close_queue : close_queue_t;
  steer : array [slice_t] of steer_t;
  grants : array [slice_t] of array [initiator_t] of grant_queue_t;
  slices : array [slice_t] of slice_rec_t;
  draining : boolean;
  other_writes : 0..OTHER_WRITES;

-- Epoch arithmetic

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function tag_of(e : epoch_t) : tag_t;
begin
  return e % TAGS;
end;

function previous_epoch(e : epoch_t) : epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function outstanding(i : initiator_t) : 0..EPOCHS;
begin
  return tracker[i].open + 1;
end;


-- The slice's granted epoch counts as closed once its last close is at most
-- TAGS-1 epochs ahead of it; behind it lies the window of closes still in the steer path.
function slice_closed(s : slice_t; i : initiator_t) : boolean;
begin
  if BUG_SINGLE_CLOSED_FLAG then
    return slices[s].initiators[i].closed_flag;
  end;
  return (slices[s].initiators[i].closed + EPOCHS - slices[s].initiators[i].granted) % EPOCHS < TAGS;
end;

-- Reference checks over every write not yet completed

function write_pending(i : initiator_t; e : epoch_t) : boolean;
begin
  for s : slice_t do
    for n : 0..STEER_DEPTH-1 do
      if n < steer[s].count then
        if steer[s].lanes[n].kind = WRITE_LANE & steer[s].lanes[n].initiator = i & steer[s].lanes[n].epoch = e then
          return true;
        end;
      end;
    end;
    for x : entry_t do
      if slices[s].entries[x].valid & slices[s].entries[x].initiator = i & slices[s].entries[x].epoch = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function earlier_write_pending(i : initiator_t; e : epoch_t) : boolean;
begin
  for s : slice_t do
    for n : 0..STEER_DEPTH-1 do
      if n < steer[s].count then
        if steer[s].lanes[n].kind = WRITE_LANE & steer[s].lanes[n].initiator = i & steer[s].lanes[n].epoch < e then
          return true;
        end;
      end;
    end;
    for x : entry_t do
      if slices[s].entries[x].valid & slices[s].entries[x].initiator = i & slices[s].entries[x].epoch < e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Queues

procedure steer_push(s : slice_t; kind : lane_kind_t; i : initiator_t; e : epoch_t; barrier : boolean);
begin
  assert steer[s].count < STEER_DEPTH "steer overflow";
  steer[s].lanes[steer[s].count].kind := kind;
  steer[s].lanes[steer[s].count].initiator := i;
  steer[s].lanes[steer[s].count].epoch := e;
  steer[s].lanes[steer[s].count].barrier := barrier;
  steer[s].count := steer[s].count + 1;
end;

procedure steer_pop(s : slice_t);
begin
  steer[s].count := steer[s].count - 1;
  for n : 0..STEER_DEPTH-1 do
    if n < steer[s].count then
      steer[s].lanes[n] := steer[s].lanes[n+1];
    end;
  end;
  undefine steer[s].lanes[steer[s].count];
end;

procedure grant_push(s : slice_t; i : initiator_t; e : epoch_t);
begin
  assert grants[s][i].count < GRANT_DEPTH "grant overflow";
  grants[s][i].epochs[grants[s][i].count] := e;
  grants[s][i].count := grants[s][i].count + 1;
end;

procedure grant_pop(s : slice_t; i : initiator_t);
begin
  grants[s][i].count := grants[s][i].count - 1;
  for n : 0..GRANT_DEPTH-1 do
    if n < grants[s][i].count then
      grants[s][i].epochs[n] := grants[s][i].epochs[n+1];
    end;
  end;
  undefine grants[s][i].epochs[grants[s][i].count];
end;

procedure close_queue_pop();
begin
  close_queue.count := close_queue.count - 1;
  for n : 0..CLOSE_QUEUE_DEPTH-1 do
    if n < close_queue.count then
      close_queue.closes[n] := close_queue.closes[n+1];
    end;
  end;
  undefine close_queue.closes[close_queue.count];
end;

-- Ledger retire and grant broadcast

function grant_room(i : initiator_t) : boolean;
begin
  for s : slice_t do
    if grants[s][i].count = GRANT_DEPTH then
      return false;
    end;
  end;
  return true;
end;

function head_durable(i : initiator_t) : boolean;
var
  any : boolean;
  t : tag_t;
begin
  t := tag_of(tracker[i].head);
  any := false;
  for s : slice_t do
    if ledger[i][t].holds[s] then
      any := true;
      if !ledger[i][t].durable[s] then
        return false;
      end;
    end;
  end;
  return any;
end;

procedure retire(i : initiator_t);
var
  t : tag_t;
begin
  t := tag_of(tracker[i].head);
  assert !write_pending(i, tracker[i].head) "epoch found durable with a write not completed";
  for s : slice_t do
    ledger[i][t].holds[s] := false;
    ledger[i][t].durable[s] := false;
  end;
  tracker[i].head := next_epoch(tracker[i].head);
  for s : slice_t do
    grant_push(s, i, tracker[i].head);
  end;
end;

-- Renumber an initiator's epochs once its oldest outstanding epoch is acknowledged

procedure renumber(i : initiator_t);
var
  slot : ledger_slot_t;
begin
  tracker[i].open := previous_epoch(tracker[i].open);
  tracker[i].head := previous_epoch(tracker[i].head);

  slot := ledger[i][0];
  for t : 0..TAGS-2 do
    ledger[i][t] := ledger[i][t+1];
  end;
  ledger[i][TAGS-1] := slot;

  for n : 0..CLOSE_QUEUE_DEPTH-1 do
    if n < close_queue.count & close_queue.closes[n].initiator = i then
      close_queue.closes[n].epoch := previous_epoch(close_queue.closes[n].epoch);
    end;
  end;

  for s : slice_t do
    for n : 0..STEER_DEPTH-1 do
      if n < steer[s].count & steer[s].lanes[n].initiator = i then
        steer[s].lanes[n].epoch := previous_epoch(steer[s].lanes[n].epoch);
      end;
    end;
    for n : 0..GRANT_DEPTH-1 do
      if n < grants[s][i].count then
        grants[s][i].epochs[n] := previous_epoch(grants[s][i].epochs[n]);
      end;
    end;
    slices[s].initiators[i].granted := previous_epoch(slices[s].initiators[i].granted);
    slices[s].initiators[i].closed := previous_epoch(slices[s].initiators[i].closed);
    for x : entry_t do
      if slices[s].entries[x].valid & slices[s].entries[x].initiator = i then
        slices[s].entries[x].epoch := previous_epoch(slices[s].entries[x].epoch);
      end;
    end;
    if slices[s].report.valid & slices[s].report.initiator = i then
      slices[s].report.epoch := previous_epoch(slices[s].report.epoch);
    end;
  end;
end;

startstate
  for i : initiator_t do
    tracker[i].open := 0;
    tracker[i].head := 0;
    for s : slice_t do
      tracker[i].holds[s] := false;
    end;
    for t : tag_t do
      for s : slice_t do
        ledger[i][t].holds[s] := false;
        ledger[i][t].durable[s] := false;
      end;
    end;
  end;

  undefine close_queue;
  close_queue.count := 0;
  draining := false;
  other_writes := 0;

  for s : slice_t do
    undefine steer[s];
    steer[s].count := 0;
    for i : initiator_t do
      undefine grants[s][i];
      grants[s][i].count := 0;
      slices[s].initiators[i].granted := 0;
      slices[s].initiators[i].closed := EPOCHS - 1;
      slices[s].initiators[i].count := 0;
      slices[s].initiators[i].held := false;
      slices[s].initiators[i].reported := false;
      slices[s].initiators[i].closed_flag := false;
    end;
    for x : entry_t do
      undefine slices[s].entries[x];
      slices[s].entries[x].valid := false;
    end;
    undefine slices[s].report;
    slices[s].report.valid := false;
  end;
end;

-- Ingress: a write of initiator i to slice s, possibly a barrier write.
-- To bound the states an epoch of initiator 0 holds at most one write before its
-- barrier write, and the other initiator sends OTHER_WRITES barrier writes in all.

ruleset i : initiator_t; s : slice_t; barrier : boolean do
  rule "write accepted"
    steer[s].count < STEER_DEPTH
    &    !draining
    & (barrier | (i = 0 & forall r : slice_t do !tracker[i].holds[r] endforall))
    & (i = 0 | other_writes < OTHER_WRITES)
    & (!barrier | (close_queue.count < CLOSE_QUEUE_DEPTH
                   & (outstanding(i) < TAGS | (BUG_NO_EPOCH_LIMIT & outstanding(i) < EPOCHS - 1))))
    & (!barrier | forall r : slice_t do steer[r].count < STEER_DEPTH endforall)
  ==>
  var
    e : epoch_t;
  begin
    e := tracker[i].open;
    steer_push(s, WRITE_LANE, i, e, barrier);
    if i != 0 then
      other_writes := other_writes + 1;
    end;
    tracker[i].holds[s] := true;

    if barrier then
      for r : slice_t do
        if r != s then
          steer_push(r, CLOSE_MARKER, i, e, true);
        end;
      end;

      close_queue.closes[close_queue.count].initiator := i;
      close_queue.closes[close_queue.count].epoch := e;
      for r : slice_t do
        close_queue.closes[close_queue.count].holds[r] := tracker[i].holds[r];
        tracker[i].holds[r] := false;
      end;
      close_queue.count := close_queue.count + 1;

      tracker[i].open := next_epoch(e);
    end;
  end;
end;

-- Slice input, in link order

ruleset s : slice_t do
  rule "slice takes a write"
    steer[s].count > 0 & steer[s].lanes[0].kind = WRITE_LANE
    & exists x : entry_t do !slices[s].entries[x].valid endexists
  ==>
  var
    i : initiator_t;
    e : epoch_t;
    done : boolean;
  begin
    i := steer[s].lanes[0].initiator;
    e := next_epoch(slices[s].initiators[i].closed);
    assert tag_of(steer[s].lanes[0].epoch) = tag_of(e) "write with an unexpected epoch tag";
    assert steer[s].lanes[0].epoch = e "slice epoch number out of step";

    done := false;
    for x : entry_t do
      if !done & !slices[s].entries[x].valid then
        slices[s].entries[x].valid := true;
        slices[s].entries[x].initiator := i;
        slices[s].entries[x].epoch := e;
        slices[s].entries[x].state := BLOCKED;
        done := true;
      end;
    end;

    if e = slices[s].initiators[i].granted then
      assert !slices[s].initiators[i].reported "write of an epoch already reported";
      slices[s].initiators[i].count := slices[s].initiators[i].count + 1;
      slices[s].initiators[i].held := true;
    end;

    if steer[s].lanes[0].barrier then
      slices[s].initiators[i].closed := e;
      if e = slices[s].initiators[i].granted then
        slices[s].initiators[i].closed_flag := true;
      end;
    end;

    steer_pop(s);
  end;

  rule "slice takes a close marker"
    steer[s].count > 0 & steer[s].lanes[0].kind = CLOSE_MARKER
  ==>
  var
    i : initiator_t;
    e : epoch_t;
  begin
    i := steer[s].lanes[0].initiator;
    e := next_epoch(slices[s].initiators[i].closed);
    assert tag_of(steer[s].lanes[0].epoch) = tag_of(e) "close marker with an unexpected epoch tag";
    slices[s].initiators[i].closed := e;
    if e = slices[s].initiators[i].granted then
      slices[s].initiators[i].closed_flag := true;
    end;
    steer_pop(s);
  end;
end;

-- Grants, in epoch order per initiator

ruleset s : slice_t; i : initiator_t do
  rule "slice takes a grant"
    grants[s][i].count > 0
  ==>
  var
    e : epoch_t;
    n : 0..ENTRIES;
  begin
    e := next_epoch(slices[s].initiators[i].granted);
    assert tag_of(grants[s][i].epochs[0]) = tag_of(e) "grant with an unexpected epoch tag";
    assert slices[s].initiators[i].count = 0 "grant while writes of the granted epoch are pending";
    assert slices[s].initiators[i].reported | !slices[s].initiators[i].held "grant before the slice reported";

    -- Every write of the new epoch is still blocked, so the row popcount is its count
    n := 0;
    for x : entry_t do
      if slices[s].entries[x].valid & slices[s].entries[x].initiator = i & slices[s].entries[x].epoch = e then
        assert slices[s].entries[x].state = BLOCKED "write released before its grant";
        n := n + 1;
      end;
    end;

    slices[s].initiators[i].granted := e;
    slices[s].initiators[i].reported := false;
    slices[s].initiators[i].closed_flag := false;
    if BUG_SINGLE_CLOSED_FLAG then
      slices[s].initiators[i].count := 0;
      slices[s].initiators[i].held := false;
    else
      slices[s].initiators[i].count := n;
      slices[s].initiators[i].held := n > 0;
    end;
    grant_pop(s, i);
  end;
end;

-- Release, completion in any order, durable report

ruleset s : slice_t; x : entry_t do
  rule "release to the channel"
    slices[s].entries[x].valid & slices[s].entries[x].state = BLOCKED
    & slices[s].entries[x].epoch = slices[s].initiators[slices[s].entries[x].initiator].granted
  ==>
  var
    i : initiator_t;
  begin
    i := slices[s].entries[x].initiator;
    assert !earlier_write_pending(i, slices[s].entries[x].epoch) "write released before an earlier epoch completed";
    slices[s].entries[x].state := IN_FLIGHT;
  end;

  rule "channel completion"
    slices[s].entries[x].valid & slices[s].entries[x].state = IN_FLIGHT
  ==>
  var
    i : initiator_t;
  begin
    i := slices[s].entries[x].initiator;
    assert slices[s].entries[x].epoch = slices[s].initiators[i].granted "completion of a write outside the granted epoch";
    assert slices[s].initiators[i].count > 0 "completion not counted";
    slices[s].initiators[i].count := slices[s].initiators[i].count - 1;
    undefine slices[s].entries[x];
    slices[s].entries[x].valid := false;
  end;
end;

ruleset s : slice_t; i : initiator_t do
  rule "slice reports durable"
    !slices[s].report.valid
    & !slices[s].initiators[i].reported
    & slices[s].initiators[i].count = 0
    & (slices[s].initiators[i].held | BUG_REPORT_WITHOUT_HOLD)
    & slice_closed(s, i)
  ==>
  begin
    slices[s].report.valid := true;
    slices[s].report.initiator := i;
    slices[s].report.epoch := slices[s].initiators[i].granted;
    slices[s].initiators[i].reported := true;
  end;
end;

-- Ledger: holds from the close queue, durable bits from the reports

rule "ledger writes a close"
  close_queue.count > 0 & grant_room(close_queue.closes[0].initiator)
==>
var
  i : initiator_t;
  t : tag_t;
begin
  i := close_queue.closes[0].initiator;
  t := tag_of(close_queue.closes[0].epoch);
  for s : slice_t do
    assert !ledger[i][t].holds[s] "close onto a ledger slot still in use";
    ledger[i][t].holds[s] := close_queue.closes[0].holds[s];
  end;
  close_queue_pop();
  if head_durable(i) then
    retire(i);
  end;
end;

ruleset s : slice_t do
  rule "ledger takes a report"
    slices[s].report.valid & grant_room(slices[s].report.initiator)
  ==>
  var
    i : initiator_t;
    t : tag_t;
  begin
    i := slices[s].report.initiator;
    t := tag_of(slices[s].report.epoch);
    assert slices[s].report.epoch = tracker[i].head "durable report for an epoch not at the head";
    assert !ledger[i][t].durable[s] "second durable report from one slice";
    ledger[i][t].durable[s] := true;
    undefine slices[s].report;
    slices[s].report.valid := false;
    if head_durable(i) then
      retire(i);
    end;
  end;
end;

-- Acknowledgment, in epoch order per initiator

ruleset i : initiator_t do
  rule "acknowledgment leaves"
    tracker[i].head != 0
  ==>
  begin
    assert tracker[i].open != 0 "acknowledgment of the open epoch";
    assert !write_pending(i, 0) "acknowledgment before every write completed";
    renumber(i);
  end;
end;

-- Properties

invariant "head within the outstanding window"
  forall i : initiator_t do
    tracker[i].head <= tracker[i].open
  endforall;

invariant "no write of a later epoch in flight"
  forall s : slice_t do forall x : entry_t do
    (slices[s].entries[x].valid & slices[s].entries[x].state = IN_FLIGHT)
    -> !earlier_write_pending(slices[s].entries[x].initiator, slices[s].entries[x].epoch)
  endforall endforall;

-- Deadlock: once the fabric stops sending, every write must be released and every
-- closed epoch acknowledged. With no new writes every rule makes progress, so a
-- state with no rule enabled short of the drained state is a deadlock.

function drained() : boolean;
begin
  return close_queue.count = 0
    & (forall s : slice_t do
         steer[s].count = 0 & !slices[s].report.valid
         & forall x : entry_t do !slices[s].entries[x].valid endforall
       endforall)
    & (forall i : initiator_t do tracker[i].open = 0 endforall);
end;

rule "fabric stops sending"
  !draining & !drained()
==>
begin
  draining := true;
end;

rule "fabric starts again"
  draining & drained()
==>
begin
  draining := false;
  other_writes := 0;
end;

cover "slice holds two closed epochs of one initiator"
  exists s : slice_t do exists x : entry_t do exists y : entry_t do
    slices[s].entries[x].valid & slices[s].entries[y].valid
    & slices[s].entries[x].initiator = slices[s].entries[y].initiator
    & slices[s].entries[x].epoch = slices[s].initiators[slices[s].entries[x].initiator].granted
    & slices[s].entries[y].epoch = next_epoch(slices[s].entries[x].epoch)
    & slice_closed(s, slices[s].entries[x].initiator)
    & slices[s].entries[y].epoch < tracker[slices[s].entries[y].initiator].open
  endexists endexists endexists;

cover "slice epoch numbers wrap below the oldest"
  exists s : slice_t do exists i : initiator_t do
    slices[s].initiators[i].closed = EPOCHS - 1 & slices[s].initiators[i].granted = EPOCHS - 1
  endexists endexists;

cover "every tag outstanding"
  exists i : initiator_t do outstanding(i) = TAGS endexists;

cover "grant reaches a slice before the close"
  exists s : slice_t do exists i : initiator_t do
    !slice_closed(s, i) & slices[s].initiators[i].granted != tracker[i].open
  endexists endexists;
