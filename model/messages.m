-- Back-invalidate handshake on one line, message by message

const
  -- false gives the held read that blocks the host port
  PARK_READS : true;
  -- false lets the link deliver a DRS completion behind a later BIConflictAck
  DRS_AHEAD_OF_LATER_ACK : true;
  -- false lets the mesh answer a clean snoop while its own writeback still waits at the port
  MESH_WAITS_FOR_QUEUED_WRITEBACK : true;

type
  Request : enum { Read, Write };
  Place : enum { Unissued, AtPort, Parked, Forwarded, Done };
  Order : enum { Unordered, CompletionFirst, AckFirst };
  Bisnp : enum { NotSent, InFifo, WaitAck, WaitResponse, WaitWrites, ResponseSent, Answered };
  ReqMessage : enum { ReqRead, ReqWrite, ReqConflict };
  NdrMessage : enum { NdrCmp, NdrAck };
  Cache : enum { Invalid, Exclusive, Modified };
  Snoop : enum { NoSnoop, SnoopToMesh, SnoopAtMesh, ResponseToHandler };
  ReqIndex : 0..2;
  NdrIndex : 0..1;
  PortIndex : 0..1;
  NdrSlot : record
    message : NdrMessage;
    behind_drs : boolean;
  end;

var
  -- mesh
  requester : Cache;
  holder : Cache;
  port : array [PortIndex] of Request;
  port_count : 0..2;
  snoop : Snoop;
  snoop_after : boolean;
  snoop_found_dirty : boolean;

  -- handler
  place : array [Request] of Place;
  valid : array [Request] of boolean;
  open : array [Request] of boolean;
  collided : array [Request] of boolean;
  order : array [Request] of Order;
  attached : boolean;
  bisnp : Bisnp;

  -- link
  req_queue : array [ReqIndex] of ReqMessage;
  req_count : 0..3;
  ndr_queue : array [NdrIndex] of NdrSlot;
  ndr_count : 0..2;
  drs_pending : boolean;

  -- device
  blocked_read : boolean;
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
  assert port_count < 2 "host port overflow";
  port[port_count] := r;
  port_count := port_count + 1;
  place[r] := AtPort;
end;

procedure PopPort();
begin
  if port_count = 2 then
    port[0] := port[1];
  end;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure PushReq(m : ReqMessage);
begin
  assert req_count < 3 "M2S Req overflow";
  req_queue[req_count] := m;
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

procedure PushNdr(m : NdrMessage);
begin
  assert ndr_count < 2 "S2M NDR overflow";
  ndr_queue[ndr_count].message := m;
  ndr_queue[ndr_count].behind_drs := drs_pending;
  ndr_count := ndr_count + 1;
end;

procedure PopNdr();
begin
  if ndr_count = 2 then
    ndr_queue[0] := ndr_queue[1];
  end;
  undefine ndr_queue[ndr_count - 1];
  ndr_count := ndr_count - 1;
end;

-- handler

function BisnpOpen() : boolean;
begin
  return bisnp = WaitAck | bisnp = WaitResponse | bisnp = WaitWrites;
end;

procedure Forward(r : Request);
begin
  place[r] := Forwarded;
  valid[r] := true;
  if r = Read then
    PushReq(ReqRead);
  else
    PushReq(ReqWrite);
  end;
end;

procedure SendSnoop();
begin
  snoop := SnoopToMesh;
  snoop_after := false;
  for r : Request do
    if collided[r] & order[r] = CompletionFirst then
      snoop_after := true;
    end;
  end;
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
  if r = Read then
    requester := Exclusive;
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
      assert (order[r] = CompletionFirst) = served_before_conflict[r] "order differs from the device's order";
    end;
  end;
  SendSnoop();
end;

procedure TakeNdr();
var
  m : NdrMessage;
begin
  m := ndr_queue[0].message;
  PopNdr();
  if m = NdrCmp then
    TakeCompletion(Write);
  else
    TakeAck();
  end;
end;

-- device

function DeviceBisnpOutstanding() : boolean;
begin
  return bisnp != NotSent & bisnp != Answered;
end;

procedure ServeRead();
begin
  served[Read] := true;
  device_owns := false;
  drs_pending := true;
end;

-- start

ruleset dirty : boolean do
  startstate "start"
  begin
    requester := Invalid;
    if dirty then
      holder := Modified;
    else
      holder := Invalid;
    end;
    port_count := 0;
    snoop := NoSnoop;
    snoop_after := false;
    snoop_found_dirty := false;
    for r : Request do
      place[r] := Unissued;
      valid[r] := false;
      open[r] := false;
      collided[r] := false;
      order[r] := Unordered;
      served[r] := false;
      served_before_conflict[r] := false;
      completed[r] := false;
    end;
    attached := false;
    bisnp := NotSent;
    req_count := 0;
    ndr_count := 0;
    drs_pending := false;
    blocked_read := false;
    same_cycle_ack := false;
    device_owns := !dirty;
    memory_current := !dirty;
  end;
end;

-- mesh

rule "requester sends its read"
  place[Read] = Unissued & requester = Invalid
==>
begin
  PushPort(Read);
end;

rule "holder evicts the dirty line"
  holder = Modified & place[Write] = Unissued
==>
begin
  holder := Invalid;
  PushPort(Write);
end;

-- A snoop that finds the line dirty starts its writeback at once and is
-- answered only after the host port has taken that writeback.
rule "mesh takes the snoop"
  snoop = SnoopToMesh
==>
begin
  snoop_found_dirty := holder = Modified;
  if holder = Modified then
    holder := Invalid;
    PushPort(Write);
  end;
  snoop := SnoopAtMesh;
end;

rule "mesh answers the snoop"
  snoop = SnoopAtMesh
  & (place[Write] != AtPort | !(MESH_WAITS_FOR_QUEUED_WRITEBACK | snoop_found_dirty))
==>
begin
  if requester = Exclusive then
    requester := Invalid;
  end;
  snoop := ResponseToHandler;
  snoop_after := false;
  snoop_found_dirty := false;
end;

-- handler, host port

rule "handler forwards a read"
  port_count > 0 & port[0] = Read & !BisnpOpen()
==>
begin
  PopPort();
  Forward(Read);
end;

rule "handler parks a read"
  PARK_READS & port_count > 0 & port[0] = Read & BisnpOpen()
==>
begin
  PopPort();
  place[Read] := Parked;
end;

rule "handler forwards a write"
  port_count > 0 & port[0] = Write
==>
begin
  PopPort();
  Forward(Write);
  attached := BisnpOpen();
end;

rule "handler releases the parked read"
  place[Read] = Parked & !BisnpOpen()
==>
begin
  Forward(Read);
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
  if collided[Read] | collided[Write] then
    PushReq(ReqConflict);
    bisnp := WaitAck;
  else
    SendSnoop();
  end;
end;

rule "handler takes a DRS completion"
  drs_pending
==>
begin
  drs_pending := false;
  TakeCompletion(Read);
end;

rule "handler takes an NDR message"
  ndr_count > 0
  & !(DRS_AHEAD_OF_LATER_ACK & ndr_queue[0].behind_drs & drs_pending)
==>
begin
  TakeNdr();
end;

-- A DRS completion and an NDR message in the same cycle: completion first.
rule "handler takes DRS and NDR in one cycle"
  drs_pending & ndr_count > 0
==>
begin
  drs_pending := false;
  same_cycle_ack := ndr_queue[0].message = NdrAck & collided[Read];
  TakeCompletion(Read);
  TakeNdr();
end;

rule "handler takes the snoop response"
  snoop = ResponseToHandler
==>
begin
  if bisnp != WaitResponse then
    error "snoop response for an idle snoop entry";
  end;
  snoop := NoSnoop;
  bisnp := WaitWrites;
end;

rule "handler sends the BIRsp"
  bisnp = WaitWrites & !(attached & valid[Write])
==>
begin
  bisnp := ResponseSent;
  attached := false;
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
rule "device takes an M2S Req"
  req_count > 0
==>
var
  m : ReqMessage;
begin
  m := req_queue[0];
  PopReq();
  switch m
  case ReqRead:
    if DeviceBisnpOutstanding() then
      blocked_read := true;
    else
      ServeRead();
    end;
  case ReqWrite:
    served[Write] := true;
    memory_current := true;
    PushNdr(NdrCmp);
  case ReqConflict:
    if !DeviceBisnpOutstanding() then
      error "BIConflict with no BISnp outstanding";
    end;
    for r : Request do
      served_before_conflict[r] := served[r];
    end;
    PushNdr(NdrAck);
  end;
end;

rule "device takes the BIRsp"
  bisnp = ResponseSent
==>
begin
  assert memory_current "device uses stale data: BIRsp ahead of the writeback";
  device_owns := true;
  bisnp := Answered;
end;

rule "device serves the blocked read"
  blocked_read & bisnp = Answered
==>
begin
  blocked_read := false;
  ServeRead();
end;

rule "all done"
  bisnp = Answered & port_count = 0 & req_count = 0 & ndr_count = 0
  & !drs_pending & !blocked_read & snoop = NoSnoop
  & place[Read] != Parked & place[Read] != Forwarded & place[Write] != Forwarded
==>
begin
end;

-- properties

invariant "device and host never both own the line"
  !(device_owns & (requester = Exclusive | holder = Modified));

liveness "every BISnp and host request finishes"
  bisnp = Answered & port_count = 0 & req_count = 0 & ndr_count = 0
  & !drs_pending & !blocked_read & snoop = NoSnoop
  & place[Read] != Parked & place[Read] != Forwarded & place[Write] != Forwarded;

cover "read parked" place[Read] = Parked;
cover "write attached and waited for" bisnp = WaitWrites & attached & valid[Write];
cover "read ordered completion first" collided[Read] & order[Read] = CompletionFirst & bisnp = WaitResponse;
cover "read ordered ack first" collided[Read] & order[Read] = AckFirst & bisnp = WaitResponse;
cover "write ordered completion first" collided[Write] & order[Write] = CompletionFirst & bisnp = WaitResponse;
cover "read and write both collide" collided[Read] & collided[Write];
cover "DRS completion and ack in one cycle" same_cycle_ack & order[Read] = CompletionFirst;
cover "DRS completion ahead of the ack" bisnp = WaitAck & order[Read] = CompletionFirst;
cover "snoop waits for the writeback" snoop = SnoopAtMesh & place[Write] = AtPort;
