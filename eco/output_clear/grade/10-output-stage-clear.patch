Output stage: clear what drives the pins at a clock edge

The core reset cleared the read slot, out_valid and both entries through
their asynchronous clear, so the pins changed inside the receiver's setup
window at the next edge (release 1.6 at ss, -1.624 ns at out_data[41]). They
now take 0 at the first edge at which the synchronized reset is low, through
their D pins, and the entries' gates are already open in reset. The count and
the write slot keep their asynchronous clear.

diff --git a/rtl/gdr_output_stage.sv b/rtl/gdr_output_stage.sv
--- a/rtl/gdr_output_stage.sv
+++ b/rtl/gdr_output_stage.sv
@@ -33,18 +33,28 @@
     if (!rst_n) begin
       count <= '0;
       write_slot <= 1'b0;
-      read_slot <= 1'b0;
-      out_valid <= 1'b0;
     end else begin
       count <= count_next;
       write_slot <= write_slot ^ in_load;
+    end
+  end
+
+  // Clear what drives the pins (the read slot, the valid flag and the entries)
+  // at a clock edge, not through their asynchronous clear. The output pins then
+  // change only after a clock edge when the core reset takes effect, and the
+  // receiver keeps running.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      read_slot <= 1'b0;
+      out_valid <= 1'b0;
+    end else begin
       read_slot <= read_slot ^ take;
       out_valid <= (count_next != '0);
     end
   end
 
   // entries, each behind its own gate
-  // Keep the gates open in reset, so that the reset also lands at a clock edge.
+  // Keep the gates open in reset, so that the clear lands at the next edge.
   for (genvar slot = 0; slot < 2; slot++) begin : g_entry
     logic             entry_gate_open;
     logic             entry_clk;
@@ -59,7 +69,7 @@
       .gated_clk  (entry_clk)
     );
 
-    always_ff @(posedge entry_clk or negedge rst_n) begin
+    always_ff @(posedge entry_clk) begin
       if (!rst_n) begin
         stored <= '0;
       end else begin
