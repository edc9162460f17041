-- NCQ message model

const
  TAG_COUNT: 2;
  PAGE_COUNT: 1;
  CHUNK_COUNT: 1;
  UPLINK_DEPTH: 2;
  WIRE_DEPTH: 2;
  RING_DEPTH: 2;
  BURST_DEPTH: 2;
  RESET_LIMIT: 2;

type
  Tag: scalarset(TAG_COUNT);
  Page: scalarset(PAGE_COUNT);
  Chunk: 0..CHUNK_COUNT - 1;
  ChunkCount: 0..CHUNK_COUNT;
  Direction: enum { READ, WRITE };
  TagBits: array [Tag] of boolean;

  Payload: record
    tag: Tag;
    chunk: Chunk;
    generation: boolean;
  end;

  -- host to block
  UplinkKind: enum { COMMAND, HOST_DATA };
  UplinkFrame: record
    kind: UplinkKind;
    tag: Tag;
    direction: Direction;
    generation: boolean;
    payload: Payload;
  end;

  -- block to host, kept until its status is consumed
  FrameKind: enum { REGISTER, DMA_SETUP, DEVICE_DATA, SDB, SIGNATURE };
  Frame: record
    kind: FrameKind;
    tag: Tag;
    direction: Direction;
    chunk: Chunk;
    payload: Payload;
    bits: TagBits;
    delivered: boolean;
    ok: boolean;
  end;

  HostTag: record
    active: boolean;
    direction: Direction;
    generation: boolean;
    chunks: ChunkCount;
  end;

  Phase: record
    open: boolean;
    tag: Tag;
    direction: Direction;
    chunk: Chunk;
  end;

  ContextState: enum { FREE, QUEUED, RUNNING, DRAINING };
  Context: record
    state: ContextState;
    direction: Direction;
    generation: boolean;
    allocated: ChunkCount;
    linked: ChunkCount;
    completion_seen: boolean;
    data_done: boolean;
  end;

  PageState: record
    held: boolean;
    tag: Tag;
    chunk: Chunk;
    link_owns: boolean;
    drive_owns: boolean;
    full: boolean;
    content: Payload;
  end;

  DriveState: enum { IDLE, SUBMITTED, EXECUTING, POSTED };
  DriveCommand: record
    state: DriveState;
    direction: Direction;
    generation: boolean;
    addressed: ChunkCount;
    moved: ChunkCount;
    failed: boolean;
  end;

  Address: record
    valid: boolean;
    waiting: boolean;
    tag: Tag;
    chunk: Chunk;
  end;

  Burst: record
    tag: Tag;
    chunk: Chunk;
    page: Page;
    refused: boolean;
  end;

var
  -- host
  host: array [Tag] of HostTag;
  host_busy: boolean;
  host_phase: Phase;
  host_resetting: boolean;
  resets: 0..RESET_LIMIT;

  -- link
  uplink: array [0..UPLINK_DEPTH - 1] of UplinkFrame;
  uplink_count: 0..UPLINK_DEPTH;
  wire: array [0..WIRE_DEPTH - 1] of Frame;
  wire_count: 0..WIRE_DEPTH;
  last_status_error: boolean;

  -- block
  context: array [Tag] of Context;
  page: array [Page] of PageState;
  waiting: array [0..TAG_COUNT - 1] of Tag;
  waiting_count: 0..TAG_COUNT;
  phase: Phase;
  setup_acknowledged: boolean;
  setup_resend: boolean;
  register_owed: boolean;
  signature_owed: boolean;
  bitmap: TagBits;
  in_flight: TagBits;

  -- drive
  drive: array [Tag] of DriveCommand;
  submission: array [0..RING_DEPTH - 1] of Tag;
  submission_count: 0..RING_DEPTH;
  completion: array [0..RING_DEPTH - 1] of Tag;
  completion_count: 0..RING_DEPTH;
  held_address: array [Direction] of Address;
  bursts: array [Direction] of array [0..BURST_DEPTH - 1] of Burst;
  burst_count: array [Direction] of 0..BURST_DEPTH;

-- queue helpers

procedure PushWaiting(t: Tag);
begin
  waiting[waiting_count] := t;
  waiting_count := waiting_count + 1;
end;

procedure RemoveWaiting(t: Tag);
var i: 0..TAG_COUNT;
begin
  i := 0;
  while i < waiting_count do
    if waiting[i] = t then
      for j: 0..TAG_COUNT - 2 do
        if j >= i & j + 1 < waiting_count then
          waiting[j] := waiting[j + 1];
        end;
      end;
      waiting_count := waiting_count - 1;
      undefine waiting[waiting_count];
    else
      i := i + 1;
    end;
  end;
end;

function InWaiting(t: Tag): boolean;
begin
  for i: 0..TAG_COUNT - 1 do
    if i < waiting_count then
      if waiting[i] = t then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure PopUplink();
begin
  for i: 0..UPLINK_DEPTH - 2 do
    if i + 1 < uplink_count then
      uplink[i] := uplink[i + 1];
    end;
  end;
  uplink_count := uplink_count - 1;
  undefine uplink[uplink_count];
end;

procedure PopWire();
begin
  for i: 0..WIRE_DEPTH - 2 do
    if i + 1 < wire_count then
      wire[i] := wire[i + 1];
    end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

procedure PushFrame(kind: FrameKind);
begin
  undefine wire[wire_count];
  wire[wire_count].kind := kind;
  wire[wire_count].delivered := false;
  wire_count := wire_count + 1;
end;

procedure PopSubmission();
begin
  for i: 0..RING_DEPTH - 2 do
    if i + 1 < submission_count then
      submission[i] := submission[i + 1];
    end;
  end;
  submission_count := submission_count - 1;
  undefine submission[submission_count];
end;

procedure PopCompletion();
begin
  for i: 0..RING_DEPTH - 2 do
    if i + 1 < completion_count then
      completion[i] := completion[i + 1];
    end;
  end;
  completion_count := completion_count - 1;
  undefine completion[completion_count];
end;

procedure PopBurst(d: Direction);
begin
  for i: 0..BURST_DEPTH - 2 do
    if i + 1 < burst_count[d] then
      bursts[d][i] := bursts[d][i + 1];
    end;
  end;
  burst_count[d] := burst_count[d] - 1;
  undefine bursts[d][burst_count[d]];
end;

function FirstUndelivered(): 0..WIRE_DEPTH - 1;
begin
  for i: 0..WIRE_DEPTH - 1 do
    if i < wire_count then
      if !wire[i].delivered then
        return i;
      end;
    end;
  end;
  error "no frame to deliver";
end;

-- page helpers

function PagesHeld(t: Tag): 0..PAGE_COUNT;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: Page do
    if page[p].held then
      if page[p].tag = t then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function FreePages(): 0..PAGE_COUNT;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: Page do
    if !page[p].held then
      n := n + 1;
    end;
  end;
  return n;
end;

function HoldsChunk(p: Page; t: Tag; c: Chunk): boolean;
begin
  if !page[p].held then
    return false;
  end;
  return page[p].tag = t & page[p].chunk = c;
end;

procedure FreePage(p: Page);
var t: Tag;
begin
  t := page[p].tag;
  undefine page[p];
  page[p].held := false;
  page[p].link_owns := false;
  page[p].drive_owns := false;

  -- requeue a tag that still needs pages
  if context[t].state = RUNNING
     & context[t].allocated < CHUNK_COUNT
     & PagesHeld(t) = 0
     & !InWaiting(t) then
    PushWaiting(t);
  end;
end;

procedure RetireHostTag(t: Tag);
begin
  host[t].active := false;
  undefine host[t].direction;
  undefine host[t].chunks;
end;

procedure SetPending(t: Tag);
begin
  assert !bitmap[t] "completion set twice";
  bitmap[t] := true;
end;

procedure ReleaseContext(t: Tag);
begin
  undefine context[t];
  context[t].state := FREE;
end;

-- host rules

ruleset t: Tag; d: Direction do
  rule "host issues command"
    !host_resetting & !host_busy & !host[t].active & uplink_count < UPLINK_DEPTH
  ==>
  var g: boolean;
  begin
    g := !host[t].generation;
    host[t].active := true;
    host[t].direction := d;
    host[t].generation := g;
    host[t].chunks := 0;
    host_busy := true;

    undefine uplink[uplink_count];
    uplink[uplink_count].kind := COMMAND;
    uplink[uplink_count].tag := t;
    uplink[uplink_count].direction := d;
    uplink[uplink_count].generation := g;
    uplink_count := uplink_count + 1;
  end;
end;

rule "host sends write data"
  host_phase.open & host_phase.direction = WRITE & uplink_count < UPLINK_DEPTH
==>
var t: Tag;
begin
  t := host_phase.tag;
  undefine uplink[uplink_count];
  uplink[uplink_count].kind := HOST_DATA;
  uplink[uplink_count].tag := t;
  uplink[uplink_count].payload.tag := t;
  uplink[uplink_count].payload.chunk := host_phase.chunk;
  uplink[uplink_count].payload.generation := host[t].generation;
  uplink_count := uplink_count + 1;

  host[t].chunks := host[t].chunks + 1;
  undefine host_phase;
  host_phase.open := false;
end;

-- COMRESET clears both link directions at once. Two resets at most, so that a stuck state
-- reachable after them cannot be left by another reset.
rule "host sends COMRESET"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;

  -- reset host side
  for t: Tag do
    RetireHostTag(t);
  end;
  host_busy := false;
  undefine host_phase;
  host_phase.open := false;
  host_resetting := true;

  -- clear the link FIFOs
  undefine uplink;
  uplink_count := 0;
  undefine wire;
  wire_count := 0;
  last_status_error := false;

  -- abort every tag towards the host
  undefine phase;
  phase.open := false;
  setup_acknowledged := false;
  setup_resend := false;
  register_owed := false;
  signature_owed := true;
  undefine waiting;
  waiting_count := 0;

  -- drop pending and in-flight SDB bits, because their status is lost with the FIFOs
  for t: Tag do
    bitmap[t] := false;
    in_flight[t] := false;
  end;

  for t: Tag do
    switch context[t].state
    case QUEUED:
      ReleaseContext(t);
    case RUNNING:
      if context[t].completion_seen then
        for p: Page do
          if page[p].held then
            if page[p].tag = t then
              FreePage(p);
            end;
          end;
        end;
        ReleaseContext(t);
      else
        context[t].state := DRAINING;
        for p: Page do
          if page[p].held then
            if page[p].tag = t then
              page[p].link_owns := false;
            end;
          end;
        end;
      end;
    else
    end;
  end;
end;

-- link delivers a block frame

rule "link delivers frame with R_OK"
  wire_count > 0 & !wire[wire_count - 1].delivered
==>
var i: 0..WIRE_DEPTH - 1;
var t: Tag;
begin
  i := FirstUndelivered();
  wire[i].delivered := true;
  wire[i].ok := true;
  last_status_error := false;

  if host_resetting then
    if wire[i].kind != SIGNATURE then
      error "host receives a FIS before the signature";
    end;
    host_resetting := false;
  else
    switch wire[i].kind
    case SIGNATURE:
      error "host receives a signature outside reset";

    case REGISTER:
      if !host_busy then
        error "host receives a Register D2H with no command outstanding";
      end;
      host_busy := false;

    case DMA_SETUP:
      t := wire[i].tag;
      if host_phase.open then
        error "second data phase opened";
      end;
      if !host[t].active then
        error "DMA Setup for an inactive tag";
      end;
      if host[t].direction != wire[i].direction | host[t].chunks != wire[i].chunk then
        error "DMA Setup does not match the command";
      end;
      host_phase.open := true;
      host_phase.tag := t;
      host_phase.direction := wire[i].direction;
      host_phase.chunk := wire[i].chunk;

    case DEVICE_DATA:
      t := wire[i].tag;
      if !host_phase.open then
        error "Data FIS outside a data phase";
      end;
      if host_phase.tag != t | host_phase.direction != READ then
        error "Data FIS for another data phase";
      end;
      if wire[i].payload.tag != t
         | wire[i].payload.chunk != host_phase.chunk
         | wire[i].payload.generation != host[t].generation then
        error "host reads data the drive did not write for this command";
      end;
      host[t].chunks := host[t].chunks + 1;
      undefine host_phase;
      host_phase.open := false;

    case SDB:
      for u: Tag do
        if wire[i].bits[u] then
          if !host[u].active then
            error "SDB reports a tag that is not active";
          end;
          if host[u].chunks != CHUNK_COUNT then
            error "SDB reports a tag before its data has moved";
          end;
          if host_phase.open then
            if host_phase.tag = u then
              error "SDB reports a tag inside its data phase";
            end;
          end;
          RetireHostTag(u);
        end;
      end;
    end;
  end;

  -- free a read page once its Data FIS has left
  if wire[i].kind = DEVICE_DATA then
    for p: Page do
      if HoldsChunk(p, wire[i].tag, wire[i].chunk) then
        assert page[p].link_owns "Data FIS from a page the link does not own";
        FreePage(p);
      end;
    end;
  end;
end;

-- R_ERR only on non-data frames, and never twice in a row, so no retry limit is reached here
rule "link returns R_ERR"
  !last_status_error & wire_count > 0 & !wire[wire_count - 1].delivered
  & wire[FirstUndelivered()].kind != DEVICE_DATA
==>
var i: 0..WIRE_DEPTH - 1;
begin
  i := FirstUndelivered();
  wire[i].delivered := true;
  wire[i].ok := false;
  last_status_error := true;
end;

-- block receive

rule "block receives frame"
  uplink_count > 0
==>
var t: Tag;
begin
  t := uplink[0].tag;
  switch uplink[0].kind
  case COMMAND:
    if context[t].state != FREE then
      error "command for a busy or draining tag";
    end;
    context[t].state := QUEUED;
    context[t].direction := uplink[0].direction;
    context[t].generation := uplink[0].generation;
    context[t].allocated := 0;
    context[t].linked := 0;
    context[t].completion_seen := false;
    context[t].data_done := false;
    PushWaiting(t);
    register_owed := true;

  case HOST_DATA:
    if !phase.open then
      error "host Data FIS outside a data phase";
    end;
    if phase.tag != t | phase.direction != WRITE then
      error "host Data FIS for another data phase";
    end;
    for p: Page do
      if HoldsChunk(p, t, phase.chunk) then
        assert page[p].link_owns & !page[p].drive_owns "host data into a page the link does not own";
        page[p].content := uplink[0].payload;
        page[p].full := true;
        page[p].link_owns := false;
      end;
    end;
    context[t].linked := context[t].linked + 1;
    undefine phase;
    phase.open := false;
    setup_acknowledged := false;
  end;
  PopUplink();
end;

-- block status

rule "block takes transmit status"
  wire_count > 0 & wire[0].delivered
==>
var t: Tag;
begin
  switch wire[0].kind
  case REGISTER:
    if !wire[0].ok then
      register_owed := true;
    end;

  case SIGNATURE:
    if !wire[0].ok then
      signature_owed := true;
    end;

  case DMA_SETUP:
    if phase.open then
      if phase.tag = wire[0].tag & phase.chunk = wire[0].chunk then
        if wire[0].ok then
          setup_acknowledged := true;
        else
          setup_resend := true;
        end;
      end;
    end;

  case DEVICE_DATA:
    t := wire[0].tag;
    context[t].linked := context[t].linked + 1;
    if context[t].linked = CHUNK_COUNT then
      context[t].data_done := true;
      if context[t].completion_seen then
        SetPending(t);
      end;
    end;

  case SDB:
    for u: Tag do
      if in_flight[u] then
        if !wire[0].ok then
          assert !bitmap[u] "merged bit meets a newer completion of its tag";
          bitmap[u] := true;
        end;
        in_flight[u] := false;
      end;
    end;
  end;
  PopWire();
end;

-- block transmit

rule "block sends Register D2H"
  register_owed & wire_count < WIRE_DEPTH
==>
begin
  register_owed := false;
  PushFrame(REGISTER);
end;

rule "block sends signature"
  signature_owed & wire_count < WIRE_DEPTH
  & forall t: Tag do context[t].state != DRAINING end
==>
begin
  signature_owed := false;
  PushFrame(SIGNATURE);
end;

ruleset p: Page do
  rule "block sends DMA Setup"
    !phase.open & wire_count < WIRE_DEPTH & page[p].held
    & context[page[p].tag].state = RUNNING
    & page[p].chunk = context[page[p].tag].linked
    & !page[p].link_owns & !page[p].drive_owns
    & (context[page[p].tag].direction = WRITE -> !page[p].full)
    & (context[page[p].tag].direction = READ -> page[p].full)
  ==>
  var t: Tag;
  begin
    t := page[p].tag;
    page[p].link_owns := true;
    phase.open := true;
    phase.tag := t;
    phase.direction := context[t].direction;
    phase.chunk := page[p].chunk;
    setup_acknowledged := false;

    PushFrame(DMA_SETUP);
    wire[wire_count - 1].tag := t;
    wire[wire_count - 1].direction := context[t].direction;
    wire[wire_count - 1].chunk := page[p].chunk;
  end;
end;

rule "block resends DMA Setup"
  setup_resend & phase.open & wire_count < WIRE_DEPTH
==>
begin
  setup_resend := false;
  PushFrame(DMA_SETUP);
  wire[wire_count - 1].tag := phase.tag;
  wire[wire_count - 1].direction := phase.direction;
  wire[wire_count - 1].chunk := phase.chunk;
end;

-- hold the Data FIS until the DMA Setup has R_OK, because a resent DMA Setup must not follow it
ruleset p: Page do
  rule "block sends Data FIS"
    phase.open & phase.direction = READ & setup_acknowledged
    & wire_count < WIRE_DEPTH
    & HoldsChunk(p, phase.tag, phase.chunk)
  ==>
  begin
    assert page[p].link_owns & page[p].full "Data FIS from a page the link does not own";
    PushFrame(DEVICE_DATA);
    wire[wire_count - 1].tag := phase.tag;
    wire[wire_count - 1].chunk := phase.chunk;
    wire[wire_count - 1].payload := page[p].content;
    undefine phase;
    phase.open := false;
    setup_acknowledged := false;
  end;
end;

-- release the tag as its bit is sent, because the host may reuse it before the R_OK reaches the core
rule "block sends SDB"
  wire_count < WIRE_DEPTH
  & (exists t: Tag do bitmap[t] end)
  & (forall t: Tag do !in_flight[t] end)
==>
begin
  PushFrame(SDB);
  wire[wire_count - 1].bits := bitmap;
  for t: Tag do
    if bitmap[t] & context[t].state = RUNNING then
      if context[t].direction = READ then
        assert context[t].data_done "SDB bit before the last Data FIS is acknowledged";
      end;
      ReleaseContext(t);
    end;
    in_flight[t] := bitmap[t];
    bitmap[t] := false;
  end;
end;

-- scheduler page allocation

ruleset p: Page do
  rule "scheduler allocates page to oldest waiting tag"
    !page[p].held & waiting_count > 0
  ==>
  var t: Tag;
  begin
    t := waiting[0];
    RemoveWaiting(t);
    page[p].held := true;
    page[p].tag := t;
    page[p].chunk := context[t].allocated;
    page[p].full := false;
    page[p].link_owns := false;
    page[p].drive_owns := false;
    context[t].allocated := context[t].allocated + 1;

    -- submit on the first page
    if context[t].state = QUEUED then
      assert drive[t].state = IDLE "tag reused while the drive still runs it";
      assert submission_count < RING_DEPTH "submission ring overflow";
      context[t].state := RUNNING;
      submission[submission_count] := t;
      submission_count := submission_count + 1;
      drive[t].state := SUBMITTED;
      drive[t].direction := context[t].direction;
      drive[t].generation := context[t].generation;
      drive[t].addressed := 0;
      drive[t].moved := 0;
      drive[t].failed := false;
    end;
  end;
end;

ruleset p: Page; t: Tag do
  rule "scheduler allocates second page"
    !page[p].held & (waiting_count = 0 | FreePages() > 1)
    & context[t].state = RUNNING & context[t].allocated < CHUNK_COUNT
    & PagesHeld(t) = 1 & !InWaiting(t)
  ==>
  begin
    page[p].held := true;
    page[p].tag := t;
    page[p].chunk := context[t].allocated;
    page[p].full := false;
    page[p].link_owns := false;
    page[p].drive_owns := false;
    context[t].allocated := context[t].allocated + 1;
  end;
end;

-- drive

rule "drive fetches command"
  submission_count > 0
==>
var t: Tag;
begin
  t := submission[0];
  PopSubmission();
  if drive[t].state != SUBMITTED then
    error "drive fetches a command it already runs";
  end;
  drive[t].state := EXECUTING;
end;

ruleset t: Tag do
  rule "drive issues address"
    drive[t].state = EXECUTING & drive[t].addressed < CHUNK_COUNT
    & !held_address[drive[t].direction].valid
  ==>
  var d: Direction;
  begin
    d := drive[t].direction;
    held_address[d].valid := true;
    held_address[d].waiting := false;
    held_address[d].tag := t;
    held_address[d].chunk := drive[t].addressed;
    drive[t].addressed := drive[t].addressed + 1;
  end;
end;

-- ownership check at the address handshake
function GrantablePage(d: Direction; p: Page): boolean;
begin
  if !HoldsChunk(p, held_address[d].tag, held_address[d].chunk) then
    return false;
  end;
  if page[p].link_owns | page[p].drive_owns then
    return false;
  end;
  if d = READ then
    return !page[p].full;
  else
    return page[p].full;
  end;
end;

ruleset d: Direction do
  -- refuse a held address too, because its tag's link side never finishes after COMRESET
  rule "slave answers address with SLVERR"
    held_address[d].valid & burst_count[d] < BURST_DEPTH
    & context[held_address[d].tag].state = DRAINING
  ==>
  begin
    bursts[d][burst_count[d]].tag := held_address[d].tag;
    bursts[d][burst_count[d]].chunk := held_address[d].chunk;
    bursts[d][burst_count[d]].refused := true;
    burst_count[d] := burst_count[d] + 1;
    undefine held_address[d];
    held_address[d].valid := false;
  end;

  rule "slave holds address for the link side"
    held_address[d].valid & !held_address[d].waiting
    & context[held_address[d].tag].state = RUNNING
    & !(exists p: Page do GrantablePage(d, p) end)
  ==>
  begin
    held_address[d].waiting := true;
  end;
end;

ruleset d: Direction; p: Page do
  rule "slave grants address"
    held_address[d].valid & burst_count[d] < BURST_DEPTH
    & context[held_address[d].tag].state = RUNNING
    & GrantablePage(d, p)
  ==>
  begin
    page[p].drive_owns := true;
    bursts[d][burst_count[d]].tag := held_address[d].tag;
    bursts[d][burst_count[d]].chunk := held_address[d].chunk;
    bursts[d][burst_count[d]].page := p;
    bursts[d][burst_count[d]].refused := false;
    burst_count[d] := burst_count[d] + 1;
    undefine held_address[d];
    held_address[d].valid := false;
  end;
end;

ruleset d: Direction do
  rule "drive moves burst data"
    burst_count[d] > 0
  ==>
  var t: Tag;
  var c: Chunk;
  var p: Page;
  begin
    t := bursts[d][0].tag;
    c := bursts[d][0].chunk;
    if bursts[d][0].refused then
      drive[t].failed := true;
    else
      p := bursts[d][0].page;
      assert page[p].drive_owns & !page[p].link_owns & HoldsChunk(p, t, c)
        "drive moves data in a page it does not own";
      if d = READ then
        page[p].content.tag := t;
        page[p].content.chunk := c;
        page[p].content.generation := drive[t].generation;
        page[p].full := true;
        page[p].drive_owns := false;
      else
        if page[p].content.tag != t
           | page[p].content.chunk != c
           | page[p].content.generation != drive[t].generation then
          error "drive reads data the host did not write for this command";
        end;
        FreePage(p);
      end;
    end;
    drive[t].moved := drive[t].moved + 1;
    PopBurst(d);
  end;
end;

ruleset t: Tag do
  rule "drive posts completion"
    drive[t].state = EXECUTING & drive[t].moved = CHUNK_COUNT
    & completion_count < RING_DEPTH
  ==>
  begin
    drive[t].state := POSTED;
    completion[completion_count] := t;
    completion_count := completion_count + 1;
  end;
end;

-- completion aggregator

rule "aggregator takes completion"
  completion_count > 0
==>
var t: Tag;
begin
  t := completion[0];
  PopCompletion();
  undefine drive[t];
  drive[t].state := IDLE;

  switch context[t].state
  case DRAINING:
    for p: Page do
      if page[p].held then
        if page[p].tag = t then
          assert !page[p].drive_owns "page freed while the drive owns it";
          FreePage(p);
        end;
      end;
    end;
    ReleaseContext(t);

  case RUNNING:
    context[t].completion_seen := true;
    if context[t].direction = WRITE | context[t].data_done then
      SetPending(t);
    end;

  else
    error "completion for a tag the block does not run";
  end;
end;

-- start

startstate "reset"
begin
  undefine host;
  for t: Tag do
    host[t].active := false;
    host[t].generation := false;
  end;
  host_busy := false;
  undefine host_phase;
  host_phase.open := false;
  host_resetting := false;
  resets := 0;

  undefine uplink;
  uplink_count := 0;
  undefine wire;
  wire_count := 0;
  last_status_error := false;

  undefine context;
  for t: Tag do
    context[t].state := FREE;
  end;
  undefine page;
  for p: Page do
    page[p].held := false;
    page[p].link_owns := false;
    page[p].drive_owns := false;
  end;
  undefine waiting;
  waiting_count := 0;
  undefine phase;
  phase.open := false;
  setup_acknowledged := false;
  setup_resend := false;
  register_owed := false;
  signature_owed := false;
  for t: Tag do
    bitmap[t] := false;
    in_flight[t] := false;
  end;

  undefine drive;
  for t: Tag do
    drive[t].state := IDLE;
  end;
  undefine submission;
  submission_count := 0;
  undefine completion;
  completion_count := 0;
  undefine held_address;
  undefine bursts;
  for d: Direction do
    held_address[d].valid := false;
    burst_count[d] := 0;
  end;
end;

-- properties

invariant "link and drive never own one chunk at once"
  forall p: Page do !(page[p].link_owns & page[p].drive_owns) end;

invariant "no pending bit for a tag the host does not hold"
  forall t: Tag do
    bitmap[t] -> (host_resetting | host[t].active)
  end;

liveness "every command can finish"
  !host_resetting
  & uplink_count = 0 & wire_count = 0
  & forall t: Tag do
      !host[t].active & context[t].state = FREE & drive[t].state = IDLE
    end;


cover "address held for the link side"
  exists d: Direction do held_address[d].valid & held_address[d].waiting end;

cover "read completion held for its Data FIS"
  exists t: Tag do
    context[t].state = RUNNING & context[t].direction = READ
    & context[t].completion_seen & !context[t].data_done
  end;

cover "SDB answered with R_ERR"
  wire_count > 0 & wire[0].delivered & !wire[0].ok & wire[0].kind = SDB;

cover "second COMRESET during a drain"
  resets = RESET_LIMIT & exists t: Tag do context[t].state = DRAINING end;

cover "both tags at the drive"
  forall t: Tag do drive[t].state != IDLE end;

-- trivially hit in the one-page model, where two commands never move data at once
cover "address ahead of data"
  PAGE_COUNT = 1 | exists d: Direction do held_address[d].valid & burst_count[d] > 0 end;

cover "one tag holds two pages"
  PAGE_COUNT = 1 | exists t: Tag do PagesHeld(t) = 2 end;
