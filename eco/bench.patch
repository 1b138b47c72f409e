--- a/tb/colonsay_had_tb.sv
+++ b/tb/colonsay_had_tb.sv
@@ -950,10 +950,13 @@
           end
           else
             out_of_range = 1;
-        3: begin
-          next.threshold = int'(data[7:0]);
-          shadow_write = 1;
-        end
+        3:
+          if (data[7:0] != 0) begin
+            next.threshold = int'(data[7:0]);
+            shadow_write = 1;
+          end
+          else
+            out_of_range = 1;
         5: begin
           next.floor_value = int'(data[30:0]);
           shadow_write = 1;
@@ -1035,7 +1038,7 @@
     logic [31:0] expected;
     bit bit_value;
     case (address)
-      0: expected = (inject == 8) ? 32'h4841_4400 : 32'h4841_4401;
+      0: expected = (inject == 8) ? 32'h4841_4400 : 32'h4841_4402;
       1: expected = 32'(registers.line_length);
       2: expected = 32'(registers.rank);
       3: expected = 32'(registers.threshold);
@@ -1405,12 +1408,12 @@
     wait_pixels(base + 7 * 256 + 60);
     check_anomaly_flags(7, 7);
 
-    // threshold 0 for a mid-line image
+    // threshold 0 refused before a mid-line image
     cfg_write(2, 1);
     cfg_write(3, 0);
     push_line(256, 40, SCENE_BACKGROUND, 1, none);
     push_line(256, 30, SCENE_BACKGROUND, 1, none);
-    note("mid-line image at rank 1, threshold 0");
+    note("mid-line image at rank 1, threshold 0 refused");
 
     // register reset held across the next image start
     wait_pixels(base + 7 * 256 + 100 + 39);
