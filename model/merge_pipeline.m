-- Crux-PMU partition-to-merge record pipeline, one rule firing per clock edge

const
  -- sizes
  SOURCES : 3;
  OWN : SOURCES - 1;
  BUFFER : 4;
  PREFETCH : 2;
  CREDITS : 4;
  STAGING : 2;

  -- 5-bit timestamps, exact while every compared timestamp is younger than HALF
  STAMPS : 32;
  HALF : 16;
  NOW : 6;

  -- environment limits
  STALL : 10;
  RECORDS : 4;

  -- progress bounds, in cycles
  STALL_BOUND : 4;
  SETTLE_BOUND : 3;
  STEADY : 7;

type
  source_t : 0..SOURCES-1;
  stamp_t : 0..STAMPS-1;
  kind_t : enum { NONE, SAMPLE, GAP };

  source_state_t : record
    pending : boolean;
    write_valid : boolean;
    write_stamp : stamp_t;
    buffer : array [0..BUFFER-1] of stamp_t;
    buffer_head : 0..BUFFER-1;
    buffer_count : 0..BUFFER;
    queue : array [0..PREFETCH-1] of stamp_t;
    queue_count : 0..PREFETCH;
    out_kind : kind_t;
    out_stamp : stamp_t;
    out_idle : boolean;
    null_valid : boolean;
    null_stamp : stamp_t;
    credit : 0..CREDITS;
  end;

  merge_input_t : record
    entries : array [0..CREDITS-1] of stamp_t;
    count : 0..CREDITS;
    bound_valid : boolean;
    bound : stamp_t;
    idle : boolean;
    credit_back : boolean;
  end;

var
  profiling : boolean;
  drain_done : boolean;
  drain_seen : boolean;
  source : array [source_t] of source_state_t;
  input : array [source_t] of merge_input_t;
  staging : 0..STAGING;
  trace_valid : boolean;

  -- environment mode and checker state
  backlog : boolean;
  backlogged : source_t;
  stalled : 0..STALL_BOUND;
  settling : 0..SETTLE_BOUND;
  steady : 0..STEADY;

-- timestamps

function Before(a : stamp_t; b : stamp_t) : boolean;
begin
  return (a + STAMPS - b) % STAMPS >= HALF;
end;

function Age(stamp : stamp_t) : stamp_t;
begin
  return (NOW + STAMPS - stamp) % STAMPS;
end;

function Next(stamp : stamp_t) : stamp_t;
begin
  return (stamp + 1) % STAMPS;
end;

function Previous(stamp : stamp_t) : stamp_t;
begin
  return (stamp + STAMPS - 1) % STAMPS;
end;

-- merge compare

function Bound(p : source_t) : stamp_t;
begin
  if input[p].count > 0 then
    return input[p].entries[0];
  end;
  return input[p].bound;
end;

function Eligible(q : source_t) : boolean;
var head : stamp_t;
begin
  if input[q].count = 0 then
    return false;
  end;
  head := input[q].entries[0];
  for p : source_t do
    if p != q then
      if !input[p].bound_valid & input[p].count = 0 then
        return false;
      end;
      if !(Before(head, Bound(p)) | (head = Bound(p) & q < p)) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- source pipeline

function BufferEntry(p : source_t; i : 0..BUFFER-1) : stamp_t;
begin
  return source[p].buffer[(source[p].buffer_head + i) % BUFFER];
end;

-- The partitions see DRAIN_DONE through the top's register, a cycle after the
-- merge and its own counters.
function Stopped(p : source_t) : boolean;
begin
  return p = OWN ? drain_done : drain_seen;
end;

function SampleAhead(p : source_t) : boolean;
begin
  return source[p].write_valid | source[p].buffer_count > 0 | source[p].queue_count > 0;
end;

function Held(p : source_t) : boolean;
begin
  return SampleAhead(p) | source[p].out_kind = SAMPLE | input[p].count > 0;
end;

function Records(p : source_t) : 0..CREDITS+BUFFER+PREFETCH+3;
begin
  return (source[p].pending ? 1 : 0) + (source[p].write_valid ? 1 : 0)
    + source[p].buffer_count + source[p].queue_count
    + (source[p].out_kind = SAMPLE ? 1 : 0) + input[p].count;
end;

-- Outside the backlog mode the records in flight are capped to bound the state
-- space. In the backlog mode one source overflows in every cycle.
function Allowed(overflow : 0..(1 << SOURCES) - 1) : boolean;
var total : 0..SOURCES*(CREDITS+BUFFER+PREFETCH+3);
begin
  if !profiling then
    return overflow = 0;
  end;
  if backlog then
    return overflow = 1 << backlogged;
  end;
  if overflow = 0 then
    return true;
  end;
  total := 0;
  for p : source_t do
    total := total + Records(p);
    if ((overflow >> p) & 1) = 1 & !source[p].pending then
      total := total + 1;
    end;
  end;
  return total <= RECORDS;
end;

function Quiet(p : source_t) : boolean;
begin
  return !Held(p) & !source[p].pending;
end;

-- window

function Older(oldest : stamp_t; stamp : stamp_t) : stamp_t;
begin
  if Age(stamp) > oldest then
    return Age(stamp);
  end;
  return oldest;
end;

function OldestRecord() : stamp_t;
var oldest : stamp_t;
begin
  oldest := 0;
  for p : source_t do
    if source[p].write_valid then
      oldest := Older(oldest, source[p].write_stamp);
    end;
    if source[p].buffer_count > 0 then
      oldest := Older(oldest, BufferEntry(p, 0));
    end;
    if source[p].queue_count > 0 then
      oldest := Older(oldest, source[p].queue[0]);
    end;
    if source[p].out_kind = SAMPLE then
      oldest := Older(oldest, source[p].out_stamp);
    end;
    if input[p].count > 0 then
      oldest := Older(oldest, input[p].entries[0]);
    end;
  end;
  return oldest;
end;

-- Bounds, nulls and null messages left over from a drain do not count, because
-- they are cleared or invalidated before profiling runs again.
function OldestStamp() : stamp_t;
var oldest : stamp_t;
begin
  oldest := OldestRecord();
  if !drain_done then
    for p : source_t do
      if source[p].null_valid then
        oldest := Older(oldest, source[p].null_stamp);
      end;
      if source[p].out_kind = GAP then
        oldest := Older(oldest, source[p].out_stamp);
      end;
      if input[p].bound_valid then
        oldest := Older(oldest, Previous(input[p].bound));
      end;
    end;
  end;
  return oldest;
end;

-- The record leaving must come ahead of every record still held and of every
-- sample picked in this cycle.
function Ahead(q : source_t; head : stamp_t; p : source_t; stamp : stamp_t) : boolean;
begin
  return Before(head, stamp) | (head = stamp & q < p);
end;

function LeavesInOrder(q : source_t) : boolean;
var head : stamp_t;
begin
  head := input[q].entries[0];
  for p : source_t do
    if !Ahead(q, head, p, NOW) then
      return false;
    end;
    if source[p].write_valid & !Ahead(q, head, p, source[p].write_stamp) then
      return false;
    end;
    for i : 0..BUFFER-1 do
      if i < source[p].buffer_count & !Ahead(q, head, p, BufferEntry(p, i)) then
        return false;
      end;
    end;
    for i : 0..PREFETCH-1 do
      if i < source[p].queue_count & !Ahead(q, head, p, source[p].queue[i]) then
        return false;
      end;
    end;
    if source[p].out_kind = SAMPLE & !Ahead(q, head, p, source[p].out_stamp) then
      return false;
    end;
    for i : 0..CREDITS-1 do
      if (p != q | i > 0) & i < input[p].count & !Ahead(q, head, p, input[p].entries[i]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- time

procedure Elapse(var stamp : stamp_t);
begin
  if !isundefined(stamp) then
    stamp := Previous(stamp);
  end;
end;

-- The state is kept rotated so that the current time is always NOW. Only the
-- differences between timestamps matter, and with NOW = 6 the wrap falls among
-- the timestamps that the merge compares.
procedure ElapseAll();
begin
  for p : source_t do
    Elapse(source[p].write_stamp);
    for i : 0..BUFFER-1 do
      Elapse(source[p].buffer[i]);
    end;
    for i : 0..PREFETCH-1 do
      Elapse(source[p].queue[i]);
    end;
    Elapse(source[p].out_stamp);
    Elapse(source[p].null_stamp);
    for i : 0..CREDITS-1 do
      Elapse(input[p].entries[i]);
    end;
    Elapse(input[p].bound);
  end;
end;

-- reset

ruleset mode : 0..SOURCES do
startstate "reset"
begin
  backlog := mode < SOURCES;
  if backlog then
    backlogged := mode;
  else
    undefine backlogged;
  end;
  profiling := false;
  drain_done := true;
  drain_seen := true;
  for p : source_t do
    source[p].pending := false;
    source[p].write_valid := false;
    undefine source[p].write_stamp;
    undefine source[p].buffer;
    source[p].buffer_head := 0;
    source[p].buffer_count := 0;
    undefine source[p].queue;
    source[p].queue_count := 0;
    source[p].out_kind := NONE;
    undefine source[p].out_stamp;
    undefine source[p].out_idle;
    source[p].null_valid := false;
    undefine source[p].null_stamp;
    source[p].credit := CREDITS;

    undefine input[p].entries;
    input[p].count := 0;
    input[p].bound_valid := false;
    undefine input[p].bound;
    input[p].idle := false;
    input[p].credit_back := false;
  end;
  staging := 0;
  trace_valid := false;
  stalled := 0;
  settling := 0;
  steady := 0;
end;
end;

-- timestamp load

ruleset shift : 1..STAMPS-1 do
  rule "load timestamp"
    drain_done & drain_seen
  ==>
  begin
    for k : 1..STAMPS-1 do
      if k <= shift then
        ElapseAll();
      end;
    end;
  end;
end;

-- clock edge

-- trace_ready may stay low, and profiling may toggle, only while every record
-- ahead of the compare is younger than STALL cycles. This stands in for the
-- window of 2^47 cycles.
ruleset overflow : 0..(1 << SOURCES) - 1; ready : boolean; toggle : boolean do
  rule "cycle"
    Allowed(overflow)
    & (ready | OldestRecord() < STALL)
    & (!toggle | OldestRecord() < STALL)
  ==>
  var
    was : array [source_t] of source_state_t;
    had : array [source_t] of merge_input_t;
    pick : array [source_t] of boolean;
    keep : array [source_t] of boolean;
    send : array [source_t] of kind_t;
    read : array [source_t] of boolean;
    pop : boolean;
    popped : source_t;
    enable : boolean;
    disable : boolean;
    drained : boolean;
    tail : 0..BUFFER-1;
  begin
    was := source;
    had := input;
    enable := toggle & !profiling;
    disable := toggle & profiling;

    -- compare
    pop := false;
    if staging < STAGING then
      for q : source_t do
        if Eligible(q) then
          assert !pop "two eligible heads";
          assert LeavesInOrder(q) "records out of timestamp order";
          pop := true;
          popped := q;
        end;
      end;
    end;

    drained := !profiling & staging = 0 & !trace_valid
      & forall p : source_t do had[p].idle & had[p].count = 0 endforall;

    -- checker counters
    if backlog & ready & profiling & !drain_done & !toggle then
      if steady < STEADY then
        steady := steady + 1;
      end;
    else
      steady := 0;
    end;
    assert steady < STEADY | pop "backlogged source below one record per cycle";

    -- An enable invalidates every bound, so the merge waits a few cycles for
    -- fresh nulls whatever the previous count.
    if enable then
      stalled := 0;
    elsif !pop & staging < STAGING & exists p : source_t do had[p].count > 0 endexists then
      assert stalled < STALL_BOUND "merge stalled with records ready";
      stalled := stalled + 1;
    else
      stalled := 0;
    end;

    if !profiling & !drain_done & !drained
       & forall p : source_t do Quiet(p) endforall & staging = 0 & !trace_valid then
      assert settling < SETTLE_BOUND "drain did not complete";
      settling := settling + 1;
    else
      settling := 0;
    end;

    for p : source_t do

      -- pick stage, which drops a sample that finds the buffer or queue full
      pick[p] := !Stopped(p) & was[p].pending;
      if p = OWN then
        keep[p] := pick[p] & had[p].count < CREDITS;
      else
        keep[p] := pick[p] & was[p].buffer_count + (was[p].write_valid ? 1 : 0) < BUFFER;
      end;

      -- output register
      send[p] := NONE;
      if !Stopped(p) & was[p].queue_count > 0 & was[p].credit > 0 then
        send[p] := SAMPLE;
      elsif !Stopped(p) & !SampleAhead(p) & was[p].null_valid then
        send[p] := GAP;
      end;

      assert steady < STEADY | !(was[p].queue_count > 0 & was[p].credit = 0)
        "backlogged source waits for a credit";

      -- prefetch
      read[p] := was[p].buffer_count > 0 & was[p].queue_count < PREFETCH;

    end;

    for p : source_t do

      source[p].pending := (was[p].pending & !pick[p]) | (profiling & ((overflow >> p) & 1) = 1);

      -- write stage and buffer
      if keep[p] & p != OWN then
        source[p].write_valid := true;
        source[p].write_stamp := NOW;
      else
        source[p].write_valid := false;
        undefine source[p].write_stamp;
      end;

      if read[p] then
        undefine source[p].buffer[was[p].buffer_head];
        source[p].buffer_head := (was[p].buffer_head + 1) % BUFFER;
      end;
      source[p].buffer_count := was[p].buffer_count - (read[p] ? 1 : 0);
      if was[p].write_valid then
        tail := (was[p].buffer_head + was[p].buffer_count) % BUFFER;
        assert was[p].buffer_count < BUFFER "write to a full buffer";
        source[p].buffer[tail] := was[p].write_stamp;
        source[p].buffer_count := source[p].buffer_count + 1;
      end;
      if source[p].buffer_count = 0 then
        source[p].buffer_head := 0;
      end;

      -- output queue
      if send[p] = SAMPLE then
        for i : 0..PREFETCH-2 do
          if i + 1 < was[p].queue_count then
            source[p].queue[i] := was[p].queue[i+1];
          else
            undefine source[p].queue[i];
          end;
        end;
        undefine source[p].queue[PREFETCH-1];
        source[p].queue_count := was[p].queue_count - 1;
      end;
      if read[p] then
        source[p].queue[source[p].queue_count] := was[p].buffer[was[p].buffer_head];
        source[p].queue_count := source[p].queue_count + 1;
      end;

      -- output register and null register
      source[p].out_kind := send[p];
      if send[p] = SAMPLE then
        source[p].out_stamp := was[p].queue[0];
      elsif send[p] = GAP then
        source[p].out_stamp := was[p].null_stamp;
      else
        undefine source[p].out_stamp;
      end;
      if send[p] = NONE then
        undefine source[p].out_idle;
      else
        source[p].out_idle := !profiling & !was[p].pending & !was[p].write_valid
          & was[p].buffer_count = 0
          & was[p].queue_count = (send[p] = SAMPLE ? 1 : 0);
      end;

      if !Stopped(p) & !pick[p] & p != OWN then
        source[p].null_valid := true;
        source[p].null_stamp := NOW;
      elsif pick[p] | send[p] = GAP | Stopped(p) then
        source[p].null_valid := false;
        undefine source[p].null_stamp;
      end;

      -- credit counter
      assert was[p].credit - (send[p] = SAMPLE ? 1 : 0) + (had[p].credit_back ? 1 : 0) <= CREDITS
        "credit beyond the limit";
      source[p].credit := was[p].credit - (send[p] = SAMPLE ? 1 : 0) + (had[p].credit_back ? 1 : 0);

      -- merge input queue, bound and idle flag
      if pop & popped = p then
        for i : 0..CREDITS-2 do
          if i + 1 < had[p].count then
            input[p].entries[i] := had[p].entries[i+1];
          else
            undefine input[p].entries[i];
          end;
        end;
        undefine input[p].entries[CREDITS-1];
        input[p].count := had[p].count - 1;
      end;
      input[p].credit_back := pop & popped = p & p != OWN;

      if was[p].out_kind != NONE then
        assert !had[p].bound_valid | !Before(was[p].out_stamp, had[p].bound)
          "message below the source bound";
        if was[p].out_kind = SAMPLE then
          assert had[p].count < CREDITS "sample to a full queue";
          input[p].entries[input[p].count] := was[p].out_stamp;
          input[p].count := input[p].count + 1;
        end;
        input[p].bound_valid := true;
        input[p].bound := Next(was[p].out_stamp);
        input[p].idle := was[p].out_idle;
      end;

      -- The merge's own counters write their queue and bound directly.
      if p = OWN & !Stopped(p) then
        assert !had[p].bound_valid | !Before(NOW, had[p].bound) "message below the source bound";
        if keep[p] then
          input[p].entries[input[p].count] := NOW;
          input[p].count := input[p].count + 1;
        end;
        input[p].bound_valid := true;
        input[p].bound := Next(NOW);
        input[p].idle := !profiling & !was[p].pending;
      end;

      -- Enabling wins over a message arriving at the same edge, which may be a
      -- null from before a timestamp load.
      if enable then
        input[p].bound_valid := false;
        undefine input[p].bound;
      end;

      -- Clear the idle flags when profiling goes off, because a flag still in
      -- flight from an earlier drain would end this drain early. A message
      -- arriving at the next edge was made while profiling was on.
      if disable then
        input[p].idle := false;
      end;

    end;

    -- staging and trace output
    if trace_valid & ready then
      trace_valid := false;
    end;
    if staging > 0 & !trace_valid then
      staging := staging - 1;
      trace_valid := true;
    end;
    if pop then
      staging := staging + 1;
    end;

    -- profiling control
    if toggle then
      profiling := !profiling;
    end;
    drain_seen := drain_done;
    if enable then
      drain_done := false;
    elsif drained then
      drain_done := true;
    end;

    ElapseAll();
  end;
end;

-- credits

invariant "credit ownership"
  forall p : source_t do
    p = OWN | source[p].credit + (source[p].out_kind = SAMPLE ? 1 : 0) + input[p].count
      + (input[p].credit_back ? 1 : 0) = CREDITS
  endforall;

-- data

invariant "source order"
  forall p : source_t do
    (forall i : 0..BUFFER-2 do
       i + 1 >= source[p].buffer_count | Before(BufferEntry(p, i), BufferEntry(p, i + 1))
     endforall)
    & (forall i : 0..PREFETCH-2 do
       i + 1 >= source[p].queue_count | Before(source[p].queue[i], source[p].queue[i+1])
     endforall)
    & (forall i : 0..CREDITS-2 do
       i + 1 >= input[p].count | Before(input[p].entries[i], input[p].entries[i+1])
     endforall)
  endforall;

-- window and drain

invariant "timestamps within the window"
  OldestStamp() < HALF;

invariant "drained sources are empty"
  drain_done -> forall p : source_t do Quiet(p) endforall;

-- reachability of the cases above

cover "partition queue full"
  exists p : source_t do p != OWN & input[p].count = CREDITS endexists;

cover "own queue full"
  input[OWN].count = CREDITS;

cover "sample waits for a credit"
  exists p : source_t do source[p].queue_count > 0 & source[p].credit = 0 endexists;

cover "buffer full"
  exists p : source_t do source[p].buffer_count = BUFFER endexists;

cover "null behind a sample"
  exists p : source_t do source[p].null_valid & SampleAhead(p) endexists;

cover "tie between heads"
  exists p : source_t do exists q : source_t do
    p < q & input[p].count > 0 & input[q].count > 0 & input[p].entries[0] = input[q].entries[0]
  endexists endexists;

cover "head and bound across the wrap"
  exists p : source_t do exists q : source_t do
    p != q & input[q].count > 0 & input[p].count = 0 & input[p].bound_valid
    & input[q].entries[0] > input[p].bound & Before(input[q].entries[0], input[p].bound)
  endexists endexists;

cover "backlogged source at full rate"
  steady = STEADY & exists p : source_t do source[p].queue_count > 0 endexists;

cover "drain with records in flight"
  !profiling & exists p : source_t do input[p].count > 0 endexists;
