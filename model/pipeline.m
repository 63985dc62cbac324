-- Barbacena-SLC bank pipeline, one cycle per clock rule

const
  RequestsPerPort : 2;
  QueueDepth : 2;
  NumLines : 2;
  NumWays : 2;
  NumFills : 2;
  PreloadFills : 1;
  WtbDepth : 2;
  MaxVersion : 5;
  PipelineDepth : 7;
  PreloadLines : 2;
  WatchdogLimit : 8;

type
  PortId : 0..1;
  LineId : 0..NumLines-1;
  WayId : 0..NumWays-1;
  FillId : 0..NumFills-1;
  RegionId : 0..1;
  QueueIndex : 0..QueueDepth-1;
  QueueCount : 0..QueueDepth;
  WtbIndex : 0..WtbDepth-1;
  WtbCount : 0..WtbDepth;
  Version : 0..MaxVersion;
  RequestCount : 0..RequestsPerPort;
  StageIndex : 0..PipelineDepth-1;
  PreloadIndex : 0..PreloadLines;
  WatchdogCount : 0..WatchdogLimit;

  Scenario : enum { DemandOnly, PreloadRevisionA, PreloadRevisionB, RegionChange };
  Operation : enum { Read, Write, PreloadRead };
  EntryStage : enum { Waiting, Issued, InBank, Ready };
  SlotKind : enum { Empty, Lookup, TagWrite, Response };
  Outcome : enum { Hit, Posted, Missed, Replayed };
  Choice : enum { GrantNone, GrantFirstPort, GrantSecondPort, GrantPreload };
  FillState : enum { TagWait, AddressWait, DataWait, DataBack };
  RegionState : enum { Running, Draining, Changed };
  WtbState : enum { Queued, Written };

  LineData : record
    line : LineId;
    region : RegionId;
    version : Version;
  end;

  Tag : record
    valid : boolean;
    line : LineId;
  end;

  Entry : record
    operation : Operation;
    line : LineId;
    region : RegionId;
    stage : EntryStage;
    data : LineData;
    floor : Version;
    ceiling : Version;
  end;

  Port : record
    queue : array [QueueIndex] of Entry;
    head : QueueIndex;
    count : QueueCount;
    accepted : RequestCount;
    hold : boolean;
    holdEntry : QueueIndex;
  end;

  Slot : record
    kind : SlotKind;
    client : 0..2;
    entry : QueueIndex;
    operation : Operation;
    line : LineId;
    region : RegionId;
    seen : array [WayId] of Tag;
    held : boolean;
    outcome : Outcome;
    way : WayId;
    read : LineData;
    write : LineData;
    fill : FillId;
    clears : array [WayId] of boolean;
  end;

  Fill : record
    busy : boolean;
    state : FillState;
    preload : boolean;
    line : LineId;
    region : RegionId;
    victim : WayId;
    port : PortId;
    entry : QueueIndex;
    cancel : boolean;
    tagGranted : boolean;
    data : LineData;
    written : boolean;
    answered : boolean;
    newest : Version;
  end;

  Pending : record
    write : boolean;
    data : LineData;
    invalidate : boolean;
  end;

  WtbEntry : record
    state : WtbState;
    line : LineId;
    region : RegionId;
    version : Version;
    held : boolean;
    holder : FillId;
  end;

  Booking : record
    valid : boolean;
    fill : boolean;
    which : FillId;
    clears : array [WayId] of boolean;
  end;

var
  scenario : Scenario;
  preloadUrgent : boolean;
  ports : array [PortId] of Port;
  pipe : array [StageIndex] of Slot;
  tags : array [WayId] of Tag;
  rows : array [WayId] of LineData;
  pending : array [WayId] of Pending;
  marked : array [WayId] of boolean;
  fills : array [FillId] of Fill;
  booking : Booking;
  wtb : array [WtbIndex] of WtbEntry;
  wtbCount : WtbCount;
  landed : array [FillId] of boolean;
  landReport : array [FillId] of boolean;
  memory : array [RegionId] of array [LineId] of Version;
  latest : array [RegionId] of array [LineId] of Version;
  responded : array [RegionId] of array [LineId] of Version;
  region : RegionId;
  regionState : RegionState;
  preloadNext : PreloadIndex;
  preloadBusy : boolean;
  preloadLeft : PreloadIndex;
  watchdog : WatchdogCount;
  progress : boolean;

-- sizes and roles

function WithPreload() : boolean;
begin
  return scenario != DemandOnly;
end;

function WithRegionChange() : boolean;
begin
  return scenario = RegionChange;
end;

function Requests(p : PortId) : RequestCount;
begin
  if scenario = DemandOnly | p = 0 then
    return RequestsPerPort;
  end;
  return 1;
end;

-- Way 0 stands for a way in tag word 0 (read at edge 1), way 1 for one in tag word 2 (read at edge 2).
function ReadStage(w : WayId) : StageIndex;
begin
  return w;
end;

function DemandWay(w : WayId) : boolean;
begin
  return w = 0;
end;

function PreloadWay(w : WayId) : boolean;
begin
  return w = 1;
end;

function PreloadLine(i : PreloadIndex) : LineId;
begin
  return i;
end;

function Maximum(a : Version; b : Version) : Version;
begin
  if a > b then
    return a;
  end;
  return b;
end;

function Next(i : QueueIndex) : QueueIndex;
begin
  if i = QueueDepth - 1 then
    return 0;
  end;
  return i + 1;
end;

function Age(p : PortId; i : QueueIndex) : QueueIndex;
var
  j : QueueIndex;
  k : QueueIndex;
begin
  j := ports[p].head;
  k := 0;
  while j != i do
    j := Next(j);
    k := k + 1;
  end;
  return k;
end;

function Position(p : PortId; k : QueueIndex) : QueueIndex;
var
  i : QueueIndex;
begin
  i := ports[p].head;
  for j : QueueIndex do
    if j < k then
      i := Next(i);
    end;
  end;
  return i;
end;

function InTable(w : WayId) : boolean;
begin
  return pending[w].write | pending[w].invalidate
       | exists f : FillId do fills[f].busy & fills[f].victim = w end;
end;

function FillOf(w : WayId) : 0..NumFills;
begin
  for f : FillId do
    if fills[f].busy & fills[f].victim = w then
      return f;
    end;
  end;
  return NumFills;
end;

function LineInFill(l : LineId) : boolean;
begin
  return exists f : FillId do fills[f].busy & fills[f].line = l end;
end;

function PreloadFillCount() : 0..NumFills;
var
  n : 0..NumFills;
begin
  n := 0;
  for f : FillId do
    if fills[f].busy & fills[f].preload then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeFill() : 0..NumFills;
begin
  for f : FillId do
    if !fills[f].busy then
      return f;
    end;
  end;
  return NumFills;
end;

-- port issue

function WritesInFlight() : 0..PipelineDepth;
var
  n : 0..PipelineDepth;
begin
  n := 0;
  for s : StageIndex do
    if s <= 4 & pipe[s].kind = Lookup & pipe[s].operation = Write then
      n := n + 1;
    end;
  end;
  return n;
end;

function NextRequest(p : PortId) : QueueCount;
var
  i : QueueIndex;
begin
  for k : QueueIndex do
    if k < ports[p].count then
      i := Position(p, k);
      if ports[p].queue[i].stage = Waiting then
        return i;
      end;
    end;
  end;
  return QueueDepth;
end;

function OlderReadWaits(p : PortId; i : QueueIndex) : boolean;
var
  j : QueueIndex;
begin
  j := ports[p].head;
  while j != i do
    if ports[p].queue[j].operation = Read
       & ports[p].queue[j].stage != Ready then
      return true;
    end;
    j := Next(j);
  end;
  return false;
end;

function PortWants(p : PortId) : boolean;
var
  i : QueueCount;
begin
  i := NextRequest(p);
  if i = QueueDepth then
    return false;
  end;
  if ports[p].queue[i].operation = Write then
    return !OlderReadWaits(p, i) & wtbCount + WritesInFlight() < WtbDepth;
  end;
  return true;
end;

function PreloadWants() : boolean;
begin
  return WithPreload() & regionState = Running & !preloadBusy & preloadNext < PreloadLines;
end;

function BankFree() : boolean;
begin
  return pipe[1].kind = Empty;
end;

function ResponseWanted() : 0..NumFills;
begin
  for f : FillId do
    if fills[f].busy & !fills[f].preload & fills[f].state = DataBack & !fills[f].answered then
      return f;
    end;
  end;
  return NumFills;
end;

function SlotBooked() : boolean;
begin
  return booking.valid | ResponseWanted() < NumFills;
end;

function Drained() : boolean;
begin
  return (forall p : PortId do forall i : QueueIndex do
            isundefined(ports[p].queue[i].stage) | ports[p].queue[i].stage = Ready end end)
       & (forall s : StageIndex do pipe[s].kind = Empty end)
       & (forall f : FillId do !fills[f].busy end)
       & (forall w : WayId do !InTable(w) end)
       & !booking.valid;
end;

function ChoiceAllowed(c : Choice) : boolean;
begin
  if !BankFree() | SlotBooked() then
    return c = GrantNone;
  end;
  switch c
  case GrantNone:
    return !PortWants(0) & !PortWants(1) & !PreloadWants();
  case GrantFirstPort:
    return PortWants(0);
  case GrantSecondPort:
    return PortWants(1);
  case GrantPreload:
    return PreloadWants();
  end;
  return false;
end;

-- slot contents

procedure ClearSlot(var s : Slot);
begin
  undefine s;
  s.kind := Empty;
end;

procedure GrantLookup(client : 0..2);
var
  i : QueueIndex;
begin
  pipe[0].kind := Lookup;
  pipe[0].client := client;
  if client = 2 then
    pipe[0].operation := PreloadRead;
    pipe[0].line := PreloadLine(preloadNext);
    pipe[0].region := region;
    preloadBusy := true;
  else
    i := NextRequest(client);
    pipe[0].entry := i;
    pipe[0].operation := ports[client].queue[i].operation;
    pipe[0].line := ports[client].queue[i].line;
    pipe[0].region := ports[client].queue[i].region;
    pipe[0].held := false;
    ports[client].queue[i].stage := Issued;
    if ports[client].hold & ports[client].holdEntry = i then
      ports[client].hold := false;
      undefine ports[client].holdEntry;
    end;
  end;
end;

procedure Arbitrate(c : Choice);
var
  f : 0..NumFills;
begin
  if !BankFree() then
    return;
  end;

  -- booked tag write, then booked response
  if booking.valid then
    pipe[0].kind := TagWrite;
    pipe[0].clears := booking.clears;
    if booking.fill then
      pipe[0].fill := booking.which;
      fills[booking.which].tagGranted := true;
    end;
    undefine booking;
    booking.valid := false;
    progress := true;
    return;
  end;
  f := ResponseWanted();
  if f < NumFills then
    pipe[0].kind := Response;
    pipe[0].fill := f;
    fills[f].answered := true;
    progress := true;
    return;
  end;

  -- clients
  switch c
  case GrantFirstPort:
    GrantLookup(0);
  case GrantSecondPort:
    GrantLookup(1);
  case GrantPreload:
    GrantLookup(2);
  else
  end;
end;

-- compare, cycle 3

procedure BookClear(w : WayId);
begin
  if !booking.valid then
    booking.valid := true;
    booking.fill := false;
    for v : WayId do
      booking.clears[v] := false;
    end;
  end;
  if booking.fill then
    error "one compare booked two tag writes";
  end;
  booking.clears[w] := true;
  pending[w].invalidate := true;
end;

procedure Allocate(var s : Slot; f : FillId; w : WayId; preload : boolean);
begin
  if preload then
    assert !marked[w] "preload evicted a line it had found or placed";
  end;
  fills[f].busy := true;
  fills[f].state := TagWait;
  fills[f].preload := preload;
  fills[f].line := s.line;
  fills[f].region := s.region;
  fills[f].victim := w;
  fills[f].cancel := false;
  fills[f].tagGranted := false;
  fills[f].written := false;
  fills[f].answered := false;
  if !preload then
    fills[f].port := s.client;
    fills[f].entry := s.entry;
    fills[f].newest := latest[s.region][s.line];
  end;
  if booking.valid then
    error "one compare booked two tag writes";
  end;
  booking.valid := true;
  booking.fill := true;
  booking.which := f;
  for v : WayId do
    booking.clears[v] := false;
  end;
end;

function SeenHit(var s : Slot; w : WayId) : boolean;
begin
  return s.seen[w].valid & s.seen[w].line = s.line;
end;

procedure CompareRead(var s : Slot);
var
  f : 0..NumFills;
begin
  s.outcome := Replayed;
  if LineInFill(s.line) then
    return;
  end;
  for w : WayId do
    if DemandWay(w) & SeenHit(s, w) then
      if !InTable(w) then
        s.outcome := Hit;
        s.way := w;
      end;
      return;
    end;
  end;
  f := FreeFill();
  if f = NumFills then
    return;
  end;
  for w : WayId do
    if DemandWay(w) & !InTable(w) then
      Allocate(s, f, w, false);
      s.outcome := Missed;
      s.fill := f;
      return;
    end;
  end;
end;

procedure CompareWrite(var s : Slot);
var
  v : Version;
  p : PortId;
  f : 0..NumFills;
begin
  p := s.client;
  v := latest[s.region][s.line] + 1;
  latest[s.region][s.line] := v;
  s.write.line := s.line;
  s.write.region := s.region;
  s.write.version := v;
  s.outcome := Posted;

  -- copies seen at tag read
  for w : WayId do
    if SeenHit(s, w) then
      f := FillOf(w);
      if f < NumFills then
        -- an old tag is replaced by the fill's own tag write
      elsif DemandWay(w) then
        pending[w].write := true;
        pending[w].data := s.write;
      else
        BookClear(w);
      end;
    end;
  end;

  -- fills of the line
  for g : FillId do
    if fills[g].busy & fills[g].line = s.line then
      fills[g].cancel := true;
      if fills[g].tagGranted then
        BookClear(fills[g].victim);
      end;
    end;
  end;

  -- read bounds on this port
  for j : QueueIndex do
    alias e : ports[p].queue[j] do
      if j != s.entry & !isundefined(e.stage) & e.operation = Read & e.line = s.line & e.region = s.region then
        if Age(p, j) > Age(p, s.entry) then
          e.floor := Maximum(e.floor, v);
        elsif e.stage != Ready & isundefined(e.ceiling) then
          e.ceiling := v;
        end;
      end;
    end;
  end;
end;

procedure PreloadAdvance();
begin
  preloadNext := preloadNext + 1;
end;

procedure ComparePreload(var s : Slot);
var
  f : 0..NumFills;
begin
  s.outcome := Replayed;
  if regionState != Running then
    s.outcome := Missed;
    return;
  end;
  if LineInFill(s.line) then
    return;
  end;
  for w : WayId do
    if PreloadWay(w) & SeenHit(s, w) then
      if !InTable(w) then
        s.outcome := Hit;
        marked[w] := true;
        preloadLeft := preloadLeft - 1;
        PreloadAdvance();
      end;
      return;
    end;
  end;

  -- A line with every row of the group already marked is skipped, so the list always ends.
  if forall w : WayId do PreloadWay(w) -> marked[w] end then
    s.outcome := Missed;
    PreloadAdvance();
    return;
  end;
  f := FreeFill();
  if f = NumFills | PreloadFillCount() >= PreloadFills then
    return;
  end;
  for w : WayId do
    if PreloadWay(w) & !InTable(w) & !marked[w] then
      Allocate(s, f, w, true);
      s.outcome := Missed;
      PreloadAdvance();
      return;
    end;
  end;
end;

-- An older request is undecided while it waits to be granted again or has not reached compare.
function OlderUndecided(p : PortId; i : QueueIndex) : boolean;
var
  j : QueueIndex;
begin
  j := ports[p].head;
  while j != i do
    if ports[p].queue[j].stage = Waiting
       | exists s : StageIndex do
           s < 3 & pipe[s].kind = Lookup & pipe[s].operation != PreloadRead
           & pipe[s].client = p & pipe[s].entry = j
         end then
      return true;
    end;
    j := Next(j);
  end;
  return false;
end;

-- A port's lookups granted before its held read comes back are replayed even when they
-- compare after the hold has cleared, so every cycle of the lookup samples the hold.
procedure SampleHolds();
begin
  for s : StageIndex do
    if s <= 3 & pipe[s].kind = Lookup & pipe[s].operation != PreloadRead then
      if ports[pipe[s].client].hold then
        pipe[s].held := true;
      end;
    end;
  end;
end;

procedure Compare(var s : Slot);
begin
  if s.operation != PreloadRead & s.held then
    -- order hold: a replay with no other effect
    if s.operation = Write then
      error "a write met its port's order hold";
    end;
    s.outcome := Replayed;
    ports[s.client].queue[s.entry].stage := Waiting;
    return;
  end;

  switch s.operation
  case Read:
    CompareRead(s);
  case Write:
    CompareWrite(s);
  case PreloadRead:
    ComparePreload(s);
    preloadBusy := false;
  end;
  if s.outcome != Replayed then
    progress := true;
  end;
  if s.operation != PreloadRead then
    if s.outcome != Replayed & OlderUndecided(s.client, s.entry) then
      error "a request took effect ahead of an older read of its port";
    end;
    alias e : ports[s.client].queue[s.entry] do
      if s.outcome = Posted then
        e.data := s.write;
      end;
      if s.outcome = Replayed then
        e.stage := Waiting;
        ports[s.client].hold := true;
        ports[s.client].holdEntry := s.entry;
        SampleHolds();
      elsif s.outcome = Missed then
        e.stage := InBank;
      end;
    end;
  end;
end;

-- write port of the data macros

function DemandWritePending() : boolean;
begin
  return exists w : WayId do pending[w].write end;
end;

function FillReady(f : FillId) : boolean;
begin
  return fills[f].busy & fills[f].state = DataBack & !fills[f].cancel & !fills[f].written;
end;

function PreloadFirst() : boolean;
begin
  return scenario = PreloadRevisionB & preloadUrgent;
end;

-- Returns 0..NumWays-1 for a demand write to that row, NumWays + f for fill f, or none.
function WritePortChoice() : 0..NumWays + NumFills;
begin
  for f : FillId do
    if FillReady(f) & !fills[f].preload then
      return NumWays + f;
    end;
  end;
  if PreloadFirst() then
    for f : FillId do
      if FillReady(f) & fills[f].preload then
        return NumWays + f;
      end;
    end;
  end;
  for w : WayId do
    if pending[w].write then
      return w;
    end;
  end;
  for f : FillId do
    if FillReady(f) & fills[f].preload & !DemandWritePending() then
      return NumWays + f;
    end;
  end;
  return NumWays + NumFills;
end;

-- fills

function StaleReader(w : WayId) : boolean;
begin
  return exists s : StageIndex do
    s <= 2 & pipe[s].kind = Lookup
    & !isundefined(pipe[s].seen[w].valid)
    & (pipe[s].seen[w].valid != tags[w].valid
       | (tags[w].valid & pipe[s].seen[w].line != tags[w].line))
  end;
end;

procedure FreeFills();
begin
  for f : FillId do
    alias x : fills[f] do
      if x.busy & x.state = DataBack & (x.written | x.cancel) & (x.preload | x.answered)
         & !(booking.valid & booking.fill & booking.which = f)
         & !(exists s : StageIndex do pipe[s].kind = Response & pipe[s].fill = f end)
         & !StaleReader(x.victim) then
        if x.preload & x.written then
          marked[x.victim] := true;
          preloadLeft := preloadLeft - 1;
        end;
        undefine fills[f];
        fills[f].busy := false;
        progress := true;
      end;
    end;
  end;
end;

-- An invalidation stays in the table until every lookup that read the old tag has compared,
-- because such a lookup would otherwise hit the row it just lost.
procedure RetireInvalidations();
begin
  for w : WayId do
    if pending[w].invalidate & !(booking.valid & booking.clears[w]) & !StaleReader(w) then
      pending[w].invalidate := false;
      progress := true;
    end;
  end;
end;

procedure SendReadAddress();
begin
  for f : FillId do
    if fills[f].busy & fills[f].state = AddressWait
       & !exists e : WtbIndex do
            e < wtbCount & wtb[e].line = fills[f].line & wtb[e].region = fills[f].region & !wtb[e].held end then
      for e : WtbIndex do
        if e < wtbCount & wtb[e].line = fills[f].line & wtb[e].region = fills[f].region
           & wtb[e].state = Written then
          error "a line read went out while a write of its line was open on AXI";
        end;
      end;
      fills[f].state := DataWait;
      progress := true;
      return;
    end;
  end;
end;

-- The bank reports a fill's data in the cycle after it lands, and only that report frees the
-- writes held behind the fill. A write pushed in the landing cycle is still held.
procedure ReleaseHeldWrites();
begin
  for f : FillId do
    if landReport[f] then
      for e : WtbIndex do
        if e < wtbCount & wtb[e].held & wtb[e].holder = f then
          wtb[e].held := false;
          undefine wtb[e].holder;
        end;
      end;
      landReport[f] := false;
      progress := true;
    end;
    if landed[f] then
      landReport[f] := true;
      landed[f] := false;
    end;
  end;
end;

-- region change

procedure Sweep();
begin
  for w : WayId do
    tags[w].valid := false;
    undefine tags[w].line;
    undefine rows[w];
    marked[w] := false;
  end;
  region := 1;
  regionState := Changed;
  progress := true;
end;

-- write-through buffer

function FirstQueued() : WtbCount;
begin
  for e : WtbIndex do
    if e < wtbCount & wtb[e].state = Queued then
      return e;
    end;
  end;
  return wtbCount;
end;

function BufferMoves() : boolean;
begin
  return (wtbCount > 0 & wtb[0].state = Written)
       | (FirstQueued() < wtbCount & !wtb[FirstQueued()].held);
end;

-- The watchdog only counts cycles in which nothing outside the bank could move, so a
-- wait for memory or for a port taking its response is never reported as a deadlock.
function EnvironmentIdle() : boolean;
begin
  return !(exists f : FillId do fills[f].busy & fills[f].state = DataWait end)
       & !BufferMoves()
       & !(exists p : PortId do ports[p].count > 0 & ports[p].queue[ports[p].head].stage = Ready end);
end;

-- one clock cycle

procedure Cycle(c : Choice);
var
  port : 0..NumWays + NumFills;
  collide : boolean;
begin
  progress := false;
  ReleaseHeldWrites();

  -- cycle 0: arbitration
  Arbitrate(c);
  SampleHolds();

  -- write port selection from the tables at the start of the cycle
  port := WritePortChoice();

  -- cycle 3: compare and table check
  if pipe[3].kind = Lookup then
    Compare(pipe[3]);
  end;

  -- cycle 4: the write enters the write-through buffer
  if pipe[4].kind = Lookup & pipe[4].operation = Write then
    if wtbCount = WtbDepth then
      error "write-through buffer overflow";
    end;
    wtb[wtbCount].state := Queued;
    wtb[wtbCount].line := pipe[4].write.line;
    wtb[wtbCount].region := pipe[4].write.region;
    wtb[wtbCount].version := pipe[4].write.version;
    wtb[wtbCount].held := false;
    undefine wtb[wtbCount].holder;
    for f : FillId do
      if fills[f].busy & fills[f].line = pipe[4].write.line & fills[f].region = pipe[4].write.region
         & (fills[f].state != DataBack | landReport[f]) then
        wtb[wtbCount].held := true;
        wtb[wtbCount].holder := f;
      end;
    end;
    wtbCount := wtbCount + 1;
    progress := true;
  end;

  -- cycle 6: response crossbar
  if pipe[6].kind = Lookup & pipe[6].operation != PreloadRead then
    alias e : ports[pipe[6].client].queue[pipe[6].entry] do
      if pipe[6].outcome = Hit then
        e.data := pipe[6].read;
        e.stage := Ready;
        progress := true;
      elsif pipe[6].outcome = Posted then
        e.stage := Ready;
        progress := true;
      end;
    end;
  end;
  if pipe[6].kind = Response then
    alias x : fills[pipe[6].fill] do
      alias e : ports[x.port].queue[x.entry] do
        if e.stage != InBank then
          error "fill response for a request that does not wait for it";
        end;
        assert x.data.version <= x.newest "a miss returned a write decided after its compare";
        e.data := x.data;
        e.stage := Ready;
        progress := true;
      end;
    end;
  end;

  -- AXI read address
  SendReadAddress();

  -- edge: data macros, read port 1 then write port 0
  if pipe[3].kind = Lookup & pipe[3].outcome = Hit & pipe[3].operation != PreloadRead then
    collide := port < NumWays & port = pipe[3].way
             | port >= NumWays & port < NumWays + NumFills & fills[port - NumWays].victim = pipe[3].way;
    if collide then
      -- a read and a write of one row on one edge return unknown data
      undefine pipe[3].read;
    else
      pipe[3].read := rows[pipe[3].way];
    end;
  end;
  if port < NumWays then
    rows[port] := pending[port].data;
    pending[port].write := false;
    undefine pending[port].data;
    progress := true;
  elsif port < NumWays + NumFills then
    rows[fills[port - NumWays].victim] := fills[port - NumWays].data;
    fills[port - NumWays].written := true;
    progress := true;
  end;

  -- edge: tag macro
  if pipe[0].kind = TagWrite then
    for w : WayId do
      if pipe[0].clears[w] then
        tags[w].valid := false;
        undefine tags[w].line;
      end;
    end;
    if !isundefined(pipe[0].fill) then
      alias x : fills[pipe[0].fill] do
        tags[x.victim].valid := !x.cancel;
        if x.cancel then
          undefine tags[x.victim].line;
        else
          tags[x.victim].line := x.line;
        end;
        x.state := AddressWait;
      end;
    end;
  end;
  for w : WayId do
    if pipe[ReadStage(w)].kind = Lookup then
      pipe[ReadStage(w)].seen[w] := tags[w];
    end;
  end;

  -- fills and invalidations retire
  FreeFills();
  RetireInvalidations();

  -- region change
  if regionState = Draining & Drained() then
    Sweep();
  end;

  -- only the outcome and the data travel past compare
  if pipe[3].kind = Lookup then
    undefine pipe[3].seen;
    undefine pipe[3].held;
    undefine pipe[3].line;
    undefine pipe[3].region;
    undefine pipe[3].way;
    if pipe[3].operation = PreloadRead then
      undefine pipe[3].outcome;
    end;
  end;

  -- advance
  for s := PipelineDepth - 1 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  ClearSlot(pipe[0]);

  -- watchdog
  if progress | !EnvironmentIdle() then
    watchdog := 0;
  elsif watchdog < WatchdogLimit then
    watchdog := watchdog + 1;
  end;
  undefine progress;
end;

-- work outstanding

function Busy() : boolean;
begin
  return (exists p : PortId do NextRequest(p) < QueueDepth end)
       | (exists s : StageIndex do pipe[s].kind != Empty end)
       | (exists f : FillId do fills[f].busy | landReport[f] end)
       | (exists w : WayId do InTable(w) end)
       | booking.valid
       | PreloadWants()
       | regionState = Draining;
end;

ruleset c : Choice do
  rule "clock"
    watchdog < WatchdogLimit & ChoiceAllowed(c) & Busy()
  ==>
  begin
    Cycle(c);
  end;
end;


-- ports

ruleset p : PortId; operation : Operation; l : LineId do
  rule "port accepts a request"
    operation != PreloadRead
    & regionState != Draining
    & ports[p].count < QueueDepth & ports[p].accepted < Requests(p)
  ==>
  var
    i : QueueIndex;
  begin
    i := Position(p, ports[p].count);
    alias e : ports[p].queue[i] do
      e.operation := operation;
      e.line := l;
      e.region := region;
      e.stage := Waiting;
      if operation = Read then
        e.floor := responded[region][l];
        for j : QueueIndex do
          alias o : ports[p].queue[j] do
            if j != i & !isundefined(o.stage) & o.operation = Write & o.line = l & o.region = region
               & !isundefined(o.data.version) then
              e.floor := Maximum(e.floor, o.data.version);
            end;
          end;
        end;
      end;
    end;
    ports[p].count := ports[p].count + 1;
    ports[p].accepted := ports[p].accepted + 1;
  end;
end;

ruleset p : PortId do
  rule "port sends its oldest response"
    ports[p].count > 0 & ports[p].queue[ports[p].head].stage = Ready
  ==>
  begin
    alias e : ports[p].queue[ports[p].head] do
      if e.operation = Write then
        responded[e.region][e.line] := Maximum(responded[e.region][e.line], e.data.version);
      else
        assert e.data.line = e.line & e.data.region = e.region "read returned another line";
        assert e.data.version >= e.floor "read returned a version older than it must see";
        assert isundefined(e.ceiling) | e.data.version < e.ceiling "read returned a younger write of its own port";

        -- a later read of the line on this port sees at least this version
        for j : QueueIndex do
          alias o : ports[p].queue[j] do
            if j != ports[p].head & !isundefined(o.stage) & o.operation = Read
               & o.line = e.line & o.region = e.region then
              o.floor := Maximum(o.floor, e.data.version);
            end;
          end;
        end;
      end;
    end;
    undefine ports[p].queue[ports[p].head];
    ports[p].head := Next(ports[p].head);
    ports[p].count := ports[p].count - 1;
    watchdog := 0;
  end;
end;

-- AXI slave

ruleset f : FillId do
  rule "memory answers a read"
    fills[f].busy & fills[f].state = DataWait
  ==>
  begin
    fills[f].data.line := fills[f].line;
    fills[f].data.region := fills[f].region;
    fills[f].data.version := memory[fills[f].region][fills[f].line];
    fills[f].state := DataBack;
    landed[f] := true;
    watchdog := 0;
  end;
end;

rule "memory takes the oldest buffered write"
  FirstQueued() < wtbCount & !wtb[FirstQueued()].held
==>
var
  e : WtbIndex;
begin
  e := 0;
  while wtb[e].state = Written do
    e := e + 1;
  end;
  memory[wtb[e].region][wtb[e].line] := wtb[e].version;
  wtb[e].state := Written;
  watchdog := 0;
end;

rule "buffer takes a write response"
  wtbCount > 0 & wtb[0].state = Written
==>
begin
  for e : WtbIndex do
    if e + 1 < wtbCount then
      wtb[e] := wtb[e + 1];
    end;
  end;
  undefine wtb[wtbCount - 1];
  wtbCount := wtbCount - 1;
  watchdog := 0;
end;

-- region base write and preload urgency

rule "region base is written"
  WithRegionChange() & regionState = Running
==>
begin
  regionState := Draining;
  preloadNext := PreloadLines;
  watchdog := 0;
end;

rule "preload urgency changes"
  scenario = PreloadRevisionB
==>
begin
  preloadUrgent := !preloadUrgent;
end;

-- end of the run

function AllDone() : boolean;
begin
  return (forall p : PortId do ports[p].accepted = Requests(p) & ports[p].count = 0 end)
       & !Busy() & wtbCount = 0;
end;

rule "idle after the last request"
  AllDone()
==>
begin
end;

-- start

ruleset r : Scenario do
  startstate "start"
  begin
    scenario := r;
    if r = PreloadRevisionB then
      preloadUrgent := false;
    else
      undefine preloadUrgent;
    end;
    for p : PortId do
      undefine ports[p].queue;
      ports[p].head := 0;
      ports[p].count := 0;
      ports[p].accepted := 0;
      ports[p].hold := false;
      undefine ports[p].holdEntry;
    end;
    for s : StageIndex do
      ClearSlot(pipe[s]);
    end;
    for w : WayId do
      tags[w].valid := true;
      tags[w].line := w;
      rows[w].line := w;
      rows[w].region := 0;
      rows[w].version := 0;
      pending[w].write := false;
      undefine pending[w].data;
      pending[w].invalidate := false;
      marked[w] := false;
    end;
    for f : FillId do
      undefine fills[f];
      fills[f].busy := false;
      landed[f] := false;
      landReport[f] := false;
    end;
    undefine booking;
    booking.valid := false;
    undefine wtb;
    wtbCount := 0;
    for g : RegionId do
      for l : LineId do
        memory[g][l] := 0;
        latest[g][l] := 0;
        responded[g][l] := 0;
      end;
    end;
    region := 0;
    regionState := Running;
    preloadNext := 0;
    preloadBusy := false;
    preloadLeft := PreloadLines;
    watchdog := 0;
    undefine progress;
  end;
end;

-- ownership

invariant "a row has at most one fill"
  forall f : FillId do forall g : FillId do
    f != g & fills[f].busy & fills[g].busy -> fills[f].victim != fills[g].victim
  end end;

invariant "a line has at most one fill"
  forall f : FillId do forall g : FillId do
    f != g & fills[f].busy & fills[g].busy -> fills[f].line != fills[g].line
  end end;

invariant "a fill victim has no demand write waiting"
  forall f : FillId do
    fills[f].busy -> !pending[fills[f].victim].write
  end;

invariant "a held write waits for the data of its line's fill"
  forall e : WtbIndex do
    e < wtbCount & wtb[e].held
    -> (fills[wtb[e].holder].busy
        -> fills[wtb[e].holder].line = wtb[e].line & fills[wtb[e].holder].region = wtb[e].region)
       & (landReport[wtb[e].holder]
          | fills[wtb[e].holder].busy
            & (fills[wtb[e].holder].state != DataBack | landed[wtb[e].holder]))
  end;

invariant "an order hold names its port's replayed read"
  forall p : PortId do
    ports[p].hold -> ports[p].queue[ports[p].holdEntry].stage = Waiting
                     & ports[p].queue[ports[p].holdEntry].operation = Read
  end;

invariant "a line has at most one way in a group"
  forall v : WayId do forall w : WayId do
    v != w & tags[v].valid & tags[w].valid & tags[v].line = tags[w].line
    -> !(DemandWay(v) & DemandWay(w)) & !(PreloadWay(v) & PreloadWay(w))
  end end;

-- data

invariant "a settled row holds the latest write of its line"
  forall w : WayId do
    tags[w].valid & !InTable(w)
    -> rows[w].line = tags[w].line & rows[w].region = region
       & rows[w].version = latest[region][tags[w].line]
  end;

invariant "memory holds the latest write once the buffer is empty"
  wtbCount = 0 & WritesInFlight() = 0
  -> forall g : RegionId do forall l : LineId do memory[g][l] = latest[g][l] end end;
