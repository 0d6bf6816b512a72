Deliberate test bug: a 256-turn window sum restarts when turn 254 of its window closes, one turn early.
The window then holds only its last turn and never crosses its limit.

--- a/build/eco/source/rtl/permit_unit.sv
+++ b/build/eco/source/rtl/permit_unit.sv
@@ -71,7 +71,7 @@
       end
       for (int parity = 0; parity < 2; parity++) begin
         clear_turn[parity] <= turn_passed && (open_turn[0] == 1'(parity));
-        clear_window[parity] <= turn_passed && (open_turn[7:0] == 8'hFF) && (open_turn[8] == 1'(parity));
+        clear_window[parity] <= turn_passed && (open_turn[7:0] == 8'hFE) && (open_turn[8] == 1'(parity));
       end
     end
   end
