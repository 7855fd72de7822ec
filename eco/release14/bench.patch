diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -90,8 +90,8 @@
       "+test=bist",
       "+test=bist_fault",
       "+test=collisions +seed=2",
-      "+test=misses +seed=3",
-      "+test=replay +seed=4"
+      "+test=phase_end",
+      "+test=crossings"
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
 
@@ -1407,14 +1413,15 @@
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
@@ -1855,6 +1862,490 @@
     final_sequence();
   endtask
 
+  // stops and track_enable at the end of a pass
+
+  // Releases 12 to 18 move the end of a held pass from three core cycles before the arrival of an access that
+  // leaves at the launch phase to three after it. A PASS_COUNT read meets the end at release 15 (control_end).
+  // The tries with a stop already pending take the end cycle and the cycles on either side, and at release 14
+  // their command arrives in stop drain.
+  localparam int PENDING_FIRST = 14;
+  localparam int PENDING_LAST = 16;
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
+  // A stop that reaches the core in any cycle around the end takes effect, so exactly one replay follows the
+  // pass. start_pass with a stop pending is ignored.
+  task automatic stop_end_try(input bit stop_in, input bit [31:0] command, input int release_at);
+    string what;
+    longint issued;
+    longint stop_issued;
+    bit running;
+    bit [31:0] value;
+    bit [31:0] replays;
+    bit [31:0] unused;
+
+    what = $sformatf("%s at the end of a pass%s, release %0d", command == 32'h2 ? "stop" : "start_pass",
+                     stop_in ? " with a stop pending" : "", release_at);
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
+    access_at_end(1'b1, REG_COMMAND, command, release_at, unused);
+    if (!stop_in) begin
+      stop_issued = host.issued_cycle;
+      stop_acked = host.acked_cycle;
+    end
+    wait_end(what, value);
+    model.pass_finished(issued, cycle);
+    check_closed("pass");
+    replay_count_check(what, replays, 1'b1, stop_issued, value);
+    model.check_register($sformatf("PHASE after %s", what), value & 32'h7, PHASE_TRACKING);
+  endtask
+
+  task automatic stop_end_sequence();
+    longint stop_issued;
+    bit [31:0] value;
+    int errors;
+    int first;
+    int last;
+    string what;
+
+    set_tracking(1'b1);
+    for (int variant = 0; variant < 3; variant++) begin
+      what = variant == 0 ? "stop at the end of a pass" :
+             variant == 1 ? "stop at the end of a pass with a stop pending" :
+                            "start_pass at the end of a pass with a stop pending";
+      first = variant == 0 ? RELEASE_FIRST : PENDING_FIRST;
+      last = variant == 0 ? RELEASE_LAST : PENDING_LAST;
+      for (int release_at = first; release_at <= last; release_at++) begin
+        errors = model.errors;
+        stop_end_try(variant != 0, variant == 2 ? 32'h1 : 32'h2, release_at);
+        $display("phase_end: %s, release %0d, %s", what, release_at, model.errors == errors ? "as specified" : "failed");
+        commands_after(what, 1'b1);
+        recover(errors);
+      end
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
+  endtask
+
+  // A stop pending when track_enable is cleared is dropped, so the pass ends without a replay whenever
+  // track_enable is set again. A stop given after the clear is pending and is taken if 1 is written by the end.
+  // set_at -1 leaves track_enable at 0, 0 sets it before the end, and a release times the set to the end.
+  task automatic stop_drop_try(input bit stop_first, input int set_at);
+    string what;
+    longint issued;
+    longint stop_issued;
+    bit running;
+    bit replay;
+    bit [31:0] value;
+    bit [31:0] replays;
+    bit [31:0] unused;
+
+    what = $sformatf("%s, %s", stop_first ? "stop then CONTROL 0" : "CONTROL 0 then stop",
+                     set_at < 0 ? "no CONTROL 1" : set_at == 0 ? "CONTROL 1 before the end" :
+                     $sformatf("CONTROL 1 at the end, release %0d", set_at));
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
+    if (set_at > 0) begin
+      access_at_end(1'b1, REG_CONTROL, 32'h1, set_at, unused);
+      tracking = 1'b1;
+    end else begin
+      if (set_at == 0) begin
+        write_reg(REG_CONTROL, 32'h1);
+        tracking = 1'b1;
+      end
+      egress.stall = 0;
+    end
+    wait_end(what, value);
+    model.pass_finished(issued, cycle);
+    check_closed("pass");
+
+    // the timed set follows a dropped stop alone, so it never brings a replay
+    replay = !stop_first && set_at == 0;
+    replay_count_check(what, replays, replay, stop_issued, value);
+    model.check_register($sformatf("PHASE after %s", what), value & 32'h7, set_at < 0 ? PHASE_IDLE : PHASE_TRACKING);
+    expect_reg($sformatf("CONTROL after %s", what), REG_CONTROL, {31'd0, set_at >= 0});
+    pass_after();
+  endtask
+
+  task automatic stop_drop_sequence();
+    int errors;
+
+    set_tracking(1'b1);
+    for (int set_at = -1; set_at <= 0; set_at++) begin
+      for (int stop_first = 1; stop_first >= 0; stop_first--) begin
+        errors = model.errors;
+        stop_drop_try(stop_first[0], set_at);
+        $display("phase_end: %s, %s, %s", stop_first ? "stop then CONTROL 0" : "CONTROL 0 then stop",
+                 set_at < 0 ? "no CONTROL 1" : "CONTROL 1 before the end",
+                 model.errors == errors ? "as specified" : "failed");
+        recover(errors);
+      end
+    end
+    for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+      errors = model.errors;
+      stop_drop_try(1'b1, release_at);
+      $display("phase_end: stop then CONTROL 0, CONTROL 1 at release %0d, %s", release_at,
+               model.errors == errors ? "as specified" : "failed");
+      recover(errors);
+    end
+  endtask
+
+  task automatic run_phase_end();
+    stop_end_sequence();
+    stop_drop_sequence();
+    final_sequence();
+  endtask
+
+  // a core reset moved across a core-register read, one core cycle at a time
+
+  localparam int RESET_DELAY_LIMIT = 120;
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
+  // The read leaves at the launch phase and rst_n falls delay core cycles later. The answer is the value
+  // before the reset with STATUS.refused clear, or 0 with it set.
+  task automatic reset_read_try(input bit [7:0] addr, input bit [31:0] expected, input int delay,
+                                output byte outcome, output bit late);
+    string what;
+    bit [31:0] value;
+    bit [31:0] status;
+    longint fell;
+
+    what = $sformatf("read of %h with rst_n low %0d clk cycles after the request", addr, delay);
+    write_reg(REG_STATUS, 32'h6);
+    expect_reg($sformatf("STATUS before the %s", what), REG_STATUS, 32'h1);
+    align_launch();
+    fork
+      host.access(1'b0, addr, '0, value, 1'b1);
+      begin
+        repeat (delay + 1) @(negedge clk);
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
+  endtask
+
+  // The resets step by RESET_STRIDE core cycles while the read is refused, and then one cycle at a time from
+  // the last refused delay until the reset falls after reg_ack, so that every cycle from the read's core access
+  // to its answer is met. The map has a dot for a delay that was not tried.
+  localparam int RESET_STRIDE = 4;
+
+  task automatic reset_read_sequence();
+    bit [7:0] addresses[2] = '{REG_PASS_COUNT, REG_EPOCH};
+    bit [31:0] values[2] = '{32'd1, 32'h0000_A5C3};
+    byte outcome;
+    bit late;
+    bit fine;
+    string map;
+    int delay;
+    int refused;
+    int late_at;
+
+    foreach (addresses[a]) begin
+      map = "";
+      fine = 1'b0;
+      refused = -1;
+      late_at = RESET_DELAY_LIMIT + 1;
+      delay = 0;
+      while (delay < late_at) begin
+        reset_read_setup(addresses[a]);
+        reset_read_try(addresses[a], values[a], delay, outcome, late);
+        if (delay < map.len()) begin
+          map.putc(delay, outcome);
+        end else begin
+          while (map.len() < delay) begin
+            map = {map, "."};
+          end
+          map = {map, string'(outcome)};
+        end
+        if (late && delay < late_at) begin
+          late_at = delay;
+        end
+
+        if (!fine && outcome == "r" && !late) begin
+          refused = delay;
+          delay += RESET_STRIDE;
+        end else begin
+          if (!fine) begin
+            fine = 1'b1;
+            delay = refused;
+          end
+          delay++;
+          while (delay < map.len() && map[delay] != ".") begin
+            delay++;
+          end
+        end
+      end
+      $display("crossings: read of %h, rst_n low 0 to %0d clk cycles after the request, r refused, v value: %s",
+               addresses[a], map.len() - 1, map);
+      if (map[0] != "r" || late_at > RESET_DELAY_LIMIT) begin
+        model.error($sformatf("crossings: the resets of the read of %h do not span it from refused to answered",
+                              addresses[a]));
+      end
+    end
+  endtask
+
+  // a bist start against a CONTROL 1 write under an event every cycle
+
+  localparam int BIST_EVENTS = 1000;
+  localparam int BIST_WRITE_PERIODS = 66;
+  localparam real BIST_HOLD_NS = 21.0;
+  localparam int BIST_FIRST_STEP = 4;
+  localparam int BIST_LAST_STEP = 6;
+
+  // each event of a try names an index of its own, and consecutive ones go to different banks and slices
+  function automatic int bist_index(int k);
+    return model.make_index(k % SLICES, (k / SLICES) % model.banks, 0, (k / (SLICES * model.banks)) % 128) +
+           (k / (SLICES * model.banks * 128)) * SLICES * model.banks * 128;
+  endfunction
+
+  // The write leaves at the launch phase, tck is held low until step core cycles past a base, and the start
+  // level rises at the update-dr edge that follows, so each step moves the start one core cycle later. Steps 4
+  // to 6 put the start from the core cycle before the write's arrival to the one after it.
+  task automatic bist_control_try(input int step, output bit accepted);
+    string what;
+    int indices[$];
+    longint first;
+    longint at_request;
+    longint at_ack;
+    longint total;
+    longint issued;
+    int counted;
+    int shipped;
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
+        tracking = 1'b1;
+      end
+    join
+    what = $sformatf("bist start with CONTROL 1 at step %0d", step);
+
+    tap.read_status(status);
+    accepted = status[0] || status[1];
+    if (accepted) begin
+      model.bist_ran();
+      expect_reg($sformatf("PHASE in the run, %s", what), REG_PHASE, 32'h11, 32'h1F);
+      expect_reg($sformatf("CONTROL in the run, %s", what), REG_CONTROL, 32'h1);
+    end else if (!status[3]) begin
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
+    $display("crossings: bist step %0d, run %s, %0d events before the write, %0d in its window, %0d after, %0d counted, %0d shipped",
+             step, accepted ? "accepted" : "refused", at_request - first, at_ack - at_request, total - at_ack,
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
+  // A start that reaches the core before the write is accepted in idle and a later one is refused in
+  // tracking, so the steps must give accepted runs and then refusals.
+  task automatic bist_control_sequence();
+    bit [31:0] status;
+    bit accepted;
+    int accepted_steps;
+    int refused_steps;
+
+    accepted_steps = 0;
+    refused_steps = 0;
+    for (int step = BIST_FIRST_STEP; step <= BIST_LAST_STEP; step++) begin
+      bist_control_try(step, accepted);
+      if (accepted && refused_steps > 0) begin
+        model.error($sformatf("bist start at step %0d accepted after a refusal at an earlier step", step));
+      end
+      accepted_steps += accepted;
+      refused_steps += !accepted;
+    end
+    if (accepted_steps == 0 || refused_steps == 0) begin
+      model.error($sformatf("bist starts at steps %0d to %0d: %0d accepted and %0d refused, the steps do not span the write",
+                            BIST_FIRST_STEP, BIST_LAST_STEP, accepted_steps, refused_steps));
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
+  endtask
+
+  task automatic run_crossings();
+    reset_read_sequence();
+    bist_control_sequence();
+    final_sequence();
+  endtask
+
   // run
 
   function automatic void finish_run();
@@ -1904,6 +2395,8 @@
       "harvest_refused": run_harvest_refused();
       "tap_reset": run_tap_reset();
       "control_end": run_control_end();
+      "phase_end": run_phase_end();
+      "crossings": run_crossings();
       default: model.error($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1916,7 +2409,8 @@
     void'($value$plusargs("test=%s", name));
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
       watchdog_ns = name == "bist" || name == "tap_reset" ? 120000.0 :
-                    name == "registers" || name == "control_end" ? 300000.0 : 80000.0;
+                    name == "registers" || name == "control_end" || name == "phase_end" || name == "crossings" ?
+                    300000.0 : 80000.0;
     end
     #(watchdog_ns);
     model.error($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
