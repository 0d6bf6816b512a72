Deliberate test bug: the test enable of the clock gate at each lane's stage D registers is stuck at 1.
Stage D then loads in every cycle, which the ports cannot show.

--- a/build/eco/source/rtl/bank_lane.sv
+++ b/build/eco/source/rtl/bank_lane.sv
@@ -132,7 +132,7 @@
   clock_gate u_d_clock_gate (
     .clk         (clk),
     .enable      (advance),
-    .test_enable (test_enable),
+    .test_enable (1'b1),
     .gated_clk   (d_clk)
   );
 
