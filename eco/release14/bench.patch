diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -91,7 +91,11 @@
       "+test=bist_fault",
       "+test=collisions +seed=2",
       "+test=misses +seed=3",
-      "+test=replay +seed=4"
+      "+test=replay +seed=4",
+      "+test=stop_end",
+      "+test=stop_drop",
+      "+test=reset_read",
+      "+test=bist_control"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -156,11 +156,17 @@
     end
   end
 
+  // tck can be held low after a falling edge until tck_resume_ns, to place a scan's edges against clk
+  real tck_resume_ns = 0.0;
+
   initial begin
     #3.1;
     forever begin
       #10.0;
       tck = ~tck;
+      if (!tck && tck_resume_ns > $realtime) begin
+        #(tck_resume_ns - $realtime);
+      end
     end
   end
 
@@ -168,6 +174,101 @@
     cycle++;
   end
 
+  // core-side probes. they only place the stimulus and name the core cycle that a try met, and each keeps the
+  // clk edge at which its register changed
+  longint ack_edge = 0;
+  longint pass_edge = 0;
+  longint bist_edge = 0;
+  logic   ack_last = 1'b0;
+  logic   busy_last = 1'b0;
+  logic   refused_last = 1'b0;
+  logic [31:0] passes_last = '0;
+  logic [2:0] phase_last = '0;
+  longint start_met[8] = '{default: 0};
+  longint stop_met[8] = '{default: 0};
+
+  // a command is counted under the phase of the cycle in which it reached the core
+  always @(negedge clk) begin
+    if (dut.cross_ack === 1'b1 && ack_last !== 1'b1) begin
+      ack_edge = cycle;
+      if (dut.cross_write === 1'b1 && dut.cross_addr === REG_COMMAND) begin
+        if (dut.cross_wdata[1] === 1'b1) begin
+          stop_met[phase_last]++;
+        end else if (dut.cross_wdata[0] === 1'b1) begin
+          start_met[phase_last]++;
+        end
+      end
+    end
+    phase_last = dut.u_phase_ctrl.phase;
+    if (dut.u_phase_ctrl.pass_count === passes_last + 32'd1) begin
+      pass_edge = cycle;
+    end
+    if ((dut.bist_busy === 1'b1 && busy_last !== 1'b1) || (dut.bist_refused === 1'b1 && refused_last !== 1'b1)) begin
+      bist_edge = cycle;
+    end
+    ack_last = dut.cross_ack;
+    passes_last = dut.u_phase_ctrl.pass_count;
+    busy_last = dut.bist_busy;
+    refused_last = dut.bist_refused;
+  end
+
+  // collisions met, counted in core cycles at the banks, caches and slice queues. the cache slot is as wide as
+  // the cache's own
+  localparam int COVER_SLOT_W = 8 / SLICES > 2 ? 10 : 9;
+  longint cover_word = 0;
+  longint cover_consecutive = 0;
+  longint cover_slot = 0;
+  longint cover_entry = 0;
+  longint cover_open_miss = 0;
+  longint cover_stop_queued = 0;
+
+  for (genvar s = 0; s < SLICES; s++) begin : g_cover
+    for (genvar b = 0; b < 8 / SLICES; b++) begin : g_bank
+      bit         granted_last = 1'b0;
+      logic [7:0] word_last = '0;
+
+      always @(negedge clk) begin
+        if (dut.g_slice[s].u_slice.g_bank[b].u_bank.event_valid === 1'b1 &&
+            dut.g_slice[s].u_slice.g_bank[b].u_bank.harvest_valid === 1'b1 &&
+            dut.g_slice[s].u_slice.g_bank[b].u_bank.event_word === dut.g_slice[s].u_slice.g_bank[b].u_bank.harvest_word) begin
+          cover_word++;
+        end
+        if (dut.g_slice[s].u_slice.g_bank[b].u_bank.event_valid === 1'b1 &&
+            dut.g_slice[s].u_slice.g_bank[b].u_bank.event_grant === 1'b1) begin
+          if (granted_last && dut.g_slice[s].u_slice.g_bank[b].u_bank.event_word === word_last) begin
+            cover_consecutive++;
+          end
+          granted_last = 1'b1;
+          word_last = dut.g_slice[s].u_slice.g_bank[b].u_bank.event_word;
+        end else begin
+          granted_last = 1'b0;
+        end
+      end
+    end
+
+    always @(negedge clk) begin
+      int index;
+      if (dut.g_slice[s].u_slice.u_cache.write_commit === 1'b1 && dut.g_slice[s].u_slice.u_cache.lookup_valid === 1'b1 &&
+          dut.g_slice[s].u_slice.u_cache.write_slot === dut.g_slice[s].u_slice.u_cache.lookup_index[COVER_SLOT_W - 1:0]) begin
+        cover_slot++;
+        if (dut.g_slice[s].u_slice.head_index === dut.g_slice[s].u_slice.u_cache.lookup_index) begin
+          cover_entry++;
+        end
+      end
+      if (dut.g_slice[s].u_slice.u_cache.lookup_valid === 1'b1) begin
+        index = int'(dut.g_slice[s].u_slice.u_cache.lookup_index) * SLICES + s;
+        foreach (memory.open_tag[t]) begin
+          if (memory.open_tag[t] && memory.open_index[t] == index) begin
+            cover_open_miss++;
+          end
+        end
+      end
+      if (dut.g_slice[s].u_slice.u_queue.in_stop === 1'b1 && dut.g_slice[s].u_slice.u_queue.count != 0) begin
+        cover_stop_queued++;
+      end
+    end
+  end
+
   // core reset and zeroing as seen at the event bus
   int     core_reset_cycles = 0;
   longint release_cycle = 0;
@@ -1407,14 +1508,15 @@
     if (!running) begin
       return;
     end
-    if (stop_in) begin
-      stop(stop_issued);
-      expect_reg($sformatf("PHASE after stop, %s", what), REG_PHASE, PHASE_STOP_PENDING, 32'h7);
-    end
+    // track_enable is cleared ahead of the stop, because a clear drops a stop that is already pending
     if (on) begin
       write_reg(REG_CONTROL, 32'h0);
       tracking = 1'b0;
     end
+    if (stop_in) begin
+      stop(stop_issued);
+      expect_reg($sformatf("PHASE after stop, %s", what), REG_PHASE, PHASE_STOP_PENDING, 32'h7);
+    end
     wait_last_beat(what);
     beats = egress.beats_total;
     access_at_end(1'b1, REG_CONTROL, {31'd0, on}, release_at, unused);
@@ -1855,6 +1957,485 @@
     final_sequence();
   endtask
 
+  // stops and track_enable at the end of a pass
+
+  // logged after the scan of a held pass, so that only a replay or a later pass ships them
+  task automatic late_events();
+    for (int s = 0; s < SLICES; s++) begin
+      for (int b = 0; b < 2; b++) begin
+        events.send(model.make_index(s, 1, 200, $urandom_range(127)));
+      end
+    end
+    events.idle_script();
+    wait_cycles(40);
+  endtask
+
+  // offsets -1, 0 and 1 are the cycle before the end, the end and the cycle after
+  function automatic void check_reached(string what, bit reached[int]);
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (!reached.exists(offset)) begin
+        model.error($sformatf("%s: no try reached the core at offset %0d from the end", what, offset));
+      end
+    end
+  endfunction
+
+  task automatic replay_count_check(input string what, input bit [31:0] replays, input bit expected,
+                                    input longint stop_issued, input bit [31:0] value);
+    bit [31:0] count;
+    read_reg(REG_REPLAY_COUNT, count);
+    held = 1'b0;
+    if (count != replays + expected) begin
+      model.error($sformatf("%s: REPLAY_COUNT went from %0d to %0d, expected %0d replay%s", what, replays, count,
+                            expected, expected ? "" : "s"));
+    end
+    if (count != replays) begin
+      model.replay_finished(stop_issued, 0, cycle, value[11:8]);
+    end else begin
+      model.replay_open = 1'b0;
+    end
+  endtask
+
+  // a later pass ships what the held pass left set
+  task automatic pass_after();
+    longint issued;
+    if (!tracking) begin
+      set_tracking(1'b1);
+    end
+    wait_cycles(SETTLE_CYCLES + 40);
+    start_pass(issued);
+    finish_pass(issued);
+    check_counters();
+  endtask
+
+  // a stop or a start_pass timed against the end of a held pass, with a stop already pending or not. a stop
+  // in any of the three cycles takes effect, so exactly one replay follows the pass, and start_pass with a
+  // stop pending is ignored in all three
+  task automatic stop_end_try(input bit stop_in, input bit [31:0] command, input int release_at, output int offset);
+    string what;
+    longint issued;
+    longint stop_issued;
+    longint arrival;
+    bit running;
+    bit [31:0] value;
+    bit [31:0] replays;
+    bit [31:0] unused;
+
+    what = $sformatf("%s at the end of a pass%s, release %0d", command == 32'h2 ? "stop" : "start_pass",
+                     stop_in ? " with a stop pending" : "", release_at);
+    offset = 99;
+    held_pass(what, issued, running);
+    if (!running) begin
+      return;
+    end
+    wait_last_beat(what);
+    late_events();
+    read_reg(REG_REPLAY_COUNT, replays);
+    if (stop_in) begin
+      stop(stop_issued);
+      expect_reg($sformatf("PHASE after stop, %s", what), REG_PHASE, PHASE_STOP_PENDING, 32'h7);
+    end else begin
+      held = 1'b1;
+      model.stop_given();
+    end
+
+    pass_edge = 0;
+    access_at_end(1'b1, REG_COMMAND, command, release_at, unused);
+    arrival = ack_edge;
+    if (!stop_in) begin
+      stop_issued = host.issued_cycle;
+      stop_acked = host.acked_cycle;
+    end
+    wait_end(what, value);
+    offset = int'(arrival - pass_edge);
+    what = $sformatf("%s (offset %0d)", what, offset);
+    model.pass_finished(issued, cycle);
+    check_closed("pass");
+    replay_count_check(what, replays, 1'b1, stop_issued, value);
+    model.check_register($sformatf("PHASE after %s", what), value & 32'h7, PHASE_TRACKING);
+    check_counters();
+  endtask
+
+  task automatic run_stop_end();
+    bit reached[int];
+    longint stop_issued;
+    bit [31:0] value;
+    int offset;
+    int errors;
+    string what;
+
+    set_tracking(1'b1);
+    for (int variant = 0; variant < 3; variant++) begin
+      what = variant == 0 ? "stop at the end of a pass" :
+             variant == 1 ? "stop at the end of a pass with a stop pending" :
+                            "start_pass at the end of a pass with a stop pending";
+      reached.delete();
+      for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+        errors = model.errors;
+        stop_end_try(variant != 0, variant == 2 ? 32'h1 : 32'h2, release_at, offset);
+        reached[offset] = 1'b1;
+        $display("stop_end: %s, release %0d, offset %0d, %s", what, release_at, offset,
+                 model.errors == errors ? "as specified" : "failed");
+        commands_after(what, 1'b1);
+        recover(errors);
+      end
+      check_reached(what, reached);
+    end
+
+    // start_pass in a replay held at its last beat is ignored
+    one_beat_events();
+    egress.stall = HOLD_CYCLES;
+    stop(stop_issued);
+    wait_phase(PHASE_REPLAY, 8'b0001_1000, 4000, value);
+    wait_last_beat("start_pass in a replay");
+    write_reg(REG_COMMAND, 32'h1);
+    expect_reg("PHASE after start_pass in a replay", REG_PHASE, PHASE_REPLAY, 32'h7);
+    egress.stall = 0;
+    finish_replay(stop_issued);
+    check_counters();
+    final_sequence();
+  endtask
+
+  // a stop pending when track_enable is cleared is dropped, so the pass ends without a replay whenever
+  // track_enable is set again. a stop given after the clear is pending and is taken if 1 is written by the end.
+  // set_at -1 leaves track_enable at 0, 0 sets it before the end, and a release times the set to the end
+  task automatic stop_drop_try(input bit stop_first, input int set_at, output int offset);
+    string what;
+    longint issued;
+    longint stop_issued;
+    longint arrival;
+    bit running;
+    bit replay;
+    bit [31:0] value;
+    bit [31:0] replays;
+    bit [31:0] unused;
+
+    what = $sformatf("%s, %s", stop_first ? "stop then CONTROL 0" : "CONTROL 0 then stop",
+                     set_at < 0 ? "no CONTROL 1" : set_at == 0 ? "CONTROL 1 before the end" :
+                     $sformatf("CONTROL 1 at the end, release %0d", set_at));
+    offset = 99;
+    held_pass(what, issued, running);
+    if (!running) begin
+      return;
+    end
+    wait_last_beat(what);
+    late_events();
+    read_reg(REG_REPLAY_COUNT, replays);
+    if (stop_first) begin
+      stop(stop_issued);
+      expect_reg($sformatf("PHASE after stop, %s", what), REG_PHASE, PHASE_STOP_PENDING, 32'h7);
+      write_reg(REG_CONTROL, 32'h0);
+      tracking = 1'b0;
+      expect_reg($sformatf("PHASE after CONTROL 0 with a stop pending, %s", what), REG_PHASE, PHASE_PASS, 32'h7);
+    end else begin
+      write_reg(REG_CONTROL, 32'h0);
+      tracking = 1'b0;
+      stop(stop_issued);
+      expect_reg($sformatf("PHASE after a stop with track_enable 0, %s", what), REG_PHASE, PHASE_STOP_PENDING,
+                 32'h7);
+    end
+    expect_reg($sformatf("REPLAY_COUNT before the end, %s", what), REG_REPLAY_COUNT, replays);
+
+    pass_edge = 0;
+    if (set_at > 0) begin
+      access_at_end(1'b1, REG_CONTROL, 32'h1, set_at, unused);
+      arrival = ack_edge;
+      tracking = 1'b1;
+    end else begin
+      if (set_at == 0) begin
+        write_reg(REG_CONTROL, 32'h1);
+        tracking = 1'b1;
+      end
+      egress.stall = 0;
+    end
+    wait_end(what, value);
+    if (set_at > 0) begin
+      offset = int'(arrival - pass_edge);
+      what = $sformatf("%s (offset %0d)", what, offset);
+    end
+    model.pass_finished(issued, cycle);
+    check_closed("pass");
+
+    // a set that reaches the core after the end finds the pass over in idle
+    replay = !stop_first && (set_at == 0 || (set_at > 0 && offset <= 0));
+    replay_count_check(what, replays, replay, stop_issued, value);
+    model.check_register($sformatf("PHASE after %s", what), value & 32'h7, set_at < 0 ? PHASE_IDLE : PHASE_TRACKING);
+    expect_reg($sformatf("CONTROL after %s", what), REG_CONTROL, {31'd0, set_at >= 0});
+    check_counters();
+    pass_after();
+  endtask
+
+  task automatic run_stop_drop();
+    bit reached[int];
+    int offset;
+    int errors;
+
+    set_tracking(1'b1);
+    for (int set_at = -1; set_at <= 0; set_at++) begin
+      for (int stop_first = 1; stop_first >= 0; stop_first--) begin
+        errors = model.errors;
+        stop_drop_try(stop_first[0], set_at, offset);
+        $display("stop_drop: %s, %s, %s", stop_first ? "stop then CONTROL 0" : "CONTROL 0 then stop",
+                 set_at < 0 ? "no CONTROL 1" : "CONTROL 1 before the end",
+                 model.errors == errors ? "as specified" : "failed");
+        recover(errors);
+      end
+    end
+    for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+      errors = model.errors;
+      stop_drop_try(1'b1, release_at, offset);
+      reached[offset] = 1'b1;
+      $display("stop_drop: stop then CONTROL 0, CONTROL 1 at release %0d, offset %0d, %s", release_at, offset,
+               model.errors == errors ? "as specified" : "failed");
+      recover(errors);
+    end
+    check_reached("stop then CONTROL 0, CONTROL 1 at the end", reached);
+    final_sequence();
+  endtask
+
+  // a core reset moved across a core-register read, one reg_clk cycle and then one clk cycle at a time
+
+  localparam int RESET_PERIODS = 9;
+
+  // PASS_COUNT from one pass, EPOCH written
+  task automatic reset_read_setup(input bit [7:0] addr);
+    longint issued;
+    if (addr == REG_PASS_COUNT) begin
+      set_tracking(1'b1);
+      start_pass(issued);
+      finish_pass(issued);
+    end else begin
+      write_reg(REG_EPOCH, 32'h0000_A5C3);
+      model.epoch = 16'hA5C3;
+    end
+  endtask
+
+  // the read leaves at the launch phase, and rst_n falls the given reg_clk and clk cycles later. the answer is
+  // the value before the reset with STATUS.refused clear, or 0 with it set
+  task automatic reset_read_try(input bit [7:0] addr, input bit [31:0] expected, input int periods, input int cycles,
+                                output byte outcome, output bit late);
+    string what;
+    bit [31:0] value;
+    bit [31:0] status;
+    longint fell;
+
+    what = $sformatf("read of %h with rst_n low %0d reg_clk and %0d clk cycles after the request", addr, periods,
+                     cycles);
+    write_reg(REG_STATUS, 32'h6);
+    expect_reg($sformatf("STATUS before the %s", what), REG_STATUS, 32'h1);
+    align_launch();
+    fork
+      host.access(1'b0, addr, '0, value, 1'b1);
+      begin
+        repeat (periods) @(negedge reg_clk);
+        repeat (cycles) @(negedge clk);
+        @(negedge clk);
+        rst_n = 1'b0;
+        fell = cycle;
+        model.core_reset(cycle);
+        tracking = 1'b0;
+        held = 1'b0;
+      end
+    join
+    late = fell > host.acked_cycle;
+    read_reg(REG_STATUS, status);
+    outcome = "?";
+    if (!host.answered) begin
+      model.error($sformatf("%s: no answer", what));
+    end else if (status[2]) begin
+      outcome = "r";
+      model.check_register($sformatf("refused %s", what), value, 32'h0);
+    end else begin
+      outcome = "v";
+      model.check_register($sformatf("%s, STATUS %h", what, status), value, expected);
+    end
+    wait_cycles(int'(fell + 20 - cycle));
+    rst_n = 1'b1;
+    wait_core_ready();
+    write_reg(REG_STATUS, 32'h6);
+    expect_reg($sformatf("STATUS after the %s", what), REG_STATUS, 32'h1);
+  endtask
+
+  task automatic run_reset_read();
+    bit [7:0] addresses[2] = '{REG_PASS_COUNT, REG_EPOCH};
+    bit [31:0] values[2] = '{32'd1, 32'h0000_A5C3};
+    byte outcome;
+    bit late;
+    string map;
+
+    foreach (addresses[a]) begin
+      map = "";
+      for (int periods = 0; periods <= RESET_PERIODS; periods++) begin
+        for (int cycles = 0; cycles < 6; cycles++) begin
+          reset_read_setup(addresses[a]);
+          reset_read_try(addresses[a], values[a], periods, cycles, outcome, late);
+          map = {map, string'(outcome)};
+        end
+        map = {map, " "};
+      end
+      $display("reset_read: %h, by reg_clk cycle and then clk cycle, r refused, v value: %s", addresses[a], map);
+      if (map[0] != "r" || !late) begin
+        model.error($sformatf("reset_read: the resets of the read of %h do not span it from refused to answered",
+                              addresses[a]));
+      end
+    end
+    final_sequence();
+  endtask
+
+  // a bist start against a CONTROL 1 write under an event every cycle
+
+  localparam int BIST_EVENTS = 1000;
+  localparam int BIST_WRITE_PERIODS = 66;
+  localparam real BIST_HOLD_NS = 21.0;
+  localparam int BIST_STEPS = 12;
+
+  // each event of a try names an index of its own, and consecutive ones go to different banks and slices
+  function automatic int bist_index(int k);
+    return model.make_index(k % SLICES, (k / SLICES) % model.banks, 0, (k / (SLICES * model.banks)) % 128) +
+           (k / (SLICES * model.banks * 128)) * SLICES * model.banks * 128;
+  endfunction
+
+  // the write leaves at the launch phase, tck is held low until step core cycles past a base, and the start
+  // level rises at the update-dr edge that follows, so each step moves the start one core cycle later
+  task automatic bist_control_try(input int step, output int offset);
+    string what;
+    int indices[$];
+    longint first;
+    longint at_request;
+    longint at_ack;
+    longint total;
+    longint arrival;
+    longint issued;
+    int counted;
+    int shipped;
+    bit accepted;
+    bit [31:0] status;
+    bit [31:0] value;
+    bit [31:0] unused;
+
+    restart_core();
+    tap.pauses = 1'b0;
+    tap.write_start(1'b0);
+    for (int k = 0; k < BIST_EVENTS; k++) begin
+      indices.push_back(bist_index(k));
+      events.send(indices[k]);
+    end
+    first = events.accepted;
+    bist_edge = 0;
+
+    align_launch();
+    tck_resume_ns = $realtime + BIST_HOLD_NS + step * period_ns;
+    fork
+      tap.write_start(1'b1);
+      begin
+        repeat (BIST_WRITE_PERIODS) @(negedge reg_clk);
+        at_request = events.accepted;
+        host.access(1'b1, REG_CONTROL, 32'h1, unused, 1'b1);
+        at_ack = events.accepted;
+        arrival = ack_edge;
+        tracking = 1'b1;
+      end
+    join
+    offset = int'(arrival - bist_edge);
+    what = $sformatf("bist start with CONTROL 1 at offset %0d", offset);
+
+    tap.read_status(status);
+    accepted = status[0] || status[1];
+    if (accepted) begin
+      model.bist_ran();
+      expect_reg($sformatf("PHASE in the run, %s", what), REG_PHASE, 32'h11, 32'h1F);
+      expect_reg($sformatf("CONTROL in the run, %s", what), REG_CONTROL, 32'h1);
+    end
+    if (offset < 0 && accepted) begin
+      model.error($sformatf("%s: the run was accepted in tracking", what));
+    end
+    if (offset > 0 && !accepted) begin
+      model.error($sformatf("%s: the run was refused in idle, MBIST_STATUS %h", what, status));
+    end
+    if (!accepted && !status[3]) begin
+      model.error($sformatf("%s: MBIST_STATUS %h shows neither a run nor a refusal", what, status));
+    end
+
+    // events of the write's window may be taken under either setting
+    for (longint k = at_request - first; k < at_ack - first; k++) begin
+      model.tracked_serial[indices[k]] = model.latest[indices[k]];
+    end
+
+    if (accepted) begin
+      bist_status_wait(status);
+      if (status[3:2] != 2'b00) begin
+        model.error($sformatf("%s: MBIST_STATUS %h", what, status));
+      end
+    end
+    tap.write_start(1'b0);
+    events.idle_script();
+    total = events.accepted;
+    expect_reg($sformatf("PHASE after %s", what), REG_PHASE, PHASE_TRACKING, 32'h1F);
+    read_reg(REG_EVENT_COUNT, value);
+    counted = value;
+    wait_cycles(SETTLE_CYCLES + 40);
+    start_pass(issued);
+    finish_pass(issued);
+    shipped = 0;
+    for (longint k = at_request - first; k < total - first; k++) begin
+      shipped += model.pass_shipped.exists(indices[k]);
+    end
+    $display("bist_control: step %0d, offset %0d, run %s, %0d events before the write, %0d in its window, %0d after, %0d counted, %0d shipped",
+             step, offset, accepted ? "accepted" : "refused", at_request - first, at_ack - at_request, total - at_ack,
+             counted, shipped);
+    if (counted < total - at_ack || counted > total - at_request) begin
+      model.error($sformatf("%s: EVENT_COUNT %0d, %0d events after the write and %0d in its window", what, counted,
+                            total - at_ack, at_ack - at_request));
+    end
+    if (shipped != counted) begin
+      model.error($sformatf("%s: %0d events counted, %0d of them shipped by the next pass", what, counted, shipped));
+    end
+    // EVENT_COUNT is judged above, so the model takes the value read
+    model.count_events = counted;
+    check_counters();
+    set_tracking(1'b0);
+  endtask
+
+  task automatic run_bist_control();
+    bit reached[int];
+    bit [31:0] status;
+    int offset;
+    int errors;
+
+    for (int step = 0; step < BIST_STEPS; step++) begin
+      errors = model.errors;
+      bist_control_try(step, offset);
+      reached[offset] = 1'b1;
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      if (!reached.exists(offset)) begin
+        model.error($sformatf("no bist start met a CONTROL 1 write at offset %0d", offset));
+      end
+    end
+
+    // a start edge while rst_n is low is lost without a refusal
+    restart_core();
+    tap.write_start(1'b0);
+    @(negedge clk);
+    rst_n = 1'b0;
+    model.core_reset(cycle);
+    tap.write_start(1'b1);
+    wait_cycles(20);
+    rst_n = 1'b1;
+    wait_core_ready();
+    wait_cycles(400);
+    tap.read_status(status);
+    model.check_register("MBIST_STATUS after a start edge in core reset", status, 32'h0);
+    expect_reg("PHASE after a start edge in core reset", REG_PHASE, 32'h0);
+    tap.write_start(1'b0);
+    write_reg(REG_STATUS, 32'h6);
+    tap.pauses = 1'b1;
+
+    set_tracking(1'b1);
+    resident_pool();
+    run_events(300, 100);
+    final_sequence();
+  endtask
+
   // run
 
   function automatic void finish_run();
@@ -1863,6 +2444,16 @@
     $display("%0d partial beats, %0d packets dropped at reset, %0d wrong-index and %0d stray responses, %0d empty entries read, at most %0d tags open",
              egress.partial_beats, egress.discarded, memory.wrong_sent, memory.strays_sent, memory.empty_reads, memory.most_open);
     $display("FIGURE cycles %0d", cycle);
+    $display("cover: %0d cycles of an event and a harvest on one bitmap word", cover_word);
+    $display("cover: %0d events granted on the word of the event granted in the cycle before", cover_consecutive);
+    $display("cover: %0d cycles of an event write and a harvest read on one cache slot, %0d of them on one entry",
+             cover_slot, cover_entry);
+    $display("cover: %0d cycles of a harvest read of an index with a flow-table request open", cover_open_miss);
+    $display("cover: %0d stop markers queued behind events", cover_stop_queued);
+    for (int phase = 0; phase <= PHASE_REPLAY; phase++) begin
+      $display("cover: %0d start_pass and %0d stop commands met phase %s", start_met[phase], stop_met[phase],
+               phase_name(phase));
+    end
     if (model.errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1904,6 +2495,10 @@
       "harvest_refused": run_harvest_refused();
       "tap_reset": run_tap_reset();
       "control_end": run_control_end();
+      "stop_end": run_stop_end();
+      "stop_drop": run_stop_drop();
+      "reset_read": run_reset_read();
+      "bist_control": run_bist_control();
       default: model.error($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1916,7 +2511,9 @@
     void'($value$plusargs("test=%s", name));
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
       watchdog_ns = name == "bist" || name == "tap_reset" ? 120000.0 :
-                    name == "registers" || name == "control_end" ? 300000.0 : 80000.0;
+                    name == "registers" || name == "control_end" ? 300000.0 :
+                    name == "stop_end" || name == "stop_drop" || name == "reset_read" || name == "bist_control" ?
+                    1000000.0 : 80000.0;
     end
     #(watchdog_ns);
     model.error($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
