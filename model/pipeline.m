-- Tracker pipeline of bih, one clock edge per step

const
  WAYS : 2;
  ENTRIES : 2;
  RESERVE : 1;
  -- a value that software may write to the reserve, and back, until arrivals stop (RESERVE for none)
  RESERVE_WRITTEN : RESERVE;
  -- false checks writes against the reserve as it is now, not against the write reserve
  WRITE_RESERVE_LAGS : true;
  CREDITS : 2;
  FIFO_DEPTH : 2;
  QUEUE_DEPTH : 4;
  -- lines that BISnps may name: A, A and B, or A, B and C (C never has host traffic)
  BISNP_LINES : 3;
  -- host requests and BISnps per run, 0 for no limit
  HOST_BUDGET : 3;
  BISNP_BUDGET : 3;
  -- false drops the free-way search's exclusion of ways that the BISnp between read and decision may hit
  EXCLUDE_LOOKUP_WAYS : true;
  -- false drops the forwarding of completions into the lookup decision
  FORWARD_COMPLETIONS : true;
  -- true parks a read of an open line in the handler instead of forwarding it
  PARK_READS : false;
  -- true lets the device keep the credit of a read that it holds until the BIRsp
  HELD_READS_KEEP_CREDITS : false;
  -- false counts only decided BIConflicts in the credit check, not BISnps between FIFO read and decision
  COUNT_BISNPS_AS_CONFLICTS : true;
  -- false attaches only writes that enter stage A while their line is open,
  -- not the colliding writes still valid at the decision
  ATTACH_AT_DECISION : true;
  -- host side: 1 one in-order queue of PORT_DEPTH, 2 a read queue and a write queue of one each
  HOST_QUEUES : 1;
  PORT_DEPTH : 1;
  -- write spare entry (0 or 1), and credits above the reserve that reads leave to writes
  SPARE : 0;
  WRITE_CREDIT : 0;
  -- true: a snoop response holds the BIRsp while a write to its line waits in a host queue
  WRITEBACK_HOLD : false;
  -- where the spare's open bit clears: at the ack, at the snoop's issue, or at the BIRsp
  AT_ACK : 0;
  AT_ISSUE : 1;
  AT_BIRSP : 2;
  SPARE_CLOSE : AT_ISSUE;
  -- true: the mesh takes no snoop while the write queue is full
  SNOOPS_WAIT_FOR_WRITES : false;
  -- false gives every pick among snoop entries to the lowest entry, instead of turns by index
  TURNS : true;
  -- 1 lets the link hold back the M2S BIRsp credit for any number of edges
  BIRSP_CREDIT_GAPS : 0;
  -- true counts the snoops and BIRsps of other entries while an entry waits for its own
  COUNT_TURNS : false;
  -- false folds a miss's snoop into its response and leaves the snoop port to hits
  MISSES_AT_PORT : true;
  TRACKER : WAYS + SPARE;
  -- A miss of the only entry has the snoop port to itself, so its snoop is
  -- folded into its response there at no loss.
  MISS_SNOOPS_WAIT : MISSES_AT_PORT & ENTRIES > 1;

type
  Line : enum { LineA, LineB, LineC };
  Way : 0..TRACKER - 1;
  Entry : 0..ENTRIES - 1;
  Kind : enum { Read, Write };
  Order : enum { Unordered, CompletionFirst, AckFirst };
  EntryState : enum { Free, Reserved, WaitAck, WaitIssue, WaitResponse, WaitWrites };
  DeviceRequest : enum { NoRequest, Pending, Blocked };
  HostIn : enum { NoHost, ReadA, WriteA, ReadB, WriteB };
  BisnpIn : enum { NoBisnp, BisnpA, BisnpB, BisnpC };
  HostSource : enum { NoSource, FromPark, FromPort, FromWriteQueue };
  WayOrNone : 0..TRACKER;
  EntryOrNone : 0..ENTRIES;
  FifoIndex : 0..FIFO_DEPTH - 1;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  WayMask : array [Way] of boolean;
  EntryMask : array [Entry] of boolean;
  ReserveValue : 0..15;
  -- the mesh's snoop ready in bit 0, and the link's BIRsp credit missing in bit 1
  Outputs : 0..2 * BIRSP_CREDIT_GAPS + 1;

  HostRequest : record
    full : boolean;
    line : Line;
    kind : Kind;
  end;

  Stage : record
    full : boolean;
    bisnp : boolean;
    line : Line;
    kind : Kind;
    way : Way;
    entry : Entry;
  end;

  Lookup : record
    may_hit : WayMask;
    hit : WayMask;
    completed : WayMask;
  end;

  SnoopEntry : record
    state : EntryState;
    line : Line;
    hit : WayMask;
    order : array [Way] of Order;
    attached : WayMask;
    flagged : boolean;
    written : boolean;
  end;

  Message : record
    conflict : boolean;
    way : Way;
    entry : Entry;
  end;

var
  -- tracker
  valid : WayMask;
  open : WayMask;
  tag : array [Way] of Line;
  kind : array [Way] of Kind;

  -- host port (the read queue with two queues), the entry behind its head,
  -- the write queue, whether its write came before the read at the port,
  -- and the read park
  port : HostRequest;
  port_next : HostRequest;
  write_port : HostRequest;
  write_before_read : boolean;
  last_write : boolean;
  park : HostRequest;

  -- BISnp FIFO and its output register
  fifo : array [FifoIndex] of Line;
  fifo_count : 0..FIFO_DEPTH;
  head : Stage;

  -- shared pipeline
  stage_a : Stage;
  stage_m : Stage;
  lookup : Lookup;
  last_bisnp : boolean;

  -- M2S Req
  queue : array [QueueIndex] of Message;
  queue_count : 0..QUEUE_DEPTH;
  credit : 0..CREDITS;
  promised : 0..QUEUE_DEPTH + 2;
  reserve : ReserveValue;
  write_reserve : ReserveValue;

  -- snoop engine, and its turns
  snoop : array [Entry] of SnoopEntry;
  reserved_last : Entry;
  chosen : EntryOrNone;
  answered_last : Entry;
  snoops_passed : array [Entry] of 0..ENTRIES;
  birsps_passed : array [Entry] of 0..ENTRIES - 1;

  -- device, and the end of new arrivals for the deadlock check
  quiet : boolean;
  hosts_sent : 0..HOST_BUDGET;
  bisnps_sent : 0..BISNP_BUDGET;
  device_request : array [Way] of DeviceRequest;
  device_line : array [Way] of Line;
  device_kind : array [Way] of Kind;
  device_credit : array [Way] of boolean;
  device_conflict : array [Entry] of boolean;
  outstanding : array [Line] of boolean;

-- helpers

function HostLine(h : HostIn) : Line;
begin
  if h = ReadA | h = WriteA then
    return LineA;
  else
    return LineB;
  end;
end;

function HostKind(h : HostIn) : Kind;
begin
  if h = ReadA | h = ReadB then
    return Read;
  else
    return Write;
  end;
end;

function BisnpLine(b : BisnpIn) : Line;
begin
  switch b
  case BisnpA:
    return LineA;
  case BisnpB:
    return LineB;
  else
    return LineC;
  end;
end;

-- same-line check against every reserved snoop entry
function OpenEntry(l : Line) : EntryOrNone;
begin
  for s : Entry do
    if snoop[s].state != Free then
      if snoop[s].line = l then
        return s;
      end;
    end;
  end;
  return ENTRIES;
end;

-- the lowest free way of the set, then the spare for a write
function FreeWay(k : Kind) : WayOrNone;
var
  taken : boolean;
begin
  for w : Way do
    taken := valid[w] | open[w] | (w >= WAYS & k = Read);
    if stage_a.full & !stage_a.bisnp then
      if stage_a.way = w then
        taken := true;
      end;
    end;
    if EXCLUDE_LOOKUP_WAYS & stage_m.full & stage_m.bisnp then
      if lookup.may_hit[w] then
        taken := true;
      end;
    end;
    if !taken then
      return w;
    end;
  end;
  return TRACKER;
end;

function BisnpsInFlight() : 0..ENTRIES;
var
  n : 0..ENTRIES;
begin
  n := 0;
  for s : Entry do
    if snoop[s].state = Reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Reads are checked against the reserve, writes against the lowest reserve
-- since the last edge at which the credits would have admitted a read.
function CreditFree(k : Kind) : boolean;
var
  spent : 0..QUEUE_DEPTH + 2 + ENTRIES + WRITE_CREDIT;
begin
  spent := promised;
  if COUNT_BISNPS_AS_CONFLICTS then
    spent := spent + BisnpsInFlight();
  end;
  if k = Read then
    return credit > spent + WRITE_CREDIT + reserve;
  end;
  if WRITE_RESERVE_LAGS then
    return credit > spent + write_reserve;
  end;
  return credit > spent + reserve;
end;

function Admissible(r : HostRequest) : boolean;
begin
  if PARK_READS & r.kind = Read & OpenEntry(r.line) != ENTRIES then
    return false;
  end;
  -- no read passes a waiting write to its line that came before it
  if r.kind = Read & write_port.full & write_before_read then
    if write_port.line = r.line then
      return false;
    end;
  end;
  return FreeWay(r.kind) != TRACKER & CreditFree(r.kind);
end;

-- The read and write heads alternate when both can go.
function ChosenHost() : HostSource;
var
  read_ready : boolean;
  write_ready : boolean;
begin
  if park.full then
    if Admissible(park) then
      return FromPark;
    end;
  end;
  read_ready := false;
  if port.full then
    read_ready := Admissible(port);
  end;
  write_ready := false;
  if write_port.full then
    write_ready := Admissible(write_port);
  end;
  if read_ready & write_ready then
    if last_write then
      return FromPort;
    end;
    return FromWriteQueue;
  end;
  if read_ready then
    return FromPort;
  end;
  if write_ready then
    return FromWriteQueue;
  end;
  return NoSource;
end;

function BisnpWins() : boolean;
begin
  if !head.full then
    return false;
  end;
  return ChosenHost() = NoSource | !last_bisnp;
end;

function PortParks() : boolean;
begin
  if !PARK_READS | !port.full | park.full then
    return false;
  end;
  return port.kind = Read & OpenEntry(port.line) != ENTRIES;
end;

-- room for a host request of kind k sampled at this edge
function HostRoom(k : Kind) : boolean;
var
  leaves : boolean;
begin
  if HOST_QUEUES = 2 & k = Write then
    return !write_port.full | (ChosenHost() = FromWriteQueue & !BisnpWins());
  end;
  if !port.full | PortParks() then
    return true;
  end;
  leaves := ChosenHost() = FromPort & !BisnpWins();
  if PORT_DEPTH > 1 then
    return !port_next.full | leaves;
  end;
  return leaves;
end;

-- a write to line l waiting between the host port and stage A
function WriteWaiting(l : Line) : boolean;
begin
  if port.full then
    if port.kind = Write & port.line = l then
      return true;
    end;
  end;
  if port_next.full then
    if port_next.kind = Write & port_next.line = l then
      return true;
    end;
  end;
  if write_port.full then
    if write_port.line = l then
      return true;
    end;
  end;
  return false;
end;

-- the first entry in asks above after, wrapping around to entry 0
function Turn(asks : EntryMask; after : EntryOrNone) : EntryOrNone;
begin
  if TURNS then
    for s : Entry do
      if s > after & asks[s] then
        return s;
      end;
    end;
  end;
  for s : Entry do
    if asks[s] then
      return s;
    end;
  end;
  return ENTRIES;
end;

function FreeEntry() : EntryOrNone;
var
  free : EntryMask;
begin
  for s : Entry do
    free[s] := snoop[s].state = Free;
  end;
  return Turn(free, reserved_last);
end;

function Answerable(s : Entry) : boolean;
begin
  return snoop[s].state = WaitWrites & !(snoop[s].flagged & !snoop[s].written)
    & forall w : Way do !snoop[s].attached[w] end;
end;

function MissDecided() : boolean;
begin
  return MISS_SNOOPS_WAIT & stage_m.full & stage_m.bisnp & forall w : Way do !lookup.hit[w] end;
end;

-- The miss at the decision goes at once only while no entry is chosen.
function MissFirst() : boolean;
begin
  if !MissDecided() then
    return false;
  end;
  if chosen = ENTRIES | !TURNS & stage_m.entry < chosen then
    return true;
  end;
  return false;
end;

function HeadFreed() : boolean;
begin
  return !head.full | BisnpWins();
end;

procedure ClearStage(var st : Stage);
begin
  st.full := false;
  undefine st.bisnp;
  undefine st.line;
  undefine st.kind;
  undefine st.way;
  undefine st.entry;
end;

procedure ClearRequest(var r : HostRequest);
begin
  r.full := false;
  undefine r.line;
  undefine r.kind;
end;

procedure ClearEntry(s : Entry);
begin
  snoop[s].state := Free;
  undefine snoop[s].line;
  for w : Way do
    snoop[s].hit[w] := false;
    snoop[s].attached[w] := false;
    undefine snoop[s].order[w];
  end;
  snoop[s].flagged := false;
  snoop[s].written := false;
  snoops_passed[s] := 0;
  birsps_passed[s] := 0;
end;

procedure Enqueue(m : Message);
begin
  assert queue_count < QUEUE_DEPTH "M2S Req queue overflow";
  queue[queue_count] := m;
  queue_count := queue_count + 1;
end;

procedure Dequeue();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- The tag stays while a lookup in flight has hit the way, so that its
-- decision still names the line.
procedure FreeWayIfIdle(w : Way);
begin
  if !valid[w] & !open[w] then
    if !(stage_m.full & stage_m.bisnp) then
      undefine tag[w];
      undefine kind[w];
    elsif !lookup.hit[w] then
      undefine tag[w];
      undefine kind[w];
    end;
  end;
end;

-- device side legality of this cycle's inputs, the port check last because
-- it is the costly one
function InputsLegal(h : HostIn; b : BisnpIn; drs : WayOrNone; ndr : 0..TRACKER + ENTRIES; response : EntryOrNone; ready : boolean) : boolean;
begin
  if SNOOPS_WAIT_FOR_WRITES & ready & write_port.full then
    return false;
  end;
  if drs < TRACKER then
    if device_request[drs] != Pending then
      return false;
    end;
    if device_kind[drs] != Read then
      return false;
    end;
  end;
  if ndr < TRACKER then
    if device_request[ndr] != Pending then
      return false;
    end;
    if device_kind[ndr] != Write then
      return false;
    end;
  elsif ndr < TRACKER + ENTRIES then
    if !device_conflict[ndr - TRACKER] then
      return false;
    end;
  end;
  if response < ENTRIES then
    if snoop[response].state != WaitResponse then
      return false;
    end;
  end;
  if b != NoBisnp then
    if quiet then
      return false;
    end;
    if (b = BisnpB & BISNP_LINES < 2) | (b = BisnpC & BISNP_LINES < 3) then
      return false;
    end;
    if BISNP_BUDGET > 0 & bisnps_sent = BISNP_BUDGET then
      return false;
    end;
    if outstanding[BisnpLine(b)] then
      return false;
    end;
    if fifo_count = FIFO_DEPTH then
      return false;
    end;
  end;
  if h != NoHost then
    if quiet then
      return false;
    end;
    if HOST_BUDGET > 0 & hosts_sent = HOST_BUDGET then
      return false;
    end;
    if !HostRoom(HostKind(h)) then
      return false;
    end;
  end;
  return true;
end;

function Drained() : boolean;
begin
  return !port.full & !port_next.full & !write_port.full & !park.full & fifo_count = 0 & !head.full & !stage_a.full & !stage_m.full
    & queue_count = 0
    & (forall s : Entry do snoop[s].state = Free & !device_conflict[s] end)
    & (forall w : Way do !valid[w] & !open[w] & device_request[w] = NoRequest end);
end;

-- start

startstate "reset"
begin
  quiet := false;
  hosts_sent := 0;
  bisnps_sent := 0;
  for w : Way do
    valid[w] := false;
    open[w] := false;
    undefine tag[w];
    undefine kind[w];
    device_request[w] := NoRequest;
    undefine device_line[w];
    undefine device_kind[w];
    undefine device_credit[w];
  end;
  ClearRequest(port);
  ClearRequest(port_next);
  ClearRequest(write_port);
  write_before_read := false;
  last_write := false;
  ClearRequest(park);
  for i : FifoIndex do
    undefine fifo[i];
  end;
  fifo_count := 0;
  ClearStage(head);
  ClearStage(stage_a);
  ClearStage(stage_m);
  undefine lookup;
  last_bisnp := false;
  undefine queue;
  queue_count := 0;
  credit := CREDITS;
  promised := 0;
  reserve := RESERVE;
  write_reserve := RESERVE;
  for s : Entry do
    ClearEntry(s);
    device_conflict[s] := false;
  end;
  reserved_last := ENTRIES - 1;
  chosen := ENTRIES;
  answered_last := ENTRIES - 1;
  for l : Line do
    outstanding[l] := false;
  end;
end;

-- one clock edge

ruleset h : HostIn; b : BisnpIn; drs : WayOrNone; ndr : 0..TRACKER + ENTRIES; response : EntryOrNone; outputs : Outputs do
rule "clock"
  InputsLegal(h, b, drs, ndr, response, outputs % 2 = 1)
==>
var
  ready : boolean;
  open_before : WayMask;
  completed_now : WayMask;
  source : HostSource;
  bisnp_wins : boolean;
  port_parks : boolean;
  read_way : WayOrNone;
  write_way : WayOrNone;
  way : WayOrNone;
  fifo_read : boolean;
  new_entry : EntryOrNone;
  send : boolean;
  waiting : EntryMask;
  miss_first : boolean;
  candidate : EntryOrNone;
  issued : EntryOrNone;
  answerable : EntryMask;
  answered : EntryOrNone;
  any_hit : boolean;
  host : HostRequest;
  entry : EntryOrNone;
  m : Message;
  read_credit : boolean;
begin
  ready := outputs % 2 = 1;

  -- decisions of the cycle, all on the state before the edge
  open_before := open;
  read_credit := CreditFree(Read);
  source := ChosenHost();
  bisnp_wins := BisnpWins();
  port_parks := PortParks();
  read_way := FreeWay(Read);
  write_way := FreeWay(Write);
  new_entry := FreeEntry();
  fifo_read := fifo_count > 0 & HeadFreed() & new_entry != ENTRIES;
  send := queue_count > 0 & credit > 0;
  if queue_count > 0 & credit = 0 then
    assert queue[0].conflict "credit promised to a host request was spent";
  end;

  -- snoop port: a miss at its decision while no entry is chosen, else the
  -- chosen entry. With none chosen the lowest waiting entry goes, which the
  -- handler would first register as its choice.
  for s : Entry do
    waiting[s] := snoop[s].state = WaitIssue;
  end;
  miss_first := MissFirst();
  candidate := chosen;
  if candidate = ENTRIES then
    candidate := Turn(waiting, ENTRIES);
  end;
  issued := ENTRIES;
  if ready then
    if miss_first then
      issued := stage_m.entry;
    else
      issued := candidate;
    end;
  end;

  -- completions, matched in the cycle after their input register
  for w : Way do
    completed_now[w] := drs = w | ndr = w;
  end;
  for w : Way do
    if completed_now[w] then
      if !valid[w] then
        error "completion for a free tracker entry";
      end;
      valid[w] := false;
      device_request[w] := NoRequest;
      undefine device_line[w];
      undefine device_kind[w];
      if device_credit[w] then
        credit := credit + 1;
      end;
      undefine device_credit[w];
      for s : Entry do
        if snoop[s].state = WaitAck & snoop[s].hit[w] then
          if snoop[s].order[w] = Unordered then
            snoop[s].order[w] := CompletionFirst;
          end;
        end;
        if WRITEBACK_HOLD & snoop[s].attached[w] then
          snoop[s].written := true;
        end;
        snoop[s].attached[w] := false;
      end;
      if FORWARD_COMPLETIONS & stage_m.full & stage_m.bisnp then
        lookup.completed[w] := true;
      end;
    end;
  end;

  -- The next choice is made from the entries waiting before this edge: the
  -- first above the one issued, or the lowest while none is chosen. With one
  -- entry there is nothing to choose between, so none is kept.
  if issued != ENTRIES & !miss_first then
    snoop[issued].state := WaitResponse;
    for w : Way do
      if w >= WAYS & snoop[issued].hit[w] & SPARE_CLOSE = AT_ISSUE then
        open[w] := false;
      end;
    end;
    waiting[issued] := false;
    chosen := Turn(waiting, issued);
  elsif chosen = ENTRIES then
    if ENTRIES > 1 then
      chosen := Turn(waiting, ENTRIES);
    end;
  elsif !TURNS then
    waiting[chosen] := false;
    if Turn(waiting, ENTRIES) < chosen then
      chosen := Turn(waiting, ENTRIES);
    end;
  end;
  if COUNT_TURNS & issued != ENTRIES then
    for s : Entry do
      if s != issued & snoop[s].state = WaitIssue then
        assert snoops_passed[s] < ENTRIES "entry waits for more than ENTRIES other snoops";
        snoops_passed[s] := snoops_passed[s] + 1;
      end;
    end;
    snoops_passed[issued] := 0;
  end;

  -- BIConflictAck, after a DRS completion of the same cycle
  if ndr >= TRACKER & ndr < TRACKER + ENTRIES then
    entry := ndr - TRACKER;
    if snoop[entry].state != WaitAck then
      error "BIConflictAck with no conflict open";
    end;
    for w : Way do
      if snoop[entry].hit[w] then
        if snoop[entry].order[w] = Unordered then
          snoop[entry].order[w] := AckFirst;
        end;
        assert (snoop[entry].order[w] = CompletionFirst) = !valid[w] "order differs from arrival order";
        if w < WAYS | SPARE_CLOSE = AT_ACK then
          open[w] := false;
        end;
      end;
    end;
    snoop[entry].state := WaitIssue;
    device_conflict[entry] := false;
    credit := credit + 1;
  end;

  -- snoop response, compared with the writes waiting in the host queues
  if response < ENTRIES then
    snoop[response].state := WaitWrites;
    if WRITEBACK_HOLD then
      snoop[response].flagged := WriteWaiting(snoop[response].line);
    end;
  end;

  -- BIRsp, the first entry ready to answer above the one answered last
  for s : Entry do
    answerable[s] := Answerable(s);
  end;
  answered := ENTRIES;
  if outputs < 2 then
    answered := Turn(answerable, answered_last);
  end;
  if COUNT_TURNS then
    for s : Entry do
      if !answerable[s] then
        birsps_passed[s] := 0;
      elsif answered != ENTRIES & s != answered then
        assert birsps_passed[s] < ENTRIES - 1 "entry waits for more than ENTRIES - 1 other BIRsps";
        birsps_passed[s] := birsps_passed[s] + 1;
      end;
    end;
  end;
  if answered != ENTRIES then
    assert outstanding[snoop[answered].line] "BIRsp for a BISnp that was already answered";
    outstanding[snoop[answered].line] := false;
    for w : Way do
      if device_request[w] = Blocked then
        if device_line[w] = snoop[answered].line then
          device_request[w] := Pending;
        end;
      end;
      if w >= WAYS & snoop[answered].hit[w] & SPARE_CLOSE = AT_BIRSP then
        open[w] := false;
      end;
    end;
    ClearEntry(answered);
    if TURNS then
      answered_last := answered;
    end;
  end;

  -- stage D: lookup decision or M2S Req queue
  if stage_m.full then
    if stage_m.bisnp then
      entry := stage_m.entry;
      any_hit := false;
      for w : Way do
        snoop[entry].hit[w] := lookup.hit[w];
        if lookup.hit[w] then
          any_hit := true;
          open[w] := true;
          if lookup.completed[w] then
            snoop[entry].order[w] := CompletionFirst;
          else
            snoop[entry].order[w] := Unordered;
          end;
          if ATTACH_AT_DECISION & valid[w] & kind[w] = Write then
            snoop[entry].attached[w] := true;
          end;
        end;
      end;
      if any_hit then
        snoop[entry].state := WaitAck;
        m.conflict := true;
        undefine m.way;
        m.entry := entry;
        Enqueue(m);
        promised := promised + 1;
      elsif !MISS_SNOOPS_WAIT | miss_first & ready then
        snoop[entry].state := WaitResponse;
      else
        snoop[entry].state := WaitIssue;
      end;
    else
      m.conflict := false;
      m.way := stage_m.way;
      undefine m.entry;
      Enqueue(m);
    end;
  end;

  -- stage A to the array: host write or BISnp read
  undefine lookup;
  if stage_a.full then
    if stage_a.bisnp then
      -- The snapshot takes valid after this edge's completions, so a completion
      -- matched at E4 comes before the read. Open is taken before the edge.
      for w : Way do
        lookup.may_hit[w] := valid[w] | open_before[w];
        lookup.hit[w] := false;
        if lookup.may_hit[w] then
          lookup.hit[w] := tag[w] = stage_a.line;
        end;
        assert !(lookup.hit[w] & !valid[w]) "BISnp hits an entry that is only open";
        lookup.completed[w] := false;
      end;
    else
      assert !valid[stage_a.way] "way allocated twice";
      assert !open[stage_a.way] "way reallocated while its conflict is open";
      for s : Entry do
        assert !(snoop[s].state = WaitAck & snoop[s].hit[stage_a.way]) "way reallocated under a waiting conflict";
        -- The spare's requester ID lives only in its flops, and a snoop
        -- with the spare completion first still has to read it.
        if stage_a.way >= WAYS & snoop[s].state = WaitIssue & snoop[s].hit[stage_a.way] then
          assert snoop[s].order[stage_a.way] != CompletionFirst "spare rewritten before its snoop took the requester ID";
        end;
      end;
      valid[stage_a.way] := true;
      tag[stage_a.way] := stage_a.line;
      kind[stage_a.way] := stage_a.kind;
    end;
  end;
  stage_m := stage_a;

  -- arbiter into stage A
  ClearStage(stage_a);
  if bisnp_wins then
    stage_a := head;
    last_bisnp := true;
  elsif source != NoSource then
    if source = FromPark then
      host := park;
      ClearRequest(park);
    elsif source = FromWriteQueue then
      host := write_port;
      ClearRequest(write_port);
    else
      host := port;
      ClearRequest(port);
    end;
    if host.kind = Read then
      way := read_way;
    else
      way := write_way;
    end;
    stage_a.full := true;
    stage_a.bisnp := false;
    stage_a.line := host.line;
    stage_a.kind := host.kind;
    stage_a.way := way;
    promised := promised + 1;
    last_bisnp := false;
    if HOST_QUEUES = 2 then
      last_write := source = FromWriteQueue;
    end;
    -- An entry that sends its BIRsp at this edge takes no new write.
    entry := OpenEntry(host.line);
    if host.kind = Write & entry != ENTRIES then
      snoop[entry].attached[way] := true;
    end;
  end;
  if port_parks then
    park := port;
    ClearRequest(port);
  end;
  if !port.full & port_next.full then
    port := port_next;
    ClearRequest(port_next);
  end;
  if !port.full | !write_port.full then
    write_before_read := false;
  end;

  -- FIFO read reserves the snoop entry
  if bisnp_wins then
    ClearStage(head);
  end;
  if fifo_read then
    assert snoop[new_entry].state = Free "snoop entry allocated twice";
    head.full := true;
    head.bisnp := true;
    head.line := fifo[0];
    head.entry := new_entry;
    snoop[new_entry].state := Reserved;
    snoop[new_entry].line := fifo[0];
    if TURNS then
      reserved_last := new_entry;
    end;
    for i : FifoIndex do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  end;

  -- M2S Req leaves in pipeline order
  if send then
    m := queue[0];
    Dequeue();
    credit := credit - 1;
    promised := promised - 1;
    if m.conflict then
      device_conflict[m.entry] := true;
    else
      device_line[m.way] := tag[m.way];
      device_kind[m.way] := kind[m.way];
      device_credit[m.way] := true;
      if kind[m.way] = Read & outstanding[tag[m.way]] then
        device_request[m.way] := Blocked;
        if !HELD_READS_KEEP_CREDITS then
          device_credit[m.way] := false;
          credit := credit + 1;
        end;
      else
        device_request[m.way] := Pending;
      end;
    end;
  end;

  for w : Way do
    FreeWayIfIdle(w);
  end;

  -- write reserve
  if read_credit | reserve < write_reserve then
    write_reserve := reserve;
  end;

  -- arrivals
  if b != NoBisnp then
    fifo[fifo_count] := BisnpLine(b);
    fifo_count := fifo_count + 1;
    outstanding[BisnpLine(b)] := true;
    if BISNP_BUDGET > 0 then
      bisnps_sent := bisnps_sent + 1;
    end;
  end;
  if h != NoHost then
    if HOST_BUDGET > 0 then
      hosts_sent := hosts_sent + 1;
    end;
    host.full := true;
    host.line := HostLine(h);
    host.kind := HostKind(h);
    if HOST_QUEUES = 2 & host.kind = Write then
      write_port := host;
    elsif !port.full then
      port := host;
      write_before_read := write_port.full;
    else
      port_next := host;
    end;
  end;
end;
end;

-- CTRL write between two edges
rule "reserve written"
  !quiet & RESERVE_WRITTEN != RESERVE
==>
begin
  if reserve = RESERVE then
    reserve := RESERVE_WRITTEN;
  else
    reserve := RESERVE;
  end;
end;

-- Deadlock check: once arrivals stop, the pipeline must drain. A state
-- from which only the idle clock is left is reported as a deadlock.

rule "arrivals stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "arrivals resume"
  quiet & Drained()
==>
begin
  quiet := false;
end;

-- Under the E4 rule every way that a lookup in flight hits is still valid or
-- open while the free-way search runs, so the search would not hand it out
-- even without excluding the lookup's ways.
invariant "a way hit by a lookup in flight stays taken"
  !(stage_m.full & stage_m.bisnp)
  | forall w : Way do !lookup.hit[w] | valid[w] | open[w] end;

-- scenarios that the run must reach

cover "completion between read and decision"
  exists s : Entry do snoop[s].state = WaitAck & exists w : Way do snoop[s].hit[w] & snoop[s].order[w] = CompletionFirst & open[w] end end;
cover "every snoop entry taken with a BISnp waiting"
  BISNP_LINES <= ENTRIES | fifo_count > 0 & forall s : Entry do snoop[s].state != Free end;
cover "set full with a host request waiting"
  CREDITS - RESERVE < WAYS | (HOST_BUDGET > 0 & HOST_BUDGET <= WAYS) | port.full & forall w : Way do w >= WAYS | valid[w] | open[w] end;
cover "host request held at the credit reserve"
  port.full & credit <= promised + RESERVE;
cover "BIConflict waiting for a credit"
  BISNP_LINES < 2 | CREDITS - RESERVE < 2 | RESERVE >= ENTRIES | queue_count > 0 & credit = 0 & queue[0].conflict;
cover "read parked"
  !PARK_READS | park.full;
cover "write passes a parked read"
  !PARK_READS | park.full & stage_a.full & !stage_a.bisnp & stage_a.kind = Write;
cover "BIRsp waits for an attached write"
  exists s : Entry do snoop[s].state = WaitWrites & exists w : Way do snoop[s].attached[w] end end;
cover "one BISnp hits two ways"
  CREDITS - RESERVE < 2 | exists s : Entry do snoop[s].state = WaitAck
    & exists w : Way do exists v : Way do w != v & snoop[s].hit[w] & snoop[s].hit[v] end end end;
cover "read held at the device"
  exists w : Way do device_request[w] = Blocked end;
cover "colliding write attached at the decision"
  !ATTACH_AT_DECISION | exists s : Entry do snoop[s].state = WaitAck & exists w : Way do snoop[s].hit[w] & snoop[s].attached[w] end end;
cover "BIRsp held for a write in a host queue"
  !WRITEBACK_HOLD | exists s : Entry do snoop[s].state = WaitWrites & snoop[s].flagged & !snoop[s].written end;
cover "write passes a waiting read"
  HOST_QUEUES = 1 | port.full & stage_a.full & !stage_a.bisnp & stage_a.kind = Write;
cover "read waits for a write to its line"
  HOST_QUEUES = 1 | port.full & write_port.full & port.line = write_port.line & write_before_read;
cover "read beside a later write to its line"
  HOST_QUEUES = 1 | port.full & write_port.full & port.line = write_port.line & !write_before_read;
cover "write takes the spare with the set full and a read waiting"
  SPARE = 0 | valid[TRACKER - 1] & port.full & forall w : Way do valid[w] | open[w] end;
cover "BISnp hits the spare"
  SPARE = 0 | exists s : Entry do snoop[s].hit[TRACKER - 1] end;
cover "write waits for the spare until the snoop's issue"
  SPARE = 0 | SPARE_CLOSE != AT_ISSUE | write_port.full & open[TRACKER - 1] & !valid[TRACKER - 1]
    & (forall w : Way do w >= WAYS | valid[w] | open[w] end)
    & exists s : Entry do snoop[s].state = WaitIssue & snoop[s].hit[TRACKER - 1] end;
cover "write passes a read held by the credit kept for writes"
  WRITE_CREDIT = 0 | port.full & write_port.full & !CreditFree(Read) & CreditFree(Write);
cover "write admitted under a raised reserve by the write reserve"
  RESERVE_WRITTEN <= RESERVE | !WRITE_RESERVE_LAGS | HOST_QUEUES = 1
    | write_port.full & write_reserve < reserve & CreditFree(Write) & !(credit > promised + BisnpsInFlight() + reserve);
cover "miss waits for the chosen entry's snoop"
  !MISS_SNOOPS_WAIT | BISNP_LINES < 2 | exists s : Entry do snoop[s].state = WaitIssue & chosen != ENTRIES & chosen != s
    & forall w : Way do !snoop[s].hit[w] end end;
cover "snoop of another entry while one waits"
  !COUNT_TURNS | exists s : Entry do snoops_passed[s] > 0 end;
cover "BIRsp of another entry while one is ready to answer"
  !COUNT_TURNS | exists s : Entry do birsps_passed[s] > 0 end;
