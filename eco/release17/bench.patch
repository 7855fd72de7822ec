diff --git a/tb/fme_tb.sv b/tb/fme_tb.sv
index 4ce29cd..9936622 100644
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -2610,6 +2610,363 @@ module fme_tb;
     final_sequence();
   endtask
 
+  // events through a replay that reads its log
+
+  // The window opens at the stop's reg_req, where the events start, and closes at the request of the first PHASE
+  // read that finds the replay over, so it runs past the end of the replay by at most one register read.
+  localparam real REPLAY_EVENTS_FLOOR = 0.9;
+  localparam int  REPLAY_READY_LOW_LIMIT = 16;
+  localparam int  REPLAY_WINDOW_LIMIT = 8000;
+  localparam int  SCATTERED_RECORDS = 464;
+
+  bit     watching = 1'b0;
+  longint watched_accepted[$];
+  bit     watched_ready[$];
+
+  always @(negedge clk) begin
+    if (watching) begin
+      watched_accepted.push_back(events.accepted);
+      watched_ready.push_back(evt_ready === 1'b1);
+    end
+  end
+
+  // A pass after the zeroing opens the window. The flow-table memory answers one cycle after each request, since an
+  // answer in the request's own cycle would be dropped as a stray.
+  task automatic replay_events_start();
+    longint issued;
+    memory.latency_min = 1;
+    memory.latency_max = 1;
+    memory.credit_delay_max = 0;
+    set_tracking(1'b1);
+    start_pass(issued);
+    finish_pass(issued);
+  endtask
+
+  // learn events one a cycle in random order, each setting a clear bit and appending a record
+  task automatic learn_records(input int indices[$]);
+    indices.shuffle();
+    foreach (indices[i]) begin
+      events.send(indices[i]);
+    end
+    events.idle_script();
+    wait_cycles(40);
+  endtask
+
+  // the 256 indices of words 0 and 1 of one bank of each slice
+  function automatic void one_bank_indices(ref int indices[$]);
+    int bank;
+    indices.delete();
+    for (int s = 0; s < SLICES; s++) begin
+      bank = $urandom_range(model.banks - 1);
+      for (int w = 0; w < 2; w++) begin
+        for (int b = 0; b < 128; b++) begin
+          indices.push_back(model.make_index(s, bank, w, b));
+        end
+      end
+    end
+  endfunction
+
+  // entries a slice on random words, no two on one cache slot
+  function automatic void scattered_indices(ref int indices[$], input int count);
+    int slots[$];
+    int sharing;
+    sharing = (1 << INDEX_W) / (SLICES * model.cache_slots);
+    indices.delete();
+    for (int s = 0; s < SLICES; s++) begin
+      slots.delete();
+      for (int i = 0; i < model.cache_slots; i++) begin
+        slots.push_back(i);
+      end
+      slots.shuffle();
+      for (int i = 0; i < count; i++) begin
+        indices.push_back((slots[i] + model.cache_slots * $urandom_range(sharing - 1)) * SLICES + s);
+      end
+    end
+  endfunction
+
+  // entries a slice a cycle from 10% to 90% of the replay's entries, or 0 for a replay that ships few
+  function automatic real replay_ship_rate(longint base);
+    longint shipped;
+    int first_beat;
+    int last_beat;
+    shipped = egress.entries - base;
+    first_beat = -1;
+    last_beat = -1;
+    foreach (egress.beat_entries[i]) begin
+      if (first_beat < 0 && egress.beat_entries[i] - base >= longint'(0.1 * shipped)) begin
+        first_beat = i;
+      end
+      if (last_beat < 0 && egress.beat_entries[i] - base >= longint'(0.9 * shipped)) begin
+        last_beat = i;
+      end
+    end
+    if (first_beat < 0 || last_beat <= first_beat) begin
+      return 0.0;
+    end
+    return real'(egress.beat_entries[last_beat] - egress.beat_entries[first_beat]) /
+           real'(SLICES * (egress.beat_cycles[last_beat] - egress.beat_cycles[first_beat]));
+  endfunction
+
+  // A stop in tracking with learn events every cycle from its reg_req on, on uniformly random indices of the
+  // table from lowest on, until the replay is over
+  task automatic replay_under_events(input int number, input int lowest);
+    longint stop_issued;
+    longint opened;
+    longint closed;
+    longint base;
+    longint taken;
+    int     length;
+    int     low;
+    int     longest;
+    real    rate;
+    real    ship_rate;
+    bit [31:0] value;
+
+    events.clear_pool();
+    events.age_percent = 0;
+    events.delete_percent = 0;
+    events.empty_percent = 0;
+    events.rate = 100;
+    events.pause = 1'b1;
+    base = egress.entries;
+    egress.beat_cycles.delete();
+    egress.beat_entries.delete();
+    egress.record_beats = 1'b1;
+    watched_accepted.delete();
+    watched_ready.delete();
+    opened = 0;
+    fork
+      stop(stop_issued);
+      begin
+        @(posedge reg_req);
+        events.random_from = lowest;
+        events.pause = 1'b0;
+        opened = cycle;
+        watching = 1'b1;
+      end
+    join
+
+    closed = 0;
+    while (closed == 0) begin
+      read_phase(value);
+      if (value[2:0] != PHASE_STOP_DRAIN && value[2:0] != PHASE_REPLAY) begin
+        closed = host.issued_cycle;
+      end else if (cycle - opened > REPLAY_WINDOW_LIMIT) begin
+        model.error($sformatf("case %0d: replay not over %0d cycles after the stop", number, REPLAY_WINDOW_LIMIT));
+        closed = cycle;
+      end
+    end
+    watching = 1'b0;
+    finish_replay(stop_issued);
+    events.drain();
+    events.clear_pool();
+    egress.record_beats = 1'b0;
+    if (value[11:8] != 0) begin
+      model.error($sformatf("case %0d: PHASE %h after the replay, a slice scanned its bitmap instead of reading its log",
+                            number, value));
+    end
+
+    length = int'(closed - opened);
+    if (length >= watched_accepted.size()) begin
+      length = watched_accepted.size() - 1;
+    end
+    taken = watched_accepted[length] - watched_accepted[0];
+    rate = real'(taken) / real'(length);
+    low = 0;
+    longest = 0;
+    for (int k = 0; k < length; k++) begin
+      low = watched_ready[k] ? 0 : low + 1;
+      longest = low > longest ? low : longest;
+    end
+    ship_rate = replay_ship_rate(base);
+    $display("replay_events: case %0d: %0.4f events a cycle, evt_ready low for at most %0d cycles, replay %0.4f entries a slice a cycle",
+             number, rate, longest, ship_rate);
+    $display("replay_events: case %0d: window of %0d cycles from cycle %0d, %0d events taken, %0d entries shipped",
+             number, length, opened, taken, egress.entries - base);
+    if (rate < REPLAY_EVENTS_FLOOR) begin
+      model.error($sformatf("case %0d: %0.4f events a cycle through a replay from the log, at least %0.2f expected",
+                            number, rate, REPLAY_EVENTS_FLOOR));
+    end
+    if (longest > REPLAY_READY_LOW_LIMIT) begin
+      model.error($sformatf("case %0d: evt_ready low for %0d cycles in a row through a replay from the log, at most %0d expected",
+                            number, longest, REPLAY_READY_LOW_LIMIT));
+    end
+  endtask
+
+  task automatic run_replay_events();
+    int indices[$];
+    bit [31:0] status;
+
+    // records on one bank
+    replay_events_start();
+    one_bank_indices(indices);
+    learn_records(indices);
+    replay_under_events(1, 0);
+
+    // records on scattered words
+    restart_core();
+    replay_events_start();
+    scattered_indices(indices, SCATTERED_RECORDS);
+    learn_records(indices);
+    replay_under_events(2, 0);
+
+    // Records as in case 1, zeroed by a bist run so that each names index 0 of its slice. The events keep off
+    // those indices, since a bit set there would ship an entry that no record in the window names.
+    restart_core();
+    replay_events_start();
+    one_bank_indices(indices);
+    learn_records(indices);
+    set_tracking(1'b0);
+    tap.write_start(1'b1);
+    bist_status_wait(status);
+    if (status[3:2] != 2'b00) begin
+      model.error($sformatf("bist ahead of case 3: MBIST_STATUS %h", status));
+    end
+    tap.write_start(1'b0);
+    model.bist_ran();
+    set_tracking(1'b1);
+    replay_under_events(3, SLICES);
+
+    final_sequence();
+  endtask
+
+  // records of one bank, each on a word of its own
+
+  // 2 records in 7 cycles: a pair holds both harvest entries 6 cycles, I to B, and its second write precedes the next read
+  localparam real ONE_BANK_RATE = 2.0 / 7.0;
+  localparam real ONE_BANK_TOLERANCE = 0.015;
+  localparam int  ONE_BANK_RECORDS = 256;
+
+  // word k and bit k/2 of the given bank of each slice, so that every entry has a cache slot of its own
+  function automatic void own_word_indices(ref int indices[$], input int bank);
+    indices.delete();
+    for (int s = 0; s < SLICES; s++) begin
+      for (int k = 0; k < ONE_BANK_RECORDS; k++) begin
+        indices.push_back(model.make_index(s, bank, k, k >> 1));
+      end
+    end
+  endfunction
+
+  task automatic replay_one_bank(input int bank);
+    int     indices[$];
+    longint stop_issued;
+    longint base;
+    longint requests;
+    real    rate;
+
+    own_word_indices(indices, bank);
+    learn_records(indices);
+
+    // replay without events, with eg_tready high
+    events.pause = 1'b1;
+    base = egress.entries;
+    requests = memory.requests;
+    egress.beat_cycles.delete();
+    egress.beat_entries.delete();
+    egress.record_beats = 1'b1;
+    stop(stop_issued);
+    finish_replay(stop_issued);
+    egress.record_beats = 1'b0;
+    rate = replay_ship_rate(base);
+    $display("replay_one_bank: bank %0d: %0d entries, %0d flow-table requests, %0.4f entries a slice a cycle",
+             bank, egress.entries - base, memory.requests - requests, rate);
+
+    if (egress.entries - base != SLICES * ONE_BANK_RECORDS || memory.requests != requests) begin
+      model.error($sformatf("bank %0d: replay of %0d hits on that bank of each slice shipped %0d entries with %0d flow-table requests",
+                            bank, SLICES * ONE_BANK_RECORDS, egress.entries - base, memory.requests - requests));
+    end
+    if (rate < ONE_BANK_RATE - ONE_BANK_TOLERANCE) begin
+      model.error($sformatf("bank %0d: %0.4f entries a slice a cycle from records on that bank, a pair every 7 cycles expected",
+                            bank, rate));
+    end
+    if (rate > ONE_BANK_RATE + ONE_BANK_TOLERANCE) begin
+      model.error($sformatf("bank %0d: %0.4f entries a slice a cycle from records on that bank, over a pair every 7 cycles: %s",
+                            bank, rate, "a harvest read went ahead of a buffered write"));
+    end
+  endtask
+
+  // each bank in turn, the same bank of every slice at once
+  task automatic run_replay_one_bank();
+    for (int bank = 0; bank < model.banks; bank++) begin
+      replay_events_start();
+      replay_one_bank(bank);
+    end
+    final_sequence();
+  endtask
+
+  // replay ops against event ops on one bank
+
+  // Every op skips its read, so the bank issues one a cycle and the turns give the replay half: 0.5, less a tenth.
+  localparam real TURNS_FLOOR = 0.45;
+  localparam int  TURNS_RECORDS = 64;
+
+  // The events go to the slice under test alone, since the bus spread over all slices would bring each bank fewer
+  // events than its issue slots and leave the replay free slots without any turns.
+  task automatic replay_turns_bank(input int slice, input int bank);
+    int     indices[$];
+    longint stop_issued;
+    longint opened;
+    longint base;
+    longint requests;
+    longint taken;
+    real    event_rate;
+    real    rate;
+
+    // a cache hit on each of the low bits of word 0 of the bank
+    indices.delete();
+    for (int b = 0; b < TURNS_RECORDS; b++) begin
+      indices.push_back(model.make_index(slice, bank, 0, b));
+    end
+    learn_records(indices);
+
+    // Events on word 1 of that bank start once the stop is taken, so that none of them joins the log.
+    events.clear_pool();
+    events.add_words(slice, bank, 1, 1);
+    events.age_percent = 0;
+    events.delete_percent = 0;
+    events.rate = 100;
+    events.pause = 1'b1;
+    base = egress.entries;
+    requests = memory.requests;
+    egress.beat_cycles.delete();
+    egress.beat_entries.delete();
+    egress.record_beats = 1'b1;
+    stop(stop_issued);
+    events.pause = 1'b0;
+    opened = cycle;
+    taken = events.accepted;
+    finish_replay(stop_issued);
+    taken = events.accepted - taken;
+    event_rate = real'(taken) / real'(cycle - opened);
+    events.drain();
+    events.clear_pool();
+    egress.record_beats = 1'b0;
+
+    // one slice ships, so the rate over all slices is scaled up
+    rate = SLICES * replay_ship_rate(base);
+    $display("replay_turns: slice %0d bank %0d: %0d entries, %0d flow-table requests, %0.4f entries a cycle, %0.4f events a cycle",
+             slice, bank, egress.entries - base, memory.requests - requests, rate, event_rate);
+    if (egress.entries - base != TURNS_RECORDS || memory.requests != requests) begin
+      model.error($sformatf("slice %0d bank %0d: replay of %0d hits against events on their bank shipped %0d entries with %0d flow-table requests",
+                            slice, bank, TURNS_RECORDS, egress.entries - base, memory.requests - requests));
+    end
+    if (rate < TURNS_FLOOR) begin
+      model.error($sformatf("slice %0d bank %0d: %0.4f entries a cycle from a replay against events on its bank, at least %0.2f expected",
+                            slice, bank, rate, TURNS_FLOOR));
+    end
+  endtask
+
+  // A pass ahead of each bank opens a log window, as a second replay in one window would scan the bitmap.
+  task automatic run_replay_turns();
+    for (int s = 0; s < SLICES; s++) begin
+      for (int bank = 0; bank < model.banks; bank++) begin
+        replay_events_start();
+        replay_turns_bank(s, bank);
+      end
+    end
+    final_sequence();
+  endtask
+
   // run
 
   function automatic void finish_run();
@@ -2638,7 +2995,15 @@ module fme_tb;
       "workload": run_workload();
       "collisions": run_collisions();
       "misses": run_misses();
-      "replay": run_replay();
+      "replay": begin
+        run_replay();
+        restart_core();
+        run_replay_events();
+        restart_core();
+        run_replay_one_bank();
+        restart_core();
+        run_replay_turns();
+      end
       "starvation": begin
         run_starvation();
         restart_core();
@@ -2661,6 +3026,9 @@ module fme_tb;
       "control_end": run_control_end();
       "phase_end": run_phase_end();
       "crossings": run_crossings();
+      "replay_events": run_replay_events();
+      "replay_one_bank": run_replay_one_bank();
+      "replay_turns": run_replay_turns();
       default: model.error($sformatf("unknown test %s", test));
     endcase
     finish_run();
diff --git a/tb/fme_tb_events.sv b/tb/fme_tb_events.sv
index cfeb3d6..83f0548 100644
--- a/tb/fme_tb_events.sv
+++ b/tb/fme_tb_events.sv
@@ -34,6 +34,7 @@ module fme_tb_events
   int       alternate_bank = 0;
   int       alternate_words[2] = '{0, 1};
   int       alternate_bits[$];
+  int       random_from = -1;
 
   // state
   bit       busy = 1'b0;
@@ -115,6 +116,12 @@ module fme_tb_events
     if (pause || rate == 0 || $urandom_range(99) >= rate) begin
       return 1'b0;
     end
+    // uniformly random indices of the table from random_from on
+    if (random_from >= 0) begin
+      index = $urandom_range((1 << INDEX_W) - 1, random_from);
+      word = model.write_entry(index, pick_op(), empty_deletes);
+      return 1'b1;
+    end
     if (alternate_slice >= 0) begin
       index = model.make_index(alternate_slice, alternate_bank, alternate_words[alternate_turn],
                                alternate_bits.size() > 0 ? alternate_bits[$urandom_range(alternate_bits.size() - 1)]
@@ -175,6 +182,7 @@ module fme_tb_events
     bag.delete();
     sweep_slice = -1;
     alternate_slice = -1;
+    random_from = -1;
   endfunction
 
   // settings as at power-on, for a second sequence in the same run
