--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -43,6 +43,7 @@
   logic [3:0] present;
   logic [3:0] at_marker;
   logic [3:0] ready;
+  logic [3:0] latest;
   logic [3:0] drop;
   logic [3:0] hunt;
   logic [3:0] slot_hit;
@@ -63,6 +64,7 @@
     assign present[lane] = fill[lane] != 5'd0;
     assign at_marker[lane] = present[lane] && head[lane][30];
     assign ready[lane] = at_marker[lane] && fill[lane] >= READY_FILL;
+    assign latest[lane] = at_marker[lane] && fill[lane] == READY_FILL;
     assign slot_hit[lane] = aligned && lane_active[lane] && slot == 2'(lane);
     assign underflow[lane] = slot_hit[lane] && !present[lane];
     assign marker_bad[lane] = slot_hit[lane] && present[lane] && (head[lane][30] != (index == 9'd0));
@@ -72,7 +74,11 @@
   // a marker counts as held from the cycle it reaches the head, so the earliest lane keeps its marker
   // when the latest one arrives in the same cycle as the hold limit
   assign all_held = lane_active != 4'd0 && (at_marker | ~lane_active) == 4'hf;
-  assign align_now = !aligned && all_held && (ready | ~lane_active) == 4'hf && lane_enable == lane_active;
+  // The latest lane must hold exactly READY_FILL words, because a change of the lane set can otherwise align lanes
+  // that hold their whole backlog, and every read slot would then take a word 6 to 7 words older than the update
+  // latency allows. Those markers are dropped at the fill limit instead, and the lanes meet at the next ones.
+  assign align_now = !aligned && all_held && (ready | ~lane_active) == 4'hf && (latest & lane_active) != 4'd0 &&
+    lane_enable == lane_active;
   assign realign = aligned && apply && lane_enable != lane_active;
   assign lose = |lost;
   assign emit = |slot_hit && !lose && !realign;
@@ -209,7 +215,9 @@
     end else begin
       align_start <= align_now;
       align_lost <= lose;
-      slip <= fifo_slip | underflow;
+      // a lane outside the active set reports no slip, since a clock that stopped through a core reset leaves
+      // its write side running against a cleared read side when it returns
+      slip <= (fifo_slip & lane_active) | underflow;
       marker_err <= marker_bad;
     end
   end
