--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -148,17 +148,21 @@
     .q    (ack_seen)
   );
 
-  // Take the request in the core clock
+  // Take the request in the core clock. The core reset leaves the
+  // synchronizer alone, so a request taken before a core reset stays seen
+  // through it; the register port reset clears request_level behind it.
   sync_2ff u_request_sync (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(1'b1),
     .d    (request_level),
     .q    (request_seen)
   );
 
+  // During a core reset the acknowledge level may only fall, so a request
+  // taken before the reset is not taken again after it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ack_level <= 1'b0;
+      ack_level <= ack_level & request_seen;
     end else begin
       ack_level <= request_seen;
     end
@@ -316,8 +320,10 @@
     end
   end
 
+  // Clear the read register in a core reset only while no request is seen,
+  // so a read taken before the reset returns the value that it took.
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n && !request_seen) begin
       read_hold <= '0;
     end else if (access) begin
       read_hold <= read_value;
