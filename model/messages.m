-- Back-invalidate handshake on one line, message by message

const
  -- a read of an open line: 0 forwarded for the device to hold, 1 one-entry
  -- read park in the handler, 2 held at the host port
  READ_HOLD : 0;
  -- false lets the device serve a read while its BISnp to the line is outstanding
  DEVICE_HOLDS_READS : true;
  -- false lets the link deliver a DRS completion behind a later BIConflictAck
  DRS_AHEAD_OF_LATER_ACK : true;
  -- writeback flag: 0 only when the snoop finds the line dirty, 1 also for
  -- any eviction of the line sent earlier, 2 for a writeback of the line that
  -- the host port has not taken when the response leaves
  MESH_FLAG : 2;
  -- true: the BIRsp also waits for a write of the line that the host port has
  -- taken and that has not yet entered the pipeline
  INGRESS_CHECK : true;
  -- false leaves the order to the ownership and data checks alone
  CHECK_DEVICE_ORDER : true;
  -- true adds a second read of the line from another requester
  SECOND_READ : false;
  -- false attaches only writes that reach the handler while the BISnp is
  -- open, not the colliding writes still without their completion
  ATTACH_COLLIDING_WRITES : true;

type
  Request : enum { Read, Write, SecondRead };
  Place : enum { Unissued, AtPort, Parked, Forwarded, Done };
  Order : enum { Unordered, CompletionFirst, AckFirst };
  Bisnp : enum { NotSent, InFifo, WaitAck, WaitResponse, WaitWrites, ResponseSent, Answered };
  Snoop : enum { NoSnoop, SnoopToMesh, SnoopAtMesh, ResponseToHandler };
  PortIndex : 0..2;
  ReqIndex : 0..3;
  NdrIndex : 0..2;
  DrsIndex : 0..1;

  ReqSlot : record
    conflict : boolean;
    request : Request;
  end;

  NdrSlot : record
    ack : boolean;
    drs_ahead : 0..2;
  end;

var
  -- mesh
  holds : array [Request] of boolean;
  dirty : boolean;
  port : array [PortIndex] of Request;
  port_count : 0..3;
  ingress : boolean;
  evicted : boolean;
  snoop : Snoop;
  snoop_writeback : boolean;

  -- handler
  place : array [Request] of Place;
  valid : array [Request] of boolean;
  open : array [Request] of boolean;
  collided : array [Request] of boolean;
  order : array [Request] of Order;
  attached : boolean;
  writeback_flagged : boolean;
  bisnp : Bisnp;

  -- link
  req_queue : array [ReqIndex] of ReqSlot;
  req_count : 0..4;
  ndr_queue : array [NdrIndex] of NdrSlot;
  ndr_count : 0..3;
  drs_queue : array [DrsIndex] of Request;
  drs_count : 0..2;

  -- device
  blocked : array [Request] of boolean;
  write_taken : boolean;
  device_owns : boolean;
  memory_current : boolean;
  served : array [Request] of boolean;
  served_before_conflict : array [Request] of boolean;

  -- arrival record for the order check
  completed : array [Request] of boolean;
  same_cycle_ack : boolean;

-- channels

procedure PushPort(r : Request);
begin
  assert port_count < 3 "host port overflow";
  port[port_count] := r;
  port_count := port_count + 1;
  place[r] := AtPort;
end;

procedure PopPort();
begin
  ingress := false;
  for i : PortIndex do
    if i + 1 < port_count then
      port[i] := port[i + 1];
    end;
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure PushReq(conflict : boolean; r : Request);
begin
  assert req_count < 4 "M2S Req overflow";
  req_queue[req_count].conflict := conflict;
  if conflict then
    undefine req_queue[req_count].request;
  else
    req_queue[req_count].request := r;
  end;
  req_count := req_count + 1;
end;

procedure PopReq();
begin
  for i : ReqIndex do
    if i + 1 < req_count then
      req_queue[i] := req_queue[i + 1];
    end;
  end;
  undefine req_queue[req_count - 1];
  req_count := req_count - 1;
end;

-- Each NDR message records how many DRS completions the device sent before it.
procedure PushNdr(ack : boolean);
begin
  assert ndr_count < 3 "S2M NDR overflow";
  ndr_queue[ndr_count].ack := ack;
  ndr_queue[ndr_count].drs_ahead := drs_count;
  ndr_count := ndr_count + 1;
end;

procedure PopNdr();
begin
  for i : NdrIndex do
    if i + 1 < ndr_count then
      ndr_queue[i] := ndr_queue[i + 1];
    end;
  end;
  undefine ndr_queue[ndr_count - 1];
  ndr_count := ndr_count - 1;
end;

procedure PushDrs(r : Request);
begin
  assert drs_count < 2 "S2M DRS overflow";
  drs_queue[drs_count] := r;
  drs_count := drs_count + 1;
end;

function PopDrs() : Request;
var
  r : Request;
begin
  r := drs_queue[0];
  if drs_count = 2 then
    drs_queue[0] := drs_queue[1];
  end;
  undefine drs_queue[drs_count - 1];
  drs_count := drs_count - 1;
  for i : NdrIndex do
    if i < ndr_count then
      if ndr_queue[i].drs_ahead > 0 then
        ndr_queue[i].drs_ahead := ndr_queue[i].drs_ahead - 1;
      end;
    end;
  end;
  return r;
end;

-- handler

function IsRead(r : Request) : boolean;
begin
  return r != Write;
end;

function BisnpOpen() : boolean;
begin
  return bisnp = WaitAck | bisnp = WaitResponse | bisnp = WaitWrites;
end;

-- a writeback that the mesh has sent but the host port has not taken yet
function WriteInMesh() : boolean;
begin
  for i : PortIndex do
    if i < port_count then
      if port[i] = Write & (i > 0 | !ingress) then
        return true;
      end;
    end;
  end;
  return false;
end;

function WriteInIngress() : boolean;
begin
  return ingress & port[0] = Write;
end;

function ParkFull() : boolean;
begin
  return exists r : Request do place[r] = Parked end;
end;

procedure Forward(r : Request);
begin
  place[r] := Forwarded;
  valid[r] := true;
  PushReq(false, r);
end;

procedure SendSnoop();
begin
  snoop := SnoopToMesh;
  bisnp := WaitResponse;
end;

-- The fill of a read passes through with a fixed latency, so it reaches the
-- requester ahead of any snoop that the handler sends later.
procedure TakeCompletion(r : Request);
begin
  if !valid[r] then
    error "completion for a free tracker entry";
  end;
  valid[r] := false;
  place[r] := Done;
  completed[r] := true;
  if collided[r] & order[r] = Unordered then
    order[r] := CompletionFirst;
  end;
  if IsRead(r) then
    holds[r] := true;
  end;
end;

procedure TakeAck();
begin
  if bisnp != WaitAck then
    error "BIConflictAck with no conflict open";
  end;
  for r : Request do
    if collided[r] then
      if order[r] = Unordered then
        order[r] := AckFirst;
      end;
      open[r] := false;
      assert (order[r] = CompletionFirst) = completed[r] "order differs from arrival order";
      if CHECK_DEVICE_ORDER then
        assert (order[r] = CompletionFirst) = served_before_conflict[r] "order differs from the device's order";
      end;
    end;
  end;
  SendSnoop();
end;

procedure TakeNdr();
var
  ack : boolean;
begin
  ack := ndr_queue[0].ack;
  PopNdr();
  if ack then
    TakeAck();
  else
    TakeCompletion(Write);
  end;
end;

-- device

function DeviceBisnpOutstanding() : boolean;
begin
  return bisnp != NotSent & bisnp != Answered;
end;

procedure ServeRead(r : Request);
begin
  served[r] := true;
  device_owns := false;
  PushDrs(r);
end;

-- start

ruleset start_dirty : boolean do
  startstate "start"
  begin
    for r : Request do
      holds[r] := false;
      place[r] := Unissued;
      valid[r] := false;
      open[r] := false;
      collided[r] := false;
      order[r] := Unordered;
      blocked[r] := false;
      served[r] := false;
      served_before_conflict[r] := false;
      completed[r] := false;
    end;
    dirty := start_dirty;
    write_taken := false;
    undefine port;
    port_count := 0;
    ingress := false;
    evicted := false;
    snoop := NoSnoop;
    snoop_writeback := false;
    attached := false;
    writeback_flagged := false;
    bisnp := NotSent;
    undefine req_queue;
    req_count := 0;
    undefine ndr_queue;
    ndr_count := 0;
    undefine drs_queue;
    drs_count := 0;
    device_owns := !start_dirty;
    memory_current := !start_dirty;
    same_cycle_ack := false;
  end;
end;

-- mesh

rule "requester sends its read"
  place[Read] = Unissued
==>
begin
  PushPort(Read);
end;

rule "second requester sends its read"
  SECOND_READ & place[SecondRead] = Unissued
==>
begin
  PushPort(SecondRead);
end;

rule "mesh evicts the dirty line"
  dirty & place[Write] = Unissued
==>
begin
  dirty := false;
  evicted := true;
  PushPort(Write);
end;

rule "host port takes a request"
  port_count > 0 & !ingress
==>
begin
  ingress := true;
end;

-- A snoop that finds the line dirty sends the writeback ahead of the response.
rule "mesh takes the snoop"
  snoop = SnoopToMesh
==>
begin
  snoop_writeback := dirty | (MESH_FLAG = 1 & evicted);
  if MESH_FLAG = 2 then
    snoop_writeback := false;
  end;
  if dirty then
    dirty := false;
    PushPort(Write);
  end;
  for r : Request do
    holds[r] := false;
  end;
  snoop := SnoopAtMesh;
end;

rule "mesh answers the snoop"
  snoop = SnoopAtMesh
==>
begin
  if MESH_FLAG = 2 then
    snoop_writeback := WriteInMesh();
  end;
  snoop := ResponseToHandler;
end;

-- handler, host port

rule "handler forwards a read"
  ingress & IsRead(port[0]) & (READ_HOLD = 0 | !BisnpOpen())
==>
var
  r : Request;
begin
  r := port[0];
  PopPort();
  Forward(r);
end;

rule "handler parks a read"
  READ_HOLD = 1 & ingress & IsRead(port[0]) & BisnpOpen() & !ParkFull()
==>
begin
  place[port[0]] := Parked;
  PopPort();
end;

rule "handler forwards a write"
  ingress & port[0] = Write
==>
begin
  PopPort();
  Forward(Write);
  attached := BisnpOpen();
end;

ruleset r : Request do
  rule "handler releases the parked read"
    place[r] = Parked & !BisnpOpen()
  ==>
  begin
    Forward(r);
  end;
end;

-- handler, BISnp

rule "handler looks up the BISnp"
  bisnp = InFifo
==>
begin
  for r : Request do
    collided[r] := valid[r] | open[r];
    if collided[r] then
      open[r] := true;
      order[r] := Unordered;
    end;
  end;
  if ATTACH_COLLIDING_WRITES & collided[Write] & valid[Write] then
    attached := true;
  end;
  if exists r : Request do collided[r] end then
    PushReq(true, Read);
    bisnp := WaitAck;
  else
    SendSnoop();
  end;
end;

rule "handler takes a DRS completion"
  drs_count > 0
==>
begin
  TakeCompletion(PopDrs());
end;

rule "handler takes an NDR message"
  ndr_count > 0
  & !(DRS_AHEAD_OF_LATER_ACK & ndr_queue[0].drs_ahead > 0)
==>
begin
  TakeNdr();
end;

-- A DRS completion and an NDR message in the same cycle: completion first.
rule "handler takes DRS and NDR in one cycle"
  drs_count > 0 & ndr_count > 0
  & !(DRS_AHEAD_OF_LATER_ACK & ndr_queue[0].drs_ahead > 1)
==>
var
  r : Request;
begin
  r := PopDrs();
  same_cycle_ack := ndr_queue[0].ack & collided[r];
  TakeCompletion(r);
  TakeNdr();
end;

rule "handler takes the snoop response"
  snoop = ResponseToHandler
==>
begin
  if bisnp != WaitResponse then
    error "snoop response for an idle snoop entry";
  end;
  writeback_flagged := snoop_writeback;
  snoop := NoSnoop;
  snoop_writeback := false;
  bisnp := WaitWrites;
end;

-- With writeback set, at least one attached write must have completed.
rule "handler sends the BIRsp"
  bisnp = WaitWrites
  & !(attached & valid[Write])
  & !(writeback_flagged & !(attached & place[Write] = Done))
  & !(INGRESS_CHECK & WriteInIngress())
==>
begin
  bisnp := ResponseSent;
  attached := false;
  writeback_flagged := false;
  for r : Request do
    collided[r] := false;
    order[r] := Unordered;
  end;
end;

-- device

rule "device sends the BISnp"
  bisnp = NotSent
==>
begin
  bisnp := InFifo;
end;

-- The device sets a read aside while its BISnp to the line is outstanding,
-- and completes writes and answers BIConflicts without waiting for the BIRsp.
-- Reads set aside ahead of the BIConflict may be served before the ack.
ruleset serve_held : boolean do
rule "device takes an M2S Req"
  req_count > 0
==>
var
  slot : ReqSlot;
begin
  slot := req_queue[0];
  PopReq();
  if slot.conflict then
    if !DeviceBisnpOutstanding() then
      error "BIConflict with no BISnp outstanding";
    end;
    if serve_held then
      for r : Request do
        if blocked[r] then
          blocked[r] := false;
          ServeRead(r);
        end;
      end;
    end;
    for r : Request do
      served_before_conflict[r] := served[r];
    end;
    PushNdr(true);
  elsif slot.request = Write then
    write_taken := true;
  elsif DEVICE_HOLDS_READS & DeviceBisnpOutstanding() then
    blocked[slot.request] := true;
  else
    ServeRead(slot.request);
  end;
end;
end;

-- A write is stored and completed some time after it arrives, so a
-- BIConflict taken meanwhile is acked ahead of its completion.
rule "device completes the write"
  write_taken
==>
begin
  write_taken := false;
  served[Write] := true;
  memory_current := true;
  PushNdr(false);
end;

rule "device takes the BIRsp"
  bisnp = ResponseSent
==>
begin
  assert memory_current "device uses stale data: BIRsp ahead of the writeback";
  device_owns := true;
  bisnp := Answered;
end;

ruleset r : Request do
  rule "device serves a blocked read"
    blocked[r] & bisnp = Answered
  ==>
  begin
    blocked[r] := false;
    ServeRead(r);
  end;
end;

function AllDone() : boolean;
begin
  return bisnp = Answered & port_count = 0 & req_count = 0 & ndr_count = 0
    & drs_count = 0 & snoop = NoSnoop & !write_taken
    & forall r : Request do !blocked[r] & place[r] != Parked & place[r] != Forwarded end;
end;

rule "all done"
  AllDone()
==>
begin
end;

-- properties

invariant "device and host never both own the line"
  !(device_owns & (dirty | exists r : Request do holds[r] end));

liveness "every BISnp and host request finishes"
  AllDone();

cover "read parked" READ_HOLD != 1 | place[Read] = Parked;
cover "read of an open line held by the device" READ_HOLD != 0 | (blocked[Read] & !collided[Read]);
cover "write attached and waited for" bisnp = WaitWrites & attached & valid[Write];
cover "BIRsp held for a flagged writeback" bisnp = WaitWrites & writeback_flagged & place[Write] = AtPort;
cover "BIRsp held for a write in the ingress" bisnp = WaitWrites & !writeback_flagged & WriteInIngress();
cover "read ordered completion first" collided[Read] & order[Read] = CompletionFirst & bisnp = WaitResponse;
cover "read ordered ack first" collided[Read] & order[Read] = AckFirst & bisnp = WaitResponse;
cover "write ordered completion first" collided[Write] & order[Write] = CompletionFirst & bisnp = WaitResponse;
cover "BIRsp waits for a colliding write ordered ack first" collided[Write] & order[Write] = AckFirst & bisnp = WaitWrites & valid[Write];
cover "read and write both collide" collided[Read] & collided[Write];
cover "DRS completion and ack in one cycle" same_cycle_ack & order[Read] = CompletionFirst;
cover "DRS completion ahead of the ack" bisnp = WaitAck & order[Read] = CompletionFirst;
