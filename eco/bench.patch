--- a/tb/colonsay_had_tb.sv
+++ b/tb/colonsay_had_tb.sv
@@ -266,11 +266,13 @@
     s.line_length = 256;
     s.rank = 8;
     s.threshold = 8'h18;
+    s.floor_value = 0;
     return s;
   endfunction
 
   function automatic bit same_settings(had_settings_t a, had_settings_t b);
-    return a.line_length == b.line_length && a.rank == b.rank && a.threshold == b.threshold;
+    return a.line_length == b.line_length && a.rank == b.rank && a.threshold == b.threshold
+           && a.floor_value == b.floor_value;
   endfunction
 
   function automatic string settings_text(had_settings_t s);
@@ -330,7 +332,7 @@
         t++;
       end
       void'(child.model.beat(beat_log[i].data, beat_log[i].tuser, beat_log[i].tlast, child.settings.line_length,
-                             child.settings.rank, child.settings.threshold));
+                             child.settings.rank, child.settings.threshold, child.settings.floor_value));
     end
     while (child.model.results.size() > parent.model.results.size())
       void'(child.model.results.pop_front());
@@ -494,7 +496,7 @@
       candidate = candidates[i];
       produced = candidate.model.results.size();
       events = candidate.model.beat(data, tuser, tlast, candidate.settings.line_length, candidate.settings.rank,
-                                    candidate.settings.threshold);
+                                    candidate.settings.threshold, candidate.settings.floor_value);
       events_all &= events;
       events_any |= events;
       if (candidate.model.results.size() != produced + ((!tuser && position == BEATS - 1) ? 1 : 0))
@@ -952,6 +954,10 @@
           next.threshold = int'(data[7:0]);
           shadow_write = 1;
         end
+        5: begin
+          next.floor_value = int'(data[30:0]);
+          shadow_write = 1;
+        end
         default: ;
       endcase
 
@@ -1033,6 +1039,7 @@
       1: expected = 32'(registers.line_length);
       2: expected = 32'(registers.rank);
       3: expected = 32'(registers.threshold);
+      5: expected = 32'(registers.floor_value);
       default: expected = 0;
     endcase
     if (address != 4) begin
--- a/tb/had_bench_pkg.sv
+++ b/tb/had_bench_pkg.sv
@@ -8,6 +8,7 @@
     int line_length;
     int rank;
     int threshold;
+    int floor_value;
   } had_settings_t;
 
   typedef struct {
@@ -156,6 +157,7 @@
       settings.line_length = 256;
       settings.rank = 8;
       settings.threshold = 8'h18;
+      settings.floor_value = 0;
     endfunction
   endclass
 
