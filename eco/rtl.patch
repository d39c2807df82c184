diff --git a/rtl/l2_pkg.sv b/rtl/l2_pkg.sv
index 067f32e..ebc31d3 100644
--- a/rtl/l2_pkg.sv
+++ b/rtl/l2_pkg.sv
@@ -8,6 +8,9 @@ package l2_pkg;
   localparam int REPAIR_ENTRIES = 8;
   localparam int MISS_ENTRIES = 4;
 
+  // outstanding repairs from which a repair takes its copy ahead of lookups
+  localparam int REPAIR_AHEAD_AT = 6;
+
   // address fields
   localparam int TAG_BITS = 25;
   localparam int SET_BITS = 6;
diff --git a/rtl/l2_slice.sv b/rtl/l2_slice.sv
index 4f0c775..000caab 100644
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -158,6 +158,17 @@ module l2_slice
   logic repair_valid_b;
   write_entry_t repair_write;
   logic [REPAIR_ENTRIES-1:0] repair_dropped;
+  logic repair_crowded;
+  logic repair_held_a;
+  logic repair_held_b;
+  logic repair_queued_a;
+  logic repair_queued_b;
+  logic repair_writing_a;
+  logic repair_writing_b;
+  logic repair_first_a;
+  logic repair_first_b;
+  logic repair_ahead_a;
+  logic repair_ahead_b;
 
   // misses
   logic miss_alloc;
@@ -318,6 +329,8 @@ module l2_slice
     .pending_b         (pending_b),
     .fill_grant        (fill_grant),
     .evict_grant       (evict_grant),
+    .repair_first      ({repair_first_b, repair_first_a}),
+    .repair_ahead      (repair_ahead_a || repair_ahead_b),
     .arrived_store     (arrived_store),
     .arrived_address   (arrived_address),
     .may_read          (may_read),
@@ -505,7 +518,10 @@ module l2_slice
     .repair           (repair_write),
     .take_a           (take_repair_a),
     .take_b           (take_repair_b),
-    .dropped          (repair_dropped)
+    .dropped          (repair_dropped),
+    .queued           ({repair_queued_b, repair_queued_a}),
+    .writing          ({repair_writing_b, repair_writing_a}),
+    .crowded          (repair_crowded)
   );
 
   l2_miss_unit u_miss_unit (
@@ -625,6 +641,12 @@ module l2_slice
     .take_drain        (take_drain_a),
     .pending           (pending_a),
     .written           (written_a),
+    .crowded           (repair_crowded),
+    .repair_held       (repair_held_a),
+    .repair_queued     (repair_queued_a),
+    .repair_writing    (repair_writing_a),
+    .repair_first      (repair_first_a),
+    .repair_ahead      (repair_ahead_a),
     .inject_armed      (inject_armed && !inject_copy),
     .inject_tag        (inject_tag),
     .inject_done       (inject_done_a),
@@ -761,6 +783,12 @@ module l2_slice
     .take_drain        (take_drain_b),
     .pending           (pending_b),
     .written           (written_b),
+    .crowded           (repair_crowded),
+    .repair_held       (repair_held_b),
+    .repair_queued     (repair_queued_b),
+    .repair_writing    (repair_writing_b),
+    .repair_first      (repair_first_b),
+    .repair_ahead      (repair_ahead_b),
     .inject_armed      (inject_armed && inject_copy),
     .inject_tag        (inject_tag),
     .inject_done       (inject_done_b),
diff --git a/rtl/slice/l2_issue.sv b/rtl/slice/l2_issue.sv
index cbbfcf2..37424ec 100644
--- a/rtl/slice/l2_issue.sv
+++ b/rtl/slice/l2_issue.sv
@@ -30,6 +30,14 @@ module l2_issue
   output logic                                   pending,
   output row_write_t                             written,
 
+  // repair priority
+  input  logic                                   crowded,
+  output logic                                   repair_held,
+  output logic                                   repair_queued,
+  output logic                                   repair_writing,
+  output logic                                   repair_first,
+  output logic                                   repair_ahead,
+
   // error injection
   input  logic                                   inject_armed,
   input  logic                                   inject_tag,
@@ -95,13 +103,22 @@ module l2_issue
       entry_valid <= 1'b0;
       row_capture <= 1'b0;
       fill_written <= 1'b0;
+      repair_first <= 1'b0;
     end else begin
       entry_valid <= load || (entry_valid && !write_now && !kill);
       row_capture <= row_read;
       fill_written <= sync_write;
+      repair_first <= crowded && !fill_load && (repair_held || repair_valid);
     end
   end
 
+  // Take the copy ahead of lookups for a repair in the cycle after six or more repairs were left
+  // outstanding. A drain that holds the register then goes first, and the repair follows it.
+  assign repair_held = entry_valid && entry_source == WRITE_REPAIR && !write_now;
+  assign repair_queued = entry_valid && entry_source == WRITE_REPAIR;
+  assign repair_writing = repair_queued && write_now;
+  assign repair_ahead = repair_first && write_now && entry_source == WRITE_REPAIR;
+
   l2_clock_gate u_entry_gate (
     .clk         (clk),
     .enable      (load),
diff --git a/rtl/slice/l2_repair_queue.sv b/rtl/slice/l2_repair_queue.sv
index 0c5a511..7aa43e9 100644
--- a/rtl/slice/l2_repair_queue.sv
+++ b/rtl/slice/l2_repair_queue.sv
@@ -36,7 +36,12 @@ module l2_repair_queue
   output write_entry_t                           repair,
   input  logic                                   take_a,
   input  logic                                   take_b,
-  output logic [REPAIR_ENTRIES-1:0]              dropped
+  output logic [REPAIR_ENTRIES-1:0]              dropped,
+
+  // write registers that hold a repair and that write it this cycle, and six or more repairs left
+  input  logic [1:0]                             queued,
+  input  logic [1:0]                             writing,
+  output logic                                   crowded
 );
 
   localparam int N = REPAIR_ENTRIES;
@@ -62,6 +67,7 @@ module l2_repair_queue
   logic [N-1:0] ready;
   logic [N-1:0] candidate;
   logic candidate_copy;
+  logic [3:0] outstanding;
 
   typedef struct packed {
     logic                 data;
@@ -184,6 +190,24 @@ module l2_repair_queue
   // Name the repairs dropped this cycle, so that a write register holding one can drop it
   assign dropped = killed;
 
+  // Count the repairs that are still to be written after this cycle. The count and its compares
+  // read registers alone, and the writes of this cycle, which wait on the lookup's choice, only
+  // pick among the compares at the end.
+  always_comb begin
+    outstanding = 4'(queued[0]) + 4'(queued[1]);
+    for (int entry = 0; entry < N; entry++) begin
+      outstanding = outstanding + 4'(valid[entry] && !loaded[entry]);
+    end
+  end
+
+  always_comb begin
+    case (2'(writing[0]) + 2'(writing[1]))
+      2'd0: crowded = outstanding >= 4'(REPAIR_AHEAD_AT);
+      2'd1: crowded = outstanding >= 4'(REPAIR_AHEAD_AT + 1);
+      default: crowded = outstanding >= 4'(REPAIR_AHEAD_AT + 2);
+    endcase
+  end
+
   // Build the write with an AND-OR select, taking a tag repair's word from the low data bits
   always_comb begin
     repair = '0;
diff --git a/rtl/slice/l2_request_queue.sv b/rtl/slice/l2_request_queue.sv
index 8f53e6a..761dbd8 100644
--- a/rtl/slice/l2_request_queue.sv
+++ b/rtl/slice/l2_request_queue.sv
@@ -52,6 +52,10 @@ module l2_request_queue
   output logic                                   fill_grant,
   output logic                                   evict_grant,
 
+  // copies given to a repair, and a repair written ahead of lookups
+  input  logic [1:0]                             repair_first,
+  input  logic                                   repair_ahead,
+
   // store captured at the last edge
   output logic                                   arrived_store,
   output beat_address_t                          arrived_address,
@@ -154,8 +158,8 @@ module l2_request_queue
   assign buffer_full = buffer_free == '0;
 
   // Hold lookups in a copy whose write register must empty first
-  assign copy_blocked[0] = pending_a && (fill_hold || buffer_full);
-  assign copy_blocked[1] = pending_b && (fill_hold || buffer_full);
+  assign copy_blocked[0] = pending_a && (fill_hold || buffer_full || repair_first[0]);
+  assign copy_blocked[1] = pending_b && (fill_hold || buffer_full || repair_first[1]);
 
   // Work out every entry's hazards from registered state. Only a request that arrived at the last
   // edge uses this cycle's hazard. The others use the one registered for them, which counts the
@@ -429,15 +433,16 @@ module l2_request_queue
   a_return_room: assert property (@(posedge clk) disable iff (!rst_n)
                                   return_to_register |-> 32'(held_count) - 32'(held_issue || held_move) < RETURN_ENTRIES);
 
-  // Drive the port from its own flop and use a copy inside, to keep the port's load small
+  // Drive the port from its own flop and use a copy inside, to keep the port's load small. Both
+  // fall for one cycle after a repair has been written ahead of lookups.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_ready <= 1'b0;
       ready_held <= 1'b0;
       ready_before <= 1'b0;
     end else begin
-      req_ready <= !walk_active && (req_valid ? ready_behind : ready_alone);
-      ready_held <= !walk_active && (req_valid ? ready_behind : ready_alone);
+      req_ready <= !walk_active && !repair_ahead && (req_valid ? ready_behind : ready_alone);
+      ready_held <= !walk_active && !repair_ahead && (req_valid ? ready_behind : ready_alone);
       ready_before <= ready_held;
     end
   end
