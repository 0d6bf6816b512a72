Deliberate test bug: the tag stage takes the set of the turn from the undelayed sample line, not from its offset tap.
The last hits of a turn on a pad with a sample offset then go to the set of the next turn.

--- a/build/eco/source/rtl/tag_stage.sv
+++ b/build/eco/source/rtl/tag_stage.sv
@@ -86,7 +86,7 @@
       position_slot <= next_slot;
       position_turn <= next_turn;
       tag_valid <= hit_valid && next_valid;
-      tag_set <= line_set[sample_offset];
+      tag_set <= line_set[0];
       tag_class <= amplitude_class;
       tag_gap <= gap;
       tag_inj <= line_injection[sample_offset];
