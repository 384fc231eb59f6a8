--- a/tb/cianjur_pf_tb.sv
+++ b/tb/cianjur_pf_tb.sv
@@ -91,18 +91,21 @@
     end
   endfunction
 
-  `include "tb/cianjur_pf_tb_drive.svh"
-  `include "tb/cianjur_pf_tb_monitor.svh"
-  `include "tb/cianjur_pf_tb_flows.svh"
-  `include "tb/cianjur_pf_tb_workload.svh"
-  `include "tb/cianjur_pf_tb_resets.svh"
-  `include "tb/cianjur_pf_tb_collisions.svh"
-  `include "tb/cianjur_pf_tb_credits.svh"
-  `include "tb/cianjur_pf_tb_sweeps.svh"
-  `include "tb/cianjur_pf_tb_ageing.svh"
-  `include "tb/cianjur_pf_tb_test_mode.svh"
-  `include "tb/cianjur_pf_tb_reg_reset.svh"
-  `include "tb/cianjur_pf_tb_cases.svh"
+  // Include through the B0 folder by name, because a simulator that looks in the project root first
+  // would take the base bench's files of the same names from there.
+  `include "../b0/tb/cianjur_pf_tb_drive.svh"
+  `include "../b0/tb/cianjur_pf_tb_monitor.svh"
+  `include "../b0/tb/cianjur_pf_tb_flows.svh"
+  `include "../b0/tb/cianjur_pf_tb_workload.svh"
+  `include "../b0/tb/cianjur_pf_tb_resets.svh"
+  `include "../b0/tb/cianjur_pf_tb_collisions.svh"
+  `include "../b0/tb/cianjur_pf_tb_credits.svh"
+  `include "../b0/tb/cianjur_pf_tb_sweeps.svh"
+  `include "../b0/tb/cianjur_pf_tb_ageing.svh"
+  `include "../b0/tb/cianjur_pf_tb_test_mode.svh"
+  `include "../b0/tb/cianjur_pf_tb_reg_reset.svh"
+  `include "../b0/tb/cianjur_pf_tb_cases.svh"
+  `include "../b0/tb/cianjur_pf_tb_b0.svh"
 
   // core clock from the period plusarg
   real period_ns = 1.111;
@@ -159,6 +162,7 @@
         "reg_reset":       test_reg_reset();
         "reg_power_up":    test_reg_power_up();
         "reg_workaround":  test_reg_workaround();
+        "b0":              test_b0();
         default:           fail($sformatf("unknown test %s", test_name));
       endcase
     end else if ($value$plusargs("case=%s", case_name)) begin
--- /dev/null
+++ b/tb/cianjur_pf_tb_b0.svh
@@ -0,0 +1,176 @@
+// Revision B0: credit drops and the queue overflow flag
+
+  // heads dropped at two credits instead of issued at two and one or held at zero
+  task automatic b0_credit_drops(producer_t q);
+    bit [511:0] issued [$];
+    bit [511:0] dropped [$];
+    bit [41:0] lines [$];
+    note("credits held: fourteen requests, then heads at two credits");
+    mark_counters("before the credit drops");
+    hold_credits = 1'b1;
+    for (int n = 0; n < 14; n++) begin
+      issued.push_back(random_data::learnable_line());
+      fill_producer(q, issued[n], 12);
+    end
+    if (model.credit_count != 2 || owed.size() != 14) fail("bench hazard: fourteen requests did not leave two credits");
+    check_status("two credits left");
+
+    // drop three heads that the base issued at two and one credits and held at zero
+    for (int n = 0; n < 3; n++) begin
+      dropped.push_back(random_data::learnable_line());
+      void'(lines_of(q, dropped[n], lines));
+      fill_producer(q, dropped[n], 12);
+      if (!listed(model.credit_dropped, lines[0])) fail($sformatf("bench hazard: head %0d not dropped", n));
+      check_status($sformatf("head %0d dropped at two credits", n));
+    end
+
+    // count a duplicate at two credits as a duplicate
+    fill_producer(q, issued[0], 12);
+    if (model.credit_drops != 3) fail($sformatf("bench hazard: %0d heads dropped for credit, expected 3", model.credit_drops));
+    check_counters("heads dropped at two credits");
+    check_delta(REQS, 14, "heads dropped at two credits");
+    check_delta(DUPS, 1, "heads dropped at two credits");
+    check_delta(QOVFL, 0, "heads dropped at two credits");
+    check_status("heads dropped at two credits");
+
+    // return the credits, then ask for the dropped lines again
+    hold_credits = 1'b0;
+    settle();
+    check_status("credits returned after the drops");
+    mark_counters("before the dropped lines are asked for again");
+    note("dropped lines asked for again");
+    foreach (dropped[n]) begin
+      void'(lines_of(q, dropped[n], lines));
+      if (model.filter_has(lines[0])) fail("bench hazard: dropped line already in the filter");
+      fill_producer(q, dropped[n]);
+    end
+    settle();
+    foreach (dropped[n]) begin
+      void'(lines_of(q, dropped[n], lines));
+      if (!model.filter_has(lines[0])) fail($sformatf("dropped line %h not issued when asked again", lines[0]));
+    end
+    check_counters("dropped lines issued");
+    check_delta(REQS, 3, "dropped lines issued");
+    check_delta(DUPS, 0, "dropped lines issued");
+  endtask
+
+  // flag set by an overflow, kept by reads and writes of 0, cleared by a write of 1 while idle
+  task automatic b0_flag_writes(producer_t p);
+    bit [511:0] beats [$];
+    note("queue overflow sets QUEUE_OVFL_FLAG");
+    check_status("flag clear before any overflow");
+    mark_counters("before the overflow");
+    fill_stream(p, 40, beats);
+    settle();
+    check_counters("overflow with credits flowing");
+    if (model.count_lo[QOVFL] == marked[QOVFL]) fail("bench hazard: no line dropped on the full queue");
+    check_status("flag set by the overflow");
+    check_status("flag kept by a read");
+    reg_write(A_STATUS, 32'hFFFF_FFFB);
+    check_status("flag kept by a write of 0");
+
+    // clear CREDIT_ERR and the flag apart
+    note("CREDIT_ERR and QUEUE_OVFL_FLAG cleared apart");
+    stray_credits = 1;
+    next(8);
+    if (!model.credit_err) fail("bench hazard: reference model missed the credit error");
+    check_status("CREDIT_ERR and flag set");
+    reg_write(A_STATUS, 32'h2);
+    check_status("CREDIT_ERR cleared, flag kept");
+
+    // set CREDIT_ERR again and leave the block idle before the clear
+    stray_credits = 1;
+    next(100);
+    reg_write(A_STATUS, 32'h4);
+    check_status("flag cleared on an idle queue, CREDIT_ERR kept");
+    reg_write(A_STATUS, 32'h2);
+    check_status("both cleared");
+  endtask
+
+  // a write of 1 while the queue overflows in every cycle
+  task automatic b0_flag_meets_overflow(producer_t p);
+    bit [511:0] beats [$];
+    note("write of 1 to QUEUE_OVFL_FLAG meets an overflow in every cycle");
+    fork
+      fill_stream(p, 160, beats);
+      begin
+        for (int waited = 0; waited < 100 && (model.ovfl_last != cycle || cycle - model.ovfl_from < 8); waited++) step();
+        reg_write(A_STATUS, 32'h4);
+        if (model.ovfl_from > reg_req_cycle - 5 || model.ovfl_last < reg_ack_cycle - 1) begin
+          fail($sformatf("bench hazard: overflows from %0d to %0d do not cover the write from %0d to %0d",
+                         model.ovfl_from, model.ovfl_last, reg_req_cycle, reg_ack_cycle));
+        end
+      end
+    join
+    settle();
+    note($sformatf("overflows in every cycle from %0d to %0d, write of 1 from %0d to %0d", model.ovfl_from,
+                   model.ovfl_last, reg_req_cycle, reg_ack_cycle));
+    check_counters("clear against overflows");
+    check_status("flag kept by overflows that meet the clear");
+    reg_write(A_STATUS, 32'h4);
+    check_status("flag cleared after the overflows");
+  endtask
+
+  // a core reset clears the flag
+  task automatic b0_flag_reset(producer_t p);
+    bit [511:0] beats [$];
+    bit [31:0] status;
+    note("core reset clears QUEUE_OVFL_FLAG");
+    fill_stream(p, 40, beats);
+    settle();
+    check_status("flag set before the core reset");
+    if (!model.ovfl_flag) fail("bench hazard: flag not set before the core reset");
+    step();
+    core_reset_begin();
+    next(20);
+    core_reset_end();
+    reg_read(A_STATUS, status);
+    if (status !== (32'(model.lanes) << 16 | 32'h1000)) fail($sformatf("STATUS %h after the core reset", status));
+    wait_init();
+    check_status("after the core reset");
+    check_counters("after the core reset");
+  endtask
+
+  task automatic test_b0();
+    producer_t p;
+    producer_t q;
+    chain_t c [3];
+    chain_t single;
+    bit [31:0] status;
+    setup_directed();
+    reg_write_aligned(A_AGE, 32'h0);
+    if (model.lanes < 2) fail($sformatf("bench hazard: with LANES %0d the queue cannot overflow", model.lanes));
+    p = make_producer(16'h7A31, 2);
+    q = make_producer(16'h7C42, 6);
+    c[0] = make_chain(0, operation(K_SH2, 12'h018), '0, 16'h4411, 12'h010);
+    c[1] = make_chain(3, '0, '0, 16'h4522, 12'h7C0);
+    c[2] = make_chain(6, operation(K_AND, 12'hF80), operation(K_ADD, 12'h100), 16'h4633, 12'h040);
+    single = make_chain(5, operation(K_SH1, 12'h008), '0, 16'h4744, 12'h020);
+    train(p, c[0], 2);
+    for (int i = 1; i < 3; i++) begin
+      heat(c[i].consumer, 1);
+      form_event(p, c[i]);
+      form_event(p, c[i]);
+    end
+    train(q, single, 2);
+    fill_producer(q, random_data::learnable_line());
+    settle();
+    check_counters("after training");
+
+    b0_credit_drops(q);
+    b0_flag_writes(p);
+    b0_flag_meets_overflow(p);
+    b0_flag_reset(p);
+
+    // issue requests after the reset, then take every credit back
+    reg_write(A_EPOCH, 32'h0);
+    reg_write(A_HOT, 32'h1);
+    train(q, single, 2);
+    fill_producer(q, random_data::learnable_line());
+    settle();
+    check_counters("end of b0");
+    check_status("end of b0");
+    reg_read(A_STATUS, status);
+    note($sformatf("STATUS %h at the end, %0d credits", status, status[12:8]));
+    if (status[12:8] != 5'd16 || model.credit_count != 16) fail($sformatf("%0d credits at the end", status[12:8]));
+  endtask
--- a/tb/cianjur_pf_tb_cases.svh
+++ b/tb/cianjur_pf_tb_cases.svh
@@ -44,7 +44,12 @@
     bit [7:0] check_address [$];
     bit [31:0] check_value [$];
     bit [31:0] value;
+    bit [31:0] expected;
     bit ended;
+    int writes;
+    int counter_write;
+    int flag_write;
+    int flag_expected;
 
     requests_seen = 0;
     expected_lines.delete();
@@ -88,6 +93,9 @@
     end
     records = 0;
     ended = 1'b0;
+    writes = 0;
+    counter_write = 0;
+    flag_write = 0;
     note($sformatf("%s: records start %0d cycles after the release", name, cycle - release_cycle));
     if (cycle - release_cycle < 128 || cycle - release_cycle > 400) begin
       fail($sformatf("bench hazard: %s starts %0d cycles after the release, outside 128 to 400", name,
@@ -98,7 +106,12 @@
       if (r[1023:1008] == 16'hFFFF) begin
         ended = 1'b1;
       end else begin
-        if (r[852]) reg_write(r[860:853], r[892:861]);
+        if (r[852]) begin
+          writes++;
+          if (r[860:855] == counter_addr(QOVFL) >> 2) counter_write = writes;
+          if (r[860:855] == A_STATUS >> 2 && r[863]) flag_write = writes;
+          reg_write(r[860:853], r[892:861]);
+        end
         next(int'(r[1023:1008]));
         step();
         apply_record(r);
@@ -108,6 +121,20 @@
     if (!ended) fail($sformatf("%s has no end record", stim_path));
     note($sformatf("%s: %0d records applied", name, records));
 
+    // derive STATUS bit 2 from the expected QUEUE_OVFL and the order of the writes
+    // The expectation files leave bit 2 at 0. QUEUE_OVFL counts the overflows since its last write,
+    // so it gives the flag unless a clear of the flag and a write of the counter leave it open.
+    flag_expected = -1;
+    foreach (check_address[i]) begin
+      if (check_address[i][7:2] == counter_addr(QOVFL) >> 2 && flag_expected < 0) begin
+        if (check_value[i] != 0 && flag_write <= counter_write) flag_expected = 1;
+        else if (check_value[i] == 0 && flag_write >= counter_write) flag_expected = 0;
+        else flag_expected = 2;
+      end
+    end
+    note($sformatf("%s: QUEUE_OVFL_FLAG expected %s", name,
+                   flag_expected < 0 ? "but QUEUE_OVFL not read" : flag_expected > 1 ? "but left open" : flag_expected == 1 ? "set" : "clear"));
+
     // registers after 64 idle cycles
     next(64);
     while (owed.size() != 0) step();
@@ -115,8 +142,17 @@
     foreach (check_address[i]) begin
       reg_read(check_address[i], value);
       checks++;
-      if (value !== check_value[i]) begin
-        fail($sformatf("%s: register %h reads %h, expected %h", name, check_address[i], value, check_value[i]));
+      expected = check_value[i];
+      if (check_address[i][7:2] == A_STATUS >> 2) begin
+        if (flag_expected < 0 || flag_expected > 1) begin
+          fail($sformatf("bench hazard: %s gives no STATUS bit 2 from QUEUE_OVFL and its writes", name));
+        end else if (expected[2] && flag_expected == 0) begin
+          fail($sformatf("bench hazard: %s expects STATUS bit 2 set with no overflow", name));
+        end
+        expected[2] = flag_expected == 1;
+      end
+      if (value !== expected) begin
+        fail($sformatf("%s: register %h reads %h, expected %h", name, check_address[i], value, expected));
       end
     end
     if (expected_lines.size() != 0) begin
--- a/tb/cianjur_pf_tb_credits.svh
+++ b/tb/cianjur_pf_tb_credits.svh
@@ -6,15 +6,36 @@
     return lines.size();
   endfunction
 
-  // hold the credits until the queue overflows, then return them
+  function automatic bit listed(bit [41:0] pool [$], bit [41:0] line);
+    foreach (pool[i]) if (pool[i] == line) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // fills of a producer one a cycle, each on its own MSHR allocated four cycles ahead; gives the beats
+  task automatic fill_stream(producer_t p, int length, ref bit [511:0] beats [$]);
+    bit [511:0] data;
+    beats.delete();
+    for (int i = 0; i < length + 4; i++) begin
+      step();
+      if (i < length) drive_miss(8 + i % 48, p.pc);
+      if (i >= 4) begin
+        data = random_data::line();
+        drive_fill(8 + (i - 4) % 48, data);
+        beats.push_back(data);
+      end
+    end
+  endtask
+
+  // hold the credits down to the two reserved ones, then overflow the queue, then return them
   task automatic credits_overflow(producer_t pa, producer_t pe);
     bit [511:0] data;
     bit [511:0] partial;
     bit [511:0] lost;
+    bit [511:0] beats [$];
     bit [41:0] lines [$];
     int held;
     int per_fill;
-    note("credits exhausted, queue full and overflowing");
+    note("credits held: fourteen requests, later heads dropped at two credits");
     hold_credits = 1'b1;
     held = 0;
     per_fill = lines_of(pa, random_data::learnable_line(), lines);
@@ -28,14 +49,22 @@
         held += 1;
       end
     end
-    if (model.credit_count != 0 || model.queue.size() != 15) fail("queue not at 15 entries with no credit");
-    check_status("no credit left");
+    if (model.credit_count != 2 || model.queue.size() != 0 || model.credit_drops != 17) begin
+      fail($sformatf("%0d credits, %0d queued and %0d dropped, expected 2, 0 and 17", model.credit_count,
+                     model.queue.size(), model.credit_drops));
+    end
+    check_status("two credits left");
     partial = random_data::learnable_line();
     fill_producer(pa, partial, 12);
-    lost = random_data::learnable_line();
-    fill_producer(pa, lost, 12);
-    note($sformatf("%0d lines queued, %0d dropped on the full queue", model.queue.size(), model.count_lo[QOVFL]));
-    if (model.count_lo[QOVFL] == 0) fail("no line dropped");
+    check_counters("heads dropped at two credits");
+
+    // outrun the drops, which take one head a cycle, with two lines a cycle
+    fill_stream(pa, 30, beats);
+    lost = beats[$];
+    next(12);
+    note($sformatf("%0d heads dropped at two credits, %0d lines dropped on the full queue", model.credit_drops,
+                   model.count_lo[QOVFL]));
+    if (model.count_lo[QOVFL] == 0) fail("no line dropped on the full queue");
     check_counters("queue overflow with credits held");
     check_status("queue overflow with credits held");
     hold_credits = 1'b0;
@@ -43,16 +72,27 @@
     check_counters("credits returned");
     check_status("credits returned");
 
-    // lines dropped on the full queue were never inserted, so they are issued now
+    // lines dropped at two credits or on the full queue were never inserted, so they are issued now
     note("dropped lines asked for again");
     void'(lines_of(pa, lost, lines));
-    foreach (lines[i]) if (model.filter_has(lines[i])) fail("dropped line already in the filter");
+    if (!listed(model.overflowed, lines[$])) fail("bench hazard: last line of the stream not dropped on the full queue");
+    foreach (lines[i]) begin
+      if (model.filter_has(lines[i])) fail("dropped line already in the filter");
+      if (!listed(model.overflowed, lines[i]) && !listed(model.credit_dropped, lines[i])) begin
+        fail($sformatf("bench hazard: line %h of the stream was not dropped", lines[i]));
+      end
+    end
     fill_producer(pa, lost);
     void'(lines_of(pa, partial, lines));
+    foreach (lines[i]) begin
+      if (!listed(model.credit_dropped, lines[i])) fail($sformatf("bench hazard: line %h not dropped at two credits", lines[i]));
+    end
     fill_producer(pa, partial);
     settle();
     void'(lines_of(pa, lost, lines));
     foreach (lines[i]) if (!model.filter_has(lines[i])) fail($sformatf("dropped line %h not issued when asked again", lines[i]));
+    void'(lines_of(pa, partial, lines));
+    foreach (lines[i]) if (!model.filter_has(lines[i])) fail($sformatf("dropped line %h not issued when asked again", lines[i]));
     check_counters("dropped lines issued");
   endtask
 
--- a/tb/cianjur_pf_tb_monitor.svh
+++ b/tb/cianjur_pf_tb_monitor.svh
@@ -125,7 +125,7 @@
     if (rst_n !== 1'b1) begin
       owed.delete();
     end else if (seen && !edge_in_reset) begin
-      if (owed.size() >= 16) fail("a 17th request without a returned credit");
+      if (owed.size() >= 14) fail("a 15th request without a returned credit, below the two reserved ones");
       if (prepaid > 0) prepaid--;
       else owed.push_back(k + credit_delay);
     end
@@ -195,6 +195,6 @@
   task automatic check_status(string what);
     bit [31:0] expected;
     expected = 32'(model.lanes) << 16 | 32'(model.credit_count) << 8
-               | {30'b0, model.credit_err, !model.init_busy};
+               | {29'b0, model.ovfl_flag, model.credit_err, !model.init_busy};
     check_reg(A_STATUS, expected, what);
   endtask
--- a/tb/cianjur_pf_tb_reference.sv
+++ b/tb/cianjur_pf_tb_reference.sv
@@ -51,6 +51,14 @@
     int        credit_count;
     bit        credit_err;
     longint    credit_cycles [$];
+    int        credit_drops;
+    bit [41:0] credit_dropped [$];
+
+    // queue overflow flag and the last run of edges that dropped a result on a full queue
+    bit        ovfl_flag;
+    longint    ovfl_from;
+    longint    ovfl_last;
+    bit [41:0] overflowed [$];
     bit [35:0] filter_tag [64][2];
     bit        filter_valid [64][2];
     bit        filter_victim [64];
@@ -118,6 +126,12 @@
       credit_count = 16;
       credit_err = 1'b0;
       credit_cycles.delete();
+      credit_drops = 0;
+      credit_dropped.delete();
+      ovfl_flag = 1'b0;
+      ovfl_from = -1000;
+      ovfl_last = -1000;
+      overflowed.delete();
       for (int s = 0; s < 64; s++) begin
         filter_valid[s][0] = 1'b0;
         filter_valid[s][1] = 1'b0;
@@ -153,7 +167,10 @@
         A_EPOCH:  cfg_epoch = data[15:0];
         A_AGE:    cfg_age = data[7:0];
         A_HOLD:   cfg_hold = data[7:0];
-        A_STATUS: if (data[1]) credit_err = 1'b0;
+        A_STATUS: begin
+          if (data[1]) credit_err = 1'b0;
+          if (data[2]) clear_ovfl_flag();
+        end
         default: begin
           for (int i = 0; i < N_COUNTERS; i++) begin
             if (a == counter_addr(i)) count_set(i, 0, 0);
@@ -162,6 +179,18 @@
       endcase
     endfunction
 
+    // write of 1 to QUEUE_OVFL_FLAG, applied at its acknowledge
+    // The clear lands at an unknown edge between the request and the acknowledge, and an overflow
+    // sets the flag one or two edges after its own, so only overflows that end well before the
+    // request or that last through the acknowledge give a certain outcome.
+    function void clear_ovfl_flag();
+      if (ovfl_last < open_from - 2) begin
+        ovfl_flag = 1'b0;
+      end else if (ovfl_last < last_edge - 1) begin
+        hazard($sformatf("queue overflow at edge %0d during a write of 1 to QUEUE_OVFL_FLAG", ovfl_last));
+      end
+    endfunction
+
     // training read-modify-write of one event
     function void train(event_t ev);
       int index;
@@ -466,14 +495,12 @@
     // one rising edge of the queue, filter and issue; gives the request launched there
     function bit edge_step(longint k, output queued_t issued);
       bit issue;
-      bit popped;
       bit credit_in;
       int occupancy;
       int free;
       queued_t head;
       arrival_t a;
       issue = 1'b0;
-      popped = 1'b0;
       issued = '0;
       last_edge = k;
       occupancy = queue.size();
@@ -483,18 +510,18 @@
         head = queue[0];
         if (filter_has(head.line) || evicted_held(head.line, k)) begin
           void'(queue.pop_front());
-          popped = 1'b1;
           count_add(DUPS, 1, 1);
-        end else if (credit_count >= 1) begin
+        end else if (credit_count >= 3) begin
           void'(queue.pop_front());
-          popped = 1'b1;
           issue = 1'b1;
           credit_count--;
           count_add(REQS, 1, 1);
           issued = head;
           issued.waited = head.waited || (k > head.written + 2);
         end else begin
-          queue[0].waited = 1'b1;
+          void'(queue.pop_front());
+          credit_drops++;
+          credit_dropped.push_back(head.line);
         end
       end
 
@@ -525,8 +552,11 @@
                             waited: 1'b0});
           free--;
         end else begin
-          if (popped) hazard("lane result meets a full queue at a pop");
           count_add(QOVFL, 1, 1);
+          overflowed.push_back(a.line);
+          if (ovfl_last < k - 1) ovfl_from = k;
+          ovfl_last = k;
+          ovfl_flag = 1'b1;
         end
       end
       return issue;
