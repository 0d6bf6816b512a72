Deliberate test bug: stage A of the bank lane no longer takes the sum of the update just ahead.
Two updates of one histogram bin in successive cycles then lose the hits of the first.

--- a/build/eco/source/rtl/bank_lane.sv
+++ b/build/eco/source/rtl/bank_lane.sv
@@ -145,7 +145,7 @@
   // forwarding selects for stage A
   assign forward_add = a_valid && a_set == d_set && a_address == d_address;
   assign forward_write = w_valid && w_set == d_set && w_address == d_address;
-  assign forward = forward_add | (~a_valid & forward_write);
+  assign forward = ~a_valid & forward_write;
 
   // stage A
   always_ff @(posedge clk or negedge rst_n) begin
