package fme_ref_pkg;

  localparam int MAX_SLICES = 4;
  localparam int ENTRY_W = 128;
  localparam int INDEX_W = 18;
  localparam int CREDITS = 16;
  localparam int PACKET_BEATS = 16;

  localparam bit [1:0] OP_EMPTY = 2'd0;
  localparam bit [1:0] OP_LEARN = 2'd1;
  localparam bit [1:0] OP_AGE = 2'd2;
  localparam bit [1:0] OP_DELETE = 2'd3;

  // register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_STATUS = 8'h04;
  localparam bit [7:0] REG_CONTROL = 8'h10;
  localparam bit [7:0] REG_COMMAND = 8'h14;
  localparam bit [7:0] REG_PHASE = 8'h18;
  localparam bit [7:0] REG_EPOCH = 8'h1C;
  localparam bit [7:0] REG_EVENT_COUNT = 8'h20;
  localparam bit [7:0] REG_SHIP_COUNT = 8'h24;
  localparam bit [7:0] REG_MISS_COUNT = 8'h28;
  localparam bit [7:0] REG_DROP_COUNT = 8'h2C;
  localparam bit [7:0] REG_PASS_COUNT = 8'h30;
  localparam bit [7:0] REG_REPLAY_COUNT = 8'h34;
  localparam bit [31:0] ID_VALUE = 32'h4D46_4D45;
  localparam bit [31:0] IDCODE_VALUE = 32'h0F4E_0001;

  localparam bit [2:0] PHASE_IDLE = 3'd0;
  localparam bit [2:0] PHASE_TRACKING = 3'd1;
  localparam bit [2:0] PHASE_PASS = 3'd2;
  localparam bit [2:0] PHASE_STOP_PENDING = 3'd3;
  localparam bit [2:0] PHASE_STOP_DRAIN = 3'd4;
  localparam bit [2:0] PHASE_REPLAY = 3'd5;

  // serial 0 in the payload is the table's initial content, and the top two values mark injected faults
  localparam int SERIAL_LO = 76;
  localparam bit [31:0] SERIAL_WRONG_INDEX = 32'hFFFF_FFFF;
  localparam bit [31:0] SERIAL_STRAY = 32'hFFFF_FFFE;

  // an event accepted this many cycles earlier has reached its bitmap word and its cache slot
  localparam longint SETTLE_CYCLES = 256;

  typedef bit [ENTRY_W-1:0] entry_t;

  typedef struct {
    int     index;
    int     serial;
    longint cycle;
  } change_t;

  typedef struct {
    longint first;
    longint last;
  } span_t;

  function automatic int entry_index(entry_t word);
    return int'(word[125:108]);
  endfunction

  function automatic bit [1:0] entry_state(entry_t word);
    return word[127:126];
  endfunction

  function automatic int entry_serial(entry_t word);
    return int'(word[SERIAL_LO +: 32]);
  endfunction

  function automatic string phase_name(bit [2:0] phase);
    case (phase)
      PHASE_IDLE: return "idle";
      PHASE_TRACKING: return "tracking";
      PHASE_PASS: return "pass";
      PHASE_STOP_PENDING: return "stop pending";
      PHASE_STOP_DRAIN: return "stop drain";
      PHASE_REPLAY: return "replay";
      default: return $sformatf("code %0d", phase);
    endcase
  endfunction

  class fme_ref;

    // slices of the design as built, and what follows from them
    int slices;
    int banks;
    int cache_macros;
    int logs;
    int log_records;
    int cache_slots;

    int errors;
    int error_limit = 40;

    // flow table, the truth
    entry_t history[int];
    int     latest[int];
    bit     stored_empty[int];
    int     next_serial;

    // cache slots as events leave them
    entry_t slot_word[int];
    longint slot_cycle[int];

    // destination, applying shipments in order
    entry_t dest[int];
    int     shipped_serial[int];

    // changes recorded since the last core reset or bist
    change_t changes[$];
    int      tracked_serial[int];
    span_t   held[$];

    // log window, opened by a core reset or a pass start and by nothing else
    int      window_appends[MAX_SLICES];
    int      window_uncertain[MAX_SLICES];
    longint  window_start;
    bit      replayed_in_window;

    // a pass ships an index at most once, and a replay of an unwrapped log only logged ones
    bit      pass_open;
    bit      pass_shipped[int];
    bit      replay_open;
    int      replay_shipped[$];
    span_t   unlogged[$];

    // counters since the last core reset
    int count_events;
    int count_ships;
    int count_misses;
    int count_drops;
    int count_passes;
    int count_replays;
    bit [15:0] epoch;

    bit [31:0] crc_table[256];

    function new(int built_slices);
      bit [31:0] value;
      slices = built_slices;
      banks = 8 / slices;
      cache_macros = 8 / slices;
      logs = 4 / slices;
      log_records = 256 * logs;
      cache_slots = 256 * cache_macros;
      next_serial = 1;
      for (int i = 0; i < 256; i++) begin
        value = i;
        for (int k = 0; k < 8; k++) begin
          value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
        end
        crc_table[i] = value;
      end
      core_reset(0);
    endfunction

    function int slice_of(int index);
      return index % slices;
    endfunction

    // the slice-local index is {word, bank, bit}
    function int make_index(int slice, int bank, int word, int bit_number);
      return (((word * banks + bank) * 128 + bit_number) * slices) + slice;
    endfunction

    function int local_index(int index);
      return index / slices;
    endfunction

    function int cache_slot(int index);
      return local_index(index) % cache_slots;
    endfunction

    function int bitmap_macro(int slice, int bank);
      return slice * banks + bank;
    endfunction

    function int cache_macro(int slice, int macro);
      return 8 + slice * cache_macros + macro;
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR at %t: %s", $realtime, text);
      end
    endfunction

    // crc-32 as zlib gives it, starting and finishing with all ones
    function bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] data);
      return crc_table[(crc ^ data) & 8'hFF] ^ (crc >> 8);
    endfunction

    // the flow-table write comes before its event, and an empty entry ships as a delete
    function entry_t write_entry(int index, bit [1:0] op, bit as_empty = 1'b0);
      entry_t word;
      entry_t shipped_form;
      word[127:126] = op;
      word[125:108] = index[17:0];
      word[SERIAL_LO +: 32] = next_serial;
      word[SERIAL_LO-1:64] = $urandom;
      word[63:32] = $urandom;
      word[31:0] = $urandom;
      shipped_form = word;
      if (op == OP_EMPTY) begin
        shipped_form[127:126] = OP_DELETE;
      end
      history[next_serial] = shipped_form;
      latest[index] = next_serial;
      stored_empty[index] = op == OP_EMPTY || (op == OP_DELETE && as_empty);
      next_serial++;
      return word;
    endfunction

    function entry_t read_entry(int index);
      entry_t word;
      if (!latest.exists(index)) begin
        word = '0;
        word[127:126] = OP_LEARN;
        word[125:108] = index[17:0];
        return word;
      end
      word = history[latest[index]];
      if (stored_empty[index]) begin
        word[127:126] = OP_EMPTY;
      end
      return word;
    endfunction

    function entry_t truth(int index);
      return latest.exists(index) ? history[latest[index]] : '0;
    endfunction

    function void event_accepted(entry_t word, longint cycle, bit tracked, bit logged);
      change_t change;
      int index;
      index = entry_index(word);
      if (!tracked) begin
        return;
      end
      count_events++;
      slot_word[slot_key(index)] = word;
      slot_cycle[slot_key(index)] = cycle;
      change.index = index;
      change.serial = entry_serial(word);
      change.cycle = cycle;
      changes.push_back(change);
      tracked_serial[index] = change.serial;
      if (logged) begin
        window_appends[slice_of(index)]++;
      end else begin
        window_uncertain[slice_of(index)]++;
      end
    endfunction

    function int slot_key(int index);
      return slice_of(index) * cache_slots + cache_slot(index);
    endfunction

    // an entry that has sat in its cache slot since long before the request is a hit, not a miss
    function void requested(int index, longint cycle);
      int key;
      key = slot_key(index);
      if (slot_word.exists(key) && entry_index(slot_word[key]) == index && entry_state(slot_word[key]) != OP_EMPTY &&
          cycle - slot_cycle[key] >= SETTLE_CYCLES) begin
        error($sformatf("cycle %0d: flow-table request for entry %0d, which its cache slot holds since cycle %0d", cycle,
                        index, slot_cycle[key]));
      end
    endfunction

    function void shipped(entry_t word, longint cycle);
      int index;
      int serial;
      index = entry_index(word);
      serial = entry_serial(word);
      if (entry_state(word) == OP_EMPTY) begin
        error($sformatf("cycle %0d: entry %0d shipped with state 0 (word %h)", cycle, index, word));
      end
      if (!history.exists(serial) || history[serial] !== word) begin
        error($sformatf("cycle %0d: entry %0d shipped a value never written (word %h)", cycle, index, word));
        return;
      end
      if (!tracked_serial.exists(index)) begin
        error($sformatf("cycle %0d: entry %0d shipped with no tracked change since reset", cycle, index));
      end
      if (shipped_serial.exists(index) && serial < shipped_serial[index]) begin
        error($sformatf("cycle %0d: entry %0d shipped stale serial %0d after serial %0d", cycle, index, serial,
                        shipped_serial[index]));
      end
      if (replay_open) begin
        replay_shipped.push_back(index);
      end
      if (pass_open) begin
        if (pass_shipped.exists(index)) begin
          error($sformatf("cycle %0d: entry %0d shipped twice in one pass", cycle, index));
        end
        pass_shipped[index] = 1'b1;
      end
      dest[index] = word;
      if (!shipped_serial.exists(index) || serial > shipped_serial[index]) begin
        shipped_serial[index] = serial;
      end
    endfunction

    function int delivered(int index);
      return shipped_serial.exists(index) ? shipped_serial[index] : -1;
    endfunction

    function bit in_held(longint cycle);
      foreach (held[i]) begin
        if (cycle >= held[i].first && cycle <= held[i].last) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // events between the command and its acknowledge may fall on either side of the pass start
    function void pass_started(longint issued, longint acked);
      int early[MAX_SLICES];
      early = '{default: 0};
      foreach (changes[i]) begin
        if (changes[i].cycle >= issued && changes[i].cycle <= acked && !in_held(changes[i].cycle)) begin
          early[slice_of(changes[i].index)]++;
        end
      end
      window_start = issued;
      replayed_in_window = 1'b0;
      held.delete();
      unlogged.delete();
      for (int s = 0; s < slices; s++) begin
        window_appends[s] = 0;
        window_uncertain[s] = early[s];
      end
      pass_open = 1'b1;
      pass_shipped.delete();
      epoch++;
    endfunction

    function void pass_finished(longint issued, longint cycle);
      int missing;
      count_passes++;
      pass_open = 1'b0;
      missing = 0;
      foreach (changes[i]) begin
        if (changes[i].cycle < issued - SETTLE_CYCLES && delivered(changes[i].index) < changes[i].serial) begin
          missing++;
          if (missing <= 8) begin
            error($sformatf("cycle %0d: pass ended without entry %0d serial %0d (changed at cycle %0d, delivered %0d)",
                            cycle, changes[i].index, changes[i].serial, changes[i].cycle, delivered(changes[i].index)));
          end
        end
      end
      if (missing > 8) begin
        error($sformatf("pass ended with %0d changes not delivered", missing));
      end
    endfunction

    // 1 wrapped, 0 not, -1 either. events taken during a replay set bits but append nothing, so every slice
    // counts as wrapped from the end of a replay until the next pass start
    function int wrap_expected(int slice);
      if (replayed_in_window || window_appends[slice] > log_records) begin
        return 1;
      end
      if (window_appends[slice] + window_uncertain[slice] < log_records) begin
        return 0;
      end
      return -1;
    endfunction

    function void stop_given();
      replay_open = 1'b1;
      replay_shipped.delete();
    endfunction

    // stop_acked is the cycle after which events are behind the stop marker, or 0 when unknown
    function void replay_finished(longint stop_issued, longint stop_acked, longint cycle, bit [MAX_SLICES-1:0] wrapped);
      int missing;
      int expected;
      bit logged[int];
      count_replays++;
      for (int s = 0; s < slices; s++) begin
        expected = wrap_expected(s);
        if (expected >= 0 && wrapped[s] != expected[0]) begin
          error($sformatf("cycle %0d: slice %0d log wrapped flag %0d, expected %0d (%0d appends, %0d uncertain, %s)",
                          cycle, s, wrapped[s], expected, window_appends[s], window_uncertain[s],
                          replayed_in_window ? "replayed since the pass start" : "no replay since the pass start"));
        end
      end
      missing = 0;
      foreach (changes[i]) begin
        if (changes[i].cycle < stop_issued &&
            (!in_held(changes[i].cycle) || wrapped[slice_of(changes[i].index)]) &&
            delivered(changes[i].index) < changes[i].serial) begin
          missing++;
          if (missing <= 8) begin
            error($sformatf("cycle %0d: replay ended without entry %0d serial %0d (changed at cycle %0d, delivered %0d)",
                            cycle, changes[i].index, changes[i].serial, changes[i].cycle, delivered(changes[i].index)));
          end
        end
      end
      if (missing > 8) begin
        error($sformatf("replay ended with %0d changes not delivered", missing));
      end
      if (replay_open && stop_acked > 0) begin
        foreach (changes[i]) begin
          if (changes[i].cycle >= window_start - SETTLE_CYCLES && changes[i].cycle <= stop_acked &&
              !in_unlogged(changes[i].cycle)) begin
            logged[changes[i].index] = 1'b1;
          end
        end
        missing = 0;
        foreach (replay_shipped[i]) begin
          if (!wrapped[slice_of(replay_shipped[i])] && !logged.exists(replay_shipped[i])) begin
            missing++;
            if (missing <= 8) begin
              error($sformatf("cycle %0d: replay of an unwrapped log shipped entry %0d, which has no record in the window",
                              cycle, replay_shipped[i]));
            end
          end
        end
      end
      replay_open = 1'b0;
      replayed_in_window = 1'b1;
      add_held(stop_issued, cycle);
      if (stop_acked > 0) begin
        unlogged.push_back('{stop_acked + 1, cycle});
      end
    endfunction

    function bit in_unlogged(longint cycle);
      foreach (unlogged[i]) begin
        if (cycle >= unlogged[i].first && cycle <= unlogged[i].last) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function void add_held(longint first, longint last);
      span_t span;
      span.first = first;
      span.last = last;
      held.push_back(span);
    endfunction

    // every tracked index whose last change was tracked holds the truth at the destination
    function void final_check(longint cycle);
      int missing;
      missing = 0;
      foreach (tracked_serial[index]) begin
        if (latest[index] == tracked_serial[index] && (!dest.exists(index) || dest[index] !== history[latest[index]])) begin
          missing++;
          if (missing <= 8) begin
            error($sformatf("cycle %0d: destination entry %0d holds serial %0d, the truth is serial %0d", cycle, index,
                            delivered(index), latest[index]));
          end
        end
      end
      if (missing > 8) begin
        error($sformatf("%0d entries differ from the truth at the end", missing));
      end
    endfunction

    function void core_reset(longint cycle);
      replay_open = 1'b0;
      unlogged.delete();
      slot_word.delete();
      slot_cycle.delete();
      changes.delete();
      tracked_serial.delete();
      held.delete();
      window_appends = '{default: 0};
      window_uncertain = '{default: 0};
      window_start = cycle;
      replayed_in_window = 1'b0;
      pass_open = 1'b0;
      count_events = 0;
      count_ships = 0;
      count_misses = 0;
      count_drops = 0;
      count_passes = 0;
      count_replays = 0;
      epoch = 0;
    endfunction

    // bist leaves every bitmap bit clear, so recorded changes lapse, but the log window stays where it was
    function void bist_ran();
      unlogged.delete();
      slot_word.delete();
      slot_cycle.delete();
      changes.delete();
      tracked_serial.delete();
      held.delete();
    endfunction

    function void check_register(string name, bit [31:0] seen, bit [31:0] expected);
      if (seen !== expected) begin
        error($sformatf("%s reads %h, expected %h", name, seen, expected));
      end
    endfunction

  endclass

endpackage
