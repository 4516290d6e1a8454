const
  -- known faults, all false in the clean model
  FAULT_R1: false;
  FAULT_R4: false;
  FAULT_R10: false;
  FAULT_STRAY: false;

  -- The model is searched in two runs to stay under five minutes. The serializer run has every zone
  -- operation, APB access and the walks but no ranges; the tracker run has appends, reads and resets.
  SERIALIZER_RUN: false;
  ZONE_OPS: SERIALIZER_RUN;
  RANGES: !SERIALIZER_RUN;

  ZONES: 2;
  BANKS: 2;
  ROWS: ZONES / BANKS;
  ZONE_SIZE: 2;
  LOADED_CAPACITY: 2;
  MAX_BLOCKS: 2;
  APPEND_BLOCKS: (SERIALIZER_RUN ? 2 : 1);
  LBAS: ZONES * ZONE_SIZE;
  -- the R1 race needs four commands in flight
  TAGS: (SERIALIZER_RUN ? 2 : (FAULT_R1 ? 4 : 3));
  WINDOW: 2;
  JOIN_LIMIT: 2;
  QUEUE_DEPTH: (SERIALIZER_RUN ? 2 : 1);
  APB_VALUES: 3;

  -- issue choices
  NO_ISSUE: 0;
  FIRST_APPEND: 1;
  FIRST_WRITE: FIRST_APPEND + ZONES * MAX_BLOCKS;
  FIRST_READ: FIRST_WRITE + LBAS;
  FIRST_MANAGE: FIRST_READ + LBAS * MAX_BLOCKS;
  FIRST_MANAGE_ALL: FIRST_MANAGE + ZONES * 5;
  FIRST_APB_READ: FIRST_MANAGE_ALL + 5;
  FIRST_APB_WRITE: FIRST_APB_READ + ZONES;
  CHOICES: FIRST_APB_WRITE + ZONES * APB_VALUES;

type
  zone_t: 0..ZONES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  offset_t: 0..ZONE_SIZE;
  lba_t: 0..LBAS-1;
  blocks_t: 1..MAX_BLOCKS;
  tag_t: 0..TAGS-1;
  entry_t: 0..WINDOW-1;
  count_t: 0..TAGS;
  joins_t: 0..JOIN_LIMIT;
  queue_fill_t: 0..QUEUE_DEPTH;

  zone_state_t: enum { EMPTY, OPEN, CLOSED, FULL, READ_ONLY, OFFLINE };
  action_t: enum { CLOSE, FINISH, OPEN_ZONE, RESET, TAKE_OFFLINE };
  kind_t: enum { APPEND, WRITE, READ, MANAGE, MANAGE_ALL, WALK, INIT, APB_READ, APB_WRITE };
  status_t: enum { SUCCESS, ZONE_OFFLINE, ZONE_READ_ONLY, ZONE_FULL, ZONE_INVALID_WRITE, ZONE_BOUNDARY, INVALID_TRANSITION };
  walk_t: enum { NO_WALK, WALKING, WALK_GAP };

  zone_entry_t: record
    pointer: offset_t;
    capacity: offset_t;
    state: zone_state_t;
  end;

  row_entries_t: array [bank_t] of zone_entry_t;

  -- a command in S0 to S3, with its outcome in the sequential reference
  command_t: record
    kind: kind_t;
    tag: tag_t;
    zone: zone_t;
    row: row_t;
    lba: lba_t;
    blocks: blocks_t;
    action: action_t;
    value: zone_entry_t;
    expected: row_entries_t;
    expected_status: status_t;
  end;

  stage_t: record
    valid: boolean;
    command: command_t;
    data: row_entries_t;
    forward: boolean;
  end;

  -- a command between S3 and the tracker, with its range
  tracked_t: record
    valid: boolean;
    tag: tag_t;
    write: boolean;
    read: boolean;
    first: lba_t;
    last: lba_t;
    hits: array [entry_t] of boolean;
  end;

  window_entry_t: record
    first: lba_t;
    last: lba_t;
    count: count_t;
    joins: joins_t;
  end;

  range_record_t: record
    overflow: boolean;
    entry: entry_t;
    zone: zone_t;
  end;

  tag_record_t: record
    busy: boolean;
    at_drive: boolean;
    write: boolean;
    first: lba_t;
    last: lba_t;
    guard: boolean;
    table: range_record_t;
  end;

var
  odd: boolean;
  bank: array [zone_t] of zone_entry_t;
  reference: array [zone_t] of zone_entry_t;

  walk: walk_t;
  walk_row: row_t;
  walk_kind: kind_t;
  walk_action: action_t;
  walk_tag: tag_t;

  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  result: row_entries_t;
  result_status: status_t;

  queue: array [0..QUEUE_DEPTH-1] of tracked_t;
  queue_count: queue_fill_t;
  compare_stage: tracked_t;
  insert_stage: tracked_t;
  window: array [entry_t] of window_entry_t;
  tags: array [tag_t] of tag_record_t;
  completing: 0..2*TAGS;

-- zone rules

function zone_of(lba: lba_t): zone_t;
begin
  return lba / ZONE_SIZE;
end;

function bank_of(zone: zone_t): bank_t;
begin
  return zone % BANKS;
end;

function row_of(zone: zone_t): row_t;
begin
  return zone / BANKS;
end;

function zone_at(row: row_t; b: bank_t): zone_t;
begin
  return row * BANKS + b;
end;

function allowed(action: action_t; state: zone_state_t): boolean;
begin
  switch action
  case CLOSE: return state = OPEN | state = CLOSED;
  case FINISH: return state = EMPTY | state = OPEN | state = CLOSED | state = FULL;
  case OPEN_ZONE: return state = EMPTY | state = OPEN | state = CLOSED;
  case RESET: return state = EMPTY | state = OPEN | state = CLOSED | state = FULL;
  case TAKE_OFFLINE: return state = READ_ONLY | state = OFFLINE;
  end;
end;

procedure manage(var entry: zone_entry_t; action: action_t);
begin
  switch action
  case CLOSE: entry.state := CLOSED;
  case FINISH: entry.state := FULL; entry.pointer := entry.capacity;
  case OPEN_ZONE: entry.state := OPEN;
  case RESET: entry.state := EMPTY; entry.pointer := 0;
  case TAKE_OFFLINE: entry.state := OFFLINE;
  end;
end;

-- S2 for a single-zone command, also the sequential reference
procedure apply_zone(var entry: zone_entry_t; command: command_t; var status: status_t);
begin
  status := SUCCESS;
  switch command.kind
  case APPEND, WRITE:
    if entry.state = OFFLINE then
      status := ZONE_OFFLINE;
    elsif entry.state = READ_ONLY then
      status := ZONE_READ_ONLY;
    elsif entry.state = FULL | entry.pointer = entry.capacity then
      status := ZONE_FULL;
    elsif command.kind = WRITE & command.lba % ZONE_SIZE != entry.pointer then
      status := ZONE_INVALID_WRITE;
    elsif entry.pointer + command.blocks > entry.capacity then
      status := ZONE_BOUNDARY;
    else
      entry.pointer := entry.pointer + command.blocks;
      entry.state := (entry.pointer = entry.capacity ? FULL : OPEN);
    end;
  case MANAGE:
    if allowed(command.action, entry.state) then
      manage(entry, command.action);
    else
      status := INVALID_TRANSITION;
    end;
  case APB_WRITE:
    entry := command.value;
  else
  end;
end;

-- S2 for one entry of a walk step
procedure apply_walk(var entry: zone_entry_t; kind: kind_t; action: action_t);
begin
  if kind = INIT then
    entry.pointer := 0;
    entry.capacity := 0;
    entry.state := EMPTY;
  elsif allowed(action, entry.state) then
    manage(entry, action);
  end;
end;

function reads_bank(kind: kind_t): boolean;
begin
  return kind != READ & kind != INIT & kind != MANAGE_ALL;
end;

function writes_bank(kind: kind_t): boolean;
begin
  return kind != READ & kind != MANAGE_ALL;
end;

function is_walk(kind: kind_t): boolean;
begin
  return kind = WALK | kind = INIT;
end;

function has_tag(kind: kind_t): boolean;
begin
  return kind = APPEND | kind = WRITE | kind = READ | kind = MANAGE | kind = MANAGE_ALL;
end;

function apb_value(v: 0..APB_VALUES-1): zone_entry_t;
var entry: zone_entry_t;
begin
  entry.capacity := LOADED_CAPACITY;
  switch v
  case 0: entry.pointer := 0; entry.state := EMPTY;
  case 1: entry.pointer := 1; entry.state := CLOSED;
  else entry.pointer := 0; entry.state := READ_ONLY;
  end;
  return entry;
end;

function action_of(n: 0..4): action_t;
begin
  switch n
  case 0: return CLOSE;
  case 1: return FINISH;
  case 2: return OPEN_ZONE;
  case 3: return RESET;
  else return TAKE_OFFLINE;
  end;
end;

-- issue choice to command, fields that do not apply stay undefined
function decode(choice: 1..CHOICES-1): command_t;
var c: command_t; i: 0..CHOICES;
begin
  undefine c;
  if choice < FIRST_WRITE then
    i := choice - FIRST_APPEND;
    c.kind := APPEND;
    c.zone := i / MAX_BLOCKS;
    c.blocks := i % MAX_BLOCKS + 1;
  elsif choice < FIRST_READ then
    i := choice - FIRST_WRITE;
    c.kind := WRITE;
    c.lba := i;
    c.zone := zone_of(c.lba);
    c.blocks := 1;
  elsif choice < FIRST_MANAGE then
    i := choice - FIRST_READ;
    c.kind := READ;
    c.lba := i / MAX_BLOCKS;
    c.blocks := i % MAX_BLOCKS + 1;
  elsif choice < FIRST_MANAGE_ALL then
    i := choice - FIRST_MANAGE;
    c.kind := MANAGE;
    c.zone := i / 5;
    c.action := action_of(i % 5);
  elsif choice < FIRST_APB_READ then
    c.kind := MANAGE_ALL;
    c.action := action_of(choice - FIRST_MANAGE_ALL);
  elsif choice < FIRST_APB_WRITE then
    c.kind := APB_READ;
    c.zone := choice - FIRST_APB_READ;
  else
    i := choice - FIRST_APB_WRITE;
    c.kind := APB_WRITE;
    c.zone := i / APB_VALUES;
    c.value := apb_value(i % APB_VALUES);
  end;
  if !isundefined(c.zone) then
    c.row := row_of(c.zone);
  end;
  return c;
end;

function valid_choice(choice: 1..CHOICES-1): boolean;
begin
  if choice < FIRST_WRITE then
    return (choice - FIRST_APPEND) % MAX_BLOCKS + 1 <= APPEND_BLOCKS;
  elsif choice >= FIRST_WRITE & choice < FIRST_READ then
    return ZONE_OPS;
  elsif choice >= FIRST_READ & choice < FIRST_MANAGE then
    return RANGES & (choice - FIRST_READ) / MAX_BLOCKS + (choice - FIRST_READ) % MAX_BLOCKS + 1 <= LBAS;
  elsif choice >= FIRST_MANAGE & choice < FIRST_MANAGE_ALL then
    return ZONE_OPS | (choice - FIRST_MANAGE) % 5 = 3;
  elsif choice >= FIRST_MANAGE then
    return ZONE_OPS;
  end;
  return true;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !tags[t].busy end;
end;

function lowest_free_tag(): tag_t;
begin
  for t: tag_t do
    if !tags[t].busy then return t; end;
  end;
  error "no free tag";
end;

-- commands that hold a tracker credit from issue until they leave the queue
function credits_used(): 0..QUEUE_DEPTH + 3;
var n: 0..QUEUE_DEPTH + 3;
begin
  n := queue_count;
  if s1.valid & has_tag(s1.command.kind) then n := n + 1; end;
  if s2.valid & has_tag(s2.command.kind) then n := n + 1; end;
  if s3.valid & has_tag(s3.command.kind) then n := n + 1; end;
  if walk != NO_WALK & walk_kind = WALK then n := n + 1; end;
  return n;
end;

function overlaps(first_a: lba_t; last_a: lba_t; first_b: lba_t; last_b: lba_t): boolean;
begin
  return first_a <= last_b & first_b <= last_a;
end;

function pipeline_empty(): boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & walk = NO_WALK;
end;

startstate "core reset"
begin
  odd := false;
  undefine walk_action;
  undefine walk_tag;
  if ZONE_OPS then
    -- the walk after reset runs with no traffic
    undefine bank;
    for z: zone_t do
      reference[z].pointer := 0;
      reference[z].capacity := 0;
      reference[z].state := EMPTY;
    end;
    walk := WALKING;
    walk_row := 0;
    walk_kind := INIT;
  else
    -- without zone operations the table starts loaded, as after the walk and the capacity writes
    for z: zone_t do
      reference[z].pointer := 0;
      reference[z].capacity := LOADED_CAPACITY;
      reference[z].state := EMPTY;
    end;
    bank := reference;
    walk := NO_WALK;
    undefine walk_row;
    undefine walk_kind;
  end;

  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  undefine result;
  undefine result_status;

  undefine queue;
  for i: 0..QUEUE_DEPTH-1 do queue[i].valid := false; end;
  queue_count := 0;
  undefine compare_stage; compare_stage.valid := false;
  undefine insert_stage; insert_stage.valid := false;
  for e: entry_t do
    undefine window[e];
    window[e].count := 0;
  end;
  completing := 0;
  for t: tag_t do
    undefine tags[t];
    tags[t].busy := false;
    tags[t].at_drive := false;
    tags[t].guard := false;
  end;
end;

-- one rule firing is one core cycle
-- choice: what the parser issues on an even cycle
-- completion: none, a drive completion or a stray one, taken on an even cycle when the range table has its read slot; one that arrives on an odd cycle waits a cycle in the skid
ruleset choice: 0..CHOICES-1; completion: 0..2*TAGS do
  rule "cycle"
    (odd -> choice = NO_ISSUE & completion = 0)
    & (walk != NO_WALK -> choice = NO_ISSUE)
    & (choice != NO_ISSUE -> valid_choice(choice))
    & (choice != NO_ISSUE & choice < FIRST_APB_READ
       -> free_tag_exists() & credits_used() < QUEUE_DEPTH)
    & (completion > 0 & completion <= TAGS -> tags[completion - 1].at_drive)
    & (completion > TAGS -> !tags[completion - TAGS - 1].at_drive)
  ==>
  var
    c: command_t;
    issued: boolean;
    status: status_t;
    data: row_entries_t;
    bank_busy: array [bank_t] of boolean;
    released: array [entry_t] of 0..TAGS;
    inserted: array [entry_t] of 0..1;
    stray: boolean;
    tag: tag_t;
    e: entry_t;
    found: boolean;
    leave: boolean;
    out: tracked_t;
    old_count: array [entry_t] of count_t;
    old_first: array [entry_t] of lba_t;
    old_last: array [entry_t] of lba_t;
  begin
    for b: bank_t do bank_busy[b] := false; end;
    for i: entry_t do
      old_count[i] := window[i].count;
      if old_count[i] > 0 then
        old_first[i] := window[i].first;
        old_last[i] := window[i].last;
      else
        undefine old_first[i];
        undefine old_last[i];
      end;
    end;
    for i: entry_t do released[i] := 0; inserted[i] := 0; end;

    -- completion path, release from the range table record read in the even cycle before
    if odd & completing > 0 then
      stray := completing > TAGS;
      tag := (stray ? completing - TAGS - 1 : completing - 1);
      if tags[tag].guard | (FAULT_STRAY & !isundefined(tags[tag].table.overflow)) then
        if tags[tag].table.overflow then
          tags[tag].table.overflow := false;
        else
          released[tags[tag].table.entry] := released[tags[tag].table.entry] + 1;
        end;
        tags[tag].guard := false;
        -- the macro keeps the stale record; the model drops it unless a fault reads it
        if !FAULT_STRAY then
          undefine tags[tag].table;
        end;
      end;
      if !stray then
        tags[tag].busy := false;
        tags[tag].at_drive := false;
        undefine tags[tag].write;
        undefine tags[tag].first;
        undefine tags[tag].last;
      end;
    end;

    if odd then

      -- S1 forward compare against the command in S3
      if s1.valid then
        s2 := s1;
        s2.forward := false;
        if s3.valid & writes_bank(s3.command.kind) & reads_bank(s1.command.kind) then
          if is_walk(s1.command.kind) | is_walk(s3.command.kind) then
            assert s1.command.row != s3.command.row "walk step needs a forward";
          else
            s2.forward := s1.command.zone = s3.command.zone;
          end;
        end;
        undefine s1;
        s1.valid := false;
      end;

      -- S3 write back, result to the tracker
      if s3.valid then
        alias cmd: s3.command do
          assert result_status = cmd.expected_status "status differs from the sequential reference";
          if writes_bank(cmd.kind) then
            if is_walk(cmd.kind) then
              for b: bank_t do
                assert result[b] = cmd.expected[b] "walk result differs from the sequential reference";
                bank[zone_at(cmd.row, b)] := result[b];
                bank_busy[b] := true;
              end;
            else
              assert result[bank_of(cmd.zone)] = cmd.expected[bank_of(cmd.zone)]
                "zone entry differs from the sequential reference";
              bank[cmd.zone] := result[bank_of(cmd.zone)];
              bank_busy[bank_of(cmd.zone)] := true;
            end;
          end;

          if has_tag(cmd.kind) then
            if result_status = SUCCESS then
              undefine out;
              out.valid := true;
              out.tag := cmd.tag;
              out.write := cmd.kind = APPEND | cmd.kind = WRITE;
              out.read := cmd.kind = READ;
              if cmd.kind = APPEND then
                out.first := cmd.zone * ZONE_SIZE + cmd.expected[bank_of(cmd.zone)].pointer - cmd.blocks;
              elsif cmd.kind = WRITE | cmd.kind = READ then
                out.first := cmd.lba;
              end;
              if out.write | out.read then
                out.last := out.first + cmd.blocks - 1;
              end;
              assert queue_count < QUEUE_DEPTH "tracker queue overrun";
              queue[queue_count] := out;
              queue_count := queue_count + 1;
            else
              -- answered from the local error FIFO
              tags[cmd.tag].busy := false;
            end;
          end;
        end;
        undefine s3;
        s3.valid := false;
        undefine result_status;
      end;

    else

      -- S2 select, add and check
      if s2.valid then
        alias cmd: s2.command do
          data := s2.data;
          if s2.forward then
            if FAULT_R10 then
              for b: bank_t do
                if !isundefined(data[b].state) then
                  data[b].pointer := result[b].pointer;
                  data[b].capacity := result[b].capacity;
                end;
              end;
            else
              for b: bank_t do
                if !isundefined(data[b].state) then
                  data[b] := result[b];
                end;
              end;
            end;
          end;
          undefine result;
          if is_walk(cmd.kind) then
            for b: bank_t do
              if cmd.kind = INIT then undefine data[b]; end;
              apply_walk(data[b], cmd.kind, cmd.action);
            end;
            status := SUCCESS;
          elsif reads_bank(cmd.kind) then
            apply_zone(data[bank_of(cmd.zone)], cmd, status);
          else
            status := SUCCESS;
          end;
          result := data;
          result_status := status;
          s3.valid := true;
          s3.command := cmd;
        end;
        undefine s2;
        s2.valid := false;
      else
        undefine result;
        undefine result_status;
      end;

      -- S0 issue and bank read
      issued := false;
      undefine c;
      if walk = WALKING then
        c.kind := walk_kind;
        c.row := walk_row;
        if walk_kind = WALK then
          c.action := walk_action;
          -- the last step carries the command's tag on to the tracker and the drive
          if walk_row = ROWS - 1 then
            c.tag := walk_tag;
          end;
        end;
        for b: bank_t do
          c.expected[b] := reference[zone_at(walk_row, b)];
        end;
        c.expected_status := SUCCESS;
        issued := true;
        if walk_row = ROWS - 1 then
          walk := WALK_GAP;
          undefine walk_row;
        else
          walk_row := walk_row + 1;
        end;
      elsif walk = WALK_GAP then
        walk := NO_WALK;
        undefine walk_kind;
        undefine walk_action;
        undefine walk_tag;
      elsif choice != NO_ISSUE then
        c := decode(choice);
        if has_tag(c.kind) then
          c.tag := lowest_free_tag();
          tags[c.tag].busy := true;
        end;
        if c.kind = MANAGE_ALL then
          -- the arrival slot stays empty, then one step a row, then one empty slot
          for z: zone_t do
            apply_walk(reference[z], WALK, c.action);
          end;
          walk := WALKING;
          walk_row := 0;
          walk_kind := WALK;
          walk_action := c.action;
          walk_tag := c.tag;
        elsif c.kind = READ then
          c.expected_status := SUCCESS;
          issued := true;
        elsif FAULT_R4 & c.kind = APB_WRITE then
          -- the fault writes the bank in its idle slot, outside S0 to S3
          bank[c.zone] := c.value;
          reference[c.zone] := c.value;
          bank_busy[bank_of(c.zone)] := true;
        else
          apply_zone(reference[c.zone], c, status);
          c.expected_status := status;
          c.expected[bank_of(c.zone)] := reference[c.zone];
          issued := true;
        end;
      end;

      if issued then
        s1.valid := true;
        s1.command := c;
        undefine s1.data;
        if c.kind = WALK then
          for b: bank_t do
            assert !bank_busy[b] "bank accessed twice in one cycle";
            bank_busy[b] := true;
            s1.data[b] := bank[zone_at(c.row, b)];
          end;
        elsif reads_bank(c.kind) then
          assert !bank_busy[bank_of(c.zone)] "bank accessed twice in one cycle";
          bank_busy[bank_of(c.zone)] := true;
          s1.data[bank_of(c.zone)] := bank[c.zone];
        end;
        s1.forward := false;
      end;

    end;

    -- R1 fault: a release clears the hit bits of commands already compared, not masked by valid
    if FAULT_R1 then
      for i: entry_t do
        if released[i] > 0 & window[i].count + inserted[i] = released[i] then
          if compare_stage.valid then compare_stage.hits[i] := false; end;
          if insert_stage.valid then insert_stage.hits[i] := false; end;
        end;
      end;
    end;

    -- tracker insert or stall, odd cycles only
    if odd & insert_stage.valid then
      alias x: insert_stage do
        leave := true;
        if x.read then
          if exists i: entry_t do x.hits[i] end then
            leave := false;
          end;
          if exists t: tag_t do
               tags[t].guard & tags[t].table.overflow
               & zone_of(x.first) <= tags[t].table.zone & tags[t].table.zone <= zone_of(x.last)
             end then
            leave := false;
          end;
        end;

        if leave then
          if x.read then
            for t: tag_t do
              assert !(tags[t].at_drive & tags[t].write & overlaps(tags[t].first, tags[t].last, x.first, x.last))
                "read leaves ahead of an overlapping unfinished write";
            end;
          end;

          if x.write & RANGES then
            found := false;
            for i: entry_t do
              if !found & x.hits[i] & window[i].joins < JOIN_LIMIT then
                found := true;
                e := i;
              end;
            end;
            if found & window[e].count > 0 then
              if x.first < window[e].first then window[e].first := x.first; end;
              if x.last > window[e].last then window[e].last := x.last; end;
              window[e].joins := window[e].joins + 1;
            else
              for i: entry_t do
                if !found & window[i].count = 0 then
                  found := true;
                  e := i;
                end;
              end;
              if found then
                window[e].first := x.first;
                window[e].last := x.last;
                window[e].joins := 1;
              end;
            end;
            undefine tags[x.tag].table;
            if found then
              inserted[e] := 1;
              tags[x.tag].table.overflow := false;
              tags[x.tag].table.entry := e;
            else
              tags[x.tag].table.overflow := true;
              tags[x.tag].table.zone := zone_of(x.first);
            end;
            tags[x.tag].guard := true;
            tags[x.tag].first := x.first;
            tags[x.tag].last := x.last;
          end;

          tags[x.tag].at_drive := true;
          tags[x.tag].write := x.write & RANGES;
          undefine insert_stage;
          insert_stage.valid := false;
        end;
      end;
    end;

    -- window counts, insert and release together
    for i: entry_t do
      assert window[i].count + inserted[i] >= released[i] "window entry released below zero";
      window[i].count := window[i].count + inserted[i] - released[i];
      if window[i].count = 0 then
        undefine window[i];
        window[i].count := 0;
      end;
    end;

    -- clean design: a waiting command's hit bits are masked with each entry's valid bit every cycle
    if !FAULT_R1 & insert_stage.valid then
      for i: entry_t do
        insert_stage.hits[i] := insert_stage.hits[i] & window[i].count > 0;
      end;
    end;

    if FAULT_R1 & odd & !insert_stage.valid & compare_stage.valid then
      insert_stage := compare_stage;
      undefine compare_stage;
      compare_stage.valid := false;
    end;

    -- tracker compare, even cycles only
    if !odd & queue_count > 0 & (FAULT_R1 ? !compare_stage.valid : !insert_stage.valid) then
      out := queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH - 1 then queue[i] := queue[i+1]; end;
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue[QUEUE_DEPTH-1].valid := false;
      queue_count := queue_count - 1;
      for i: entry_t do
        out.hits[i] := false;
        if (out.read | out.write) & old_count[i] > 0 then
          out.hits[i] := overlaps(out.first, out.last, old_first[i], old_last[i])
                         | (out.write & out.first = old_last[i] + 1);
        end;
      end;
      if FAULT_R1 & insert_stage.valid then
        compare_stage := out;
      else
        insert_stage := out;
      end;
    end;

    completing := (odd ? 0 : completion);
    odd := !odd;
  end;
end;

-- ownership of window entries and tags

function holders(i: entry_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if tags[t].guard & !tags[t].table.overflow then
      if tags[t].table.entry = i then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "entry count equals its unfinished writes"
  forall i: entry_t do
    window[i].count = holders(i)
  end;

invariant "an unfinished write lies inside its entry"
  forall t: tag_t do
    !tags[t].guard | tags[t].table.overflow
    | (window[tags[t].table.entry].count > 0
       & window[tags[t].table.entry].first <= tags[t].first
       & tags[t].last <= window[tags[t].table.entry].last)
  end;

invariant "guard set exactly for writes at the drive"
  forall t: tag_t do
    tags[t].guard = (tags[t].at_drive & tags[t].write)
  end;

invariant "zone table equals the sequential reference when idle"
  pipeline_empty() ->
    forall z: zone_t do
      isundefined(bank[z].state) | bank[z] = reference[z]
    end;

-- no deadlock: every hold names something that a drive completion removes
invariant "a waiting command's hit bits name valid entries only"
  forall i: entry_t do
    (insert_stage.valid -> (insert_stage.hits[i] -> window[i].count > 0))
    & (compare_stage.valid -> (compare_stage.hits[i] -> window[i].count > 0))
  end;

invariant "an overflow flag belongs to a write at the drive"
  forall t: tag_t do
    !(tags[t].guard & tags[t].table.overflow) | tags[t].at_drive
  end;
