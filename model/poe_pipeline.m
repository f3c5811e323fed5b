-- Epoch ledger report pipeline and slice release picker, cycle by cycle

const
  -- Unit under check: one at a time, to keep the states apart
  UNIT_LEDGER : 1;
  UNIT_PICKER : 2;
  UNIT : UNIT_LEDGER;

  INITIATORS : 2;
  SLICES : 2;
  TAGS : 2;
  EPOCHS : 4;
  CLOSE_QUEUE_DEPTH : 2;
  DRAIN_LIMIT : 32;

  ENTRIES : 4;
  MACRO_BITS : 2;
  MACROS : 2;
  ROW_DEPTH : 2;
  AHEAD : 2;

  -- Broken variants, each expected to give a counterexample
  BUG_NO_BYPASS : false;
  BUG_NO_QUEUE_BYPASS : false;
  BUG_NO_RETIRE_CLEAR : false;
  BUG_NO_READ_OR : false;
  BUG_EARLY_REQUEUE : false;
  BUG_OR_ANY_EPOCH : false;
  BUG_ALLOC_INTO_CLEARED_MACRO : false;
  BUG_LATE_WAITING : false;
  BUG_WAITING_MISSES_ADMISSION : false;

type
  initiator_t : 0..INITIATORS-1;
  slice_t : 0..SLICES-1;
  tag_t : 0..TAGS-1;
  epoch_t : 0..EPOCHS-1;
  entry_t : 0..ENTRIES-1;
  macro_t : 0..MACROS-1;
  bit_t : 0..MACRO_BITS-1;
  ahead_t : 0..AHEAD;

  slice_bits_t : array [slice_t] of boolean;
  entry_bits_t : array [entry_t] of boolean;

  -- Ledger

  close_t : record
    initiator : initiator_t;
    epoch : epoch_t;
    holds : slice_bits_t;
  end;

  report_t : record
    valid : boolean;
    initiator : initiator_t;
    epoch : epoch_t;
    slice : slice_t;
  end;

  -- Masked write of one epoch's bits in one row
  ledger_write_t : record
    valid : boolean;
    initiator : initiator_t;
    tag : tag_t;
    mask : slice_bits_t;
    data : slice_bits_t;
  end;

  ledger_row_t : array [tag_t] of slice_bits_t;

  tracker_t : record
    open : epoch_t;
    head : epoch_t;
    oldest : epoch_t;
    reported : slice_bits_t;
  end;

  -- Picker

  entry_state_t : enum { BLOCKED, IN_FLIGHT };

  -- The picker numbers epochs relative to the granted one
  entry_rec_t : record
    valid : boolean;
    initiator : initiator_t;
    ahead : ahead_t;
    state : entry_state_t;
  end;

  picker_status_t : enum { IDLE, QUEUED, READING, HELD };

  slice_initiator_t : record
    closes : ahead_t;
    count : 0..ENTRIES;
    held : boolean;
    reported : boolean;
    count_load : boolean;
    status : picker_status_t;
    requeue : boolean;
    waiting : boolean;
    waiting_late : boolean;
  end;

  row_t : record
    initiator : initiator_t;
    bits : entry_bits_t;
  end;

  row_read_t : record
    valid : boolean;
    initiator : initiator_t;
    data : entry_bits_t;
    missed : entry_bits_t;
  end;

  clear_t : record
    valid : boolean;
    entry : entry_t;
    initiator : initiator_t;
  end;

var
  -- Ledger: macros, close queue, report stages, the last write of each macro
  holds_macro : array [initiator_t] of ledger_row_t;
  durable_macro : array [initiator_t] of ledger_row_t;
  close_count : 0..CLOSE_QUEUE_DEPTH;
  close_queue : array [0..CLOSE_QUEUE_DEPTH-1] of close_t;
  arbiter_report : report_t;
  read_report : report_t;
  holds_rdata : ledger_row_t;
  durable_rdata : ledger_row_t;
  holds_written : ledger_write_t;
  durable_written : ledger_write_t;
  tracker : array [initiator_t] of tracker_t;
  reference_holds : array [initiator_t] of ledger_row_t;
  reference_durable : array [initiator_t] of ledger_row_t;

  -- Picker: matrix macros, entry flops, queue, row read, row registers, clear
  matrix : array [macro_t] of array [initiator_t] of array [bit_t] of boolean;
  entries : array [entry_t] of entry_rec_t;
  initiators : array [initiator_t] of slice_initiator_t;
  queue_count : 0..INITIATORS;
  queue : array [0..INITIATORS-1] of initiator_t;
  row_read : row_read_t;
  row_count : 0..ROW_DEPTH;
  rows : array [0..ROW_DEPTH-1] of row_t;
  pending_clear : clear_t;

  -- Drain: inputs stopped, fair environment, bounded clocks
  draining : boolean;
  drain_clocks : 0..DRAIN_LIMIT;

-- Common

function next_epoch(e : epoch_t) : epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function tag_of(e : epoch_t) : tag_t;
begin
  return e % TAGS;
end;

-- Ledger

function ledger_outstanding(i : initiator_t) : 0..EPOCHS;
begin
  return (tracker[i].open + EPOCHS - tracker[i].oldest) % EPOCHS + 1;
end;

function report_allowed(i : initiator_t; s : slice_t) : boolean;
begin
  return tracker[i].head != tracker[i].open
         & reference_holds[i][tag_of(tracker[i].head)][s]
         & !tracker[i].reported[s];
end;

-- The link stalls while the close queue has no room or a close would reuse an outstanding tag
function closes_fit(lane0 : 0..INITIATORS; lane1 : 0..INITIATORS) : boolean;
var
  closes : 0..2;
begin
  closes := (lane0 < INITIATORS ? 1 : 0) + (lane1 < INITIATORS ? 1 : 0);
  if closes = 0 then
    return true;
  end;
  if close_count - (close_count > 0 ? 1 : 0) + closes > CLOSE_QUEUE_DEPTH then
    return false;
  end;
  if lane0 < INITIATORS then
    if ledger_outstanding(lane0) >= TAGS then
      return false;
    end;
  end;
  if lane1 < INITIATORS then
    if ledger_outstanding(lane1) + (lane0 = lane1 ? 1 : 0) >= TAGS then
      return false;
    end;
  end;
  return true;
end;

procedure push_close(i : initiator_t; holds : slice_bits_t);
var
  t : tag_t;
begin
  t := tag_of(tracker[i].open);
  for s : slice_t do
    assert !reference_holds[i][t][s] "close onto a ledger slot still in use";
  end;
  reference_holds[i][t] := holds;
  close_queue[close_count].initiator := i;
  close_queue[close_count].epoch := tracker[i].open;
  close_queue[close_count].holds := holds;
  close_count := close_count + 1;
  tracker[i].open := next_epoch(tracker[i].open);
end;

-- Picker

function macro_of(e : entry_t) : macro_t;
begin
  return e / MACRO_BITS;
end;

function bit_of(e : entry_t) : bit_t;
begin
  return e % MACRO_BITS;
end;

function queued_anywhere(i : initiator_t) : 0..4;
var
  n : 0..4;
begin
  n := 0;
  for q : 0..INITIATORS-1 do
    if q < queue_count & queue[q] = i then
      n := n + 1;
    end;
  end;
  if row_read.valid & row_read.initiator = i then
    n := n + 1;
  end;
  for r : 0..ROW_DEPTH-1 do
    if r < row_count & rows[r].initiator = i then
      n := n + 1;
    end;
  end;
  return n;
end;

-- At most AHEAD epochs from the granted one on are closed, so every write is
-- of the granted epoch or of one of the AHEAD after it
function close_allowed(i : initiator_t) : boolean;
begin
  return initiators[i].closes < AHEAD;
end;

function grant_allowed(i : initiator_t) : boolean;
begin
  return initiators[i].closes > 0 & !initiators[i].count_load
         & initiators[i].count = 0 & (initiators[i].reported | !initiators[i].held);
end;

function report_ready(i : initiator_t) : boolean;
begin
  return initiators[i].closes > 0 & initiators[i].held & !initiators[i].reported
         & !initiators[i].count_load & initiators[i].count = 0;
end;

procedure enqueue(i : initiator_t);
begin
  assert queue_count < INITIATORS "picker queue overflow";
  queue[queue_count] := i;
  queue_count := queue_count + 1;
  initiators[i].status := QUEUED;
end;

-- Drain: the one input that the fair environment offers in each clock

function unit_drained() : boolean;
begin
  if UNIT = UNIT_LEDGER then
    return close_count = 0 & !arbiter_report.valid & !read_report.valid
           & forall i : initiator_t do tracker[i].head = tracker[i].open endforall;
  end;
  return forall x : entry_t do !entries[x].valid endforall;
end;

function drain_report_initiator() : 0..INITIATORS;
begin
  for i : initiator_t do
    for s : slice_t do
      if report_allowed(i, s) then
        return i;
      end;
    end;
  end;
  return INITIATORS;
end;

function drain_report_slice() : slice_t;
begin
  for i : initiator_t do
    for s : slice_t do
      if report_allowed(i, s) then
        return s;
      end;
    end;
  end;
  return 0;
end;

function drain_grant() : 0..INITIATORS;
begin
  for i : initiator_t do
    if grant_allowed(i) & exists x : entry_t do entries[x].valid & entries[x].initiator = i endexists then
      return i;
    end;
  end;
  return INITIATORS;
end;

function drain_completion() : 0..ENTRIES;
begin
  for x : entry_t do
    if entries[x].valid & entries[x].state = IN_FLIGHT then
      return x;
    end;
  end;
  return ENTRIES;
end;

procedure count_drain_clock();
begin
  if draining then
    assert drain_clocks < DRAIN_LIMIT "no progress after the inputs stopped";
    drain_clocks := drain_clocks + 1;
  end;
end;

startstate
  for i : initiator_t do
    for t : tag_t do
      for s : slice_t do
        holds_macro[i][t][s] := false;
        durable_macro[i][t][s] := false;
        reference_holds[i][t][s] := false;
        reference_durable[i][t][s] := false;
      end;
    end;
    tracker[i].open := 0;
    tracker[i].head := 0;
    tracker[i].oldest := 0;
    for s : slice_t do
      tracker[i].reported[s] := false;
    end;
  end;
  undefine close_queue;
  close_count := 0;
  undefine arbiter_report;
  arbiter_report.valid := false;
  undefine read_report;
  read_report.valid := false;
  undefine holds_rdata;
  undefine durable_rdata;
  undefine holds_written;
  holds_written.valid := false;
  undefine durable_written;
  durable_written.valid := false;

  for m : macro_t do
    for i : initiator_t do
      for b : bit_t do
        matrix[m][i][b] := false;
      end;
    end;
  end;
  for e : entry_t do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for i : initiator_t do
    initiators[i].closes := 0;
    initiators[i].count := 0;
    initiators[i].held := false;
    initiators[i].reported := false;
    initiators[i].count_load := false;
    initiators[i].status := IDLE;
    initiators[i].requeue := false;
    initiators[i].waiting := false;
    initiators[i].waiting_late := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine row_read;
  row_read.valid := false;
  undefine rows;
  row_count := 0;
  undefine pending_clear;
  pending_clear.valid := false;
  draining := false;
  drain_clocks := 0;
end;

-- Ledger, one clock: closes from two lanes, one report from the arbiter, one acknowledgment

ruleset close_lane0 : 0..INITIATORS; holds0 : 1..3; close_lane1 : 0..INITIATORS; holds1 : 1..3;
        report_initiator : 0..INITIATORS; report_slice : slice_t; acknowledge : 0..INITIATORS do
  rule "ledger clock"
    UNIT = UNIT_LEDGER
    & !(draining & unit_drained())
    & (close_lane0 < INITIATORS | holds0 = 1)
    & (close_lane1 < INITIATORS | holds1 = 1)
    & (report_initiator < INITIATORS | report_slice = 0)
    & (report_initiator = INITIATORS | report_allowed(report_initiator, report_slice))
    & (acknowledge = INITIATORS | tracker[acknowledge].oldest != tracker[acknowledge].head)
    & closes_fit(close_lane0, close_lane1)
    & (!draining | (close_lane0 = INITIATORS & close_lane1 = INITIATORS & acknowledge = INITIATORS
                    & report_initiator = drain_report_initiator() & report_slice = drain_report_slice()))
  ==>
  var
    i : initiator_t;
    t : tag_t;
    holds : slice_bits_t;
    durable : slice_bits_t;
    any : boolean;
    retire : boolean;
    write : ledger_write_t;
    next_holds_written : ledger_write_t;
    vector : slice_bits_t;
  begin
    -- Report stage: row read returned, bypass, retire
    undefine write;
    write.valid := false;
    if read_report.valid then
      i := read_report.initiator;
      t := tag_of(read_report.epoch);
      holds := holds_rdata[t];
      durable := durable_rdata[t];

      if !BUG_NO_QUEUE_BYPASS then
        if holds_written.valid & holds_written.initiator = i & holds_written.tag = t then
          holds := holds_written.data;
        end;
        for n : 0..CLOSE_QUEUE_DEPTH-1 do
          if n < close_count then
            if close_queue[n].initiator = i & tag_of(close_queue[n].epoch) = t then
              holds := close_queue[n].holds;
            end;
          end;
        end;
      end;
      if !BUG_NO_BYPASS then
        if durable_written.valid & durable_written.initiator = i & durable_written.tag = t then
          for s : slice_t do
            if durable_written.mask[s] then
              durable[s] := durable_written.data[s];
            end;
          end;
        end;
      end;

      assert read_report.epoch = tracker[i].head "report for an epoch not at the head";
      for s : slice_t do
        assert holds[s] = reference_holds[i][t][s] "ledger holds differ from the reference";
        assert durable[s] = reference_durable[i][t][s] "ledger durable bits differ from the reference";
      end;

      durable[read_report.slice] := true;
      any := false;
      retire := true;
      for s : slice_t do
        if holds[s] then
          any := true;
          if !durable[s] then
            retire := false;
          end;
        end;
      end;
      retire := retire & any;

      write.valid := true;
      write.initiator := i;
      write.tag := t;
      if retire & !BUG_NO_RETIRE_CLEAR then
        for s : slice_t do
          write.mask[s] := true;
          write.data[s] := false;
        end;
      else
        for s : slice_t do
          write.mask[s] := s = read_report.slice;
          write.data[s] := true;
        end;
      end;

      if retire then
        for s : slice_t do
          assert reference_durable[i][t][s] | s = read_report.slice | !reference_holds[i][t][s]
            "epoch retired before every holder reported";
          reference_durable[i][t][s] := false;
          reference_holds[i][t][s] := false;
          tracker[i].reported[s] := false;
        end;
        tracker[i].head := next_epoch(tracker[i].head);
      else
        reference_durable[i][t][read_report.slice] := true;
      end;
    end;

    -- Holds macro: the close queue drains one write a clock
    undefine next_holds_written;
    next_holds_written.valid := false;
    if close_count > 0 then
      next_holds_written.valid := true;
      next_holds_written.initiator := close_queue[0].initiator;
      next_holds_written.tag := tag_of(close_queue[0].epoch);
      for s : slice_t do
        next_holds_written.mask[s] := true;
      end;
      next_holds_written.data := close_queue[0].holds;
      close_count := close_count - 1;
      for n : 0..CLOSE_QUEUE_DEPTH-1 do
        if n < close_count then
          close_queue[n] := close_queue[n+1];
        end;
      end;
      undefine close_queue[close_count];
    end;

    -- Row read of the report in the arbiter register, old data on a write in the same clock
    if arbiter_report.valid then
      holds_rdata := holds_macro[arbiter_report.initiator];
      durable_rdata := durable_macro[arbiter_report.initiator];
    end;
    read_report := arbiter_report;

    -- Macro writes at the clock edge
    if next_holds_written.valid then
      holds_macro[next_holds_written.initiator][next_holds_written.tag] := next_holds_written.data;
    end;
    if write.valid then
      for s : slice_t do
        if write.mask[s] then
          durable_macro[write.initiator][write.tag][s] := write.data[s];
        end;
      end;
    end;
    holds_written := next_holds_written;
    durable_written := write;

    -- Closes from the tracker, lane 0 first
    if close_lane0 < INITIATORS then
      for s : slice_t do
        vector[s] := ((holds0 / (s = 0 ? 1 : 2)) % 2) = 1;
      end;
      push_close(close_lane0, vector);
    end;
    if close_lane1 < INITIATORS then
      for s : slice_t do
        vector[s] := ((holds1 / (s = 0 ? 1 : 2)) % 2) = 1;
      end;
      push_close(close_lane1, vector);
    end;

    -- Arbiter grants one report
    undefine arbiter_report;
    arbiter_report.valid := false;
    if report_initiator < INITIATORS then
      arbiter_report.valid := true;
      arbiter_report.initiator := report_initiator;
      arbiter_report.epoch := tracker[report_initiator].head;
      arbiter_report.slice := report_slice;
      tracker[report_initiator].reported[report_slice] := true;
    end;

    if acknowledge < INITIATORS then
      tracker[acknowledge].oldest := next_epoch(tracker[acknowledge].oldest);
    end;

    if !read_report.valid then
      undefine holds_rdata;
      undefine durable_rdata;
    end;
    count_drain_clock();
  end;
end;

-- Picker, one clock: one admission or close marker, one grant, one completion, media ready

ruleset admit : 0..INITIATORS; barrier : boolean; marker : 0..INITIATORS; grant : 0..INITIATORS;
        complete : 0..ENTRIES; media_ready : boolean do
  rule "picker clock"
    UNIT = UNIT_PICKER
    & !(draining & unit_drained())
    & (admit < INITIATORS | !barrier)
    & (marker = INITIATORS | (marker != admit & close_allowed(marker)))
    & (!barrier | close_allowed(admit))
    & (grant = INITIATORS | grant_allowed(grant))
    & (marker = INITIATORS | admit = INITIATORS)
    & (!draining | (admit = INITIATORS & marker = INITIATORS & media_ready
                    & grant = drain_grant() & complete = drain_completion()
                    & forall r : initiator_t do !report_ready(r) endforall))
    & (complete = ENTRIES | (entries[complete].valid & entries[complete].state = IN_FLIGHT))
  ==>
  var
    i : initiator_t;
    e : entry_t;
    found : boolean;
    picked : boolean;
    picked_entry : entry_t;
    emptied : boolean;
    emptied_initiator : initiator_t;
    admitted : boolean;
    admitted_entry : entry_t;
    admitted_granted : boolean;
    admitted_later : boolean;
    later_left : boolean;
    new_clear : clear_t;
    load : entry_bits_t;
    popcount : 0..ENTRIES;
    issue : boolean;
    issued : initiator_t;
    next_read : row_read_t;
    requesters : array [initiator_t] of boolean;
  begin
    -- A late waiting flag (BUG_LATE_WAITING) counts from the next clock
    for r : initiator_t do
      requesters[r] := false;
      if initiators[r].waiting_late then
        initiators[r].waiting := true;
        initiators[r].waiting_late := false;
      end;
    end;

    -- Pick: find-first-set over the head row register, cleared a clock later in the matrix
    undefine new_clear;
    new_clear.valid := false;
    picked := false;
    emptied := false;
    if row_count > 0 & media_ready then
      found := false;
      for x : entry_t do
        if !found & rows[0].bits[x] then
          found := true;
          picked_entry := x;
        end;
      end;
      assert found "empty row register";
      i := rows[0].initiator;
      assert entries[picked_entry].valid "release of a free entry";
      assert entries[picked_entry].state = BLOCKED "entry released twice";
      assert entries[picked_entry].initiator = i "release under the wrong initiator";
      assert entries[picked_entry].ahead = 0 "release before its epoch was granted";
      picked := true;
      entries[picked_entry].state := IN_FLIGHT;
      rows[0].bits[picked_entry] := false;
      new_clear.valid := true;
      new_clear.entry := picked_entry;
      new_clear.initiator := i;

      if forall x : entry_t do !rows[0].bits[x] endforall then
        emptied := true;
        emptied_initiator := i;
        row_count := row_count - 1;
        for r : 0..ROW_DEPTH-1 do
          if r < row_count then
            rows[r] := rows[r+1];
          end;
        end;
        undefine rows[row_count];
      end;
    end;

    -- Completion in any order
    if complete < ENTRIES then
      i := entries[complete].initiator;
      assert entries[complete].ahead = 0 "completion outside the granted epoch";
      assert initiators[i].count > 0 "completion not counted";
      initiators[i].count := initiators[i].count - 1;
      undefine entries[complete];
      entries[complete].valid := false;
    end;

    -- Admission, kept out of the macro that the registered clear writes this clock
    admitted := false;
    admitted_granted := false;
    admitted_later := false;
    if admit < INITIATORS then
      for x : entry_t do
        if !admitted & !entries[x].valid & x != complete
           & (BUG_ALLOC_INTO_CLEARED_MACRO | !pending_clear.valid | macro_of(x) != macro_of(pending_clear.entry)) then
          admitted := true;
          admitted_entry := x;
        end;
      end;
    end;
    if admitted then
      i := admit;
      assert !pending_clear.valid | macro_of(admitted_entry) != macro_of(pending_clear.entry) "two writes to one matrix macro";
      entries[admitted_entry].valid := true;
      entries[admitted_entry].initiator := i;
      entries[admitted_entry].ahead := initiators[i].closes;
      entries[admitted_entry].state := BLOCKED;
      if initiators[i].closes > 0 then
        admitted_later := true;
        if BUG_LATE_WAITING then
          initiators[i].waiting_late := true;
        else
          initiators[i].waiting := true;
        end;
      end;
      if initiators[i].closes = 0 then
        admitted_granted := true;
        initiators[i].held := true;
        if !initiators[i].count_load then
          initiators[i].count := initiators[i].count + 1;
        end;
        if initiators[i].status = IDLE then
          requesters[i] := true;
        elsif initiators[i].status = HELD then
          if BUG_EARLY_REQUEUE then
            requesters[i] := true;
          else
            initiators[i].requeue := true;
          end;
        end;
      end;
      if barrier then
        initiators[i].closes := initiators[i].closes + 1;
      end;
    end;

    -- Close marker
    if marker < INITIATORS then
      initiators[marker].closes := initiators[marker].closes + 1;
    end;

    -- Row load: masked row registered, with the admissions that the read missed
    if row_read.valid then
      i := row_read.initiator;
      popcount := 0;
      for x : entry_t do
        load[x] := row_read.data[x];
        if !BUG_NO_READ_OR then
          load[x] := load[x] | row_read.missed[x] | (admitted & x = admitted_entry & admit = i);
        end;
        load[x] := load[x] & entries[x].valid & entries[x].state = BLOCKED & entries[x].initiator = i
                   & (BUG_OR_ANY_EPOCH | entries[x].ahead = 0);
        if load[x] then
          popcount := popcount + 1;
        end;
      end;
      if initiators[i].count_load then
        initiators[i].count := popcount;
        initiators[i].held := initiators[i].held | popcount > 0;
        initiators[i].count_load := false;

        -- The grant's read keeps the waiting flag for writes of a later epoch
        -- in its row or admitted since it issued
        later_left := admitted_later & admit = i;
        for x : entry_t do
          if (row_read.data[x] | (!BUG_WAITING_MISSES_ADMISSION & row_read.missed[x]))
             & entries[x].valid & entries[x].state = BLOCKED & entries[x].initiator = i & entries[x].ahead > 0 then
            later_left := true;
          end;
        end;
        initiators[i].waiting := later_left;
      end;
      if popcount > 0 then
        assert row_count < ROW_DEPTH "row register overflow";
        rows[row_count].initiator := i;
        rows[row_count].bits := load;
        row_count := row_count + 1;
        initiators[i].status := HELD;
      else
        initiators[i].status := IDLE;
        if initiators[i].requeue then
          initiators[i].requeue := false;
          requesters[i] := true;
        end;
      end;
    end;

    -- Snapshot done: tail requeue if writes came in while it was held
    if emptied then
      if initiators[emptied_initiator].requeue | (admitted_granted & admit = emptied_initiator) then
        initiators[emptied_initiator].requeue := false;
        requesters[emptied_initiator] := true;
      elsif initiators[emptied_initiator].status = HELD & !requesters[emptied_initiator] then
        initiators[emptied_initiator].status := IDLE;
      end;
    end;

    -- Grant from the top
    if grant < INITIATORS then
      i := grant;
      for x : entry_t do
        if entries[x].valid & entries[x].initiator = i then
          assert entries[x].ahead > 0 "grant with a write of the previous epoch";
          entries[x].ahead := entries[x].ahead - 1;
        end;
      end;
      initiators[i].closes := initiators[i].closes - 1;
      initiators[i].reported := false;
      initiators[i].held := false;
      initiators[i].count := 0;

      -- Only an initiator with writes waiting for this grant needs the row
      -- read and the count from it
      if initiators[i].waiting then
        initiators[i].count_load := true;
        if initiators[i].status = IDLE then
          requesters[i] := true;
        end;
      end;
    end;

    -- New requests join the queue, which is bypassed when empty
    for r : initiator_t do
      if requesters[r] & initiators[r].status != QUEUED & initiators[r].status != READING then
        enqueue(r);
      end;
    end;

    -- Row read issue, when a row register will be free for it
    undefine next_read;
    next_read.valid := false;
    issue := queue_count > 0 & row_count < ROW_DEPTH;
    if issue then
      issued := queue[0];
      queue_count := queue_count - 1;
      for q : 0..INITIATORS-1 do
        if q < queue_count then
          queue[q] := queue[q+1];
        end;
      end;
      undefine queue[queue_count];
      initiators[issued].status := READING;
      next_read.valid := true;
      next_read.initiator := issued;
      for x : entry_t do
        next_read.data[x] := matrix[macro_of(x)][issued][bit_of(x)];
        next_read.missed[x] := admitted & x = admitted_entry & admit = issued;
      end;
    end;
    row_read := next_read;

    -- Matrix writes at the clock edge
    if pending_clear.valid then
      matrix[macro_of(pending_clear.entry)][pending_clear.initiator][bit_of(pending_clear.entry)] := false;
    end;
    if admitted then
      matrix[macro_of(admitted_entry)][admit][bit_of(admitted_entry)] := true;
    end;
    pending_clear := new_clear;
    count_drain_clock();
  end;
end;

-- Durable report and grant conditions of the picker's environment

ruleset i : initiator_t do
  rule "slice reports durable"
    UNIT = UNIT_PICKER & report_ready(i)
  ==>
  begin
    for x : entry_t do
      assert !(entries[x].valid & entries[x].initiator = i & entries[x].ahead = 0)
        "durable report with a write not completed";
    end;
    initiators[i].reported := true;
  end;
end;

-- Properties

invariant "matrix bit exact"
  UNIT = UNIT_PICKER ->
  forall x : entry_t do forall i : initiator_t do
    matrix[macro_of(x)][i][bit_of(x)]
    = ((entries[x].valid & entries[x].initiator = i & entries[x].state = BLOCKED)
       | (pending_clear.valid & pending_clear.entry = x & pending_clear.initiator = i))
  endforall endforall;

invariant "initiator queued at most once"
  UNIT = UNIT_PICKER ->
  forall i : initiator_t do queued_anywhere(i) <= 1 endforall;

-- Deadlock: once the inputs stop and the environment is fair, everything must drain
-- within DRAIN_LIMIT clocks.

rule "inputs stop"
  !draining & !unit_drained()
==>
begin
  draining := true;
end;

rule "inputs resume"
  draining & unit_drained()
==>
begin
  draining := false;
  drain_clocks := 0;
end;
