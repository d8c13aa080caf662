Registers: COUNTER_CLEAR reads the overflow status of each sector

Release 1.6 returns in bit K of a COUNTER_CLEAR read a 1 while OVERFLOW_COUNT K
is not zero. Each sector of the counters keeps a status flop on the core clock,
cleared with the counter and set by its load enable, and the register
file reads the four bits at COUNTER_CLEAR. Writes do not change.

--- a/rtl/gdr_counters.sv
+++ b/rtl/gdr_counters.sv
@@ -10,7 +10,8 @@
   input  logic [1:0]         overflow_add   [SECTORS],
   input  logic [SECTORS-1:0] counter_clear,
   output logic [31:0]        event_count    [SECTORS],
-  output logic [31:0]        overflow_count [SECTORS]
+  output logic [31:0]        overflow_count [SECTORS],
+  output logic [SECTORS-1:0] overflow_status
 );
 
   logic               clear_seen;
@@ -37,6 +38,7 @@
     logic [32:0] overflow_sum;
     logic        overflow_load;
     logic        overflow_clk;
+    logic        overflow_seen;
 
     // event counter
     // Keep the gates open in reset, so that the reset also lands at a clock edge.
@@ -88,6 +90,23 @@
     end
 
     assign overflow_count[sector] = overflows;
+
+    // overflow status
+    // The flop runs on the core clock, not behind the counter's gate, because the metal-only
+    // change builds it from a spare flop. It takes the counter's clear and load enable, which
+    // past the reset and the clear means an increment, and the count never wraps, so the bit
+    // is 1 exactly while the count is not zero.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        overflow_seen <= 1'b0;
+      end else if (clear_now[sector]) begin
+        overflow_seen <= 1'b0;
+      end else if (overflow_load) begin
+        overflow_seen <= 1'b1;
+      end
+    end
+
+    assign overflow_status[sector] = overflow_seen;
   end
 
 endmodule
--- a/rtl/gdr_registers.sv
+++ b/rtl/gdr_registers.sv
@@ -31,6 +31,7 @@
 
   input  logic [31:0]               event_count    [SECTORS],
   input  logic [31:0]               overflow_count [SECTORS],
+  input  logic [SECTORS-1:0]        overflow_status,
   output logic [2:0]                threshold,
   output logic [SECTORS-1:0]        sector_enable,
   output logic [SECTORS-1:0]        counter_clear
@@ -247,7 +248,7 @@
       THRESHOLD_ADDRESS: read_value[2:0] = threshold;
       SECTOR_ENABLE_ADDRESS: read_value[SECTORS-1:0] = sector_enable;
       CHAIN_DEPTH_ADDRESS: read_value = CHAIN_DEPTH;
-      COUNTER_CLEAR_ADDRESS: read_value = '0;
+      COUNTER_CLEAR_ADDRESS: read_value = {28'd0, overflow_status};
       EVENT_COUNT_ADDRESS + 8'h0: read_value = event_count[0];
       EVENT_COUNT_ADDRESS + 8'h4: read_value = event_count[1];
       EVENT_COUNT_ADDRESS + 8'h8: read_value = event_count[2];
--- a/rtl/gdr_top.sv
+++ b/rtl/gdr_top.sv
@@ -64,6 +64,7 @@
   logic [SECTORS-1:0]            counter_clear;
   logic [31:0]                   event_count    [SECTORS];
   logic [31:0]                   overflow_count [SECTORS];
+  logic [SECTORS-1:0]            overflow_status;
   logic [SECTORS-1:0]            event_seen;
   logic [1:0]                    overflow_add   [SECTORS];
 
@@ -124,6 +125,7 @@
     .s_axi_rready  (s_axi_rready),
     .event_count   (event_count),
     .overflow_count(overflow_count),
+    .overflow_status(overflow_status),
     .threshold     (threshold),
     .sector_enable (sector_enable),
     .counter_clear (counter_clear)
@@ -138,7 +140,8 @@
     .overflow_add  (overflow_add),
     .counter_clear (counter_clear),
     .event_count   (event_count),
-    .overflow_count(overflow_count)
+    .overflow_count(overflow_count),
+    .overflow_status(overflow_status)
   );
 
   // sector 0 and its chain
