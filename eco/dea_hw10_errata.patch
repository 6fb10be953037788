diff -ru a/rtl/dea.v b/rtl/dea.v
--- a/rtl/dea.v
+++ b/rtl/dea.v
@@ -1,5 +1,5 @@
 module dea #(
-    parameter HALF_WIDTH = 8
+    parameter HALF_WIDTH = 10
 ) (
     input  wire        clk,
     input  wire        rst_n,
diff -ru a/tb/dea_tb_tests.svh b/tb/dea_tb_tests.svh
--- a/tb/dea_tb_tests.svh
+++ b/tb/dea_tb_tests.svh
@@ -408,6 +408,14 @@
     queue_frame(scene, steady(minimum_blanking(previous_width)));
   endfunction
 
+  // the model's choices of offset k on the vertical axis since the baseline was taken
+  function automatic void check_outer_choice(string frame, int baseline[33], int k, int at_least);
+    int count;
+    count = model.total_chosen[1][k + half_width] - baseline[k + half_width];
+    check("hand-worked outer candidates chosen", count >= at_least,
+          $sformatf("%s: k = %0d chosen %0d times, expected %0d or more", frame, k, count, at_least));
+  endfunction
+
   // costs at the outer candidates worked out by hand, with labels that follow the depth bands, then
   // every offset on every axis
   task automatic test_candidates();
@@ -423,6 +431,11 @@
     int marks[4];
     string axis_names[4];
     int failures_before;
+    int chosen_before[33];
+    int height;
+    int top;
+    int bottom;
+    int dim;
 
     watchdog_limit = 80000;
     latency_mode = 1;
@@ -431,74 +444,95 @@
     settings = reset_settings();
     settings.width = 64;
     settings.edge_threshold = 256;
-    row_depth = new[40];
-    row_luma = new[40];
-    row_label = new[40];
-
-    // centers 8 and 30 see a luma step of 1000 on one side, split by a line of 500 at offset 6, so +6 and
-    // +7 (or -6 and -7) each see a step of 500 doubled across the boundaries of their snaps. With no depth
-    // weight, +6 and -6 win over +7 and -7 by the distance penalty of 4 alone (cost 1070 against 1074), and
-    // the line of 500 reading 2 or more too bright moves the choice outwards.
+
+    // hand-worked centers on lines HW and H - 1 - HW, with six lines between their windows
+    height = 4 * half_width + 8;
+    top = half_width;
+    bottom = height - 1 - half_width;
+    row_depth = new[height];
+    row_luma = new[height];
+    row_label = new[height];
+
+    // centers HW and H - 2 - HW see a luma step of 1000 on one side, split by a line of 500 at offset
+    // HW - 2, so +(HW - 2) and +(HW - 1), or -(HW - 2) and -(HW - 1), each see a step of 500 doubled across
+    // the boundaries of their snaps. With no depth weight, +(HW - 2) and -(HW - 2) win over +(HW - 1) and
+    // -(HW - 1) by the distance penalty of 4 alone (cost 1078 against 1082 at half-width 10), and the line
+    // of 500 reading 2 or more too bright moves the choice outwards.
     settings.depth_tolerance = 16;
     settings.distance_penalty = 4;
     settings.depth_weight = 0;
-    fill_rows(row_depth, 0, 8, 100);
-    fill_rows(row_depth, 9, 29, 400);
-    fill_rows(row_depth, 30, 39, 100);
-    fill_rows(row_luma, 0, 13, 1000);
-    fill_rows(row_luma, 14, 14, 500);
-    fill_rows(row_luma, 15, 23, 0);
-    fill_rows(row_luma, 24, 24, 500);
-    fill_rows(row_luma, 25, 39, 1000);
+    fill_rows(row_depth, 0, top, 100);
+    fill_rows(row_depth, top + 1, bottom - 2, 400);
+    fill_rows(row_depth, bottom - 1, height - 1, 100);
+    fill_rows(row_luma, 0, top + half_width - 3, 1000);
+    fill_rows(row_luma, top + half_width - 2, top + half_width - 2, 500);
+    fill_rows(row_luma, top + half_width - 1, bottom - half_width, 0);
+    fill_rows(row_luma, bottom - half_width + 1, bottom - half_width + 1, 500);
+    fill_rows(row_luma, bottom - half_width + 2, height - 1, 1000);
     foreach (row_label[y]) row_label[y] = row_depth[y] == 100 ? 1 : 0;
     wait_sources_idle();
     write_settings(settings);
-    queue_rows(settings, 40, row_depth, row_luma, row_label, 1024);
+    chosen_before = model.total_chosen[1];
+    queue_rows(settings, height, row_depth, row_luma, row_label, 1024);
+    wait_sources_idle();
+    check_outer_choice("step inside the ends", chosen_before, half_width - 2, settings.width);
+    check_outer_choice("step inside the ends", chosen_before, 2 - half_width, settings.width);
 
-    // centers 8 and 31 take +8 and -8 at cost 1239 (five far pixels of 40 each, and the luma step of 1000
-    // between offsets 7 and 8 doubled and held at 1023). Luma 595 on lines 0 to 7 and 32 to 39 puts a step
-    // of 405 across the boundary of -1 at center 8 and of +1 at center 31, which cost 1278 with the step
-    // doubled and one far pixel (k = 0 sees it once, at 1641). The near depth returns at offset 6, where a
-    // depth 16 away would be one more far pixel and lose to -1 and +1 by one. Lines 8 and 31 carry label 0,
-    // because the neighbouring centers read them and would otherwise hide the snap.
+    // centers HW and H - 1 - HW take +HW and -HW with five far pixels of 40 each and the luma step of
+    // 1000 between offsets HW - 1 and HW, doubled and held at 1023 (cost 1243 at half-width 10). Dim luma
+    // on lines 0 to HW - 1 and H - HW to H - 1 puts a step up to 1000 across the boundary of -1 at center
+    // HW and of +1 at center H - 1 - HW, which cost 39 more with the step doubled and one far pixel (1282
+    // at half-width 10). A dim level of 587 + HW keeps that margin at any half-width, and k = 0 sees the
+    // step once (1643). The near depth returns at offset 6, where a depth 16 away would be one more far
+    // pixel and lose to -1 and +1 by one. Lines HW and H - 1 - HW carry label 0, because the neighbouring
+    // centers read them and would otherwise hide the snap.
     settings.depth_tolerance = 8;
     settings.distance_penalty = 2;
     settings.depth_weight = 40;
-    fill_rows(row_depth, 0, 8, 100);
-    fill_rows(row_depth, 9, 13, 400);
-    fill_rows(row_depth, 14, 25, 100);
-    fill_rows(row_depth, 26, 30, 400);
-    fill_rows(row_depth, 31, 39, 100);
-    fill_rows(row_luma, 0, 7, 595);
-    fill_rows(row_luma, 8, 15, 1000);
-    fill_rows(row_luma, 16, 23, 0);
-    fill_rows(row_luma, 24, 31, 1000);
-    fill_rows(row_luma, 32, 39, 595);
-    fill_rows(row_label, 0, 7, 1);
-    fill_rows(row_label, 8, 31, 0);
-    fill_rows(row_label, 32, 39, 1);
+    dim = 587 + half_width;
+    fill_rows(row_depth, 0, top, 100);
+    fill_rows(row_depth, top + 1, top + 5, 400);
+    fill_rows(row_depth, top + 6, bottom - 6, 100);
+    fill_rows(row_depth, bottom - 5, bottom - 1, 400);
+    fill_rows(row_depth, bottom, height - 1, 100);
+    fill_rows(row_luma, 0, top - 1, dim);
+    fill_rows(row_luma, top, top + half_width - 1, 1000);
+    fill_rows(row_luma, top + half_width, bottom - half_width, 0);
+    fill_rows(row_luma, bottom - half_width + 1, bottom, 1000);
+    fill_rows(row_luma, bottom + 1, height - 1, dim);
+    fill_rows(row_label, 0, top - 1, 1);
+    fill_rows(row_label, top, bottom, 0);
+    fill_rows(row_label, bottom + 1, height - 1, 1);
     wait_sources_idle();
     write_settings(settings);
-    queue_rows(settings, 40, row_depth, row_luma, row_label, 64);
+    chosen_before = model.total_chosen[1];
+    queue_rows(settings, height, row_depth, row_luma, row_label, 64);
+    wait_sources_idle();
+    check_outer_choice("ends with far depth", chosen_before, half_width, settings.width);
+    check_outer_choice("ends with far depth", chosen_before, -half_width, settings.width);
 
-    // with no penalties, +8 and -8 win by 23 on the hold at 1023 of the doubled step of 1000. Wrapped, it
-    // would give 976 and lose to the 1000 of +7 and -7, whose boundaries carry the step of 500 up from
-    // lines 0 to 14 and 25 to 39 to lines 15 and 24.
+    // with no penalties, +HW and -HW win by 23 on the hold at 1023 of the doubled step of 1000. Wrapped, it
+    // would give 976 and lose to the 1000 of +(HW - 1) and -(HW - 1), whose boundaries carry the step of
+    // 500 up to the lines of 1000 at offsets HW - 1 and -(HW - 1).
     settings.depth_tolerance = 16;
     settings.distance_penalty = 0;
     settings.depth_weight = 0;
-    fill_rows(row_depth, 0, 8, 100);
-    fill_rows(row_depth, 9, 30, 400);
-    fill_rows(row_depth, 31, 39, 100);
-    fill_rows(row_luma, 0, 14, 500);
-    fill_rows(row_luma, 15, 15, 1000);
-    fill_rows(row_luma, 16, 23, 0);
-    fill_rows(row_luma, 24, 24, 1000);
-    fill_rows(row_luma, 25, 39, 500);
+    fill_rows(row_depth, 0, top, 100);
+    fill_rows(row_depth, top + 1, bottom - 1, 400);
+    fill_rows(row_depth, bottom, height - 1, 100);
+    fill_rows(row_luma, 0, top + half_width - 2, 500);
+    fill_rows(row_luma, top + half_width - 1, top + half_width - 1, 1000);
+    fill_rows(row_luma, top + half_width, bottom - half_width, 0);
+    fill_rows(row_luma, bottom - half_width + 1, bottom - half_width + 1, 1000);
+    fill_rows(row_luma, bottom - half_width + 2, height - 1, 500);
     foreach (row_label[y]) row_label[y] = row_depth[y] == 100 ? 1 : 0;
     wait_sources_idle();
     write_settings(settings);
-    queue_rows(settings, 40, row_depth, row_luma, row_label, 64);
+    chosen_before = model.total_chosen[1];
+    queue_rows(settings, height, row_depth, row_luma, row_label, 64);
+    wait_sources_idle();
+    check_outer_choice("ends held at 1023", chosen_before, half_width, settings.width);
+    check_outer_choice("ends held at 1023", chosen_before, -half_width, settings.width);
 
     quiesce("outer candidates");
     check("hand-worked costs at the outer candidates", failures == failures_before, "see the failures above");
@@ -508,18 +542,19 @@
     // k = -1 or k = +1 behind k = 0, so every axis runs twice more with the ramp pixels taking the label
     // of the pixel before them, then of the pixel after them, along the axis.
     failures_before = failures;
-    heights = '{17, 17, 33, 33};
+    heights = '{2 * half_width + 1, 2 * half_width + 1, 4 * half_width + 1, 4 * half_width + 1};
     penalties = '{0, 2, 1, 5};
     weights = '{0, 1, 3, 0};
     marks = '{341, 170, 341, 170};
     axis_names = '{"horizontal", "vertical", "diagonal", "anti-diagonal"};
     for (int pass = 0; pass < 3; pass++) for (int axis = 0; axis < 4; axis++) begin
       int centers;
+      // ramps lie at least one window apart along the axis, so that no window reaches a second ramp
       case (axis)
-        0: ramps = {10, 31, 52};
-        1: ramps = {8};
-        2: ramps = {32, 66};
-        default: ramps = {-2, 32};
+        0: ramps = {half_width, 3 * half_width + 1, 5 * half_width + 2};
+        1: ramps = {half_width};
+        2: ramps = {4 * half_width, 8 * half_width + 2};
+        default: ramps = {settings.width - 8 * half_width - 2, settings.width - 4 * half_width};
       endcase
       settings.edge_threshold = axis < 2 ? 1200 : 2000;
       settings.depth_tolerance = 16;
@@ -596,7 +631,8 @@
     quiesce("back-pressure");
   endtask
 
-  // line ends held long enough to stop the input, with the sources pausing between lines
+  // line ends held long enough to stop the input, with the sources pausing between lines. The input runs
+  // 2 HW lines ahead of the output, so frames of 2 HW + 16 lines hold four line ends with input to come.
   task automatic test_stalls();
     settings_t settings;
     timing_t timing;
@@ -616,7 +652,7 @@
       hold_length = lengths[n];
       timing = steady(minimum_blanking(previous_width));
       timing.line_gap = 60;
-      scene = new_scene(64, 32, 4, 0);
+      scene = new_scene(64, 2 * half_width + 16, 4, 0);
       queue_frame(scene, timing);
       previous_width = 64;
     end
