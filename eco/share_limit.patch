diff --git a/rtl/voq_intake.sv b/rtl/voq_intake.sv
index 39bdd1c..9177cbf 100644
--- a/rtl/voq_intake.sv
+++ b/rtl/voq_intake.sv
@@ -357,6 +357,7 @@ module voq_intake
     logic [COUNT_BITS+1:0]       share_total;
     logic [COUNT_BITS-1:0]       share_limit;
     logic                        opening;
+    logic                        armed;
     logic [RISE_BITS-1:0]        rise_count;
     logic [HOP_BITS-1:0]         rise_low;
     logic [HOP_BITS-1:0]         rise_next;
@@ -381,6 +382,12 @@ module voq_intake
     // after 256 cycles in a row above it, and then to the lowest value seen in
     // them. A low-rate choke point opens for a few cycles at each refill,
     // and those openings must not give the queues behind it the whole limit.
+    // A rise in 256 cycles also needs a descriptor beyond the share's reach
+    // limit accepted in the opening. Without one, the first 256 cycles only
+    // arm the rise, so that long runs of reachable queues during a refill
+    // opening, while the queues behind the point are at their share, do not
+    // raise it, and an opening with nothing accepted behind the point rises
+    // after 512.
     assign opening = reach[ring] > share_reach[ring];
     assign rise_next = rise_count == '0 || reach[ring] < rise_low ? reach[ring] : rise_low;
 
@@ -389,13 +396,16 @@ module voq_intake
         share_reach[ring] <= '1;
         rise_count <= '0;
         rise_low <= '1;
+        armed <= 1'b0;
       end else if (!opening) begin
         share_reach[ring] <= reach[ring];
         rise_count <= '0;
+        armed <= 1'b0;
       end else begin
         rise_count <= rise_count + 1'b1;
         rise_low <= rise_next;
-        if (&rise_count)
+        armed <= armed || (limit_accept[ring] && beyond[ring]) || &rise_count;
+        if (&rise_count && armed)
           share_reach[ring] <= rise_next;
       end
 
