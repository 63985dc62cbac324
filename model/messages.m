-- Barbacena-SLC messages between ports, fill entries, the write-through buffer and AXI

const
  NumPorts : 2;
  QueueDepth : 2;
  FirstPortRequests : 3;
  SecondPortRequests : 2;
  NumLines : 2;
  NumWays : 2;
  NumFills : 2;
  WtbDepth : 2;
  MaxVersion : 5;
  ReadErrors : 1;

type
  PortId : 0..NumPorts-1;
  LineId : 0..NumLines-1;
  WayId : 0..NumWays-1;
  FillId : 0..NumFills-1;
  QueueIndex : 0..QueueDepth-1;
  QueueCount : 0..QueueDepth;
  WtbIndex : 0..WtbDepth-1;
  WtbCount : 0..WtbDepth;
  Version : 0..MaxVersion;
  RequestCount : 0..FirstPortRequests;
  ErrorCount : 0..ReadErrors;

  PortKind : enum { CoreSamePartition, CoreOtherPartition, Dma };
  Operation : enum { Read, Write };
  Stage : enum { Waiting, InBank, Ready };

  Request : record
    operation : Operation;
    line : LineId;
    stage : Stage;
    fill : FillId;
    data : Version;
    failed : boolean;
    floor : Version;
    ceiling : Version;
  end;

  Port : record
    queue : array [QueueIndex] of Request;
    count : QueueCount;
    accepted : RequestCount;
  end;

  Row : record
    valid : boolean;
    line : LineId;
    data : Version;
    pending : boolean;
    owner : FillId;
  end;

  FillState : enum { TagWrite, AddressWait, DataWait };

  Fill : record
    busy : boolean;
    state : FillState;
    line : LineId;
    allocate : boolean;
    victim : WayId;
    cancel : boolean;
    port : PortId;
    newest : Version;
  end;

  ReadResponse : record
    valid : boolean;
    data : Version;
    failed : boolean;
  end;

  WtbState : enum { Queued, Written };

  WtbEntry : record
    state : WtbState;
    line : LineId;
    data : Version;
    port : PortId;
    held : boolean;
    holder : FillId;
  end;

var
  secondPort : PortKind;
  ports : array [PortId] of Port;
  rows : array [WayId] of Row;
  fills : array [FillId] of Fill;
  addressChannel : array [FillId] of boolean;
  readChannel : array [FillId] of ReadResponse;
  wtb : array [WtbIndex] of WtbEntry;
  wtbCount : WtbCount;
  responsesInFlight : WtbCount;
  memory : array [LineId] of Version;
  latest : array [LineId] of Version;
  responded : array [LineId] of Version;
  errorsLeft : ErrorCount;

-- port roles

function IsDma(p : PortId) : boolean;
begin
  return p = 1 & secondPort = Dma;
end;

function InGroup(p : PortId; w : WayId) : boolean;
begin
  if IsDma(p) then
    return false;
  end;
  if p = 1 & secondPort = CoreOtherPartition then
    return w = 1;
  end;
  return w = 0;
end;

function Requests(p : PortId) : RequestCount;
begin
  if p = 0 then
    return FirstPortRequests;
  end;
  return SecondPortRequests;
end;

function Maximum(a : Version; b : Version) : Version;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- port queue

function FirstWaiting(p : PortId) : QueueCount;
begin
  for i : QueueIndex do
    if i < ports[p].count & ports[p].queue[i].stage = Waiting then
      return i;
    end;
  end;
  return QueueDepth;
end;

function OlderReadWaits(p : PortId; i : QueueIndex) : boolean;
begin
  for j : QueueIndex do
    if j < i
       & ports[p].queue[j].operation = Read
       & ports[p].queue[j].stage != Ready then
      return true;
    end;
  end;
  return false;
end;

procedure PopResponse(p : PortId);
begin
  for i : QueueIndex do
    if i + 1 < ports[p].count then
      ports[p].queue[i] := ports[p].queue[i + 1];
    end;
  end;
  undefine ports[p].queue[ports[p].count - 1];
  ports[p].count := ports[p].count - 1;
end;

-- bank lookups

function LineInFill(l : LineId) : boolean;
begin
  return exists f : FillId do fills[f].busy & fills[f].line = l end;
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

procedure StartFill(p : PortId; i : QueueIndex; f : FillId; allocate : boolean; victim : WayId);
begin
  fills[f].busy := true;
  fills[f].line := ports[p].queue[i].line;
  fills[f].allocate := allocate;
  fills[f].cancel := !allocate;
  fills[f].port := p;
  fills[f].newest := latest[fills[f].line];
  if allocate then
    fills[f].state := TagWrite;
    fills[f].victim := victim;
    rows[victim].pending := true;
    rows[victim].owner := f;
  else
    fills[f].state := AddressWait;
  end;
  ports[p].queue[i].stage := InBank;
  ports[p].queue[i].fill := f;
end;

procedure LookupRead(p : PortId; i : QueueIndex);
var
  l : LineId;
  f : 0..NumFills;
  replay : boolean;
begin
  l := ports[p].queue[i].line;

  -- a line in a fill entry is replayed
  if LineInFill(l) then
    return;
  end;

  -- hit
  replay := false;
  for w : WayId do
    if rows[w].valid & rows[w].line = l & (InGroup(p, w) | IsDma(p)) then
      if rows[w].pending then
        replay := true;
      else
        ports[p].queue[i].data := rows[w].data;
        ports[p].queue[i].failed := false;
        ports[p].queue[i].stage := Ready;
        return;
      end;
    end;
  end;
  if replay then
    return;
  end;

  -- miss
  f := FreeFill();
  if f = NumFills then
    return;
  end;
  if IsDma(p) then
    StartFill(p, i, f, false, 0);
    return;
  end;
  for w : WayId do
    if InGroup(p, w) & !rows[w].pending then
      StartFill(p, i, f, true, w);
      return;
    end;
  end;
end;

procedure LookupWrite(p : PortId; i : QueueIndex);
var
  l : LineId;
  v : Version;
begin
  l := ports[p].queue[i].line;
  v := latest[l] + 1;
  latest[l] := v;

  -- copies
  for w : WayId do
    if rows[w].valid & rows[w].line = l then
      if rows[w].pending then
        -- The tag already names this line only after the fill's tag write, and then the row must go.
        if fills[rows[w].owner].line = l then
          rows[w].valid := false;
          undefine rows[w].line;
          undefine rows[w].data;
        end;
      elsif InGroup(p, w) then
        rows[w].data := v;
      else
        rows[w].valid := false;
        undefine rows[w].line;
        undefine rows[w].data;
      end;
    end;
  end;

  -- fills of the line
  for f : FillId do
    if fills[f].busy & fills[f].line = l then
      fills[f].cancel := true;
    end;
  end;

  -- write-through buffer
  for j : QueueIndex do
    assert !(j < i & ports[p].queue[j].operation = Write & ports[p].queue[j].stage = Waiting)
      "a write entered the buffer ahead of an older write of its port";
  end;
  wtb[wtbCount].state := Queued;
  wtb[wtbCount].line := l;
  wtb[wtbCount].data := v;
  wtb[wtbCount].port := p;
  wtb[wtbCount].held := false;
  undefine wtb[wtbCount].holder;
  for f : FillId do
    if fills[f].busy & fills[f].line = l then
      wtb[wtbCount].held := true;
      wtb[wtbCount].holder := f;
    end;
  end;
  wtbCount := wtbCount + 1;

  -- posted response
  ports[p].queue[i].data := v;
  ports[p].queue[i].stage := Ready;

  -- read bounds on this port
  for j : QueueIndex do
    if j < ports[p].count & ports[p].queue[j].operation = Read & ports[p].queue[j].line = l then
      if j > i then
        ports[p].queue[j].floor := Maximum(ports[p].queue[j].floor, v);
      elsif ports[p].queue[j].stage != Ready & isundefined(ports[p].queue[j].ceiling) then
        ports[p].queue[j].ceiling := v;
      end;
    end;
  end;
end;

-- port requests

ruleset p : PortId; operation : Operation; l : LineId do
  rule "port accepts a request"
    ports[p].count < QueueDepth & ports[p].accepted < Requests(p)
  ==>
  var
    n : QueueIndex;
  begin
    n := ports[p].count;
    ports[p].queue[n].operation := operation;
    ports[p].queue[n].line := l;
    ports[p].queue[n].stage := Waiting;
    if operation = Read then
      ports[p].queue[n].floor := responded[l];
      for j : QueueIndex do
        if j < n
           & ports[p].queue[j].operation = Write
           & ports[p].queue[j].line = l
           & ports[p].queue[j].stage = Ready then
          ports[p].queue[n].floor := Maximum(ports[p].queue[n].floor, ports[p].queue[j].data);
        end;
      end;
    end;
    ports[p].count := n + 1;
    ports[p].accepted := ports[p].accepted + 1;
  end;
end;

ruleset p : PortId do
  rule "port issues its oldest waiting request"
    FirstWaiting(p) < QueueDepth
  ==>
  var
    i : QueueIndex;
  begin
    i := FirstWaiting(p);
    if ports[p].queue[i].operation = Read then
      LookupRead(p, i);
    elsif !OlderReadWaits(p, i) & wtbCount < WtbDepth then
      LookupWrite(p, i);
    end;
  end;

  rule "port sends its oldest response"
    ports[p].count > 0 & ports[p].queue[0].stage = Ready
  ==>
  begin
    alias r : ports[p].queue[0] do
      if r.operation = Write then
        responded[r.line] := Maximum(responded[r.line], r.data);
      elsif !r.failed then
        assert r.data >= r.floor "read returned a version older than it must see";
        assert isundefined(r.ceiling) | r.data < r.ceiling "read returned a younger write of its own port";

        -- a later read of the line on this port sees at least this version
        for j : QueueIndex do
          if j > 0 & j < ports[p].count & ports[p].queue[j].operation = Read & ports[p].queue[j].line = r.line then
            ports[p].queue[j].floor := Maximum(ports[p].queue[j].floor, r.data);
          end;
        end;
      end;
    end;
    PopResponse(p);
  end;
end;

-- fill entries

ruleset f : FillId do
  rule "fill writes its tag"
    fills[f].busy & fills[f].state = TagWrite
  ==>
  begin
    alias row : rows[fills[f].victim] do
      row.valid := !fills[f].cancel;
      if row.valid then
        row.line := fills[f].line;
      else
        undefine row.line;
      end;
      undefine row.data;
    end;
    fills[f].state := AddressWait;
  end;

  rule "fill sends its read address"
    fills[f].busy & fills[f].state = AddressWait
    & !exists e : WtbIndex do e < wtbCount & wtb[e].line = fills[f].line & !wtb[e].held end
  ==>
  begin
    for e : WtbIndex do
      if e < wtbCount & wtb[e].line = fills[f].line & wtb[e].state = Written then
        error "a line read went out while a write of its line was open on AXI";
      end;
    end;
    fills[f].state := DataWait;
    addressChannel[f] := true;
  end;

  rule "fill takes its read data"
    readChannel[f].valid
  ==>
  var
    answered : boolean;
  begin
    if !fills[f].busy | fills[f].state != DataWait then
      error "read data for a fill entry that does not wait for it";
    end;

    -- install or drop
    if fills[f].allocate then
      alias row : rows[fills[f].victim] do
        if fills[f].cancel then
          -- the tag write or the cancelling write has cleared the row
        elsif readChannel[f].failed then
          -- The tag went in valid at allocation, so a failed read must clear it again.
          row.valid := false;
          undefine row.line;
          undefine row.data;
        else
          row.data := readChannel[f].data;
        end;
        row.pending := false;
        undefine row.owner;
      end;
    end;

    -- answer the requester
    answered := false;
    alias q : ports[fills[f].port] do
      for i : QueueIndex do
        if !answered & i < q.count & q.queue[i].stage = InBank & q.queue[i].fill = f then
          if readChannel[f].failed then
            undefine q.queue[i].data;
          else
            assert readChannel[f].data <= fills[f].newest "a miss returned a write decided after its compare";
            q.queue[i].data := readChannel[f].data;
          end;
          q.queue[i].failed := readChannel[f].failed;
          q.queue[i].stage := Ready;
          undefine q.queue[i].fill;
          answered := true;
        end;
      end;
    end;
    if !answered then
      error "fill data with no read waiting for it";
    end;

    -- writes held behind this fill
    for e : WtbIndex do
      if e < wtbCount & wtb[e].held & wtb[e].holder = f then
        wtb[e].held := false;
        undefine wtb[e].holder;
      end;
    end;

    undefine readChannel[f];
    readChannel[f].valid := false;
    undefine fills[f];
    fills[f].busy := false;
  end;
end;

-- AXI read channel

ruleset f : FillId; failing : boolean do
  rule "memory answers a read"
    addressChannel[f] & (!failing | errorsLeft > 0)
  ==>
  begin
    if readChannel[f].valid then
      error "second read on one ID";
    end;
    addressChannel[f] := false;
    readChannel[f].valid := true;
    readChannel[f].failed := failing;
    if failing then
      undefine readChannel[f].data;
      errorsLeft := errorsLeft - 1;
    else
      readChannel[f].data := memory[fills[f].line];
    end;
  end;
end;

-- write-through buffer and AXI write channel

rule "memory takes the oldest buffered write"
  responsesInFlight < wtbCount & !wtb[responsesInFlight].held
==>
var
  e : WtbIndex;
begin
  e := responsesInFlight;
  if wtb[e].state != Queued then
    error "write channel out of step with the buffer";
  end;
  memory[wtb[e].line] := wtb[e].data;
  wtb[e].state := Written;
  responsesInFlight := responsesInFlight + 1;
end;

rule "buffer takes a write response"
  responsesInFlight > 0
==>
begin
  if wtbCount = 0 | wtb[0].state != Written then
    error "write response with no write outstanding";
  end;
  for e : WtbIndex do
    if e + 1 < wtbCount then
      wtb[e] := wtb[e + 1];
    end;
  end;
  undefine wtb[wtbCount - 1];
  wtbCount := wtbCount - 1;
  responsesInFlight := responsesInFlight - 1;
end;

-- start

procedure Start(kind : PortKind);
begin
  secondPort := kind;
  for p : PortId do
    undefine ports[p].queue;
    ports[p].count := 0;
    ports[p].accepted := 0;
  end;
  for w : WayId do
    rows[w].valid := true;
    rows[w].line := w;
    rows[w].data := 0;
    rows[w].pending := false;
    undefine rows[w].owner;
  end;
  for f : FillId do
    undefine fills[f];
    fills[f].busy := false;
    addressChannel[f] := false;
    undefine readChannel[f];
    readChannel[f].valid := false;
  end;
  undefine wtb;
  wtbCount := 0;
  responsesInFlight := 0;
  for l : LineId do
    memory[l] := 0;
    latest[l] := 0;
    responded[l] := 0;
  end;
  errorsLeft := ReadErrors;
end;

ruleset kind : PortKind do
  startstate "start"
  begin
    Start(kind);
  end;
end;

-- end of the run

function AllDone() : boolean;
begin
  return (forall p : PortId do ports[p].accepted = Requests(p) & ports[p].count = 0 end)
       & (forall f : FillId do !fills[f].busy end)
       & wtbCount = 0;
end;

-- Going back to the start state keeps stuttering deadlock detection from firing on a finished run.
rule "start again after the last request"
  AllDone()
==>
begin
  Start(secondPort);
end;

-- ownership

invariant "a row has at most one fill"
  forall f : FillId do
    fills[f].busy & fills[f].allocate
    -> rows[fills[f].victim].pending & rows[fills[f].victim].owner = f
  end;

invariant "a pending row belongs to a live fill"
  forall w : WayId do
    rows[w].pending -> fills[rows[w].owner].busy & fills[rows[w].owner].allocate & fills[rows[w].owner].victim = w
  end;

invariant "a line has at most one fill"
  forall f : FillId do forall g : FillId do
    f != g & fills[f].busy & fills[g].busy -> fills[f].line != fills[g].line
  end end;

invariant "a held write waits for the data of its line's fill"
  forall e : WtbIndex do
    e < wtbCount & wtb[e].held
    -> fills[wtb[e].holder].busy & fills[wtb[e].holder].line = wtb[e].line
  end;

invariant "a line has at most one way in a group"
  forall v : WayId do forall w : WayId do
    v != w & rows[v].valid & rows[w].valid & rows[v].line = rows[w].line
    -> !(InGroup(0, v) & InGroup(0, w)) & !(InGroup(1, v) & InGroup(1, w))
  end end;

-- data

invariant "a settled row holds the latest write"
  forall w : WayId do
    rows[w].valid & !rows[w].pending -> rows[w].data = latest[rows[w].line]
  end;

invariant "memory holds the latest write once the buffer is empty"
  wtbCount = 0 -> forall l : LineId do memory[l] = latest[l] end;
