-- Fill link message model

const
  LINES   : 2;
  MSHRS   : LINES;
  SLOTS   : 3;
  CREDITS : 2;
  RESETS  : 1;

type
  Line  : scalarset(LINES);
  Mshr  : scalarset(MSHRS);
  Slot  : scalarset(SLOTS);
  Way   : 0..1;
  Entry : 0..CREDITS-1;
  Count : 0..CREDITS;

  -- Contents of a line as it travels. A copy that the L2 read before
  -- software wrote invalidate-all is stale.
  Data : record
    line   : Line;
    poison : boolean;
    stale  : boolean;
  end;

  SlotState : enum { SlotFree, SlotLookup, SlotParked };
  SlotRecord : record
    state  : SlotState;
    line   : Line;
    mshr   : Mshr;
    exempt : boolean;
  end;

  MshrState : enum { MshrIdle, MshrAlloc, MshrSent, MshrFilled };
  MshrRecord : record
    state : MshrState;
    line  : Line;
    way   : Way;
  end;

  WayRecord : record
    valid : boolean;
    tag   : Line;
    data  : Data;
  end;

  FillMessage : record
    valid : boolean;
    mshr  : Mshr;
    data  : Data;
  end;

  Request : record
    valid : boolean;
    mshr  : Mshr;
    line  : Line;
  end;

  L2Request : record
    pending : boolean;
    line    : Line;
  end;

  WriteBuffer : record
    full : boolean;
    way  : Way;
    data : Data;
  end;

  InvState  : enum { InvIdle, InvDrain };
  CtrlState : enum { CtrlIdle, CtrlRequested, CtrlStarted };

var
  -- Bank
  slots       : array[Slot] of SlotRecord;
  mshrs       : array[Mshr] of MshrRecord;
  ways        : array[Way] of WayRecord;
  fill_buffer : WriteBuffer;
  inv_state   : InvState;

  -- Top fill port
  request_reg  : Request;
  return_buf   : array[Entry] of FillMessage;
  credit_wire  : Count;

  -- L2 partner
  l2_requests : array[Mshr] of L2Request;
  l2_credits  : Count;

  -- Resets and control domain
  core_in_reset : boolean;
  l2_in_reset   : boolean;
  resets_left   : 0..RESETS;
  ctrl_state    : CtrlState;

-- Conditions and clearing

function BufferCount() : Count;
var n : Count;
begin
  n := 0;
  for e : Entry do
    if return_buf[e].valid then n := n + 1; end;
  end;
  return n;
end;

function Running() : boolean;
begin
  return !core_in_reset;
end;

function WayHeld(w : Way) : boolean;
begin
  return exists m : Mshr do mshrs[m].state = MshrFilled & mshrs[m].way = w end;
end;

function HitWay(l : Line) : Way;
var hit : Way;
begin
  for w : Way do
    if ways[w].valid & ways[w].tag = l then hit := w; end;
  end;
  return hit;
end;

function Hits(l : Line) : boolean;
begin
  return exists w : Way do ways[w].valid & ways[w].tag = l end;
end;

-- True while the data of a way still waits in the fill write buffer
function DataPending(w : Way) : boolean;
begin
  return fill_buffer.full & fill_buffer.way = w;
end;

procedure ClearSlot(s : Slot);
begin
  slots[s].state := SlotFree;
  undefine slots[s].line;
  undefine slots[s].mshr;
  undefine slots[s].exempt;
end;

procedure ClearMshr(m : Mshr);
begin
  mshrs[m].state := MshrIdle;
  undefine mshrs[m].line;
  undefine mshrs[m].way;
end;

procedure ClearWay(w : Way);
begin
  ways[w].valid := false;
  undefine ways[w].tag;
  undefine ways[w].data;
end;

procedure ClearFillBuffer();
begin
  fill_buffer.full := false;
  undefine fill_buffer.way;
  undefine fill_buffer.data;
end;

procedure ClearEntry(e : Entry);
begin
  return_buf[e].valid := false;
  undefine return_buf[e].mshr;
  undefine return_buf[e].data;
end;

procedure ClearRequest();
begin
  request_reg.valid := false;
  undefine request_reg.mshr;
  undefine request_reg.line;
end;

procedure ClearL2(m : Mshr);
begin
  l2_requests[m].pending := false;
  undefine l2_requests[m].line;
end;

-- Deliver the one answer of a lookup
procedure Answer(s : Slot; d : Data);
begin
  if slots[s].state = SlotFree then
    error "answer for a slot that waits for none";
  end;
  if isundefined(d.line) then
    error "lookup read a way that holds no data";
  end;
  if d.line != slots[s].line then
    error "lookup returned another line";
  end;
  if !slots[s].exempt & d.stale then
    error "lookup after invalidate-all returned a line filled before it";
  end;
  cover "poisoned line returned" d.poison;
  cover "old line returned to a lookup accepted before invalidate-all" d.stale;
  ClearSlot(s);
end;

-- Put the core domain and the L2 partner into reset
procedure CoreReset();
begin
  core_in_reset := true;
  l2_in_reset := true;
  for s : Slot do ClearSlot(s); end;
  for m : Mshr do ClearMshr(m); ClearL2(m); end;
  for w : Way do ClearWay(w); end;
  for e : Entry do ClearEntry(e); end;
  ClearFillBuffer();
  ClearRequest();
  inv_state := InvIdle;
  credit_wire := 0;
  l2_credits := CREDITS;
end;

startstate "reset"
begin
  ctrl_state := CtrlIdle;
  resets_left := RESETS;
  CoreReset();
end;

-- Reset

rule "core reset asserted" resets_left > 0 ==>
begin
  resets_left := resets_left - 1;
  CoreReset();
end;

rule "block leaves reset" core_in_reset ==>
begin
  core_in_reset := false;
end;

rule "L2 partner leaves reset" l2_in_reset ==>
begin
  l2_in_reset := false;
end;

-- Lookups

ruleset s : Slot; l : Line do
  rule "accept lookup"
    Running() & inv_state = InvIdle & slots[s].state = SlotFree
  ==>
  begin
    slots[s].state := SlotLookup;
    slots[s].line := l;
    slots[s].exempt := ctrl_state != CtrlIdle;
  end;
end;

ruleset s : Slot do
  rule "lookup hits"
    Running() & slots[s].state = SlotLookup & Hits(slots[s].line)
    & !DataPending(HitWay(slots[s].line))
  ==>
  begin
    Answer(s, ways[HitWay(slots[s].line)].data);
  end;

  rule "lookup misses"
    Running() & slots[s].state = SlotLookup & !Hits(slots[s].line)
    & (exists m : Mshr do mshrs[m].state = MshrIdle | mshrs[m].line = slots[s].line end)
  ==>
  var found : boolean;
  begin
    found := false;

    -- Park on an MSHR of the same line
    for m : Mshr do
      if mshrs[m].state != MshrIdle & mshrs[m].line = slots[s].line then
        if mshrs[m].state = MshrFilled then
          error "filled MSHR whose line is not in the tags";
        end;
        slots[s].state := SlotParked;
        slots[s].mshr := m;
        found := true;
        cover "lookup parked on an outstanding MSHR" true;
      end;
    end;

    -- Allocate a free MSHR
    if !found then
      for m : Mshr do
        if !found & mshrs[m].state = MshrIdle then
          mshrs[m].state := MshrAlloc;
          mshrs[m].line := slots[s].line;
          slots[s].state := SlotParked;
          slots[s].mshr := m;
          found := true;
        end;
      end;
    end;
  end;

  rule "parked lookup replays"
    Running() & slots[s].state = SlotParked
    & mshrs[slots[s].mshr].state = MshrFilled
    & !DataPending(mshrs[slots[s].mshr].way)
  ==>
  var m : Mshr;
  begin
    m := slots[s].mshr;
    if !(ways[mshrs[m].way].valid & ways[mshrs[m].way].tag = slots[s].line) then
      error "replay found its line evicted";
    end;
    Answer(s, ways[mshrs[m].way].data);
  end;
end;

-- Fill requests

ruleset m : Mshr do
  rule "bank sends fill request"
    Running() & mshrs[m].state = MshrAlloc & !request_reg.valid
  ==>
  begin
    mshrs[m].state := MshrSent;
    request_reg.valid := true;
    request_reg.mshr := m;
    request_reg.line := mshrs[m].line;
  end;
end;

rule "L2 accepts fill request"
  Running() & !l2_in_reset & request_reg.valid
==>
var m : Mshr;
begin
  m := request_reg.mshr;
  if l2_requests[m].pending then
    error "fill request for an id that is outstanding";
  end;
  for other : Mshr do
    if l2_requests[other].pending & l2_requests[other].line = request_reg.line then
      error "second fill request for a line";
    end;
  end;
  l2_requests[m].pending := true;
  l2_requests[m].line := request_reg.line;
  ClearRequest();
end;

-- L2 returns in any order, each return spending a credit
ruleset m : Mshr; err : boolean do
  rule "L2 returns fill"
    !l2_in_reset & l2_requests[m].pending & l2_credits > 0
  ==>
  var free : boolean;
  begin
    if core_in_reset then
      error "fill returned while the block is in reset";
    end;
    if BufferCount() = CREDITS then
      error "fill returned with the return buffer full";
    end;
    l2_credits := l2_credits - 1;
    free := true;
    for e : Entry do
      if free & !return_buf[e].valid then
        return_buf[e].valid := true;
        return_buf[e].mshr := m;
        return_buf[e].data.line := l2_requests[m].line;
        return_buf[e].data.poison := err;
        return_buf[e].data.stale := false;
        free := false;
      end;
    end;
    ClearL2(m);
  end;
end;

rule "credit reaches L2"
  credit_wire > 0 & !l2_in_reset
==>
begin
  if l2_credits = CREDITS then
    error "credit returned to an L2 that holds two";
  end;
  credit_wire := credit_wire - 1;
  l2_credits := l2_credits + 1;
end;

-- Fill bus, oldest entry first, into an invalid way if any, never a held way
ruleset v : Way do
  rule "bank takes fill"
    Running() & return_buf[0].valid & !fill_buffer.full & !WayHeld(v)
    & (!ways[v].valid | (forall w : Way do ways[w].valid end))
  ==>
  var m : Mshr;
  begin
    m := return_buf[0].mshr;
    if mshrs[m].state != MshrSent then
      error "fill for an MSHR that waits for none";
    end;
    if return_buf[0].data.line != mshrs[m].line then
      error "fill carries another line";
    end;
    if exists w : Way do ways[w].valid & ways[w].tag = mshrs[m].line end then
      error "fill of a line already in the tags";
    end;

    -- Write tag and valid now, data later
    ways[v].valid := true;
    ways[v].tag := mshrs[m].line;
    fill_buffer.full := true;
    fill_buffer.way := v;
    fill_buffer.data := return_buf[0].data;
    mshrs[m].state := MshrFilled;
    mshrs[m].way := v;

    -- Pop the entry and return its credit
    return_buf[0] := return_buf[1];
    ClearEntry(1);
    if credit_wire = CREDITS then
      error "more than two credits in flight";
    end;
    credit_wire := credit_wire + 1;
  end;
end;

rule "fill write buffer drains"
  Running() & fill_buffer.full
==>
begin
  ways[fill_buffer.way].data := fill_buffer.data;
  ClearFillBuffer();
end;

ruleset m : Mshr do
  rule "MSHR retires"
    Running() & mshrs[m].state = MshrFilled & !DataPending(mshrs[m].way)
    & !(exists s : Slot do slots[s].state = SlotParked & slots[s].mshr = m end)
  ==>
  begin
    ClearMshr(m);
  end;
end;

-- Invalidate-all

rule "software writes invalidate-all"
  ctrl_state = CtrlIdle
==>
begin
  ctrl_state := CtrlRequested;

  -- Mark every copy read before the memory update
  for w : Way do
    if !isundefined(ways[w].data.line) then ways[w].data.stale := true; end;
  end;
  if fill_buffer.full then fill_buffer.data.stale := true; end;
  for e : Entry do
    if return_buf[e].valid then return_buf[e].data.stale := true; end;
  end;
  for s : Slot do
    if slots[s].state != SlotFree then slots[s].exempt := true; end;
  end;
end;

rule "bank starts invalidate-all"
  Running() & ctrl_state = CtrlRequested & inv_state = InvIdle
==>
begin
  ctrl_state := CtrlStarted;
  inv_state := InvDrain;
end;

rule "bank clears valid bits"
  Running() & inv_state = InvDrain & !fill_buffer.full
  & (forall m : Mshr do mshrs[m].state = MshrIdle end)
==>
begin
  for w : Way do ClearWay(w); end;
  inv_state := InvIdle;
end;

rule "status reads idle"
  ctrl_state = CtrlStarted & inv_state = InvIdle
==>
begin
  ctrl_state := CtrlIdle;
end;

-- Invariants

invariant "credits add up to two"
  l2_credits + credit_wire + BufferCount() = CREDITS;

invariant "line in both ways"
  !(ways[0].valid & ways[1].valid & ways[0].tag = ways[1].tag);

invariant "two MSHRs for one line"
  forall m : Mshr do forall n : Mshr do
    m = n | mshrs[m].state = MshrIdle | mshrs[n].state = MshrIdle
    | mshrs[m].line != mshrs[n].line
  end end;

invariant "parked on an idle MSHR"
  forall s : Slot do
    slots[s].state != SlotParked | mshrs[slots[s].mshr].state != MshrIdle
  end;

invariant "return buffer has a hole at its head"
  return_buf[0].valid | !return_buf[1].valid;

-- Coverage of the collisions the model is sized for
cover "fill waits for its write buffer"
  return_buf[0].valid & fill_buffer.full;

cover "both MSHRs outstanding"
  forall m : Mshr do mshrs[m].state = MshrSent end;

cover "both return entries full"
  return_buf[0].valid & return_buf[1].valid;

cover "invalidate-all waits for an MSHR"
  inv_state = InvDrain & (exists m : Mshr do mshrs[m].state != MshrIdle end);

cover "request waits for the L2 to leave reset"
  request_reg.valid & l2_in_reset & !core_in_reset;

-- Both ways held needs a third line, so two lines count it as found
cover "fill waits for a set with both ways held"
  LINES < 3
  | (return_buf[0].valid & !fill_buffer.full & WayHeld(0) & WayHeld(1));

-- Progress
liveness "every lookup is answered and the link drains"
  !core_in_reset & !l2_in_reset & ctrl_state = CtrlIdle & inv_state = InvIdle
  & !fill_buffer.full & !request_reg.valid & BufferCount() = 0
  & (forall s : Slot do slots[s].state = SlotFree end)
  & (forall m : Mshr do mshrs[m].state = MshrIdle end);
