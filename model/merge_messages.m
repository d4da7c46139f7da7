-- Crux-PMU record merge at the message level, with any channel and credit latency

const
  SOURCES : 3;
  DEPTH : 2;
  CREDITS : 2;
  STAGING : 2;
  STAMPS : 8;
  HALF : 4;

type
  source_t : 0..SOURCES-1;
  stamp_t : 0..STAMPS-1;
  depth_t : 0..DEPTH;
  credit_t : 0..CREDITS;
  staging_t : 0..STAGING;
  held_t : 0..DEPTH+CREDITS+1;
  kind_t : enum { SAMPLE, GAP };

  message_t : record
    kind : kind_t;
    stamp : stamp_t;
    idle : boolean;
  end;

  source_state_t : record
    pending : boolean;
    acted : boolean;
    samples : array [0..DEPTH-1] of stamp_t;
    count : depth_t;
    null_valid : boolean;
    null_stamp : stamp_t;
    credit : credit_t;
    sending : boolean;
    channel : message_t;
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
  now : stamp_t;
  profiling : boolean;
  drain_done : boolean;
  source : array [source_t] of source_state_t;
  input : array [source_t] of merge_input_t;
  staging : staging_t;
  trace_full : boolean;

  -- checker state
  held : array [source_t] of held_t;
  last_valid : boolean;
  last_stamp : stamp_t;
  last_source : source_t;

-- timestamp arithmetic

function Before(a : stamp_t; b : stamp_t) : boolean;
begin
  return (a + STAMPS - b) % STAMPS >= HALF;
end;

function Age(stamp : stamp_t) : stamp_t;
begin
  return (now + STAMPS - stamp) % STAMPS;
end;

function Next(stamp : stamp_t) : stamp_t;
begin
  return (stamp + 1) % STAMPS;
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

-- records still ahead of the compare, and the window they must fit in

function Held(p : source_t) : held_t;
var n : held_t;
begin
  n := source[p].count + input[p].count;
  if source[p].sending & source[p].channel.kind = SAMPLE then
    n := n + 1;
  end;
  return n;
end;

function AnyHeld() : boolean;
begin
  return exists p : source_t do Held(p) > 0 endexists;
end;

function OldestAge() : stamp_t;
var oldest : stamp_t;
begin
  oldest := 0;
  for p : source_t do
    if source[p].count > 0 & Age(source[p].samples[0]) > oldest then
      oldest := Age(source[p].samples[0]);
    end;
    if source[p].sending & source[p].channel.kind = SAMPLE & Age(source[p].channel.stamp) > oldest then
      oldest := Age(source[p].channel.stamp);
    end;
    if input[p].count > 0 & Age(input[p].entries[0]) > oldest then
      oldest := Age(input[p].entries[0]);
    end;
  end;
  if last_valid & Age(last_stamp) > oldest then
    oldest := Age(last_stamp);
  end;
  return oldest;
end;

function SourceIdle(p : source_t) : boolean;
begin
  return !profiling & !source[p].pending & source[p].count = 0;
end;

-- reset

procedure ClearSource(p : source_t);
begin
  source[p].pending := false;
  source[p].acted := false;
  for i : 0..DEPTH-1 do
    undefine source[p].samples[i];
  end;
  source[p].count := 0;
  source[p].null_valid := false;
  undefine source[p].null_stamp;
  source[p].credit := CREDITS;
  source[p].sending := false;
  undefine source[p].channel;
end;

procedure ClearInput(p : source_t);
begin
  for i : 0..CREDITS-1 do
    undefine input[p].entries[i];
  end;
  input[p].count := 0;
  input[p].bound_valid := false;
  undefine input[p].bound;
  input[p].idle := false;
  input[p].returning := 0;
end;

startstate "reset"
begin
  now := 0;
  profiling := false;
  drain_done := true;
  for p : source_t do
    ClearSource(p);
    ClearInput(p);
    held[p] := 0;
  end;
  staging := 0;
  trace_full := false;
  last_valid := false;
  undefine last_stamp;
  undefine last_source;
end;

-- profiling control and timestamp load

rule "profiling on"
  !profiling
  & forall p : source_t do !source[p].sending endforall
==>
begin
  profiling := true;
  drain_done := false;
  for p : source_t do
    input[p].bound_valid := false;
    undefine input[p].bound;
    input[p].idle := false;
  end;
end;

rule "profiling off"
  profiling
==>
begin
  profiling := false;
end;

ruleset value : stamp_t do
  rule "load timestamp"
    drain_done & value != now
  ==>
  begin
    now := value;
  end;
end;

-- clock

rule "cycle"
  forall p : source_t do drain_done | source[p].acted endforall
  & (!AnyHeld() | OldestAge() + 1 < HALF)
==>
begin
  now := Next(now);
  for p : source_t do
    source[p].acted := false;
  end;
  if !AnyHeld() then
    last_valid := false;
    undefine last_stamp;
    undefine last_source;
  end;
end;

-- sources

ruleset p : source_t do

  rule "overflow"
    profiling & !source[p].pending
  ==>
  begin
    source[p].pending := true;
  end;

  rule "pick sample"
    !drain_done & !source[p].acted & source[p].pending & source[p].count < DEPTH
  ==>
  begin
    source[p].samples[source[p].count] := now;
    source[p].count := source[p].count + 1;
    source[p].pending := false;
    source[p].acted := true;
    source[p].null_valid := false;
    undefine source[p].null_stamp;
    held[p] := held[p] + 1;
  end;

  rule "pick null"
    !drain_done & !source[p].acted
  ==>
  begin
    source[p].null_valid := true;
    source[p].null_stamp := now;
    source[p].acted := true;
  end;

  rule "send sample"
    !source[p].sending & source[p].count > 0 & source[p].credit > 0
  ==>
  begin
    source[p].sending := true;
    source[p].channel.kind := SAMPLE;
    source[p].channel.stamp := source[p].samples[0];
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
    source[p].channel.idle := SourceIdle(p);
  end;

  rule "send null"
    !source[p].sending & source[p].count = 0 & source[p].null_valid
  ==>
  begin
    source[p].sending := true;
    source[p].channel.kind := GAP;
    source[p].channel.stamp := source[p].null_stamp;
    source[p].channel.idle := SourceIdle(p);
    source[p].null_valid := false;
    undefine source[p].null_stamp;
  end;

  rule "credit return"
    input[p].returning > 0
  ==>
  begin
    assert source[p].credit < CREDITS "credit beyond the limit";
    input[p].returning := input[p].returning - 1;
    source[p].credit := source[p].credit + 1;
  end;

end;

-- merge

ruleset p : source_t do

  rule "receive"
    source[p].sending
  ==>
  var message : message_t;
  begin
    message := source[p].channel;
    source[p].sending := false;
    undefine source[p].channel;

    assert !input[p].bound_valid | !Before(message.stamp, input[p].bound)
      "message below the source bound";

    if message.kind = SAMPLE then
      assert input[p].count < CREDITS "sample to a full queue";
      input[p].entries[input[p].count] := message.stamp;
      input[p].count := input[p].count + 1;
    end;

    input[p].bound_valid := true;
    input[p].bound := Next(message.stamp);
    input[p].idle := message.idle;
  end;

  rule "pop"
    Eligible(p) & staging < STAGING
  ==>
  var head : stamp_t;
  begin
    head := input[p].entries[0];
    assert !last_valid | Before(last_stamp, head) | (last_stamp = head & last_source < p)
      "records out of timestamp order";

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
    last_valid := true;
    last_stamp := head;
    last_source := p;
  end;

end;

rule "unload staging"
  staging > 0 & !trace_full
==>
begin
  staging := staging - 1;
  trace_full := true;
end;

rule "trace ready"
  trace_full
==>
begin
  trace_full := false;
end;

rule "drain done"
  !profiling & !drain_done & staging = 0 & !trace_full
  & forall p : source_t do input[p].idle & input[p].count = 0 endforall
==>
begin
  drain_done := true;
  -- A stale null sent after a timestamp load would raise the bound above the new time.
  for p : source_t do
    source[p].null_valid := false;
    undefine source[p].null_stamp;
  end;
end;

-- credits

invariant "credit ownership"
  forall p : source_t do
    source[p].credit + input[p].count + input[p].returning
      + (source[p].sending & source[p].channel.kind = SAMPLE ? 1 : 0) = CREDITS
  endforall;

-- data

invariant "record conservation"
  forall p : source_t do held[p] = Held(p) endforall;

invariant "source order"
  forall p : source_t do
    (source[p].count < 2 | Before(source[p].samples[0], source[p].samples[1]))
    & (input[p].count < 2 | Before(input[p].entries[0], input[p].entries[1]))
  endforall;

invariant "one eligible head"
  forall p : source_t do
    forall q : source_t do
      p = q | !(Eligible(p) & Eligible(q))
    endforall
  endforall;

-- window

invariant "timestamps within the window"
  forall p : source_t do
    (source[p].count = 0 | Age(source[p].samples[0]) < HALF)
    & (!source[p].null_valid | Age(source[p].null_stamp) < HALF)
    & (!source[p].sending | (drain_done & source[p].channel.kind = GAP)
       | Age(source[p].channel.stamp) < HALF)
    & (input[p].count = 0 | Age(input[p].entries[0]) < HALF)
    & (drain_done | !input[p].bound_valid | Age((input[p].bound + STAMPS - 1) % STAMPS) < HALF)
  endforall;

-- drain

invariant "drained sources are empty"
  drain_done ->
    forall p : source_t do
      !source[p].pending & source[p].count = 0 & !source[p].null_valid & input[p].count = 0
    endforall;

-- progress

liveness "every record can leave"
  !AnyHeld() & staging = 0 & !trace_full;

liveness "drain can complete"
  drain_done;
