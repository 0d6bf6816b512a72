Deliberate test bug: the test enable of the clock gate at the register file's address decode is stuck at 1.
The decode then loads in every cycle, which the ports cannot show.

--- a/build/eco/source/rtl/register_file.sv
+++ b/build/eco/source/rtl/register_file.sv
@@ -74,7 +74,7 @@
   clock_gate u_decode_gate (
     .clk         (clk),
     .enable      (decode_enable),
-    .test_enable (test_enable),
+    .test_enable (1'b1),
     .gated_clk   (decode_clk)
   );
 
