--- rtl/slc_preload.sv
+++ rtl/slc_preload.sv
@@ -303,14 +303,22 @@
     end
   end
 
-  // Preload fills rank above demand writes at the banks' write ports while this flag is set.
-  // Revision A holds it at 0. The register stays in the netlist, so that revision B only
-  // drives its input from the remaining count and the cycles left.
+  // Preload fills rank above demand writes at the banks' write ports while this flag is set,
+  // once four cycles for each remaining line reach the registered cycles left. A count of 0
+  // sets it only at 0 cycles left, when no preload fill is pending, so that it changes nothing.
+  logic urgent_next;
+
+  slc_urgent_compare u_urgent_compare (
+    .remaining   (remaining),
+    .cycles_left (cycles_left),
+    .urgent      (urgent_next)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fill_urgent <= 1'b0;
     end else begin
-      fill_urgent <= 1'b0;
+      fill_urgent <= urgent_next;
     end
   end
 
--- /dev/null
+++ rtl/slc_urgent_compare.sv
@@ -0,0 +1,10 @@
+// Urgency test of the preload engine: four cycles for each remaining line reach the cycles left
+module slc_urgent_compare (
+  input  logic [15:0] remaining,
+  input  logic [23:0] cycles_left,
+  output logic        urgent
+);
+
+  assign urgent = ({6'd0, remaining, 2'b00} >= cycles_left);
+
+endmodule
