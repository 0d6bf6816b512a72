Deliberate test bug: the permit pad mask leaves a masked pad out of the gap sums only.
Its injection-slot hits still count in both injection sums, so injection_inhibit trips on a masked pad.

--- a/build/eco/source/rtl/permit_unit.sv
+++ b/build/eco/source/rtl/permit_unit.sv
@@ -62,7 +62,7 @@
     end else begin
       for (int pad = 0; pad < PADS; pad++) begin
         gap_hit[pad] <= tag_valid[pad] && tag_gap[pad] && !pad_mask[pad];
-        inj_hit[pad] <= tag_valid[pad] && tag_inj[pad] && !pad_mask[pad];
+        inj_hit[pad] <= tag_valid[pad] && tag_inj[pad];
         turn_parity[pad] <= tag_turn[TURN_BITS*pad];
         window_parity[pad] <= tag_turn[TURN_BITS*pad + 8];
       end
