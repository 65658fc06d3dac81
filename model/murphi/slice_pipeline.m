-- one stlf_slice, cycle by cycle: entry array, fragment writer, load stages E1 to E4, drain reader

const
  BUG: 0;
  ENTRIES: 3;
  ADDRS: 1;
  BYTES: 2;
  AGES: 2;
  QUEUE: 2;
  MAXPASS: 2;
  DRAIN_OUTSTANDING: 1;
  PIN_WAIT_READY: 3;
  DRAIN_WAIT_READY: 2;
  PIN_WAIT_LIMIT: 12;
  DRAIN_WAIT_LIMIT: 9;
  GENS: 2;

type
  entry_t: 0..ENTRIES-1;
  addr_t: 0..ADDRS-1;
  byte_t: 0..BYTES-1;
  age_t: 0..AGES-1;
  gen_t: 0..GENS-1;
  mask_t: array[byte_t] of boolean;

  entry_rec_t: record
    valid: boolean;
    addr: addr_t;
    age: age_t;
    mask: mask_t;
    closed: boolean;
    drained: boolean;
    acked: boolean;
    needed: 0..QUEUE+1;
  end;

  queued_t: record
    addr: addr_t;
    age: age_t;
    acks: 0..ENTRIES;
  end;

  stage_t: record
    full: boolean;
    matched: array[entry_t] of boolean;
    gen: array[entry_t] of gen_t;
    select: array[byte_t] of 0..ENTRIES;
    passes: 1..MAXPASS;
    pass: 0..MAXPASS;
  end;

  frag_kind_t: enum { F_NONE, F_DATA, F_END };

var
  entries: array[entry_t] of entry_rec_t;
  gen: array[entry_t] of gen_t;
  head: entry_t;
  count: 0..ENTRIES;
  open_age: age_t;

  queue_count: 0..QUEUE;
  queue: array[0..QUEUE-1] of queued_t;
  e2: stage_t;
  e3: stage_t;
  e4: stage_t;

  ready: boolean;
  ready_last: boolean;
  ready_before: boolean;

  frag_kind: frag_kind_t;
  frag_addr: addr_t;
  frag_mask: mask_t;
  pin_wait: 0..PIN_WAIT_LIMIT;

  drain_pending: 0..DRAIN_OUTSTANDING;
  drain_read: 0..ENTRIES;
  drain_wait: 0..DRAIN_WAIT_LIMIT;
  acks_owed: 0..ENTRIES;

function index_of(position: 0..ENTRIES): entry_t;
begin
  return (head + position) % ENTRIES;
end;

function older(group: age_t; load_age: age_t): boolean;
begin
  return (load_age - group + AGES) % AGES >= 1 & (load_age - group + AGES) % AGES <= AGES / 2;
end;

function pinned(index: entry_t): boolean;
begin
  return (e2.full & e2.matched[index]) | (e3.full & e3.matched[index]) | (e4.full & e4.matched[index]);
end;

-- entry that pass number pass of a stage reads, ENTRIES if none
function pass_entry(stage: stage_t; pass: 0..MAXPASS): 0..ENTRIES;
var seen: 0..MAXPASS;
    result: 0..ENTRIES;
begin
  seen := 0;
  result := ENTRIES;
  for b: byte_t do
    if stage.select[b] != ENTRIES then
      if b = 0 | stage.select[b] != stage.select[0] then
        if seen = pass then
          result := stage.select[b];
        end;
        seen := seen + 1;
      end;
    end;
  end;
  return result;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.full := false;
end;

-- E2 match from the entry state before the edge
procedure match(var stage: stage_t; item: queued_t);
var position_index: entry_t;
    distinct: 0..MAXPASS;
begin
  stage.full := true;
  for index: entry_t do
    stage.matched[index] := entries[index].valid & entries[index].addr = item.addr
                            & older(entries[index].age, item.age);
    if stage.matched[index] then
      stage.gen[index] := gen[index];
    else
      undefine stage.gen[index];
    end;
  end;
  for b: byte_t do
    stage.select[b] := ENTRIES;
    for position: 0..ENTRIES-1 do
      if position < count then
        position_index := index_of(position);
        if stage.matched[position_index] & entries[position_index].mask[b] then
          stage.select[b] := position_index;
        end;
      end;
    end;
  end;
  distinct := 0;
  for b: byte_t do
    if stage.select[b] != ENTRIES & (b = 0 | stage.select[b] != stage.select[0]) then
      distinct := distinct + 1;
    end;
  end;
  if distinct = 0 then
    stage.passes := 1;
  else
    stage.passes := distinct;
  end;
  stage.pass := 0;
end;

procedure free_head();
begin
  assert count > 0 & entries[head].drained "acknowledge frees an entry that was never drained";
  assert entries[head].needed = 0 "entry freed before a load accepted ahead of its acknowledge has matched";
  undefine entries[head];
  entries[head].valid := false;
  head := (head + 1) % ENTRIES;
  count := count - 1;
  drain_read := drain_read - 1;
end;

startstate
begin
  for index: entry_t do
    undefine entries[index];
    entries[index].valid := false;
    gen[index] := 0;
  end;
  head := 0;
  count := 0;
  open_age := 0;
  queue_count := 0;
  undefine queue;
  clear_stage(e2);
  clear_stage(e3);
  clear_stage(e4);
  ready := true;
  ready_last := true;
  ready_before := true;
  frag_kind := F_NONE;
  undefine frag_addr;
  undefine frag_mask;
  pin_wait := 0;
  drain_pending := 0;
  drain_read := 0;
  drain_wait := 0;
  acks_owed := 0;
end;

-- one clk cycle; the parameters are the pins sampled in it

ruleset load_in: 0..ADDRS * AGES; ack_in: boolean; frag_in: 0..ADDRS * 2 + 1; drain_in: boolean do
  rule "clock"
    -- a sector may arrive two cycles after ld_ready was high
    (load_in = 0 | ready_before)
    & (!ack_in | acks_owed > 0)
    & (frag_in = 0 | frag_kind = F_NONE)
    & (!drain_in | drain_pending < DRAIN_OUTSTANDING)
    & (!drain_in
       | exists position: 0..ENTRIES-1 do
           position >= drain_read + drain_pending & position < count & entries[index_of(position)].closed
         end)
  ==>
  var hold: boolean;
      read_entry: 0..ENTRIES;
      drain_entry: 0..ENTRIES;
      write_entry: 0..ENTRIES;
      coalesce: boolean;
      waiting_pin: boolean;
      acks_now: 0..ENTRIES;
      departures: 0..1;
      occupancy: 0..QUEUE + 1;
      in_flight: 0..2;
      target: entry_t;
      free_places: -2..QUEUE;
      found: boolean;
  begin
    read_entry := ENTRIES;
    drain_entry := ENTRIES;
    write_entry := ENTRIES;
    acks_now := 0;
    departures := 0;

    -- E4 bank read for the current pass
    hold := false;
    if e4.full then
      read_entry := pass_entry(e4, e4.pass);
      if read_entry != ENTRIES then
        if gen[read_entry] != e4.gen[read_entry] then
          error "load read a bank word that changed after its match";
        end;
      end;
      hold := e4.pass + 1 < e4.passes;
    end;

    -- drain reader takes the bank port when E4 is idle
    if !e4.full & drain_pending > 0 then
      drain_entry := index_of(drain_read);
      assert entries[drain_entry].valid & entries[drain_entry].closed "drain read of an open entry";
      entries[drain_entry].drained := true;
      drain_read := drain_read + 1;
      drain_pending := drain_pending - 1;
      acks_owed := acks_owed + 1;
      drain_wait := 0;
    elsif drain_pending > 0 then
      if drain_wait < DRAIN_WAIT_LIMIT then
        drain_wait := drain_wait + 1;
      end;
    end;

    -- fragment writer
    waiting_pin := false;
    if frag_kind = F_DATA then
      coalesce := false;
      for position: 0..ENTRIES-1 do
        if position < count then
          if entries[index_of(position)].age = open_age & !entries[index_of(position)].closed
             & entries[index_of(position)].addr = frag_addr then
            coalesce := true;
            target := index_of(position);
          end;
        end;
      end;
      if coalesce then
        if pinned(target) then
          waiting_pin := true;
        else
          write_entry := target;
          for b: byte_t do
            entries[target].mask[b] := entries[target].mask[b] | frag_mask[b];
          end;
          gen[target] := (gen[target] + 1) % GENS;
          frag_kind := F_NONE;
        end;
      elsif count < ENTRIES then
        target := index_of(count);
        if pinned(target) & BUG != 1 then
          waiting_pin := true;
        else
          write_entry := target;
          entries[target].valid := true;
          entries[target].addr := frag_addr;
          entries[target].age := open_age;
          entries[target].mask := frag_mask;
          entries[target].closed := false;
          entries[target].drained := false;
          entries[target].acked := false;
          entries[target].needed := 0;
          gen[target] := (gen[target] + 1) % GENS;
          count := count + 1;
          frag_kind := F_NONE;
        end;
      elsif forall index: entry_t do entries[index].age = open_age & !entries[index].closed end then
        -- capacity overflow: the fragment is dropped
        frag_kind := F_NONE;
      end;
    elsif frag_kind = F_END then
      for index: entry_t do
        if entries[index].valid & entries[index].age = open_age then
          entries[index].closed := true;
        end;
      end;
      open_age := (open_age + 1) % AGES;
      frag_kind := F_NONE;
    end;
    if frag_kind = F_NONE then
      undefine frag_addr;
      undefine frag_mask;
    end;
    if waiting_pin then
      if pin_wait < PIN_WAIT_LIMIT then
        pin_wait := pin_wait + 1;
      end;
    else
      pin_wait := 0;
    end;

    if write_entry != ENTRIES & (write_entry = read_entry | write_entry = drain_entry) then
      error "read and write of one bank word in one cycle";
    end;

    -- E2 to E4 advance unless E4 takes another pass
    if hold then
      e4.pass := e4.pass + 1;
    else
      e4 := e3;
      e3 := e2;
      clear_stage(e2);
      if queue_count > 0 then
        match(e2, queue[0]);
        acks_now := queue[0].acks;
        for i := 0 to QUEUE-2 do
          queue[i] := queue[i+1];
        end;
        undefine queue[QUEUE-1];
        queue_count := queue_count - 1;
        departures := 1;
      end;
    end;

    -- sectors that passed E2 at this edge no longer need the entries acknowledged behind them
    for index: entry_t do
      if entries[index].valid & departures = 1 then
        if entries[index].acked & entries[index].needed > 0 then
          entries[index].needed := entries[index].needed - 1;
        end;
      end;
    end;

    -- acknowledge of this cycle, ordered after the sector of this cycle
    if ack_in then
      found := false;
      for position: 0..ENTRIES-1 do
        if !found & position < count then
          if entries[index_of(position)].drained & !entries[index_of(position)].acked then
            entries[index_of(position)].acked := true;
            entries[index_of(position)].needed := queue_count + (load_in != 0 ? 1 : 0);
            found := true;
          end;
        end;
      end;
      assert found "acknowledge with no drained entry";
      acks_owed := acks_owed - 1;
    end;

    for i := 1 to ENTRIES do
      if i <= acks_now then
        free_head();
      end;
    end;

    -- E1 queue write
    if load_in != 0 then
      if queue_count = QUEUE then
        error "sector lost: E1 queue full";
      end;
      queue[queue_count].addr := (load_in - 1) % ADDRS;
      queue[queue_count].age := (load_in - 1) / ADDRS;
      queue[queue_count].acks := 0;
      queue_count := queue_count + 1;
    end;
    if ack_in then
      if BUG = 2 | queue_count = 0 then
        free_head();
      else
        queue[queue_count - 1].acks := queue[queue_count - 1].acks + 1;
      end;
    end;

    -- pins: new fragment and drain request
    -- a data fragment writes one byte, so two fragments of different groups split a bank
    if frag_in = ADDRS * 2 + 1 then
      frag_kind := F_END;
    elsif frag_in != 0 then
      frag_kind := F_DATA;
      frag_addr := (frag_in - 1) % ADDRS;
      frag_mask[0] := (frag_in - 1) / ADDRS = 0;
      frag_mask[1] := (frag_in - 1) / ADDRS = 1;
    end;
    if drain_in then
      drain_pending := drain_pending + 1;
    end;

    -- registered ld_ready: room for every sector that can still arrive
    occupancy := queue_count;
    in_flight := (BUG != 3 & ready ? 1 : 0) + (BUG != 3 & ready_last ? 1 : 0);
    free_places := QUEUE - occupancy - in_flight;
    ready_before := ready_last;
    ready_last := ready;
    ready := free_places >= 1 & drain_wait < DRAIN_WAIT_READY
             & (BUG = 4 | pin_wait < PIN_WAIT_READY);
  end;
end;

invariant "store stall from pins is bounded"
  pin_wait < PIN_WAIT_LIMIT;

invariant "drain read wait is bounded"
  drain_wait < DRAIN_WAIT_LIMIT;

liveness "pipeline can empty"
  queue_count = 0 & !e2.full & !e3.full & !e4.full & drain_pending = 0 & frag_kind = F_NONE;
