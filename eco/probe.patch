diff --git a/rtl/l2_slice.sv b/rtl/l2_slice.sv
index 4f0c775..e9c3193 100644
--- a/rtl/l2_slice.sv
+++ b/rtl/l2_slice.sv
@@ -66,7 +66,11 @@ module l2_slice
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [SLICE_CHAINS-1:0]     scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
-  output logic [SLICE_CHAINS-1:0]     scan_out
+  output logic [SLICE_CHAINS-1:0]     scan_out,
+
+  // Conditions that revision B reads, brought out so that their nets can be found in revision A's
+  // netlist: write_now of each copy, fill_load, repair_valid of each copy, and the lookup stall
+  output logic [5:0]                  probe
 );
 
   // reset walk
@@ -271,6 +275,9 @@ module l2_slice
   // Chains are stitched after synthesis
   assign scan_out = '0;
 
+  logic probe_stall;
+  assign probe = {probe_stall, repair_valid_b, repair_valid_a, fill_load, written_b.valid, written_a.valid};
+
   l2_reset_walk u_walk (
     .clk    (clk),
     .rst_n  (rst_n),
@@ -327,7 +334,8 @@ module l2_slice
     .issue_read_a      (issue_read_a),
     .issue_read_b      (issue_read_b),
     .issue_address_a   (issue_address_a),
-    .issue_address_b   (issue_address_b)
+    .issue_address_b   (issue_address_b),
+    .probe_stall       (probe_stall)
   );
 
   l2_check u_check (
diff --git a/rtl/slice/l2_request_queue.sv b/rtl/slice/l2_request_queue.sv
index 8f53e6a..a185378 100644
--- a/rtl/slice/l2_request_queue.sv
+++ b/rtl/slice/l2_request_queue.sv
@@ -58,6 +58,7 @@ module l2_request_queue
 
   // copies that a lookup may take this cycle, known early enough to decide their writes
   output logic [1:0]                             may_read,
+  output logic                                   probe_stall,
 
   // lookup issued this cycle, and its macro address in each copy
   output logic                                   issue_valid,
@@ -156,6 +157,7 @@ module l2_request_queue
   // Hold lookups in a copy whose write register must empty first
   assign copy_blocked[0] = pending_a && (fill_hold || buffer_full);
   assign copy_blocked[1] = pending_b && (fill_hold || buffer_full);
+  assign probe_stall = fill_hold || buffer_full;
 
   // Work out every entry's hazards from registered state. Only a request that arrived at the last
   // edge uses this cycle's hazard. The others use the one registered for them, which counts the
