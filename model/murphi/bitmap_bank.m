-- sizes
const
  WORDS: 2;
  BITS: 1;
  BUFFER_ENTRIES: 4;
  HARVEST_ENTRIES: 2;
  HARVEST_WAIT: 16;
  DRAIN_CYCLES: 7;
  EVENT_WAIT: 8;
  CHECK_DRAIN: true;
  CHECK_EVENT_WAIT: true;

-- design rules, false for the unfixed variant
  HOLD_BUFFER_FOR_SKIP: true;
  BOUNDED_WAIT: true;
  URGENT_HOLDS_EVENTS: true;
  REPLAY_TURNS: true;
  REPLAY_FIRST: false;

type
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  bits_t: array[bit_t] of boolean;
  wait_t: 0..HARVEST_WAIT+DRAIN_CYCLES+1;
  event_wait_t: 0..EVENT_WAIT+1;
  buffer_count_t: 0..BUFFER_ENTRIES;
  event_choice_t: 0..WORDS*BITS;
  harvest_choice_t: 0..WORDS*(BITS+1);

  kind_t: enum { event_set, scan_harvest, replay_harvest };

  request_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    bit: bit_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    word: word_t;
    bit: bit_t;
    skip: boolean;
    expect: bits_t;
    read_data: bits_t;
    value: bits_t;
  end;

  entry_t: record
    word: word_t;
    data: bits_t;
  end;

  write_t: record
    valid: boolean;
    word: word_t;
    data: bits_t;
  end;

var
  macro: array[word_t] of bits_t;

  event_request: request_t;
  harvest_request: request_t;
  harvest_wait: wait_t;
  event_wait: event_wait_t;
  replay_turn: boolean;

  stage_a: op_t;
  stage_r: op_t;
  stage_m: op_t;
  stage_w: op_t;
  port_write: write_t;

  buffer: array[0..BUFFER_ENTRIES-1] of entry_t;
  buffer_count: buffer_count_t;

-- reference word values in issue order, not in the design
  truth: array[word_t] of bits_t;

function in_stages(w: word_t): boolean;
begin
  return (stage_a.valid & stage_a.word = w)
       | (stage_r.valid & stage_r.word = w)
       | (stage_m.valid & stage_m.word = w)
       | (stage_w.valid & stage_w.word = w);
end;

function in_buffer(w: word_t): boolean;
begin
  return exists i: 0..BUFFER_ENTRIES-1 do i < buffer_count & buffer[i].word = w end;
end;

function needs_read(request: request_t): boolean;
begin
  return !in_stages(request.word) & !in_buffer(request.word);
end;

-- words in flight that will take a new buffer entry at W
function entries_claimed(): buffer_count_t;
var
  count: 0..WORDS;
begin
  count := 0;
  for w: word_t do
    if in_stages(w) & !in_buffer(w) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- the entries past HARVEST_ENTRIES are kept for events
function admitted(request: request_t): boolean;
begin
  if request.kind = event_set then
    return !needs_read(request) | buffer_count + entries_claimed() < BUFFER_ENTRIES;
  else
    return !needs_read(request) | buffer_count + entries_claimed() < HARVEST_ENTRIES;
  end;
end;

-- a buffered word that no op in flight or waiting names, so the port owes it a write
function write_owed(): boolean;
begin
  return exists i: 0..BUFFER_ENTRIES-1 do
    i < buffer_count & !in_stages(buffer[i].word)
    & !(event_request.valid & event_request.word = buffer[i].word)
    & !(harvest_request.valid & harvest_request.word = buffer[i].word)
  end;
end;

function merge(kind: kind_t; bit: bit_t; base: bits_t): bits_t;
var
  result: bits_t;
begin
  result := base;
  if kind = event_set then
    result[bit] := true;
  elsif kind = replay_harvest then
    result[bit] := false;
  else
    for b: bit_t do
      result[b] := false;
    end;
  end;
  return result;
end;

function buffered(w: word_t): bits_t;
var
  data: bits_t;
begin
  for i := 0 to BUFFER_ENTRIES - 1 do
    if i < buffer_count & buffer[i].word = w then
      data := buffer[i].data;
    end;
  end;
  return data;
end;

function decode_event(choice: event_choice_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := choice > 0;
  if choice > 0 then
    request.kind := event_set;
    request.word := (choice - 1) / BITS;
    request.bit := (choice - 1) % BITS;
  end;
  return request;
end;

function decode_harvest(choice: harvest_choice_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := choice > 0;
  if choice > 0 & choice <= WORDS then
    request.kind := scan_harvest;
    request.word := choice - 1;
  elsif choice > WORDS then
    request.kind := replay_harvest;
    request.word := (choice - WORDS - 1) / BITS;
    request.bit := (choice - WORDS - 1) % BITS;
  end;
  return request;
end;

function issue(request: request_t; skip: boolean): op_t;
var
  op: op_t;
begin
  undefine op;
  op.valid := true;
  op.kind := request.kind;
  op.word := request.word;
  if request.kind != scan_harvest then
    op.bit := request.bit;
  end;
  op.skip := skip;
  op.expect := truth[request.word];
  return op;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

startstate "reset"
begin
  for w: word_t do
    for b: bit_t do
      macro[w][b] := false;
      truth[w][b] := false;
    end;
  end;
  undefine event_request;
  event_request.valid := false;
  undefine harvest_request;
  harvest_request.valid := false;
  harvest_wait := 0;
  event_wait := 0;
  replay_turn := false;
  clear_op(stage_a);
  clear_op(stage_r);
  clear_op(stage_m);
  clear_op(stage_w);
  undefine port_write;
  port_write.valid := false;
  undefine buffer;
  buffer_count := 0;
end;

ruleset event_choice: event_choice_t; harvest_choice: harvest_choice_t do
  rule "clock"
    (event_choice = 0 | !event_request.valid)
    & (harvest_choice = 0 | !harvest_request.valid)
  ==>
  var
    base: bits_t;
    merged: bits_t;
    next_a: op_t;
    next_write: write_t;
    urgent: boolean;
    port_busy: boolean;
    issued_word: word_t;
    issued: boolean;
    grant: 0..BUFFER_ENTRIES;
    found: boolean;
    event_ready: boolean;
    replay_waits: boolean;
  begin
    -- new requests at the slice input and the harvester
    if !event_request.valid then
      event_request := decode_event(event_choice);
    end;
    if !harvest_request.valid then
      harvest_request := decode_harvest(harvest_choice);
    end;

    -- merge at M, forwarding newest first
    if stage_m.valid then
      if stage_w.valid & stage_w.word = stage_m.word then
        base := stage_w.value;
      elsif in_buffer(stage_m.word) then
        base := buffered(stage_m.word);
      elsif !stage_m.skip then
        base := stage_m.read_data;
      else
        error "skipped read found no word to forward";
      end;
      assert base = stage_m.expect "merge base is not the word in issue order";
      merged := merge(stage_m.kind, stage_m.bit, base);
    end;

    -- macro access at A
    if port_write.valid then
      assert !(stage_a.valid & !stage_a.skip) "two accesses on one port";
      macro[port_write.word] := port_write.data;
    end;
    if stage_a.valid & !stage_a.skip then
      stage_a.read_data := macro[stage_a.word];
    end;

    -- issue at I
    clear_op(next_a);
    port_busy := false;
    issued := false;
    urgent := BOUNDED_WAIT & harvest_request.valid & harvest_wait >= HARVEST_WAIT;
    event_ready := event_request.valid & admitted(event_request);
    replay_waits := REPLAY_TURNS & harvest_request.valid & harvest_request.kind = replay_harvest
                    & admitted(harvest_request);
    if urgent & admitted(harvest_request) then
      next_a := issue(harvest_request, !needs_read(harvest_request));
      port_busy := needs_read(harvest_request);
      issued := true;
    elsif replay_waits & (!event_ready | replay_turn | REPLAY_FIRST) then
      -- a replay op that must read while a write is owed leaves the port to the write
      if !needs_read(harvest_request) | !write_owed() then
        next_a := issue(harvest_request, !needs_read(harvest_request));
        port_busy := needs_read(harvest_request);
        issued := true;
      end;
    elsif event_request.valid & admitted(event_request)
          & !(URGENT_HOLDS_EVENTS & urgent) then
      next_a := issue(event_request, !needs_read(event_request));
      port_busy := needs_read(event_request);
      issued := true;
    elsif harvest_request.valid & admitted(harvest_request) & !needs_read(harvest_request) then
      next_a := issue(harvest_request, true);
      issued := true;
    end;

    if event_ready & replay_waits & !urgent then
      replay_turn := !replay_turn;
    end;

    -- buffered write, oldest eligible entry
    undefine next_write;
    next_write.valid := false;
    grant := BUFFER_ENTRIES;
    if !port_busy then
      found := false;
      for i := 0 to BUFFER_ENTRIES - 1 do
        if !found & i < buffer_count then
          if !HOLD_BUFFER_FOR_SKIP
             | !(in_stages(buffer[i].word) | (issued & next_a.word = buffer[i].word)) then
            found := true;
            grant := i;
          end;
        end;
      end;
      if found then
        next_write.valid := true;
        next_write.word := buffer[grant].word;
        next_write.data := buffer[grant].data;
        port_busy := true;
      end;
    end;

    -- harvest read last
    if !issued & harvest_request.valid & admitted(harvest_request) & !port_busy then
      next_a := issue(harvest_request, false);
      issued := true;
    end;

    -- reference update and request bookkeeping
    if issued then
      truth[next_a.word] := merge(next_a.kind, next_a.bit, truth[next_a.word]);
      if next_a.kind = event_set then
        undefine event_request;
        event_request.valid := false;
      else
        undefine harvest_request;
        harvest_request.valid := false;
      end;
    end;
    if harvest_request.valid then
      if harvest_wait <= HARVEST_WAIT + DRAIN_CYCLES then
        harvest_wait := harvest_wait + 1;
      end;
    else
      harvest_wait := 0;
    end;
    if CHECK_EVENT_WAIT & event_request.valid then
      if event_wait <= EVENT_WAIT then
        event_wait := event_wait + 1;
      end;
    else
      event_wait := 0;
    end;

    -- buffer: free the granted entry, then take W
    if grant < BUFFER_ENTRIES then
      for i := 0 to BUFFER_ENTRIES - 2 do
        if i >= grant then
          buffer[i] := buffer[i + 1];
        end;
      end;
      undefine buffer[BUFFER_ENTRIES - 1];
      buffer_count := buffer_count - 1;
    end;
    if stage_w.valid then
      found := false;
      for i := 0 to BUFFER_ENTRIES - 1 do
        if i < buffer_count & buffer[i].word = stage_w.word then
          buffer[i].data := stage_w.value;
          found := true;
        end;
      end;
      if !found then
        assert buffer_count < BUFFER_ENTRIES "write-back buffer overflow";
        buffer[buffer_count].word := stage_w.word;
        buffer[buffer_count].data := stage_w.value;
        buffer_count := buffer_count + 1;
      end;
    end;

    -- advance
    stage_w := stage_m;
    if stage_w.valid then
      stage_w.value := merged;
      undefine stage_w.read_data;
    end;
    stage_m := stage_r;
    stage_r := stage_a;
    stage_a := next_a;
    port_write := next_write;
  end;
end;

invariant "harvest wait bounded"
  harvest_wait <= HARVEST_WAIT + DRAIN_CYCLES;

invariant "event wait bounded"
  event_wait <= EVENT_WAIT;

invariant "idle word holds its value"
  forall w: word_t do
    in_stages(w)
    | (exists i: 0..BUFFER_ENTRIES-1 do
         i < buffer_count & buffer[i].word = w & buffer[i].data = truth[w]
       end)
    | (!in_buffer(w) & port_write.valid & port_write.word = w & port_write.data = truth[w])
    | (!in_buffer(w) & !(port_write.valid & port_write.word = w) & macro[w] = truth[w])
  end;

liveness "bank can drain"
  !CHECK_DRAIN
  | !event_request.valid & !harvest_request.valid
  & !stage_a.valid & !stage_r.valid & !stage_m.valid & !stage_w.valid
  & !port_write.valid & buffer_count = 0;
