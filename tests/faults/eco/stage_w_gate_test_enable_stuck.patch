Deliberate test bug: the test enable of the clock gate at stage W of lanes 1 to 3 is stuck at 1.
The sum register then loads in every cycle, which the ports cannot show.

--- a/build/eco/source/rtl/bank_lane.sv
+++ b/build/eco/source/rtl/bank_lane.sv
@@ -1,6 +1,8 @@
 module bank_lane
   import loss_processor_pkg::*;
-(
+#(
+  parameter int LANE = 0
+) (
   input  logic                                clk,
   input  logic                                rst_n,
   input  logic                                test_enable,
@@ -198,7 +200,7 @@
   clock_gate u_w_clock_gate (
     .clk         (clk),
     .enable      (a_valid),
-    .test_enable (test_enable),
+    .test_enable (test_enable || LANE != 0),
     .gated_clk   (w_clk)
   );
 
--- a/build/eco/source/rtl/histogram_engine.sv
+++ b/build/eco/source/rtl/histogram_engine.sv
@@ -151,7 +151,7 @@
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
     assign request_valid[bank] = update_valid && update_slot[1:0] == 2'(bank);
 
-    bank_lane u_bank_lane (
+    bank_lane #(.LANE(bank)) u_bank_lane (
       .clk                 (clk),
       .rst_n               (rst_n),
       .test_enable         (test_enable),
