-- Pending bitmap pipeline

const
  TAG_COUNT: 2;
  NONE: TAG_COUNT;
  RESEND_LIMIT: 3;
  RESET_LIMIT: 2;

type
  Tag: 0..TAG_COUNT - 1;
  TagChoice: 0..TAG_COUNT;
  Direction: enum { READ, WRITE };
  TagBits: array [Tag] of boolean;

  -- 0 idle, 1 granted, 2 first DWORD written, 3 on the link, 4 waiting for its status
  SdbStage: 0..4;
  LinkEvent: enum { QUIET, DELIVER_OK, DELIVER_ERR };

var
  -- per-tag flops beside the bitmap
  direction: array [Tag] of Direction;
  data_done: TagBits;
  held: TagBits;
  draining: TagBits;

  -- bitmap and in-flight set
  bitmap: TagBits;
  in_flight: TagBits;
  resend_count: 0..RESEND_LIMIT - 1;
  sdb_stage: SdbStage;
  transmit_ok: boolean;

  -- stage 3 register, east-to-west
  arrival_valid: boolean;
  arrival_tag: Tag;

  -- host, drive and link side of the test
  busy: TagBits;
  resets: 0..RESET_LIMIT;
  posted: TagBits;
  data_acknowledged: TagBits;
  reported: TagBits;

function AnyBit(bits: TagBits): boolean;
begin
  return exists t: Tag do bits[t] end;
end;

function PendingCopies(t: Tag): 0..4;
var n: 0..4;
begin
  n := 0;
  if arrival_valid then
    if arrival_tag = t then
      n := n + 1;
    end;
  end;
  if held[t] then
    n := n + 1;
  end;
  if bitmap[t] then
    n := n + 1;
  end;
  if in_flight[t] & !(sdb_stage = 4 & transmit_ok) then
    n := n + 1;
  end;
  return n;
end;

function LegalInputs(arrive: TagChoice; done: TagChoice; command: TagChoice;
                     link: LinkEvent; status: boolean): boolean;
begin
  if arrive != NONE then
    if !(busy[arrive] | draining[arrive]) | posted[arrive] then
      return false;
    end;
  end;
  if done != NONE then
    if !busy[done] | direction[done] != READ | data_acknowledged[done] then
      return false;
    end;
  end;
  if command != NONE then
    if busy[command] | draining[command] | AnyBit(draining) then
      return false;
    end;
    if arrive = command | done = command then
      return false;
    end;
  end;
  if link != QUIET & sdb_stage != 3 then
    return false;
  end;
  if status & sdb_stage != 4 then
    return false;
  end;
  return true;
end;

-- one core clock edge
procedure Clock(arrive: TagChoice; done: TagChoice; command: TagChoice; command_direction: Direction;
                link: LinkEvent; status: boolean; transmitter_free: boolean);
var set: TagBits;
var merge: TagBits;
var next_held: TagBits;
var next_data_done: TagBits;
var next_in_flight: TagBits;
var grant: boolean;
var a: Tag;
begin
  for t: Tag do
    set[t] := false;
    merge[t] := false;
    next_held[t] := held[t];
    next_data_done[t] := data_done[t];
    next_in_flight[t] := in_flight[t];
  end;

  -- stage 4: bitmap set from the stage 3 register
  -- The Data FIS acknowledgement of this cycle is bypassed into the test, because the
  -- data-done flop is written only at the end of the cycle and the completion would stay held.
  if arrival_valid then
    a := arrival_tag;
    if draining[a] then
      draining[a] := false;
      posted[a] := false;
    elsif direction[a] = WRITE | data_done[a] | done = a then
      set[a] := true;
    else
      next_held[a] := true;
    end;
  end;

  -- last Data FIS acknowledged
  if done != NONE then
    data_acknowledged[done] := true;
    next_data_done[done] := true;
    if held[done] then
      set[done] := true;
      next_held[done] := false;
    end;
  end;

  -- new command loads the tag flops
  if command != NONE then
    busy[command] := true;
    posted[command] := false;
    data_acknowledged[command] := false;
    reported[command] := false;
    direction[command] := command_direction;
    next_data_done[command] := false;
    next_held[command] := false;
  end;

  -- link delivers the SDB
  if link = DELIVER_OK then
    for t: Tag do
      if in_flight[t] then
        assert busy[t] & posted[t] "SDB reports a tag with no completion";
        assert !reported[t] "tag reported twice";
        assert direction[t] = WRITE | data_acknowledged[t]
          "SDB bit before the last Data FIS is acknowledged";
        reported[t] := true;
        busy[t] := false;
      end;
    end;
  end;

  -- status of the SDB reaches the aggregator
  if status then
    if transmit_ok then
      resend_count := 0;
    elsif resend_count = RESEND_LIMIT - 1 then
      -- third R_ERR in a row: the bits leave as an error report
      for t: Tag do
        if in_flight[t] then
          assert busy[t] & posted[t] & !reported[t] "error report for a tag with no completion";
          reported[t] := true;
          busy[t] := false;
        end;
      end;
      resend_count := 0;
    else
      for t: Tag do
        merge[t] := in_flight[t];
      end;
      resend_count := resend_count + 1;
    end;
    for t: Tag do
      next_in_flight[t] := false;
    end;
  end;

  -- stage 5: SDB grant reads and clears the bitmap
  grant := sdb_stage = 0 & transmitter_free & AnyBit(bitmap) & !AnyBit(in_flight);
  if grant then
    for t: Tag do
      next_in_flight[t] := bitmap[t];
    end;
  end;

  -- write the bitmap
  for t: Tag do
    if merge[t] & (set[t] | (bitmap[t] & !grant)) then
      error "merged bit meets a newer completion of its tag";
    end;
    if set[t] & bitmap[t] & !grant then
      error "completion set twice";
    end;
    bitmap[t] := (bitmap[t] & !grant) | set[t] | merge[t];
    held[t] := next_held[t];
    data_done[t] := next_data_done[t];
    in_flight[t] := next_in_flight[t];
  end;

  -- advance the SDB
  if grant then
    sdb_stage := 1;
  elsif sdb_stage = 1 | sdb_stage = 2 then
    sdb_stage := sdb_stage + 1;
  elsif link != QUIET then
    sdb_stage := 4;
    transmit_ok := link = DELIVER_OK;
  elsif status then
    sdb_stage := 0;
    undefine transmit_ok;
  end;

  -- load the stage 3 register
  if arrive = NONE then
    arrival_valid := false;
    undefine arrival_tag;
  else
    arrival_valid := true;
    arrival_tag := arrive;
    posted[arrive] := true;
  end;
end;

ruleset arrive: TagChoice; done: TagChoice; command: TagChoice; command_direction: Direction;
        link: LinkEvent; status: boolean; transmitter_free: boolean do
  rule "clock"
    LegalInputs(arrive, done, command, link, status)
    & (command = NONE -> command_direction = READ)
    & (!transmitter_free -> sdb_stage = 0 & AnyBit(bitmap) & !AnyBit(in_flight))
  ==>
  begin
    Clock(arrive, done, command, command_direction, link, status, transmitter_free);
  end;
end;

-- COMRESET clears the aggregator, and a completion already in stage 3 is consumed like a drained one.
-- Two resets at most, so that a stuck state reachable after them cannot be left by another reset.
rule "clock with COMRESET"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  for t: Tag do
    if busy[t] & !posted[t] then
      draining[t] := true;
    end;
    busy[t] := false;
    bitmap[t] := false;
    in_flight[t] := false;
    held[t] := false;
  end;
  if arrival_valid then
    posted[arrival_tag] := false;
  end;
  arrival_valid := false;
  undefine arrival_tag;
  sdb_stage := 0;
  undefine transmit_ok;
  resend_count := 0;
end;

startstate "reset"
begin
  undefine direction;
  for t: Tag do
    data_done[t] := false;
    held[t] := false;
    draining[t] := false;
    bitmap[t] := false;
    in_flight[t] := false;
    busy[t] := false;
    posted[t] := false;
    data_acknowledged[t] := false;
    reported[t] := false;
  end;
  resets := 0;
  resend_count := 0;
  sdb_stage := 0;
  undefine transmit_ok;
  arrival_valid := false;
  undefine arrival_tag;
end;

-- properties

invariant "no completion lost or held twice"
  forall t: Tag do
    (busy[t] & posted[t] & !reported[t]) -> PendingCopies(t) = 1
  end;

invariant "a held completion waits only for its Data FIS"
  forall t: Tag do held[t] -> !data_done[t] end;

invariant "no pending bit without a completion"
  forall t: Tag do
    !(busy[t] & posted[t] & !reported[t]) -> (!bitmap[t] & !held[t])
  end;

invariant "no pending bit for a draining tag"
  forall t: Tag do
    draining[t] -> (!bitmap[t] & !held[t] & !in_flight[t])
  end;

liveness "every completion can be reported"
  forall t: Tag do !busy[t] & !draining[t] end;

cover "completion arrives in the cycle of a grant"
  sdb_stage = 1 & AnyBit(bitmap);

cover "third R_ERR reports an error"
  sdb_stage = 4 & !transmit_ok & resend_count = RESEND_LIMIT - 1;

cover "read completion waits for its Data FIS"
  exists t: Tag do held[t] end;

cover "old bit in flight while its tag runs again"
  exists t: Tag do in_flight[t] & busy[t] & !reported[t] end;
