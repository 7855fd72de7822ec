diff --git a/rtl/fme_bitmap_bank.sv b/rtl/fme_bitmap_bank.sv
index 95b1f45..9961a14 100644
--- a/rtl/fme_bitmap_bank.sv
+++ b/rtl/fme_bitmap_bank.sv
@@ -35,13 +35,13 @@ module fme_bitmap_bank
   localparam logic [1:0] KIND_REPLAY = 2'd2;
 
   // one-hot forwarding sources: macro, write stage, buffer entries
-  localparam logic [3:0] SOURCE_MACRO = 4'b0001;
-  localparam logic [3:0] SOURCE_WRITE = 4'b0010;
-  localparam logic [3:0] SOURCE_BUFFER0 = 4'b0100;
-  localparam logic [3:0] SOURCE_BUFFER1 = 4'b1000;
+  localparam int BUFFERS = 4;
+  localparam int HARVEST_BUFFERS = 2;
+  localparam logic [BUFFERS+1:0] SOURCE_MACRO = (BUFFERS + 2)'(1);
+  localparam logic [BUFFERS+1:0] SOURCE_WRITE = (BUFFERS + 2)'(2);
 
   localparam int AGED = 16;
-  localparam int WAIT_BOUND = 21;
+  localparam int WAIT_BOUND = 23;
 
   // registers at the macro pins
   logic         macro_ce;
@@ -69,7 +69,7 @@ module fme_bitmap_bank
   logic [7:0]   merge_word;
   logic [6:0]   merge_bit;
   logic         merge_fresh;
-  logic [3:0]   merge_source;
+  logic [BUFFERS+1:0] merge_source;
 
   logic         write_valid;
   logic [7:0]   write_word;
@@ -78,11 +78,11 @@ module fme_bitmap_bank
   logic         write_fresh;
 
   // write-back buffer
-  logic [1:0]   buffer_valid;
-  logic [7:0]   buffer_word [2];
-  logic [127:0] buffer_data [2];
+  logic [BUFFERS-1:0] buffer_valid;
+  logic [7:0]         buffer_word [BUFFERS];
+  logic [127:0]       buffer_data [BUFFERS];
 
-  logic [1:0]   reserved;
+  logic [2:0]   reserved;
   logic [4:0]   harvest_wait;
 
   fme_sram_256x128 #(
@@ -113,15 +113,19 @@ module fme_bitmap_bank
   // issue
   logic       event_skip;
   logic       harvest_skip;
-  logic       room;
+  logic       event_room;
+  logic       harvest_room;
   logic       event_ok;
   logic       harvest_ok;
   logic       harvest_aged;
   logic       urgent;
-  logic       record_first;
-  logic [1:0] writeback_eligible;
+  logic       harvest_ready;
+  logic       record_waits;
+  logic       record_turn;
+  logic       record_wins;
+  logic [BUFFERS-1:0] writeback_eligible;
   logic       writeback_any;
-  logic       writeback_index;
+  logic [1:0] writeback_index;
   logic       issue_event;
   logic       issue_harvest;
   logic       port_read;
@@ -134,22 +138,26 @@ module fme_bitmap_bank
       event_skip = event_skip || (stage_valid[k] && stage_word[k] == event_word);
       harvest_skip = harvest_skip || (stage_valid[k] && stage_word[k] == harvest_word);
     end
-    for (int i = 0; i < 2; i++) begin
+    for (int i = 0; i < BUFFERS; i++) begin
       event_skip = event_skip || (buffer_valid[i] && buffer_word[i] == event_word);
       harvest_skip = harvest_skip || (buffer_valid[i] && buffer_word[i] == harvest_word);
     end
   end
 
-  assign room = (reserved < 2'd2);
-  assign event_ok = event_valid && (event_skip || room);
-  assign harvest_ok = harvest_valid && (harvest_skip || room);
+  // Harvest ops take at most two buffer entries, and the others are kept for events. Replay ops on two
+  // words can hold two entries for as long as the replay lasts, since a buffered word stays while an op on
+  // it is in flight.
+  assign event_room = (reserved < 3'(BUFFERS));
+  assign harvest_room = (reserved < 3'(HARVEST_BUFFERS));
+  assign event_ok = event_valid && (event_skip || event_room);
+  assign harvest_ok = harvest_valid && (harvest_skip || harvest_room);
   assign harvest_aged = (harvest_wait >= 5'(AGED));
   assign urgent = harvest_valid && harvest_aged;
 
   // A buffered word is kept while any op on it is in flight or requested, so that an op which
   // skipped its read always finds the word in the write stage or the buffer when it merges.
   always_comb begin
-    for (int i = 0; i < 2; i++) begin
+    for (int i = 0; i < BUFFERS; i++) begin
       writeback_eligible[i] = buffer_valid[i]
                            && !(event_valid && event_word == buffer_word[i])
                            && !(harvest_valid && harvest_word == buffer_word[i]);
@@ -162,16 +170,28 @@ module fme_bitmap_bank
   end
 
   assign writeback_any = |writeback_eligible;
-  assign writeback_index = !writeback_eligible[0];
+
+  always_comb begin
+    writeback_index = '0;
+    for (int i = BUFFERS - 1; i >= 0; i--) begin
+      if (writeback_eligible[i]) begin
+        writeback_index = 2'(i);
+      end
+    end
+  end
 
   // Event ops are held for as long as an urgent harvest op waits, also when admission refuses it.
-  // Events on the buffered words would otherwise keep both entries from being written back. A
-  // replay op that can issue goes ahead of an event, so that a replay from the log keeps one record
-  // a cycle while events arrive.
-  assign record_first = harvest_ok && !harvest_scan && (harvest_skip || !writeback_any);
-  assign issue_harvest = (urgent && harvest_ok) || record_first
-                      || (!event_ok && harvest_ok && (harvest_skip || !writeback_any));
-  assign issue_event = event_ok && !urgent && !record_first;
+  // Events on the buffered words would otherwise keep the entries from being written back. A replay
+  // op and an event that both wait take turns, so that neither the replay nor the slice's event
+  // queue stalls behind the other. The turn leaves out whether a write-back is owed, which depends on
+  // the event word, to keep it off the path from the slice's queue head through the event grant back
+  // to the queue. A replay op that must read then leaves the port to the write-back, and the event
+  // goes in the next cycle.
+  assign harvest_ready = harvest_ok && (harvest_skip || !writeback_any);
+  assign record_waits = harvest_ok && !harvest_scan;
+  assign record_wins = record_waits && record_turn;
+  assign issue_harvest = (urgent && harvest_ok) || (harvest_ready && (!event_ok || record_wins));
+  assign issue_event = event_ok && !urgent && !record_wins;
   assign port_read = (issue_event && !event_skip) || (issue_harvest && !harvest_skip);
   assign port_write = !port_read && writeback_any;
 
@@ -202,6 +222,14 @@ module fme_bitmap_bank
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      record_turn <= 1'b0;
+    end else if (event_ok && record_waits && !urgent) begin
+      record_turn <= !record_turn;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       harvest_wait <= '0;
@@ -247,13 +275,25 @@ module fme_bitmap_bank
   end
 
   // forwarding source, chosen a stage early
-  logic [1:0] write_match;
-  logic       write_target;
-  logic [3:0] read_source;
+  logic [BUFFERS-1:0] write_match;
+  logic [1:0]         write_target;
+  logic [BUFFERS+1:0] read_source;
 
-  assign write_match[0] = buffer_valid[0] && buffer_word[0] == write_word;
-  assign write_match[1] = buffer_valid[1] && buffer_word[1] == write_word;
-  assign write_target = write_match[0] ? 1'b0 : (write_match[1] ? 1'b1 : buffer_valid[0]);
+  // the entry that holds the write stage's word, or else the first free one
+  always_comb begin
+    write_target = '0;
+    for (int i = BUFFERS - 1; i >= 0; i--) begin
+      write_match[i] = buffer_valid[i] && buffer_word[i] == write_word;
+      if (!buffer_valid[i]) begin
+        write_target = 2'(i);
+      end
+    end
+    for (int i = BUFFERS - 1; i >= 0; i--) begin
+      if (write_match[i]) begin
+        write_target = 2'(i);
+      end
+    end
+  end
 
   always_comb begin
     read_source = SOURCE_MACRO;
@@ -261,11 +301,13 @@ module fme_bitmap_bank
       if (merge_valid && merge_word == read_word) begin
         read_source = SOURCE_WRITE;
       end else if (write_valid && write_word == read_word) begin
-        read_source = write_target ? SOURCE_BUFFER1 : SOURCE_BUFFER0;
-      end else if (buffer_valid[0] && buffer_word[0] == read_word) begin
-        read_source = SOURCE_BUFFER0;
-      end else if (buffer_valid[1] && buffer_word[1] == read_word) begin
-        read_source = SOURCE_BUFFER1;
+        read_source = SOURCE_MACRO << (write_target + 3'd2);
+      end else begin
+        for (int i = BUFFERS - 1; i >= 0; i--) begin
+          if (buffer_valid[i] && buffer_word[i] == read_word) begin
+            read_source = SOURCE_MACRO << (i + 2);
+          end
+        end
       end
     end
   end
@@ -295,10 +337,12 @@ module fme_bitmap_bank
   logic [127:0] harvested;
   logic         changed;
 
-  assign base = ({128{merge_source[0]}} & read_data)
-              | ({128{merge_source[1]}} & write_data)
-              | ({128{merge_source[2]}} & buffer_data[0])
-              | ({128{merge_source[3]}} & buffer_data[1]);
+  always_comb begin
+    base = ({128{merge_source[0]}} & read_data) | ({128{merge_source[1]}} & write_data);
+    for (int i = 0; i < BUFFERS; i++) begin
+      base = base | ({128{merge_source[2 + i]}} & buffer_data[i]);
+    end
+  end
 
   assign bit_mask = 128'd1 << merge_bit;
   assign set_mask = (merge_valid && merge_kind == KIND_EVENT) ? bit_mask : '0;
@@ -359,20 +403,20 @@ module fme_bitmap_bank
       buffer_valid <= '0;
       reserved <= '0;
     end else begin
-      for (int i = 0; i < 2; i++) begin
-        if (write_store && write_target == 1'(i)) begin
+      for (int i = 0; i < BUFFERS; i++) begin
+        if (write_store && write_target == 2'(i)) begin
           buffer_valid[i] <= 1'b1;
-        end else if (port_write && writeback_index == 1'(i)) begin
+        end else if (port_write && writeback_index == 2'(i)) begin
           buffer_valid[i] <= 1'b0;
         end
       end
-      reserved <= reserved + 2'(port_read) - 2'(write_drop) - 2'(port_write);
+      reserved <= reserved + 3'(port_read) - 3'(write_drop) - 3'(port_write);
     end
   end
 
   always_ff @(posedge clk) begin
-    for (int i = 0; i < 2; i++) begin
-      if (write_store && write_target == 1'(i)) begin
+    for (int i = 0; i < BUFFERS; i++) begin
+      if (write_store && write_target == 2'(i)) begin
         buffer_word[i] <= write_word;
         buffer_data[i] <= write_data;
       end
@@ -385,12 +429,13 @@ module fme_bitmap_bank
       assert (!(merge_valid && !merge_fresh && merge_source == SOURCE_MACRO));
       assert (!(write_valid && !write_fresh && !(|write_match)));
       assert (!(write_store && !(|write_match) && (&buffer_valid)));
-      assert (reserved <= 2'd2);
+      assert (!(harvest_grant && !harvest_skip && reserved >= 3'(HARVEST_BUFFERS)));
+      assert (reserved <= 3'(BUFFERS));
     end
   end
 
-  // An urgent op that admission refuses issues once the last event op has left W and a buffer entry
-  // has been written back, at most 5 cycles after it turned urgent.
+  // An urgent op that admission refuses issues once the last event op has left W and three buffer
+  // entries have been written back, at most 7 cycles after it turned urgent.
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (harvest_wait <= 5'(WAIT_BOUND));
