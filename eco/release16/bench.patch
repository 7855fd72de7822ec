diff -ruN a/model/fme_ref_pkg.sv b/model/fme_ref_pkg.sv
--- a/model/fme_ref_pkg.sv
+++ b/model/fme_ref_pkg.sv
@@ -55,6 +55,11 @@
     longint last;
   } span_t;
 
+  typedef struct {
+    longint cycle;
+    bit     sure;
+  } mark_t;
+
   function automatic int entry_index(entry_t word);
     return int'(word[125:108]);
   endfunction
@@ -102,15 +107,27 @@
     entry_t slot_word[int];
     longint slot_cycle[int];
 
-    // destination, applying shipments in order
+    // events since the last core reset or bist, tracked or not. an event older than the start of a pass or
+    // replay by SETTLE_CYCLES has reached its slot, so that harvest ships its word or a later one
+    change_t unsettled[$];
+    int      settled_serial[int];
+    longint  settled_cycle[int];
+
+    // destination, applying shipments in order, and the last word shipped for each index, valid or not
     entry_t dest[int];
     int     shipped_serial[int];
+    entry_t last_shipped[int];
 
     // changes recorded since the last core reset or bist
     change_t changes[$];
     int      tracked_serial[int];
     span_t   held[$];
 
+    // bits set by tracked events, each with the cycle of its last event. a bit missing here is clear, and one
+    // that a pass or replay may or may not have cleared is not sure
+    mark_t   marks[int];
+    bit      scanning;
+
     // log window, opened by a core reset or a pass start and by nothing else
     int      window_appends[MAX_SLICES];
     int      window_uncertain[MAX_SLICES];
@@ -231,26 +248,41 @@
       return latest.exists(index) ? history[latest[index]] : '0;
     endfunction
 
+    // an event taken with track_enable 0 writes its cache slot and does nothing else. a tracked one appends a
+    // record only if it sets a clear bit, and logged 0 means that the tail may be held by then
     function void event_accepted(entry_t word, longint cycle, bit tracked, bit logged);
       change_t change;
       int index;
       index = entry_index(word);
-      if (!tracked) begin
-        return;
-      end
-      count_events++;
       slot_word[slot_key(index)] = word;
       slot_cycle[slot_key(index)] = cycle;
       change.index = index;
       change.serial = entry_serial(word);
       change.cycle = cycle;
+      unsettled.push_back(change);
+      if (!tracked) begin
+        return;
+      end
+      count_events++;
       changes.push_back(change);
       tracked_serial[index] = change.serial;
-      if (logged) begin
+      if (!marks.exists(index) && logged) begin
         window_appends[slice_of(index)]++;
-      end else begin
+      end else if (!marks.exists(index) || !marks[index].sure) begin
         window_uncertain[slice_of(index)]++;
       end
+      marks[index] = '{cycle, !scanning};
+    endfunction
+
+    // a harvest clears every bit set well before it began, and may or may not reach later ones
+    function void bits_harvested(longint started);
+      mark_t kept[int];
+      foreach (marks[index]) begin
+        if (marks[index].cycle >= started - SETTLE_CYCLES) begin
+          kept[index] = '{marks[index].cycle, 1'b0};
+        end
+      end
+      marks = kept;
     endfunction
 
     function int slot_key(int index);
@@ -273,6 +305,7 @@
       int serial;
       index = entry_index(word);
       serial = entry_serial(word);
+      last_shipped[index] = word;
       if (entry_state(word) == OP_EMPTY) begin
         error($sformatf("cycle %0d: entry %0d shipped with state 0 (word %h)", cycle, index, word));
       end
@@ -287,6 +320,10 @@
         error($sformatf("cycle %0d: entry %0d shipped stale serial %0d after serial %0d", cycle, index, serial,
                         shipped_serial[index]));
       end
+      if (settled_serial.exists(index) && serial < settled_serial[index]) begin
+        error($sformatf("cycle %0d: entry %0d shipped serial %0d, older than serial %0d of its event at cycle %0d",
+                        cycle, index, serial, settled_serial[index], settled_cycle[index]));
+      end
       if (replay_open) begin
         replay_shipped.push_back(index);
       end
@@ -302,6 +339,18 @@
       end
     endfunction
 
+    // called at each pass start, and at a stop that starts a replay
+    function void harvest_started(longint cycle);
+      change_t change;
+      while (unsettled.size() > 0 && unsettled[0].cycle < cycle - SETTLE_CYCLES) begin
+        change = unsettled.pop_front();
+        if (!settled_serial.exists(change.index) || change.serial > settled_serial[change.index]) begin
+          settled_serial[change.index] = change.serial;
+          settled_cycle[change.index] = change.cycle;
+        end
+      end
+    endfunction
+
     function int delivered(int index);
       return shipped_serial.exists(index) ? shipped_serial[index] : -1;
     endfunction
@@ -324,6 +373,11 @@
           early[slice_of(changes[i].index)]++;
         end
       end
+      harvest_started(issued);
+      foreach (marks[index]) begin
+        marks[index].sure = 1'b0;
+      end
+      scanning = 1'b1;
       window_start = issued;
       replayed_in_window = 1'b0;
       held.delete();
@@ -341,6 +395,8 @@
       int missing;
       count_passes++;
       pass_open = 1'b0;
+      scanning = 1'b0;
+      bits_harvested(issued);
       missing = 0;
       foreach (changes[i]) begin
         if (changes[i].cycle < issued - SETTLE_CYCLES && delivered(changes[i].index) < changes[i].serial) begin
@@ -422,6 +478,7 @@
       end
       replay_open = 1'b0;
       replayed_in_window = 1'b1;
+      bits_harvested(stop_issued);
       add_held(stop_issued, cycle);
       if (stop_acked > 0) begin
         unlogged.push_back('{stop_acked + 1, cycle});
@@ -467,9 +524,14 @@
       unlogged.delete();
       slot_word.delete();
       slot_cycle.delete();
+      unsettled.delete();
+      settled_serial.delete();
+      settled_cycle.delete();
       changes.delete();
       tracked_serial.delete();
       held.delete();
+      marks.delete();
+      scanning = 1'b0;
       window_appends = '{default: 0};
       window_uncertain = '{default: 0};
       window_start = cycle;
@@ -487,8 +549,12 @@
     // bist leaves every bitmap bit clear, so recorded changes lapse, but the log window stays where it was
     function void bist_ran();
       unlogged.delete();
+      marks.delete();
       slot_word.delete();
       slot_cycle.delete();
+      unsettled.delete();
+      settled_serial.delete();
+      settled_cycle.delete();
       changes.delete();
       tracked_serial.delete();
       held.delete();
diff -ruN a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -308,11 +308,16 @@
   endtask
 
   task automatic stop(output longint issued);
+    bit fresh;
     held = 1'b1;
+    fresh = !model.pass_open && !model.replay_open;
     model.stop_given();
     write_reg(REG_COMMAND, 32'h2);
     issued = host.issued_cycle;
     stop_acked = host.acked_cycle;
+    if (fresh) begin
+      model.harvest_started(issued);
+    end
   endtask
 
   task automatic read_phase(output bit [31:0] value);
@@ -507,22 +512,28 @@
     longint first_events;
     longint last_events;
     longint base;
+    longint replay_entries;
+    int     first_beat;
+    int     last_beat;
     real    events_per_cycle;
     real    entries_per_slice_cycle;
+    real    replay_entries_per_slice_cycle;
     real    peak_start_ns;
     real    peak_end_ns;
 
     set_tracking(1'b1);
-    for (int li = 0; li < model.cache_slots; li++) begin
+
+    // 45 more records a slice leave the log tail off the ring boundary at the pass start. an event on a set bit
+    // appends no record, so these go to indices past the dense ones, ahead of the fill that takes their cache
+    // slots, and the pass fetches them from flow-table memory after the last dense word
+    for (int li = model.cache_slots; li < model.cache_slots + 45; li++) begin
       for (int s = 0; s < SLICES; s++) begin
         events.send(li * SLICES + s);
       end
     end
-
-    // 45 more records a slice leave the log tail off the ring boundary at the pass start
-    for (int i = 0; i < 45; i++) begin
+    for (int li = 0; li < model.cache_slots; li++) begin
       for (int s = 0; s < SLICES; s++) begin
-        events.send($urandom_range(model.cache_slots - 1) * SLICES + s);
+        events.send(li * SLICES + s);
       end
     end
     events.idle_script();
@@ -557,7 +568,7 @@
                             entries_per_slice_cycle));
     end
 
-    // about 225 records a slice for the replay, short of a wrapped log
+    // about 280 records a slice for the replay, short of a wrapped log
     while (events.accepted - logged_from < 900) begin
       @(negedge clk);
     end
@@ -567,14 +578,42 @@
     // stop-phase replay with every slice busy and an event every cycle
     events.pause = 1'b0;
     base = egress.entries;
+    egress.beat_cycles.delete();
+    egress.beat_entries.delete();
+    egress.record_beats = 1'b1;
     stop(stop_issued);
     wait_entries(base + 1);
     peak_start_ns = $realtime;
     finish_replay(stop_issued);
+    egress.record_beats = 1'b0;
     peak_end_ns = egress.last_beat_ns;
     $display("FIGURE peak_start_ns %0.3f", peak_start_ns);
     $display("FIGURE peak_end_ns %0.3f", peak_end_ns);
     $display("workload: replay shipped %0d entries over %0.1f ns", egress.entries - base, peak_end_ns - peak_start_ns);
+
+    // the replay's steady window from 10% to 90% of its entries, reported but not judged here
+    replay_entries = egress.entries - base;
+    first_beat = -1;
+    last_beat = -1;
+    foreach (egress.beat_entries[i]) begin
+      if (first_beat < 0 && egress.beat_entries[i] - base >= longint'(0.1 * replay_entries)) begin
+        first_beat = i;
+      end
+      if (last_beat < 0 && egress.beat_entries[i] - base >= longint'(0.9 * replay_entries)) begin
+        last_beat = i;
+      end
+    end
+    if (first_beat < 0 || last_beat <= first_beat) begin
+      model.error($sformatf("replay of %0d entries in %0d beats leaves no window from 10%% to 90%%", replay_entries,
+                            egress.beat_entries.size()));
+    end else begin
+      replay_entries_per_slice_cycle = real'(egress.beat_entries[last_beat] - egress.beat_entries[first_beat]) /
+                                       real'(SLICES * (egress.beat_cycles[last_beat] - egress.beat_cycles[first_beat]));
+      $display("FIGURE replay_entries_per_slice_cycle %0.4f", replay_entries_per_slice_cycle);
+      $display("workload: replay window of %0d cycles, %0d entries",
+               egress.beat_cycles[last_beat] - egress.beat_cycles[first_beat],
+               egress.beat_entries[last_beat] - egress.beat_entries[first_beat]);
+    end
     events.drain();
 
     final_sequence();
@@ -795,9 +834,137 @@
     if (memory.strays_sent != 2) begin
       model.error("stray responses were not sent");
     end
+
+    unowed_credit_sequence();
+    early_response_sequence();
     final_sequence();
   endtask
 
+  function automatic bit memory_owes();
+    return memory.open_count() > 0 || memory.waiting.size() > 0 || memory.credit_due.size() > 0;
+  endfunction
+
+  task automatic wait_memory_quiet(input int limit = 4000);
+    int waited;
+    waited = 0;
+    while (memory_owes() && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (memory_owes()) begin
+      model.error($sformatf("flow-table memory still owes responses or credits after %0d cycles", limit));
+    end
+  endtask
+
+  // The block holds 16 credits and a pass misses 64 entries of one word. The memory keeps every credit it owes
+  // and pulses ftm_req_credit in each cycle in which it owes none, so exactly 16 requests may leave until the
+  // held credits return.
+  task automatic unowed_credit_sequence();
+    longint issued;
+    longint requests;
+    longint last;
+    int     sent;
+    int     quiet;
+    int     waited;
+
+    wait_memory_quiet();
+    memory.latency_min = 2;
+    memory.latency_max = 8;
+    for (int b = 0; b < 64; b++) begin
+      events.send(model.make_index(0, 0, 2, b), OP_EMPTY);
+    end
+    events.idle_script();
+    wait_cycles(40);
+
+    requests = memory.requests;
+    last = requests;
+    memory.unowed_sent = 0;
+    memory.hold_credits = 1'b1;
+    memory.unowed_credits = 1'b1;
+    start_pass(issued);
+    quiet = 0;
+    waited = 0;
+    while (quiet < 200 && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+      if (memory.requests != last) begin
+        last = memory.requests;
+        quiet = 0;
+      end else if (last != requests) begin
+        quiet++;
+      end
+    end
+    sent = int'(memory.requests - requests);
+    $display("misses: %0d requests with every owed credit held, %0d credit pulses while none was owed", sent,
+             memory.unowed_sent);
+    if (sent != CREDITS) begin
+      model.error($sformatf("%0d flow-table requests left while the memory returned no credit it owed, expected %0d",
+                            sent, CREDITS));
+    end
+    memory.hold_credits = 1'b0;
+    finish_pass(issued);
+    memory.unowed_credits = 1'b0;
+  endtask
+
+  // A miss on an idle slice takes its lowest miss slot, so its tag is known before the request. The memory
+  // sends a stray response on that tag in every cycle up to and including the one in which the request is at
+  // the pins, with another slice's index or with the requested one. Each must be dropped and counted, the entry
+  // requested once and shipped from its answer.
+  task automatic early_response_try(input bit matching);
+    string  what;
+    longint issued;
+    int     index;
+    int     tag;
+    int     requests;
+    int     count;
+    longint request;
+    entry_t word;
+
+    what = matching ? "strays with the requested index" : "strays with another index";
+    wait_memory_quiet();
+    index = model.make_index(SLICES - 1, 1, 3, matching ? 78 : 77);
+    tag = (SLICES - 1) * 16;
+    events.send(index, OP_EMPTY);
+    events.idle_script();
+    wait_cycles(40);
+
+    requests = memory.requests_of.exists(index) ? memory.requests_of[index] : 0;
+    memory.shadow_sent = 0;
+    memory.shadow_cycles.delete();
+    memory.shadow_request = 0;
+    memory.shadow_index = matching ? index : -1;
+    memory.shadow_tag = tag;
+    start_pass(issued);
+    finish_pass(issued);
+    memory.shadow_tag = -1;
+    memory.shadow_index = -1;
+
+    request = memory.shadow_request;
+    $display("misses: %s, %0d on tag %0d, the last at cycle %0d, the request at cycle %0d", what, memory.shadow_sent,
+             tag, memory.shadow_sent > 0 ? memory.shadow_cycles[$] : 0, request);
+    if (request == 0) begin
+      model.error($sformatf("%s: entry %0d was not requested under tag %0d", what, index, tag));
+    end else if (memory.shadow_sent < 2 || memory.shadow_cycles[$] != request ||
+                 memory.shadow_cycles[memory.shadow_sent - 2] != request - 1) begin
+      model.error($sformatf("%s: none on tag %0d in the cycle of its request and the one before", what, tag));
+    end
+    count = (memory.requests_of.exists(index) ? memory.requests_of[index] : 0) - requests;
+    if (count != 1) begin
+      model.error($sformatf("%s: entry %0d requested %0d times under tag %0d, expected once", what, index, count, tag));
+    end
+    if (model.last_shipped.exists(index) && entry_serial(model.last_shipped[index]) == SERIAL_STRAY) begin
+      word = model.last_shipped[index];
+      model.error($sformatf("%s: entry %0d shipped the stray of cycle %0d, its request was at cycle %0d", what, index,
+                            word[31:0], request));
+    end
+    check_counters();
+  endtask
+
+  task automatic early_response_sequence();
+    early_response_try(1'b0);
+    early_response_try(1'b1);
+  endtask
+
   // replay under back-pressure, stop in a pass, stop with a full slice queue, wrapped log
 
   task automatic run_replay();
@@ -805,6 +972,7 @@
     longint stop_issued;
     bit [31:0] value;
     int waited;
+    int fresh[$];
 
     set_tracking(1'b1);
     evicting_pool();
@@ -856,17 +1024,28 @@
     events.sweep_slice = -1;
 
     // more records than the ring holds in one slice's window, split by tracking off and on, which leave the
-    // window where the pass put it
+    // window where the pass put it. each event takes an index of its own, because an event on a bit that is
+    // still set appends no record
     start_pass(issued);
     finish_pass(issued);
-    events.clear_pool();
-    for (int b = 0; b < model.banks; b++) begin
-      events.add_words(SLICES - 1, b, 0, 1);
+    for (int w = 0; fresh.size() < model.log_records + 60; w++) begin
+      for (int b = 0; b < model.banks; b++) begin
+        for (int i = 0; i < 128; i++) begin
+          fresh.push_back(model.make_index(SLICES - 1, b, w, i));
+        end
+      end
     end
-    run_events(300, 100);
+    fresh.shuffle();
+    for (int i = 0; i < 300; i++) begin
+      events.send(fresh[i], events.pick_op());
+    end
+    events.idle_script();
     set_tracking(1'b0);
     set_tracking(1'b1);
-    run_events(model.log_records - 240, 100);
+    for (int i = 300; i < model.log_records + 60; i++) begin
+      events.send(fresh[i], events.pick_op());
+    end
+    events.idle_script();
     stop(stop_issued);
     evicting_pool();
     events.rate = 40;
@@ -881,10 +1060,86 @@
     finish_replay(stop_issued);
     expect_reg("PHASE after a replay that follows a replay", REG_PHASE, ((1 << SLICES) - 1) << 8 | PHASE_TRACKING);
 
+    tracking_off_sequence();
     final_sequence();
     expect_reg("PHASE after a replay that follows a pass", REG_PHASE, PHASE_TRACKING);
   endtask
 
+  // the entry must have left in the last pass or replay with the word that flow-table memory holds
+  function automatic void check_current(string what, int index, bit shipped);
+    if (!shipped) begin
+      model.error($sformatf("%s: entry %0d was not shipped, its bit was set before CONTROL 0", what, index));
+    end else if (model.delivered(index) != model.latest[index]) begin
+      model.error($sformatf("%s: entry %0d shipped serial %0d, flow-table memory holds serial %0d", what, index,
+                            model.delivered(index), model.latest[index]));
+    end
+  endfunction
+
+  // Entries are set while tracking, changed by events taken with CONTROL 0 and harvested after CONTROL 1, by a
+  // pass (first) and by a replay from the log (second). Each must ship with the later word. A third entry of
+  // each slice gets an event with CONTROL 0 alone, which sets no bit, so nothing ships it.
+  task automatic tracking_off_sequence();
+    longint issued;
+    longint stop_issued;
+    int     passed[MAX_SLICES];
+    int     replayed[MAX_SLICES];
+    int     untracked[MAX_SLICES];
+    bit     found;
+
+    for (int s = 0; s < SLICES; s++) begin
+      passed[s] = model.make_index(s, 1, 100, 9 + s);
+      replayed[s] = model.make_index(s, 1, 101, 17 + s);
+      untracked[s] = model.make_index(s, 1, 102, 33 + s);
+    end
+
+    // pass after CONTROL 0 and 1
+    set_tracking(1'b1);
+    for (int s = 0; s < SLICES; s++) begin
+      events.send(passed[s]);
+    end
+    events.idle_script();
+    wait_cycles(SETTLE_CYCLES);
+    set_tracking(1'b0);
+    expect_reg("PHASE after CONTROL 0 with bits set", REG_PHASE, PHASE_IDLE, 32'h7);
+    for (int s = 0; s < SLICES; s++) begin
+      events.send(passed[s]);
+      events.send(untracked[s]);
+    end
+    events.idle_script();
+    wait_cycles(SETTLE_CYCLES);
+    set_tracking(1'b1);
+    start_pass(issued);
+    finish_pass(issued);
+    for (int s = 0; s < SLICES; s++) begin
+      check_current("pass after an event with CONTROL 0", passed[s], model.pass_shipped.exists(passed[s]));
+    end
+
+    // replay after CONTROL 0 and 1, its records logged since that pass
+    for (int s = 0; s < SLICES; s++) begin
+      events.send(replayed[s]);
+    end
+    events.idle_script();
+    wait_cycles(SETTLE_CYCLES);
+    set_tracking(1'b0);
+    for (int s = 0; s < SLICES; s++) begin
+      events.send(replayed[s]);
+      events.send(untracked[s]);
+    end
+    events.idle_script();
+    wait_cycles(SETTLE_CYCLES);
+    set_tracking(1'b1);
+    stop(stop_issued);
+    finish_replay(stop_issued);
+    for (int s = 0; s < SLICES; s++) begin
+      found = 1'b0;
+      foreach (model.replay_shipped[i]) begin
+        found |= model.replay_shipped[i] == replayed[s];
+      end
+      check_current("replay after an event with CONTROL 0", replayed[s], found);
+    end
+    check_counters();
+  endtask
+
   // a stream of events to distinct words of one bank during a pass with a stop pending
 
   task automatic run_starvation();
@@ -2211,7 +2466,7 @@
   // The write leaves at the launch phase, tck is held low until step core cycles past a base, and the start
   // level rises at the update-dr edge that follows, so each step moves the start one core cycle later. Steps 4
   // to 6 put the start from the core cycle before the write's arrival to the one after it.
-  task automatic bist_control_try(input int step, output bit accepted);
+  task automatic bist_control_try(input int step, output bit accepted, output bit [31:0] result);
     string what;
     int indices[$];
     longint first;
@@ -2263,8 +2518,10 @@
       model.tracked_serial[indices[k]] = model.latest[indices[k]];
     end
 
+    result = '0;
     if (accepted) begin
       bist_status_wait(status);
+      result = status;
       if (status[3:2] != 2'b00) begin
         model.error($sformatf("%s: MBIST_STATUS %h", what, status));
       end
@@ -2302,14 +2559,20 @@
   // tracking, so the steps must give accepted runs and then refusals.
   task automatic bist_control_sequence();
     bit [31:0] status;
+    bit [31:0] result;
+    bit [31:0] finished;
     bit accepted;
     int accepted_steps;
     int refused_steps;
 
     accepted_steps = 0;
     refused_steps = 0;
+    finished = '0;
     for (int step = BIST_FIRST_STEP; step <= BIST_LAST_STEP; step++) begin
-      bist_control_try(step, accepted);
+      bist_control_try(step, accepted, result);
+      if (accepted) begin
+        finished = result;
+      end
       if (accepted && refused_steps > 0) begin
         model.error($sformatf("bist start at step %0d accepted after a refusal at an earlier step", step));
       end
@@ -2321,7 +2584,8 @@
                             BIST_FIRST_STEP, BIST_LAST_STEP, accepted_steps, refused_steps));
     end
 
-    // a start edge while rst_n is low is lost without a refusal
+    // a start edge while rst_n is low is lost without a refusal. the tap keeps fail, first failing macro and
+    // cycles of the last finished run through a core reset
     restart_core();
     tap.write_start(1'b0);
     @(negedge clk);
@@ -2333,7 +2597,7 @@
     wait_core_ready();
     wait_cycles(400);
     tap.read_status(status);
-    model.check_register("MBIST_STATUS after a start edge in core reset", status, 32'h0);
+    model.check_register("MBIST_STATUS after a start edge in core reset", status, finished & 32'hFFFF_01F4);
     expect_reg("PHASE after a start edge in core reset", REG_PHASE, 32'h0);
     tap.write_start(1'b0);
     write_reg(REG_STATUS, 32'h6);
diff -ruN a/tb/fme_tb_egress.sv b/tb/fme_tb_egress.sv
--- a/tb/fme_tb_egress.sv
+++ b/tb/fme_tb_egress.sv
@@ -40,6 +40,11 @@
   longint first_beat_cycle = 0;
   real    last_beat_ns = 0.0;
 
+  // cycle and running entry count of each beat while record_beats is set
+  bit     record_beats = 1'b0;
+  longint beat_cycles[$];
+  longint beat_entries[$];
+
   initial begin
     eg_tready = 1'b0;
   end
@@ -95,6 +100,10 @@
     end
     last_beat_cycle = cycle + 1;
     last_beat_ns = $realtime;
+    if (record_beats) begin
+      beat_cycles.push_back(cycle + 1);
+      beat_entries.push_back(entries);
+    end
     if (beats >= PACKET_BEATS && eg_tlast !== 1'b1) begin
       model.error($sformatf("cycle %0d: packet runs past %0d beats without tlast", cycle, PACKET_BEATS));
     end
diff -ruN a/tb/fme_tb_flow_memory.sv b/tb/fme_tb_flow_memory.sv
--- a/tb/fme_tb_flow_memory.sv
+++ b/tb/fme_tb_flow_memory.sv
@@ -30,6 +30,10 @@
   bit stray_in_reset = 1'b0;
   int hold_index = -1;
   int hold_cycles = 0;
+  int shadow_tag = -1;
+  int shadow_index = -1;
+  bit hold_credits = 1'b0;
+  bit unowed_credits = 1'b0;
 
   // state
   response_t waiting[$];
@@ -39,6 +43,7 @@
   int        open_index[64] = '{default: 0};
   bit        retry_tag[64] = '{default: 1'b0};
   int        reset_cycles = 0;
+  bit        shadow_requested = 1'b0;
 
   // statistics
   int        requests = 0;
@@ -49,6 +54,10 @@
   int        retries_seen = 0;
   int        most_open = 0;
   int        empty_reads = 0;
+  int        shadow_sent = 0;
+  longint    shadow_cycles[$];
+  longint    shadow_request = 0;
+  int        unowed_sent = 0;
 
   initial begin
     ftm_req_credit = 1'b0;
@@ -66,6 +75,10 @@
     stray_in_reset = 1'b0;
     hold_index = -1;
     hold_cycles = 0;
+    shadow_tag = -1;
+    shadow_index = -1;
+    hold_credits = 1'b0;
+    unowed_credits = 1'b0;
   endfunction
 
   function automatic int open_count();
@@ -111,6 +124,10 @@
     end
     retry_tag[tag] = 1'b0;
     open_tag[tag] = 1'b1;
+    if (tag == shadow_tag) begin
+      shadow_requested = 1'b1;
+      shadow_request = cycle;
+    end
     open_index[tag] = index;
     if (open_count() > most_open) begin
       most_open = open_count();
@@ -170,6 +187,25 @@
       end
       return;
     end
+
+    // A stray on shadow_tag in every free cycle up to and including the one in which its request is at the
+    // pins. It carries shadow_index and its own cycle, or else an index of another slice, which never matches.
+    if (shadow_tag >= 0) begin
+      ftm_rsp_valid = 1'b1;
+      ftm_rsp_tag = shadow_tag;
+      if (shadow_index >= 0) begin
+        word = model.read_entry(shadow_index);
+        word[31:0] = 32'(cycle);
+      end else begin
+        word = model.read_entry(model.make_index((shadow_tag / 16 + 1) % model.slices, 0, 0, 0));
+      end
+      word[SERIAL_LO +: 32] = SERIAL_STRAY;
+      ftm_rsp_data = word;
+      model.count_drops++;
+      shadow_sent++;
+      shadow_cycles.push_back(cycle);
+      return;
+    end
     if (strays > 0 && waiting.size() == 0 && open_count() == 0) begin
       ftm_rsp_valid = 1'b1;
       ftm_rsp_tag = $urandom_range(63);
@@ -212,12 +248,21 @@
       if (ftm_req_valid === 1'b1) begin
         take_request();
       end
-      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
+      // owed credits return unless held. with unowed_credits, every other cycle in which none is owed gets a
+      // pulse, which the block must ignore
+      if (!hold_credits && credit_due.size() > 0 && credit_due[0] <= cycle) begin
         void'(credit_due.pop_front());
         ftm_req_credit = 1'b1;
         credits++;
+      end else if (unowed_credits && credits == CREDITS) begin
+        ftm_req_credit = 1'b1;
+        unowed_sent++;
       end
       send_response();
+      if (shadow_requested) begin
+        shadow_tag = -1;
+        shadow_requested = 1'b0;
+      end
     end
   end
 
