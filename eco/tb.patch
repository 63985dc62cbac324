--- tb/slc_tb_pkg.sv
+++ tb/slc_tb_pkg.sv
@@ -73,6 +73,7 @@
   int read_address_period = 0;
   longint read_hold_until = -1;
   int fixed_latency[bit [27:0]];
+  longint due_cycle[bit [27:0]];
 
   // timer control
   bit timer_auto;
--- tb/slc_axi_memory.sv
+++ tb/slc_axi_memory.sv
@@ -256,7 +256,7 @@
           reply.line = line;
           reply.data = sb.memory_line(line);
           reply.resp = sb.read_error.exists(line) ? 2'b10 : 2'b00;
-          reply.due = cycle + latency(line);
+          reply.due = due_cycle.exists(line) ? due_cycle[line] : cycle + latency(line);
           reply.cache = axi_arcache;
           reply.entry = null;
           read_answers.push_back(reply);
--- tb/slc_tb.sv
+++ tb/slc_tb.sv
@@ -1553,6 +1553,78 @@
       fixed_latency.delete();
     end
     drain();
+    run_urgent_priority();
+    drain();
+  endtask
+
+  // Revision B: while the urgency flag is set, preload fills take a bank's write port ahead of a
+  // queued demand write. Two demand fills and two preload fills of bank 0 arrive on four cycles in
+  // a row, while core 0 writes a cached word of that bank and core 1 reads it back at a range of
+  // times. Every timing runs twice from a tick, in a long window (flag clear) and in a window that
+  // has run out before the data arrives (flag set). Only the flag differs, so a read that is
+  // replayed only with the flag set has met a demand write that waited behind the preload fills.
+
+  task automatic urgent_trial(bit urgent, int write_at, int read_at, int trial, output longint read_cycles);
+    bit [31:0] word_line;
+    bit [31:0] lines[4];
+    slc_request read, list[$];
+    longint arrival;
+    word_line = line_address(6'h00, 16'h470, 12, 0);
+    lines[0] = line_address(6'h00, 16'h500 + trial, 14, 0);
+    lines[1] = line_address(6'h00, 16'h500 + trial, 15, 0);
+    lines[2] = line_address(6'h00, 16'h600 + trial, 16, 0);
+    lines[3] = line_address(6'h00, 16'h600 + trial, 17, 0);
+    ring_write(REG_PRELOAD_TABLE + 16'd128, list_entry(1, lines[2]));
+    ring_write(REG_PRELOAD_TABLE + 16'd129, list_entry(1, lines[3]));
+    ring_write(REG_PRELOAD_TABLE + 16'd130, 0);
+    tick(0);
+    wait_cycles(40);
+    arrival = cycle + 122;
+    foreach (lines[k]) due_cycle[lines[k] >> 4] = arrival + k;
+    tick(2, urgent ? 30 : 4000);
+    list.push_back(issue(1, 0, lines[0], 0, 0, arrival - 90));
+    list.push_back(issue(2, 0, lines[1], 0, 0, arrival - 90));
+    list.push_back(issue_write(0, word_line | 32'h4, 0, arrival + write_at));
+    read = issue(1, 0, word_line | 32'h4, 0, 0, arrival + read_at);
+    list.push_back(read);
+    wait_all(list);
+    wait_preload_done($sformatf("urgency trial %0d", trial));
+    foreach (lines[k])
+      if (sb.last_read_cycle[lines[k] >> 4] >= arrival + k)
+        fail($sformatf("urgency trial %0d: line %08h was fetched at cycle %0d, after its data was due", trial, lines[k],
+                       sb.last_read_cycle[lines[k] >> 4]));
+    read_cycles = read.responded - read.accepted;
+    due_cycle.delete();
+  endtask
+
+  task automatic run_urgent_priority();
+    longint read_clear, read_set;
+    int longer, shorter, trial;
+    longer = 0;
+    shorter = 0;
+    trial = 0;
+    clear_lists();
+    announce(0);
+    tick(2);
+    expect_read(3, line_address(6'h00, 16'h470, 12, 0), 1, "urgency case word line");
+    for (int write_at = -3; write_at <= -1; write_at++) begin
+      for (int read_at = write_at + 1; read_at <= write_at + 5; read_at++) begin
+        urgent_trial(0, write_at, read_at, trial, read_clear);
+        urgent_trial(1, write_at, read_at, trial + 1, read_set);
+        trial += 2;
+        note($sformatf("urgency: write %0d and read %0d cycles from the fill data, read %0d cycles with the flag clear and %0d with it set",
+                       write_at, read_at, read_clear, read_set));
+        check_count++;
+        if (read_set > read_clear) longer++;
+        if (read_set < read_clear) begin
+          shorter++;
+          fail($sformatf("urgency: a read of a written word took %0d cycles with the flag set and %0d with it clear",
+                         read_set, read_clear));
+        end
+      end
+    end
+    note($sformatf("urgency: the read took longer with the flag set at %0d of 15 timings", longer));
+    if (longer == 0) fail("urgency: no demand write waited behind the preload fills while the flag was set");
   endtask
 
   // ECC single and double errors through ECC_INJECT
