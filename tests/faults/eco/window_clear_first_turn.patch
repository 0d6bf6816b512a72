Deliberate test bug: a 256-turn window sum restarts when the first turn of its window closes, not the last.
The window sum then misses the hits of its first turn, and holds those of the window before through that turn.

--- a/build/eco/source/rtl/permit_unit.sv
+++ b/build/eco/source/rtl/permit_unit.sv
@@ -71,7 +71,7 @@
       end
       for (int parity = 0; parity < 2; parity++) begin
         clear_turn[parity] <= turn_passed && (open_turn[0] == 1'(parity));
-        clear_window[parity] <= turn_passed && (open_turn[7:0] == 8'hFF) && (open_turn[8] == 1'(parity));
+        clear_window[parity] <= turn_passed && (open_turn[7:0] == 8'h00) && (open_turn[8] == 1'(parity));
       end
     end
   end
