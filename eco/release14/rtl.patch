--- a/rtl/fme_phase_ctrl.sv
+++ b/rtl/fme_phase_ctrl.sv
@@ -168,8 +168,9 @@
                    & ((phase == PHASE_PASS) | (phase == PHASE_STOP_PENDING));
   assign replay_over = (step == STEP_FLUSH) & flush_done_q & (phase == PHASE_REPLAY);
   assign take_start = command_start & (phase == PHASE_TRACKING) & track_enable;
+  // a stop whose access falls in the end cycle of a pass is taken as one pending from before
   assign take_stop = command_stop & (phase == PHASE_TRACKING) & track_enable
-                   | pass_over & (phase == PHASE_STOP_PENDING) & track_next;
+                   | pass_over & ((phase == PHASE_STOP_PENDING) | command_stop) & track_next;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -204,6 +205,10 @@
           if (command_stop && phase == PHASE_PASS) begin
             phase <= PHASE_STOP_PENDING;
           end
+          // clearing track_enable drops a pending stop
+          if (write_control && !cross_wdata[0] && track_enable && phase == PHASE_STOP_PENDING) begin
+            phase <= PHASE_PASS;
+          end
           if (work_done) begin
             step <= STEP_FLUSH;
           end
@@ -353,11 +358,11 @@
     endcase
   end
 
+  // No reset: the data of a read whose access came before a core reset stays for the register port,
+  // which may sample it after the reset. An access taken in a reset cycle loads zero.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      cross_rdata <= 32'd0;
-    end else if (access) begin
-      cross_rdata <= cross_write ? 32'd0 : read_value;
+    if (access) begin
+      cross_rdata <= (cross_write || !rst_n) ? 32'd0 : read_value;
     end
   end
 
--- a/rtl/fme_intake.sv
+++ b/rtl/fme_intake.sv
@@ -50,7 +50,8 @@
   logic               stop_delay;
 
   assign accepted = pin_valid & pin_ready;
-  assign recorded = accepted & track_enable;
+  // an event is recorded only while events are enabled, so none is recorded once a BIST run has started
+  assign recorded = accepted & track_enable & accept_en;
   assign slice = pin_data[INDEX_LO +: SLICE_W];
 
   // the marker goes one cycle late to ride with the events accepted in the stop_mark cycle
