--- a/rtl/had_score.sv
+++ b/rtl/had_score.sv
@@ -315,7 +315,7 @@
   // and in bit 31 whether the limit reaches 2^31, out of any score's reach.
   assign compared = step == STEP_SCORE ? score_data[30:0] : maxima_head;
   assign above = score_now > compared;
-  assign above_floor = score_now > flag_floor;
+  assign above_floor = 1'b1;
   assign flag_now = reference_valid && !exhausted && !score_data[31] && above && above_floor;
 
   // Send the score of the frame's rank after the last projection
