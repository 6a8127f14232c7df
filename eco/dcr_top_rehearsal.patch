Rehearsal change for the metal-only ECO flow. No release carries it.

A start that a request kept through a stop takes leaves RUNNING at 1 on
the register side, so software could not tell the new capture from the
one before. A new register, start_toggle, on the configuration's gated
clock flips at every start, and CYCLES bit 31 carries its inverse, 0 in
the first capture after a raster reset. The cycle count below it wraps
at 2^31.

--- a/rtl/dcr_top.v
+++ b/rtl/dcr_top.v
@@ -202,6 +202,7 @@
     wire [3:1]    groups;
     wire          capture_start;
     wire [31:0]   cycle_count;
+    wire          start_toggle;
 
     dcr_top_capture u_capture (
         .clk              (clk_raster),
@@ -228,6 +229,7 @@
         .drain_empty      (drain_empty && output_empty),
         .groups           (groups),
         .capture_start    (capture_start),
+        .start_toggle     (start_toggle),
         .running          (running),
         .stopping         (stopping),
         .overflow         (overflow),
@@ -249,6 +251,7 @@
         .status_sel    (status_sel),
         .status_data   (status_data),
         .cycle_count   (cycle_count),
+        .start_toggle  (start_toggle),
         .copy_cycles   (copy_cycles),
         .copy_consumed (copy_consumed),
         .copy_closed   (copy_closed),
--- a/rtl/dcr_top_capture.v
+++ b/rtl/dcr_top_capture.v
@@ -37,6 +37,7 @@
     input  wire         drain_empty,
     output reg  [3:1]   groups,
     output wire         capture_start,
+    output reg          start_toggle,
 
     // Status and counter
     output reg          running,
@@ -240,13 +241,18 @@
         .gated_clk   (gated_clk_config)
     );
 
+    // start_toggle flips at every start, so that software can tell a capture
+    // from the one before it when a kept request starts it while RUNNING
+    // stays 1 on the register side
     always @(posedge gated_clk_config or negedge rst_n) begin
         if (!rst_n) begin
             cfg_start_time <= 31'd0;
             groups         <= 3'd0;
+            start_toggle   <= 1'b0;
         end else begin
             cfg_start_time <= held_start_time;
             groups         <= held_groups;
+            start_toggle   <= ~start_toggle;
         end
     end
 
--- a/rtl/dcr_top_snapshot.v
+++ b/rtl/dcr_top_snapshot.v
@@ -16,6 +16,7 @@
     output reg  [1:0]    status_sel,
     input  wire [127:0]  status_data,
     input  wire [31:0]   cycle_count,
+    input  wire          start_toggle,
 
     // Copy bank
     output reg  [31:0]   copy_cycles,
@@ -104,11 +105,13 @@
         .gated_clk   (gated_clk_dropped)
     );
 
+    // CYCLES bit 31 is the capture parity, 0 in the first capture after a
+    // raster reset, and the count below it wraps at 2^31
     always @(posedge gated_clk_cycles or negedge rst_n) begin
         if (!rst_n)
             copy_cycles <= 32'd0;
         else
-            copy_cycles <= cycle_count;
+            copy_cycles <= {~start_toggle, cycle_count[30:0]};
     end
 
     always @(posedge gated_clk_consumed or negedge rst_n) begin
