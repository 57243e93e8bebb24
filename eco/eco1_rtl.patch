ECO 1 RTL: threshold 511 loads the non-directional hypothesis into the select's winner register.

--- a/rtl/rms_select.sv
+++ b/rtl/rms_select.sv
@@ -12,6 +12,7 @@
   input  logic                    output_first_row,
   input  logic [NUM_HYP-1:0][3:0] count,
   input  logic [NUM_HYP-1:0][9:0] value,
+  input  logic [8:0]              threshold,
   input  logic                    bypass_enable,
   input  logic [9:0]              bypass_pixel,
   input  logic                    bypass_valid,
@@ -70,8 +71,10 @@
     end
   end
 
+  // Threshold 511 takes the non-directional hypothesis whatever the counts.
+  // The sequencer's threshold changes only while the engine clock is stopped.
   always_ff @(posedge engine_clk) begin
-    winner_value <= chosen;
+    winner_value <= (NUM_HYP == 5 && threshold == 9'd511) ? value_delay[VALUE_DELAY-1][NUM_HYP-1] : chosen;
   end
 
   // Pad to the fixed latency
--- a/rtl/tamworth_rms.sv
+++ b/rtl/tamworth_rms.sv
@@ -371,6 +371,7 @@
     .output_first_row   (output_first_row),
     .count              (hypothesis_count),
     .value              (hypothesis_value),
+    .threshold          (threshold),
     .bypass_enable      (bypass_enable),
     .bypass_pixel       (bypass_pixel),
     .bypass_valid       (bypass_valid),
