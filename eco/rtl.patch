--- rtl/slc_preload.sv
+++ rtl/slc_preload.sv
@@ -283,14 +283,20 @@
     end
   end
 
-  // Preload fills rank above demand writes at the banks' write ports while this flag is set.
-  // Revision A holds it at 0. The register stays in the netlist, so that revision B only
-  // drives its input from the remaining count and the cycles left.
+  // Preload fills rank above demand writes at the banks' write ports while this flag is set,
+  // once four cycles for each remaining line reach the registered cycles left. A count of 0
+  // sets it only at 0 cycles left, when no preload fill is pending, so that it changes nothing.
+  logic [17:0] urgent_need;
+  logic        urgent_next;
+
+  assign urgent_need = {remaining, 2'b00};
+  assign urgent_next = (24'(urgent_need) >= cycles_left);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fill_urgent <= 1'b0;
     end else begin
-      fill_urgent <= 1'b0;
+      fill_urgent <= urgent_next;
     end
   end
 
