--- a/rtl/gdr_counters.sv
+++ b/rtl/gdr_counters.sv
@@ -31,14 +31,18 @@
   for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
     logic [31:0] events;
     logic [31:0] overflows;
+    logic        event_full;
     logic        event_load;
     logic        event_clk;
+    logic [32:0] overflow_sum;
     logic        overflow_load;
     logic        overflow_clk;
 
     // event counter
     // Keep the gates open in reset, so that the reset also lands at a clock edge.
-    assign event_load = event_seen[sector] || clear_now[sector] || !rst_n;
+    // A full counter ignores events and holds, but a clear still opens its gate.
+    assign event_full = &events;
+    assign event_load = (event_seen[sector] && !event_full) || clear_now[sector] || !rst_n;
 
     gdr_clock_gate u_event_gate (
       .clk        (clk),
@@ -61,6 +65,7 @@
 
     // overflow counter
     assign overflow_load = |overflow_add[sector] || clear_now[sector] || !rst_n;
+    assign overflow_sum = {1'b0, overflows} + {31'd0, overflow_add[sector]};
 
     gdr_clock_gate u_overflow_gate (
       .clk        (clk),
@@ -74,8 +79,10 @@
         overflows <= '0;
       end else if (clear_now[sector]) begin
         overflows <= '0;
+      end else if (overflow_sum[32]) begin
+        overflows <= '1;
       end else begin
-        overflows <= overflows + {30'd0, overflow_add[sector]};
+        overflows <= overflow_sum[31:0];
       end
     end
 
