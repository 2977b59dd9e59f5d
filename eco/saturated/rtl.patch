diff --git a/rtl/grake.sv b/rtl/grake.sv
index fdc3f9b..4b43fec 100644
--- a/rtl/grake.sv
+++ b/rtl/grake.sv
@@ -79,6 +79,7 @@ module grake #(
   logic        sym_drop_valid;
   logic [8:0]  sym_drop_count;
   logic        overrun;
+  logic        sym_saturated;
 
   // Register access
   logic        acc_valid;
@@ -304,7 +305,8 @@ module grake #(
     .sym_data       (sym_data),
     .sym_drop_valid (sym_drop_valid),
     .sym_drop_count (sym_drop_count),
-    .overrun        (overrun)
+    .overrun        (overrun),
+    .sym_saturated  (sym_saturated)
   );
 
   grake_regs #(
@@ -336,7 +338,8 @@ module grake #(
     .weight_latency    (weight_latency),
     .sym_drop_valid    (sym_drop_valid),
     .sym_drop_count    (sym_drop_count),
-    .overrun           (overrun)
+    .overrun           (overrun),
+    .sym_saturated     (sym_saturated)
   );
 
   grake_cfg_port u_cfg_port (
diff --git a/rtl/grake_combiner.sv b/rtl/grake_combiner.sv
index a7d360d..22c0a5a 100644
--- a/rtl/grake_combiner.sv
+++ b/rtl/grake_combiner.sv
@@ -45,7 +45,8 @@ module grake_combiner #(
   // status events
   output logic                     sym_drop_valid,
   output logic [8:0]               sym_drop_count,
-  output logic                     overrun
+  output logic                     overrun,
+  output logic                     sym_saturated
 );
 
   localparam int D = NUM_DELAYS;
@@ -71,6 +72,17 @@ module grake_combiner #(
     end
   endfunction
 
+  // sat_12 clamps rnd(z, OUT_SHIFT)
+  function automatic logic clamped(input logic signed [31:0] sum, input logic [3:0] shift);
+    logic signed [32:0] biased;
+    biased = 33'(sum);
+    if (shift != 4'd0) begin
+      biased = biased + (33'sd1 <<< (shift - 4'd1));
+    end
+    biased = biased >>> shift;
+    clamped = biased > 33'sd2047 || biased < -33'sd2048;
+  endfunction
+
   typedef enum logic [2:0] {
     IDLE,
     TAKE,
@@ -556,6 +568,15 @@ module grake_combiner #(
   assign push_word = marker_push ? marker_word
                    : {c_row, c_code, soft_value(sum_q, active_shift), soft_value(sum_i, active_shift)};
 
+  // STATUS.SATURATED: a symbol enters the FIFO, and so the stream, in the
+  // cycle of its c_done. A marker is pushed only ahead of a window's first
+  // symbol, while no symbol is in the MAC, so c_done and marker_push never
+  // share a cycle (proved from reset in formal/). The term marker_push is
+  // written here because the metal-only change that built this logic takes
+  // each clamp from a net that synthesis merged with the marker multiplexer,
+  // and the RTL states what those gates compute.
+  assign sym_saturated = c_done && (clamped(sum_i, active_shift) || clamped(sum_q, active_shift) || marker_push);
+
   clock_gate u_store_gate (
     .clk       (clk),
     .enable    (push_count),
diff --git a/rtl/grake_regs.sv b/rtl/grake_regs.sv
index 2a62e9f..a6ab1e2 100644
--- a/rtl/grake_regs.sv
+++ b/rtl/grake_regs.sv
@@ -40,7 +40,8 @@ module grake_regs #(
   input  logic [13:0] weight_latency,
   input  logic        sym_drop_valid,
   input  logic [8:0]  sym_drop_count,
-  input  logic        overrun
+  input  logic        overrun,
+  input  logic        sym_saturated
 );
 
   localparam logic [7:0] ADDR_ID              = 8'h00;
@@ -147,6 +148,23 @@ module grake_regs #(
     end
   end
 
+  // Sticky saturation
+  // This flop is clocked by clk itself, not by a gate of the register file,
+  // because the metal-only ECO builds it from a spare flop on a leaf of the
+  // clock tree. A saturated symbol wins over a clear in the same cycle.
+  logic saturated_flag;
+  logic clear_saturated;
+
+  assign clear_saturated = write_access && (acc_addr == ADDR_STATUS) && acc_wdata[3];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated_flag <= 1'b0;
+    end else begin
+      saturated_flag <= sym_saturated || (saturated_flag && !clear_saturated);
+    end
+  end
+
   // Dropped symbols, saturating
   logic        dropped_symbols_clk;
   logic [15:0] dropped_symbols;
@@ -276,7 +294,7 @@ module grake_regs #(
       ADDR_CODE_MASK:       acc_rdata = {17'd0, code_mask};
       ADDR_CONFIG:          acc_rdata = {16'd0, out_shift, 1'b0, m_cfg, k_cfg, 3'd0, update_per_window};
       ADDR_P_INIT:          acc_rdata = {9'd0, p_init};
-      ADDR_STATUS:          acc_rdata = {29'd0, init_busy, rls_busy, overrun_flag};
+      ADDR_STATUS:          acc_rdata = {28'd0, saturated_flag, init_busy, rls_busy, overrun_flag};
       ADDR_DROPPED_SYMBOLS: acc_rdata = {16'd0, dropped_symbols};
       ADDR_DROPPED_BEATS:   acc_rdata = {16'd0, dropped_beats};
       ADDR_WINDOW_COUNT:    acc_rdata = {16'd0, window_count};
