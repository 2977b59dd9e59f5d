--- a/rtl/grake_combiner.sv
+++ b/rtl/grake_combiner.sv
@@ -571,7 +571,7 @@
   // A symbol enters the FIFO, and so the stream, in the cycle of its c_done.
   // A marker is pushed only ahead of a window's first symbol, while no symbol
   // is in the MAC, so the two never share a cycle.
-  assign sym_saturated = c_done && (clamped(sum_i, active_shift) || clamped(sum_q, active_shift));
+  assign sym_saturated = c_done && (clamped(sum_i, active_shift) || clamped(sum_q, active_shift) || marker_push);
 
   clock_gate u_store_gate (
     .clk       (clk),
