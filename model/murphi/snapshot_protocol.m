-- snapshot protocol of both lanes at the message level

const
  LANES: 2;
  INSTRUMENTS: 3;
  QUEUE_DEPTH: 2;
  COPY_QUEUE_DEPTH: 2;
  EPOCHS_COVERED: 5;

  -- deliberate faults, each false in the checked model
  ALIAS_FAULT: false;
  EARLY_DONE_FAULT: false;

type
  epoch_t: 0 .. 3;
  lane_t: 0 .. LANES - 1;
  instrument_t: 0 .. INSTRUMENTS - 1;
  lag_t: -QUEUE_DEPTH .. 1;
  set_t: 0 .. 1;
  set_state_t: enum { DRAINED, FILLING, FULL };

  update_t: record
    instrument: instrument_t;
    tag: epoch_t;
  end;

  copy_t: record
    instrument: instrument_t;
    exact: boolean;
    snapshot: epoch_t;
  end;

  update_queue_t: record
    count: 0 .. QUEUE_DEPTH;
    entry: array [0 .. QUEUE_DEPTH - 1] of update_t;
  end;

  copy_queue_t: record
    count: 0 .. COPY_QUEUE_DEPTH;
    entry: array [0 .. COPY_QUEUE_DEPTH - 1] of copy_t;
  end;

  sweep_op_t: record
    busy: boolean;
    instrument: instrument_t;
  end;

  buffer_write_t: record
    busy: boolean;
    copy: copy_t;
  end;

var
  -- snapshot control
  epoch: epoch_t;
  snap_open: boolean;
  snap_epoch: epoch_t;
  fill_set: set_t;
  set_state: array [set_t] of set_state_t;
  lane_done: array [lane_t] of boolean;

  -- lanes
  copied: array [instrument_t] of epoch_t;
  modified: array [instrument_t] of epoch_t;
  queue: array [lane_t] of update_queue_t;
  sweep: array [lane_t] of sweep_op_t;

  -- copy path and filling set
  copy_queue: array [lane_t] of copy_queue_t;
  buffer_write: buffer_write_t;
  present: array [instrument_t] of boolean;

  -- reference book and environment
  changed: array [instrument_t] of boolean;
  expected: array [instrument_t] of boolean;
  lag: array [instrument_t] of lag_t;
  ticks: 0 .. EPOCHS_COVERED;
  frozen: boolean;

function lane_of(i: instrument_t): lane_t;
begin
  return i % LANES;
end;

function prev(e: epoch_t): epoch_t;
begin
  return (e + 3) % 4;
end;

function next(e: epoch_t): epoch_t;
begin
  return (e + 1) % 4;
end;

function dirty(i: instrument_t): boolean;
begin
  return copied[i] != modified[i];
end;

function dirty_for_snapshot(i: instrument_t): boolean;
begin
  return snap_open & dirty(i) & modified[i] = snap_epoch;
end;

function tagged_waiting(l: lane_t; e: epoch_t): boolean;
begin
  for k: 0 .. QUEUE_DEPTH - 1 do
    if k < queue[l].count then
      if queue[l].entry[k].tag = e then
        return true;
      end;
    end;
  end;
  return false;
end;

function queued(i: instrument_t): 0 .. QUEUE_DEPTH;
var n: 0 .. QUEUE_DEPTH;
begin
  n := 0;
  for k: 0 .. QUEUE_DEPTH - 1 do
    if k < queue[lane_of(i)].count then
      if queue[lane_of(i)].entry[k].instrument = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function lane_condition(l: lane_t): boolean;
begin
  if !snap_open | sweep[l].busy then
    return false;
  end;
  if !EARLY_DONE_FAULT & tagged_waiting(l, snap_epoch) then
    return false;
  end;
  for i: instrument_t do
    if lane_of(i) = l & dirty_for_snapshot(i) then
      return false;
    end;
  end;
  return true;
end;

function copy_path_empty(): boolean;
begin
  return copy_queue[0].count = 0 & copy_queue[1].count = 0 & !buffer_write.busy;
end;

function quiet(): boolean;
begin
  return !snap_open & queue[0].count = 0 & queue[1].count = 0
       & !sweep[0].busy & !sweep[1].busy & copy_path_empty();
end;

-- update copies when its entry is dirty and one epoch behind the tag
function update_copies(i: instrument_t; t: epoch_t): boolean;
begin
  if ALIAS_FAULT & modified[i] = t then
    return false;
  end;
  return dirty(i) & modified[i] = prev(t);
end;

procedure push_copy(l: lane_t; i: instrument_t; s: epoch_t);
begin
  assert "copy queue overflow" copy_queue[l].count < COPY_QUEUE_DEPTH;
  copy_queue[l].entry[copy_queue[l].count].instrument := i;
  copy_queue[l].entry[copy_queue[l].count].exact := !isundefined(lag[i]) & lag[i] = 0;
  copy_queue[l].entry[copy_queue[l].count].snapshot := s;
  copy_queue[l].count := copy_queue[l].count + 1;
end;

startstate "reset"
begin
  epoch := 0;
  snap_open := false;
  undefine snap_epoch;
  fill_set := 1;
  for s: set_t do
    set_state[s] := DRAINED;
  end;
  for l: lane_t do
    lane_done[l] := false;
    queue[l].count := 0;
    undefine queue[l].entry;
    sweep[l].busy := false;
    undefine sweep[l].instrument;
    copy_queue[l].count := 0;
    undefine copy_queue[l].entry;
  end;
  buffer_write.busy := false;
  undefine buffer_write.copy;
  for i: instrument_t do
    copied[i] := 0;
    modified[i] := 0;
    present[i] := false;
    changed[i] := false;
    expected[i] := false;
    undefine lag[i];
  end;
  ticks := 0;
  frozen := false;
end;

-- update accepted at the lane port
ruleset i: instrument_t do
  rule "accept update"
    !frozen & queue[lane_of(i)].count < QUEUE_DEPTH
  ==>
  var l: lane_t;
  begin
    l := lane_of(i);
    queue[l].entry[queue[l].count].instrument := i;
    queue[l].entry[queue[l].count].tag := epoch;
    queue[l].count := queue[l].count + 1;
    changed[i] := true;
  end;
end;

-- accepted tick closes the epoch
rule "accept tick"
  !frozen & !snap_open & set_state[1 - fill_set] = DRAINED
==>
begin
  fill_set := 1 - fill_set;
  set_state[fill_set] := FILLING;
  snap_epoch := epoch;
  epoch := next(epoch);
  snap_open := true;
  for l: lane_t do
    lane_done[l] := false;
  end;
  for i: instrument_t do
    expected[i] := changed[i];
    if changed[i] then
      lag[i] := -queued(i);
    end;
    changed[i] := false;
    present[i] := false;
  end;
  if ticks < EPOCHS_COVERED then
    ticks := ticks + 1;
  end;
end;

-- oldest update of the lane at D
ruleset l: lane_t do
  rule "update at D"
    queue[l].count > 0
    & (copy_queue[l].count < COPY_QUEUE_DEPTH
       | !update_copies(queue[l].entry[0].instrument, queue[l].entry[0].tag))
  ==>
  var i: instrument_t;
      t: epoch_t;
  begin
    i := queue[l].entry[0].instrument;
    t := queue[l].entry[0].tag;
    assert "update tag is neither the current nor the open epoch"
      t = epoch | (snap_open & t = snap_epoch);
    assert "dirty entry not one epoch behind" !dirty(i) | copied[i] = prev(modified[i]);

    if update_copies(i, t) then
      assert "pre-merge copy without its open snapshot" snap_open & snap_epoch = prev(t);
      push_copy(l, i, prev(t));
      copied[i] := prev(t);
      modified[i] := t;
      cover "pre-merge copy" true;
    elsif ALIAS_FAULT & modified[i] = t then
    elsif !dirty(i) then
      if modified[i] = t then
        cover "clean entry whose modified epoch equals the tag, after a full wrap" ticks = EPOCHS_COVERED;
      end;
      copied[i] := prev(t);
      modified[i] := t;
    elsif modified[i] = t then
    else
      error "update meets an entry dirty for another epoch";
    end;

    if t != epoch then
      cover "update of the closed epoch reaches D after the tick" true;
    end;
    if !isundefined(lag[i]) then
      if lag[i] < 1 then
        lag[i] := lag[i] + 1;
      end;
    end;

    for k: 0 .. QUEUE_DEPTH - 2 do
      queue[l].entry[k] := queue[l].entry[k + 1];
    end;
    undefine queue[l].entry[QUEUE_DEPTH - 1];
    queue[l].count := queue[l].count - 1;
    if queue[l].count = 0 then
      undefine queue[l].entry;
    end;
  end;
end;

-- sweeper picks a dirty instrument once no update of the snapshot waits
ruleset i: instrument_t do
  rule "sweeper start"
    !sweep[lane_of(i)].busy & dirty_for_snapshot(i)
    & !tagged_waiting(lane_of(i), snap_epoch)
  ==>
  begin
    sweep[lane_of(i)].busy := true;
    sweep[lane_of(i)].instrument := i;
  end;
end;

ruleset l: lane_t do
  rule "sweeper op at D"
    sweep[l].busy & copy_queue[l].count < COPY_QUEUE_DEPTH
  ==>
  var i: instrument_t;
  begin
    i := sweep[l].instrument;
    assert "sweeper op outside an open snapshot" snap_open;
    if dirty_for_snapshot(i) then
      push_copy(l, i, snap_epoch);
      copied[i] := snap_epoch;
      cover "sweeper copy" true;
    else
      cover "sweeper op finds its entry already copied" true;
    end;
    sweep[l].busy := false;
    undefine sweep[l].instrument;
  end;
end;

-- copy arbiter and buffer write
ruleset l: lane_t do
  rule "arbiter takes a copy"
    !buffer_write.busy & copy_queue[l].count > 0
  ==>
  begin
    buffer_write.busy := true;
    buffer_write.copy := copy_queue[l].entry[0];
    for k: 0 .. COPY_QUEUE_DEPTH - 2 do
      copy_queue[l].entry[k] := copy_queue[l].entry[k + 1];
    end;
    undefine copy_queue[l].entry[COPY_QUEUE_DEPTH - 1];
    copy_queue[l].count := copy_queue[l].count - 1;
    if copy_queue[l].count = 0 then
      undefine copy_queue[l].entry;
    end;
  end;
end;

rule "buffer appends the record"
  buffer_write.busy
==>
var i: instrument_t;
begin
  i := buffer_write.copy.instrument;
  assert "copy into a closed snapshot"
    snap_open & set_state[fill_set] = FILLING & buffer_write.copy.snapshot = snap_epoch;
  assert "instrument copied twice into one snapshot" !present[i];
  assert "instrument not modified in the epoch" expected[i];
  assert "record differs from the book at the tick" buffer_write.copy.exact;
  present[i] := true;
  undefine lag[i];
  buffer_write.busy := false;
  undefine buffer_write.copy;
end;

-- completion
ruleset l: lane_t do
  rule "lane done"
    !lane_done[l] & lane_condition(l)
  ==>
  begin
    lane_done[l] := true;
  end;
end;

rule "snapshot complete"
  snap_open & lane_done[0] & lane_done[1] & copy_path_empty()
==>
begin
  for i: instrument_t do
    assert "snapshot misses a modified instrument" present[i] = expected[i];
    present[i] := false;
    expected[i] := false;
  end;
  if forall i: instrument_t do !expected[i] end then
    cover "snapshot without records" true;
  end;
  set_state[fill_set] := FULL;
  snap_open := false;
  undefine snap_epoch;
  for l: lane_t do
    lane_done[l] := false;
  end;
end;

ruleset s: set_t do
  rule "drain finishes"
    set_state[s] = FULL
  ==>
  begin
    set_state[s] := DRAINED;
  end;
end;

-- input stops and resumes
rule "stop input"
  !frozen
==>
begin
  frozen := true;
end;

rule "resume input"
  frozen & quiet()
==>
begin
  frozen := false;
end;

invariant "dirty entry is one epoch behind"
  forall i: instrument_t do !dirty(i) | copied[i] = prev(modified[i]) end;

invariant "dirty entry belongs to the current or the open epoch"
  forall i: instrument_t do
    !dirty(i) | modified[i] = epoch | (snap_open & modified[i] = snap_epoch)
  end;

invariant "open snapshot holds the epoch just closed"
  !snap_open | snap_epoch = prev(epoch);

invariant "one filling set exactly while open"
  snap_open = (set_state[fill_set] = FILLING) & set_state[1 - fill_set] != FILLING;

invariant "lane done stays true"
  forall l: lane_t do !lane_done[l] | lane_condition(l) end;

cover "five epochs" ticks = EPOCHS_COVERED & quiet();

liveness "every snapshot completes once input stops" frozen & quiet();
