-- Bank pipeline model

const
  REV_A    : 0;
  REV_B    : 1;
  REVISION : REV_A;

  LINES      : 4;
  MSHRS      : 3;
  TOKENS     : 4;
  ENTRIES    : 2;
  TAG_ERRORS : 1;

  -- Tightest bounds at these sizes, in cycles
  HOLD_MAX_A : 11;
  HOLD_MAX_B : 12;
  WAIT_MAX   : 3;

type
  Line  : scalarset(LINES);
  Mshr  : scalarset(MSHRS);
  Token : scalarset(TOKENS);
  Way   : 0..1;
  Entry : 0..ENTRIES-1;
  Age   : 0..15;

  -- A requester with its one lookup
  TokenState : enum { TokenIdle, TokenPort, TokenPipe, TokenQueued, TokenNoMshr };
  TokenRecord : record
    state : TokenState;
    line  : Line;
    mshr  : Mshr;
  end;

  MshrState : enum { MshrFree, MshrPending, MshrReturned, MshrFilled, MshrWritten };
  MshrRecord : record
    state : MshrState;
    line  : Line;
    way   : Way;
    age   : Age;
  end;

  OpKind : enum { OpEmpty, OpLookup, OpFill };
  Op : record
    kind  : OpKind;
    token : Token;
    mshr  : Mshr;
    line  : Line;
    hit   : boolean;
    way   : Way;
    scrub : boolean;
    bad_way : Way;
  end;

  DataOp : record
    valid : boolean;
    token : Token;
    data  : Line;
    scrub : boolean;
    bad_way : Way;
  end;

  WriteBuffer : record
    full : boolean;
    way  : Way;
    line : Line;
    mshr : Mshr;
    age  : Age;
  end;

  ReturnEntry : record
    valid : boolean;
    mshr  : Mshr;
  end;

var
  -- Requesters and the top's input register
  tokens     : array[Token] of TokenRecord;
  port_valid : boolean;
  port_token : Token;

  -- Tables
  tag_valid : array[Way] of boolean;
  tag_error : array[Way] of boolean;
  tags      : array[Way] of Line;
  errors_left : 0..TAG_ERRORS;
  data      : array[Way] of Line;
  lru       : Way;
  mshrs     : array[Mshr] of MshrRecord;

  -- Stages
  request_stage : Op;
  tag_stage     : Op;
  compare_stage : Op;
  data_stage    : DataOp;
  fill_buffer   : WriteBuffer;

  -- Top's return buffer, oldest first
  return_buf : array[Entry] of ReturnEntry;

-- Clearing

procedure ClearOp(var op : Op);
begin
  op.kind := OpEmpty;
  undefine op.token;
  undefine op.mshr;
  undefine op.line;
  undefine op.hit;
  undefine op.way;
  undefine op.scrub;
  undefine op.bad_way;
end;

procedure ClearDataOp(var op : DataOp);
begin
  op.valid := false;
  undefine op.token;
  undefine op.data;
  op.scrub := false;
  undefine op.bad_way;
end;

procedure ClearToken(t : Token);
begin
  tokens[t].state := TokenIdle;
  undefine tokens[t].line;
  undefine tokens[t].mshr;
end;

procedure ClearMshr(m : Mshr);
begin
  mshrs[m].state := MshrFree;
  undefine mshrs[m].line;
  undefine mshrs[m].way;
  undefine mshrs[m].age;
end;

procedure ClearFillBuffer();
begin
  fill_buffer.full := false;
  undefine fill_buffer.way;
  undefine fill_buffer.line;
  undefine fill_buffer.mshr;
  undefine fill_buffer.age;
end;

-- Conditions on the current cycle

function Other(w : Way) : Way;
begin
  return 1 - w;
end;

-- A way whose stored codeword has a flipped bit never matches
function Present(w : Way; l : Line) : boolean;
begin
  return tag_valid[w] & !tag_error[w] & tags[w] = l;
end;

function Installing(m : Mshr) : boolean;
begin
  return mshrs[m].state = MshrFilled | mshrs[m].state = MshrWritten;
end;

function Held(w : Way) : boolean;
begin
  return exists m : Mshr do Installing(m) & mshrs[m].way = w end;
end;

function VictimExists() : boolean;
begin
  return !Held(0) | !Held(1);
end;

-- Invalid way first, then the LRU way, never a held way
function Victim() : Way;
begin
  if !tag_valid[0] & !Held(0) then return 0; end;
  if !tag_valid[1] & !Held(1) then return 1; end;
  if !Held(lru) then return lru; end;
  return Other(lru);
end;

function HoldMax() : Age;
begin
  if REVISION = REV_A then return HOLD_MAX_A; end;
  return HOLD_MAX_B;
end;

function Collision() : boolean;
begin
  return compare_stage.kind = OpLookup & compare_stage.hit
    & fill_buffer.full & fill_buffer.way = compare_stage.way;
end;

function Hold() : boolean;
begin
  return REVISION = REV_B & Collision();
end;

function FillTaken() : boolean;
begin
  return !Hold() & return_buf[0].valid & VictimExists();
end;

function Eligible(t : Token) : boolean;
begin
  return (tokens[t].state = TokenQueued & Installing(tokens[t].mshr))
    | (tokens[t].state = TokenNoMshr
       & (exists m : Mshr do mshrs[m].state = MshrFree end)
       & !(exists m : Mshr do Installing(m) & mshrs[m].line = tokens[t].line end));
end;

-- Once the fill data is written, every lookup in the tag and compare stages
-- has read the new tag, so a later miss on the line means a tag error lost it.
function Retirable(m : Mshr) : boolean;
begin
  return mshrs[m].state = MshrWritten
    & !(exists t : Token do tokens[t].state = TokenQueued & tokens[t].mshr = m end);
end;

-- Miss in the compare stage: park on a match, else allocate
procedure Miss(t : Token; collided : boolean);
var
  l     : Line;
  found : boolean;
begin
  l := tokens[t].line;
  found := false;

  -- Compare with the fill in the tag stage
  if tag_stage.kind = OpFill & tag_stage.line = l then
    cover "miss matches the fill in the tag stage" true;
    if mshrs[tag_stage.mshr].state = MshrFree | mshrs[tag_stage.mshr].line != l then
      error "miss matches a fill whose MSHR has retired";
    end;
  end;

  -- Compare with every MSHR
  for m : Mshr do
    if !found & mshrs[m].state != MshrFree & mshrs[m].line = l then
      found := true;
      if mshrs[m].state = MshrWritten then
        -- The line was lost after its fill, so wait for the MSHR to retire
        cover "miss on a line lost after its fill" true;
        tokens[t].state := TokenNoMshr;
        undefine tokens[t].mshr;
      else
        tokens[t].state := TokenQueued;
        tokens[t].mshr := m;
      end;
    end;
  end;

  -- Allocate a free MSHR
  for m : Mshr do
    if !found & mshrs[m].state = MshrFree then
      if collided then
        error "collision replay sent a fill request";
      end;
      if exists w : Way do Present(w, l) end then
        error "fill request for a line in the tags";
      end;
      mshrs[m].state := MshrPending;
      mshrs[m].line := l;
      tokens[t].state := TokenQueued;
      tokens[t].mshr := m;
      found := true;
    end;
  end;

  -- Wait for a free MSHR
  if !found then
    if collided then
      error "collision replay waits for an MSHR";
    end;
    tokens[t].state := TokenNoMshr;
    undefine tokens[t].mshr;
    cover "miss waits for a free MSHR" true;
  end;
end;

-- One clock edge of the bank
procedure Cycle(replay : boolean; r : Token);
var
  hold      : boolean;
  take_fill : boolean;
  victim    : Way;
  read      : boolean;
  retiring  : array[Mshr] of boolean;
  c         : Op;
  m         : Mshr;
  w         : Way;
begin
  hold := Hold();
  take_fill := FillTaken();
  if take_fill then victim := Victim(); end;
  read := false;
  c := compare_stage;
  for n : Mshr do retiring[n] := Retirable(n); end;

  -- Clear the valid bit of a way whose tag failed its syndrome check
  if data_stage.scrub then
    w := data_stage.bad_way;
    cover "syndrome clear removes a line just filled"
      compare_stage.kind = OpFill & compare_stage.way = w;
    tag_valid[w] := false;
    tag_error[w] := false;
    undefine tags[w];
  end;

  -- Deliver the data stage
  if data_stage.valid then
    if tokens[data_stage.token].state != TokenPipe then
      error "answer for a lookup that waits for none";
    end;
    if data_stage.data != tokens[data_stage.token].line then
      error "lookup returned another line";
    end;
    ClearToken(data_stage.token);
  end;
  ClearDataOp(data_stage);

  -- Carry the syndrome result to the data stage
  if c.kind = OpLookup & !hold & c.scrub then
    data_stage.scrub := true;
    data_stage.bad_way := c.bad_way;
  end;

  -- Resolve the compare stage unless revision B holds it
  if !hold & c.kind = OpLookup then
    if c.hit & Collision() then
      Miss(c.token, true);
    elsif c.hit then
      read := true;
      if isundefined(data[c.way]) then
        error "lookup read a way that holds no data";
      end;
      data_stage.valid := true;
      data_stage.token := c.token;
      data_stage.data := data[c.way];
      lru := Other(c.way);
    else
      Miss(c.token, false);
    end;
  end;

  -- Write the fill data when the data port is free
  if fill_buffer.full & !read then
    data[fill_buffer.way] := fill_buffer.line;
    if mshrs[fill_buffer.mshr].state != MshrFilled then
      error "fill data written after its MSHR moved on";
    end;
    mshrs[fill_buffer.mshr].state := MshrWritten;
    ClearFillBuffer();
  end;
  if c.kind = OpFill & !hold then
    if fill_buffer.full then
      error "fill write buffer overrun";
    end;
    fill_buffer.full := true;
    fill_buffer.way := c.way;
    fill_buffer.line := c.line;
    fill_buffer.mshr := c.mshr;
    fill_buffer.age := 0;
  elsif fill_buffer.full then
    if fill_buffer.age = WAIT_MAX then
      error "fill data waits past the bound";
    end;
    fill_buffer.age := fill_buffer.age + 1;
  end;

  -- Advance the tag stage
  if !hold then
    compare_stage := tag_stage;
    if tag_stage.kind = OpLookup then
      compare_stage.hit := false;
      compare_stage.scrub := false;
      for v : Way do
        if Present(v, tokens[tag_stage.token].line) then
          compare_stage.hit := true;
          compare_stage.way := v;
        end;
        if tag_valid[v] & tag_error[v] then
          compare_stage.scrub := true;
          compare_stage.bad_way := v;
        end;
      end;
    elsif tag_stage.kind = OpFill then
      w := tag_stage.way;
      tag_valid[w] := true;
      tag_error[w] := false;
      tags[w] := tag_stage.line;
      lru := Other(w);
    end;
    tag_stage := request_stage;
  end;

  -- Arbitrate: fills, then replays, then new lookups
  if !hold then
    ClearOp(request_stage);
    if take_fill then
      m := return_buf[0].mshr;
      if mshrs[m].state != MshrReturned then
        error "fill for an MSHR that waits for none";
      end;
      request_stage.kind := OpFill;
      request_stage.mshr := m;
      request_stage.line := mshrs[m].line;
      request_stage.way := victim;
      mshrs[m].state := MshrFilled;
      mshrs[m].way := victim;
      mshrs[m].age := 0;
      retiring[m] := false;
      return_buf[0] := return_buf[1];
      return_buf[1].valid := false;
      undefine return_buf[1].mshr;
    elsif replay then
      request_stage.kind := OpLookup;
      request_stage.token := r;
      tokens[r].state := TokenPipe;
      undefine tokens[r].mshr;
    elsif port_valid then
      request_stage.kind := OpLookup;
      request_stage.token := port_token;
      tokens[port_token].state := TokenPipe;
      port_valid := false;
      undefine port_token;
    end;
  end;

  -- Retire MSHRs and age the rest
  for n : Mshr do
    if retiring[n] then
      ClearMshr(n);
    elsif Installing(n) then
      if mshrs[n].age = HoldMax() then
        error "MSHR stays filled past the bound";
      end;
      mshrs[n].age := mshrs[n].age + 1;
    end;
  end;
end;

startstate "reset"
begin
  for t : Token do ClearToken(t); end;
  port_valid := false;
  undefine port_token;
  for w : Way do
    tag_valid[w] := false;
    tag_error[w] := false;
    undefine tags[w];
    undefine data[w];
  end;
  errors_left := TAG_ERRORS;
  lru := 0;
  for m : Mshr do ClearMshr(m); end;
  ClearOp(request_stage);
  ClearOp(tag_stage);
  ClearOp(compare_stage);
  ClearDataOp(data_stage);
  ClearFillBuffer();
  for e : Entry do
    return_buf[e].valid := false;
    undefine return_buf[e].mshr;
  end;
end;

-- Requesters

ruleset t : Token; l : Line do
  rule "requester offers lookup"
    tokens[t].state = TokenIdle & !port_valid
  ==>
  begin
    tokens[t].state := TokenPort;
    tokens[t].line := l;
    port_valid := true;
    port_token := t;
  end;
end;

-- L2 returns any outstanding fill while the buffer has a credit

ruleset m : Mshr do
  rule "L2 returns fill"
    mshrs[m].state = MshrPending & !return_buf[ENTRIES-1].valid
  ==>
  begin
    mshrs[m].state := MshrReturned;
    if return_buf[0].valid then
      return_buf[1].valid := true;
      return_buf[1].mshr := m;
    else
      return_buf[0].valid := true;
      return_buf[0].mshr := m;
    end;
  end;
end;

-- Soft error or armed injection in a stored tag

ruleset w : Way do
  rule "tag bit flips"
    errors_left > 0 & tag_valid[w] & !tag_error[w]
  ==>
  begin
    tag_error[w] := true;
    errors_left := errors_left - 1;
  end;
end;

-- Clock

ruleset r : Token do
  rule "clock with replay"
    !Hold() & !FillTaken() & Eligible(r)
  ==>
  begin
    Cycle(true, r);
  end;
end;

rule "clock"
  Hold() | FillTaken() | !(exists t : Token do Eligible(t) end)
==>
var t : Token;
begin
  Cycle(false, t);
end;

-- Invariants

invariant "line in both ways"
  !(Present(0, tags[0]) & Present(1, tags[0]));

invariant "two MSHRs for one line"
  forall m : Mshr do forall n : Mshr do
    m = n | mshrs[m].state = MshrFree | mshrs[n].state = MshrFree
    | mshrs[m].line != mshrs[n].line
  end end;

invariant "queued on a free MSHR"
  forall t : Token do
    tokens[t].state != TokenQueued | mshrs[tokens[t].mshr].state != MshrFree
  end;

invariant "lookup lost from the pipeline"
  forall t : Token do
    tokens[t].state != TokenPipe
    | (request_stage.kind = OpLookup & request_stage.token = t)
    | (tag_stage.kind = OpLookup & tag_stage.token = t)
    | (compare_stage.kind = OpLookup & compare_stage.token = t)
    | (data_stage.valid & data_stage.token = t)
  end;

-- Reachability of the cases the model is for
cover "collision"
  Collision();

cover "fill waits for a set with both ways held"
  return_buf[0].valid & !Hold() & !VictimExists();

-- Progress
liveness "every lookup is answered and the bank drains"
  !port_valid & !fill_buffer.full & !return_buf[0].valid
  & request_stage.kind = OpEmpty & tag_stage.kind = OpEmpty
  & compare_stage.kind = OpEmpty & !data_stage.valid
  & (forall t : Token do tokens[t].state = TokenIdle end)
  & (forall m : Mshr do mshrs[m].state = MshrFree end);
