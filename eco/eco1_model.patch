ECO 1 model: threshold 511 takes the non-directional hypothesis whatever the counts.

--- a/model/rms_model.sv
+++ b/model/rms_model.sv
@@ -400,6 +400,9 @@
           winner = h;
         end
       end
+      // Threshold 511 takes the non-directional hypothesis whatever the counts
+      if (threshold == 511 && NUM_HYP == 5)
+        winner = HYP_ND;
       output_row[x] = bayer_value[center][winner][x];
     end
   endtask
