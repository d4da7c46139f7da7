-- Crux-PMU record merge at the message level, with any send and credit return delay

const
  -- sizes
  SOURCES : 3;
  DEPTH : 2;
  CREDITS : 2;
  STAGING : 2;
  RECORDS : 3;

  -- 3-bit timestamps, exact while every compared timestamp is younger than HALF
  STAMPS : 8;
  HALF : 4;
  DELAY : 2;
  NOW : 0;

type
  source_t : 0..SOURCES-1;
  stamp_t : 0..STAMPS-1;
  depth_t : 0..DEPTH;
  credit_t : 0..CREDITS;
  staging_t : 0..STAGING;
  held_t : 0..DEPTH+CREDITS;
  total_t : 0..SOURCES*(DEPTH+CREDITS);

  source_state_t : record
    pending : boolean;
    picked : boolean;
    samples : array [0..DEPTH-1] of stamp_t;
    count : depth_t;
    null_valid : boolean;
    null_stamp : stamp_t;
    credit : credit_t;
  end;

  merge_input_t : record
    entries : array [0..CREDITS-1] of stamp_t;
    count : credit_t;
    bound_valid : boolean;
    bound : stamp_t;
    idle : boolean;
    returning : credit_t;
  end;

var
  profiling : boolean;
  drain_done : boolean;
  source : array [source_t] of source_state_t;
  input : array [source_t] of merge_input_t;
  staging : staging_t;
  held : array [source_t] of held_t;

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

function Known(p : source_t) : boolean;
begin
  return input[p].bound_valid | input[p].count > 0;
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
      if !Known(p) then
        return false;
      end;
      if !(Before(head, Bound(p)) | (head = Bound(p) & q < p)) then
        return false;
      end;
    end;
  end;
  return true;
end;

function EligibleCount() : 0..SOURCES;
var count : 0..SOURCES;
begin
  count := 0;
  for q : source_t do
    if Eligible(q) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- records ahead of the compare

function Held(p : source_t) : held_t;
begin
  return source[p].count + input[p].count;
end;

function HeldTotal() : total_t;
var total : total_t;
begin
  total := 0;
  for p : source_t do
    total := total + Held(p);
  end;
  return total;
end;

function SourceIdle(p : source_t) : boolean;
begin
  return !profiling & !source[p].pending & source[p].count = 0;
end;

function MayPick(p : source_t) : boolean;
begin
  return !drain_done & !source[p].picked & (profiling | source[p].pending);
end;

-- The record leaving must come ahead of every record still held and of every
-- record still to be picked, which will carry the current time or later.
function Ahead(q : source_t; head : stamp_t; p : source_t; stamp : stamp_t) : boolean;
begin
  return Before(head, stamp) | (head = stamp & q < p);
end;

function LeavesInOrder(q : source_t) : boolean;
var head : stamp_t;
begin
  head := input[q].entries[0];
  for p : source_t do
    for i : 0..DEPTH-1 do
      if i < source[p].count & !Ahead(q, head, p, source[p].samples[i]) then
        return false;
      end;
    end;
    for i : 0..CREDITS-1 do
      if (p != q | i > 0) & i < input[p].count & !Ahead(q, head, p, input[p].entries[i]) then
        return false;
      end;
    end;
    if MayPick(p) & !Ahead(q, head, p, NOW) then
      return false;
    end;
  end;
  return true;
end;

-- window

function Older(oldest : stamp_t; stamp : stamp_t) : stamp_t;
begin
  if Age(stamp) > oldest then
    return Age(stamp);
  end;
  return oldest;
end;

-- Every timestamp that the merge compares or will compare counts. Bounds left
-- over from a drain do not, because enabling profiling clears them.
function OldestAge() : stamp_t;
var oldest : stamp_t;
begin
  oldest := 0;
  for p : source_t do
    if source[p].count > 0 then
      oldest := Older(oldest, source[p].samples[0]);
    end;
    if source[p].null_valid then
      oldest := Older(oldest, source[p].null_stamp);
    end;
    if input[p].count > 0 then
      oldest := Older(oldest, input[p].entries[0]);
    end;
    if !drain_done & input[p].bound_valid then
      oldest := Older(oldest, Previous(input[p].bound));
    end;
  end;
  return oldest;
end;

-- reset

startstate "reset"
begin
  profiling := false;
  drain_done := true;
  for p : source_t do
    source[p].pending := false;
    source[p].picked := false;
    undefine source[p].samples;
    source[p].count := 0;
    source[p].null_valid := false;
    undefine source[p].null_stamp;
    source[p].credit := CREDITS;

    undefine input[p].entries;
    input[p].count := 0;
    input[p].bound_valid := false;
    undefine input[p].bound;
    input[p].idle := false;
    input[p].returning := 0;

    held[p] := 0;
  end;
  staging := 0;
end;

-- profiling control

-- Enabling invalidates every bound, which holds records up for a cycle or two, so
-- like any other delay it needs room in the window.
rule "profiling on"
  !profiling & OldestAge() < DELAY
==>
begin
  profiling := true;
  drain_done := false;
  for p : source_t do
    input[p].bound_valid := false;
    undefine input[p].bound;
  end;
end;

ruleset pending : 0..(1 << SOURCES) - 1 do
  rule "profiling off"
    profiling
  ==>
  begin
    profiling := false;
    -- An idle flag from an earlier drain would end this one early.
    for p : source_t do
      source[p].pending := ((pending >> p) & 1) = 1;
      input[p].idle := false;
    end;
  end;
end;

ruleset shift : 1..STAMPS-1 do
  rule "load timestamp"
    drain_done
  ==>
  begin
    for p : source_t do
      if source[p].null_valid then
        source[p].null_stamp := (source[p].null_stamp + shift) % STAMPS;
      end;
      if input[p].bound_valid then
        input[p].bound := (input[p].bound + shift) % STAMPS;
      end;
    end;
  end;
end;

-- clock

-- A null with nothing ahead of it goes out in the cycle that made it.
procedure SendNull(p : source_t);
begin
  assert !input[p].bound_valid | !Before(source[p].null_stamp, input[p].bound)
    "null below the bound";
  input[p].bound_valid := true;
  input[p].bound := Next(source[p].null_stamp);
  input[p].idle := SourceIdle(p);
  source[p].null_valid := false;
  undefine source[p].null_stamp;
end;

-- The state is kept rotated so that the current time is always NOW. Only the
-- differences between timestamps matter, and the wrap then falls between the
-- current time and every older timestamp.
procedure Elapse(var stamp : stamp_t);
begin
  stamp := Previous(stamp);
end;

-- Delays and stalls hold a record for at most DELAY cycles. Past that the clock
-- only moves when nothing else can, and the window must still hold.
function Busy() : boolean;
begin
  return staging > 0
    | exists p : source_t do
        (source[p].count > 0 & source[p].credit > 0)
        | (source[p].count = 0 & source[p].null_valid)
        | input[p].returning > 0
        | Eligible(p)
      endexists;
end;

rule "cycle"
  OldestAge() < DELAY | !Busy()
==>
begin
  for p : source_t do
    if !drain_done & !source[p].picked then
      source[p].null_valid := true;
      source[p].null_stamp := NOW;
    end;
    source[p].picked := false;
    if source[p].null_valid & source[p].count = 0 then
      SendNull(p);
    end;

    for i : 0..DEPTH-1 do
      if i < source[p].count then
        Elapse(source[p].samples[i]);
      end;
    end;
    if source[p].null_valid then
      Elapse(source[p].null_stamp);
    end;
    for i : 0..CREDITS-1 do
      if i < input[p].count then
        Elapse(input[p].entries[i]);
      end;
    end;
    if input[p].bound_valid then
      Elapse(input[p].bound);
    end;
  end;
end;

-- sources and record channel

ruleset p : source_t do

  -- A sample that finds the buffer full is dropped and counted as lost.
  rule "pick"
    MayPick(p) & HeldTotal() < RECORDS
  ==>
  begin
    if source[p].count < DEPTH then
      source[p].samples[source[p].count] := NOW;
      source[p].count := source[p].count + 1;
      held[p] := held[p] + 1;
    end;
    source[p].pending := false;
    source[p].picked := true;
    source[p].null_valid := false;
    undefine source[p].null_stamp;
  end;

  rule "send sample"
    source[p].count > 0 & source[p].credit > 0
  ==>
  var stamp : stamp_t;
  begin
    stamp := source[p].samples[0];
    for i : 0..DEPTH-2 do
      if i + 1 < source[p].count then
        source[p].samples[i] := source[p].samples[i+1];
      else
        undefine source[p].samples[i];
      end;
    end;
    undefine source[p].samples[DEPTH-1];
    source[p].count := source[p].count - 1;
    source[p].credit := source[p].credit - 1;

    assert !input[p].bound_valid | !Before(stamp, input[p].bound) "sample below the bound";
    assert input[p].count < CREDITS "sample to a full queue";
    input[p].entries[input[p].count] := stamp;
    input[p].count := input[p].count + 1;
    input[p].bound_valid := true;
    input[p].bound := Next(stamp);
    input[p].idle := SourceIdle(p);
  end;

  rule "send null"
    source[p].count = 0 & source[p].null_valid
  ==>
  begin
    SendNull(p);
  end;

  rule "credit return"
    input[p].returning > 0
  ==>
  begin
    assert source[p].credit < CREDITS "credit beyond the limit";
    input[p].returning := input[p].returning - 1;
    source[p].credit := source[p].credit + 1;
  end;

  rule "pop"
    Eligible(p) & staging < STAGING
  ==>
  begin
    assert LeavesInOrder(p) "records out of timestamp order";
    for i : 0..CREDITS-2 do
      if i + 1 < input[p].count then
        input[p].entries[i] := input[p].entries[i+1];
      else
        undefine input[p].entries[i];
      end;
    end;
    undefine input[p].entries[CREDITS-1];
    input[p].count := input[p].count - 1;
    input[p].returning := input[p].returning + 1;
    staging := staging + 1;
    held[p] := held[p] - 1;
  end;

end;

-- staging FIFO and trace output, counted together

rule "trace ready"
  staging > 0
==>
begin
  staging := staging - 1;
end;

rule "drain done"
  !profiling & !drain_done & staging = 0
  & forall p : source_t do input[p].idle & input[p].count = 0 endforall
==>
begin
  drain_done := true;
  -- A null kept across a timestamp load would raise the bound past the new time.
  for p : source_t do
    source[p].null_valid := false;
    undefine source[p].null_stamp;
  end;
end;

-- credits

invariant "credit ownership"
  forall p : source_t do
    source[p].credit + input[p].count + input[p].returning = CREDITS
  endforall;

-- data

invariant "record conservation"
  forall p : source_t do held[p] = Held(p) endforall;

invariant "source order"
  forall p : source_t do
    (forall i : 0..DEPTH-2 do
       i + 1 >= source[p].count | Before(source[p].samples[i], source[p].samples[i+1])
     endforall)
    & (forall i : 0..CREDITS-2 do
       i + 1 >= input[p].count | Before(input[p].entries[i], input[p].entries[i+1])
     endforall)
  endforall;

invariant "one eligible head"
  EligibleCount() <= 1;

-- window and drain

invariant "timestamps within the window"
  OldestAge() < HALF;

invariant "drained sources are empty"
  drain_done ->
    forall p : source_t do
      !source[p].pending & source[p].count = 0 & input[p].count = 0
    endforall;

-- progress

liveness "drain can complete"
  drain_done;

-- reachability of the cases above

cover "merge queue full"
  exists p : source_t do input[p].count = CREDITS endexists;

cover "sample waits for a credit"
  exists p : source_t do source[p].count > 0 & source[p].credit = 0 endexists;

cover "null behind a sample"
  exists p : source_t do source[p].null_valid & source[p].count > 0 endexists;

cover "tie between heads"
  exists p : source_t do exists q : source_t do
    p < q & input[p].count > 0 & input[q].count > 0 & input[p].entries[0] = input[q].entries[0]
  endexists endexists;

cover "head and bound across the wrap"
  exists p : source_t do exists q : source_t do
    p != q & input[q].count > 0 & input[p].count = 0 & input[p].bound_valid
    & input[q].entries[0] > input[p].bound & Before(input[q].entries[0], input[p].bound)
  endexists endexists;

cover "three sources hold records"
  forall p : source_t do Held(p) > 0 endforall;
