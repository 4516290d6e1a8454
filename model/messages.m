const
  TAGS: 2;
  HOST_SLOTS: 3;
  ZONES: 2;
  ZONE_SIZE: 2;
  MAX_BLOCKS: 2;
  LBAS: ZONES * ZONE_SIZE;

  -- fault and assumption switches, all false in the clean model
  FAULT_STRAY: false;
  DRIVE_REORDER: false;

type
  tag_t: scalarset(TAGS);
  slot_t: scalarset(HOST_SLOTS);
  zone_t: 0..ZONES-1;
  offset_t: 0..ZONE_SIZE;
  lba_t: 0..LBAS;
  blocks_t: 1..MAX_BLOCKS;
  fill_t: 0..HOST_SLOTS;
  tag_fill_t: 0..TAGS;

  opcode_t: enum { APPEND, WRITE, READ, RESET, FOREIGN };
  status_t: enum { SUCCESS, INVALID_NAMESPACE, ZONE_FULL, ZONE_INVALID_WRITE, ZONE_BOUNDARY };
  zone_state_t: enum { EMPTY, OPEN, FULL };

  command_t: record
    opcode: opcode_t;
    lba: lba_t;
    blocks: blocks_t;
  end;

  zone_entry_t: record
    pointer: offset_t;
    state: zone_state_t;
  end;

  host_slot_t: record
    busy: boolean;
    command: command_t;
    status: status_t;
    lba: lba_t;
  end;

  -- context word 0 and 1 and the staged entry of one tag
  context_t: record
    allocated: boolean;
    in_flight: boolean;
    slot: slot_t;
    command: command_t;
    lba: lba_t;
  end;

  submission_t: record
    tag: tag_t;
    opcode: opcode_t;
    lba: lba_t;
    blocks: blocks_t;
  end;

  local_error_t: record
    tag: tag_t;
    status: status_t;
  end;

var
  host: array [slot_t] of host_slot_t;
  reference: array [zone_t] of zone_entry_t;

  capsule_fifo: array [0..HOST_SLOTS-1] of slot_t;
  capsule_count: fill_t;

  context: array [tag_t] of context_t;
  shadow: array [zone_t] of zone_entry_t;
  serializer_fifo: array [0..TAGS-1] of tag_t;
  serializer_count: tag_fill_t;
  tracker_fifo: array [0..TAGS-1] of tag_t;
  tracker_count: tag_fill_t;
  local_error_fifo: array [0..TAGS-1] of local_error_t;
  local_error_count: tag_fill_t;

  submission_fifo: array [0..TAGS-1] of submission_t;
  submission_count: tag_fill_t;
  drive_list: array [0..TAGS-1] of submission_t;
  drive_count: tag_fill_t;
  drive_pointer: array [zone_t] of offset_t;
  completion_fifo: array [0..TAGS-1] of tag_t;
  completion_count: tag_fill_t;

-- zone rules

function zone_of(lba: lba_t): zone_t;
begin
  return lba / ZONE_SIZE;
end;

function overlaps(first_a: lba_t; blocks_a: blocks_t; first_b: lba_t; blocks_b: blocks_t): boolean;
begin
  return first_a < first_b + blocks_b & first_b < first_a + blocks_a;
end;

function is_write(opcode: opcode_t): boolean;
begin
  return opcode = APPEND | opcode = WRITE;
end;

-- the serializer and the host's reference both apply this, in arrival order
procedure apply_zone(var entry: zone_entry_t; command: command_t; var status: status_t; var lba: lba_t);
var zone_start: lba_t;
begin
  zone_start := zone_of(command.lba) * ZONE_SIZE;
  status := SUCCESS;
  lba := command.lba;
  switch command.opcode
  case APPEND, WRITE:
    if entry.state = FULL | entry.pointer = ZONE_SIZE then
      status := ZONE_FULL;
    elsif command.opcode = WRITE & command.lba - zone_start != entry.pointer then
      status := ZONE_INVALID_WRITE;
    elsif entry.pointer + command.blocks > ZONE_SIZE then
      status := ZONE_BOUNDARY;
    else
      lba := zone_start + entry.pointer;
      entry.pointer := entry.pointer + command.blocks;
      entry.state := (entry.pointer = ZONE_SIZE ? FULL : OPEN);
    end;
  case RESET:
    entry.pointer := 0;
    entry.state := EMPTY;
  case FOREIGN:
    status := INVALID_NAMESPACE;
  else
  end;
end;

procedure push_local_error(tag: tag_t; status: status_t);
begin
  local_error_fifo[local_error_count].tag := tag;
  local_error_fifo[local_error_count].status := status;
  local_error_count := local_error_count + 1;
end;

-- the host checks every response against its own record of the command
procedure deliver_response(tag: tag_t; status: status_t);
begin
  assert context[tag].allocated "response for a free tag";
  alias slot: host[context[tag].slot] do
    assert slot.busy "response for a command not outstanding";
    assert slot.status = status "response status differs from arrival order";
    if status = SUCCESS & slot.command.opcode = APPEND then
      assert context[tag].lba = slot.lba "assigned LBA differs from arrival order";
    end;
    slot.busy := false;
    undefine slot.command;
    undefine slot.status;
    undefine slot.lba;
  end;
  context[tag].allocated := false;
  context[tag].in_flight := false;
  undefine context[tag].slot;
  undefine context[tag].command;
  undefine context[tag].lba;
end;

startstate "reset"
begin
  for s: slot_t do
    host[s].busy := false;
    undefine host[s].command;
    undefine host[s].status;
    undefine host[s].lba;
  end;
  for z: zone_t do
    reference[z].pointer := 0;
    reference[z].state := EMPTY;
    shadow[z].pointer := 0;
    shadow[z].state := EMPTY;
    drive_pointer[z] := 0;
  end;
  for t: tag_t do
    context[t].allocated := false;
    context[t].in_flight := false;
    undefine context[t].slot;
    undefine context[t].command;
    undefine context[t].lba;
  end;
  undefine capsule_fifo;
  capsule_count := 0;
  undefine serializer_fifo;
  serializer_count := 0;
  undefine tracker_fifo;
  tracker_count := 0;
  undefine local_error_fifo;
  local_error_count := 0;
  undefine submission_fifo;
  submission_count := 0;
  undefine drive_list;
  drive_count := 0;
  undefine completion_fifo;
  completion_count := 0;
end;

-- host sends a capsule
-- The expected outcome is taken from the reference at send time, which is arrival order because the capsule stream keeps order.
ruleset s: slot_t; opcode: opcode_t; lba: 0..LBAS-1; blocks: blocks_t do
  rule "host sends"
    !host[s].busy
    & (opcode = APPEND | opcode = RESET | opcode = FOREIGN -> lba % ZONE_SIZE = 0)
    & (opcode = RESET | opcode = FOREIGN -> blocks = 1)
    & (opcode = READ | opcode = WRITE -> lba + blocks <= LBAS)
  ==>
  var status: status_t; assigned: lba_t;
  begin
    host[s].busy := true;
    host[s].command.opcode := opcode;
    host[s].command.lba := lba;
    host[s].command.blocks := blocks;
    apply_zone(reference[zone_of(lba)], host[s].command, status, assigned);
    host[s].status := status;
    host[s].lba := assigned;
    capsule_fifo[capsule_count] := s;
    capsule_count := capsule_count + 1;
  end;
end;

-- translator takes a free tag
ruleset t: tag_t do
  rule "translate"
    capsule_count > 0 & !context[t].allocated
  ==>
  begin
    context[t].allocated := true;
    context[t].slot := capsule_fifo[0];
    context[t].command := host[capsule_fifo[0]].command;
    for i := 0 to HOST_SLOTS-2 do
      if i + 1 < capsule_count then capsule_fifo[i] := capsule_fifo[i+1]; else undefine capsule_fifo[i]; end;
    end;
    undefine capsule_fifo[HOST_SLOTS-1];
    capsule_count := capsule_count - 1;
    serializer_fifo[serializer_count] := t;
    serializer_count := serializer_count + 1;
  end;
end;

-- serializer in arrival order
rule "serialize"
  serializer_count > 0
==>
var tag: tag_t; status: status_t; assigned: lba_t;
begin
  tag := serializer_fifo[0];
  for i := 0 to TAGS-2 do
    if i + 1 < serializer_count then serializer_fifo[i] := serializer_fifo[i+1]; else undefine serializer_fifo[i]; end;
  end;
  undefine serializer_fifo[TAGS-1];
  serializer_count := serializer_count - 1;

  alias command: context[tag].command do
    if command.opcode = READ then
      status := SUCCESS;
      assigned := command.lba;
    else
      apply_zone(shadow[zone_of(command.lba)], command, status, assigned);
    end;
  end;
  context[tag].lba := assigned;
  if status = SUCCESS then
    tracker_fifo[tracker_count] := tag;
    tracker_count := tracker_count + 1;
  else
    push_local_error(tag, status);
  end;
end;

-- tracker, in order, holds a read behind any overlapping unfinished write
rule "tracker issues"
  tracker_count > 0
  & !(context[tracker_fifo[0]].command.opcode = READ
      & exists t: tag_t do
          context[t].in_flight & is_write(context[t].command.opcode)
          & overlaps(context[t].lba, context[t].command.blocks,
                     context[tracker_fifo[0]].lba, context[tracker_fifo[0]].command.blocks)
        end)
==>
var tag: tag_t;
begin
  tag := tracker_fifo[0];
  for i := 0 to TAGS-2 do
    if i + 1 < tracker_count then tracker_fifo[i] := tracker_fifo[i+1]; else undefine tracker_fifo[i]; end;
  end;
  undefine tracker_fifo[TAGS-1];
  tracker_count := tracker_count - 1;

  -- a read must see every earlier write finished at the drive
  if context[tag].command.opcode = READ then
    for i := 0 to TAGS-1 do
      if i < submission_count then
        assert !(is_write(submission_fifo[i].opcode)
                 & overlaps(submission_fifo[i].lba, submission_fifo[i].blocks,
                            context[tag].lba, context[tag].command.blocks))
          "read sent ahead of an overlapping write";
      end;
      if i < drive_count then
        assert !(is_write(drive_list[i].opcode)
                 & overlaps(drive_list[i].lba, drive_list[i].blocks,
                            context[tag].lba, context[tag].command.blocks))
          "read sent while an overlapping write is at the drive";
      end;
    end;
  end;

  context[tag].in_flight := true;
  submission_fifo[submission_count].tag := tag;
  submission_fifo[submission_count].opcode := (context[tag].command.opcode = APPEND ? WRITE : context[tag].command.opcode);
  submission_fifo[submission_count].lba := context[tag].lba;
  submission_fifo[submission_count].blocks := context[tag].command.blocks;
  submission_count := submission_count + 1;
end;

-- drive fetches its submission queue in order
rule "drive fetches"
  submission_count > 0
==>
begin
  for i := 0 to TAGS-1 do
    if i < drive_count then
      assert drive_list[i].tag != submission_fifo[0].tag "two live commands on one tag";
    end;
  end;
  drive_list[drive_count] := submission_fifo[0];
  drive_count := drive_count + 1;
  for i := 0 to TAGS-2 do
    if i + 1 < submission_count then submission_fifo[i] := submission_fifo[i+1]; else undefine submission_fifo[i]; end;
  end;
  undefine submission_fifo[TAGS-1];
  submission_count := submission_count - 1;
end;

-- drive executes and completes in any order
-- Writes and resets of one zone execute in fetch order unless DRIVE_REORDER is set.
ruleset i: 0..TAGS-1 do
  rule "drive completes"
    i < drive_count & completion_count < TAGS
    & (DRIVE_REORDER | drive_list[i].opcode = READ
       | forall j: 0..TAGS-1 do
           j >= i | drive_list[j].opcode = READ
           | zone_of(drive_list[j].lba) != zone_of(drive_list[i].lba)
         end)
  ==>
  var zone: zone_t;
  begin
    zone := zone_of(drive_list[i].lba);
    switch drive_list[i].opcode
    case APPEND:
      error "append reached the drive unconverted";
    case WRITE:
      assert drive_list[i].lba - zone * ZONE_SIZE = drive_pointer[zone] "write not at the drive's write pointer";
      assert drive_pointer[zone] + drive_list[i].blocks <= ZONE_SIZE "write beyond the zone capacity";
      drive_pointer[zone] := drive_pointer[zone] + drive_list[i].blocks;
    case RESET:
      drive_pointer[zone] := 0;
    else
    end;

    completion_fifo[completion_count] := drive_list[i].tag;
    completion_count := completion_count + 1;
    for j := 0 to TAGS-2 do
      if j >= i then
        if j + 1 < drive_count then drive_list[j] := drive_list[j+1]; else undefine drive_list[j]; end;
      end;
    end;
    undefine drive_list[TAGS-1];
    drive_count := drive_count - 1;
  end;
end;

-- completion builder
rule "builder takes a drive completion"
  completion_count > 0
==>
var tag: tag_t;
begin
  tag := completion_fifo[0];
  for i := 0 to TAGS-2 do
    if i + 1 < completion_count then completion_fifo[i] := completion_fifo[i+1]; else undefine completion_fifo[i]; end;
  end;
  undefine completion_fifo[TAGS-1];
  completion_count := completion_count - 1;

  assert context[tag].in_flight "drive completion for a tag not in flight";
  deliver_response(tag, SUCCESS);
end;

rule "builder sends a local error"
  local_error_count > 0
==>
var entry: local_error_t;
begin
  entry := local_error_fifo[0];
  for i := 0 to TAGS-2 do
    if i + 1 < local_error_count then local_error_fifo[i] := local_error_fifo[i+1]; else undefine local_error_fifo[i]; end;
  end;
  undefine local_error_fifo[TAGS-1];
  local_error_count := local_error_count - 1;
  deliver_response(entry.tag, entry.status);
end;

-- stray or repeated completion
-- It is offered only for a tag with nothing at the drive, since a completion for a tag whose entry has not been fully sent is outside the protocol.
ruleset t: tag_t do
  rule "stray completion"
    !context[t].in_flight
    & forall i: 0..TAGS-1 do
        (i >= submission_count | submission_fifo[i].tag != t)
        & (i >= drive_count | drive_list[i].tag != t)
        & (i >= completion_count | completion_fifo[i] != t)
      end
    & (FAULT_STRAY -> context[t].allocated)
  ==>
  begin
    -- the builder drops it; the fault variant answers whatever holds the tag
    if FAULT_STRAY then
      deliver_response(t, SUCCESS);
    end;
  end;
end;

-- ownership

invariant "a host command holds one tag at most"
  forall a: tag_t do forall b: tag_t do
    a = b | !context[a].allocated | !context[b].allocated | context[a].slot != context[b].slot
  end end;

invariant "an allocated tag belongs to an outstanding command"
  forall t: tag_t do
    !context[t].allocated | host[context[t].slot].busy
  end;

invariant "in flight only while allocated"
  forall t: tag_t do
    !context[t].in_flight | context[t].allocated
  end;

invariant "shadow pointer never beyond capacity"
  forall z: zone_t do
    shadow[z].pointer <= ZONE_SIZE & (shadow[z].state = FULL -> shadow[z].pointer = ZONE_SIZE | shadow[z].pointer < ZONE_SIZE)
  end;

liveness "every command is answered"
  forall s: slot_t do !host[s].busy end;
