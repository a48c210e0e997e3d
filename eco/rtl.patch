diff -ru a/rtl/bse_regs.v b/rtl/bse_regs.v
--- a/rtl/bse_regs.v
+++ b/rtl/bse_regs.v
@@ -25,7 +25,8 @@
   input         event_tick_drop,
   input         event_snapshot,
   input         event_drain_record,
-  input  [31:0] max_latency
+  input  [31:0] max_latency,
+  output        max_latency_clear
 );
 
   localparam COUNTERS = 9;
@@ -36,6 +37,10 @@
 
   wire ctrl_write = access_valid & access_write & (access_addr == 12'h000);
 
+  // release 1.3: a write to MAX_LATENCY, whatever its data, clears it at the end of
+  // its access cycle (bse_snap_ctrl)
+  assign max_latency_clear = access_valid & access_write & (access_addr == 12'h019);
+
   always @(posedge clk) begin
     if (reset) begin
       ctrl_q <= 4'd0;
diff -ru a/rtl/bse_snap_ctrl.v b/rtl/bse_snap_ctrl.v
--- a/rtl/bse_snap_ctrl.v
+++ b/rtl/bse_snap_ctrl.v
@@ -9,6 +9,7 @@
   input copy_idle,
   input write_idle,
   input drained,
+  input max_latency_clear,
   output [31:0] epoch_count,
   output snap_open,
   output [1:0] snap_epoch,
@@ -130,11 +131,31 @@
       latency_q <= latency_q + 32'd1;
   end
 
+  // A write to MAX_LATENCY clears it at the end of its access cycle. A snapshot
+  // that completes in the same cycle opens the new window: its completion is
+  // applied after the clear, so the register then holds its latency.
   always @(posedge clk) begin
     if (reset)
       max_latency_q <= 32'd0;
-    else if (complete && latency_q > max_latency_q)
+    else if (complete && (max_latency_clear || latency_q > max_latency_q))
       max_latency_q <= latency_q;
+    else if (max_latency_clear)
+      max_latency_q <= 32'd0;
+  end
+
+  // the cycle after a clear, the register holds 0, or the latency of a snapshot
+  // that completed in the clear's cycle
+  assert property (@(posedge clk) disable iff (reset)
+      !$past(max_latency_clear) || $past(reset)
+        || max_latency_q == ($past(complete) ? $past(latency_q) : 32'd0))
+    else $error("MAX_LATENCY clear: %0d after a clear", max_latency_q);
+
+  // cover point: a clear whose access cycle meets a completion (the bench cannot
+  // see the completion cycle, so the count is printed here)
+  always @(posedge clk) begin
+    if (!reset && max_latency_clear && complete)
+      max_latency_clear_meets_completion: assert (max_latency_clear && complete)
+        $display("COVER max_latency_clear_meets_completion latency %0d", latency_q);
   end
 
   // tick time and epoch of each set
diff -ru a/rtl/coquina_bse.v b/rtl/coquina_bse.v
--- a/rtl/coquina_bse.v
+++ b/rtl/coquina_bse.v
@@ -47,6 +47,7 @@
   wire [63:0] drain_time;
   wire [31:0] drain_epoch;
   wire [31:0] max_latency;
+  wire max_latency_clear;
 
   wire [1:0] lane_snap_done;
   wire [1:0] init_done;
@@ -168,6 +169,7 @@
     .copy_idle(copy_idle),
     .write_idle(write_idle),
     .drained(drained),
+    .max_latency_clear(max_latency_clear),
     .epoch_count(epoch_count),
     .snap_open(snap_open),
     .snap_epoch(snap_epoch),
@@ -291,7 +293,8 @@
     .event_tick_drop(event_tick_drop),
     .event_snapshot(event_snapshot),
     .event_drain_record(event_drain_record),
-    .max_latency(max_latency)
+    .max_latency(max_latency),
+    .max_latency_clear(max_latency_clear)
   );
 
   // scan is stitched after synthesis
