Testbench: COUNTER_CLEAR reads the overflow status of each sector

A COUNTER_CLEAR read is judged against the bench's own overflow counts: bit K
must be 1 where OVERFLOW_COUNT K is surely above 0, 0 where it is surely 0,
and may be either where the count's range holds both. Every counter check
also reads COUNTER_CLEAR, since the bench's other reads of it come while
every count is 0.

--- a/tb/gdr_tb.sv
+++ b/tb/gdr_tb.sv
@@ -989,7 +989,17 @@
     end else if (addr == ADDR_DEPTH) begin
       if (data !== 32'(D)) fail($sformatf("CHAIN_DEPTH reads %0d, expected %0d", data, D));
     end else if (addr == ADDR_CLEAR) begin
-      if (data !== 32'd0) fail($sformatf("COUNTER_CLEAR reads %h, expected 0", data));
+      // Bit K is 1 while OVERFLOW_COUNT K is not zero. A count that may or may not be zero allows either.
+      logic [SECTORS-1:0] surely_set;
+      logic [SECTORS-1:0] maybe_set;
+      for (int s = 0; s < SECTORS; s++) begin
+        surely_set[s] = overflow_low[s] > 0;
+        maybe_set[s] = overflow_high[s] > 0;
+      end
+      if ($isunknown(data) || data[31:SECTORS] != '0 || (data[SECTORS-1:0] & ~maybe_set) != '0
+          || (surely_set & ~data[SECTORS-1:0]) != '0)
+        fail($sformatf("COUNTER_CLEAR reads %h, expected overflow status %b (with %b either)", data, surely_set,
+                       maybe_set & ~surely_set));
     end else begin
       int s;
       bit overflow;
@@ -1041,6 +1051,7 @@
   task automatic check_counters();
     for (int index = 0; index < 2 * SECTORS; index++)
       check_register(index < SECTORS ? ADDR_EVENTS + 8'(4 * index) : ADDR_OVERFLOW + 8'(4 * (index - SECTORS)));
+    check_register(ADDR_CLEAR);
   endtask
 
   // Wait until every expected kept track has left and the output is quiet
