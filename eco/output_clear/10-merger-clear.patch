Merger: clear the valid flag and the output register at a clock edge

The core reset cleared out_valid and the output register through their
asynchronous clear. The clear reached the pins through the reset tree, the
flops' clear-to-Q arcs and the output buffers, about 11.5 ns after the clock
edge at the synchronizer, inside the receiver's setup window at the next edge
(release 1.2 at ss, -5.524 ns at out_data[47]). Both now take 0 at the first
edge at which the synchronized reset is low, through their D pins, and the
output register's gate is already open in reset. The search start keeps its
asynchronous clear.

diff --git a/rtl/gdr_merger.sv b/rtl/gdr_merger.sv
--- a/rtl/gdr_merger.sv
+++ b/rtl/gdr_merger.sv
@@ -49,24 +49,28 @@
     pop[grant] = output_load;
   end
 
-  // valid flag and search start
+  // search start
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      out_valid <= 1'b0;
       search_start <= '0;
-    end else begin
-      if (output_open) begin
-        out_valid <= grant_valid;
-      end
+    end else if (output_load) begin
+      search_start <= grant + 2'd1;
+    end
+  end
 
-      if (output_load) begin
-        search_start <= grant + 2'd1;
-      end
+  // Clear the valid flag and the output register at a clock edge, not through
+  // their asynchronous clear. The output pins then change only after a clock
+  // edge when the core reset takes effect, and the receiver keeps running.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_valid <= 1'b0;
+    end else if (output_open) begin
+      out_valid <= grant_valid;
     end
   end
 
   // output register
-  // Keep the gate open in reset, so that the reset also lands at a clock edge.
+  // Keep the gate open in reset, so that the clear lands at the next edge.
   assign output_gate_open = output_load || !rst_n;
 
   gdr_clock_gate u_output_gate (
@@ -76,7 +80,7 @@
     .gated_clk  (output_clk)
   );
 
-  always_ff @(posedge output_clk or negedge rst_n) begin
+  always_ff @(posedge output_clk) begin
     if (!rst_n) begin
       out_data <= '0;
       out_sector <= '0;
