--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -98,6 +98,7 @@
   logic        train_writes_q;
   logic        learn_skips_q;
   logic        credit_err_q;
+  logic        queue_ovfl_flag;
   logic [3:0]  increment [COUNTERS];
   logic [31:0] counter [COUNTERS];
 
@@ -287,8 +288,18 @@
     end
   end
 
-  // Leave bit 2 reserved for a sticky queue overflow flag
-  assign status_value = {14'd0, 2'(LANES), 3'd0, credit_count, 5'd0, 1'b0, credit_err, init_done};
+  // Keep the queue overflow flag until a 1 is written
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queue_ovfl_flag <= 1'b0;
+    end else if (queue_ovfl_q != 2'd0) begin
+      queue_ovfl_flag <= 1'b1;
+    end else if (write && status_sel && held_wdata[2]) begin
+      queue_ovfl_flag <= 1'b0;
+    end
+  end
+
+  assign status_value = {14'd0, 2'(LANES), 3'd0, credit_count, 5'd0, queue_ovfl_flag, credit_err, init_done};
 
   // Select the read word
   always_comb begin
