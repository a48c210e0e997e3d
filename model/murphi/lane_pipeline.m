-- one update lane, cycle by cycle

const
  INSTRUMENTS: 3;
  FWD_DEPTH: 2;
  COPY_QUEUE_DEPTH: 2;

  -- deliberate faults, each false in the checked model
  LATE_WINDOW_LOAD: false;
  EARLY_FREE_FAULT: false;
  RESERVATION_FAULT: false;
  UNGATED_DONE_FAULT: false;

type
  epoch_t: 0 .. 3;
  phase_t: 0 .. 3;
  instrument_t: 0 .. INSTRUMENTS - 1;
  entry_t: 0 .. FWD_DEPTH - 1;
  age_t: 0 .. 7;
  -- records are held as their distance from the newest merge of the instrument
  stale_t: 0 .. 2;
  lag_t: -3 .. 1;
  kind_t: enum { EMPTY, UPDATE, SWEEP };
  control_t: enum { NONE, TICK, FINISH };

  ingress_t: record
    valid: boolean;
    instrument: instrument_t;
    tag: epoch_t;
    age: age_t;
  end;

  op_t: record
    kind: kind_t;
    instrument: instrument_t;
    tag: epoch_t;
    follower: boolean;
    copy: boolean;
    hit: entry_t;
    data: stale_t;
    age: age_t;
  end;

  write_t: record
    valid: boolean;
    instrument: instrument_t;
    age: age_t;
  end;

  window_entry_t: record
    valid: boolean;
    instrument: instrument_t;
    data: stale_t;
    loaded: boolean;
  end;

  result_t: record
    valid: boolean;
    instrument: instrument_t;
    data: stale_t;
    even_slot: boolean;
  end;

var
  phase: phase_t;
  reserve: boolean;
  ingress: ingress_t;
  decode: op_t;
  merge: op_t;
  write2: write_t;
  write3: write_t;
  result: result_t;
  window: array [entry_t] of window_entry_t;
  macro: array [instrument_t] of stale_t;
  copied: array [instrument_t] of epoch_t;
  modified: array [instrument_t] of epoch_t;
  copy_count: 0 .. COPY_QUEUE_DEPTH;
  served_last: boolean;

  epoch: epoch_t;
  snap_open: boolean;
  was_open: boolean;
  snap_epoch: epoch_t;
  lane_done: boolean;

  -- reference
  changed: array [instrument_t] of boolean;
  expected: array [instrument_t] of boolean;
  taken: array [instrument_t] of boolean;
  lag: array [instrument_t] of lag_t;

function prev(e: epoch_t): epoch_t;
begin
  return (e + 3) % 4;
end;

function next(e: epoch_t): epoch_t;
begin
  return (e + 1) % 4;
end;

function even(p: phase_t): boolean;
begin
  return p % 2 = 0;
end;

function dirty_for_snapshot(i: instrument_t): boolean;
begin
  return snap_open & copied[i] != modified[i] & modified[i] = snap_epoch;
end;

function reserved_ahead(k: 1 .. 3): boolean;
begin
  return (phase + k) % 4 = 0 & reserve;
end;

function update_ahead_of_merge(e: epoch_t): boolean;
begin
  if ingress.valid then
    if ingress.tag = e then
      return true;
    end;
  end;
  if decode.kind = UPDATE then
    if decode.tag = e then
      return true;
    end;
  end;
  return false;
end;

function sweeper_has_work(): boolean;
begin
  if !snap_open | !was_open then
    return false;
  end;
  if ingress.valid then
    if ingress.tag = snap_epoch then
      return false;
    end;
  end;
  return exists i: instrument_t do dirty_for_snapshot(i) end;
end;

-- the ingress op moves to D at the next cycle
function ingress_enters(): boolean;
begin
  if !ingress.valid then
    return false;
  end;
  if even(phase) then
    if decode.kind = UPDATE & !decode.follower then
      return decode.instrument = ingress.instrument;
    end;
    return false;
  end;
  return !reserved_ahead(1);
end;

function sweeper_enters(): boolean;
begin
  return !even(phase) & !ingress_enters() & sweeper_has_work();
end;

function ready(): boolean;
begin
  if ingress.valid & !ingress_enters() then
    return false;
  end;
  if RESERVATION_FAULT then
    return true;
  end;
  if even(phase) then
    return !reserved_ahead(2);
  end;
  return !reserved_ahead(3);
end;

function lane_condition(): boolean;
begin
  if UNGATED_DONE_FAULT then
  elsif !snap_open then
    return false;
  end;
  if update_ahead_of_merge(snap_epoch) | decode.kind = SWEEP then
    return false;
  end;
  if merge.kind != EMPTY then
    if merge.copy then
      return false;
    end;
  end;
  for i: instrument_t do
    if copied[i] != modified[i] & modified[i] = snap_epoch then
      return false;
    end;
  end;
  return true;
end;

function entry_of(i: instrument_t): 0 .. FWD_DEPTH;
begin
  for k: entry_t do
    if window[k].valid then
      if window[k].instrument = i then
        return k;
      end;
    end;
  end;
  return FWD_DEPTH;
end;

function unmerged(i: instrument_t): 0 .. 3;
var n: 0 .. 3;
begin
  n := 0;
  if ingress.valid then
    if ingress.instrument = i then
      n := n + 1;
    end;
  end;
  if decode.kind = UPDATE then
    if decode.instrument = i then
      n := n + 1;
    end;
  end;
  if merge.kind = UPDATE then
    if merge.instrument = i then
      n := n + 1;
    end;
  end;
  return n;
end;

function older(s: stale_t): stale_t;
begin
  if s = 2 then
    return 2;
  end;
  return s + 1;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := EMPTY;
end;

-- epoch table read-modify-write at D
procedure decode_table();
var i: instrument_t;
    t: epoch_t;
begin
  i := decode.instrument;
  assert "dirty entry not one epoch behind"
    copied[i] = modified[i] | copied[i] = prev(modified[i]);
  decode.copy := false;
  if decode.kind = UPDATE then
    t := decode.tag;
    assert "update tag is neither the current nor the open epoch"
      t = epoch | (snap_open & t = snap_epoch);
    if copied[i] = modified[i] then
      copied[i] := prev(t);
      modified[i] := t;
    elsif modified[i] = prev(t) then
      assert "pre-merge copy without its open snapshot" snap_open & snap_epoch = prev(t);
      decode.copy := true;
      copied[i] := prev(t);
      modified[i] := t;
      if decode.follower then
        cover "odd-cycle update makes the pre-merge copy" true;
      end;
    elsif modified[i] = t then
    else
      error "update meets an entry dirty for another epoch";
    end;
  else
    assert "sweeper op outside an open snapshot" snap_open;
    if dirty_for_snapshot(i) then
      decode.copy := true;
      copied[i] := snap_epoch;
      if phase = 0 then
        cover "sweeper copy in its reserved slot" true;
      end;
    else
      cover "sweeper op finds its entry already copied" true;
    end;
  end;
end;

startstate "init done"
begin
  phase := 0;
  reserve := false;
  undefine ingress;
  ingress.valid := false;
  clear_op(decode);
  clear_op(merge);
  undefine write2;
  write2.valid := false;
  undefine write3;
  write3.valid := false;
  undefine result;
  result.valid := false;
  for k: entry_t do
    undefine window[k];
    window[k].valid := false;
  end;
  for i: instrument_t do
    macro[i] := 0;
    copied[i] := 0;
    modified[i] := 0;
    changed[i] := false;
    expected[i] := false;
    taken[i] := false;
    undefine lag[i];
  end;
  copy_count := 0;
  served_last := false;
  epoch := 0;
  snap_open := false;
  was_open := false;
  snap_epoch := 3;
  lane_done := false;
end;

-- input 0 offers nothing, input n offers instrument n-1
ruleset input: 0 .. INSTRUMENTS; control: control_t;
        pick: instrument_t; rival: boolean do
  rule "cycle"
    (control != TICK | !snap_open)
    & (control != FINISH | (snap_open & lane_done & copy_count = 0))
    & (sweeper_enters() ? dirty_for_snapshot(pick) : pick = 0)
    & (copy_count > 0 | !rival)
  ==>
  var accept: boolean;
      enters: boolean;
      sweeps: boolean;
      done_next: boolean;
      reserve_next: boolean;
      read: boolean;
      wrote: boolean;
      selected: stale_t;
      copies: 0 .. 2;
      i: instrument_t;
      k: 0 .. FWD_DEPTH;
      allocated: 0 .. FWD_DEPTH;
      keep: boolean;
      new_write3: write_t;
      offered: instrument_t;
      tick: boolean;
      finish: boolean;
      open_now: boolean;
  begin
    open_now := snap_open;
    tick := control = TICK;
    finish := control = FINISH;
    -- decisions from registers
    accept := input > 0 & ready();
    if accept then
      offered := input - 1;
    end;
    enters := ingress_enters();
    sweeps := sweeper_enters();
    done_next := lane_condition();
    reserve_next := sweeper_has_work();
    read := false;
    wrote := false;
    copies := 0;
    allocated := FWD_DEPTH;

    -- D: table and read
    if decode.kind != EMPTY then
      assert "odd-cycle op is not an update" even(phase) | decode.kind = UPDATE;
      assert "update reaches D late" decode.kind = SWEEP | decode.age <= 3;
      decode_table();
      k := entry_of(decode.instrument);
      if k < FWD_DEPTH then
        decode.hit := k;
      else
        assert "odd-cycle update misses the window" !decode.follower;
        read := true;
        decode.data := macro[decode.instrument];
        if decode.kind = UPDATE then
          for e: entry_t do
            if allocated = FWD_DEPTH & !window[e].valid then
              allocated := e;
            end;
          end;
          assert "window full" allocated < FWD_DEPTH;
        end;
      end;
    end;

    -- F: newest record, copy, merge
    if merge.kind != EMPTY then
      i := merge.instrument;
      if merge.follower then
        assert "odd-cycle update without the result register"
          result.valid & result.instrument = i;
        selected := result.data;
      elsif result.valid & result.instrument = i then
        selected := result.data;
        cover "record from the result register" true;
      elsif !isundefined(merge.hit) then
        assert "hit entry left the window"
          window[merge.hit].valid & window[merge.hit].instrument = i & window[merge.hit].loaded;
        selected := window[merge.hit].data;
        cover "record from a window entry" true;
      else
        selected := merge.data;
      end;
      assert "record at F is not the newest" selected = 0;

      if merge.copy then
        assert "copy into a closed snapshot" snap_open;
        assert "instrument copied twice" !taken[i];
        assert "copy of an instrument not modified in the epoch" expected[i];
        assert "copy differs from the book at the tick" lag[i] = 0;
        taken[i] := true;
        undefine lag[i];
        copies := copies + 1;
      end;

      if merge.kind = UPDATE then
        macro[i] := older(macro[i]);
        for e: entry_t do
          if window[e].valid then
            if window[e].instrument = i & window[e].loaded then
              window[e].data := older(window[e].data);
            end;
          end;
        end;
        if result.valid then
          if result.instrument = i then
            result.data := older(result.data);
          end;
        end;
        if decode.kind != EMPTY & !isundefined(decode.data) then
          if decode.instrument = i then
            decode.data := older(decode.data);
          end;
        end;
        if !isundefined(lag[i]) then
          if lag[i] < 1 then
            lag[i] := lag[i] + 1;
          end;
        end;
      end;
    end;
    assert "more than one copy leaves the lane in a cycle" copies <= 1;

    -- W: whole record from the window
    if write3.valid then
      assert "write-back in an even cycle" !even(phase);
      assert "write-back later than six cycles after acceptance" write3.age <= 6;
      k := entry_of(write3.instrument);
      assert "write-back finds no window entry" k < FWD_DEPTH;
      assert "write-back finds no window entry" window[k].loaded;
      macro[write3.instrument] := window[k].data;
      wrote := true;
    end;
    assert "read and write in one cycle" !(read & wrote);

    -- window load at the edge that ends F, or from the result register one cycle later
    if LATE_WINDOW_LOAD then
      if result.valid then
        k := entry_of(result.instrument);
        assert "result finds no window entry" k < FWD_DEPTH;
        window[k].data := result.data;
        window[k].loaded := true;
      end;
    elsif merge.kind = UPDATE then
      k := entry_of(merge.instrument);
      assert "merge finds no window entry" k < FWD_DEPTH;
      window[k].data := 0;
      window[k].loaded := true;
    end;

    -- window entries valid in the next cycle
    for e: entry_t do
      if window[e].valid then
        keep := false;
        if decode.kind != EMPTY then
          if decode.instrument = window[e].instrument then
            keep := true;
          end;
        end;
        if merge.kind = UPDATE then
          if merge.instrument = window[e].instrument then
            keep := true;
          end;
        end;
        if !EARLY_FREE_FAULT & result.valid then
          if result.even_slot & result.instrument = window[e].instrument then
            keep := true;
          end;
        end;
        if !keep then
          assert "window entry freed before its record landed"
            window[e].loaded & macro[window[e].instrument] = window[e].data;
          undefine window[e];
          window[e].valid := false;
        end;
      end;
    end;
    if allocated < FWD_DEPTH then
      window[allocated].valid := true;
      window[allocated].instrument := decode.instrument;
      window[allocated].loaded := false;
      undefine window[allocated].data;
    end;
    if FWD_DEPTH > 1 then
      cover "two window entries in use" window[0].valid & window[1].valid;
    end;

    if merge.kind = UPDATE then
      result.valid := true;
      result.instrument := merge.instrument;
      result.data := 0;
      result.even_slot := !merge.follower;
    else
      undefine result;
      result.valid := false;
    end;

    -- copy queue toward the arbiter
    if copy_count > 0 then
      if !rival | !served_last then
        copy_count := copy_count - 1;
        served_last := true;
      else
        served_last := false;
      end;
    else
      served_last := false;
    end;
    if copies > 0 then
      assert "copy queue overflow" copy_count < COPY_QUEUE_DEPTH;
      copy_count := copy_count + 1;
    end;

    -- write pipeline
    undefine new_write3;
    new_write3.valid := false;
    if write2.valid then
      new_write3 := write2;
      new_write3.age := write2.age + 1;
      if merge.kind = UPDATE & merge.follower then
        assert "odd-cycle update without its write" merge.instrument = write2.instrument;
        if merge.age + 1 > new_write3.age then
          new_write3.age := merge.age + 1;
        end;
      end;
    else
      assert "odd-cycle update without its write" !(merge.kind = UPDATE & merge.follower);
    end;
    write3 := new_write3;
    undefine write2;
    write2.valid := false;
    if merge.kind = UPDATE & !merge.follower then
      write2.valid := true;
      write2.instrument := merge.instrument;
      write2.age := merge.age + 1;
    end;

    -- F and D advance
    merge := decode;
    if merge.kind != EMPTY then
      merge.age := decode.age + 1;
    end;
    clear_op(decode);
    if enters then
      decode.kind := UPDATE;
      decode.instrument := ingress.instrument;
      decode.tag := ingress.tag;
      decode.follower := even(phase);
      decode.age := ingress.age + 1;
      undefine ingress;
      ingress.valid := false;
    elsif sweeps then
      decode.kind := SWEEP;
      decode.instrument := pick;
      decode.follower := false;
      decode.age := 0;
    end;
    if ingress.valid then
      assert "update waits in the ingress register past its slot" ingress.age < 2;
      ingress.age := ingress.age + 1;
    end;

    -- port
    if accept then
      assert "ingress overrun" !ingress.valid;
      ingress.valid := true;
      ingress.instrument := offered;
      ingress.tag := epoch;
      ingress.age := 1;
      changed[offered] := true;
    end;

    -- snapshot control
    if finish then
      for j: instrument_t do
        assert "snapshot misses a modified instrument" taken[j] = expected[j];
        expected[j] := false;
        taken[j] := false;
      end;
      snap_open := false;
    end;
    if tick then
      snap_epoch := epoch;
      epoch := next(epoch);
      snap_open := true;
      for j: instrument_t do
        expected[j] := changed[j];
        if changed[j] then
          lag[j] := -unmerged(j);
        end;
        changed[j] := false;
        taken[j] := false;
      end;
    end;
    lane_done := done_next;
    was_open := open_now;
    if phase = 0 then
      reserve := reserve_next;
    end;
    phase := (phase + 1) % 4;
  end;
end;

invariant "one window entry per instrument"
  forall e: entry_t do forall f: entry_t do
    e = f | !window[e].valid | !window[f].valid | window[e].instrument != window[f].instrument
  end end;

invariant "record newer than the macro has its write scheduled"
  forall e: entry_t do
    !window[e].valid | !window[e].loaded | window[e].data = macro[window[e].instrument]
    | (write2.valid & write2.instrument = window[e].instrument)
    | (write3.valid & write3.instrument = window[e].instrument)
    | (merge.kind = UPDATE & !merge.follower & merge.instrument = window[e].instrument)
  end;

invariant "lane done stays true"
  !lane_done | !snap_open | lane_condition();

invariant "dirty entry belongs to the current or the open epoch"
  forall i: instrument_t do
    copied[i] = modified[i] | modified[i] = epoch | (snap_open & modified[i] = snap_epoch)
  end;

liveness "lane drains and the snapshot completes"
  !snap_open & !ingress.valid & decode.kind = EMPTY & merge.kind = EMPTY
  & !write2.valid & !write3.valid & forall e: entry_t do !window[e].valid end;
