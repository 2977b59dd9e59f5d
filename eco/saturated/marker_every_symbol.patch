--- a/rtl/grake_combiner.sv
+++ b/rtl/grake_combiner.sv
@@ -189,7 +189,7 @@
   logic       pop;
   logic       push_count;
 
-  assign marker_due = first_symbol && marker_drops != 12'd0;
+  assign marker_due = marker_drops != 12'd0;
   assign room = 5'd16 - fifo_count - {3'd0, reserved};
   assign symbol_start = state == MAC && finger == 4'd0 && room >= (marker_due ? 5'd2 : 5'd1);
   assign issue = state == MAC && (finger != 4'd0 || symbol_start);
