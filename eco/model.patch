--- a/model/had_model_pkg.sv
+++ b/model/had_model_pkg.sv
@@ -269,6 +269,7 @@
     int line_length;
     int rank;
     int threshold;
+    int floor_value;
     int image_count;
     int line_index;
     int pixel_index;
@@ -438,6 +439,7 @@
       line_length = 256;
       rank = 8;
       threshold = 24;
+      floor_value = 0;
       image_count = -1;
       line_index = 0;
       pixel_index = 0;
@@ -462,8 +464,9 @@
     endfunction
 
     // Accepted beat, returns the STATUS events it caused
+    // A caller that gives no floor gets 0, which leaves every flag as in release 2.0.
     function bit [3:0] beat(bit [31:0] data, bit tuser, bit tlast, int settings_line_length,
-                            int settings_rank, int settings_threshold);
+                            int settings_rank, int settings_threshold, int settings_floor = 0);
       bit [3:0] events;
       bit line_last;
       events = 0;
@@ -484,6 +487,7 @@
         line_length = settings_line_length;
         rank = settings_rank;
         threshold = settings_threshold;
+        floor_value = settings_floor;
         image_count++;
         line_index = 0;
         pixel_index = 0;
@@ -687,7 +691,8 @@
       end
 
       result.score = last_scores[rank - 1][30:0];
-      result.flag = reference_valid && (16 * last_scores[rank - 1] > threshold * reference[rank - 1]);
+      result.flag = reference_valid && (16 * last_scores[rank - 1] > threshold * reference[rank - 1])
+                    && last_scores[rank - 1] > floor_value;
       result.tuser = (line_index == 0 && pixel_index == 0);
       result.tlast = (pixel_index == line_length - 1);
       results.push_back(result);
