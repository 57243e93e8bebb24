ECO 1 testbench: the phase runs' threshold-511 frame is expected from the patched model, and
the threshold_switch run checks 510, 511, 510, 511 in bypass and 511 in back-to-back frames.

--- a/tb/tamworth_rms_tb.sv
+++ b/tb/tamworth_rms_tb.sv
@@ -252,6 +252,7 @@
   bit streaming = 0;
   bit stream_known = 0;
   int unsigned stream_count = 0;
+  int scene = -1;
   int unsigned spurious[$];
   bit stray_inputs = 0;
   int miss_west_percent = 0;
@@ -647,6 +648,34 @@
     output_pixels++;
   endtask
 
+  // Engine output of the threshold switch run, by frame
+  localparam int KEPT_FRAMES = 5;
+  localparam int KEPT_ROWS = 8;
+  logic [9:0] kept [KEPT_FRAMES][KEPT_ROWS * WIDTH];
+  int kept_count [KEPT_FRAMES] = '{default: 0};
+  bit keeping = 0;
+
+  task automatic keep_output(int unsigned n);
+    int index;
+    int unsigned offset;
+    if (!keeping || n < compare_from || !bayer_valid || pass_history[(n - 4) % 8]) return;
+    index = output_frame(n);
+    if (index < 0 || index >= KEPT_FRAMES) return;
+    offset = n - frames[index].ls0 - LATENCY;
+    if (offset / LINE < KEPT_ROWS && offset % LINE < WIDTH) begin
+      kept[index][offset / LINE * WIDTH + offset % LINE] = bayer_pixel;
+      kept_count[index]++;
+    end
+  endtask
+
+  function automatic int kept_differences(int first, int second, int row);
+    int count;
+    count = 0;
+    for (int x = 0; x < WIDTH; x++)
+      if (kept[first][row * WIDTH + x] != kept[second][row * WIDTH + x]) count++;
+    return count;
+  endfunction
+
   always @(posedge clk) cycle <= cycle + 1;
 
   always @(negedge clk) begin
@@ -654,6 +683,7 @@
     n = cycle + 1;
     check_pixel(n);
     measure(n);
+    keep_output(n);
     drive_pixel(n);
     track_pixel(n);
   end
@@ -793,7 +823,8 @@
     if (update_seen && ls0 <= last_update_cycle + LINE + 16) ls0 = last_update_cycle + LINE + 17;
     s.ls0 = ls0;
     s.height = height;
-    s.id = stream_count++;
+    s.id = scene >= 0 ? scene : stream_count;
+    stream_count++;
     s.miss_west = miss_west_percent;
     s.miss_east = miss_east_percent;
     s.full_miss_row = miss_west_percent + miss_east_percent != 0 ? s.id % height : -1;
@@ -845,6 +876,8 @@
   task automatic run_phases();
     logic [17:0] plan [$];
     int heights [$];
+    // Frame 6 runs at threshold 511, which takes the non-directional hypothesis since ECO 1.
+    // Its expected output comes from the model, where release 1.1 expected the horizontal one.
     int thresholds [8] = '{0, 3, 12, 40, 100, 255, 511, 7};
     int unsigned ls0;
     stray_inputs = 1;
@@ -1030,6 +1063,62 @@
     finish_run();
   endtask
 
+  // Thresholds 510, 511 and 510 on one scene in back-to-back frames, then 511 in bypass and 511
+  // again. The model switches to the non-directional hypothesis at exactly the accepted frame
+  // start, and every pixel is compared with it. The kept frames show that the scene tells the two
+  // settings apart in the first and the last row, so a threshold copy in the select that changed
+  // early or late would fail the compare.
+  task automatic run_threshold_switch();
+    logic [17:0] plan [KEPT_FRAMES];
+    int unsigned ls0;
+    int first_row;
+    int last_row;
+    int returned;
+    int repeated;
+    plan[0] = make_config(510, 2, 5, 0, 0, 0);
+    plan[1] = make_config(511, 2, 5, 0, 0, 0);
+    plan[2] = plan[0];
+    plan[3] = make_config(511, 2, 5, 0, 0, 1);
+    plan[4] = plan[1];
+    stray_inputs = 1;
+    keeping = 1;
+    scene = 3;
+
+    power_up();
+    ring_load(plan[0], 0);
+    for (int i = 0; i < KEPT_FRAMES; i++) begin
+      start_frame(KEPT_ROWS, 0, ls0);
+      if (i + 1 < KEPT_FRAMES) begin
+        wait_cycle(ls0 + 300);
+        ring_load(plan[i + 1], i % 2);
+      end
+    end
+    wait_cycle(next_free + 100);
+
+    // Compare the kept frames
+    first_row = kept_differences(0, 1, 0);
+    last_row = kept_differences(0, 1, KEPT_ROWS - 1);
+    returned = 0;
+    repeated = 0;
+    for (int row = 0; row < KEPT_ROWS; row++) begin
+      returned += kept_differences(0, 2, row);
+      repeated += kept_differences(1, 4, row);
+    end
+    $display("threshold 511 against 510: %0d pixels differ in row 0, %0d in row %0d", first_row, last_row, KEPT_ROWS - 1);
+    $display("510 after 511: %0d pixels differ from the first 510 frame", returned);
+    $display("511 after the bypass frame: %0d pixels differ from the first 511 frame", repeated);
+    for (int i = 0; i < KEPT_FRAMES; i++)
+      if (!plan[i][17] && kept_count[i] != KEPT_ROWS * WIDTH)
+        report($sformatf("bench: frame %0d left %0d engine pixels, not %0d", i, kept_count[i], KEPT_ROWS * WIDTH));
+    if (first_row == 0 || last_row == 0)
+      report("bench: threshold 511 changes no pixel of the first or the last row, so the switch cannot be seen");
+    if (returned != 0)
+      report("bench: threshold 510 after 511 differs from the first 510 frame");
+    if (repeated != 0)
+      report("bench: threshold 511 after the bypass frame differs from the first 511 frame");
+    finish_run();
+  endtask
+
   // Options, read by every process that needs them
   function automatic void read_options();
     void'($value$plusargs("test=%s", test_name));
@@ -1075,6 +1164,7 @@
       "ring": run_ring();
       "reset_pixel": run_reset_pixel();
       "reset_ring": run_reset_ring();
+      "threshold_switch": run_threshold_switch();
       default: begin
         $display("ERROR unknown test %s", test_name);
         $display("BENCH FAIL");
