Deliberate test bug: the test enable of the clock gate at each pad's hit amplitude register is stuck at 1.
The amplitude then loads in every cycle, which the ports cannot show.

--- a/build/eco/source/rtl/pileup_resolver.sv
+++ b/build/eco/source/rtl/pileup_resolver.sv
@@ -150,7 +150,7 @@
   clock_gate u_clock_gate (
     .clk         (clk),
     .enable      (peak),
-    .test_enable (test_enable),
+    .test_enable (1'b1),
     .gated_clk   (amplitude_clk)
   );
 
