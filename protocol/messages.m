const
  HOST_COUNT : 2;
  LINE_COUNT : 2;       -- all lines map to the one set
  WAY_COUNT : 1;
  ENTRY_COUNT : 3;
  SLOT_COUNT : 2;       -- replay slots
  RESULT_COUNT : 2;     -- result buffer of the bank
  QUEUE_DEPTH : 4;      -- bank queue
  PASS_DEPTH : 2;       -- pass queue
  CREDIT_COUNT : 1;     -- BISnp credits
  HOST_REQUESTS : 1;    -- outstanding per host, one per line
  HOST_WRITES : true;   -- hosts write Exclusive copies
  HOST_READS : true;    -- hosts send shared and uncached reads

  -- FIXES UNDER TEST
  RESERVE : true;       -- one entry and one result slot kept for replays
  KEEP_MATCHED : true;  -- no entry freed while a lookup that matched it is in flight
  SKIP_PENDING : true;  -- Pending ways are never victims
  PASS_UNLINKED : true; -- BIConflict ignores tracker matches
  PASS_AHEAD : true;    -- BIConflict needs only a result slot and may pass queued requests
  REPLAY_PENDING : true; -- a replay that inserts its line writes it Pending
  INPUT_BYPASS : true;  -- a Pass request in the skid register passes a blocked new request
  RELEASE_UNCOVERED : true; -- a release needs no credits, a list waits for a free entry

  -- TRAFFIC BOUND
  USABLE_ENTRIES : (RESERVE ? ENTRY_COUNT - 1 : ENTRY_COUNT);
  LIMIT_EXCESS : 0;     -- new requests allowed beyond the bound
  OUTSTANDING_LIMIT : (USABLE_ENTRIES > QUEUE_DEPTH + 2 ? USABLE_ENTRIES : QUEUE_DEPTH + 2) - 1 + LIMIT_EXCESS;

type
  Host : 0..HOST_COUNT-1;
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT-1;
  EntryIndex : 0..ENTRY_COUNT-1;
  Version : 0..1;
  HostSet : array [Host] of boolean;

  Class : enum { CLASS_EXCLUSIVE, CLASS_SHARED, CLASS_UNCACHED, CLASS_EVICT, CLASS_PASS };
  TagState : enum { TAG_INVALID, TAG_SHARED, TAG_EXCLUSIVE, TAG_PENDING };
  CacheState : enum { CACHE_INVALID, CACHE_SHARED, CACHE_EXCLUSIVE };
  LookupKind : enum { LOOKUP_NEW, LOOKUP_REPLAY, LOOKUP_RELEASE };

  Request : record
    host : Host;
    line : Line;
    class : Class;
  end;

  WayState : record
    state : TagState;
    tag : Line;
    presence : HostSet;
  end;

  Entry : record
    valid : boolean;
    line : Line;
    awaited : HostSet;  -- hosts still to answer
    unsent : HostSet;   -- hosts whose BISnp has not left
    setwait : boolean;
    used : boolean;
    matched : boolean;  -- a lookup that matched it is between TM and WR
    count : 0..SLOT_COUNT;
    list : array [0..SLOT_COUNT-1] of Request;
  end;

  Lookup : record
    valid : boolean;
    kind : LookupKind;
    request : Request;
    entry : EntryIndex;  -- replay or release
    matched : boolean;
    match : EntryIndex;
    grant : boolean;
  end;

  Message : record
    valid : boolean;
    entry : EntryIndex;
  end;

  HostState : record
    cache : array [Line] of CacheState;
    copy : array [Line] of Version;
    busy : array [Line] of boolean;       -- a request is outstanding
    class : array [Line] of Class;
    conflict : array [Line] of boolean;   -- a BIConflict is outstanding and its BISnp held
    held_entry : array [Line] of EntryIndex;
  end;

var
  -- HOSTS AND MEMORY
  hosts : array [Host] of HostState;
  memory : array [Line] of Version;
  latest : array [Line] of Version;

  -- LINKS
  snoop : array [Host] of array [Line] of Message;
  response : array [Host] of array [Line] of Message;
  credits : 0..CREDIT_COUNT;

  -- INPUT AND SKID REGISTERS
  input_valid : boolean;
  input : Request;
  skid_valid : boolean;
  skid : Request;

  -- BANK
  queue : array [0..QUEUE_DEPTH+PASS_DEPTH-1] of Request;  -- bank and pass queue in arrival order
  queue_count : 0..QUEUE_DEPTH+PASS_DEPTH;
  lookup : Lookup;
  ways : array [Way] of WayState;
  results : array [0..RESULT_COUNT-1] of Request;
  result_count : 0..RESULT_COUNT;

  -- TRACKER
  tracker : array [EntryIndex] of Entry;
  snoop_queue : array [0..ENTRY_COUNT-1] of EntryIndex;
  snoop_count : 0..ENTRY_COUNT;

  -- ACCEPTANCE ORDER PER LINE
  order : array [Line] of array [0..HOST_COUNT-1] of Host;
  order_count : array [Line] of 0..HOST_COUNT;

-- SETS OF HOSTS

function Any(s : HostSet) : boolean;
begin
  return exists h : Host do s[h] end;
end;

function Size(s : HostSet) : 0..HOST_COUNT;
var n : 0..HOST_COUNT;
begin
  n := 0;
  for h : Host do
    if s[h] then n := n + 1; endif;
  end;
  return n;
end;

function Nobody() : HostSet;
var s : HostSet;
begin
  for i : Host do s[i] := false; end;
  return s;
end;

function Only(h : Host) : HostSet;
var s : HostSet;
begin
  for i : Host do s[i] := (i = h); end;
  return s;
end;

function Without(s : HostSet; h : Host) : HostSet;
var r : HostSet;
begin
  r := s;
  r[h] := false;
  return r;
end;

function Minus(s : HostSet; t : HostSet) : HostSet;
var r : HostSet;
begin
  for h : Host do r[h] := s[h] & !t[h]; end;
  return r;
end;

-- A Pending line stands for the state its presence implies.
function Implied(s : HostSet) : TagState;
begin
  if Size(s) = 0 then return TAG_INVALID; endif;
  if Size(s) = 1 then return TAG_EXCLUSIVE; endif;
  return TAG_SHARED;
end;

-- CREDITS

function FreeEntries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryIndex do
    if !tracker[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function FreeSlots() : 0..SLOT_COUNT;
var n : 0..SLOT_COUNT;
begin
  n := SLOT_COUNT;
  for e : EntryIndex do
    if tracker[e].valid then n := n - tracker[e].count; endif;
  end;
  return n;
end;

function Kept() : 1..2;
begin
  if RESERVE then return 2; endif;
  return 1;
end;

function NewCovered(c : Class) : boolean;
begin
  if PASS_AHEAD & c = CLASS_PASS then
    return RESULT_COUNT - result_count >= Kept() & (PASS_UNLINKED | FreeSlots() >= 1);
  endif;
  return RESULT_COUNT - result_count >= Kept()
       & FreeEntries() >= Kept()
       & FreeSlots() >= 1;
end;

function ReplayCovered() : boolean;
begin
  return RESULT_COUNT - result_count >= 1 & FreeEntries() >= 1;
end;

-- A release sends no result and allocates no entry.
function OfferCovered(e : EntryIndex) : boolean;
begin
  if RELEASE_UNCOVERED & tracker[e].count = 0 then return true; endif;
  return ReplayCovered();
end;

-- TRACKER

function MatchOf(x : Line) : boolean;
begin
  return exists e : EntryIndex do tracker[e].valid & tracker[e].line = x end;
end;

function MayReplay(e : EntryIndex) : boolean;
begin
  return tracker[e].valid
       & !Any(tracker[e].awaited)
       & !tracker[e].setwait
       & (tracker[e].count > 0 | tracker[e].used);
end;

-- A replay can evict a victim into the last free entry, so a list waits for a free entry before it is
-- offered. Releases are offered meanwhile, because with every entry in use only they free entries.
function Offerable(e : EntryIndex) : boolean;
begin
  return MayReplay(e) & (!RELEASE_UNCOVERED | tracker[e].count = 0 | FreeEntries() >= 1);
end;

function Offered(e : EntryIndex) : boolean;
begin
  return Offerable(e) & !exists f : EntryIndex do f < e & Offerable(f) end;
end;

function OfferIssues() : boolean;
begin
  return exists e : EntryIndex do Offered(e) & OfferCovered(e) end;
end;

procedure ClearEntry(e : EntryIndex);
begin
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure Arm(e : EntryIndex; targets : HostSet);
begin
  tracker[e].awaited := targets;
  tracker[e].unsent := targets;
  if Any(targets) then
    snoop_queue[snoop_count] := e;
    snoop_count := snoop_count + 1;
  endif;
end;

procedure Allocate(x : Line; targets : HostSet; setwait : boolean);
var
  found : boolean;
  e : EntryIndex;
begin
  found := false;
  for i : EntryIndex do
    if !found & !tracker[i].valid then
      found := true;
      e := i;
    endif;
  end;
  if !found then
    error "allocation with no free entry";
  endif;

  for s : 0..SLOT_COUNT-1 do undefine tracker[e].list[s]; end;
  tracker[e].valid := true;
  tracker[e].line := x;
  tracker[e].setwait := setwait;
  tracker[e].used := false;
  tracker[e].matched := false;
  tracker[e].count := 0;
  Arm(e, targets);
end;

procedure Append(e : EntryIndex; r : Request);
begin
  if !tracker[e].valid then
    error "request linked into a free entry";
  endif;
  if tracker[e].count = SLOT_COUNT then
    error "replay slots overflow";
  endif;
  tracker[e].list[tracker[e].count] := r;
  tracker[e].count := tracker[e].count + 1;
  tracker[e].used := true;
end;

procedure PopHead(e : EntryIndex);
begin
  for s : 0..SLOT_COUNT-2 do
    if s + 1 < tracker[e].count then
      tracker[e].list[s] := tracker[e].list[s + 1];
    else
      undefine tracker[e].list[s];
    endif;
  end;
  undefine tracker[e].list[SLOT_COUNT-1];
  tracker[e].count := tracker[e].count - 1;
end;

-- BANK

procedure Forward(r : Request);
begin
  if result_count = RESULT_COUNT then
    error "result buffer overflow";
  endif;

  if r.class != CLASS_PASS then
    if order_count[r.line] = 0 | order[r.line][0] != r.host then
      error "request to a line left out of acceptance order";
    endif;
    for i : 0..HOST_COUNT-1 do
      if i + 1 < order_count[r.line] then
        order[r.line][i] := order[r.line][i + 1];
      else
        undefine order[r.line][i];
      endif;
    end;
    order_count[r.line] := order_count[r.line] - 1;
  endif;

  results[result_count] := r;
  result_count := result_count + 1;
end;

procedure ClearWay(w : Way);
begin
  undefine ways[w];
  ways[w].state := TAG_INVALID;
end;

function HitOf(x : Line) : boolean;
begin
  return exists w : Way do ways[w].state != TAG_INVALID & ways[w].tag = x end;
end;

function Choosable(w : Way) : boolean;
begin
  return ways[w].state != TAG_PENDING | !SKIP_PENDING;
end;

function Inserts(c : Class) : boolean;
begin
  return c = CLASS_EXCLUSIVE | c = CLASS_SHARED;
end;

-- The write stage picks a victim only for an inserting miss into a set with no Invalid way.
function NeedsVictim() : boolean;
var r : Request;
begin
  if !lookup.valid | lookup.kind = LOOKUP_RELEASE then return false; endif;
  r := lookup.request;
  if lookup.kind = LOOKUP_NEW & (r.class = CLASS_PASS | lookup.matched) then return false; endif;
  if !Inserts(r.class) | HitOf(r.line) then return false; endif;
  if exists w : Way do ways[w].state = TAG_INVALID end then return false; endif;
  return exists w : Way do Choosable(w) end;
end;

procedure Release(e : EntryIndex);
var x : Line;
begin
  x := tracker[e].line;
  for w : Way do
    if ways[w].state != TAG_INVALID then
      if ways[w].tag = x then
        if ways[w].state != TAG_PENDING then
          error "released line is not Pending";
        endif;
        ways[w].state := Implied(ways[w].presence);
        if ways[w].state = TAG_INVALID then ClearWay(w); endif;
      endif;
    endif;
  end;

  ClearEntry(e);

  for f : EntryIndex do
    if tracker[f].valid then tracker[f].setwait := false; endif;
  end;
end;

-- Decision of a new request without a match, or of a replay.
procedure Decide(victim : Way);
var
  r : Request;
  x : Line;
  replay : boolean;
  e : EntryIndex;
  hit : boolean;
  w : Way;
  current : TagState;
  presence : HostSet;
  others : HostSet;
  needs_snoop : boolean;
  state : TagState;
  found : boolean;
begin
  r := lookup.request;
  x := r.line;
  replay := (lookup.kind = LOOKUP_REPLAY);
  if replay then e := lookup.entry; endif;

  -- Tag compare
  hit := false;
  for i : Way do
    if ways[i].state != TAG_INVALID then
      if ways[i].tag = x then
        hit := true;
        w := i;
      endif;
    endif;
  end;

  if hit then
    presence := ways[w].presence;
    current := ways[w].state;
    if current = TAG_PENDING then
      if !replay then
        error "Pending line without an entry";
      endif;
      current := Implied(presence);
    endif;
    others := Without(presence, r.host);

    needs_snoop := false;
    state := ways[w].state;
    if r.class = CLASS_EXCLUSIVE then
      if Any(others) then
        needs_snoop := true;
      else
        presence := Only(r.host);
        state := TAG_EXCLUSIVE;
      endif;
    elsif r.class = CLASS_SHARED then
      if current = TAG_EXCLUSIVE & Any(others) then
        needs_snoop := true;
      else
        presence[r.host] := true;
        state := TAG_SHARED;
      endif;
    elsif r.class = CLASS_UNCACHED then
      if current = TAG_EXCLUSIVE & Any(others) then
        needs_snoop := true;
      endif;
    elsif r.class = CLASS_EVICT then
      presence[r.host] := false;
      if !Any(presence) then state := TAG_INVALID; endif;
    endif;

    if needs_snoop then
      ways[w].state := TAG_PENDING;
      ways[w].presence := Minus(ways[w].presence, others);
      if replay then
        Arm(e, others);
      else
        Allocate(x, others, false);
        for i : EntryIndex do
          if tracker[i].valid & tracker[i].line = x then Append(i, r); endif;
        end;
      endif;
      return;
    endif;

    -- A line with a live entry stays Pending.
    if replay then
      ways[w].state := TAG_PENDING;
      ways[w].presence := presence;
    elsif state = TAG_INVALID then
      ClearWay(w);
    else
      ways[w].state := state;
      ways[w].presence := presence;
    endif;
    Forward(r);
    if replay then PopHead(e); endif;
    return;
  endif;

  -- Miss
  if Inserts(r.class) then
    found := false;
    for i : Way do
      if !found & ways[i].state = TAG_INVALID then
        found := true;
        w := i;
      endif;
    end;

    if !found then
      if !exists i : Way do Choosable(i) end then
        -- Every way is Pending: wait for a release in the set.
        if replay then
          tracker[e].setwait := true;
        else
          Allocate(x, Nobody(), true);
          for i : EntryIndex do
            if tracker[i].valid & tracker[i].line = x then Append(i, r); endif;
          end;
        endif;
        return;
      endif;

      if !Choosable(victim) then
        error "victim way may not be chosen";
      endif;
      w := victim;
      Allocate(ways[w].tag, ways[w].presence, false);
    endif;

    ways[w].tag := x;
    ways[w].presence := Only(r.host);
    if replay & REPLAY_PENDING then
      ways[w].state := TAG_PENDING;
    elsif r.class = CLASS_EXCLUSIVE then
      ways[w].state := TAG_EXCLUSIVE;
    else
      ways[w].state := TAG_SHARED;
    endif;
  endif;

  Forward(r);
  if replay then PopHead(e); endif;
end;

-- HOST ACTIONS

procedure WriteBack(h : Host; x : Line);
begin
  if hosts[h].cache[x] = CACHE_EXCLUSIVE then
    memory[x] := hosts[h].copy[x];
  endif;
  hosts[h].cache[x] := CACHE_INVALID;
  undefine hosts[h].copy[x];
end;

procedure Answer(h : Host; x : Line; e : EntryIndex);
begin
  WriteBack(h, x);
  if response[h][x].valid then
    error "second BIRsp for one line";
  endif;
  response[h][x].valid := true;
  response[h][x].entry := e;
end;

function Queued(pass : boolean) : 0..QUEUE_DEPTH+PASS_DEPTH;
var n : 0..QUEUE_DEPTH+PASS_DEPTH;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH+PASS_DEPTH-1 do
    if i < queue_count then
      if (queue[i].class = CLASS_PASS) = pass then n := n + 1; endif;
    endif;
  end;
  return n;
end;

procedure Push(r : Request);
begin
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

function Room(c : Class) : boolean;
begin
  if c = CLASS_PASS then return Queued(true) < PASS_DEPTH; endif;
  return Queued(false) < QUEUE_DEPTH;
end;

function Outstanding() : 0..HOST_COUNT*LINE_COUNT;
var n : 0..HOST_COUNT*LINE_COUNT;
begin
  n := 0;
  for h : Host do
    for x : Line do
      if hosts[h].busy[x] then n := n + 1; endif;
    end;
  end;
  return n;
end;

function MaySend(h : Host; x : Line) : boolean;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for y : Line do
    if hosts[h].conflict[y] then return false; endif;
    if hosts[h].busy[y] then n := n + 1; endif;
  end;
  return !hosts[h].busy[x] & n < HOST_REQUESTS & Outstanding() < OUTSTANDING_LIMIT & !skid_valid;
end;

-- m2s_req_ready is registered and high exactly while the skid register is free. A request that
-- finds the input register free and room in its queue is written there in the same step, because
-- nothing else can write the queues while the input register is empty.
procedure Accept(r : Request);
begin
  if skid_valid then
    error "request accepted while m2s_req_ready is low";
  endif;
  if input_valid then
    skid_valid := true;
    skid := r;
  elsif Room(r.class) then
    Push(r);
  else
    input_valid := true;
    input := r;
  endif;
  if r.class != CLASS_PASS then
    order[r.line][order_count[r.line]] := r.host;
    order_count[r.line] := order_count[r.line] + 1;
  endif;
end;

procedure Send(h : Host; x : Line; c : Class);
var r : Request;
begin
  r.host := h;
  r.line := x;
  r.class := c;
  hosts[h].busy[x] := true;
  hosts[h].class[x] := c;
  Accept(r);
end;

ruleset h : Host; x : Line do

  rule "host reads exclusive"
    MaySend(h, x) & hosts[h].cache[x] != CACHE_EXCLUSIVE
  ==>
  begin
    Send(h, x, CLASS_EXCLUSIVE);
  end;

  rule "host reads shared"
    HOST_READS & MaySend(h, x) & hosts[h].cache[x] = CACHE_INVALID
  ==>
  begin
    Send(h, x, CLASS_SHARED);
  end;

  rule "host reads uncached"
    HOST_READS & MaySend(h, x) & hosts[h].cache[x] = CACHE_INVALID
  ==>
  begin
    Send(h, x, CLASS_UNCACHED);
  end;

  rule "host evicts with MemClnEvct"
    MaySend(h, x) & hosts[h].cache[x] != CACHE_INVALID
  ==>
  begin
    WriteBack(h, x);
    Send(h, x, CLASS_EVICT);
  end;

  rule "host drops line silently"
    hosts[h].cache[x] != CACHE_INVALID
  ==>
  begin
    WriteBack(h, x);
  end;

  rule "host writes"
    HOST_WRITES & hosts[h].cache[x] = CACHE_EXCLUSIVE & hosts[h].copy[x] = memory[x]
  ==>
  begin
    latest[x] := 1 - latest[x];
    hosts[h].copy[x] := latest[x];
  end;

  -- A host with a request to the line outstanding must learn the order through BIConflict first,
  -- so it takes the BISnp only while m2s_req_ready is high.
  rule "host takes BISnp"
    snoop[h][x].valid & (hosts[h].busy[x] -> !skid_valid)
  ==>
  var
    e : EntryIndex;
    r : Request;
  begin
    e := snoop[h][x].entry;
    undefine snoop[h][x];
    snoop[h][x].valid := false;
    credits := credits + 1;

    if hosts[h].busy[x] then
      if hosts[h].conflict[x] then
        error "second BISnp while one is held";
      endif;
      hosts[h].conflict[x] := true;
      hosts[h].held_entry[x] := e;
      r.host := h;
      r.line := x;
      r.class := CLASS_PASS;
      Accept(r);
    else
      Answer(h, x, e);
    endif;
  end;

  rule "tracker takes BIRsp"
    response[h][x].valid
  ==>
  var e : EntryIndex;
  begin
    e := response[h][x].entry;
    undefine response[h][x];
    response[h][x].valid := false;

    if !tracker[e].valid then
      error "BIRsp for a free entry";
    elsif tracker[e].line != x | !tracker[e].awaited[h] then
      error "BIRsp not awaited";
    endif;
    tracker[e].awaited[h] := false;
  end;

endruleset;

-- TRACKER ACTIONS

rule "tracker sends BISnp"
  snoop_count > 0 & credits > 0
==>
var
  e : EntryIndex;
  x : Line;
  sent : boolean;
begin
  e := snoop_queue[0];
  x := tracker[e].line;
  sent := false;
  for h : Host do
    if !sent & tracker[e].unsent[h] then
      if snoop[h][x].valid then
        error "second BISnp to one host for one line";
      endif;
      snoop[h][x].valid := true;
      snoop[h][x].entry := e;
      tracker[e].unsent[h] := false;
      credits := credits - 1;
      sent := true;
    endif;
  end;

  if !Any(tracker[e].unsent) then
    for i : 0..ENTRY_COUNT-2 do
      if i + 1 < snoop_count then
        snoop_queue[i] := snoop_queue[i + 1];
      else
        undefine snoop_queue[i];
      endif;
    end;
    undefine snoop_queue[ENTRY_COUNT-1];
    snoop_count := snoop_count - 1;
  endif;
end;

ruleset e : EntryIndex do

  rule "tracker frees answered entry"
    tracker[e].valid & !Any(tracker[e].awaited) & !tracker[e].used
    & (!tracker[e].matched | !KEEP_MATCHED)
  ==>
  begin
    ClearEntry(e);
  end;

endruleset;

-- STEERING

rule "input register moves"
  input_valid & Room(input.class)
==>
begin
  Push(input);
  if skid_valid then
    input := skid;
    undefine skid;
    skid_valid := false;
  else
    undefine input;
    input_valid := false;
  endif;
end;

-- The bypassing request is written after every request already queued, so it stays younger than them.
rule "skid Pass request bypasses blocked input"
  INPUT_BYPASS & skid_valid & skid.class = CLASS_PASS
  & input_valid & input.class != CLASS_PASS & !Room(input.class) & Room(CLASS_PASS)
==>
begin
  Push(skid);
  undefine skid;
  skid_valid := false;
end;

-- ISSUE AND TAG MATCH

procedure Start(kind : LookupKind; r : Request; e : EntryIndex);
begin
  lookup.valid := true;
  lookup.kind := kind;
  lookup.request := r;
  lookup.entry := e;
  lookup.matched := false;
  lookup.grant := false;

  if kind = LOOKUP_NEW & (r.class != CLASS_PASS | !PASS_UNLINKED) then
    for i : EntryIndex do
      if tracker[i].valid & tracker[i].line = r.line then
        lookup.matched := true;
        lookup.match := i;
        tracker[i].matched := true;
      endif;
    end;
  endif;

  if kind = LOOKUP_RELEASE then
    lookup.grant := tracker[e].count = 0 & !Any(tracker[e].awaited);
  endif;
end;

procedure Dequeue(p : 0..QUEUE_DEPTH+PASS_DEPTH-1);
begin
  for i : 0..QUEUE_DEPTH+PASS_DEPTH-2 do
    if i >= p then
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      endif;
    endif;
  end;
  undefine queue[QUEUE_DEPTH+PASS_DEPTH-1];
  queue_count := queue_count - 1;
end;

ruleset e : EntryIndex do

  rule "issue replay or release"
    !lookup.valid & Offered(e) & OfferCovered(e)
  ==>
  var r : Request;
  begin
    if tracker[e].count > 0 then
      Start(LOOKUP_REPLAY, tracker[e].list[0], e);
    else
      undefine r;
      r.line := tracker[e].line;
      Start(LOOKUP_RELEASE, r, e);
    endif;
  end;

endruleset;

-- A replay that is not covered holds back only the requests that need the same credits.
rule "issue queue head"
  !lookup.valid & !OfferIssues() & queue_count > 0 & NewCovered(queue[0].class)
==>
begin
  Start(LOOKUP_NEW, queue[0], 0);
  undefine lookup.entry;
  Dequeue(0);
end;

ruleset p : 1..QUEUE_DEPTH+PASS_DEPTH-1 do

  rule "issue BIConflict ahead of blocked head"
    PASS_AHEAD & !lookup.valid & !OfferIssues() & p < queue_count
    & !NewCovered(queue[0].class)
    & queue[p].class = CLASS_PASS & NewCovered(CLASS_PASS)
    & !exists i : 1..QUEUE_DEPTH+PASS_DEPTH-1 do i < p & queue[i].class = CLASS_PASS end
  ==>
  begin
    Start(LOOKUP_NEW, queue[p], 0);
    undefine lookup.entry;
    Dequeue(p);
  end;

endruleset;

-- WRITE STAGE

ruleset v : Way do

  rule "lookup writes"
    lookup.valid & (NeedsVictim() -> Choosable(v)) & (!NeedsVictim() -> v = 0)
  ==>
  begin
    if lookup.kind = LOOKUP_RELEASE then
      if lookup.grant then Release(lookup.entry); endif;
    elsif lookup.kind = LOOKUP_NEW & lookup.request.class = CLASS_PASS & PASS_UNLINKED then
      Forward(lookup.request);
    elsif lookup.kind = LOOKUP_NEW & lookup.matched then
      Append(lookup.match, lookup.request);
      if tracker[lookup.match].valid then tracker[lookup.match].matched := false; endif;
    else
      Decide(v);
    endif;

    undefine lookup;
    lookup.valid := false;
  end;

endruleset;

-- MEMORY CONTROLLER

-- mc_req_ready may stay low for any time, so the controller takes the head when it likes.
rule "controller takes request"
  result_count > 0
==>
var
  r : Request;
  h : Host;
  x : Line;
begin
  r := results[0];
  h := r.host;
  x := r.line;
  for i : 0..RESULT_COUNT-2 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    else
      undefine results[i];
    endif;
  end;
  undefine results[RESULT_COUNT-1];
  result_count := result_count - 1;

  if r.class = CLASS_PASS then
    if !hosts[h].conflict[x] then
      error "BIConflictAck not expected";
    endif;
    hosts[h].conflict[x] := false;
    Answer(h, x, hosts[h].held_entry[x]);
    undefine hosts[h].held_entry[x];
    return;
  endif;

  if !hosts[h].busy[x] | hosts[h].class[x] != r.class then
    error "completion not expected";
  endif;
  hosts[h].busy[x] := false;
  undefine hosts[h].class[x];

  if r.class != CLASS_EVICT & memory[x] != latest[x] then
    error "read returned stale data";
  endif;
  if r.class = CLASS_EXCLUSIVE then
    hosts[h].cache[x] := CACHE_EXCLUSIVE;
    hosts[h].copy[x] := memory[x];
  elsif r.class = CLASS_SHARED then
    hosts[h].cache[x] := CACHE_SHARED;
    hosts[h].copy[x] := memory[x];
  endif;
end;

-- RESET

startstate "reset"
begin
  for h : Host do
    undefine hosts[h];
    for x : Line do
      hosts[h].cache[x] := CACHE_INVALID;
      undefine snoop[h][x];
      snoop[h][x].valid := false;
      undefine response[h][x];
      response[h][x].valid := false;
      hosts[h].busy[x] := false;
      hosts[h].conflict[x] := false;
    end;
  end;

  for x : Line do
    memory[x] := 0;
    latest[x] := 0;
    undefine order[x];
    order_count[x] := 0;
  end;
  credits := CREDIT_COUNT;

  undefine input;
  input_valid := false;
  undefine skid;
  skid_valid := false;
  undefine queue;
  queue_count := 0;
  undefine lookup;
  lookup.valid := false;
  for w : Way do ClearWay(w); end;
  undefine results;
  result_count := 0;

  for e : EntryIndex do ClearEntry(e); end;
  undefine snoop_queue;
  snoop_count := 0;
end;

-- OWNERSHIP

invariant "one writer or many readers"
  forall x : Line do
    forall h : Host do
      hosts[h].cache[x] = CACHE_EXCLUSIVE ->
        forall g : Host do g = h | hosts[g].cache[x] = CACHE_INVALID end
    end
  end;

invariant "presence covers every holder"
  forall h : Host do
    forall x : Line do
      hosts[h].cache[x] != CACHE_INVALID ->
        (exists w : Way do
           ways[w].state != TAG_INVALID & ways[w].tag = x & ways[w].presence[h]
         end
         | exists e : EntryIndex do
             tracker[e].valid & tracker[e].line = x & tracker[e].awaited[h]
           end)
    end
  end;

-- DATA

invariant "held copy is the latest"
  forall h : Host do
    forall x : Line do
      hosts[h].cache[x] != CACHE_INVALID -> hosts[h].copy[x] = latest[x]
    end
  end;

-- TABLES

invariant "one entry per line"
  forall e : EntryIndex do
    forall f : EntryIndex do
      (e < f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
    end
  end;

invariant "Pending exactly when an entry lives"
  forall w : Way do
    ways[w].state != TAG_INVALID ->
      (ways[w].state = TAG_PENDING) = MatchOf(ways[w].tag)
  end;

-- PROGRESS

liveness "every request completes"
  forall h : Host do
    forall x : Line do !hosts[h].busy[x] & !hosts[h].conflict[x] end
  end;
