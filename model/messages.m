-- orthez_mcd at message level

const
  GROUP_COUNT: 2;
  ENTRY_COUNT: 2;
  QP_COUNT: 2;
  SEGMENT_COUNT: 3;
  PACKET_SLOTS: 3;
  RECORD_COUNT: 2;
  COPY_DEPTH: 2;
  COMMAND_MAX: 2;
  COMMAND_CHOICES: 9;

  -- Each rule below is 0 as specified. model.mk sets one of them to 1 to
  -- show that the checks catch the scheme it stands for.
  REPLY_RULE: 0;   -- 1: reply written when its commands are done, behind queued copies only
  FREE_RULE: 0;    -- 1: segment freed when written and unreferenced, before its count is set
  COMMIT_RULE: 0;  -- 1: commands applied as they arrive, before the packet's end is checked

type
  GroupId: 0..GROUP_COUNT-1;
  EntryId: 0..ENTRY_COUNT-1;
  QpId: 0..QP_COUNT-1;
  Count: 0..ENTRY_COUNT;
  PacketId: scalarset(PACKET_SLOTS);
  SegmentId: scalarset(SEGMENT_COUNT);
  SegmentIndex: 0..1;
  SegmentNumber: 0..2;
  CommandNumber: 0..COMMAND_MAX;
  CommandChoice: 0..COMMAND_CHOICES-1;
  RecordNumber: 0..RECORD_COUNT;
  CopyIndex: 0..COPY_DEPTH-1;
  CopyNumber: 0..COPY_DEPTH;
  ArrivalIndex: 0..PACKET_SLOTS-1;
  ArrivalNumber: 0..PACKET_SLOTS;

  Slot: record
    present: boolean;
    base: EntryId;
    count: Count;
  end;

  Member: record
    valid: boolean;
    qp: QpId;
  end;

  Operation: enum { ADD, DELETE, WRITE };

  Command: record
    operation: Operation;
    group: GroupId;
    slot: Slot;
    entry: EntryId;
    member: Member;
  end;

  Kind: enum { DATA, CONFIG };

  -- data: WAITING, READ, QUEUED, WALKED or MISSED
  -- configuration: RECEIVING, APPLYING, DRAINING, QUEUED, WALKED
  Stage: enum { WAITING, READ, QUEUED, WALKED, MISSED, RECEIVING, APPLYING, DRAINING };

  Packet: record
    kind: Kind;
    stage: Stage;

    group: GroupId;
    segments: array[SegmentIndex] of SegmentId;
    reserved: SegmentNumber;
    filled: SegmentNumber;
    ended: boolean;
    result: Slot;
    walked: Count;

    barred: array[QpId] of boolean;
    before_reply: boolean;
    blocks_reply: boolean;

    command_count: CommandNumber;
    applied: CommandNumber;
    refused: boolean;
  end;

  Segment: record
    used: boolean;
    owner: PacketId;
    written: boolean;
    counted: boolean;
    references: Count;
  end;

  DescriptorKind: enum { COPY, VOID, REPLY };

  Descriptor: record
    kind: DescriptorKind;
    packet: PacketId;
    qp: QpId;
  end;

var
  table: array[GroupId] of Slot;
  members: array[EntryId] of Member;

  alive: array[PacketId] of boolean;
  packets: array[PacketId] of Packet;
  arrival: array[ArrivalIndex] of PacketId;
  arrival_count: ArrivalNumber;

  segments: array[SegmentId] of Segment;

  ingress_busy: boolean;
  ingress_packet: PacketId;

  records_taken: RecordNumber;
  packet_queue: array[0..RECORD_COUNT-1] of PacketId;
  packet_queue_count: RecordNumber;

  copy_queue: array[CopyIndex] of Descriptor;
  copy_queue_count: CopyNumber;
  egress_position: SegmentNumber;

  released: array[EntryId] of boolean;
  outstanding: boolean;

-- helpers

function in_region(entry: EntryId; slot: Slot): boolean;
begin
  return slot.present & entry >= slot.base & entry < slot.base + slot.count;
end;

-- Every member entry holds its own QP (entry e, QP e), so that a member
-- write only makes the entry valid or void. Group 0 uses entry 0 alone and
-- group 1 uses entry 1 or both entries, so that the groups share entry 0
-- and QP 0 when group 1 takes both.
function decode(choice: CommandChoice): Command;
var
  command: Command;
begin
  command.slot.present := true;
  switch choice
    case 0:
      command.operation := ADD;
      command.group := 0;
      command.slot.base := 0;
      command.slot.count := 1;
    case 1:
      command.operation := ADD;
      command.group := 1;
      command.slot.base := 1;
      command.slot.count := 1;
    case 2:
      command.operation := ADD;
      command.group := 1;
      command.slot.base := 0;
      command.slot.count := 2;
    case 3, 4:
      command.operation := DELETE;
      command.group := choice - 3;
    else
      command.operation := WRITE;
      command.entry := (choice - 5) / 2;
      command.member.valid := (choice - 5) % 2 = 1;
      command.member.qp := command.entry;
  endswitch;
  return command;
end;

function absent(): Slot;
var
  slot: Slot;
begin
  slot.present := false;
  slot.base := 0;
  slot.count := 0;
  return slot;
end;

-- The management core rewrites a member entry only when no group in the
-- table uses it and no delete or move that stopped using it is unanswered. The command's content is
-- chosen when it is applied, which allows every content the management core
-- could have sent, since nothing reads a command before it is applied.
function permitted(command: Command): boolean;
begin
  if command.operation != WRITE then return true; end;
  return !released[command.entry] & !(exists g: GroupId do in_region(command.entry, table[g]) end);
end;

function free_packets(): ArrivalNumber;
var
  n: ArrivalNumber;
begin
  n := 0;
  for p: PacketId do
    if !alive[p] then n := n + 1; end;
  end;
  return n;
end;

function free_packet(): PacketId;
begin
  for p: PacketId do
    if !alive[p] then return p; end;
  end;
  error "no free packet slot";
end;

function free_segments(): 0..SEGMENT_COUNT;
var
  n: 0..SEGMENT_COUNT;
begin
  n := 0;
  for s: SegmentId do
    if !segments[s].used then n := n + 1; end;
  end;
  return n;
end;

function older(first: PacketId; second: PacketId): boolean;
begin
  for i: ArrivalIndex do
    if i < arrival_count then
      if arrival[i] = first then return true; end;
      if arrival[i] = second then return false; end;
    end;
  end;
  error "packet not in arrival order";
end;

function descriptors_of(p: PacketId): CopyNumber;
var
  n: CopyNumber;
begin
  n := 0;
  for i: CopyIndex do
    if i < copy_queue_count then
      if copy_queue[i].kind != REPLY & copy_queue[i].packet = p then n := n + 1; end;
    end;
  end;
  return n;
end;

-- a copy or void descriptor, or a walk still to come, may read segment index i of p
function may_read(p: PacketId; i: SegmentIndex): boolean;
begin
  alias packet: packets[p] do
    if packet.stage = WAITING | packet.stage = READ then return true; end;
    if packet.stage = QUEUED & packet.walked < packet.result.count then return true; end;
    for c: CopyIndex do
      if c < copy_queue_count then
        if copy_queue[c].kind != REPLY & copy_queue[c].packet = p then
          if c > 0 | egress_position <= i then return true; end;
        end;
      end;
    end;
  end;
  return false;
end;

procedure free_segment(s: SegmentId; i: SegmentIndex);
begin
  assert segments[s].written "segment freed before ingress wrote it";
  assert !may_read(segments[s].owner, i) "segment freed while a copy may still read it";
  undefine segments[s];
  segments[s].used := false;
end;

procedure try_free(s: SegmentId; i: SegmentIndex);
begin
  if segments[s].used & segments[s].written & segments[s].references = 0 then
    if segments[s].counted | FREE_RULE = 1 then
      free_segment(s, i);
    end;
  end;
end;

procedure remove_arrival(p: PacketId);
var
  found: boolean;
begin
  found := false;
  for i: ArrivalIndex do
    if i < arrival_count then
      if arrival[i] = p then found := true; end;
      if found & i + 1 < arrival_count then arrival[i] := arrival[i + 1]; end;
    end;
  end;
  assert found "retired packet not in arrival order";
  undefine arrival[arrival_count - 1];
  arrival_count := arrival_count - 1;
end;

-- a data packet leaves the model once it has ended, its walk is over and its
-- last descriptor has passed copy egress
procedure settle(p: PacketId);
begin
  alias packet: packets[p] do
    if packet.kind = DATA & packet.ended & (packet.stage = WALKED | packet.stage = MISSED) & descriptors_of(p) = 0 then
      for s: SegmentId do
        assert !(segments[s].used & segments[s].owner = p) "segment leaked by a finished packet";
      end;
      remove_arrival(p);
      undefine packets[p];
      alive[p] := false;
    end;
  end;
end;

procedure apply(p: PacketId; command: Command);
begin
  alias packet: packets[p] do

    -- mark the packets looked up before the first command
    if packet.applied = 0 then
      for q: PacketId do
        if alive[q] then
          if packets[q].kind = DATA & (packets[q].stage = READ | packets[q].stage = QUEUED | packets[q].stage = WALKED)
             & packets[q].result.present & packets[q].result.count > 0 then
            packets[q].before_reply := true;
          end;
        end;
      end;
    end;

    -- entries that a delete or move stops using stay held until the reply
    if command.operation != WRITE then
      for e: EntryId do
        if in_region(e, table[command.group]) & !(command.operation = ADD & in_region(e, command.slot)) then
          released[e] := true;
        end;
      end;
    end;

    switch command.operation
      case ADD:
        table[command.group] := command.slot;
      case DELETE:
        table[command.group] := absent();
      case WRITE:
        for q: PacketId do
          if alive[q] then
            if packets[q].kind = DATA & (packets[q].stage = READ | packets[q].stage = QUEUED) then
              assert !(in_region(command.entry, packets[q].result) & command.entry >= packets[q].result.base + packets[q].walked)
                "member entry rewritten while an older packet's walk will still read it";
            end;
          end;
        end;
        members[command.entry] := command.member;
    endswitch;

    packet.applied := packet.applied + 1;

    -- every lookup already read is ahead of the reply
    if packet.applied = packet.command_count then
      for q: PacketId do
        if alive[q] then
          if packets[q].kind = DATA & packets[q].stage = READ then
            packets[q].blocks_reply := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure push_copy(d: Descriptor);
begin
  assert copy_queue_count < COPY_DEPTH "copy queue overflow";
  copy_queue[copy_queue_count] := d;
  copy_queue_count := copy_queue_count + 1;
end;

procedure pop_copy();
begin
  for i: CopyIndex do
    if i + 1 < copy_queue_count then copy_queue[i] := copy_queue[i + 1]; end;
  end;
  undefine copy_queue[copy_queue_count - 1];
  copy_queue_count := copy_queue_count - 1;
  egress_position := 0;
end;

procedure pop_record();
begin
  for i: 0..RECORD_COUNT-1 do
    if i + 1 < packet_queue_count then packet_queue[i] := packet_queue[i + 1]; end;
  end;
  undefine packet_queue[packet_queue_count - 1];
  packet_queue_count := packet_queue_count - 1;
  records_taken := records_taken - 1;
end;

function idle(): boolean;
begin
  return !ingress_busy & forall p: PacketId do !alive[p] end;
end;

-- initial state

startstate "reset"
begin
  for g: GroupId do
    table[g] := absent();
  end;
  for e: EntryId do
    members[e].valid := false;
    members[e].qp := 0;
  end;
  for p: PacketId do
    alive[p] := false;
    undefine packets[p];
  end;
  undefine arrival;
  arrival_count := 0;
  for s: SegmentId do
    undefine segments[s];
    segments[s].used := false;
  end;
  ingress_busy := false;
  undefine ingress_packet;
  records_taken := 0;
  undefine packet_queue;
  packet_queue_count := 0;
  undefine copy_queue;
  copy_queue_count := 0;
  egress_position := 0;
  outstanding := false;
  for e: EntryId do released[e] := false; end;
end;

-- ingress: first beat of a data packet that finds a record and its segments

ruleset g: GroupId; need: 1..2 do
  rule "data packet first beat"
    !ingress_busy & records_taken < RECORD_COUNT & free_packets() > 0 & free_segments() >= need
  ==>
  var
    p: PacketId;
    taken: SegmentNumber;
  begin
    p := free_packet();
    alive[p] := true;
    undefine packets[p];
    alias packet: packets[p] do
      packet.kind := DATA;
      packet.stage := WAITING;
      packet.group := g;
      taken := 0;
      for s: SegmentId do
        if taken < need & !segments[s].used then
          packet.segments[taken] := s;
          segments[s].used := true;
          segments[s].owner := p;
          segments[s].written := false;
          segments[s].counted := false;
          segments[s].references := 0;
          taken := taken + 1;
        end;
      end;
      packet.reserved := need;
      packet.filled := 0;
      packet.ended := false;
      packet.walked := 0;
      for q: QpId do packet.barred[q] := false; end;
      packet.before_reply := false;
      packet.blocks_reply := false;
    end;
    arrival[arrival_count] := p;
    arrival_count := arrival_count + 1;
    records_taken := records_taken + 1;
    ingress_busy := true;
    ingress_packet := p;
  end;
end;

-- ingress: one reserved segment completely written

rule "data segment written"
  ingress_busy & packets[ingress_packet].kind = DATA
  & packets[ingress_packet].filled < packets[ingress_packet].reserved
==>
begin
  alias packet: packets[ingress_packet] do
    segments[packet.segments[packet.filled]].written := true;
    packet.filled := packet.filled + 1;
    try_free(packet.segments[packet.filled - 1], packet.filled - 1);
  end;
end;

-- ingress: tlast, on time, early or late; segments not used are given back

rule "data packet last beat"
  ingress_busy & packets[ingress_packet].kind = DATA
==>
var
  p: PacketId;
begin
  p := ingress_packet;
  alias packet: packets[p] do
    for i: SegmentIndex do
      if i >= packet.filled & i < packet.reserved then
        assert segments[packet.segments[i]].used & segments[packet.segments[i]].owner = p "unused segment not held";
        undefine segments[packet.segments[i]];
        segments[packet.segments[i]].used := false;
        undefine packet.segments[i];
      end;
    end;
    packet.reserved := packet.filled;
    packet.ended := true;
  end;
  ingress_busy := false;
  undefine ingress_packet;
  settle(p);
end;

-- lookup: the table is read, in the order of the packets' first beats

ruleset p: PacketId do
  rule "lookup read"
    alive[p] & packets[p].kind = DATA & packets[p].stage = WAITING
    & !(exists q: PacketId do alive[q] & q != p & packets[q].kind = DATA & packets[q].stage = WAITING & older(q, p) end)
  ==>
  begin
    alias packet: packets[p] do
      packet.result := table[packet.group];
      packet.stage := READ;
    end;
  end;
end;

-- lookup result: the record enters the packet queue, or the packet misses

ruleset p: PacketId do
  rule "lookup result"
    alive[p] & packets[p].kind = DATA & packets[p].stage = READ
    & !(exists q: PacketId do alive[q] & q != p & packets[q].kind = DATA & packets[q].stage = READ & older(q, p) end)
  ==>
  begin
    alias packet: packets[p] do
      packet.blocks_reply := false;
      if packet.result.present & packet.result.count > 0 then
        packet.stage := QUEUED;
        assert packet_queue_count < RECORD_COUNT "packet queue overflow";
        packet_queue[packet_queue_count] := p;
        packet_queue_count := packet_queue_count + 1;
        for i: SegmentIndex do
          if i < packet.reserved then
            segments[packet.segments[i]].references := packet.result.count;
            segments[packet.segments[i]].counted := true;
          end;
        end;
      else
        packet.stage := MISSED;
        records_taken := records_taken - 1;
        for i: SegmentIndex do
          if i < packet.reserved then
            segments[packet.segments[i]].counted := true;
            try_free(packet.segments[i], i);
          end;
        end;
      end;
    end;
    settle(p);
  end;
end;

-- fan-out expander: one member entry per step, the reply only at the head

rule "walk"
  packet_queue_count > 0 & copy_queue_count < COPY_DEPTH
==>
var
  p: PacketId;
  d: Descriptor;
  entry: EntryId;
begin
  p := packet_queue[0];
  alias packet: packets[p] do
    if packet.kind = DATA then
      entry := packet.result.base + packet.walked;
      if members[entry].valid then
        d.kind := COPY;
        d.qp := members[entry].qp;
      else
        d.kind := VOID;
      end;
      d.packet := p;
      push_copy(d);
      packet.walked := packet.walked + 1;
      if packet.walked = packet.result.count then
        packet.stage := WALKED;
        pop_record();
      end;
    else
      d.kind := REPLY;
      d.packet := p;
      push_copy(d);
      packet.stage := WALKED;
      pop_record();
    end;
  end;
end;

-- copy egress: a copy or void descriptor passes each written segment once

rule "egress passes a segment"
  copy_queue_count > 0 & copy_queue[0].kind != REPLY
  & egress_position < packets[copy_queue[0].packet].filled
==>
var
  s: SegmentId;
begin
  alias packet: packets[copy_queue[0].packet] do
    s := packet.segments[egress_position];
    assert segments[s].used & segments[s].owner = copy_queue[0].packet "copy reads a segment its packet does not hold";
    assert segments[s].written "copy reads a row not yet written";
    assert segments[s].references > 0 "segment released more often than its count";
    segments[s].references := segments[s].references - 1;
    egress_position := egress_position + 1;
    try_free(s, egress_position - 1);
  end;
end;

rule "egress ends a copy"
  copy_queue_count > 0 & copy_queue[0].kind != REPLY
  & packets[copy_queue[0].packet].ended
  & egress_position = packets[copy_queue[0].packet].filled
==>
var
  p: PacketId;
  q: QpId;
begin
  p := copy_queue[0].packet;
  if copy_queue[0].kind = COPY then
    q := copy_queue[0].qp;
    assert !packets[p].barred[q] "copies to one QP out of packet order";
    for r: PacketId do
      if alive[r] & r != p then
        if packets[r].kind = DATA & older(r, p) then
          packets[r].barred[q] := true;
        end;
      end;
    end;
  end;
  pop_copy();
  settle(p);
end;

-- copy egress: the reply; the management core takes it

rule "egress sends a reply"
  copy_queue_count > 0 & copy_queue[0].kind = REPLY
==>
var
  p: PacketId;
begin
  p := copy_queue[0].packet;
  assert outstanding "reply with no configuration packet outstanding";
  alias packet: packets[p] do
    assert packet.kind = CONFIG & packet.stage = WALKED "reply for a packet in the wrong state";
    for q: PacketId do
      if alive[q] then
        if packets[q].kind = DATA then
          assert !(packets[q].before_reply & (packets[q].stage = READ | packets[q].stage = QUEUED | packets[q].stage = WALKED))
            "reply leaves before a copy of a packet looked up before its commands";
        end;
      end;
    end;
    assert !(packet.refused & packet.applied > 0) "refused packet changed the table";
  end;
  for q: PacketId do
    if alive[q] then
      if packets[q].kind = DATA then packets[q].before_reply := false; end;
    end;
  end;
  pop_copy();
  remove_arrival(p);
  undefine packets[p];
  alive[p] := false;
  outstanding := false;
  for e: EntryId do released[e] := false; end;
end;

-- management core: one configuration packet outstanding at a time

rule "configuration packet first beat"
  !ingress_busy & !outstanding & records_taken < RECORD_COUNT & free_packets() > 0
==>
var
  p: PacketId;
begin
  p := free_packet();
  alive[p] := true;
  undefine packets[p];
  alias packet: packets[p] do
    packet.kind := CONFIG;
    packet.stage := RECEIVING;
    packet.command_count := 0;
    packet.applied := 0;
    packet.refused := false;
  end;
  arrival[arrival_count] := p;
  arrival_count := arrival_count + 1;
  records_taken := records_taken + 1;
  ingress_busy := true;
  ingress_packet := p;
  outstanding := true;
end;

rule "configuration command"
  ingress_busy & packets[ingress_packet].kind = CONFIG
  & packets[ingress_packet].command_count < COMMAND_MAX
==>
begin
  packets[ingress_packet].command_count := packets[ingress_packet].command_count + 1;
end;

ruleset error_free: boolean do
  rule "configuration packet last beat"
    ingress_busy & packets[ingress_packet].kind = CONFIG
    & packets[ingress_packet].command_count > 0
  ==>
  begin
    alias packet: packets[ingress_packet] do
      packet.refused := !error_free;
      if error_free & packet.applied < packet.command_count then
        packet.stage := APPLYING;
      else
        packet.stage := DRAINING;
      end;
    end;
    ingress_busy := false;
    undefine ingress_packet;
  end;
end;

-- insert engine: one command per step, only after an error-free end

ruleset p: PacketId; choice: CommandChoice do
  rule "apply command"
    alive[p] & packets[p].kind = CONFIG
    & (packets[p].stage = APPLYING | (COMMIT_RULE = 1 & packets[p].stage = RECEIVING))
    & packets[p].applied < packets[p].command_count
    & permitted(decode(choice))
  ==>
  begin
    apply(p, decode(choice));
    if packets[p].stage = APPLYING & packets[p].applied = packets[p].command_count then
      packets[p].stage := DRAINING;
    end;
  end;
end;

-- reply record: after the commands, once every lookup read before the
-- last write has left the lookup pipeline

ruleset p: PacketId do
  rule "reply enters the packet queue"
    alive[p] & packets[p].kind = CONFIG & packets[p].stage = DRAINING & REPLY_RULE = 0
    & !(exists q: PacketId do alive[q] & packets[q].kind = DATA & packets[q].blocks_reply end)
  ==>
  begin
    packets[p].stage := QUEUED;
    assert packet_queue_count < RECORD_COUNT "packet queue overflow";
    packet_queue[packet_queue_count] := p;
    packet_queue_count := packet_queue_count + 1;
  end;

  rule "reply written behind queued copies"
    alive[p] & packets[p].kind = CONFIG & packets[p].stage = DRAINING & REPLY_RULE = 1
    & copy_queue_count < COPY_DEPTH
  ==>
  var
    d: Descriptor;
  begin
    d.kind := REPLY;
    d.packet := p;
    push_copy(d);
    packets[p].stage := WALKED;
    records_taken := records_taken - 1;
  end;
end;

-- properties

invariant "idle block holds no segment or record"
  !idle() | (records_taken = 0 & copy_queue_count = 0 & packet_queue_count = 0
             & forall s: SegmentId do !segments[s].used end);

invariant "records within the packet queue"
  packet_queue_count <= records_taken;

liveness "every packet and reply drains"
  idle();
