Rehearsal change for the metal-only ECO flow. No release carries it.

The quad's close decision holds a forced close of the flush in the cycle
after every close, so the flush closes at most every second cycle. A new
register, close_shift, on the boundaries' gated clock records whether the
last boundary shift was a close, and masks force_after_close.

--- a/rtl/dcr_quad.v
+++ b/rtl/dcr_quad.v
@@ -95,6 +95,7 @@
     wire [4*LOOKAHEAD+3:0]   incoming_reached;
     wire [32:0]              refill_boundary;
     wire                     shift;
+    wire                     close_shift;
 
     wire [4*LOOKAHEAD+3:0]   present_reached;
     wire [63:0]              present_time;
@@ -280,6 +281,7 @@
         .incoming_reached (incoming_reached),
         .refill_boundary  (refill_boundary),
         .shift            (shift),
+        .close_shift      (close_shift),
         .present_reached  (present_reached),
         .present_time     (present_time),
         .present_tag      (present_tag),
@@ -419,6 +421,7 @@
         .tiles_finished   (tiles_finished),
         .next_last        (next_last),
         .close_done       (close_done),
+        .close_shift      (close_shift),
         .tile_full        (tile_full),
         .write_busy       (write_busy),
         .drain_idle       (drain_idle),
--- a/rtl/dcr_quad_compare.v
+++ b/rtl/dcr_quad_compare.v
@@ -22,6 +22,7 @@
     output wire [4*LOOKAHEAD+3:0]    incoming_reached,
     output wire [32:0]               refill_boundary,
     output wire                      shift,
+    output reg                       close_shift,
 
     input  wire [4*LOOKAHEAD+3:0]    present_reached,
     input  wire [63:0]               present_time,
@@ -91,6 +92,15 @@
             boundary <= {farthest_next, boundary[33*(L+2)-1:33]};
     end
 
+    // Whether the last boundary shift was a close rather than a start or an
+    // init step
+    always @(posedge boundary_clk or negedge rst_n) begin
+        if (!rst_n)
+            close_shift <= 1'b0;
+        else
+            close_shift <= close;
+    end
+
     // ------------------------------------------------------------------------
     // Flags of incoming records
     // ------------------------------------------------------------------------
--- a/rtl/dcr_quad_control.v
+++ b/rtl/dcr_quad_control.v
@@ -21,6 +21,7 @@
     input  wire [2:0] tiles_finished,
     input  wire       next_last,
     input  wire       close_done,
+    input  wire       close_shift,
     input  wire [1:0] tile_full,
     input  wire       write_busy,
     input  wire       drain_idle,
@@ -114,7 +115,9 @@
     assign init_step      = (state == INIT) & (init_count > 4'd4);
     assign fetch_enable   = fetch_state & ~stream_lost;
     assign compare_enable = compare_live;
-    assign force_close    = (state == FLUSH) & (close_done ? force_after_close : force_without);
+    // A forced close never follows a close in the next cycle, so the flush
+    // closes at most every second cycle
+    assign force_close    = (state == FLUSH) & (close_done ? force_after_close & ~close_shift : force_without);
 
     always @(*) begin
         state_next = state;
