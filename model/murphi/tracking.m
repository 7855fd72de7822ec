-- sizes
const
  INDICES: 2;
  ROB_SLOTS: 2;
  LOG_RECORDS: 2;
  QUEUE_DEPTH: 3;
  EVENTS: 5;
  PASSES: 1;
  STOPS: 2;

-- design rules, false for the unfixed variant
  ORDER_EVERY_SLOT: true;
  STOP_MARKER: true;
  ECHO_INDEX: true;
  RESCAN_AFTER_REPLAY: true;

type
  index_t: 1..INDICES;
  index_field_t: 0..INDICES;
  version_t: 0..EVENTS;
  count_t: 0..EVENTS;
  slot_t: 0..ROB_SLOTS-1;
  age_t: 0..ROB_SLOTS-1;
  queue_count_t: 0..QUEUE_DEPTH;
  log_count_t: 0..LOG_RECORDS+1;

  phase_t: enum { tracking, pass, stop_pending, stop_drain, replay, finished };

  beat_t: record
    marker: boolean;
    index: index_t;
    version: version_t;
  end;

  entry_t: record
    valid: boolean;
    index: index_t;
    version: version_t;
  end;

  shipment_t: record
    valid: boolean;
    index: index_t;
    version: version_t;
    order: count_t;
    covered: version_t;
  end;

  slot_state_t: enum { free, requested, answered, completed };

  slot_rec_t: record
    state: slot_state_t;
    index: index_t;
    age: age_t;
    response_index: index_field_t;
    version: version_t;
    order: count_t;
    covered: version_t;
  end;

  memory_rec_t: record
    version: version_t;
    empty: boolean;
  end;

var
  phase: phase_t;
  passes: 0..PASSES;
  stops: 0..STOPS;
  events_left: count_t;

  memory: array[index_t] of memory_rec_t;
  queue: array[0..QUEUE_DEPTH-1] of beat_t;
  queue_count: queue_count_t;

  bitmap: array[index_t] of boolean;
  cache: entry_t;
  log: array[0..LOG_RECORDS-1] of index_t;
  log_count: log_count_t;
  tail_held: boolean;

  scan_pending: boolean;
  replay_scan: boolean;
  replay_next: log_count_t;
  harvested: array[index_t] of boolean;
  hit: shipment_t;
  rob: array[slot_t] of slot_rec_t;

  destination: array[index_t] of version_t;

-- reference state, not in the design
  set_version: array[index_t] of version_t;
  stop_version: array[index_t] of version_t;
  covered: array[index_t] of version_t;
  harvests: array[index_t] of count_t;
  shipments: array[index_t] of count_t;

function busy_slots(): age_t;
var
  count: 0..ROB_SLOTS;
begin
  count := 0;
  for s: slot_t do
    if rob[s].state != free then
      count := count + 1;
    end;
  end;
  return count;
end;

function harvest_idle(): boolean;
begin
  return !hit.valid & forall x: index_t do !harvested[x] end;
end;

function nothing_pending(): boolean;
begin
  return harvest_idle() & forall s: slot_t do rob[s].state = free end;
end;

-- intake queue
procedure push_beat(marker: boolean; index: index_t; version: version_t);
begin
  queue[queue_count].marker := marker;
  if !marker then
    queue[queue_count].index := index;
    queue[queue_count].version := version;
  end;
  queue_count := queue_count + 1;
end;

procedure pop_beat();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

-- stop takes effect
procedure take_stop();
begin
  for x: index_t do
    stop_version[x] := memory[x].version;
  end;
  phase := stop_drain;
  if STOP_MARKER then
    push_beat(true, 1, 0);
  else
    tail_held := true;
  end;
end;

-- bitmap read and clear of one index
procedure harvest_bit(x: index_t);
begin
  if bitmap[x] then
    bitmap[x] := false;
    harvested[x] := true;
    covered[x] := set_version[x];
  end;
end;

procedure ship(x: index_t; version: version_t; order: count_t; floor: version_t);
begin
  assert order = shipments[x] + 1 "per-entry order: a later shipment overtook an earlier one";
  assert version >= floor "stale shipment: older than the set its harvest cleared";
  destination[x] := version;
  shipments[x] := shipments[x] + 1;
end;

procedure free_slot(s: slot_t);
begin
  for t: slot_t do
    if rob[t].state != free & rob[t].age > rob[s].age then
      rob[t].age := rob[t].age - 1;
    end;
  end;
  undefine rob[s];
  rob[s].state := free;
end;

startstate "reset"
begin
  phase := tracking;
  passes := 0;
  stops := 0;
  events_left := EVENTS;
  for x: index_t do
    memory[x].version := 0;
    memory[x].empty := false;
    bitmap[x] := false;
    harvested[x] := false;
    destination[x] := 0;
    set_version[x] := 0;
    stop_version[x] := 0;
    undefine covered[x];
    harvests[x] := 0;
    shipments[x] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine cache;
  cache.valid := false;
  undefine log;
  log_count := 0;
  tail_held := false;
  scan_pending := false;
  replay_scan := false;
  replay_next := 0;
  undefine hit;
  hit.valid := false;
  for s: slot_t do
    undefine rob[s];
    rob[s].state := free;
  end;
end;

-- flow-table write, then the event
ruleset x: index_t; delete: boolean do
  rule "event"
    events_left > 0 & queue_count < QUEUE_DEPTH & phase != finished
  ==>
  begin
    memory[x].version := memory[x].version + 1;
    memory[x].empty := delete;
    push_beat(false, x, memory[x].version);
    events_left := events_left - 1;
  end;
end;

-- slice input queue head
rule "slice takes event"
  queue_count > 0 & !queue[0].marker
==>
var
  x: index_t;
begin
  x := queue[0].index;
  cache.valid := true;
  cache.index := x;
  cache.version := queue[0].version;
  bitmap[x] := true;
  set_version[x] := queue[0].version;
  if !tail_held & log_count <= LOG_RECORDS then
    if log_count < LOG_RECORDS then
      log[log_count] := x;
    else
      undefine log;
    end;
    log_count := log_count + 1;
  end;
  pop_beat();
end;

rule "slice takes stop marker"
  queue_count > 0 & queue[0].marker
==>
begin
  if phase != stop_drain | tail_held then
    error "stop marker not expected in this phase";
  end;
  tail_held := true;
  pop_beat();
end;

-- phase controller
rule "start pass"
  phase = tracking & passes < PASSES
==>
begin
  phase := pass;
  passes := passes + 1;
  undefine log;
  log_count := 0;
  scan_pending := true;
end;

rule "stop command"
  (phase = tracking | phase = pass) & stops < STOPS & queue_count < QUEUE_DEPTH
==>
begin
  stops := stops + 1;
  if phase = pass then
    phase := stop_pending;
  else
    take_stop();
  end;
end;

rule "pass ends"
  (phase = pass | phase = stop_pending) & !scan_pending & nothing_pending()
  & queue_count < QUEUE_DEPTH
==>
begin
  if phase = stop_pending then
    take_stop();
  else
    phase := tracking;
  end;
end;

rule "replay starts"
  phase = stop_drain & tail_held
==>
begin
  phase := replay;
  replay_next := 0;
  replay_scan := log_count > LOG_RECORDS;
  scan_pending := replay_scan;
end;

rule "replay ends"
  phase = replay & !scan_pending & nothing_pending()
  & (replay_scan | replay_next = log_count)
==>
begin
  for x: index_t do
    assert destination[x] >= stop_version[x] "lost set: replay ended without an event accepted before the stop";
  end;
  replay_scan := false;
  replay_next := 0;
  tail_held := false;
  if stops < STOPS then
    phase := tracking;
    if RESCAN_AFTER_REPLAY then
      undefine log;
      log_count := LOG_RECORDS + 1;
    end;
  else
    phase := finished;
    undefine log;
    log_count := 0;
  end;
end;

rule "finished"
  phase = finished
==>
begin
end;

-- harvester
rule "scan harvest"
  scan_pending & harvest_idle()
  & (phase = pass | phase = stop_pending | phase = replay)
==>
begin
  for x: index_t do
    harvest_bit(x);
  end;
  scan_pending := false;
end;

rule "replay harvest"
  phase = replay & !replay_scan & replay_next < log_count & harvest_idle()
==>
begin
  harvest_bit(log[replay_next]);
  replay_next := replay_next + 1;
end;

ruleset x: index_t do
  rule "cache read hit"
    harvested[x] & !hit.valid & cache.valid & cache.index = x
    & forall y: index_t do y >= x | !harvested[y] end
  ==>
  begin
    harvests[x] := harvests[x] + 1;
    hit.valid := true;
    hit.index := x;
    hit.version := cache.version;
    hit.order := harvests[x];
    hit.covered := covered[x];
    harvested[x] := false;
    undefine covered[x];
  end;

  rule "cache read miss"
    harvested[x] & !hit.valid & !(cache.valid & cache.index = x)
    & forall y: index_t do y >= x | !harvested[y] end
    & exists s: slot_t do rob[s].state = free end
  ==>
  var
    chosen: slot_t;
  begin
    for s: slot_t do
      if rob[s].state = free then
        chosen := s;
      end;
    end;
    harvests[x] := harvests[x] + 1;
    rob[chosen].age := busy_slots();
    rob[chosen].state := requested;
    rob[chosen].index := x;
    rob[chosen].order := harvests[x];
    rob[chosen].covered := covered[x];
    harvested[x] := false;
    undefine covered[x];
  end;
end;

-- flow-table memory and responses, any order
ruleset s: slot_t do
  rule "memory answers"
    rob[s].state = requested
  ==>
  begin
    if memory[rob[s].index].empty & !ECHO_INDEX then
      rob[s].response_index := 0;
    else
      rob[s].response_index := rob[s].index;
    end;
    rob[s].version := memory[rob[s].index].version;
    rob[s].state := answered;
  end;

  rule "response"
    rob[s].state = answered
  ==>
  begin
    if rob[s].response_index != rob[s].index then
      undefine rob[s].response_index;
      undefine rob[s].version;
      rob[s].state := requested;
    else
      rob[s].state := completed;
    end;
  end;
end;

-- lane
rule "ship hit"
  hit.valid
  & forall s: slot_t do
      rob[s].state = free | rob[s].index != hit.index
      | (!ORDER_EVERY_SLOT & rob[s].state = completed)
    end
==>
begin
  ship(hit.index, hit.version, hit.order, hit.covered);
  undefine hit;
  hit.valid := false;
end;

ruleset s: slot_t do
  rule "ship return"
    rob[s].state = completed
    & (!ORDER_EVERY_SLOT
       | forall t: slot_t do
           rob[t].state = free | rob[t].index != rob[s].index | rob[t].age >= rob[s].age
         end)
  ==>
  begin
    ship(rob[s].index, rob[s].version, rob[s].order, rob[s].covered);
    free_slot(s);
  end;
end;

invariant "no lost set"
  forall x: index_t do
    destination[x] = memory[x].version
    | bitmap[x]
    | harvested[x]
    | (hit.valid & hit.index = x)
    | (exists s: slot_t do rob[s].state != free & rob[s].index = x end)
    | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & !queue[i].marker & queue[i].index = x end)
  end;

liveness "replay can always finish"
  phase = finished;
