Deliberate test bug: the test enable of the clock gate at each lane's read data register is stuck at 1.
The register then loads the macro output in every cycle, which the ports cannot show.

--- a/build/eco/source/rtl/bank_lane.sv
+++ b/build/eco/source/rtl/bank_lane.sv
@@ -109,7 +109,7 @@
     clock_gate u_read_clock_gate (
       .clk         (clk),
       .enable      (read_pending[index]),
-      .test_enable (test_enable),
+      .test_enable (1'b1),
       .gated_clk   (read_clk)
     );
 
