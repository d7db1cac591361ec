diff --git a/rtl/voq_intake.sv b/rtl/voq_intake.sv
index 39bdd1c..2a9cba6 100644
--- a/rtl/voq_intake.sv
+++ b/rtl/voq_intake.sv
@@ -357,6 +357,7 @@ module voq_intake
     logic [COUNT_BITS+1:0]       share_total;
     logic [COUNT_BITS-1:0]       share_limit;
     logic                        opening;
+    logic                        rise_high;
     logic [RISE_BITS-1:0]        rise_count;
     logic [HOP_BITS-1:0]         rise_low;
     logic [HOP_BITS-1:0]         rise_next;
@@ -378,9 +379,13 @@ module voq_intake
     assign share_over[ring] = !block_limit[ring][COUNT_BITS-1] && share_total > {2'b00, share_limit};
 
     // The share follows the meter's reach limit down at once, but up only
-    // after 256 cycles in a row above it, and then to the lowest value seen in
-    // them. A low-rate choke point opens for a few cycles at each refill,
-    // and those openings must not give the queues behind it the whole limit.
+    // after 512 cycles in a row above it, and then to the lowest value seen in
+    // the last 256 of them. A low-rate choke point opens at each refill until
+    // the next frame start behind it is debited, and runs of other queues
+    // can hold that back for a few hundred cycles. Those openings must not
+    // give the queues behind the point the whole limit. The count's ninth
+    // bit stands in a register of its own, beside the 256-cycle count that
+    // the lowest value follows.
     assign opening = reach[ring] > share_reach[ring];
     assign rise_next = rise_count == '0 || reach[ring] < rise_low ? reach[ring] : rise_low;
 
@@ -388,14 +393,17 @@ module voq_intake
       if (!rst_n_core) begin
         share_reach[ring] <= '1;
         rise_count <= '0;
+        rise_high <= 1'b0;
         rise_low <= '1;
       end else if (!opening) begin
         share_reach[ring] <= reach[ring];
         rise_count <= '0;
+        rise_high <= 1'b0;
       end else begin
         rise_count <= rise_count + 1'b1;
         rise_low <= rise_next;
-        if (&rise_count)
+        rise_high <= rise_high ^ &rise_count;
+        if (&rise_count && rise_high)
           share_reach[ring] <= rise_next;
       end
 
