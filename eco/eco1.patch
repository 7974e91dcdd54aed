diff --git a/rtl/thistle_dir_array.sv b/rtl/thistle_dir_array.sv
index 03bae97..3f54722 100644
--- a/rtl/thistle_dir_array.sv
+++ b/rtl/thistle_dir_array.sv
@@ -185,7 +185,9 @@ module thistle_dir_array
       logic [7:0] address;
 
       assign drain_here = drain[b] & (drain_way[b] == 2'(w));
-      assign enable = sweep_write | bank_read[b] | drain_here;
+      // In the first reset cycle the pipeline and the buffers still hold their requests and
+      // words, so the reset itself holds every macro off.
+      assign enable = !reset & (sweep_write | bank_read[b] | drain_here);
       assign write = sweep_write | drain_here;
 
       always_comb begin
diff --git a/rtl/thistle_issue.sv b/rtl/thistle_issue.sv
index 1815f5d..fc2d206 100644
--- a/rtl/thistle_issue.sv
+++ b/rtl/thistle_issue.sv
@@ -68,10 +68,12 @@ module thistle_issue
     end
   end
 
+  // live is set at the first handshake, because the issue cycle after it reads hash and slice
+  // and a policy write performed in that cycle must already be refused.
   always_ff @(posedge clk) begin
     if (reset) begin
       live <= 1'b0;
-    end else if (issue_valid) begin
+    end else if (req_valid && req_ready) begin
       live <= 1'b1;
     end
   end
diff --git a/rtl/thistle_lookup.sv b/rtl/thistle_lookup.sv
index 74731ca..b0b31ce 100644
--- a/rtl/thistle_lookup.sv
+++ b/rtl/thistle_lookup.sv
@@ -2,7 +2,8 @@
 // read stage only compares and checks parity after the macros, and registers the words. Select
 // takes a hit from the read words or from an older request in flight that holds the line, and
 // for a miss that needs a way it takes the lowest invalid way, else the bank's victim pointer,
-// skipping ways that are busy in the pending table or held by an older request in flight.
+// skipping ways that are busy in the pending table or held by an older request in flight. The
+// pointer moves on only after a request that took a victim has been served.
 module thistle_lookup
   import thistle_pkg::*;
 (
@@ -17,7 +18,6 @@ module thistle_lookup
   input  logic [3:0]  busy_table,
 
   // select stage
-  input  logic        select_enable,
   input  logic [1:0]  select_bank,
   input  logic        needs_way,
   input  logic [3:0]  held,
@@ -32,7 +32,11 @@ module thistle_lookup
   output logic        victim,
   output logic        all_busy,
   output logic [1:0]  way,
-  output logic [62:0] entry
+  output logic [62:0] entry,
+
+  // commit stage
+  input  logic        advance,
+  input  logic [1:0]  advance_bank
 );
 
   // read stage compare and parity
@@ -160,7 +164,7 @@ module thistle_lookup
     for (int b = 0; b < BANKS; b++) begin
       if (reset) begin
         pointer[b] <= 2'd0;
-      end else if (select_enable && victim && select_bank == 2'(b)) begin
+      end else if (advance && advance_bank == 2'(b)) begin
         pointer[b] <= pointer[b] + 2'd1;
       end
     end
diff --git a/rtl/thistle_pipeline.sv b/rtl/thistle_pipeline.sv
index 6d7344e..4a18fb2 100644
--- a/rtl/thistle_pipeline.sv
+++ b/rtl/thistle_pipeline.sv
@@ -310,6 +310,7 @@ module thistle_pipeline
   logic        all_busy3;
   logic [1:0]  way3;
   logic [62:0] read_entry3;
+  logic        victim_advance7;
 
   assign needs_way3 = request3.opcode == OP_RDS || request3.opcode == OP_RDO || request3.opcode == OP_UPG;
   assign select_enable3 = valid3 & granted3 & !parity3;
@@ -322,7 +323,6 @@ module thistle_pipeline
     .read_word     (read_word),
     .read_tag      (request2.line[35:10]),
     .busy_table    (busy_ways),
-    .select_enable (select_enable3),
     .select_bank   (request3.bank),
     .needs_way     (needs_way3),
     .held          (held3),
@@ -337,7 +337,9 @@ module thistle_pipeline
     .victim        (victim3),
     .all_busy      (all_busy3),
     .way           (way3),
-    .entry         (read_entry3)
+    .entry         (read_entry3),
+    .advance       (victim_advance7),
+    .advance_bank  (bank7)
   );
 
   // entry as far as it is known at select
@@ -606,7 +608,8 @@ module thistle_pipeline
 
   // old line from the nearest holders
   // One cycle older, the holder's format is chosen in this very cycle, so the line is taken as
-  // not coarse and count retries the request if it was.
+  // not coarse and count retries the request if it was. Two cycles older, state, format and
+  // payload come from its commit registers, since count can turn an SM line made coarse into SC.
   logic [2:0]   update_state5;
   logic [7:0]   update_owner5;
   logic [255:0] update_vector5;
@@ -632,6 +635,7 @@ module thistle_pipeline
       update_vector5 = vector6;
       update_format5 = FMT_POINTERS;
     end else if (vector_source5 == 2'd2) begin
+      update_state5 = state7;
       update_format5 = format7;
       update_payload5 = payload7;
       if (format7 == FMT_COARSE && state7 != ST_I) begin
@@ -807,6 +811,12 @@ module thistle_pipeline
   logic [8:0] old_count6;
   logic [8:0] new_count6;
   logic [8:0] ack_count6;
+  logic       victim_requester6;
+
+  // The requester of a miss can hold the coarse victim's line like any node of its groups, so
+  // the victim's invalidation and ack count take it in. The update stage leaves it out, as it
+  // does for the requested line.
+  assign victim_requester6 = victim_multicast6 & ack_less_requester6 & requester_in_old6;
 
   thistle_popcount_back count_back (
     .partial (partial6),
@@ -822,7 +832,7 @@ module thistle_pipeline
     if (ack_one6) begin
       ack_count6 = 9'd1;
     end else begin
-      ack_count6 = old_count6 - 9'(ack_less_requester6 & requester_in_old6);
+      ack_count6 = old_count6 - 9'(ack_less_requester6 & requester_in_old6 & !victim_multicast6);
     end
   end
 
@@ -941,7 +951,7 @@ module thistle_pipeline
   logic wb_in_mask6;
   logic entry_error6;
 
-  assign has_destinations6 = |destinations6;
+  assign has_destinations6 = |destinations6 | victim_requester6;
   assign allocates6 = (multicast6 | victim_multicast6) & has_destinations6;
   assign pending_short6 = pending_free == 6'd0 || (pending_free == 6'd1 && valid7 && alloc7);
   assign coarse_retry6 = vector_source_near6 & format7 == FMT_COARSE & (changed7 | request6.opcode == OP_EVC | request6.opcode == OP_WBE | request6.opcode == OP_WRI);
@@ -1046,7 +1056,7 @@ module thistle_pipeline
     victim_alloc7 <= final_allocate6 & victim_multicast6;
     ack_count7 <= ack_count6;
     kind7 <= final_kind6;
-    destinations7 <= destinations6;
+    destinations7 <= destinations6 | (node_bit6 & {256{victim_requester6}});
     multicast_line7 <= multicast_line6;
     vector7 <= vector6;
     owner7 <= owner6;
@@ -1109,6 +1119,10 @@ module thistle_pipeline
   assign own_pending7 = alloc7 & !victim_alloc7 ? alloc_index : 5'd0;
   assign victim_pending7 = victim_alloc7 ? alloc_index : 5'd0;
   assign acks7 = alloc7 ? ack_count7 : 9'd0;
+  // Only a served request with the victim flag moves its bank's victim pointer, since a RETRY
+  // or ERROR changes nothing.
+  assign victim_advance7 = valid7 & victim_alloc7;
+
   assign response7 = {victim_pending7, victim_alloc7, own_pending7, acks7, node7, result7, tag7};
 
   // respond stage
diff --git a/rtl/thistle_pool.sv b/rtl/thistle_pool.sv
index 17c1135..f64942b 100644
--- a/rtl/thistle_pool.sv
+++ b/rtl/thistle_pool.sv
@@ -30,7 +30,7 @@ module thistle_pool (
   logic       macro_enable;
   logic [7:0] macro_address;
 
-  assign macro_enable = read_enable | write_enable;
+  assign macro_enable = !reset & (read_enable | write_enable);
   assign macro_address = write_enable ? write_index : read_index;
 
   thistle_sram_pool low_half (
