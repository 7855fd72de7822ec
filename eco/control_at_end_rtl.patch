--- a/rtl/fme_phase_ctrl.sv
+++ b/rtl/fme_phase_ctrl.sv
@@ -134,6 +134,11 @@
   assign command_stop = write_access & (cross_addr == REG_COMMAND) & cross_wdata[1];
   assign command_start = write_access & (cross_addr == REG_COMMAND) & cross_wdata[0] & ~cross_wdata[1];
 
+  // a CONTROL write in the cycle a pass or replay ends decides the phase that follows
+  logic track_next;
+
+  assign track_next = write_control ? cross_wdata[0] : track_enable;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       track_enable <= 1'b0;
@@ -164,7 +169,7 @@
   assign replay_over = (step == STEP_FLUSH) & flush_done_q & (phase == PHASE_REPLAY);
   assign take_start = command_start & (phase == PHASE_TRACKING) & track_enable;
   assign take_stop = command_stop & (phase == PHASE_TRACKING) & track_enable
-                   | pass_over & (phase == PHASE_STOP_PENDING) & track_enable;
+                   | pass_over & (phase == PHASE_STOP_PENDING) & track_next;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -206,7 +211,7 @@
             step <= STEP_NONE;
             if (take_stop) begin
               phase <= PHASE_STOP_DRAIN;
-            end else if (track_enable) begin
+            end else if (track_next) begin
               phase <= PHASE_TRACKING;
             end else begin
               phase <= PHASE_IDLE;
@@ -228,7 +233,7 @@
           end
           if (replay_over) begin
             step <= STEP_NONE;
-            phase <= track_enable ? PHASE_TRACKING : PHASE_IDLE;
+            phase <= track_next ? PHASE_TRACKING : PHASE_IDLE;
           end
         end
 
