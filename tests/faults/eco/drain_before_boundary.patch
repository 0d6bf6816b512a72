Deliberate test bug: the drain starts without waiting for every pad to pass the swap boundary.
Hits of the finished frame that are tagged after the marker then miss its record.

--- a/build/eco/source/rtl/set_control.sv
+++ b/build/eco/source/rtl/set_control.sv
@@ -109,7 +109,7 @@
                          & ((frontier_turn == drain_turn) ? (frontier_slot != '0)
                                                           : ~turn_difference[TURN_BITS-1]);
   assign drain_set = ~acquire_set;
-  assign drain_ready = drain_waiting & boundary_passed & ~set_busy[drain_set];
+  assign drain_ready = drain_waiting & ~set_busy[drain_set];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
