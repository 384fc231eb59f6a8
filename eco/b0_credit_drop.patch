--- a/rtl/pf_issue.sv
+++ b/rtl/pf_issue.sv
@@ -17,9 +17,11 @@
 );
 
   localparam logic [4:0] CREDITS = 5'd16;
+  localparam logic [4:0] RESERVED = 5'd3;
 
   logic issue;
   logic drop;
+  logic credit_drop;
   logic credit_return;
   logic credit_available;
   logic credit_full;
@@ -35,12 +37,14 @@
     end
   end
 
-  // Decide the head
-  assign credit_available = credit_count != 5'd0;
+  // Decide the head. A head that finds fewer than three credits is dropped,
+  // so that the L2 keeps the last credits for demand misses.
+  assign credit_available = credit_count >= RESERVED;
   assign credit_full = credit_count == CREDITS;
   assign drop = head_valid & duplicate;
+  assign credit_drop = head_valid & ~duplicate & ~credit_available;
   assign issue = head_valid & ~duplicate & credit_available;
-  assign pop = issue | drop;
+  assign pop = issue | drop | credit_drop;
 
   // Count credits. Both outcomes are formed ahead, so the late issue only
   // selects one.
