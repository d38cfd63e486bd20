-- Hron-RSQ resequencing and credit rules, one slice, at message level.
--
-- Left out: the update pipeline (every cell and skip is one atomic step, and
-- a follow-on skip is posted in a step of its own), counters, skip_enable = 0,
-- TIMEOUT writes, resets after init, MBIST and the egress beat split. The
-- distributor and the input FIFO are one link with one credit pool. Sizes are 5-bit sequence numbers, W = 4, four slots with a
-- reserve of one, two credits and two descriptors. Time advances in cell
-- times, a flow sends at most one cell per tick and the egress takes at least
-- one cell in every tick that has one waiting. With two flows a sender stays
-- within three of its head, so traffic running on through a timeout and
-- follow-on skips are checked with one flow only.

const
  SLOTS: 4;
  RESERVE: 1;
  SEQ_SPACE: 32;
  TAG_SPACE: 64;
  WINDOW: 4;
  LATE_LIMIT: 16;
  CREDITS: 2;
  DESC_DEPTH: 2;

  -- Two runs share this file. In the two-flow run a sender stays within
  -- SENDER_LEAD of its flow's head, the fabric never copies a cell and the
  -- timeout is short. The one-flow run (the Makefile edits these four
  -- lines) lets traffic run on through a long timeout and copies cells.
  FLOWS: 2;
  DUPLICATES: false;
  SENDER_LEAD: 3;
  TIMEOUT: 1;

  -- A sender waits while FABRIC_SPAN - 1 of its cells past the newest one
  -- that reached the slice are still out, and the fabric delivers or loses
  -- a cell before the sender is FABRIC_SPAN past it.
  FABRIC_SPAN: 3;

  -- Ticks are cell times. A flow that has timed out is skipped at most
  -- SCAN_DELAY ticks later, which stands for the scan round and the skip issue.
  -- Its follow-on skip may come one tick after that.
  SCAN_DELAY: 1;
  SCAN_DEADLINE: TIMEOUT + SCAN_DELAY + 1;
  AGE_MAX: SCAN_DEADLINE + 1;

type
  flow_t: scalarset(FLOWS);
  slot_t: scalarset(SLOTS);
  seq_t: 0..SEQ_SPACE - 1;
  lane_t: 0..WINDOW - 1;
  run_t: 1..WINDOW;
  span_t: 1..FABRIC_SPAN;

  -- A tag is the sender's sequence number with one more bit above the
  -- 12 (here 5) that the cell carries. Only the checks look at that bit.
  tag_t: 0..TAG_SPACE - 1;

  -- age 0 is "not running", otherwise ticks since it started plus one
  age_t: 0..AGE_MAX;

  cell_t: record
    flow: flow_t;
    tag: tag_t;
  end;

  row_t: record
    head: tag_t;
    bitmap: array [lane_t] of boolean;
    overrun: boolean;
    age: age_t;
  end;

  slot_state_t: enum { FREE, BUFFERED, EGRESS };

  slot_entry_t: record
    state: slot_state_t;
    data: cell_t;
  end;

  descriptor_t: record
    flow: flow_t;
    first: seq_t;
    count: run_t;
  end;

var
  -- sender and fabric
  next_tag: array [flow_t] of tag_t;
  arrival_lag: array [flow_t] of 0..FABRIC_SPAN;
  in_fabric: array [flow_t] of array [span_t] of boolean;
  credits: 0..CREDITS;

  -- slice input
  ready: boolean;
  input_fifo: array [0..CREDITS - 1] of cell_t;
  input_count: 0..CREDITS;

  -- flow state and pointers
  rows: array [flow_t] of row_t;
  pointers: array [flow_t] of array [lane_t] of slot_t;
  slots: array [slot_t] of slot_entry_t;

  -- skip request
  skip_pending: boolean;
  skip_flow: flow_t;
  skip_ahead: 0..CREDITS;

  -- follow-on skip: posted at the skip's write-back, or held in its own
  -- register while another skip is pending
  follow_due: boolean;
  follow_flow: flow_t;
  again_waiting: boolean;
  again_flow: flow_t;

  -- release and egress
  pointer_fifo: array [0..SLOTS - 1] of slot_t;
  pointer_count: 0..SLOTS;
  descriptors: array [0..DESC_DEPTH - 1] of descriptor_t;
  desc_count: 0..DESC_DEPTH;
  egress_index: 0..WINDOW - 1;
  egress_sent: boolean;

  -- checks only
  last_sent: array [flow_t] of tag_t;
  follow_owed: array [flow_t] of boolean;

function seq_of(tag: tag_t): seq_t;
begin
  return tag % SEQ_SPACE;
end;

function lane_of(tag: tag_t): lane_t;
begin
  return tag % WINDOW;
end;

function free_count(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if slots[s].state = FREE then n := n + 1; end;
  end;
  return n;
end;

function buffered_count(): 0..SLOTS * FLOWS;
var n: 0..SLOTS * FLOWS;
begin
  n := 0;
  for f: flow_t do
    for i: lane_t do
      if rows[f].bitmap[i] then n := n + 1; end;
    end;
  end;
  return n;
end;

function owners(s: slot_t): 0..FLOWS * WINDOW + SLOTS;
var n: 0..FLOWS * WINDOW + SLOTS;
begin
  n := 0;
  for f: flow_t do
    for i: lane_t do
      if !isundefined(pointers[f][i]) then
        if pointers[f][i] = s then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to SLOTS - 1 do
    if i < pointer_count then
      if pointer_fifo[i] = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function descriptor_cells(): 0..DESC_DEPTH * WINDOW;
var n: 0..DESC_DEPTH * WINDOW;
begin
  n := 0;
  for i := 0 to DESC_DEPTH - 1 do
    if i < desc_count then n := n + descriptors[i].count; end;
  end;
  return n - egress_index;
end;

function first_free(): slot_t;
begin
  for s: slot_t do
    if slots[s].state = FREE then return s; end;
  end;
  error "no free slot";
end;

function bitmap_empty(f: flow_t): boolean;
begin
  return forall i: lane_t do !rows[f].bitmap[i] end;
end;

function in_resync(f: flow_t): boolean;
begin
  return rows[f].overrun & rows[f].age = 0 & bitmap_empty(f);
end;

function expired(f: flow_t): boolean;
begin
  return rows[f].age != 0 & rows[f].age - 1 >= TIMEOUT;
end;

function stalled(): boolean;
begin
  return desc_count = DESC_DEPTH & (input_count > 0 | skip_pending);
end;

-- oldest cell of flow f still in the fabric or the input FIFO, as a distance
-- back from the sender
function flight_span(f: flow_t): 0..TAG_SPACE - 1;
var span: 0..TAG_SPACE - 1;
begin
  span := 0;
  for d: span_t do
    if in_fabric[f][d] then span := d; end;
  end;
  for i := 0 to CREDITS - 1 do
    if i < input_count & input_fifo[i].flow = f then
      if (next_tag[f] + TAG_SPACE - input_fifo[i].tag) % TAG_SPACE > span then
        span := (next_tag[f] + TAG_SPACE - input_fifo[i].tag) % TAG_SPACE;
      end;
    end;
  end;
  return span;
end;

procedure take_slot(c: cell_t; var s: slot_t);
begin
  s := first_free();
  slots[s].state := BUFFERED;
  slots[s].data := c;
end;

-- Push the run at the head of flow f to the egress FIFOs and move the window.
-- bitmap[0] must be set on entry, so the run is at least one cell.
procedure release_run(f: flow_t);
var run: 0..WINDOW; lane: lane_t;
begin
  run := 0;
  while run < WINDOW & rows[f].bitmap[run] do
    run := run + 1;
  end;

  assert desc_count < DESC_DEPTH "descriptor pushed into a full FIFO";
  descriptors[desc_count].flow := f;
  descriptors[desc_count].first := seq_of(rows[f].head);
  descriptors[desc_count].count := run;
  desc_count := desc_count + 1;

  for i := 0 to WINDOW - 1 do
    if i < run then
      lane := lane_of((rows[f].head + i) % TAG_SPACE);
      assert !isundefined(pointers[f][lane]) "released lane holds no pointer";
      assert pointer_count < SLOTS "pointer FIFO overflow";
      pointer_fifo[pointer_count] := pointers[f][lane];
      pointer_count := pointer_count + 1;
      slots[pointers[f][lane]].state := EGRESS;
      undefine pointers[f][lane];
    end;
  end;

  rows[f].head := (rows[f].head + run) % TAG_SPACE;
  for i := 0 to WINDOW - 1 do
    if i + run < WINDOW then
      rows[f].bitmap[i] := rows[f].bitmap[i + run];
    else
      rows[f].bitmap[i] := false;
    end;
  end;
end;

procedure arrive(c: cell_t);
var f: flow_t; o: seq_t; distance: tag_t; run_released: boolean; s: slot_t;
begin
  f := c.flow;
  o := (seq_of(c.tag) + SEQ_SPACE - seq_of(rows[f].head)) % SEQ_SPACE;

  -- A cell behind the head is at most FABRIC_SPAN old. A cell further ahead
  -- than the late limit means the timeout let the sender run away.
  distance := (c.tag + TAG_SPACE - rows[f].head) % TAG_SPACE;
  assert distance < LATE_LIMIT | distance >= TAG_SPACE - FABRIC_SPAN
    "cell ahead of the head reached the late limit";

  if (next_tag[f] + TAG_SPACE - c.tag) % TAG_SPACE < arrival_lag[f] then
    arrival_lag[f] := (next_tag[f] + TAG_SPACE - c.tag) % TAG_SPACE;
  end;

  -- resynchronization
  if in_resync(f) then
    if o < LATE_LIMIT & free_count() > 0 then
      take_slot(c, s);
      rows[f].head := c.tag;
      pointers[f][lane_of(c.tag)] := s;
      rows[f].bitmap[0] := true;
      release_run(f);
      rows[f].overrun := false;
    end;
    return;
  end;

  -- drops
  if o >= LATE_LIMIT then return; end;
  if o >= WINDOW then
    rows[f].overrun := true;
    if rows[f].age = 0 then rows[f].age := 1; end;
    return;
  end;
  if rows[f].bitmap[o] then return; end;
  if free_count() = 0 | (o != 0 & free_count() <= RESERVE) then
    assert o != 0 | exists t: slot_t do slots[t].state = EGRESS end
      "head cell found every slot held by out-of-order cells";
    return;
  end;

  -- accept
  take_slot(c, s);
  assert isundefined(pointers[f][lane_of(c.tag)]) "pointer lane already in use";
  pointers[f][lane_of(c.tag)] := s;
  rows[f].bitmap[o] := true;
  run_released := (o = 0);
  if run_released then release_run(f); end;

  -- age after the update
  if !bitmap_empty(f) then
    if run_released | rows[f].age = 0 then rows[f].age := 1; end;
  elsif !rows[f].overrun then
    rows[f].age := 0;
  end;
end;

procedure skip(f: flow_t);
var k: 0..WINDOW;
begin
  if !expired(f) then return; end;

  if bitmap_empty(f) then
    assert rows[f].overrun "age running on an empty window without overrun";
    rows[f].age := 0;
    return;
  end;

  k := 0;
  while !rows[f].bitmap[k] do
    k := k + 1;
  end;
  rows[f].head := (rows[f].head + k) % TAG_SPACE;
  for i := 0 to WINDOW - 1 do
    if i + k < WINDOW then
      rows[f].bitmap[i] := rows[f].bitmap[i + k];
    else
      rows[f].bitmap[i] := false;
    end;
  end;
  release_run(f);

  -- Cells behind a further gap keep the expired age, and the next skip of
  -- the flow is posted from the write-back.
  if bitmap_empty(f) then
    rows[f].age := 0;
  else
    follow_due := true;
    follow_flow := f;
    follow_owed[f] := true;
  end;
end;

procedure return_credit();
begin
  assert credits < CREDITS "credit returned to a sender that holds them all";
  credits := credits + 1;
end;

-- The time base freezes while the update pipeline is held, and a flow
-- cannot age past its scan deadline, or one tick more while its follow-on
-- skip is owed. No tick falls between a skip and its write-back. The egress
-- takes at least one cell in every tick that has one waiting.
function tick_allowed(): boolean;
begin
  return !stalled() & !follow_due
    & forall f: flow_t do rows[f].age < (follow_owed[f] ? AGE_MAX : SCAN_DEADLINE) end
    & (desc_count = 0 | egress_sent);
end;

procedure advance_time();
begin
  egress_sent := false;
  for f: flow_t do
    if rows[f].age != 0 then rows[f].age := rows[f].age + 1; end;
  end;
end;

-- The rules only use tag differences and lanes (tag mod WINDOW), so every
-- flow is moved back to a head in 0..WINDOW-1. This keeps one copy of each
-- state instead of one per window position.
procedure normalize(f: flow_t);
var delta: tag_t;
begin
  delta := rows[f].head - rows[f].head % WINDOW;
  if delta = 0 then return; end;

  rows[f].head := (rows[f].head + TAG_SPACE - delta) % TAG_SPACE;
  next_tag[f] := (next_tag[f] + TAG_SPACE - delta) % TAG_SPACE;
  last_sent[f] := (last_sent[f] + TAG_SPACE - delta) % TAG_SPACE;
  for i := 0 to CREDITS - 1 do
    if i < input_count then
      if input_fifo[i].flow = f then
        input_fifo[i].tag := (input_fifo[i].tag + TAG_SPACE - delta) % TAG_SPACE;
      end;
    end;
  end;
  for s: slot_t do
    if slots[s].state != FREE then
      if slots[s].data.flow = f then
        slots[s].data.tag := (slots[s].data.tag + TAG_SPACE - delta) % TAG_SPACE;
      end;
    end;
  end;
  for i := 0 to DESC_DEPTH - 1 do
    if i < desc_count then
      if descriptors[i].flow = f then
        descriptors[i].first := (descriptors[i].first + SEQ_SPACE - delta % SEQ_SPACE) % SEQ_SPACE;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for f: flow_t do
    next_tag[f] := 0;
    arrival_lag[f] := 1;
    for d: span_t do in_fabric[f][d] := false; end;
    rows[f].head := 0;
    for i: lane_t do rows[f].bitmap[i] := false; end;
    rows[f].overrun := false;
    rows[f].age := 0;
    undefine pointers[f];
    last_sent[f] := TAG_SPACE - 1;
    follow_owed[f] := false;
  end;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].data;
  end;
  credits := 0;
  ready := false;
  undefine input_fifo;
  input_count := 0;
  skip_pending := false;
  undefine skip_flow;
  skip_ahead := 0;
  follow_due := false;
  undefine follow_flow;
  again_waiting := false;
  undefine again_flow;
  undefine pointer_fifo;
  pointer_count := 0;
  undefine descriptors;
  desc_count := 0;
  egress_index := 0;
  egress_sent := false;
end;

-- init engine
rule "init done"
  !ready
==>
begin
  ready := true;
  credits := CREDITS;
end;

-- sender and fabric
rule "tick"
  tick_allowed()
==>
begin
  advance_time();
end;

-- A flow sends at most one cell per tick.
ruleset f: flow_t do
  rule "tick and send"
    tick_allowed() & arrival_lag[f] < FABRIC_SPAN & flight_span(f) < FABRIC_SPAN
    & (next_tag[f] + TAG_SPACE - rows[f].head) % TAG_SPACE < SENDER_LEAD
  ==>
  begin
    advance_time();
    for d := FABRIC_SPAN to 2 by -1 do
      in_fabric[f][d] := in_fabric[f][d - 1];
    end;
    in_fabric[f][1] := true;
    next_tag[f] := (next_tag[f] + 1) % TAG_SPACE;
    arrival_lag[f] := arrival_lag[f] + 1;
  end;

  ruleset d: span_t do
    rule "lose"
      in_fabric[f][d]
    ==>
    begin
      in_fabric[f][d] := false;
    end;

    rule "link"
      in_fabric[f][d] & credits > 0
    ==>
    begin
      assert ready "cell arrived while the slice initializes";
      assert input_count < CREDITS "cell arrived at a full input FIFO";
      credits := credits - 1;
      in_fabric[f][d] := false;
      input_fifo[input_count].flow := f;
      input_fifo[input_count].tag := (next_tag[f] + TAG_SPACE - d) % TAG_SPACE;
      input_count := input_count + 1;
    end;

    -- The cell is delivered but a copy stays in the fabric.
    rule "link duplicate"
      DUPLICATES & in_fabric[f][d] & credits > 0
    ==>
    begin
      assert ready "cell arrived while the slice initializes";
      assert input_count < CREDITS "cell arrived at a full input FIFO";
      credits := credits - 1;
      input_fifo[input_count].flow := f;
      input_fifo[input_count].tag := (next_tag[f] + TAG_SPACE - d) % TAG_SPACE;
      input_count := input_count + 1;
    end;

    -- A sop beat with a credit but without its second beat. The distributor
    -- drops the cell and returns the credit.
    rule "link truncated"
      in_fabric[f][d] & credits > 0
    ==>
    begin
      credits := credits - 1;
      in_fabric[f][d] := false;
      return_credit();
    end;
  end;
end;

-- A sop beat while the distributor counts no credit at the sender is
-- dropped, and no credit goes back for it.
rule "stray sop"
  credits = 0
==>
begin
end;

-- slice updates
rule "cell update"
  ready & input_count > 0 & !(skip_pending & skip_ahead = 0) & desc_count < DESC_DEPTH & !follow_due
==>
var c: cell_t;
begin
  c := input_fifo[0];
  for i := 0 to CREDITS - 2 do
    if i + 1 < input_count then input_fifo[i] := input_fifo[i + 1]; end;
  end;
  input_count := input_count - 1;
  undefine input_fifo[input_count];
  return_credit();
  if skip_pending then skip_ahead := skip_ahead - 1; end;
  arrive(c);
  normalize(c.flow);
end;

ruleset f: flow_t do
  rule "scan"
    ready & !skip_pending & expired(f)
  ==>
  begin
    skip_pending := true;
    skip_flow := f;
    skip_ahead := input_count;
  end;
end;

rule "skip update"
  skip_pending & skip_ahead = 0 & desc_count < DESC_DEPTH & !follow_due
==>
var f: flow_t;
begin
  f := skip_flow;
  skip_pending := false;
  undefine skip_flow;
  skip_ahead := 0;

  -- a waiting follow-on skip becomes pending as this one issues
  if again_waiting then
    skip_pending := true;
    skip_flow := again_flow;
    skip_ahead := input_count;
    again_waiting := false;
    undefine again_flow;
  end;

  follow_owed[f] := false;
  skip(f);
  normalize(f);
end;

-- The scanner may post another skip between a skip and its write-back. A
-- follow-on skip that meets it waits in its own register.
rule "follow-on"
  follow_due
==>
begin
  if !skip_pending then
    skip_pending := true;
    skip_flow := follow_flow;
    skip_ahead := input_count;
  else
    assert !again_waiting "follow-on skip met a full waiting register";
    again_waiting := true;
    again_flow := follow_flow;
  end;
  follow_due := false;
  undefine follow_flow;
end;

-- egress
rule "egress"
  desc_count > 0
==>
var s: slot_t; c: cell_t; step: tag_t;
begin
  assert pointer_count > 0 "descriptor without pointers";
  s := pointer_fifo[0];
  assert slots[s].state = EGRESS "payload read of a slot not in egress";
  c := slots[s].data;
  assert c.flow = descriptors[0].flow & seq_of(c.tag) = (descriptors[0].first + egress_index) % SEQ_SPACE
    "slot holds another cell than the descriptor names";

  step := (c.tag + TAG_SPACE - last_sent[c.flow]) % TAG_SPACE;
  assert step >= 1 & step < SEQ_SPACE "flow sent out of order or twice";
  last_sent[c.flow] := c.tag;
  egress_sent := true;

  slots[s].state := FREE;
  undefine slots[s].data;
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

-- ownership
invariant "every slot has exactly one owner"
  forall s: slot_t do
    owners(s) = (slots[s].state = FREE ? 0 : 1)
    & (slots[s].state = EGRESS -> exists i: 0..SLOTS - 1 do i < pointer_count & pointer_fifo[i] = s end)
  end;

invariant "no slot leaks"
  free_count() + buffered_count() + pointer_count = SLOTS;

invariant "pointer table matches the bitmaps"
  forall f: flow_t do forall i: lane_t do
    !rows[f].bitmap[i] = isundefined(pointers[f][lane_of((rows[f].head + i) % TAG_SPACE)])
    & (rows[f].bitmap[i] ->
         slots[pointers[f][lane_of((rows[f].head + i) % TAG_SPACE)]].state = BUFFERED
         & slots[pointers[f][lane_of((rows[f].head + i) % TAG_SPACE)]].data.flow = f
         & slots[pointers[f][lane_of((rows[f].head + i) % TAG_SPACE)]].data.tag = (rows[f].head + i) % TAG_SPACE)
  end end;

invariant "head bit never stored"
  forall f: flow_t do !rows[f].bitmap[0] end;

invariant "out-of-order cells leave the reserve free"
  buffered_count() <= SLOTS - RESERVE;

invariant "descriptors cover the pointer FIFO"
  descriptor_cells() = pointer_count;

-- A skip that leaves cells behind a further gap has its follow-on skip due,
-- pending or waiting until the next skip of that flow issues.
invariant "no follow-on skip is lost"
  forall f: flow_t do
    follow_owed[f] ->
      ((follow_due & follow_flow = f) | (skip_pending & skip_flow = f) | (again_waiting & again_flow = f))
  end;

-- credits
invariant "every credit is accounted for"
  credits + input_count = (ready ? CREDITS : 0);

-- deadlock: from every state the slice can drain with all credits home
liveness "quiescent reachable"
  ready & input_count = 0 & !skip_pending & !follow_due & desc_count = 0
  & free_count() = SLOTS & credits = CREDITS
  & forall f: flow_t do forall d: span_t do !in_fabric[f][d] end end;
