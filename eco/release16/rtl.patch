diff -ruN a/rtl/fme_bitmap_bank.sv b/rtl/fme_bitmap_bank.sv
--- a/rtl/fme_bitmap_bank.sv
+++ b/rtl/fme_bitmap_bank.sv
@@ -11,6 +11,7 @@
   input  logic [7:0]            event_word,
   input  logic [6:0]            event_bit,
   output logic                  event_grant,
+  output logic                  event_new,
 
   input  logic                  harvest_valid,
   input  logic                  harvest_scan,
@@ -20,6 +21,8 @@
 
   output logic                  result_valid,
   output logic                  result_any,
+  output logic                  result_single,
+  output logic [6:0]            result_bit,
   output logic [7:0]            result_word,
   output logic [127:0]          result_bits,
 
@@ -115,6 +118,7 @@
   logic       harvest_ok;
   logic       harvest_aged;
   logic       urgent;
+  logic       record_first;
   logic [1:0] writeback_eligible;
   logic       writeback_any;
   logic       writeback_index;
@@ -161,10 +165,13 @@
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
 
@@ -311,6 +318,9 @@
 
   assign result_valid = merge_valid && merge_kind != KIND_EVENT;
   assign result_any = |harvested;
+  assign result_single = merge_kind == KIND_REPLAY;
+  assign event_new = merge_valid && merge_kind == KIND_EVENT && changed;
+  assign result_bit = merge_bit;
   assign result_word = merge_word;
   assign result_bits = harvested;
 
diff -ruN a/rtl/fme_change_log.sv b/rtl/fme_change_log.sv
--- a/rtl/fme_change_log.sv
+++ b/rtl/fme_change_log.sv
@@ -23,9 +23,9 @@
   output logic                  held,
   output logic                  wrapped,
 
-  output logic                  record_valid,
-  output logic [LI_W-1:0]       record_index,
-  input  logic                  record_pop,
+  output logic [LOGS-1:0]       record_valid,
+  output logic [LOGS-1:0][LI_W-1:0] record_index,
+  input  logic [LOGS-1:0]       record_pop,
   output logic                  reader_busy,
 
   input  logic [BIST_BUS_W-1:0] bist_bus,
@@ -35,11 +35,17 @@
   localparam int RING = 256 * LOGS;
   localparam int POSITION_W = (LOGS > 1) ? 9 : 8;
   localparam int COUNT_W = POSITION_W + 1;
-  localparam int FIFO_DEPTH = 4;
+  localparam int FIFO_DEPTH = 4 * LOGS;
+  localparam int FIFO_W = $clog2(FIFO_DEPTH);
   localparam int RECORD_USED = INDEX_W + 2 + EPOCH_W;
 
+  // Positions alternate between the macros, so that a replay reads two neighbouring records in a cycle.
   function automatic int macro_of(input logic [POSITION_W-1:0] position);
-    macro_of = (LOGS > 1) ? int'(position[POSITION_W-1]) : 0;
+    macro_of = (LOGS > 1) ? int'(position[0]) : 0;
+  endfunction
+
+  function automatic logic [7:0] address_of(input logic [POSITION_W-1:0] position);
+    address_of = (LOGS > 1) ? position[POSITION_W-1 -: 8] : position[7:0];
   endfunction
 
   logic [POSITION_W-1:0] tail;
@@ -52,7 +58,6 @@
   logic [POSITION_W-1:0] read_position;
   logic [COUNT_W-1:0]    read_left;
   logic                  read_issue;
-  logic [2:0]            credits;
 
   assign append_now = append_valid && !held;
   assign count_after = (append_count > COUNT_W'(RING)) ? append_count
@@ -89,8 +94,13 @@
     end
   end
 
-  // replay reader
-  assign read_issue = reader_active && (credits < 3'(FIFO_DEPTH));
+  // replay reader, one record a macro a cycle
+  logic [1:0]            read_count;
+  logic [FIFO_W:0]       popped;
+  logic [FIFO_W:0]       credits_used;
+
+  assign read_count = (LOGS > 1 && read_left >= COUNT_W'(2)) ? 2'd2 : 2'd1;
+  assign read_issue = reader_active && (credits_used <= (FIFO_W + 1)'(FIFO_DEPTH - LOGS));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -104,9 +114,9 @@
     end else if (replay_end) begin
       reader_active <= 1'b0;
     end else if (read_issue) begin
-      read_position <= read_position + POSITION_W'(1);
-      read_left <= read_left - COUNT_W'(1);
-      if (read_left == COUNT_W'(1)) begin
+      read_position <= read_position + POSITION_W'(read_count);
+      read_left <= read_left - COUNT_W'(read_count);
+      if (read_left == COUNT_W'(read_count)) begin
         reader_active <= 1'b0;
       end
     end
@@ -114,7 +124,11 @@
 
   // macros
   logic        access_valid;
+  logic [1:0]  access_count;
+  logic        access_first;
   logic        read_valid;
+  logic [1:0]  read_stage_count;
+  logic        read_first;
   logic [63:0] macro_rdata [LOGS];
 
   for (genvar l = 0; l < LOGS; l++) begin : g_log
@@ -124,9 +138,13 @@
     logic [RECORD_USED-1:0] macro_wdata;
     logic                   select_append;
     logic                   select_read;
+    logic [7:0]             read_address;
 
+    // the record at the read position, or the one after it in the other macro
     assign select_append = append_now && macro_of(tail) == l;
-    assign select_read = read_issue && macro_of(read_position) == l;
+    assign select_read = read_issue && (macro_of(read_position) == l || read_count == 2'd2);
+    assign read_address = (macro_of(read_position) == l) ? address_of(read_position)
+                                                         : address_of(read_position + POSITION_W'(1));
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
@@ -136,7 +154,7 @@
       end else begin
         macro_ce <= select_append || select_read;
         macro_we <= select_append;
-        macro_addr <= select_append ? tail[7:0] : read_position[7:0];
+        macro_addr <= select_append ? address_of(tail) : read_address;
       end
     end
 
@@ -172,27 +190,38 @@
     end
   end
 
-  // record queue, loaded straight from the macro output
-  logic [LI_W-1:0] fifo_index [FIFO_DEPTH];
-  logic [2:0]      fifo_count;
-  logic [1:0]      fifo_write_pointer;
-  logic [1:0]      fifo_read_pointer;
+  always_ff @(posedge clk) begin
+    access_count <= read_count;
+    access_first <= 1'(macro_of(read_position));
+    read_stage_count <= access_count;
+    read_first <= access_first;
+  end
+
+  // record queue, loaded straight from the macro outputs in position order
+  logic [LI_W-1:0]   fifo_index [FIFO_DEPTH];
+  logic [FIFO_W:0]   fifo_count;
+  logic [FIFO_W-1:0] fifo_write_pointer;
+  logic [FIFO_W-1:0] fifo_read_pointer;
+  logic [FIFO_W:0]   pushed;
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [63:0]     record_word;
+  logic [63:0]       record_word [2];
   /* verilator lint_on UNUSEDSIGNAL */
 
-  if (LOGS > 1) begin : g_select
-    logic access_macro;
-    logic read_macro;
+  if (LOGS > 1) begin : g_pair
+    assign record_word[0] = read_first ? macro_rdata[1] : macro_rdata[0];
+    assign record_word[1] = read_first ? macro_rdata[0] : macro_rdata[1];
+  end else begin : g_single
+    assign record_word[0] = macro_rdata[0];
+    assign record_word[1] = macro_rdata[0];
+  end
+
+  assign pushed = read_valid ? (FIFO_W + 1)'(read_stage_count) : '0;
 
-    always_ff @(posedge clk) begin
-      access_macro <= read_position[POSITION_W-1];
-      read_macro <= access_macro;
+  always_comb begin
+    popped = '0;
+    for (int k = 0; k < LOGS; k++) begin
+      popped = popped + (FIFO_W + 1)'(record_pop[k]);
     end
-
-    assign record_word = read_macro ? macro_rdata[1] : macro_rdata[0];
-  end else begin : g_single
-    assign record_word = macro_rdata[0];
   end
 
   always_ff @(posedge clk) begin
@@ -200,29 +229,40 @@
       fifo_count <= '0;
       fifo_write_pointer <= '0;
       fifo_read_pointer <= '0;
-      credits <= '0;
+      credits_used <= '0;
     end else begin
-      fifo_count <= fifo_count + 3'(read_valid) - 3'(record_pop);
-      fifo_write_pointer <= fifo_write_pointer + 2'(read_valid);
-      fifo_read_pointer <= fifo_read_pointer + 2'(record_pop);
-      credits <= credits + 3'(read_issue) - 3'(record_pop);
+      fifo_count <= fifo_count + pushed - popped;
+      fifo_write_pointer <= fifo_write_pointer + FIFO_W'(pushed);
+      fifo_read_pointer <= fifo_read_pointer + FIFO_W'(popped);
+      credits_used <= credits_used + (read_issue ? (FIFO_W + 1)'(read_count) : '0) - popped;
     end
   end
 
   always_ff @(posedge clk) begin
     if (read_valid) begin
-      fifo_index[fifo_write_pointer] <= record_word[INDEX_W-1:SLICE_W];
+      fifo_index[fifo_write_pointer] <= record_word[0][INDEX_W-1:SLICE_W];
+      if (read_stage_count == 2'd2) begin
+        fifo_index[fifo_write_pointer + FIFO_W'(1)] <= record_word[1][INDEX_W-1:SLICE_W];
+      end
     end
   end
 
-  assign record_valid = (fifo_count != 3'd0);
-  assign record_index = fifo_index[fifo_read_pointer];
-  assign reader_busy = reader_active || access_valid || read_valid || record_valid;
+  for (genvar k = 0; k < LOGS; k++) begin : g_head
+    assign record_valid[k] = (fifo_count > (FIFO_W + 1)'(k));
+    assign record_index[k] = fifo_index[fifo_read_pointer + FIFO_W'(k)];
+  end
+
+  assign reader_busy = reader_active || access_valid || read_valid || (fifo_count != '0);
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
       assert (!(append_now && read_issue));
-      assert (!(record_pop && !record_valid));
+      for (int k = 0; k < LOGS; k++) begin
+        assert (!(record_pop[k] && !record_valid[k]));
+        if (k > 0) begin
+          assert (!(record_pop[k] && !record_pop[k - 1]));
+        end
+      end
     end
   end
 
diff -ruN a/rtl/fme_harvester.sv b/rtl/fme_harvester.sv
--- a/rtl/fme_harvester.sv
+++ b/rtl/fme_harvester.sv
@@ -5,7 +5,8 @@
   parameter int SLICE_ID = 0,
   localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
   localparam int LI_W = INDEX_W - SLICE_W,
-  localparam int BANKS = 8 / SLICES
+  localparam int BANKS = 8 / SLICES,
+  localparam int LOGS = 4 / SLICES
 ) (
   input  logic                          clk,
   input  logic                          rst_n,
@@ -15,19 +16,21 @@
   input  logic                          wrapped,
   input  logic                          bist_active,
 
-  input  logic                          record_valid,
-  input  logic [LI_W-1:0]               record_index,
-  output logic                          record_pop,
+  input  logic [LOGS-1:0]               record_valid,
+  input  logic [LOGS-1:0][LI_W-1:0]     record_index,
+  output logic [LOGS-1:0]               record_pop,
   input  logic                          reader_busy,
 
   output logic [BANKS-1:0]              harvest_valid,
-  output logic                          harvest_scan,
-  output logic [7:0]                    harvest_word,
-  output logic [6:0]                    harvest_bit,
+  output logic [BANKS-1:0]              harvest_scan,
+  output logic [BANKS-1:0][7:0]         harvest_word,
+  output logic [BANKS-1:0][6:0]         harvest_bit,
   input  logic [BANKS-1:0]              harvest_grant,
 
   input  logic [BANKS-1:0]              bank_result_valid,
   input  logic [BANKS-1:0]              bank_result_any,
+  input  logic [BANKS-1:0]              bank_result_single,
+  input  logic [BANKS-1:0][6:0]         bank_result_bit,
   input  logic [BANKS-1:0][7:0]         bank_result_word,
   input  logic [BANKS-1:0][127:0]       bank_result_bits,
 
@@ -60,55 +63,147 @@
   localparam int BANK_W = (BANKS > 2) ? 2 : 1;
   localparam int WORD_ID_W = 8 + BANK_W;
   localparam int WORD_SLOTS = 2;
+  localparam int FOUND_DEPTH = 8;
+  localparam int FOUND_W = $clog2(FOUND_DEPTH);
 
   // scan and replay sequencing
   logic                 scan_active;
   logic [WORD_ID_W-1:0] scan_pointer;
   logic                 log_active;
   logic [1:0]           word_credits;
-  logic                 granted;
+  logic                 scan_load;
+  logic [BANKS-1:0]     granted;
 
-  // bank request, held in registers until granted
-  logic                 request_valid;
-  logic [BANK_W-1:0]    request_bank;
-  logic                 request_load;
-  logic                 request_from_scan;
-  logic                 request_from_log;
-
-  // A new request is loaded only into an empty register, so that the bank grant does not
-  // reach the record queue in the same cycle.
-  assign granted = |(harvest_grant & harvest_valid);
-  assign request_load = !request_valid;
-  assign request_from_scan = request_load && scan_active;
-  assign request_from_log = request_load && !scan_active && log_active && record_valid;
-  assign record_pop = request_from_log;
+  // A bank's request waits in its head register. A scan request is loaded only while no head is
+  // valid, as the pass takes one word at a time. Records, one bit each, queue behind the head of their
+  // own bank. A record is taken only where its queue had room at the start of the cycle, so the bank
+  // grant reaches no record queue, and each bank can take a record every cycle.
+  localparam int WAIT_DEPTH = 4;
+  localparam int WAIT_W = $clog2(WAIT_DEPTH);
+
+  logic [BANKS-1:0]       head_valid;
+  logic [WAIT_W:0]        wait_count [BANKS];
+  logic [WAIT_W-1:0]      wait_read [BANKS];
+  logic [WAIT_W-1:0]      wait_write [BANKS];
+  logic [7:0]             wait_word [BANKS][WAIT_DEPTH];
+  logic [6:0]             wait_bit [BANKS][WAIT_DEPTH];
+  logic [BANKS-1:0]       room_one;
+  logic [BANKS-1:0]       room_two;
+  logic [BANKS-1:0][FOUND_W:0] bank_credits;
+
+  logic [LOGS-1:0]        record_take_in;
+  logic [BANK_W-1:0]      record_bank [LOGS];
+  logic [BANKS-1:0]       in_valid;
+  logic [7:0]             in_word [BANKS];
+  logic [6:0]             in_bit [BANKS];
+  logic [BANKS-1:0]       in_pair;
+  logic [7:0]             pair_word [BANKS];
+  logic [6:0]             pair_bit [BANKS];
+
+  assign scan_load = scan_active && !(|head_valid);
+
+  for (genvar k = 0; k < LOGS; k++) begin : g_record_bank
+    assign record_bank[k] = record_index[k][7 +: BANK_W];
+  end
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_room
+    assign room_one[b] = !head_valid[b] || wait_count[b] < (WAIT_W + 1)'(WAIT_DEPTH);
+    assign room_two[b] = !head_valid[b] || wait_count[b] < (WAIT_W + 1)'(WAIT_DEPTH - 1);
+  end
+
+  always_comb begin
+    record_take_in = '0;
+    record_take_in[0] = log_active && !scan_active && record_valid[0] && room_one[record_bank[0]];
+    for (int k = 1; k < LOGS; k++) begin
+      record_take_in[k] = record_take_in[k - 1] && record_valid[k]
+                       && (record_bank[k] != record_bank[0] ? room_one[record_bank[k]]
+                                                            : room_two[record_bank[k]]);
+    end
+  end
+
+  assign record_pop = record_take_in;
+
+  // the first record taken for a bank, and a second one when both went to that empty bank
+  always_comb begin
+    for (int b = 0; b < BANKS; b++) begin
+      in_valid[b] = 1'b0;
+      in_pair[b] = 1'b0;
+      in_word[b] = record_index[0][LI_W-1 -: 8];
+      in_bit[b] = record_index[0][6:0];
+      pair_word[b] = record_index[LOGS - 1][LI_W-1 -: 8];
+      pair_bit[b] = record_index[LOGS - 1][6:0];
+      for (int k = LOGS - 1; k >= 0; k--) begin
+        if (record_take_in[k] && record_bank[k] == BANK_W'(b)) begin
+          in_pair[b] = in_valid[b];
+          in_valid[b] = 1'b1;
+          in_word[b] = record_index[k][LI_W-1 -: 8];
+          in_bit[b] = record_index[k][6:0];
+        end
+      end
+    end
+  end
+
+  logic [BANKS-1:0] to_head;
+  logic [BANKS-1:0] wait_pop;
+  logic [BANKS-1:0] load_scan;
 
   for (genvar b = 0; b < BANKS; b++) begin : g_request
-    assign harvest_valid[b] = request_valid && !bist_active && (word_credits < 2'(WORD_SLOTS))
-                           && request_bank == BANK_W'(b);
+    assign granted[b] = harvest_grant[b] && harvest_valid[b];
+    assign wait_pop[b] = granted[b] && wait_count[b] != '0;
+    assign to_head[b] = !head_valid[b] || (granted[b] && wait_count[b] == '0);
+    assign load_scan[b] = scan_load && scan_pointer[BANK_W-1:0] == BANK_W'(b);
+    assign harvest_valid[b] = head_valid[b] && !bist_active
+                           && (harvest_scan[b] ? (word_credits < 2'(WORD_SLOTS))
+                                               : (bank_credits[b] < (FOUND_W + 1)'(FOUND_DEPTH)));
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      request_valid <= 1'b0;
-    end else if (request_load) begin
-      request_valid <= request_from_scan || request_from_log;
-    end else if (granted) begin
-      request_valid <= 1'b0;
+      head_valid <= '0;
+      for (int b = 0; b < BANKS; b++) begin
+        wait_count[b] <= '0;
+        wait_read[b] <= '0;
+        wait_write[b] <= '0;
+      end
+    end else begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (to_head[b]) begin
+          head_valid[b] <= in_valid[b] || load_scan[b];
+        end
+        wait_count[b] <= wait_count[b] - (WAIT_W + 1)'(wait_pop[b]) + (WAIT_W + 1)'(in_pair[b])
+                       + (WAIT_W + 1)'(in_valid[b] && !to_head[b]);
+        wait_read[b] <= wait_read[b] + WAIT_W'(wait_pop[b]);
+        wait_write[b] <= wait_write[b] + WAIT_W'(in_pair[b]) + WAIT_W'(in_valid[b] && !to_head[b]);
+      end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (request_from_scan) begin
-      request_bank <= scan_pointer[BANK_W-1:0];
-      harvest_word <= scan_pointer[BANK_W +: 8];
-      harvest_bit <= '0;
-      harvest_scan <= 1'b1;
-    end else if (request_from_log) begin
-      request_bank <= record_index[7 +: BANK_W];
-      harvest_word <= record_index[LI_W-1 -: 8];
-      harvest_bit <= record_index[6:0];
-      harvest_scan <= 1'b0;
+    for (int b = 0; b < BANKS; b++) begin
+      if (load_scan[b]) begin
+        harvest_word[b] <= scan_pointer[BANK_W +: 8];
+        harvest_bit[b] <= '0;
+        harvest_scan[b] <= 1'b1;
+      end else if (wait_pop[b]) begin
+        harvest_word[b] <= wait_word[b][wait_read[b]];
+        harvest_bit[b] <= wait_bit[b][wait_read[b]];
+        harvest_scan[b] <= 1'b0;
+      end else if (in_valid[b] && to_head[b]) begin
+        harvest_word[b] <= in_word[b];
+        harvest_bit[b] <= in_bit[b];
+        harvest_scan[b] <= 1'b0;
+      end
+      if (in_valid[b] && !to_head[b]) begin
+        wait_word[b][wait_write[b]] <= in_word[b];
+        wait_bit[b][wait_write[b]] <= in_bit[b];
+        if (in_pair[b]) begin
+          wait_word[b][wait_write[b] + WAIT_W'(1)] <= pair_word[b];
+          wait_bit[b][wait_write[b] + WAIT_W'(1)] <= pair_bit[b];
+        end
+      end else if (in_pair[b]) begin
+        wait_word[b][wait_write[b]] <= pair_word[b];
+        wait_bit[b][wait_write[b]] <= pair_bit[b];
+      end
     end
   end
 
@@ -121,7 +216,7 @@
       if (pass_start || (replay_start && wrapped)) begin
         scan_active <= 1'b1;
         scan_pointer <= '0;
-      end else if (request_from_scan) begin
+      end else if (scan_load) begin
         scan_pointer <= scan_pointer + WORD_ID_W'(1);
         if (&scan_pointer) begin
           scan_active <= 1'b0;
@@ -135,7 +230,7 @@
     end
   end
 
-  // harvested words, one from one bank at a time
+  // harvested words of a scan, one from one bank at a time
   logic                 arrival;
   logic [127:0]         arrival_bits;
   logic [WORD_ID_W-1:0] arrival_id;
@@ -147,7 +242,7 @@
     arrival_id = '0;
     for (int b = 0; b < BANKS; b++) begin
       arrival_bits = arrival_bits | bank_result_bits[b];
-      if (bank_result_valid[b]) begin
+      if (bank_result_valid[b] && !bank_result_single[b]) begin
         arrival = 1'b1;
         arrival_id = arrival_id | {bank_result_word[b], BANK_W'(b)};
       end
@@ -156,6 +251,79 @@
 
   assign arrival_nonzero = |bank_result_any;
 
+  // A record whose bit was set waits in its bank's queue of found bits, and its credit returns as it
+  // leaves for the cache lookup, or at once when the bit was already clear. The queues take turns.
+  logic [BANKS-1:0]            found_push;
+  logic [BANKS-1:0]            found_drop;
+  logic [BANKS-1:0]            found_ready;
+  logic [BANKS-1:0]            found_pop;
+  logic [BANK_W-1:0]           found_select;
+  logic [BANK_W-1:0]           found_last;
+  logic                        found_any;
+  logic                        record_take;
+  logic [7:0]                  found_word [BANKS];
+  logic [6:0]                  found_bit [BANKS];
+
+  for (genvar b = 0; b < BANKS; b++) begin : g_found
+    logic [7:0]           queue_word [FOUND_DEPTH];
+    logic [6:0]           queue_bit [FOUND_DEPTH];
+    logic [FOUND_W:0]     count;
+    logic [FOUND_W-1:0]   write_pointer;
+    logic [FOUND_W-1:0]   read_pointer;
+
+    assign found_push[b] = bank_result_valid[b] && bank_result_single[b] && bank_result_any[b];
+    assign found_drop[b] = bank_result_valid[b] && bank_result_single[b] && !bank_result_any[b];
+    assign found_ready[b] = (count != '0);
+    assign found_pop[b] = record_take && found_select == BANK_W'(b);
+    assign found_word[b] = queue_word[read_pointer];
+    assign found_bit[b] = queue_bit[read_pointer];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        count <= '0;
+        write_pointer <= '0;
+        read_pointer <= '0;
+      end else begin
+        count <= count + (FOUND_W + 1)'(found_push[b]) - (FOUND_W + 1)'(found_pop[b]);
+        write_pointer <= write_pointer + FOUND_W'(found_push[b]);
+        read_pointer <= read_pointer + FOUND_W'(found_pop[b]);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (found_push[b]) begin
+        queue_word[write_pointer] <= bank_result_word[b];
+        queue_bit[write_pointer] <= bank_result_bit[b];
+      end
+    end
+  end
+
+  always_comb begin
+    found_any = 1'b0;
+    found_select = found_last;
+    for (int offset = BANKS; offset >= 1; offset--) begin
+      if (found_ready[found_last + BANK_W'(offset)]) begin
+        found_any = 1'b1;
+        found_select = found_last + BANK_W'(offset);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      found_last <= '0;
+      bank_credits <= '0;
+    end else begin
+      if (record_take) begin
+        found_last <= found_select;
+      end
+      for (int b = 0; b < BANKS; b++) begin
+        bank_credits[b] <= bank_credits[b] + (FOUND_W + 1)'(granted[b] && !harvest_scan[b])
+                         - (FOUND_W + 1)'(found_drop[b]) - (FOUND_W + 1)'(found_pop[b]);
+      end
+    end
+  end
+
   // word slots, iterated in place from the lowest set bit
   logic [127:0]          slot_bits [WORD_SLOTS];
   logic [WORD_ID_W-1:0]  slot_id [WORD_SLOTS];
@@ -212,6 +380,7 @@
   assign lookup_index = candidate_index;
   assign candidate_ready = !candidate_valid || (lookup_valid && lookup_ready);
   assign take = slot_live[slot_read_pointer] && candidate_ready;
+  assign record_take = found_any && candidate_ready && !slot_live[slot_read_pointer];
   assign release_slot = take && !more_bits;
   assign stored = arrival && arrival_nonzero;
 
@@ -235,7 +404,7 @@
       slot_write_pointer <= slot_write_pointer ^ stored;
       slot_read_pointer <= slot_read_pointer ^ release_slot;
       released <= release_slot;
-      word_credits <= word_credits + 2'(granted)
+      word_credits <= word_credits + 2'(|(granted & harvest_scan))
                     - 2'(arrival && !arrival_nonzero) - 2'(released);
     end
   end
@@ -255,7 +424,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       candidate_valid <= 1'b0;
-    end else if (take) begin
+    end else if (take || record_take) begin
       candidate_valid <= 1'b1;
     end else if (candidate_ready) begin
       candidate_valid <= 1'b0;
@@ -265,6 +434,8 @@
   always_ff @(posedge clk) begin
     if (take) begin
       candidate_index <= {slot_id[slot_read_pointer], lowest_bit};
+    end else if (record_take) begin
+      candidate_index <= {found_word[found_select], found_select, found_bit[found_select]};
     end
   end
 
@@ -298,17 +469,22 @@
     if (!rst_n) begin
       busy <= 1'b0;
     end else begin
-      busy <= pass_start || replay_start || scan_active || log_active || request_valid
-           || (word_credits != 2'd0) || candidate_valid || cache_busy || ship_busy;
+      busy <= pass_start || replay_start || scan_active || log_active || (|head_valid)
+           || (word_credits != 2'd0) || (|bank_credits) || candidate_valid || cache_busy || ship_busy;
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert ($onehot0(bank_result_valid));
+      assert ($onehot0(bank_result_valid & ~bank_result_single));
       assert (!(stored && slot_live[slot_write_pointer]));
-      assert (!(!arrival && arrival_nonzero));
+      assert (!(!arrival && (|(bank_result_any & ~bank_result_single))));
       assert (arrival_nonzero == (|arrival_bits));
+      for (int b = 0; b < BANKS; b++) begin
+        assert (head_valid[b] || wait_count[b] == '0);
+        assert (wait_count[b] <= (WAIT_W + 1)'(WAIT_DEPTH));
+      end
+      assert ($onehot0(head_valid & harvest_scan));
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
@@ -74,35 +78,41 @@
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
+  logic [BANKS-1:0]    event_new;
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
 
   // bitmap banks
   logic [BANKS-1:0]         harvest_valid;
-  logic                     harvest_scan;
-  logic [7:0]               harvest_word;
-  logic [6:0]               harvest_bit;
+  logic [BANKS-1:0]         harvest_scan;
+  logic [BANKS-1:0][7:0]    harvest_word;
+  logic [BANKS-1:0][6:0]    harvest_bit;
   logic [BANKS-1:0]         harvest_grant;
   logic [BANKS-1:0]         bank_result_valid;
   logic [BANKS-1:0]         bank_result_any;
+  logic [BANKS-1:0]         bank_result_single;
+  logic [BANKS-1:0][6:0]    bank_result_bit;
   logic [BANKS-1:0][7:0]    bank_result_word;
   logic [BANKS-1:0][127:0]  bank_result_bits;
 
@@ -117,13 +127,16 @@
       .event_word    (head_index[LI_W-1 -: 8]),
       .event_bit     (head_index[6:0]),
       .event_grant   (event_grant[b]),
+      .event_new     (event_new[b]),
       .harvest_valid (harvest_valid[b]),
-      .harvest_scan  (harvest_scan),
-      .harvest_word  (harvest_word),
-      .harvest_bit   (harvest_bit),
+      .harvest_scan  (harvest_scan[b]),
+      .harvest_word  (harvest_word[b]),
+      .harvest_bit   (harvest_bit[b]),
       .harvest_grant (harvest_grant[b]),
       .result_valid  (bank_result_valid[b]),
       .result_any    (bank_result_any[b]),
+      .result_single (bank_result_single[b]),
+      .result_bit    (bank_result_bit[b]),
       .result_word   (bank_result_word[b]),
       .result_bits   (bank_result_bits[b]),
       .bist_bus      (bist_bus),
@@ -165,10 +178,46 @@
     .bist_fail     (bist_fail[BANKS +: CMACROS])
   );
 
+  // An event appends its record once its bank has merged it, four cycles after dispatch, and only if it
+  // set a clear bit: an event on a set bit adds nothing that the bit's earlier record or the running
+  // pass does not ship. The bank's answer is registered before it reaches the log. The stop marker
+  // takes the same four cycles, so the held tail still follows every event dispatched before it.
+  logic [2:0]        append_q;
+  logic              append_new;
+  logic [3:0]        marker_q;
+  logic [LI_W-1:0]   append_index_q [4];
+  logic [1:0]        append_op_q [4];
+  logic [BANK_W-1:0] append_bank_q [3];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      append_q <= '0;
+      append_new <= 1'b0;
+      marker_q <= '0;
+    end else begin
+      append_q <= {append_q[1:0], dispatched && head_track};
+      append_new <= append_q[2] && event_new[append_bank_q[2]];
+      marker_q <= {marker_q[2:0], marker};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    append_index_q[0] <= head_index;
+    append_op_q[0] <= head_op;
+    append_bank_q[0] <= head_bank;
+    for (int k = 1; k < 4; k++) begin
+      append_index_q[k] <= append_index_q[k - 1];
+      append_op_q[k] <= append_op_q[k - 1];
+    end
+    for (int k = 1; k < 3; k++) begin
+      append_bank_q[k] <= append_bank_q[k - 1];
+    end
+  end
+
   // change log
-  logic            record_valid;
-  logic [LI_W-1:0] record_index;
-  logic            record_pop;
+  logic [LOGS-1:0]           record_valid;
+  logic [LOGS-1:0][LI_W-1:0] record_index;
+  logic [LOGS-1:0]           record_pop;
   logic            reader_busy;
 
   fme_change_log #(
@@ -178,11 +227,11 @@
     .clk          (clk),
     .rst_n        (rst_n),
     .scan_en      (scan_en),
-    .append_valid (dispatched),
-    .append_index ({head_index, SLICE_BITS}),
-    .append_op    (head_op),
+    .append_valid (append_new),
+    .append_index ({append_index_q[3], SLICE_BITS}),
+    .append_op    (append_op_q[3]),
     .epoch        (epoch),
-    .marker       (marker),
+    .marker       (marker_q[3]),
     .pass_start   (pass_start),
     .replay_start (replay_start),
     .replay_end   (replay_end),
@@ -218,6 +267,8 @@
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
diff -ruN a/rtl/fme_tap.sv b/rtl/fme_tap.sv
--- a/rtl/fme_tap.sv
+++ b/rtl/fme_tap.sv
@@ -115,7 +115,9 @@
 
   // the core holds these while done is high
   // The status bits take one more stage, so that done reads 1 from the same
-  // edge on which the result fields are loaded.
+  // edge on which the result fields are loaded. The fields load once, as
+  // done rises: a core reset clears done and the result together, and a
+  // later load could take a cleared or mixed result while done still reads 1.
   logic        held_busy;
   logic        held_done;
   logic        held_refused;
@@ -140,7 +142,7 @@
       held_fail <= 1'b0;
       held_first_fail <= 5'd0;
       held_cycles <= 16'd0;
-    end else if (done_sync) begin
+    end else if (done_sync && !held_done) begin
       held_fail <= fail;
       held_first_fail <= first_fail;
       held_cycles <= cycles;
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
