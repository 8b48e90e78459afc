Functional ECO for release 1.2: a lane caught by core_rst_n on its last edge (review row DR-39)

When core_rst_n falls on the last rx_fclk edge of a lane whose clock then stops, the lane's
synchronizer holds the fall and resets the write side only on the third edge after the clock
returns. The core side, already out of reset, took the stopped lane's leftover alive level for
a toggle, so the pointers disagreed after the late reset and the lane gave stale words until
the next link_rst_n (bench case lane_stop_edge). The core now counts a lane as running only on
the fifth alive edge after its own reset, and takes up the write pointer again on every edge
before that, so the lane runs from a write side that has been reset and seen to run again.
The bench runs lane_stop_edge after lane_stop, in the same run.

--- a/rtl/link_rx.sv
+++ b/rtl/link_rx.sv
@@ -1,8 +1,9 @@
 // Receive side of the link: four lane FIFOs into clk_core, lane alignment and message decode.
 // Each lane writes every word it captures into its own FIFO, and the core reads a lane only
-// after its clock has been seen running. While hunting, every lane drops words until it shows
-// its part of the alignment word, and the lanes lock once all four do. After that the lanes
-// are read together, packed into link words and decoded into messages for the splitter.
+// after its clock has been seen running for five edges. While hunting, every lane drops words
+// until it shows its part of the alignment word, and the lanes lock once all four do. After
+// that the lanes are read together, packed into link words and decoded into messages for the
+// splitter.
 module link_rx
   import psa_pkg::*;
 (
@@ -44,6 +45,12 @@
   localparam logic [1:0] LANE_WAIT = 2'd3;
   localparam logic [2:0] MARK_WAIT = 3'd7;
 
+  // A lane's alive edges before the core reads it. A reset caught in the lane's synchronizer
+  // while its clock is stopped clears the write side on the third edge after the clock
+  // returns, and a stale alive level can add a fourth edge, so the fifth edge comes after
+  // the write side has been reset and run again.
+  localparam logic [2:0] LANE_EDGES = 3'd4;
+
   logic [3:0]  avail;
   logic [3:0]  pop;
   logic [3:0]  flush;
@@ -64,6 +71,7 @@
     logic        alive_prev_q;
     logic        drop_sync;
     logic        drop_prev_q;
+    logic [2:0]  edges_q;
 
     // Capture register, nothing in front of it
     always_ff @(posedge rx_fclk[lane]) begin
@@ -120,10 +128,14 @@
         alive_prev_q <= 1'b0;
         drop_prev_q <= 1'b0;
         running_q[lane] <= 1'b0;
+        edges_q <= '0;
       end else begin
         alive_prev_q <= alive_sync;
         drop_prev_q <= drop_sync;
-        if (alive_edge[lane]) begin
+        if (alive_edge[lane] & ~running_q[lane]) begin
+          edges_q <= edges_q + 3'd1;
+        end
+        if (alive_edge[lane] & (edges_q == LANE_EDGES)) begin
           running_q[lane] <= 1'b1;
         end
       end
@@ -132,7 +144,7 @@
     assign alive_edge[lane] = alive_sync ^ alive_prev_q;
     assign overflow[lane] = drop_sync ^ drop_prev_q;
 
-    // A lane's pointers are trusted only from the first sign of its clock
+    // Every edge before the lane runs takes up its write pointer again
     assign flush[lane] = alive_edge[lane] & ~running_q[lane];
     assign avail[lane] = valid & running_q[lane];
 
--- a/design.json
+++ b/design.json
@@ -115,7 +115,7 @@
       "+test=link_reset",
       "+test=ahb_reset +seed=3",
       "+test=reset_sweep +seed=7",
-      "+test=lane_stop",
+      "+test=lane_stop +then=lane_stop_edge",
       "+test=registers"
     ]
   },
