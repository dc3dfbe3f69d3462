const
  HOST_COUNT : 2;
  LINE_COUNT : 3;       -- all lines map to the one set
  ENTRY_COUNT : 4;
  SLOT_COUNT : 2;       -- replay slots

  -- FIXES UNDER TEST
  FORWARD : true;        -- set and PLRU forwarding at a gap of 2
  CAM_BYPASS : true;     -- TM compares against the allocation that WR writes
  ISSUE_GAPS : true;     -- no issue 1 or 3 cycles after an issue to the bank
  KEEP_MATCHED : true;   -- no entry freed while a lookup that matched it is in flight
  REPLAY_PENDING : true; -- a replay that inserts its line writes it Pending
  RELEASE_UNCOVERED : true; -- a release needs no entry credit, a list waits for a free entry

type
  Host : scalarset(HOST_COUNT);
  Line : scalarset(LINE_COUNT);
  Way : 0..1;
  EntryIndex : 0..ENTRY_COUNT-1;
  HostSet : array [Host] of boolean;

  Class : enum { CLASS_EXCLUSIVE, CLASS_SHARED, CLASS_EVICT, CLASS_PASS };
  TagState : enum { TAG_INVALID, TAG_SHARED, TAG_EXCLUSIVE, TAG_PENDING };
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

  SetState : array [Way] of WayState;

  Entry : record
    valid : boolean;
    line : Line;
    awaited : HostSet;
    setwait : boolean;
    used : boolean;
    count : 0..SLOT_COUNT;
    list : array [0..SLOT_COUNT-1] of Request;
  end;

  -- One pipeline register. Fields are filled stage by stage and undefined before.
  Stage : record
    valid : boolean;
    kind : LookupKind;
    request : Request;
    entry : EntryIndex;      -- replay or release

    set : SetState;          -- RD read in TM, corrected or forwarded set in DE
    plru : Way;
    matched : boolean;       -- verdict from TM
    match : EntryIndex;
    grant : boolean;

    new_set : SetState;      -- decision in WR
    new_plru : Way;
    write : boolean;
    forward : boolean;
    link : boolean;
    arm : boolean;           -- allocate (new request) or re-arm (replay)
    setwait : boolean;
    hosts : HostSet;
    victim : boolean;
    victim_way : Way;
    victim_line : Line;
    victim_hosts : HostSet;
    release : boolean;
  end;

  Offer : record
    valid : boolean;
    kind : LookupKind;
    entry : EntryIndex;
    request : Request;
  end;

  -- Issue choices of one cycle
  Choice : enum { ISSUE_NONE, ISSUE_NEW, ISSUE_REPLAY };

var
  -- BANK
  sram : SetState;
  plru : Way;              -- way the PLRU bit points to
  rd : Stage;
  tm : Stage;
  de : Stage;
  wr : Stage;

  -- TRACKER
  tracker : array [EntryIndex] of Entry;
  offer : Offer;           -- replay or release in flight from offer to WR

  -- HOSTS AND ORDER
  busy : array [Host] of boolean;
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
  for h : Host do s[h] := false; end;
  return s;
end;

function Only(h : Host) : HostSet;
var s : HostSet;
begin
  for i : Host do s[i] := (i = h); end;
  return s;
end;

function Implied(s : HostSet) : TagState;
begin
  if Size(s) = 0 then return TAG_INVALID; endif;
  if Size(s) = 1 then return TAG_EXCLUSIVE; endif;
  return TAG_SHARED;
end;

-- TABLE HELPERS

function Holds(s : SetState; w : Way; x : Line) : boolean;
begin
  return s[w].state != TAG_INVALID & s[w].tag = x;
end;

function EntryOf(x : Line) : boolean;
begin
  return exists e : EntryIndex do tracker[e].valid & tracker[e].line = x end;
end;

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

function InFlight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if rd.valid then n := n + 1; endif;
  if tm.valid then n := n + 1; endif;
  if de.valid then n := n + 1; endif;
  if wr.valid then n := n + 1; endif;
  return n;
end;

function NewInFlight() : 0..4;
var n : 0..4;
begin
  n := 0;
  if rd.valid & rd.kind = LOOKUP_NEW then n := n + 1; endif;
  if tm.valid & tm.kind = LOOKUP_NEW then n := n + 1; endif;
  if de.valid & de.kind = LOOKUP_NEW then n := n + 1; endif;
  if wr.valid & wr.kind = LOOKUP_NEW then n := n + 1; endif;
  return n;
end;

-- A lookup between TM and WR holds the entry it matched.
function HeldByMatch(e : EntryIndex) : boolean;
begin
  return (de.valid & de.matched & de.match = e)
       | (wr.valid & wr.link & wr.match = e);
end;

-- Entries freed at the end of this cycle without a release
function FreedIdle(e : EntryIndex) : boolean;
begin
  return tracker[e].valid & !Any(tracker[e].awaited) & !tracker[e].used
       & (!HeldByMatch(e) | !KEEP_MATCHED);
end;

function FreedByRelease(e : EntryIndex) : boolean;
begin
  return wr.valid & wr.release & wr.entry = e;
end;

function MayReplay(e : EntryIndex) : boolean;
begin
  return tracker[e].valid & !Any(tracker[e].awaited) & !tracker[e].setwait
       & (tracker[e].count > 0 | tracker[e].used);
end;

-- A replay can evict a victim into the last free entry, so a list waits for a free entry before it is
-- offered. Releases are offered meanwhile, because with every entry in use only they free entries.
function Offerable(e : EntryIndex) : boolean;
begin
  return MayReplay(e) & (!RELEASE_UNCOVERED | tracker[e].count = 0 | FreeEntries() >= 1);
end;

-- Entry that the allocation in WR takes this cycle
function AllocationLine(var x : Line) : boolean;
begin
  if !wr.valid then return false; endif;
  if wr.arm & wr.kind = LOOKUP_NEW then
    x := wr.request.line;
    return true;
  endif;
  if wr.victim then
    x := wr.victim_line;
    return true;
  endif;
  return false;
end;

function LowestFree(var e : EntryIndex) : boolean;
var found : boolean;
begin
  found := false;
  for i : EntryIndex do
    if !found & !tracker[i].valid then
      found := true;
      e := i;
    endif;
  end;
  return found;
end;

-- PLRU walk over two ways: take the pointed way unless it is Pending.
function Victim(s : SetState; p : Way; var w : Way) : boolean;
begin
  if s[p].state != TAG_PENDING then
    w := p;
    return true;
  endif;
  if s[1 - p].state != TAG_PENDING then
    w := 1 - p;
    return true;
  endif;
  return false;
end;

-- DECISION IN DE

procedure Decide(var s : Stage);
var
  r : Request;
  x : Line;
  replay : boolean;
  hit : boolean;
  w : Way;
  current : TagState;
  presence : HostSet;
  others : HostSet;
  snoop : boolean;
  state : TagState;
  found : boolean;
  set : SetState;
begin
  s.new_set := s.set;
  s.new_plru := s.plru;
  s.forward := false;
  s.link := false;
  s.arm := false;
  s.setwait := false;
  s.hosts := Nobody();
  s.victim := false;
  s.release := false;
  set := s.set;
  r := s.request;

  -- Release
  if s.kind = LOOKUP_RELEASE then
    if s.grant then
      s.release := true;
      for i : Way do
        if Holds(set, i, r.line) then
          if set[i].state != TAG_PENDING then
            error "released line is not Pending";
          endif;
          s.new_set[i].state := Implied(set[i].presence);
          if s.new_set[i].state = TAG_INVALID then
            undefine s.new_set[i];
            s.new_set[i].state := TAG_INVALID;
          endif;
        endif;
      end;
    endif;
    s.write := (s.new_set != s.set);
    return;
  endif;

  -- Pass and linked requests change nothing.
  if s.kind = LOOKUP_NEW & r.class = CLASS_PASS then
    s.forward := true;
    s.write := false;
    return;
  endif;
  if s.kind = LOOKUP_NEW & s.matched then
    s.link := true;
    s.write := false;
    return;
  endif;

  x := r.line;
  replay := (s.kind = LOOKUP_REPLAY);

  -- Tag compare
  hit := false;
  for i : Way do
    if Holds(set, i, x) then
      hit := true;
      w := i;
    endif;
  end;

  if hit then
    presence := set[w].presence;
    current := set[w].state;
    if current = TAG_PENDING then
      if !replay then
        error "new request decided on a Pending line without a match";
      endif;
      current := Implied(presence);
    endif;
    others := presence;
    others[r.host] := false;

    snoop := false;
    state := set[w].state;
    if r.class = CLASS_EXCLUSIVE then
      if Any(others) then
        snoop := true;
      else
        presence := Only(r.host);
        state := TAG_EXCLUSIVE;
      endif;
    elsif r.class = CLASS_SHARED then
      if current = TAG_EXCLUSIVE & Any(others) then
        snoop := true;
      else
        presence[r.host] := true;
        state := TAG_SHARED;
      endif;
    elsif r.class = CLASS_EVICT then
      presence[r.host] := false;
      if !Any(presence) then state := TAG_INVALID; endif;
    endif;

    s.new_plru := 1 - w;

    if snoop then
      s.new_set[w].state := TAG_PENDING;
      for h : Host do
        if others[h] then s.new_set[w].presence[h] := false; endif;
      end;
      s.arm := true;
      s.hosts := others;
    elsif replay then
      s.new_set[w].state := TAG_PENDING;
      s.new_set[w].presence := presence;
      s.forward := true;
    elsif state = TAG_INVALID then
      undefine s.new_set[w];
      s.new_set[w].state := TAG_INVALID;
      s.forward := true;
    else
      s.new_set[w].state := state;
      s.new_set[w].presence := presence;
      s.forward := true;
    endif;
    s.write := (s.new_set != s.set);
    return;
  endif;

  -- Miss
  s.forward := true;
  if r.class = CLASS_EXCLUSIVE | r.class = CLASS_SHARED then
    found := false;
    for i : Way do
      if !found & set[i].state = TAG_INVALID then
        found := true;
        w := i;
      endif;
    end;

    if !found then
      if !Victim(set, s.plru, w) then
        -- Every way is Pending: wait for a release in the set.
        s.forward := false;
        s.arm := true;
        s.setwait := true;
        s.write := false;
        return;
      endif;
      s.victim := true;
      s.victim_way := w;
      s.victim_line := set[w].tag;
      s.victim_hosts := set[w].presence;
    endif;

    s.new_set[w].tag := x;
    s.new_set[w].presence := Only(r.host);
    if replay & REPLAY_PENDING then
      s.new_set[w].state := TAG_PENDING;
    elsif r.class = CLASS_EXCLUSIVE then
      s.new_set[w].state := TAG_EXCLUSIVE;
    else
      s.new_set[w].state := TAG_SHARED;
    endif;
    s.new_plru := 1 - w;
  endif;
  s.write := (s.new_set != s.set);
end;

-- TRACKER WRITES IN WR

procedure Allocate(x : Line; hosts : HostSet; setwait : boolean; r : Request; head : boolean);
var e : EntryIndex;
begin
  if !LowestFree(e) then
    error "allocation with no free entry";
  endif;
  undefine tracker[e];
  tracker[e].valid := true;
  tracker[e].line := x;
  tracker[e].awaited := hosts;
  tracker[e].setwait := setwait;
  tracker[e].used := head;
  tracker[e].count := 0;
  if head then
    tracker[e].list[0] := r;
    tracker[e].count := 1;
  endif;
end;

procedure Leave(r : Request);
begin
  if r.class = CLASS_PASS then return; endif;
  if order_count[r.line] = 0 | order[r.line][0] != r.host then
    error "request to a line left out of acceptance order";
  endif;
  for i : 0..HOST_COUNT-2 do
    if i + 1 < order_count[r.line] then
      order[r.line][i] := order[r.line][i + 1];
    else
      undefine order[r.line][i];
    endif;
  end;
  undefine order[r.line][HOST_COUNT-1];
  order_count[r.line] := order_count[r.line] - 1;
  busy[r.host] := false;
end;

procedure PopHead(e : EntryIndex);
begin
  for i : 0..SLOT_COUNT-2 do
    if i + 1 < tracker[e].count then
      tracker[e].list[i] := tracker[e].list[i + 1];
    else
      undefine tracker[e].list[i];
    endif;
  end;
  undefine tracker[e].list[SLOT_COUNT-1];
  tracker[e].count := tracker[e].count - 1;
end;

procedure Write();
var
  r : Request;
  e : EntryIndex;
begin
  r := wr.request;

  -- Bank
  if wr.victim then
    if sram[wr.victim_way].state = TAG_PENDING then
      error "Pending way chosen as victim";
    endif;
  endif;
  if wr.write then
    sram := wr.new_set;
  endif;
  if wr.kind != LOOKUP_RELEASE & !wr.link & r.class != CLASS_PASS & !wr.setwait then
    plru := wr.new_plru;
  endif;

  -- Tracker
  if wr.link then
    e := wr.match;
    if !tracker[e].valid then
      error "request linked into a free entry";
    endif;
    if tracker[e].count = SLOT_COUNT then
      error "replay slots overflow";
    endif;
    tracker[e].list[tracker[e].count] := r;
    tracker[e].count := tracker[e].count + 1;
    tracker[e].used := true;
  endif;

  if wr.arm & wr.kind = LOOKUP_NEW then
    Allocate(r.line, wr.hosts, wr.setwait, r, true);
  endif;
  if wr.arm & wr.kind = LOOKUP_REPLAY then
    tracker[wr.entry].awaited := wr.hosts;
    tracker[wr.entry].setwait := wr.setwait;
  endif;
  if wr.victim then
    Allocate(wr.victim_line, wr.victim_hosts, false, r, false);
  endif;

  if wr.forward then
    if wr.kind = LOOKUP_NEW & r.class != CLASS_PASS & EntryOf(r.line) then
      error "request passed a live entry for its line";
    endif;
    Leave(r);
    if wr.kind = LOOKUP_REPLAY then PopHead(wr.entry); endif;
  endif;

  if wr.release then
    undefine tracker[wr.entry];
    tracker[wr.entry].valid := false;
    for f : EntryIndex do
      if tracker[f].valid then tracker[f].setwait := false; endif;
    end;
  endif;

  if wr.kind != LOOKUP_NEW then
    undefine offer;
    offer.valid := false;
  endif;
end;

-- ONE CLOCK CYCLE

procedure Empty(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure Cycle(choice : Choice; r : Request; answer : boolean; ae : EntryIndex; ah : Host);
var
  next_rd : Stage;
  next_tm : Stage;
  next_de : Stage;
  next_wr : Stage;
  freed : array [EntryIndex] of boolean;
  alloc_line : Line;
  alloc : boolean;
  alloc_entry : EntryIndex;
  e : EntryIndex;
begin
  -- SRAM port
  if rd.valid & wr.valid & wr.write then
    error "set read and written in one cycle";
  endif;

  -- Entries that stop matching at the end of this cycle
  for i : EntryIndex do
    freed[i] := FreedIdle(i) | FreedByRelease(i);
  end;

  -- WR to the tables happens after every read of this cycle, so start from the lookups.
  -- DE
  Empty(next_wr);
  if de.valid then
    next_wr := de;
    Decide(next_wr);
  endif;

  -- TC and TM
  Empty(next_de);
  if tm.valid then
    next_de := tm;
    if FORWARD & wr.valid then
      next_de.set := wr.new_set;
      if wr.kind != LOOKUP_RELEASE & !wr.link & wr.request.class != CLASS_PASS & !wr.setwait then
        next_de.plru := wr.new_plru;
      endif;
    endif;

    next_de.matched := false;
    next_de.grant := false;
    if tm.kind = LOOKUP_NEW & tm.request.class != CLASS_PASS then
      for i : EntryIndex do
        if tracker[i].valid & !freed[i] & tracker[i].line = tm.request.line then
          next_de.matched := true;
          next_de.match := i;
        endif;
      end;
      alloc := AllocationLine(alloc_line);
      if CAM_BYPASS & alloc then
        if alloc_line = tm.request.line then
          if !LowestFree(alloc_entry) then
            error "allocation with no free entry";
          endif;
          next_de.matched := true;
          next_de.match := alloc_entry;
        endif;
      endif;
    endif;
    if tm.kind = LOOKUP_RELEASE then
      e := tm.entry;
      next_de.grant := tracker[e].count = 0 & !Any(tracker[e].awaited) & !HeldByMatch(e);
    endif;
  endif;

  -- RD
  Empty(next_tm);
  if rd.valid then
    next_tm := rd;
    next_tm.set := sram;
    next_tm.plru := plru;
  endif;

  -- IS
  Empty(next_rd);
  if choice = ISSUE_NEW then
    next_rd.valid := true;
    next_rd.kind := LOOKUP_NEW;
    next_rd.request := r;
    if r.class != CLASS_PASS then
      busy[r.host] := true;
      order[r.line][order_count[r.line]] := r.host;
      order_count[r.line] := order_count[r.line] + 1;
    endif;
  elsif choice = ISSUE_REPLAY then
    next_rd.valid := true;
    next_rd.kind := offer.kind;
    next_rd.entry := offer.entry;
    next_rd.request := offer.request;
  endif;

  -- WR
  if wr.valid then Write(); endif;

  -- Entries freed without a release
  for i : EntryIndex do
    if freed[i] & !FreedByRelease(i) then
      if HeldByMatch(i) then
        error "entry freed while a lookup that matched it is in flight";
      endif;
      undefine tracker[i];
      tracker[i].valid := false;
    endif;
  end;

  -- BIRsp
  if answer then
    tracker[ae].awaited[ah] := false;
  endif;

  rd := next_rd;
  tm := next_tm;
  de := next_de;
  wr := next_wr;

  -- Replay offer for the next cycle
  if !offer.valid & (choice != ISSUE_REPLAY) then
    for i : EntryIndex do
      if !offer.valid & Offerable(i) then
        offer.valid := true;
        offer.entry := i;
        if tracker[i].count > 0 then
          offer.kind := LOOKUP_REPLAY;
          offer.request := tracker[i].list[0];
        else
          offer.kind := LOOKUP_RELEASE;
          undefine offer.request;
          offer.request.line := tracker[i].line;
        endif;
      endif;
    end;
  endif;
end;

-- ISSUE RULES

function BankFree() : boolean;
begin
  return !ISSUE_GAPS | (!rd.valid & !de.valid);
end;

function Waiting() : boolean;
begin
  return offer.valid & !(rd.valid & rd.kind != LOOKUP_NEW) & !(tm.valid & tm.kind != LOOKUP_NEW)
       & !(de.valid & de.kind != LOOKUP_NEW) & !(wr.valid & wr.kind != LOOKUP_NEW);
end;

function ReplayCovered() : boolean;
begin
  return FreeEntries() >= InFlight() + 1;
end;

-- A release allocates no entry.
function OfferCovered() : boolean;
begin
  return (RELEASE_UNCOVERED & offer.kind = LOOKUP_RELEASE) | ReplayCovered();
end;

function NewCovered(c : Class) : boolean;
begin
  return FreeEntries() >= InFlight() + 2 & FreeSlots() >= NewInFlight() + 1;
end;

function Awaits(e : EntryIndex; h : Host) : boolean;
begin
  return tracker[e].valid & tracker[e].awaited[h];
end;

rule "idle cycle"
  true
==>
var
  r : Request;
  e : EntryIndex;
  h : Host;
begin
  undefine r;
  undefine e;
  undefine h;
  Cycle(ISSUE_NONE, r, false, e, h);
end;

rule "replay or release issued"
  Waiting() & BankFree() & OfferCovered()
==>
var
  r : Request;
  e : EntryIndex;
  h : Host;
begin
  undefine r;
  undefine e;
  undefine h;
  Cycle(ISSUE_REPLAY, r, false, e, h);
end;

ruleset rh : Host; x : Line; c : Class do
  rule "new request issued"
    !(Waiting() & OfferCovered()) & BankFree() & NewCovered(c) & (c = CLASS_PASS | !busy[rh])
  ==>
  var
    r : Request;
    e : EntryIndex;
    h : Host;
  begin
    r.host := rh;
    r.line := x;
    r.class := c;
    undefine e;
    undefine h;
    Cycle(ISSUE_NEW, r, false, e, h);
  end;
endruleset;

-- A BIRsp may land in any cycle for any awaited host.
ruleset e : EntryIndex; h : Host do

  rule "idle cycle with BIRsp"
    Awaits(e, h)
  ==>
  var r : Request;
  begin
    undefine r;
    Cycle(ISSUE_NONE, r, true, e, h);
  end;

  rule "replay or release issued with BIRsp"
    Awaits(e, h) & Waiting() & BankFree() & OfferCovered()
  ==>
  var r : Request;
  begin
    undefine r;
    Cycle(ISSUE_REPLAY, r, true, e, h);
  end;

  ruleset rh : Host; x : Line; c : Class do
    rule "new request issued with BIRsp"
      Awaits(e, h) & !(Waiting() & OfferCovered()) & BankFree() & NewCovered(c)
      & (c = CLASS_PASS | !busy[rh])
    ==>
    var r : Request;
    begin
      r.host := rh;
      r.line := x;
      r.class := c;
      Cycle(ISSUE_NEW, r, true, e, h);
    end;
  endruleset;

endruleset;

-- RESET

startstate "reset"
begin
  for w : Way do
    undefine sram[w];
    sram[w].state := TAG_INVALID;
  end;
  plru := 0;
  Empty(rd);
  Empty(tm);
  Empty(de);
  Empty(wr);
  for e : EntryIndex do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  undefine offer;
  offer.valid := false;
  for h : Host do busy[h] := false; end;
  for x : Line do
    undefine order[x];
    order_count[x] := 0;
  end;
end;

-- TABLES

invariant "one entry per line"
  forall e : EntryIndex do
    forall f : EntryIndex do
      (e < f & tracker[e].valid & tracker[f].valid) -> tracker[e].line != tracker[f].line
    end
  end;

invariant "one way per line"
  forall x : Line do !(Holds(sram, 0, x) & Holds(sram, 1, x)) end;

invariant "Pending exactly when an entry lives"
  forall w : Way do
    sram[w].state != TAG_INVALID -> (sram[w].state = TAG_PENDING) = EntryOf(sram[w].tag)
  end;

-- PROGRESS

liveness "every request leaves"
  forall h : Host do !busy[h] end;
