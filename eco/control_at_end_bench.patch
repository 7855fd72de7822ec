diff -ruN a/tb/fme_tb.sv b/tb/fme_tb.sv
--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -1220,6 +1220,332 @@
     final_sequence();
   endtask
 
+  // control writes that reach the core as a pass or replay ends
+
+  localparam int RELEASE_FIRST = 12;
+  localparam int RELEASE_LAST = 18;
+  localparam int HOLD_CYCLES = 1000000;
+
+  real launch_phase_ns = -1.0;
+
+  task automatic align_launch();
+    real since;
+    real phase;
+    for (int edges = 0; edges < 64; edges++) begin
+      @(negedge reg_clk);
+      since = $realtime - period_ns / 2.0;
+      phase = since - period_ns * $floor(since / period_ns);
+      if (launch_phase_ns < 0.0) begin
+        launch_phase_ns = phase;
+      end
+      if (phase > launch_phase_ns - 0.0005 && phase < launch_phase_ns + 0.0005) begin
+        return;
+      end
+    end
+    model.error("no reg_clk edge at the launch phase in 64 cycles");
+  endtask
+
+  // the last beat waits with eg_tready low, the access leaves at one reg_clk phase against clk so that it reaches
+  // the core a fixed number of core cycles later, and eg_tready rises release_at cycles after the launch, so each
+  // step of release_at moves the end one core cycle against the arrival
+  task automatic access_at_end(input bit write, input bit [7:0] addr, input bit [31:0] wdata, input int release_at,
+                               output bit [31:0] rdata);
+    align_launch();
+    egress.stall = release_at;
+    host.access(write, addr, wdata, rdata, 1'b1);
+  endtask
+
+  task automatic wait_last_beat(input string what);
+    int waited;
+    waited = 0;
+    while (!(eg_tvalid === 1'b1 && eg_tlast === 1'b1) && waited < 4000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (eg_tvalid !== 1'b1 || eg_tlast !== 1'b1) begin
+      model.error($sformatf("%s: no last beat waiting at the egress after %0d cycles", what, waited));
+    end
+    wait_cycles(200);
+  endtask
+
+  // three entries of the last word scanned, which leave in one beat
+  task automatic one_beat_events();
+    for (int b = 0; b < 3; b++) begin
+      events.send(model.make_index(0, 0, 255, b));
+    end
+    events.idle_script();
+    wait_cycles(40);
+  endtask
+
+  task automatic held_pass(input string what, output longint issued, output bit running);
+    bit [31:0] value;
+    one_beat_events();
+    egress.stall = HOLD_CYCLES;
+    start_pass(issued);
+    read_phase(value);
+    model.check_register($sformatf("PHASE after start_pass in tracking, %s", what), value & 32'h7, PHASE_PASS);
+    running = value[2:0] == PHASE_PASS;
+  endtask
+
+  task automatic wait_end(input string what, output bit [31:0] value);
+    longint start;
+    start = cycle;
+    forever begin
+      read_phase(value);
+      if (value[2:0] <= PHASE_TRACKING) begin
+        break;
+      end
+      if (cycle - start > 8000) begin
+        model.error($sformatf("%s: PHASE still %s after %0d cycles", what, phase_name(value[2:0]), cycle - start));
+        break;
+      end
+    end
+  endtask
+
+  task automatic check_after_end(input string what, input bit on, input bit [31:0] value, input longint beats);
+    model.check_register($sformatf("PHASE after %s", what), value & 32'h7, on ? PHASE_TRACKING : PHASE_IDLE);
+    expect_reg($sformatf("CONTROL after %s", what), REG_CONTROL, {31'd0, on});
+    if (egress.beats_total != beats + 1) begin
+      model.error($sformatf("%s: %0d beats shipped from the release, expected the held one", what,
+                            egress.beats_total - beats));
+    end
+    check_counters();
+  endtask
+
+  // a pass in tracking, nothing in idle
+  task automatic commands_after(input string what, input bit on);
+    longint issued;
+    longint entries;
+    longint beats;
+    bit running;
+    if (on) begin
+      held_pass(what, issued, running);
+      if (!running) begin
+        return;
+      end
+      entries = egress.entries;
+      egress.stall = 0;
+      finish_pass(issued);
+      if (egress.entries != entries + 3) begin
+        model.error($sformatf("start_pass after %s: the pass shipped %0d entries, expected 3", what,
+                              egress.entries - entries));
+      end
+      check_counters();
+    end else begin
+      beats = egress.beats_total;
+      write_reg(REG_COMMAND, 32'h1);
+      write_reg(REG_COMMAND, 32'h2);
+      wait_cycles(100);
+      expect_reg($sformatf("PHASE after start_pass and stop, %s", what), REG_PHASE, PHASE_IDLE, 32'h7);
+      check_counters();
+      if (egress.beats_total != beats) begin
+        model.error($sformatf("start_pass and stop after %s: %0d beats shipped", what, egress.beats_total - beats));
+      end
+      set_tracking(1'b1);
+    end
+  endtask
+
+  // a count read that reaches the core no later than the end returns the old count
+  task automatic pass_read_try(input int release_at, output bit early);
+    string what;
+    longint issued;
+    bit running;
+    bit [31:0] value;
+    what = $sformatf("PASS_COUNT read at the end of a pass, release %0d", release_at);
+    early = 1'b0;
+    held_pass(what, issued, running);
+    if (!running) begin
+      return;
+    end
+    wait_last_beat(what);
+    access_at_end(1'b0, REG_PASS_COUNT, '0, release_at, value);
+    early = value == model.count_passes;
+    if (!early && value != model.count_passes + 1) begin
+      model.error($sformatf("%s reads %0d, expected %0d or %0d", what, value, model.count_passes,
+                            model.count_passes + 1));
+    end
+    finish_pass(issued);
+  endtask
+
+  task automatic replay_read_try(input int release_at, output bit early);
+    string what;
+    longint issued;
+    bit [31:0] value;
+    what = $sformatf("REPLAY_COUNT read at the end of a replay, release %0d", release_at);
+    one_beat_events();
+    egress.stall = HOLD_CYCLES;
+    stop(issued);
+    wait_last_beat(what);
+    access_at_end(1'b0, REG_REPLAY_COUNT, '0, release_at, value);
+    early = value == model.count_replays;
+    if (!early && value != model.count_replays + 1) begin
+      model.error($sformatf("%s reads %0d, expected %0d or %0d", what, value, model.count_replays,
+                            model.count_replays + 1));
+    end
+    finish_replay(issued);
+  endtask
+
+  function automatic string pass_try(bit stop_in, bit on, int release_at);
+    if (stop_in) begin
+      return $sformatf("CONTROL %0d at the end of a pass with a stop pending, release %0d", on, release_at);
+    end
+    return $sformatf("CONTROL %0d at the end of a pass, release %0d", on, release_at);
+  endfunction
+
+  task automatic pass_end_try(input bit stop_in, input bit on, input int release_at, output bit replayed);
+    string what;
+    longint issued;
+    longint stop_issued;
+    longint beats;
+    bit running;
+    bit [31:0] value;
+    bit [31:0] count;
+    bit [31:0] unused;
+    what = pass_try(stop_in, on, release_at);
+    replayed = 1'b0;
+    held_pass(what, issued, running);
+    if (!running) begin
+      return;
+    end
+    if (stop_in) begin
+      stop(stop_issued);
+      expect_reg($sformatf("PHASE after stop, %s", what), REG_PHASE, PHASE_STOP_PENDING, 32'h7);
+    end
+    if (on) begin
+      write_reg(REG_CONTROL, 32'h0);
+      tracking = 1'b0;
+    end
+    wait_last_beat(what);
+    beats = egress.beats_total;
+    access_at_end(1'b1, REG_CONTROL, {31'd0, on}, release_at, unused);
+    tracking = on;
+    wait_end(what, value);
+    model.pass_finished(issued, cycle);
+    check_closed("pass");
+    if (stop_in) begin
+      read_reg(REG_REPLAY_COUNT, count);
+      replayed = count != model.count_replays;
+      held = 1'b0;
+      if (replayed) begin
+        model.replay_finished(stop_issued, 0, cycle, value[11:8]);
+      end else begin
+        model.replay_open = 1'b0;
+      end
+    end
+    check_after_end(what, on, value, beats);
+  endtask
+
+  task automatic replay_end_try(input bit on, input int release_at);
+    string what;
+    longint stop_issued;
+    longint beats;
+    bit [31:0] value;
+    bit [31:0] unused;
+    what = $sformatf("CONTROL %0d at the end of a replay, release %0d", on, release_at);
+    one_beat_events();
+    egress.stall = HOLD_CYCLES;
+    stop(stop_issued);
+    if (on) begin
+      write_reg(REG_CONTROL, 32'h0);
+      tracking = 1'b0;
+    end
+    wait_last_beat(what);
+    beats = egress.beats_total;
+    access_at_end(1'b1, REG_CONTROL, {31'd0, on}, release_at, unused);
+    tracking = on;
+    wait_end(what, value);
+    held = 1'b0;
+    model.replay_finished(stop_issued, stop_acked, cycle, value[11:8]);
+    check_closed("replay");
+    check_after_end(what, on, value, beats);
+  endtask
+
+  // a core reset after a failed try
+  task automatic recover(input int errors);
+    if (model.errors != errors) begin
+      restart_core();
+      set_tracking(1'b1);
+    end
+  endtask
+
+  task automatic run_control_end();
+    int pass_hit;
+    int replay_hit;
+    int errors;
+    bit early;
+    bit replayed;
+    bit expected;
+    string what;
+
+    set_tracking(1'b1);
+
+    // the release at which an access reaches the core in the cycle the pass ends
+    pass_hit = -1;
+    for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+      errors = model.errors;
+      pass_read_try(release_at, early);
+      if (early && pass_hit < 0) begin
+        pass_hit = release_at;
+      end else if (!early && pass_hit >= 0) begin
+        model.error($sformatf("PASS_COUNT read reached the core by the end at release %0d, after it at release %0d",
+                              pass_hit, release_at));
+      end
+      recover(errors);
+    end
+    if (pass_hit <= RELEASE_FIRST) begin
+      model.error($sformatf("releases %0d to %0d do not straddle the arrival at a pass end", RELEASE_FIRST,
+                            RELEASE_LAST));
+    end
+
+    // without and with a stop pending, CONTROL 0 and 1. a write by the end judges the stop
+    for (int scenario = 0; scenario < 4; scenario++) begin
+      for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+        errors = model.errors;
+        what = pass_try(scenario[1], scenario[0], release_at);
+        pass_end_try(scenario[1], scenario[0], release_at, replayed);
+        expected = scenario[0] == (release_at >= pass_hit);
+        if (scenario[1] && replayed != expected && release_at >= pass_hit) begin
+          model.error($sformatf("%s: %0d replays, expected %0d for a write that reaches the core by the end", what,
+                                replayed, expected));
+        end else if (scenario[1] && replayed != expected) begin
+          model.error($sformatf("%s: %0d replays, expected %0d for a write that reaches the core after the end", what,
+                                replayed, expected));
+        end
+        commands_after(what, scenario[0]);
+        recover(errors);
+      end
+    end
+
+    replay_hit = -1;
+    for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+      errors = model.errors;
+      replay_read_try(release_at, early);
+      if (early && replay_hit < 0) begin
+        replay_hit = release_at;
+      end else if (!early && replay_hit >= 0) begin
+        model.error($sformatf("REPLAY_COUNT read reached the core by the end at release %0d, after it at release %0d",
+                              replay_hit, release_at));
+      end
+      recover(errors);
+    end
+    if (replay_hit <= RELEASE_FIRST) begin
+      model.error($sformatf("releases %0d to %0d do not straddle the arrival at a replay end", RELEASE_FIRST,
+                            RELEASE_LAST));
+    end
+    $display("control_end: an access meets the end at release %0d in a pass, %0d in a replay", pass_hit, replay_hit);
+
+    for (int on = 0; on < 2; on++) begin
+      for (int release_at = RELEASE_FIRST; release_at <= RELEASE_LAST; release_at++) begin
+        errors = model.errors;
+        replay_end_try(on[0], release_at);
+        commands_after($sformatf("CONTROL %0d at the end of a replay, release %0d", on, release_at), on[0]);
+        recover(errors);
+      end
+    end
+
+    final_sequence();
+  endtask
+
   // memory bist through the tap
 
   task automatic bist_status_wait(output bit [31:0] status, input int limit = 400);
@@ -1564,7 +1890,11 @@
         run_harvest_refused();
       end
       "resets": run_resets();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        restart_core();
+        run_control_end();
+      end
       "bist": begin
         run_bist();
         restart_core();
@@ -1573,6 +1903,7 @@
       "bist_fault": run_bist_fault();
       "harvest_refused": run_harvest_refused();
       "tap_reset": run_tap_reset();
+      "control_end": run_control_end();
       default: model.error($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1584,7 +1915,8 @@
     name = test;
     void'($value$plusargs("test=%s", name));
     if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
-      watchdog_ns = name == "bist" || name == "tap_reset" ? 120000.0 : 80000.0;
+      watchdog_ns = name == "bist" || name == "tap_reset" ? 120000.0 :
+                    name == "registers" || name == "control_end" ? 300000.0 : 80000.0;
     end
     #(watchdog_ns);
     model.error($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
