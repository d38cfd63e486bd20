-- Hron-RSQ slice update pipeline, one clock edge per step.
--
-- Left out: the payload data path beyond slot ownership, the egress beat
-- split, counters, CSR, the init engine and MBIST. Sizes are two flows, 3-bit
-- sequence numbers, W = 2, three slots, one input FIFO place and two
-- descriptors. Cells arrive at offset 0, 1 or 2 (beyond the window) from the
-- head. The age time base has two values, so "expired" means one tick has
-- passed. Released pointer lanes are cleared instead of keeping stale slots,
-- so a stale read shows up as a read of an empty lane.
--
-- A follow-on skip needs two gaps with a cell behind each, so W = 2 never
-- makes one. The follow-on run (the Makefile edits five lines) has W = 4,
-- 4-bit sequence numbers, arrivals at offset 3 as well, and four cells in all.

const
  FLOWS: 2;
  SLOTS: 3;
  RESERVE: 1;
  SEQ_SPACE: 8;
  WINDOW: 2;
  LATE_LIMIT: 4;
  FIFO_DEPTH: 1;
  DESC_DEPTH: 2;
  TIME_VALUES: 2;

  -- A cell arrives at offset 0, 1 or W (beyond the window), and at W - 1 as
  -- well when ARRIVALS is 4.
  ARRIVALS: 3;

  -- cells in all, 0 for no limit
  CELL_LIMIT: 0;

type
  flow_t: scalarset(FLOWS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQ_SPACE - 1;
  lane_t: 0..WINDOW - 1;
  run_t: 0..WINDOW;
  time_t: 1..TIME_VALUES;
  age_t: 0..TIME_VALUES;

  row_t: record
    head: seq_t;
    bitmap: array [lane_t] of boolean;
    overrun: boolean;
    age: age_t;
  end;

  pointer_row_t: array [lane_t] of slot_t;

  kind_t: enum { CELL, SKIP };

  cell_t: record
    flow: flow_t;
    seq: seq_t;
    before_skip: boolean;
  end;

  -- what an update does once it has its row
  result_t: record
    write_row: boolean;
    row: row_t;
    write_pointer: boolean;
    pointer_lane: lane_t;
    accepted: boolean;
    release_count: run_t;
    release_first: seq_t;
    release_slots: array [lane_t] of slot_t;
    again: boolean;
  end;

  -- read address clocked, rows come out next cycle
  read_stage_t: record
    valid: boolean;
    kind: kind_t;
    flow: flow_t;
    cell: cell_t;
    slot: slot_t;
    row: row_t;
    pointers: pointer_row_t;
  end;

  -- result registered, row and pointer written at the next edge
  write_stage_t: record
    valid: boolean;
    flow: flow_t;
    slot: slot_t;
    cell: cell_t;
    result: result_t;
  end;

  -- pointers and descriptor pushed at the next edge
  push_stage_t: record
    valid: boolean;
    flow: flow_t;
    result: result_t;
  end;

  descriptor_t: record
    flow: flow_t;
    first: seq_t;
    count: 1..WINDOW;
  end;

  slot_entry_t: record
    used: boolean;
    flow: flow_t;
    seq: seq_t;
  end;

var
  -- regfiles
  state_rf: array [flow_t] of row_t;
  pointer_rf: array [flow_t] of pointer_row_t;

  -- one-deep bypasses
  forward_valid: boolean;
  forward_flow: flow_t;
  forward_row: row_t;
  bypass_valid: boolean;
  bypass_flow: flow_t;
  bypass_lane: lane_t;
  bypass_slot: slot_t;

  -- pipeline
  phase_a: boolean;
  read_stage: read_stage_t;
  write_stage: write_stage_t;
  push_stage: push_stage_t;

  input_fifo: array [0..FIFO_DEPTH - 1] of cell_t;
  input_count: 0..FIFO_DEPTH;
  cells_sent: 0..CELL_LIMIT;

  skip_pending: boolean;
  skip_flow: flow_t;
  skip_ahead: 0..FIFO_DEPTH;

  -- follow-on skip held while another skip is pending
  again_waiting: boolean;
  again_flow: flow_t;

  now: time_t;

  -- slots, release and egress
  slots: array [slot_t] of slot_entry_t;
  pointer_fifo: array [0..SLOTS - 1] of slot_t;
  pointer_count: 0..SLOTS;
  descriptors: array [0..DESC_DEPTH - 1] of descriptor_t;
  desc_count: 0..DESC_DEPTH;
  egress_index: 0..WINDOW - 1;

  -- tables as if every update were done alone, at its compute step
  shadow_row: array [flow_t] of row_t;
  shadow_pointers: array [flow_t] of pointer_row_t;

  -- checks only: a skip left cells behind a further gap
  follow_owed: array [flow_t] of boolean;

function offset_of(seq: seq_t; head: seq_t): seq_t;
begin
  return (seq + SEQ_SPACE - head) % SEQ_SPACE;
end;

function lane_of(seq: seq_t): lane_t;
begin
  return seq % WINDOW;
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if !slots[s].used then n := n + 1; end;
  end;
  return n;
end;

function row_empty(row: row_t): boolean;
begin
  return forall i: lane_t do !row.bitmap[i] end;
end;

function expired(row: row_t): boolean;
begin
  return row.age != 0 & row.age != now;
end;

function in_flight(): 0..3;
begin
  return (read_stage.valid ? 1 : 0) + (write_stage.valid ? 1 : 0) + (push_stage.valid ? 1 : 0);
end;

function update_ready(): boolean;
begin
  return (skip_pending & skip_ahead = 0) | input_count > 0;
end;

function held(): boolean;
begin
  return update_ready() & desc_count + in_flight() >= DESC_DEPTH;
end;

-- Release the run that starts at the head. bitmap[0] must be set, and the
-- pointer of every cell in the run must be in pointers.
procedure release(var row: row_t; pointers: pointer_row_t; var result: result_t);
var run: run_t;
begin
  run := 0;
  while run < WINDOW & row.bitmap[run] do
    assert !isundefined(pointers[lane_of((row.head + run) % SEQ_SPACE)]) "released lane holds no pointer";
    result.release_slots[run] := pointers[lane_of((row.head + run) % SEQ_SPACE)];
    run := run + 1;
  end;
  result.release_count := run;
  result.release_first := row.head;
  row.head := (row.head + run) % SEQ_SPACE;
  for i: lane_t do
    if i + run < WINDOW then
      row.bitmap[i] := row.bitmap[i + run];
    else
      row.bitmap[i] := false;
    end;
  end;
end;

-- The slice rules for one cell or skip, on the row and pointer row that the
-- update sees. slot is the allocator's next free slot, undefined if none.
procedure compute(kind: kind_t; cell: cell_t; slot: slot_t; var row: row_t;
                  var pointers: pointer_row_t; var result: result_t);
var o: seq_t; k: run_t; had_run: boolean;
begin
  result.write_row := false;
  result.write_pointer := false;
  undefine result.pointer_lane;
  result.accepted := false;
  result.release_count := 0;
  undefine result.release_first;
  undefine result.release_slots;
  result.again := false;

  if kind = SKIP then
    if !expired(row) then
      undefine result.row;
      return;
    end;
    result.write_row := true;
    if row_empty(row) then
      assert row.overrun "age running on an empty window without overrun";
      row.age := 0;
    else
      k := 0;
      while !row.bitmap[k] do k := k + 1; end;
      row.head := (row.head + k) % SEQ_SPACE;
      for i: lane_t do
        if i + k < WINDOW then row.bitmap[i] := row.bitmap[i + k]; else row.bitmap[i] := false; end;
      end;
      release(row, pointers, result);

      -- Cells behind a further gap keep the expired age and post the next
      -- skip of the flow at the write-back.
      if row_empty(row) then
        row.age := 0;
      else
        result.again := true;
      end;
    end;
    result.row := row;
    return;
  end;

  o := offset_of(cell.seq, row.head);

  -- resynchronization
  if row.overrun & row.age = 0 & row_empty(row) then
    if o < LATE_LIMIT & !isundefined(slot) then
      result.accepted := true;
      result.write_row := true;
      row.head := cell.seq;
      row.bitmap[0] := true;
      pointers[lane_of(cell.seq)] := slot;
      release(row, pointers, result);
      row.overrun := false;
      result.row := row;
    else
      undefine result.row;
    end;
    return;
  end;

  -- drops
  if o >= LATE_LIMIT | (o < WINDOW & row.bitmap[o % WINDOW])
     | (o < WINDOW & (isundefined(slot) | (o != 0 & free_count() <= RESERVE))) then
    undefine result.row;
    return;
  end;
  if o >= WINDOW then
    row.overrun := true;
    if row.age = 0 then row.age := now; end;
    result.write_row := true;
    result.row := row;
    return;
  end;

  -- accept
  result.accepted := true;
  result.write_row := true;
  pointers[lane_of(cell.seq)] := slot;
  row.bitmap[o] := true;
  had_run := (o = 0);
  if had_run then
    release(row, pointers, result);
  else
    result.write_pointer := true;
    result.pointer_lane := lane_of(cell.seq);
  end;
  if !row_empty(row) then
    if had_run | row.age = 0 then row.age := now; end;
  elsif !row.overrun then
    row.age := 0;
  end;
  result.row := row;
end;

-- A used slot is held by exactly one of: the shadow pointer table, the
-- update that accepted it (until its run is pushed), the pointer FIFO.
function owners(s: slot_t): 0..FLOWS * WINDOW + SLOTS + 2 * WINDOW + 2;
var n: 0..FLOWS * WINDOW + SLOTS + 2 * WINDOW + 2;
begin
  n := 0;
  for f: flow_t do
    for i: lane_t do
      if !isundefined(shadow_pointers[f][i]) then
        if shadow_pointers[f][i] = s then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to SLOTS - 1 do
    if i < pointer_count then
      if pointer_fifo[i] = s then n := n + 1; end;
    end;
  end;
  if write_stage.valid then
    for i: lane_t do
      if i < write_stage.result.release_count then
        if write_stage.result.release_slots[i] = s then n := n + 1; end;
      end;
    end;
  end;
  if push_stage.valid then
    for i: lane_t do
      if i < push_stage.result.release_count then
        if push_stage.result.release_slots[i] = s then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- shadow tables take the update in one step
procedure shadow_commit(f: flow_t; result: result_t);
begin
  if result.write_row then shadow_row[f] := result.row; end;
  for i: lane_t do
    if i < result.release_count then
      undefine shadow_pointers[f][lane_of((result.release_first + i) % SEQ_SPACE)];
    end;
  end;
end;

-- Every flow is moved back so that its shadow head is in 0..WINDOW-1. The
-- rules only use sequence differences and lanes, so this merges states that
-- differ only by window position.
procedure normalize(f: flow_t);
var delta: seq_t;
begin
  delta := shadow_row[f].head - shadow_row[f].head % WINDOW;
  if delta = 0 then return; end;

  shadow_row[f].head := (shadow_row[f].head + SEQ_SPACE - delta) % SEQ_SPACE;
  state_rf[f].head := (state_rf[f].head + SEQ_SPACE - delta) % SEQ_SPACE;
  if forward_valid & forward_flow = f then
    forward_row.head := (forward_row.head + SEQ_SPACE - delta) % SEQ_SPACE;
  end;
  if read_stage.valid & read_stage.flow = f then
    read_stage.row.head := (read_stage.row.head + SEQ_SPACE - delta) % SEQ_SPACE;
    if read_stage.kind = CELL then
      read_stage.cell.seq := (read_stage.cell.seq + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
  end;
  if write_stage.valid & write_stage.flow = f then
    if write_stage.result.write_row then
      write_stage.result.row.head := (write_stage.result.row.head + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
    if write_stage.result.accepted then
      write_stage.cell.seq := (write_stage.cell.seq + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
    if write_stage.result.release_count > 0 then
      write_stage.result.release_first := (write_stage.result.release_first + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
  end;
  if push_stage.valid & push_stage.flow = f then
    if push_stage.result.write_row then
      push_stage.result.row.head := (push_stage.result.row.head + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
    if push_stage.result.release_count > 0 then
      push_stage.result.release_first := (push_stage.result.release_first + SEQ_SPACE - delta) % SEQ_SPACE;
    end;
  end;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < input_count then
      if input_fifo[i].flow = f then
        input_fifo[i].seq := (input_fifo[i].seq + SEQ_SPACE - delta) % SEQ_SPACE;
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].used then
      if !isundefined(slots[s].flow) then
        if slots[s].flow = f then
          slots[s].seq := (slots[s].seq + SEQ_SPACE - delta) % SEQ_SPACE;
        end;
      end;
    end;
  end;
  for i := 0 to DESC_DEPTH - 1 do
    if i < desc_count then
      if descriptors[i].flow = f then
        descriptors[i].first := (descriptors[i].first + SEQ_SPACE - delta) % SEQ_SPACE;
      end;
    end;
  end;
end;

procedure clear_read_stage();
begin
  read_stage.valid := false;
  undefine read_stage.kind;
  undefine read_stage.flow;
  undefine read_stage.cell;
  undefine read_stage.slot;
  undefine read_stage.row;
  undefine read_stage.pointers;
end;

procedure clear_write_stage();
begin
  write_stage.valid := false;
  undefine write_stage.flow;
  undefine write_stage.slot;
  undefine write_stage.cell;
  undefine write_stage.result;
end;

procedure clear_push_stage();
begin
  push_stage.valid := false;
  undefine push_stage.flow;
  undefine push_stage.result;
end;

procedure pop_input();
begin
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < input_count then input_fifo[i] := input_fifo[i + 1]; end;
  end;
  input_count := input_count - 1;
  undefine input_fifo[input_count];
end;

startstate "reset"
begin
  for f: flow_t do
    state_rf[f].head := 0;
    for i: lane_t do state_rf[f].bitmap[i] := false; end;
    state_rf[f].overrun := false;
    state_rf[f].age := 0;
    undefine pointer_rf[f];
    shadow_row[f] := state_rf[f];
    undefine shadow_pointers[f];
    follow_owed[f] := false;
  end;
  forward_valid := false;
  undefine forward_flow;
  undefine forward_row;
  bypass_valid := false;
  undefine bypass_flow;
  undefine bypass_lane;
  undefine bypass_slot;
  phase_a := true;
  clear_read_stage();
  clear_write_stage();
  clear_push_stage();
  undefine input_fifo;
  input_count := 0;
  cells_sent := 0;
  skip_pending := false;
  undefine skip_flow;
  skip_ahead := 0;
  again_waiting := false;
  undefine again_flow;
  now := 1;
  for s: slot_t do
    slots[s].used := false;
    undefine slots[s].flow;
    undefine slots[s].seq;
  end;
  undefine pointer_fifo;
  pointer_count := 0;
  undefine descriptors;
  desc_count := 0;
  egress_index := 0;
end;

-- One clock edge. On the edge that ends phase B the environment chooses
-- whether a cell arrives (flow and offset from the head), which flow the
-- scanner reads, whether the egress takes a cell and whether the time base
-- ticks. A cell is two beats, so at most one arrives per cell time.
ruleset arrival: 0..ARRIVALS; arrival_flow: flow_t; scan_flow: flow_t;
        egress_ready: boolean; tick: boolean do
  rule "edge"
    (arrival = 0 | (input_count < FIFO_DEPTH & (CELL_LIMIT = 0 | cells_sent < CELL_LIMIT)))
    & !(tick & held())
    & (phase_a -> arrival = 0 & !egress_ready & !tick)
  ==>
  var
    state_before: array [flow_t] of row_t;
    pointers_before: array [flow_t] of pointer_row_t;
    written: write_stage_t;
    seen_row: row_t;
    seen_pointers: pointer_row_t;
    shadow_seen: row_t;
    shadow_seen_pointers: pointer_row_t;
    result: result_t;
    shadow_result: result_t;
    f: flow_t;
    s: slot_t;
    c: cell_t;
    offsets: array [1..4] of seq_t;
    follow_on: boolean;
    skip_issued: boolean;
  begin
    -- Reads clocked on this edge see the regfiles from before its write.
    state_before := state_rf;
    pointers_before := pointer_rf;

    -- cycle 4: pointers and descriptor into the egress FIFOs
    if push_stage.valid then
      if push_stage.result.release_count > 0 then
        assert desc_count < DESC_DEPTH "descriptor pushed into a full FIFO";
        descriptors[desc_count].flow := push_stage.flow;
        descriptors[desc_count].first := push_stage.result.release_first;
        descriptors[desc_count].count := push_stage.result.release_count;
        desc_count := desc_count + 1;
        for i: lane_t do
          if i < push_stage.result.release_count then
            assert pointer_count < SLOTS "pointer FIFO overflow";
            pointer_fifo[pointer_count] := push_stage.result.release_slots[i];
            pointer_count := pointer_count + 1;
          end;
        end;
      end;
      clear_push_stage();
    end;

    -- cycle 2: forwarding muxes, drop decision and update
    written := write_stage;
    clear_write_stage();
    if read_stage.valid then
      f := read_stage.flow;
      seen_row := read_stage.row;
      if forward_valid then
        if forward_flow = f then seen_row := forward_row; end;
      end;
      seen_pointers := read_stage.pointers;
      if bypass_valid then
        if bypass_flow = f then seen_pointers[bypass_lane] := bypass_slot; end;
      end;

      assert seen_row = shadow_row[f] "update saw a stale flow-state row";
      for i: lane_t do
        if shadow_row[f].bitmap[i] then
          assert !isundefined(seen_pointers[lane_of((shadow_row[f].head + i) % SEQ_SPACE)])
            "update saw an empty pointer lane";
          assert seen_pointers[lane_of((shadow_row[f].head + i) % SEQ_SPACE)]
                 = shadow_pointers[f][lane_of((shadow_row[f].head + i) % SEQ_SPACE)]
            "update saw a stale pointer";
        end;
      end;

      compute(read_stage.kind, read_stage.cell, read_stage.slot, seen_row, seen_pointers, result);
      shadow_seen := shadow_row[f];
      shadow_seen_pointers := shadow_pointers[f];
      compute(read_stage.kind, read_stage.cell, read_stage.slot, shadow_seen, shadow_seen_pointers, shadow_result);
      shadow_pointers[f] := shadow_seen_pointers;
      shadow_commit(f, shadow_result);
      if read_stage.kind = SKIP then follow_owed[f] := shadow_result.again; end;

      if result.accepted then
        assert !slots[read_stage.slot].used "allocated slot already in use";
        slots[read_stage.slot].used := true;
      end;
      write_stage.valid := true;
      write_stage.flow := f;
      write_stage.result := result;
      if result.accepted then
        write_stage.slot := read_stage.slot;
        write_stage.cell := read_stage.cell;
      end;
      clear_read_stage();
    end;

    -- cycle 3: row and pointer write-back, payload write
    follow_on := written.valid & written.result.again;
    if written.valid then
      f := written.flow;
      if written.result.write_row then
        state_rf[f] := written.result.row;
        forward_valid := true;
        forward_flow := f;
        forward_row := written.result.row;
      else
        forward_valid := false;
        undefine forward_flow;
        undefine forward_row;
      end;
      if written.result.write_pointer then
        pointer_rf[f][written.result.pointer_lane] := written.slot;
        bypass_valid := true;
        bypass_flow := f;
        bypass_lane := written.result.pointer_lane;
        bypass_slot := written.slot;
      else
        bypass_valid := false;
        undefine bypass_flow;
        undefine bypass_lane;
        undefine bypass_slot;
      end;
      for i: lane_t do
        if i < written.result.release_count then
          undefine pointer_rf[f][lane_of((written.result.release_first + i) % SEQ_SPACE)];
        end;
      end;
      if written.result.accepted then
        slots[written.slot].flow := f;
        slots[written.slot].seq := written.cell.seq;
      end;
      push_stage.valid := true;
      push_stage.flow := f;
      push_stage.result := written.result;
      push_stage.result.again := false;
    end;

    -- cycle 1 in phase A: a skip whose cells ahead have gone, else a cell
    skip_issued := false;
    if phase_a & update_ready() & desc_count + in_flight() < DESC_DEPTH then
      read_stage.valid := true;
      if skip_pending & skip_ahead = 0 then
        -- Marks belong to the pending skip, the only one posted since the
        -- last skip issued.
        for i := 0 to FIFO_DEPTH - 1 do
          if i < input_count then
            assert !input_fifo[i].before_skip
              "skip went ahead of a cell that was waiting when it was posted";
          end;
        end;
        read_stage.kind := SKIP;
        read_stage.flow := skip_flow;
        follow_owed[skip_flow] := false;
        skip_pending := false;
        undefine skip_flow;
        skip_issued := true;
      else
        read_stage.kind := CELL;
        read_stage.cell := input_fifo[0];
        read_stage.cell.before_skip := false;
        read_stage.flow := input_fifo[0].flow;
        pop_input();
        if skip_pending then skip_ahead := skip_ahead - 1; end;
        for t: slot_t do
          if !slots[t].used & isundefined(read_stage.slot) then read_stage.slot := t; end;
        end;
      end;
      read_stage.row := state_before[read_stage.flow];
      read_stage.pointers := pointers_before[read_stage.flow];
    end;

    -- A waiting follow-on skip becomes pending as the pending one issues. A
    -- new follow-on takes the pending place if it is free by now, else it
    -- waits. Either is posted behind the cells waiting at this edge.
    if skip_issued & again_waiting then
      skip_pending := true;
      skip_flow := again_flow;
      skip_ahead := input_count;
      for i := 0 to FIFO_DEPTH - 1 do
        if i < input_count then input_fifo[i].before_skip := true; end;
      end;
      again_waiting := false;
      undefine again_flow;
    end;
    if follow_on then
      if !skip_pending then
        skip_pending := true;
        skip_flow := written.flow;
        skip_ahead := input_count;
        for i := 0 to FIFO_DEPTH - 1 do
          if i < input_count then input_fifo[i].before_skip := true; end;
        end;
      else
        assert !again_waiting "follow-on skip met a full waiting register";
        again_waiting := true;
        again_flow := written.flow;
      end;
    end;

    -- phase B: the scanner reads one row, the egress one payload
    if !phase_a then
      if !skip_pending & expired(state_before[scan_flow]) then
        skip_pending := true;
        skip_flow := scan_flow;
        skip_ahead := input_count;
        for i := 0 to FIFO_DEPTH - 1 do
          if i < input_count then input_fifo[i].before_skip := true; end;
        end;
      end;

      if egress_ready & pointer_count > 0 then
        s := pointer_fifo[0];
        assert desc_count > 0 "payload read without a descriptor";
        assert slots[s].used & !isundefined(slots[s].flow) "payload read of an unwritten slot";
        assert slots[s].flow = descriptors[0].flow
               & slots[s].seq = (descriptors[0].first + egress_index) % SEQ_SPACE
          "slot holds another cell than the descriptor names";
        slots[s].used := false;
        undefine slots[s].flow;
        undefine slots[s].seq;
        for i := 0 to SLOTS - 2 do
          if i + 1 < pointer_count then pointer_fifo[i] := pointer_fifo[i + 1]; end;
        end;
        pointer_count := pointer_count - 1;
        undefine pointer_fifo[pointer_count];
        if egress_index + 1 = descriptors[0].count then
          for i := 0 to DESC_DEPTH - 2 do
            if i + 1 < desc_count then descriptors[i] := descriptors[i + 1]; end;
          end;
          desc_count := desc_count - 1;
          undefine descriptors[desc_count];
          egress_index := 0;
        else
          egress_index := egress_index + 1;
        end;
      end;
    end;

    -- arrival
    if arrival != 0 then
      offsets[1] := 0;
      offsets[2] := 1;
      offsets[3] := WINDOW;
      if ARRIVALS = 4 then offsets[4] := WINDOW - 1; end;
      c.flow := arrival_flow;
      c.seq := (shadow_row[arrival_flow].head + offsets[arrival]) % SEQ_SPACE;
      c.before_skip := false;
      input_fifo[input_count] := c;
      input_count := input_count + 1;
      if CELL_LIMIT != 0 then cells_sent := cells_sent + 1; end;
    end;

    if tick then now := now % TIME_VALUES + 1; end;

    for g: flow_t do normalize(g); end;
    phase_a := !phase_a;
  end;
end;

-- ownership
invariant "every slot has exactly one owner"
  forall s: slot_t do
    owners(s) = (slots[s].used ? 1 : 0)
  end;

invariant "input FIFO never overflows"
  input_count <= FIFO_DEPTH;

-- A skip that leaves cells behind a further gap has its follow-on skip on
-- the way to write-back, pending or waiting until the next skip of that flow
-- issues.
invariant "no follow-on skip is lost"
  forall f: flow_t do
    follow_owed[f] ->
      ((write_stage.valid & write_stage.flow = f & write_stage.result.again)
       | (skip_pending & skip_flow = f) | (again_waiting & again_flow = f))
  end;

-- deadlock: from every state the pipeline can drain with every slot free
liveness "idle reachable"
  input_count = 0 & !skip_pending & !again_waiting & !read_stage.valid & !write_stage.valid
  & !push_stage.valid & desc_count = 0 & free_count() = SLOTS;
