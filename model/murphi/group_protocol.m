-- group protocol of the stlf block as messages between the core, the block and L2

const
  BUG: 0;
  FULL_MASKS: false;
  SLICES: 2;
  BYTES: 2;
  ENTRIES: 2;
  AGES: 4;
  INFLIGHT: 2;
  MAXBEATS: 2;
  LOADS: 1;
  FRAGQ: 2;
  REPQ: 2;
  LOADQ: 4;
  WRITEQ: 2;
  TOKENS: 4;

type
  slice_t: 0..SLICES-1;
  byte_t: 0..BYTES-1;
  entry_t: 0..ENTRIES-1;
  age_t: 0..AGES-1;
  load_t: scalarset(LOADS);
  token_t: 0..TOKENS;
  sector_mask_t: array[byte_t] of boolean;
  beat_mask_t: array[slice_t] of sector_mask_t;

  frag_kind_t: enum { F_DATA, F_END, F_SQUASH };
  frag_t: record
    kind: frag_kind_t;
    age: age_t;
    token: token_t;
    mask: sector_mask_t;
  end;

  report_t: record
    squash: boolean;
    age: age_t;
    count: 0..ENTRIES;
  end;

  port_kind_t: enum { P_LOAD, P_ACK };
  port_item_t: record
    kind: port_kind_t;
    load: load_t;
  end;

  write_t: record
    slice: slice_t;
    age: age_t;
    token: token_t;
    mask: sector_mask_t;
  end;

  entry_rec_t: record
    valid: boolean;
    age: age_t;
    token: token_t;
    mask: sector_mask_t;
    drained: boolean;
    acked: boolean;
    needed: array[load_t] of boolean;
  end;

  load_state_t: enum { L_IDLE, L_MEMORY, L_BLOCK };
  load_rec_t: record
    state: load_state_t;
    age: age_t;
    sector: slice_t;
    discarded: boolean;
    data: array[byte_t] of token_t;
  end;

  table_state_t: enum { T_FREE, T_OPEN, T_CLOSED };

var
  -- core
  core_oldest: age_t;
  core_inflight: 0..INFLIGHT;
  core_open: boolean;
  core_beats: 0..MAXBEATS;
  core_squash_wait: boolean;
  group_committed: array[age_t] of boolean;
  group_written: array[age_t] of boolean;
  group_closed: array[age_t] of boolean;
  group_mask: array[age_t] of beat_mask_t;
  loads: array[load_t] of load_rec_t;

  -- intake and group table
  frag_count: array[slice_t] of 0..FRAGQ;
  frag_queue: array[slice_t] of array[0..FRAGQ-1] of frag_t;
  table_oldest: age_t;
  table_count: 0..INFLIGHT;
  table_state: array[age_t] of table_state_t;
  table_committed: array[age_t] of boolean;
  table_reported: array[age_t] of array[slice_t] of boolean;
  table_entries: array[age_t] of array[slice_t] of 0..ENTRIES;
  table_written: array[age_t] of boolean;
  table_drained: array[age_t] of boolean;
  table_writes: array[age_t] of 0..WRITEQ;
  squash_active: boolean;
  squash_age: age_t;
  squash_sent: array[slice_t] of boolean;
  squash_reported: array[slice_t] of boolean;

  -- slices
  entries: array[slice_t] of array[entry_t] of entry_rec_t;
  entry_head: array[slice_t] of entry_t;
  entry_count: array[slice_t] of 0..ENTRIES;
  report_count: array[slice_t] of 0..REPQ;
  report_queue: array[slice_t] of array[0..REPQ-1] of report_t;
  port_count: array[slice_t] of 0..LOADQ;
  port_queue: array[slice_t] of array[0..LOADQ-1] of port_item_t;

  -- drain
  drain_next: age_t;
  drain_active: boolean;
  drain_slice: slice_t;
  drain_left: 0..ENTRIES;
  drain_read: array[slice_t] of 0..ENTRIES;

  -- L2
  memory: array[slice_t] of array[byte_t] of token_t;
  write_count: 0..WRITEQ;
  write_queue: array[0..WRITEQ-1] of write_t;

function older(group: age_t; load_age: age_t): boolean;
begin
  return (load_age - group + AGES) % AGES >= 1 & (load_age - group + AGES) % AGES <= AGES / 2;
end;

function age_add(age: age_t; step: 0..AGES): age_t;
begin
  return (age + step) % AGES;
end;

-- token 0 is the value of L2 before any store
function token_of(age: age_t): token_t;
begin
  return age + 1;
end;

function bit(value: 0..15; position: 0..3): boolean;
var divisor: 1..8;
begin
  divisor := 1;
  for i := 1 to position do
    divisor := divisor * 2;
  end;
  return (value / divisor) % 2 = 1;
end;

function entry_index(slice: slice_t; position: 0..ENTRIES): entry_t;
begin
  return (entry_head[slice] + position) % ENTRIES;
end;

function in_table(age: age_t): boolean;
begin
  return (age - table_oldest + AGES) % AGES < table_count;
end;

function frag_pending(slice: slice_t; age: age_t): boolean;
begin
  for i := 0 to FRAGQ-1 do
    if i < frag_count[slice] then
      if frag_queue[slice][i].kind != F_SQUASH & frag_queue[slice][i].age = age then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_frag(slice: slice_t; kind: frag_kind_t; age: age_t; token: token_t; mask: sector_mask_t);
begin
  assert frag_count[slice] < FRAGQ "fragment queue overflow";
  frag_queue[slice][frag_count[slice]].kind := kind;
  frag_queue[slice][frag_count[slice]].age := age;
  if kind = F_DATA then
    frag_queue[slice][frag_count[slice]].token := token;
    frag_queue[slice][frag_count[slice]].mask := mask;
  end;
  frag_count[slice] := frag_count[slice] + 1;
end;

procedure pop_frag(slice: slice_t);
begin
  for i := 0 to FRAGQ-2 do
    frag_queue[slice][i] := frag_queue[slice][i+1];
  end;
  undefine frag_queue[slice][FRAGQ-1];
  frag_count[slice] := frag_count[slice] - 1;
end;

procedure push_report(slice: slice_t; squash: boolean; age: age_t; count: 0..ENTRIES);
begin
  assert report_count[slice] < REPQ "report queue overflow";
  report_queue[slice][report_count[slice]].squash := squash;
  report_queue[slice][report_count[slice]].age := age;
  if !squash then
    report_queue[slice][report_count[slice]].count := count;
  end;
  report_count[slice] := report_count[slice] + 1;
end;

procedure pop_report(slice: slice_t);
begin
  for i := 0 to REPQ-2 do
    report_queue[slice][i] := report_queue[slice][i+1];
  end;
  undefine report_queue[slice][REPQ-1];
  report_count[slice] := report_count[slice] - 1;
end;

procedure push_load(slice: slice_t; load: load_t);
begin
  assert port_count[slice] < LOADQ "load port queue overflow";
  port_queue[slice][port_count[slice]].kind := P_LOAD;
  port_queue[slice][port_count[slice]].load := load;
  port_count[slice] := port_count[slice] + 1;
end;

procedure push_ack(slice: slice_t);
begin
  assert port_count[slice] < LOADQ "load port queue overflow";
  port_queue[slice][port_count[slice]].kind := P_ACK;
  port_count[slice] := port_count[slice] + 1;
end;

procedure pop_port(slice: slice_t);
begin
  for i := 0 to LOADQ-2 do
    port_queue[slice][i] := port_queue[slice][i+1];
  end;
  undefine port_queue[slice][LOADQ-1];
  port_count[slice] := port_count[slice] - 1;
end;

procedure clear_table(age: age_t);
begin
  table_state[age] := T_FREE;
  undefine table_committed[age];
  undefine table_written[age];
  undefine table_drained[age];
  undefine table_writes[age];
  for slice: slice_t do
    table_reported[age][slice] := false;
    undefine table_entries[age][slice];
  end;
end;

procedure clear_group(age: age_t);
begin
  undefine group_committed[age];
  undefine group_written[age];
  undefine group_closed[age];
  undefine group_mask[age];
end;

-- free the head entry of a slice on its acknowledge
procedure free_head(slice: slice_t);
var index: entry_t;
begin
  index := entry_head[slice];
  if entry_count[slice] = 0 then
    error "acknowledge with no entry to free";
  end;
  if !entries[slice][index].drained then
    error "acknowledge frees an entry that was never drained";
  end;
  for load: load_t do
    assert !entries[slice][index].needed[load] "entry freed while an earlier load still needs it";
  end;
  undefine entries[slice][index];
  entries[slice][index].valid := false;
  entry_head[slice] := (index + 1) % ENTRIES;
  entry_count[slice] := entry_count[slice] - 1;
  drain_read[slice] := drain_read[slice] - 1;
end;

startstate
begin
  core_oldest := 0;
  core_inflight := 0;
  core_open := false;
  core_beats := 0;
  core_squash_wait := false;
  for age: age_t do
    clear_group(age);
    clear_table(age);
  end;
  for load: load_t do
    loads[load].state := L_IDLE;
  end;

  table_oldest := 0;
  table_count := 0;
  squash_active := false;
  for slice: slice_t do
    frag_count[slice] := 0;
    report_count[slice] := 0;
    port_count[slice] := 0;
    entry_head[slice] := 0;
    entry_count[slice] := 0;
    squash_sent[slice] := false;
    squash_reported[slice] := false;
    drain_read[slice] := 0;
    for index: entry_t do
      entries[slice][index].valid := false;
    end;
    for b: byte_t do
      memory[slice][b] := 0;
    end;
  end;

  drain_next := 0;
  drain_active := false;
  write_count := 0;
end;

-- core: one beat of the open group or the first beat of a new group

ruleset mask_value: 1..15; last: boolean do
  rule "core sends a beat"
    (FULL_MASKS | mask_value < 4 | mask_value >= 12)
    & !core_squash_wait & !squash_active
    & (core_open | core_inflight < INFLIGHT)
    & (last | core_beats + 1 < MAXBEATS)
    & forall slice: slice_t do
        frag_count[slice]
        + (bit(mask_value, 2 * slice) | bit(mask_value, 2 * slice + 1) ? 1 : 0)
        + (last ? 1 : 0) <= FRAGQ
      end
  ==>
  var age: age_t;
      mask: sector_mask_t;
  begin
    if !core_open then
      age := age_add(core_oldest, core_inflight);
      core_inflight := core_inflight + 1;
      core_open := true;
      core_beats := 0;
      group_committed[age] := false;
      group_written[age] := false;
      for slice: slice_t do
        for b: byte_t do
          group_mask[age][slice][b] := false;
        end;
      end;

      assert table_count < INFLIGHT "group table full";
      assert age = age_add(table_oldest, table_count) "intake age out of order";
      table_count := table_count + 1;
      table_state[age] := T_OPEN;
      table_committed[age] := false;
      table_written[age] := false;
      table_drained[age] := false;
      table_writes[age] := 0;
    else
      age := age_add(core_oldest, core_inflight - 1);
    end;

    core_beats := core_beats + 1;
    for slice: slice_t do
      for b: byte_t do
        mask[b] := bit(mask_value, 2 * slice + b);
        if mask[b] then
          group_mask[age][slice][b] := true;
        end;
      end;
      if mask[0] | mask[1] then
        push_frag(slice, F_DATA, age, token_of(age), mask);
      end;
      if last then
        push_frag(slice, F_END, age, 0, mask);
      end;
    end;

    if last then
      core_open := false;
      core_beats := 0;
      group_closed[age] := true;
      table_state[age] := T_CLOSED;
    else
      group_closed[age] := false;
    end;
  end;
end;

-- core: commit of the oldest uncommitted group, after every older load has left (R2)

ruleset offset: 0..INFLIGHT-1 do
  rule "core commits"
    offset < core_inflight
    & !group_committed[age_add(core_oldest, offset)]
    & forall step: 0..INFLIGHT-1 do step >= offset | group_committed[age_add(core_oldest, step)] end
    & forall load: load_t do
        loads[load].state = L_IDLE | older(age_add(core_oldest, offset), loads[load].age)
      end
  ==>
  var age: age_t;
  begin
    age := age_add(core_oldest, offset);
    group_committed[age] := true;
    assert in_table(age) & !table_committed[age] "commit of a group the table does not hold";
    table_committed[age] := true;
  end;
end;

-- core: squash of an uncommitted group and every younger one

ruleset offset: 0..INFLIGHT-1 do
  rule "core squashes"
    !core_squash_wait
    & offset < core_inflight
    & !group_committed[age_add(core_oldest, offset)]
  ==>
  var age: age_t;
  begin
    age := age_add(core_oldest, offset);
    for step: 0..INFLIGHT-1 do
      if step >= offset & step < core_inflight then
        clear_group(age_add(core_oldest, step));
      end;
    end;
    core_inflight := offset;
    core_open := false;
    core_beats := 0;
    core_squash_wait := true;
    for load: load_t do
      if loads[load].state != L_IDLE then
        if older(age, loads[load].age) then
          loads[load].discarded := true;
        end;
      end;
    end;

    assert in_table(age) & !table_committed[age] "squash of a group the table does not hold";
    for step: 0..INFLIGHT-1 do
      if step < table_count then
        if !older(age_add(table_oldest, step), age) then
          clear_table(age_add(table_oldest, step));
        end;
      end;
    end;
    table_count := (age - table_oldest + AGES) % AGES;
    squash_active := true;
    squash_age := age;
    for slice: slice_t do
      squash_sent[slice] := false;
      squash_reported[slice] := false;
    end;
  end;
end;

-- core: a load sent to memory after st_written of every older group (R1)

ruleset offset: 0..INFLIGHT; sector: slice_t; load: load_t do
  rule "core sends a load"
    loads[load].state = L_IDLE
    & offset <= core_inflight
    & forall step: 0..INFLIGHT-1 do
        step >= offset | step >= core_inflight | group_written[age_add(core_oldest, step)]
      end
    & (offset = core_inflight | !group_committed[age_add(core_oldest, offset)])
  ==>
  begin
    loads[load].state := L_MEMORY;
    loads[load].age := age_add(core_oldest, offset);
    loads[load].sector := sector;
    loads[load].discarded := false;
  end;
end;

-- intake: squash mark into each fragment stream

ruleset slice: slice_t do
  rule "intake sends the squash mark"
    squash_active & !squash_sent[slice] & frag_count[slice] < FRAGQ
  ==>
  var mask: sector_mask_t;
  begin
    undefine mask;
    push_frag(slice, F_SQUASH, squash_age, 0, mask);
    squash_sent[slice] := true;
  end;
end;

-- slice: fragment writer

ruleset slice: slice_t do
  rule "slice writes a fragment"
    frag_count[slice] > 0
    & (frag_queue[slice][0].kind != F_DATA
       | entry_count[slice] < ENTRIES
       | exists position: 0..ENTRIES-1 do
           position < entry_count[slice]
           & entries[slice][entry_index(slice, position)].age = frag_queue[slice][0].age
           & !entries[slice][entry_index(slice, position)].drained
         end)
    & (frag_queue[slice][0].kind != F_END | report_count[slice] < REPQ)
    & (frag_queue[slice][0].kind != F_SQUASH | report_count[slice] < REPQ)
  ==>
  var fragment: frag_t;
      found: boolean;
      index: entry_t;
      count: 0..ENTRIES;
  begin
    fragment := frag_queue[slice][0];
    pop_frag(slice);

    switch fragment.kind
    case F_DATA:
      -- an entry of the same age number that the drain has read belongs to an older group
      -- whose acknowledge has not reached E2 yet, so only undrained entries can coalesce
      found := false;
      for position: 0..ENTRIES-1 do
        if position < entry_count[slice] then
          index := entry_index(slice, position);
          if entries[slice][index].age = fragment.age & !entries[slice][index].drained then
            assert entries[slice][index].token = fragment.token "coalesce into another group";
            for b: byte_t do
              entries[slice][index].mask[b] := entries[slice][index].mask[b] | fragment.mask[b];
            end;
            found := true;
          end;
        end;
      end;
      if !found then
        index := entry_index(slice, entry_count[slice]);
        entries[slice][index].valid := true;
        entries[slice][index].age := fragment.age;
        entries[slice][index].token := fragment.token;
        entries[slice][index].mask := fragment.mask;
        entries[slice][index].drained := false;
        entries[slice][index].acked := false;
        for load: load_t do
          entries[slice][index].needed[load] := false;
        end;
        entry_count[slice] := entry_count[slice] + 1;
      end;

    case F_END:
      count := 0;
      for position: 0..ENTRIES-1 do
        if position < entry_count[slice] then
          index := entry_index(slice, position);
          if entries[slice][index].age = fragment.age & !entries[slice][index].drained then
            count := count + 1;
          end;
        end;
      end;
      push_report(slice, false, fragment.age, count);

    case F_SQUASH:
      while entry_count[slice] > 0
            & !older(entries[slice][entry_index(slice, entry_count[slice] - 1)].age, fragment.age)
            & !entries[slice][entry_index(slice, entry_count[slice] - 1)].drained do
        index := entry_index(slice, entry_count[slice] - 1);
        undefine entries[slice][index];
        entries[slice][index].valid := false;
        entry_count[slice] := entry_count[slice] - 1;
      end;
      for position: 0..ENTRIES-1 do
        if position < entry_count[slice] then
          assert older(entries[slice][entry_index(slice, position)].age, fragment.age)
                 | entries[slice][entry_index(slice, position)].drained
                 "squashed entry left behind an older one";
        end;
      end;
      push_report(slice, true, fragment.age, 0);
    end;
  end;
end;

-- group table: written and squash reports

ruleset slice: slice_t do
  rule "group table takes a report"
    report_count[slice] > 0
  ==>
  var report: report_t;
  begin
    report := report_queue[slice][0];
    pop_report(slice);
    if report.squash then
      if !squash_active | squash_reported[slice] | report.age != squash_age then
        error "unexpected squash report";
      end;
      squash_reported[slice] := true;
    elsif in_table(report.age) then
      if table_state[report.age] != T_CLOSED | table_reported[report.age][slice] then
        error "unexpected written report";
      end;
      table_reported[report.age][slice] := true;
      table_entries[report.age][slice] := report.count;
    elsif squash_active then
      -- report of a squashed group that was already in the slice's stream
      if BUG = 3 then
        table_reported[report.age][slice] := true;
      end;
    else
      error "written report for a group not in the table";
    end;
  end;
end;

rule "block pulses st_squash_done"
  squash_active & forall slice: slice_t do squash_reported[slice] end
==>
begin
  assert core_squash_wait "st_squash_done without a squash";
  core_squash_wait := false;
  squash_active := false;
  undefine squash_age;
  for slice: slice_t do
    squash_sent[slice] := false;
    squash_reported[slice] := false;
  end;
end;

-- group table: st_written in age order

ruleset offset: 0..INFLIGHT-1 do
  rule "block pulses st_written"
    offset < table_count
    & !table_written[age_add(table_oldest, offset)]
    & forall step: 0..INFLIGHT-1 do step >= offset | table_written[age_add(table_oldest, step)] end
    & table_state[age_add(table_oldest, offset)] = T_CLOSED
    & (BUG = 2 | forall slice: slice_t do table_reported[age_add(table_oldest, offset)][slice] end)
  ==>
  var age: age_t;
      expected: age_t;
  begin
    age := age_add(table_oldest, offset);
    table_written[age] := true;

    expected := core_oldest;
    while (expected - core_oldest + AGES) % AGES < core_inflight & group_written[expected] do
      expected := age_add(expected, 1);
    end;
    if (expected - core_oldest + AGES) % AGES >= core_inflight | age != expected then
      error "st_written out of age order or for a squashed group";
    end;
    if !group_closed[age] then
      error "st_written for a group whose last beat was not sent";
    end;
    for slice: slice_t do
      if frag_pending(slice, age) then
        error "st_written before every fragment of the group is written";
      end;
    end;
    group_written[age] := true;
  end;
end;

-- drain: next committed group whose reports are all in

rule "drain starts a group"
  !drain_active
  & in_table(drain_next)
  & table_committed[drain_next]
  & table_written[drain_next]
  & forall slice: slice_t do table_reported[drain_next][slice] end
==>
begin
  drain_active := true;
  drain_slice := 0;
  drain_left := table_entries[drain_next][0];
end;

rule "drain moves to the next slice"
  drain_active & drain_left = 0
==>
begin
  if drain_slice = SLICES - 1 then
    table_drained[drain_next] := true;
    drain_active := false;
    undefine drain_slice;
    undefine drain_left;
    drain_next := age_add(drain_next, 1);
  else
    drain_slice := drain_slice + 1;
    drain_left := table_entries[drain_next][drain_slice];
  end;
end;

rule "drain reads an entry and writes it to L2"
  drain_active & drain_left > 0 & write_count < WRITEQ
==>
var index: entry_t;
begin
  if drain_read[drain_slice] >= entry_count[drain_slice] then
    error "drain read with no entry left in the slice";
  end;
  index := entry_index(drain_slice, drain_read[drain_slice]);
  if entries[drain_slice][index].age != drain_next then
    error "drain read an entry of another group";
  end;
  if frag_pending(drain_slice, drain_next) then
    error "group drained before all its fragments are written";
  end;
  entries[drain_slice][index].drained := true;
  drain_read[drain_slice] := drain_read[drain_slice] + 1;
  drain_left := drain_left - 1;

  write_queue[write_count].slice := drain_slice;
  write_queue[write_count].age := drain_next;
  write_queue[write_count].token := entries[drain_slice][index].token;
  write_queue[write_count].mask := entries[drain_slice][index].mask;
  write_count := write_count + 1;
  table_writes[drain_next] := table_writes[drain_next] + 1;
end;

-- L2: makes the oldest write visible and acknowledges it; load sectors are read when
-- accepted, which gives the same port order as any read that R3 allows

rule "L2 writes and acknowledges"
  write_count > 0
==>
var write: write_t;
    index: entry_t;
    found: boolean;
begin
  write := write_queue[0];
  for i := 0 to WRITEQ-2 do
    write_queue[i] := write_queue[i+1];
  end;
  undefine write_queue[WRITEQ-1];
  write_count := write_count - 1;

  for b: byte_t do
    if write.mask[b] then
      memory[write.slice][b] := write.token;
    end;
  end;

  found := false;
  for position: 0..ENTRIES-1 do
    if !found & position < entry_count[write.slice] then
      index := entry_index(write.slice, position);
      if entries[write.slice][index].drained & !entries[write.slice][index].acked then
        entries[write.slice][index].acked := true;
        for load: load_t do
          entries[write.slice][index].needed[load] :=
            loads[load].state = L_BLOCK & loads[load].sector = write.slice;
        end;
        found := true;
      end;
    end;
  end;
  assert found "acknowledge for a slice with no drained entry";

  assert in_table(write.age) & table_writes[write.age] > 0 "acknowledge with no write outstanding";
  table_writes[write.age] := table_writes[write.age] - 1;
  if BUG = 1 then
    free_head(write.slice);
  else
    push_ack(write.slice);
  end;
end;

ruleset load: load_t do
  rule "L2 returns a load sector"
    loads[load].state = L_MEMORY & port_count[loads[load].sector] < LOADQ - ENTRIES
  ==>
  begin
    for b: byte_t do
      loads[load].data[b] := memory[loads[load].sector][b];
    end;
    loads[load].state := L_BLOCK;
    push_load(loads[load].sector, load);
  end;
end;

-- slice: E2 takes loads and acknowledges in arrival order

ruleset slice: slice_t do
  rule "slice matches a load or frees on an acknowledge"
    port_count[slice] > 0
  ==>
  var item: port_item_t;
      load: load_t;
      index: entry_t;
      result: token_t;
      expected: token_t;
      age: age_t;
  begin
    item := port_queue[slice][0];
    pop_port(slice);
    if item.kind = P_ACK then
      free_head(slice);
    else
      load := item.load;
      for position: 0..ENTRIES-1 do
        if position < entry_count[slice] then
          entries[slice][entry_index(slice, position)].needed[load] := false;
        end;
      end;
      for b: byte_t do
        result := loads[load].data[b];
        for position: 0..ENTRIES-1 do
          if position < entry_count[slice] then
            index := entry_index(slice, position);
            if entries[slice][index].mask[b] & older(entries[slice][index].age, loads[load].age) then
              result := entries[slice][index].token;
            end;
          end;
        end;

        if !loads[load].discarded then
          expected := memory[slice][b];
          for step: 0..INFLIGHT-1 do
            if step < core_inflight then
              age := age_add(core_oldest, step);
              if older(age, loads[load].age) & group_mask[age][slice][b] then
                expected := token_of(age);
              end;
            end;
          end;
          if result != expected then
            error "load returned a wrong byte";
          end;
        end;
      end;
      undefine loads[load];
      loads[load].state := L_IDLE;
    end;
  end;
end;

-- drain: st_done once every write of the oldest group is acknowledged

rule "block pulses st_done"
  table_count > 0
  & table_drained[table_oldest]
  & table_writes[table_oldest] = 0
==>
var age: age_t;
    younger: age_t;
    found: boolean;
begin
  age := table_oldest;
  if core_inflight = 0 | age != core_oldest | !group_committed[age] | !group_written[age] then
    error "st_done out of order or for a group not committed";
  end;
  -- a younger committed group may already have overwritten the byte
  for slice: slice_t do
    for b: byte_t do
      if group_mask[age][slice][b] then
        found := memory[slice][b] = token_of(age);
        for step: 1..INFLIGHT-1 do
          if step < core_inflight then
            younger := age_add(age, step);
            if group_committed[younger] & group_mask[younger][slice][b]
               & memory[slice][b] = token_of(younger) then
              found := true;
            end;
          end;
        end;
        if !found then
          error "L2 lacks a byte of a done group";
        end;
      end;
    end;
  end;
  clear_group(age);
  core_oldest := age_add(core_oldest, 1);
  core_inflight := core_inflight - 1;

  clear_table(age);
  table_oldest := age_add(table_oldest, 1);
  table_count := table_count - 1;
end;

invariant "core and table agree on the groups in flight"
  core_inflight = table_count & (core_inflight = 0 | core_oldest = table_oldest);

liveness "block can always return to idle"
  core_inflight = 0 & table_count = 0 & !squash_active
  & forall load: load_t do loads[load].state = L_IDLE end
  & forall slice: slice_t do entry_count[slice] = 0 & port_count[slice] = 0 end;
