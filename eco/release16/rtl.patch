diff -ruN a/rtl/fme_bitmap_bank.sv b/rtl/fme_bitmap_bank.sv
--- a/rtl/fme_bitmap_bank.sv
+++ b/rtl/fme_bitmap_bank.sv
@@ -20,6 +20,8 @@
 
   output logic                  result_valid,
   output logic                  result_any,
+  output logic                  result_single,
+  output logic [6:0]            result_bit,
   output logic [7:0]            result_word,
   output logic [127:0]          result_bits,
 
@@ -115,6 +117,7 @@
   logic       harvest_ok;
   logic       harvest_aged;
   logic       urgent;
+  logic       record_first;
   logic [1:0] writeback_eligible;
   logic       writeback_any;
   logic       writeback_index;
@@ -161,10 +164,13 @@
   assign writeback_index = !writeback_eligible[0];
 
   // Event ops are held for as long as an urgent harvest op waits, also when admission refuses it.
-  // Events on the buffered words would otherwise keep both entries from being written back.
-  assign issue_harvest = (urgent && harvest_ok)
+  // Events on the buffered words would otherwise keep both entries from being written back. A
+  // replay op that can issue goes ahead of an event, so that a replay from the log keeps one record
+  // a cycle while events arrive.
+  assign record_first = harvest_ok && !harvest_scan && (harvest_skip || !writeback_any);
+  assign issue_harvest = (urgent && harvest_ok) || record_first
                       || (!event_ok && harvest_ok && (harvest_skip || !writeback_any));
-  assign issue_event = event_ok && !urgent;
+  assign issue_event = event_ok && !urgent && !record_first;
   assign port_read = (issue_event && !event_skip) || (issue_harvest && !harvest_skip);
   assign port_write = !port_read && writeback_any;
 
@@ -311,6 +317,8 @@
 
   assign result_valid = merge_valid && merge_kind != KIND_EVENT;
   assign result_any = |harvested;
+  assign result_single = merge_kind == KIND_REPLAY;
+  assign result_bit = merge_bit;
   assign result_word = merge_word;
   assign result_bits = harvested;
 
diff -ruN a/rtl/fme_harvester.sv b/rtl/fme_harvester.sv
--- a/rtl/fme_harvester.sv
+++ b/rtl/fme_harvester.sv
@@ -28,6 +28,8 @@
 
   input  logic [BANKS-1:0]              bank_result_valid,
   input  logic [BANKS-1:0]              bank_result_any,
+  input  logic [BANKS-1:0]              bank_result_single,
+  input  logic [BANKS-1:0][6:0]         bank_result_bit,
   input  logic [BANKS-1:0][7:0]         bank_result_word,
   input  logic [BANKS-1:0][127:0]       bank_result_bits,
 
@@ -60,6 +62,8 @@
   localparam int BANK_W = (BANKS > 2) ? 2 : 1;
   localparam int WORD_ID_W = 8 + BANK_W;
   localparam int WORD_SLOTS = 2;
+  localparam int RECORD_SLOTS = 8;
+  localparam int RECORD_W = $clog2(RECORD_SLOTS);
 
   // scan and replay sequencing
   logic                 scan_active;
@@ -74,27 +78,47 @@
   logic                 request_load;
   logic                 request_from_scan;
   logic                 request_from_log;
+  logic                 request_to_head;
+  logic                 request_credit;
+  logic [RECORD_W:0]    record_credits;
+
+  // A scan request is loaded only into an empty head, so that the bank grant does not reach the
+  // record queue in the same cycle. Records, one bit each, also fill a spare behind the head, and
+  // the grant only steers the new record into the head or the spare, so one leaves every cycle.
+  logic                 spare_valid;
+  logic [BANK_W-1:0]    spare_bank;
+  logic [7:0]           spare_word;
+  logic [6:0]           spare_bit;
 
-  // A new request is loaded only into an empty register, so that the bank grant does not
-  // reach the record queue in the same cycle.
   assign granted = |(harvest_grant & harvest_valid);
-  assign request_load = !request_valid;
-  assign request_from_scan = request_load && scan_active;
+  assign request_load = !request_valid || (!spare_valid && !harvest_scan && !scan_active);
+  assign request_from_scan = !request_valid && scan_active;
   assign request_from_log = request_load && !scan_active && log_active && record_valid;
+  assign request_to_head = !request_valid || (granted && !spare_valid);
   assign record_pop = request_from_log;
 
+  assign request_credit = harvest_scan ? (word_credits < 2'(WORD_SLOTS))
+                                       : (record_credits < (RECORD_W + 1)'(RECORD_SLOTS));
+
   for (genvar b = 0; b < BANKS; b++) begin : g_request
-    assign harvest_valid[b] = request_valid && !bist_active && (word_credits < 2'(WORD_SLOTS))
-                           && request_bank == BANK_W'(b);
+    assign harvest_valid[b] = request_valid && !bist_active && request_credit && request_bank == BANK_W'(b);
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       request_valid <= 1'b0;
-    end else if (request_load) begin
-      request_valid <= request_from_scan || request_from_log;
-    end else if (granted) begin
-      request_valid <= 1'b0;
+      spare_valid <= 1'b0;
+    end else begin
+      if (request_to_head) begin
+        request_valid <= request_from_scan || request_from_log || (request_valid && spare_valid);
+      end else if (granted) begin
+        request_valid <= spare_valid;
+      end
+      if (request_valid && !request_to_head && !(granted && spare_valid)) begin
+        spare_valid <= spare_valid || request_from_log;
+      end else begin
+        spare_valid <= 1'b0;
+      end
     end
   end
 
@@ -104,7 +128,12 @@
       harvest_word <= scan_pointer[BANK_W +: 8];
       harvest_bit <= '0;
       harvest_scan <= 1'b1;
-    end else if (request_from_log) begin
+    end else if (granted && spare_valid) begin
+      request_bank <= spare_bank;
+      harvest_word <= spare_word;
+      harvest_bit <= spare_bit;
+      harvest_scan <= 1'b0;
+    end else if (request_from_log && request_to_head) begin
       request_bank <= record_index[7 +: BANK_W];
       harvest_word <= record_index[LI_W-1 -: 8];
       harvest_bit <= record_index[6:0];
@@ -113,6 +142,14 @@
   end
 
   always_ff @(posedge clk) begin
+    if (request_from_log) begin
+      spare_bank <= record_index[7 +: BANK_W];
+      spare_word <= record_index[LI_W-1 -: 8];
+      spare_bit <= record_index[6:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       scan_active <= 1'b0;
       scan_pointer <= '0;
@@ -137,25 +174,64 @@
 
   // harvested words, one from one bank at a time
   logic                 arrival;
+  logic                 arrival_single;
   logic [127:0]         arrival_bits;
   logic [WORD_ID_W-1:0] arrival_id;
+  logic [6:0]           arrival_bit;
   logic                 arrival_nonzero;
 
   always_comb begin
     arrival = 1'b0;
+    arrival_single = 1'b0;
     arrival_bits = '0;
     arrival_id = '0;
+    arrival_bit = '0;
     for (int b = 0; b < BANKS; b++) begin
       arrival_bits = arrival_bits | bank_result_bits[b];
       if (bank_result_valid[b]) begin
         arrival = 1'b1;
+        arrival_single = arrival_single | bank_result_single[b];
         arrival_id = arrival_id | {bank_result_word[b], BANK_W'(b)};
+        arrival_bit = arrival_bit | bank_result_bit[b];
       end
     end
   end
 
   assign arrival_nonzero = |bank_result_any;
 
+  // A record's bit goes straight to a queue of candidates, and its credit returns as it leaves the
+  // queue, or at once when the bit was already clear.
+  logic                    record_push;
+  logic                    record_take;
+  logic [LI_W-1:0]         record_queue [RECORD_SLOTS];
+  logic [RECORD_W:0]       record_count;
+  logic [RECORD_W-1:0]     record_write_pointer;
+  logic [RECORD_W-1:0]     record_read_pointer;
+
+  assign record_push = arrival && arrival_single && arrival_nonzero;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_credits <= '0;
+      record_count <= '0;
+      record_write_pointer <= '0;
+      record_read_pointer <= '0;
+    end else begin
+      record_credits <= record_credits + (RECORD_W + 1)'(granted && !harvest_scan)
+                      - (RECORD_W + 1)'(arrival && arrival_single && !arrival_nonzero)
+                      - (RECORD_W + 1)'(record_take);
+      record_count <= record_count + (RECORD_W + 1)'(record_push) - (RECORD_W + 1)'(record_take);
+      record_write_pointer <= record_write_pointer + RECORD_W'(record_push);
+      record_read_pointer <= record_read_pointer + RECORD_W'(record_take);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (record_push) begin
+      record_queue[record_write_pointer] <= {arrival_id, arrival_bit};
+    end
+  end
+
   // word slots, iterated in place from the lowest set bit
   logic [127:0]          slot_bits [WORD_SLOTS];
   logic [WORD_ID_W-1:0]  slot_id [WORD_SLOTS];
@@ -212,8 +288,9 @@
   assign lookup_index = candidate_index;
   assign candidate_ready = !candidate_valid || (lookup_valid && lookup_ready);
   assign take = slot_live[slot_read_pointer] && candidate_ready;
+  assign record_take = (record_count != '0) && candidate_ready && !slot_live[slot_read_pointer];
   assign release_slot = take && !more_bits;
-  assign stored = arrival && arrival_nonzero;
+  assign stored = arrival && !arrival_single && arrival_nonzero;
 
   // The credit of a released slot returns a cycle late, which keeps the last-bit
   // decision off the counter.
@@ -235,14 +312,14 @@
       slot_write_pointer <= slot_write_pointer ^ stored;
       slot_read_pointer <= slot_read_pointer ^ release_slot;
       released <= release_slot;
-      word_credits <= word_credits + 2'(granted)
-                    - 2'(arrival && !arrival_nonzero) - 2'(released);
+      word_credits <= word_credits + 2'(granted && harvest_scan)
+                    - 2'(arrival && !arrival_single && !arrival_nonzero) - 2'(released);
     end
   end
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < WORD_SLOTS; i++) begin
-      if (arrival && slot_write_pointer == 1'(i)) begin
+      if (arrival && !arrival_single && slot_write_pointer == 1'(i)) begin
         slot_bits[i] <= arrival_bits;
         slot_id[i] <= arrival_id;
       end else if (take && slot_read_pointer == 1'(i)) begin
@@ -255,7 +332,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidate_valid <= 1'b0;
-    end else if (take) begin
+    end else if (take || record_take) begin
       candidate_valid <= 1'b1;
     end else if (candidate_ready) begin
       candidate_valid <= 1'b0;
@@ -265,6 +342,8 @@
   always_ff @(posedge clk) begin
     if (take) begin
       candidate_index <= {slot_id[slot_read_pointer], lowest_bit};
+    end else if (record_take) begin
+      candidate_index <= record_queue[record_read_pointer];
     end
   end
 
@@ -299,7 +378,7 @@
       busy <= 1'b0;
     end else begin
       busy <= pass_start || replay_start || scan_active || log_active || request_valid
-           || (word_credits != 2'd0) || candidate_valid || cache_busy || ship_busy;
+           || (word_credits != 2'd0) || (record_credits != '0) || candidate_valid || cache_busy || ship_busy;
     end
   end
 
@@ -309,6 +388,8 @@
       assert (!(stored && slot_live[slot_write_pointer]));
       assert (!(!arrival && arrival_nonzero));
       assert (arrival_nonzero == (|arrival_bits));
+      assert (record_credits <= (RECORD_W + 1)'(RECORD_SLOTS));
+      assert (!(spare_valid && !request_valid));
     end
   end
 
diff -ruN a/rtl/fme_intake.sv b/rtl/fme_intake.sv
--- a/rtl/fme_intake.sv
+++ b/rtl/fme_intake.sv
@@ -16,6 +16,7 @@
   input  logic [SLICES-1:0]  slice_afull,
 
   output logic [SLICES-1:0]  bcast_valid,
+  output logic               bcast_track,
   output logic [ENTRY_W-1:0] bcast_data,
   output logic               bcast_stop,
   output logic               event_inc
@@ -45,13 +46,17 @@
 
   // decode
   logic               accepted;
+  logic               taken;
   logic               recorded;
   logic [SLICE_W-1:0] slice;
   logic               stop_delay;
 
+  // An event is taken only while events are enabled, so none reaches a slice once a BIST run has
+  // started. One taken while tracking is off still writes its cache slot, so that a bit set earlier
+  // never harvests an older word.
   assign accepted = pin_valid & pin_ready;
-  // an event is recorded only while events are enabled, so none is recorded once a BIST run has started
-  assign recorded = accepted & track_enable & accept_en;
+  assign taken = accepted & accept_en;
+  assign recorded = taken & track_enable;
   assign slice = pin_data[INDEX_LO +: SLICE_W];
 
   // the marker goes one cycle late to ride with the events accepted in the stop_mark cycle
@@ -65,6 +70,7 @@
 
   // repeater stage
   logic [SLICES-1:0]  repeater_valid;
+  logic               repeater_track;
   logic [ENTRY_W-1:0] repeater_data;
   logic               repeater_stop;
   logic [SLICES-1:0]  repeater_afull;
@@ -76,13 +82,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       repeater_valid <= '0;
+      repeater_track <= 1'b0;
       repeater_stop <= 1'b0;
       repeater_afull <= '0;
       event_inc <= 1'b0;
     end else begin
       for (int s = 0; s < SLICES; s++) begin
-        repeater_valid[s] <= recorded & (slice == SLICE_W'(s));
+        repeater_valid[s] <= taken & (slice == SLICE_W'(s));
       end
+      repeater_track <= track_enable;
       repeater_stop <= stop_delay;
       repeater_afull <= slice_afull;
       event_inc <= recorded;
@@ -90,6 +98,7 @@
   end
 
   assign bcast_valid = repeater_valid;
+  assign bcast_track = repeater_track;
   assign bcast_data = repeater_data;
   assign bcast_stop = repeater_stop;
 
diff -ruN a/rtl/fme_phase_ctrl.sv b/rtl/fme_phase_ctrl.sv
--- a/rtl/fme_phase_ctrl.sv
+++ b/rtl/fme_phase_ctrl.sv
@@ -358,11 +358,11 @@
     endcase
   end
 
-  // No reset: the data of a read whose access came before a core reset stays for the register port,
-  // which may sample it after the reset. An access taken in a reset cycle loads zero.
+  // No reset, and the core reset reaches neither the enable nor the data: a read taken as the reset
+  // arrives returns the value read before it, which the register port may sample after the reset.
   always_ff @(posedge clk) begin
     if (access) begin
-      cross_rdata <= (cross_write || !rst_n) ? 32'd0 : read_value;
+      cross_rdata <= cross_write ? 32'd0 : read_value;
     end
   end
 
diff -ruN a/rtl/fme_rob.sv b/rtl/fme_rob.sv
--- a/rtl/fme_rob.sv
+++ b/rtl/fme_rob.sv
@@ -167,8 +167,22 @@
     end
   end
 
+  // request output
+  // the pin registers load zero between requests. they have no enable because a clock gate would eat
+  // into the output budget.
+  logic             issue_valid;
+  logic [TAG_W-1:0] issue_tag;
+
   // flow-table credits
-  logic credit_in;
+  // A credit is spent at the grant, two cycles before the request reaches the pins. The cap of the
+  // count at the pins therefore adds the requests still on their way, issue_valid and the copy of
+  // ftm_req_valid in miss_inc.
+  logic       credit_in;
+  logic [5:0] credits_at_pins;
+  logic       credit_taken;
+
+  assign credits_at_pins = 6'(credits) + 6'(issue_valid) + 6'(miss_inc);
+  assign credit_taken = credit_in && (credits_at_pins < 6'(FTM_CREDITS));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -176,20 +190,10 @@
       credits <= 5'(FTM_CREDITS);
     end else begin
       credit_in <= ftm_req_credit;
-      if (issue_grant && !credit_in) begin
-        credits <= credits - 5'd1;
-      end else if (!issue_grant && credit_in && credits != 5'(FTM_CREDITS)) begin
-        credits <= credits + 5'd1;
-      end
+      credits <= credits - 5'(issue_grant) + 5'(credit_taken);
     end
   end
 
-  // request output
-  // the pin registers load zero between requests. they have no enable because a clock gate would eat
-  // into the output budget.
-  logic             issue_valid;
-  logic [TAG_W-1:0] issue_tag;
-
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid <= 1'b0;
@@ -215,6 +219,26 @@
     end
   end
 
+  // A tag turns outstanding in the cycle after its request was at the pins, the first in which the
+  // memory can answer it. miss_inc and pin_tag are copies of the pin registers, which keep no
+  // internal loads.
+  logic [TAG_W-1:0] pin_tag;
+  logic             sent_valid;
+  logic [TAG_W-1:0] sent_tag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      sent_valid <= 1'b0;
+    end else begin
+      sent_valid <= miss_inc;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pin_tag <= issue_tag;
+    sent_tag <= pin_tag;
+  end
+
   // response pin registers
   logic               response_valid;
   logic [TAG_W-1:0]   response_tag;
@@ -403,7 +427,7 @@
       retry <= '0;
     end else begin
       for (int t = 0; t < SLOTS; t++) begin
-        if (issue_valid && int'(issue_tag) == t) begin
+        if (sent_valid && int'(sent_tag) == t) begin
           outstanding[t] <= 1'b1;
         end else if (take_response && int'(response_tag) == t) begin
           outstanding[t] <= 1'b0;
@@ -499,7 +523,7 @@
   a_request_with_credit : assert property (@(posedge clk) disable iff (!rst_n)
     issue_grant |-> credits != 5'd0);
   a_credit_limit : assert property (@(posedge clk) disable iff (!rst_n)
-    credits <= 5'(FTM_CREDITS));
+    credits_at_pins <= 6'(FTM_CREDITS));
   a_return_with_credit : assert property (@(posedge clk) disable iff (!rst_n)
     return_grant |-> return_credit[return_slice]);
   a_one_return_open : assert property (@(posedge clk) disable iff (!rst_n)
diff -ruN a/rtl/fme_slice.sv b/rtl/fme_slice.sv
--- a/rtl/fme_slice.sv
+++ b/rtl/fme_slice.sv
@@ -12,6 +12,7 @@
   input  logic                             scan_en,
 
   input  logic                             bcast_valid,
+  input  logic                             bcast_track,
   input  logic [ENTRY_W-1:0]               bcast_data,
   input  logic                             bcast_stop,
   output logic                             afull,
@@ -50,6 +51,7 @@
   // input queue
   logic               head_valid;
   logic               head_event;
+  logic               head_track;
   logic               head_stop;
   logic [LI_W-1:0]    head_index;
   logic [1:0]         head_op;
@@ -62,11 +64,13 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .in_event   (bcast_valid),
+    .in_track   (bcast_track),
     .in_stop    (bcast_stop),
     .in_data    (bcast_data),
     .afull      (afull),
     .head_valid (head_valid),
     .head_event (head_event),
+    .head_track (head_track),
     .head_stop  (head_stop),
     .head_index (head_index),
     .head_op    (head_op),
@@ -74,24 +78,27 @@
     .pop        (head_pop)
   );
 
-  // bitmap set, cache write and log record leave the head together
+  // bitmap set, cache write and log record leave the head together. An event taken while tracking is
+  // off writes its cache slot alone.
   logic [BANK_W-1:0]   head_bank;
   logic [CMACRO_W-1:0] head_macro;
   logic [CMACROS-1:0]  write_room;
   logic [BANKS-1:0]    event_valid;
   logic [BANKS-1:0]    event_grant;
   logic                dispatched;
+  logic                untracked;
   logic                marker;
 
   assign head_bank = head_index[7 +: BANK_W];
   assign head_macro = head_index[CMACRO_W-1:0];
 
   for (genvar b = 0; b < BANKS; b++) begin : g_event
-    assign event_valid[b] = head_valid && head_event && write_room[head_macro]
+    assign event_valid[b] = head_valid && head_event && head_track && write_room[head_macro]
                          && head_bank == BANK_W'(b);
   end
 
-  assign dispatched = |(event_grant & event_valid);
+  assign untracked = head_valid && head_event && !head_track && write_room[head_macro];
+  assign dispatched = |(event_grant & event_valid) || untracked;
   assign head_pop = head_valid && (!head_event || dispatched);
   assign marker = head_pop && head_stop;
 
@@ -103,6 +110,8 @@
   logic [BANKS-1:0]         harvest_grant;
   logic [BANKS-1:0]         bank_result_valid;
   logic [BANKS-1:0]         bank_result_any;
+  logic [BANKS-1:0]         bank_result_single;
+  logic [BANKS-1:0][6:0]    bank_result_bit;
   logic [BANKS-1:0][7:0]    bank_result_word;
   logic [BANKS-1:0][127:0]  bank_result_bits;
 
@@ -124,6 +133,8 @@
       .harvest_grant (harvest_grant[b]),
       .result_valid  (bank_result_valid[b]),
       .result_any    (bank_result_any[b]),
+      .result_single (bank_result_single[b]),
+      .result_bit    (bank_result_bit[b]),
       .result_word   (bank_result_word[b]),
       .result_bits   (bank_result_bits[b]),
       .bist_bus      (bist_bus),
@@ -178,7 +189,7 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .append_valid (dispatched),
+    .append_valid (dispatched && head_track),
     .append_index ({head_index, SLICE_BITS}),
     .append_op    (head_op),
     .epoch        (epoch),
@@ -218,6 +229,8 @@
     .harvest_grant     (harvest_grant),
     .bank_result_valid (bank_result_valid),
     .bank_result_any   (bank_result_any),
+    .bank_result_single(bank_result_single),
+    .bank_result_bit   (bank_result_bit),
     .bank_result_word  (bank_result_word),
     .bank_result_bits  (bank_result_bits),
     .lookup_valid      (lookup_valid),
diff -ruN a/rtl/fme_slice_queue.sv b/rtl/fme_slice_queue.sv
--- a/rtl/fme_slice_queue.sv
+++ b/rtl/fme_slice_queue.sv
@@ -9,12 +9,14 @@
   input  logic               rst_n,
 
   input  logic               in_event,
+  input  logic               in_track,
   input  logic               in_stop,
   input  logic [ENTRY_W-1:0] in_data,
   output logic               afull,
 
   output logic               head_valid,
   output logic               head_event,
+  output logic               head_track,
   output logic               head_stop,
   output logic [LI_W-1:0]    head_index,
   output logic [1:0]         head_op,
@@ -28,6 +30,7 @@
 
   logic [ENTRY_W-1:0] entry_data [DEPTH];
   logic [DEPTH-1:0]   entry_event;
+  logic [DEPTH-1:0]   entry_track;
   logic [DEPTH-1:0]   entry_stop;
   logic [4:0]         count;
   logic [3:0]         write_pointer;
@@ -64,9 +67,11 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       entry_event <= '0;
+      entry_track <= '0;
       entry_stop <= '0;
     end else if (push) begin
       entry_event[write_pointer] <= in_event;
+      entry_track[write_pointer] <= in_track;
       entry_stop[write_pointer] <= in_stop;
     end
   end
@@ -75,6 +80,7 @@
   // the 16-way read of the queue.
   logic            follow_valid;
   logic            follow_event;
+  logic            follow_track;
   logic            follow_stop;
   logic [LI_W-1:0] follow_index;
   logic [1:0]      follow_op;
@@ -84,12 +90,14 @@
       if (pop && count >= 5'd2) begin
         follow_valid = 1'b1;
         follow_event = entry_event[next_pointer];
+        follow_track = entry_track[next_pointer];
         follow_stop = entry_stop[next_pointer];
         follow_index = entry_data[next_pointer][INDEX_HI:INDEX_LO + SLICE_W];
         follow_op = entry_data[next_pointer][STATE_HI:STATE_LO];
       end else begin
         follow_valid = push;
         follow_event = in_event;
+        follow_track = in_track;
         follow_stop = in_stop;
         follow_index = in_data[INDEX_HI:INDEX_LO + SLICE_W];
         follow_op = in_data[STATE_HI:STATE_LO];
@@ -97,6 +105,7 @@
     end else begin
       follow_valid = head_valid;
       follow_event = head_event;
+      follow_track = head_track;
       follow_stop = head_stop;
       follow_index = head_index;
       follow_op = head_op;
@@ -107,10 +116,12 @@
     if (!rst_n) begin
       head_valid <= 1'b0;
       head_event <= 1'b0;
+      head_track <= 1'b0;
       head_stop <= 1'b0;
     end else begin
       head_valid <= follow_valid;
       head_event <= follow_event;
+      head_track <= follow_track;
       head_stop <= follow_stop;
     end
   end
diff -ruN a/rtl/myeik_fme.sv b/rtl/myeik_fme.sv
--- a/rtl/myeik_fme.sv
+++ b/rtl/myeik_fme.sv
@@ -112,6 +112,7 @@
   // event broadcast
   logic               accept_en;
   logic [SLICES-1:0]  bcast_valid;
+  logic               bcast_track;
   logic [ENTRY_W-1:0] bcast_data;
   logic               bcast_stop;
   logic [SLICES-1:0]  slice_afull;
@@ -195,6 +196,7 @@
     .stop_mark    (stop_mark),
     .slice_afull  (slice_afull),
     .bcast_valid  (bcast_valid),
+    .bcast_track  (bcast_track),
     .bcast_data   (bcast_data),
     .bcast_stop   (bcast_stop),
     .event_inc    (event_inc)
@@ -209,6 +211,7 @@
       .rst_n        (core_rst_n),
       .scan_en      (scan_en),
       .bcast_valid  (bcast_valid[s]),
+      .bcast_track  (bcast_track),
       .bcast_data   (bcast_data),
       .bcast_stop   (bcast_stop),
       .afull        (slice_afull[s]),
