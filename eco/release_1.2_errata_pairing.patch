diff --git a/doc/interface.rst b/doc/interface.rst
index 8996163..e7498ad 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -188,18 +188,29 @@ Normal operation
    that arrive before it without ``tuser[0]`` are discarded.
 
    If the last pair of the frame carried ``tuser[1]`` on both pixels, which
-   includes a short last line and the pair that ends a long-line discard, a
-   pixel with ``tuser[1]`` discarded in this wait shows that its stream has
-   lost the first line of a frame. The other stream must then drop its next
+   includes a short last line and the pair that ends a long-line discard, each
+   stream's discards in this wait are taken as runs. A run ends with a pixel
+   that carries ``tuser[1]``, and the next run starts after it. A run that
+   holds a pixel with ``tlast`` and without ``tuser[1]``, or a pixel with
+   ``tuser[0]``, before its last pixel is the rest of a frame, and it shows
+   that its stream has lost the first line of that frame. A shorter run, such
+   as a last line sent twice or stray pixels with ``tuser[1]``, is only
+   discarded. A frame of two lines whose first line is lost arrives as a single
+   line that ends with ``tuser[1]`` and is taken as such a run, so the streams
+   then pair one frame apart; a lost first line is followed in frames of three
+   lines or more.
+
+   When a stream has lost a first line, the other stream must drop its next
    frame as well. It discards its next start-of-frame pixel, held or still to
-   come, and the pixels up to its following start of frame, and no pair starts
-   before that. Once both streams have discarded a pixel with ``tuser[1]``,
-   neither owes a drop and their next start-of-frame pixels are paired. Each
-   pixel discarded this way sets ``DISCARD``. One owed frame is remembered per
-   stream, so a stream that loses the starts of two frames before the other has
-   dropped one is not followed. After a frame that ends through ``EARLY_SOF``
-   or ``MARKER_MISMATCH``, and after a core reset, the streams are paired at
-   their next start-of-frame pixels without this rule.
+   come, and the pixels up to the end of that frame, and no pair starts before
+   that. The stream that lost the line holds its next pixel until then, so its
+   ``tready`` may fall, and neither stream is ever more than one frame ahead.
+   Once both streams have passed as many frames, their next start-of-frame
+   pixels are paired. The outcome thus depends only on the pixels of the two
+   streams, not on their relative timing. Each pixel discarded this way sets
+   ``DISCARD``. After a frame that ends through ``EARLY_SOF`` or
+   ``MARKER_MISMATCH``, and after a core reset, the streams are paired at their
+   next start-of-frame pixels without this rule.
 
 Output lines leave in order. A pixel's output beat carries its depth, its final
 label after row propagation, ``tlast`` at column ``W - 1``, ``tuser[0]`` at
@@ -251,9 +262,12 @@ A frame that ends through ``EARLY_SOF`` or ``MARKER_MISMATCH`` is flushed and
 output like any other, with ``tuser[1]`` on the last pixel of its last line. A
 discard to the next start of frame re-pairs the streams at their start-of-frame
 pixels, so a lost line, or an extra line other than the first, affects one
-frame only. A first line sent twice is an early start of frame. A lost first
-line is handled by the drop of the partner frame in step 6 of
-`Normal operation`_.
+frame only. A first line sent twice is an early start of frame. A last line
+sent twice is discarded and affects no frame, and so are stray pixels between
+frames unless one of them carries ``tlast`` without ``tuser[1]`` ahead of one
+with ``tuser[1]``. A lost first line is handled by the drop of the partner
+frame in step 6 of `Normal operation`_, except in a frame of two lines, where
+it cannot be told from a last line sent twice.
 
 Unmatched depth
 ~~~~~~~~~~~~~~~
diff --git a/doc/microarchitecture.rst b/doc/microarchitecture.rst
index cf6733c..6e10807 100644
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -392,7 +392,7 @@ starts on a word boundary.
 
 While no frame is active, ``dea_input`` waits for a start-of-frame pair. Each
 stream discards its head pixel unless it carries ``tuser[0]``, and a pair
-whose pixels both carry it starts the next frame. Three control registers keep
+whose pixels both carry it starts the next frame. Five control registers keep
 the streams level when one of them has lost a first line after a clean frame
 end:
 
@@ -406,24 +406,29 @@ end:
      - The last pair of a frame, taken or ending a long-line discard, with
        ``tuser[1]`` and ``tlast`` on both pixels.
      - The start of a frame, or the core reset.
+   * - ``color_run_whole``, ``depth_run_whole``
+     - A discard of the stream's pixel with ``tlast`` or ``tuser[0]`` and
+       without ``tuser[1]``.
+     - A discard of the stream's pixel with ``tuser[1]``, the last pair of a
+       clean frame end as above, or the core reset.
    * - ``color_lost_start``, ``depth_lost_start``
      - A discard of the stream's pixel with ``tuser[1]`` while
-       ``boundary_known`` is set.
+       ``boundary_known`` and the stream's ``run_whole`` register are set.
      - Both flags at once when both are set, or the core reset.
 
-A stream whose partner's flag is set and whose own flag is clear owes one
-frame. It discards its start-of-frame pixel as well, whether held or still to
-come, and no pair starts while either stream owes. It then discards up to its
-frame end, which sets its own flag and clears both. A frame that ends through
-``EARLY_SOF`` or ``MARKER_MISMATCH`` never sets ``boundary_known``, so the
-plain re-pairing at the next start-of-frame pixels applies after it. The flags
-are registered and act from the clock after the discard. No pair can start in
-the clock of the discard itself, because the discarded pixel is then the head
-of its stream.
-
-Each stream can owe only one frame. When a stream loses the starts of two
-frames before its partner has dropped one, the second loss is not counted and
-the streams pair one frame apart after it.
+A discard of a pixel with ``tuser[1]`` while ``run_whole`` is clear, such as a
+last line sent twice or a stray pixel, sets no flag. A stream whose own flag is
+set discards nothing and holds its head, so it never passes a second frame end
+before its partner has passed the first. A stream whose partner's flag is set
+and whose own flag is clear owes one frame. It discards its start-of-frame
+pixel as well, whether held or still to come, which sets its ``run_whole``
+register, and no pair starts while either stream owes. It then discards up to
+its frame end, which sets its own flag and clears both. A frame that ends
+through ``EARLY_SOF`` or ``MARKER_MISMATCH`` never sets ``boundary_known``, so
+the plain re-pairing at the next start-of-frame pixels applies after it. The
+flags are registered and act from the clock after the discard. No pair can
+start in the clock of the discard itself, because the discarded pixel is then
+the head of its stream.
 
 Note that the centers of the last ``HW`` columns of a line are presented while
 the head is already in the next line (or in bubbles). Their candidates to the
diff --git a/model/dea_model_pkg.sv b/model/dea_model_pkg.sv
index 2f1da62..5ef7003 100644
--- a/model/dea_model_pkg.sv
+++ b/model/dea_model_pkg.sv
@@ -301,6 +301,7 @@ package dea_model_pkg;
     stream_state_t state;
     bit boundary_known;
     bit lost_start[2];
+    bit run_whole[2];
     dea_frame frame;
     int line;
     int frames_started;
@@ -343,6 +344,7 @@ package dea_model_pkg;
       state = WAIT_SOF;
       boundary_known = 0;
       lost_start = '{0, 0};
+      run_whole = '{0, 0};
       frame = null;
       line = 0;
       frames_done = 0;
@@ -390,6 +392,7 @@ package dea_model_pkg;
 
     function void end_frame(bit at_end_marker = 0);
       boundary_known = at_end_marker;
+      run_whole = '{0, 0};
       frame.finish();
       emit();
       total_edges += frame.edge_count;
@@ -427,16 +430,19 @@ package dea_model_pkg;
       return lost_start[1 - stream] && !lost_start[stream];
     endfunction
 
+    // a stream that has lost a start of frame holds its next beat until the other has dropped a frame
     function bit drops(beat_t head, int stream);
-      return !head.user[0] || owes(stream);
+      return !lost_start[stream] && (!head.user[0] || owes(stream));
     endfunction
 
-    // an end of frame discarded after a known boundary marks a lost start of frame, and the other
-    // stream must drop its next frame too. A second loss before that drop is not remembered.
+    // a run of discarded beats that ends with an end of frame after a known boundary, and holds a line
+    // end or a start of frame before it, marks a lost start of frame, and the other stream must drop its
+    // next frame too. A single line or beat up to an end of frame is only discarded.
     function void discard(beat_t head, int stream);
       raise(DISCARD, head.cycle);
       discarded++;
-      if (boundary_known && head.user[1]) lost_start[stream] = 1;
+      if (boundary_known && head.user[1] && run_whole[stream]) lost_start[stream] = 1;
+      run_whole[stream] = !head.user[1] && (run_whole[stream] || head.last || head.user[0]);
       if (lost_start[0] && lost_start[1]) lost_start = '{0, 0};
     endfunction
 
@@ -464,7 +470,7 @@ package dea_model_pkg;
                 dropped = 1;
               end
             end while (dropped);
-            if (color.size() > 0 && depth.size() > 0) begin
+            if (color.size() > 0 && depth.size() > 0 && !lost_start[0] && !lost_start[1]) begin
               boundary_known = 0;
               frame = new(frames_started, half_width, color[0].settings);
               frames_started++;
diff --git a/rtl/dea_input.v b/rtl/dea_input.v
index 3175f59..ad86d89 100644
--- a/rtl/dea_input.v
+++ b/rtl/dea_input.v
@@ -124,10 +124,13 @@ module dea_input #(
     reg [5:0] gap_count;
     reg [4:0] padding_count;
 
-    // lost frame starts while waiting after a clean frame end
+    // lost frame starts while waiting after a clean frame end. a run is
+    // whole when it holds a line end or a start of frame before its end
     reg boundary_known;
     reg color_lost_start;
     reg depth_lost_start;
+    reg color_run_whole;
+    reg depth_run_whole;
 
     wire color_owes_frame = depth_lost_start & ~color_lost_start;
     wire depth_owes_frame = color_lost_start & ~depth_lost_start;
@@ -169,8 +172,8 @@ module dea_input #(
             end
         end else begin
             if (~frame_active) begin
-                color_discard = color_present & (~color_start | color_owes_frame);
-                depth_discard = depth_present & (~depth_start | depth_owes_frame);
+                color_discard = color_present & ~color_lost_start & (~color_start | color_owes_frame);
+                depth_discard = depth_present & ~depth_lost_start & (~depth_start | depth_owes_frame);
                 line_ready = pair_present & pair_both_start & ~color_owes_frame & ~depth_owes_frame;
             end else if (flushing) begin
                 line_ready = 1'b1;
@@ -293,12 +296,14 @@ module dea_input #(
 
     assign wait_sof = ~frame_active;
 
-    // a stream that discards its frame end while both stand at a frame
-    // boundary has lost that frame's start, so the other stream drops its
-    // next frame. once both have passed a frame end they are level again
+    // a stream that discards a whole run up to a frame end while both stand
+    // at a frame boundary has lost that frame's start, so the other stream
+    // drops its next frame, and the stream that lost it holds its next pixel
+    // until then. a single line or pixel up to a frame end is only discarded.
+    // once both have passed a frame end they are level again
     wire clean_end = (take_pair | discard_pair) & ~markers_differ & pair_end;
-    wire color_lost_next = color_lost_start | (boundary_known & color_discard & color_end);
-    wire depth_lost_next = depth_lost_start | (boundary_known & depth_discard & depth_end);
+    wire color_lost_next = color_lost_start | (boundary_known & color_discard & color_end & color_run_whole);
+    wire depth_lost_next = depth_lost_start | (boundary_known & depth_discard & depth_end & depth_run_whole);
 
     always @(posedge clk) begin
         if (core_reset) begin
@@ -315,6 +320,18 @@ module dea_input #(
         end
     end
 
+    always @(posedge clk) begin
+        if (core_reset | clean_end) begin
+            color_run_whole <= 1'b0;
+            depth_run_whole <= 1'b0;
+        end else begin
+            if (color_discard)
+                color_run_whole <= ~color_end & (color_run_whole | color_last | color_start);
+            if (depth_discard)
+                depth_run_whole <= ~depth_end & (depth_run_whole | depth_last | depth_start);
+        end
+    end
+
     // settings of the running frame
     always @(posedge clk) begin
         if (core_reset | start_frame) begin
diff --git a/tb/dea_tb.sv b/tb/dea_tb.sv
index 5f930ba..fc1a380 100644
--- a/tb/dea_tb.sv
+++ b/tb/dea_tb.sv
@@ -1159,6 +1159,7 @@ module dea_tb;
       "errors": begin
         test_errors();
         test_lost_first_line();
+        test_extra_frame_ends();
       end
       "resets": test_resets();
       "registers": test_registers();
@@ -1172,6 +1173,7 @@ module dea_tb;
       "release_1_2": test_release_1_2();
       "edge_distances": test_edge_distances();
       "lost_first_line": test_lost_first_line();
+      "extra_frame_ends": test_extra_frame_ends();
       default: fail("test name", {"no test called ", test_name});
     endcase
     finish_run();
diff --git a/tb/dea_tb_tests.svh b/tb/dea_tb_tests.svh
index eb6c423..d4e43c2 100644
--- a/tb/dea_tb_tests.svh
+++ b/tb/dea_tb_tests.svh
@@ -2335,10 +2335,36 @@
     return -1;
   endfunction
 
-  // Frame 1 of one stream comes without its line 0 and right behind frame 0, so it waits in the input buffer
-  // through the flush. The other stream's frame 1 must then be dropped, and frames 0, 2, 3, 4 and 5 leave in
-  // pairs of their own.
-  task automatic lose_first_line(bit on_color);
+  // Faults at the frame boundary after frame 1 of six numbered frames, each frame judged against its own pair.
+  // LOST_FIRST_LINE: frame 1 of one stream comes without its line 0 and right behind frame 0, so it waits in
+  // the input buffer through the flush. The other stream's frame 1 must then be dropped, and frames 0, 2, 3, 4
+  // and 5 leave in pairs of their own.
+  // LOST_TWO_FIRST_LINES: frames 1 and 2 of one stream come without their line 0. The stream holds frame 2
+  // until the other stream has dropped its frame 1, and then that stream drops its frame 2 too; frames 0, 3, 4
+  // and 5 leave in pairs of their own.
+  // LAST_LINE_TWICE: one stream sends line 5 of frame 1 twice, the copy right behind the first. The copy is
+  // discarded and all six frames leave in pairs of their own.
+  // STRAY_ENDS: 2,000 clocks after the last pixel of frame 1, when its flush has ended, both streams carry the
+  // same two stray pixels with tlast and tuser[1], one stream's 20 clocks after the other's. They are
+  // discarded and all six frames leave in pairs of their own.
+  localparam int LOST_FIRST_LINE = 0;
+  localparam int LAST_LINE_TWICE = 1;
+  localparam int STRAY_ENDS = 2;
+  localparam int LOST_TWO_FIRST_LINES = 3;
+
+  function automatic void add_stray_ends(ref send_t beats[$], input int gap);
+    send_t stray;
+    stray.data = 20'h0_0000;
+    stray.last = 1;
+    stray.user = 2'b10;
+    stray.at_cycle = 0;
+    for (int i = 0; i < 2; i++) begin
+      stray.gap = i == 0 ? gap : 0;
+      beats.push_back(stray);
+    end
+  endfunction
+
+  task automatic boundary_fault(int kind, bit on_color);
     localparam int SPACING = 3000;
     localparam int SIZE = 64 * 6;
     settings_t settings;
@@ -2346,8 +2372,9 @@
     send_t depth[$];
     string name;
     string found;
-    int wanted[5];
+    int wanted[$];
     int frames;
+    string wanted_text;
     int markers_wrong;
     int depth_wrong;
     int labels_wrong;
@@ -2356,8 +2383,19 @@
     bit drained;
     bit [31:0] value;
 
-    name = on_color ? "lost first line on color" : "lost first line on depth";
-    wanted = '{0, 2, 3, 4, 5};
+    case (kind)
+      LOST_FIRST_LINE: name = on_color ? "lost first line on color" : "lost first line on depth";
+      LOST_TWO_FIRST_LINES: name = on_color ? "two lost first lines on color" : "two lost first lines on depth";
+      LAST_LINE_TWICE: name = on_color ? "last line twice on color" : "last line twice on depth";
+      default: name = on_color ? "stray frame ends, color later" : "stray frame ends, depth later";
+    endcase
+    case (kind)
+      LOST_FIRST_LINE: wanted = '{0, 2, 3, 4, 5};
+      LOST_TWO_FIRST_LINES: wanted = '{0, 3, 4, 5};
+      default: wanted = '{0, 1, 2, 3, 4, 5};
+    endcase
+    wanted_text = "";
+    foreach (wanted[k]) wanted_text = {wanted_text, k == 0 ? "" : ", ", $sformatf("%0d", wanted[k])};
     settings = reset_settings();
     settings.width = 64;
     settings.edge_threshold = 60;
@@ -2372,11 +2410,22 @@
     for (int n = 0; n < 6; n++) begin
       numbered.push_back(numbered_scene(n));
       frame_beats(numbered[n], steady(SPACING), color, depth);
-      if (n == 1) begin
+      if ((n == 1 && kind == LOST_FIRST_LINE) || ((n == 1 || n == 2) && kind == LOST_TWO_FIRST_LINES)) begin
         if (on_color) drop_lines(color, 0, 64);
         else drop_lines(depth, 0, 64);
       end
+      if (n == 1 && kind == LAST_LINE_TWICE) begin
+        if (on_color) for (int i = 5 * 64; i < 6 * 64; i++) color.push_back(color[i]);
+        else for (int i = 5 * 64; i < 6 * 64; i++) depth.push_back(depth[i]);
+      end
       push_beats(color, depth);
+      if (n == 1 && kind == STRAY_ENDS) begin
+        send_t color_strays[$];
+        send_t depth_strays[$];
+        add_stray_ends(color_strays, on_color ? 2020 : 2000);
+        add_stray_ends(depth_strays, on_color ? 2000 : 2020);
+        push_beats(color_strays, depth_strays);
+      end
     end
 
     // a stream left with a frame that has no partner never drains
@@ -2402,15 +2451,15 @@
           || recorded[i].user != {line == 5 && column == 63, line == 0 && column == 0})
         markers_wrong++;
     end
-    check({name, ": frames 0, 2, 3, 4, 5 out"}, recorded.size() == 5 * SIZE && markers_wrong == 0,
-          $sformatf("%0d beats out, %0d with markers out of place, expected 5 frames of %0d", recorded.size(),
-                    markers_wrong, SIZE));
+    check({name, ": frames ", wanted_text, " out"}, recorded.size() == wanted.size() * SIZE && markers_wrong == 0,
+          $sformatf("%0d beats out, %0d with markers out of place, expected %0d frames of %0d", recorded.size(),
+                    markers_wrong, wanted.size(), SIZE));
 
     depth_wrong = 0;
     labels_wrong = 0;
     crossed = 0;
     found = "";
-    for (int k = 0; k < frames && k < 5; k++) begin
+    for (int k = 0; k < frames && k < wanted.size(); k++) begin
       int labels[];
       int depth_number;
       int color_number;
@@ -2426,9 +2475,9 @@
       if (!same) labels_wrong++;
     end
     $display("%s: %0d frames out, from%s", name, frames, found == "" ? " none" : found);
-    check({name, ": depth of frames 0, 2, 3, 4, 5"}, frames >= 5 && depth_wrong == 0,
+    check({name, ": depth of frames ", wanted_text}, frames >= wanted.size() && depth_wrong == 0,
           $sformatf("%0d of %0d frames out carry other depth, frames out from%s", depth_wrong, frames, found));
-    check({name, ": labels of color n on depth n"}, frames >= 5 && labels_wrong == 0,
+    check({name, ": labels of color n on depth n"}, frames >= wanted.size() && labels_wrong == 0,
           $sformatf("%0d of %0d frames out differ from the model's labels of color n on depth n", labels_wrong,
                     frames));
     check({name, ": nothing paired across frames"}, drained && crossed == 0,
@@ -2450,9 +2499,21 @@
   endtask
 
   task automatic test_lost_first_line();
-    watchdog_limit = cycle + 150000;
+    watchdog_limit = cycle + 300000;
+    latency_mode = 0;
+    ready_mode = 0;
+    boundary_fault(LOST_FIRST_LINE, 0);
+    boundary_fault(LOST_FIRST_LINE, 1);
+    boundary_fault(LOST_TWO_FIRST_LINES, 0);
+    boundary_fault(LOST_TWO_FIRST_LINES, 1);
+  endtask
+
+  task automatic test_extra_frame_ends();
+    watchdog_limit = cycle + 300000;
     latency_mode = 0;
     ready_mode = 0;
-    lose_first_line(0);
-    lose_first_line(1);
+    boundary_fault(LAST_LINE_TWICE, 0);
+    boundary_fault(LAST_LINE_TWICE, 1);
+    boundary_fault(STRAY_ENDS, 0);
+    boundary_fault(STRAY_ENDS, 1);
   endtask
diff --git a/tests/cases/model_cases.txt b/tests/cases/model_cases.txt
index f194f40..e70bb74 100644
--- a/tests/cases/model_cases.txt
+++ b/tests/cases/model_cases.txt
@@ -778,14 +778,14 @@ expect 12
 flags 20
 end
 
-# frame 0 ends normally. depth has lost line 0 of frame 1, discards its line 1 up to the end of frame
-# (4 beats) and holds its start of frame 2. color owes the partner frame and discards all of its frame 1,
-# start of frame included (8 beats). color 2 pairs with depth 2 and color 3 with depth 3, and DISCARD is
-# the only flag
+# frame 0 ends normally. depth has lost line 0 of frame 1, discards its lines 1 and 2 up to the end of
+# frame (8 beats, a line end before the end of frame) and holds its start of frame 2. color owes the partner
+# frame and discards all of its frame 1, start of frame included (12 beats). color 2 pairs with depth 2 and
+# color 3 with depth 3, and DISCARD is the only flag
 stream lost_first_line
 half_width 2
 settings 4 8191 16 16 64
-color 32
+color 36
 0 0 0 1
 0 0 0 0
 0 0 0 0
@@ -801,6 +801,10 @@ color 32
 0 0 0 0
 0 0 0 0
 0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
 0 0 1 2
 0 0 0 1
 0 0 0 0
@@ -818,7 +822,7 @@ color 32
 0 0 0 0
 0 0 0 0
 0 0 1 2
-depth 28
+depth 32
 10 1 0 1
 11 1 0 0
 12 1 0 0
@@ -830,7 +834,11 @@ depth 28
 120 0 0 0
 121 0 0 0
 122 0 0 0
-123 0 1 2
+123 0 1 0
+130 0 0 0
+131 0 0 0
+132 0 0 0
+133 0 1 2
 210 0 0 1
 211 0 0 0
 212 0 0 0
@@ -875,12 +883,12 @@ expect 24
 flags 16
 end
 
-# the streams swapped. color has lost line 0 of frame 1 and discards its line 1 (4 beats), depth
-# discards its start of frame 1 and the rest of that frame (8 beats), and color 2 pairs with depth 2
+# the streams swapped. color has lost line 0 of frame 1 and discards its lines 1 and 2 (8 beats), depth
+# discards its start of frame 1 and the rest of that frame (12 beats), and color 2 pairs with depth 2
 stream lost_first_line_color
 half_width 2
 settings 4 8191 16 16 64
-color 12
+color 16
 0 0 0 1
 0 0 0 0
 0 0 0 0
@@ -888,12 +896,16 @@ color 12
 0 0 0 0
 0 0 0 0
 0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
 0 0 1 2
 0 0 0 1
 0 0 0 0
 0 0 0 0
 0 0 1 2
-depth 16
+depth 20
 10 0 0 1
 11 0 0 0
 12 0 0 0
@@ -905,7 +917,11 @@ depth 16
 120 1 0 0
 121 1 0 0
 122 1 0 0
-123 1 1 2
+123 1 1 0
+130 1 0 0
+131 1 0 0
+132 1 0 0
+133 1 1 2
 210 0 0 1
 211 1 0 0
 212 0 0 0
@@ -921,3 +937,181 @@ expect 8
 213 1 1 2
 flags 16
 end
+
+# color has lost line 0 of frames 1 and 2. It discards lines 1 and 2 of frame 1 (8 beats) and holds its
+# next beat until depth has dropped its frame 1 (12 beats); it then discards lines 1 and 2 of frame 2
+# (8 beats), depth drops its frame 2 (12 beats), and color 3 pairs with depth 3
+stream two_lost_first_lines
+half_width 2
+settings 4 8191 16 16 64
+color 24
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 2
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 2
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 2
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 2
+depth 32
+10 0 0 1
+11 0 0 0
+12 0 0 0
+13 0 1 2
+110 1 0 1
+111 1 0 0
+112 1 0 0
+113 1 1 0
+120 1 0 0
+121 1 0 0
+122 1 0 0
+123 1 1 0
+130 1 0 0
+131 1 0 0
+132 1 0 0
+133 1 1 2
+210 0 0 1
+211 0 0 0
+212 0 0 0
+213 0 1 0
+220 0 0 0
+221 0 0 0
+222 0 0 0
+223 0 1 0
+230 0 0 0
+231 0 0 0
+232 0 0 0
+233 0 1 2
+310 0 0 1
+311 1 0 0
+312 0 0 0
+313 1 1 2
+expect 8
+10 0 0 1
+11 0 0 0
+12 0 0 0
+13 0 1 2
+310 0 0 1
+311 1 0 0
+312 0 0 0
+313 1 1 2
+flags 16
+end
+
+# depth sends the last line of frame 0 twice. The copy is a single line up to an end of frame, so it is
+# discarded (4 beats) and nothing is dropped: color 1 pairs with depth 1
+stream last_line_twice
+half_width 2
+settings 4 8191 16 16 64
+color 16
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 2
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 0
+0 0 0 0
+0 0 0 0
+0 0 0 0
+0 0 1 2
+depth 20
+10 1 0 1
+11 1 0 0
+12 0 0 0
+13 0 1 0
+20 1 0 0
+21 1 0 0
+22 0 0 0
+23 0 1 2
+20 1 0 0
+21 1 0 0
+22 0 0 0
+23 0 1 2
+110 0 0 1
+111 1 0 0
+112 0 0 0
+113 1 1 0
+120 0 0 0
+121 1 0 0
+122 0 0 0
+123 1 1 2
+expect 16
+10 1 0 1
+11 1 0 0
+12 0 0 0
+13 0 1 0
+20 1 0 0
+21 1 0 0
+22 0 0 0
+23 0 1 2
+110 0 0 1
+111 1 0 0
+112 0 0 0
+113 1 1 0
+120 0 0 0
+121 1 0 0
+122 0 0 0
+123 1 1 2
+flags 16
+end
+
+# both streams carry two stray beats with tlast and tuser[1] between frames 0 and 1. Each is a run of one
+# beat up to an end of frame, so all four are discarded and nothing is dropped: color 1 pairs with depth 1
+stream stray_frame_ends
+half_width 2
+settings 4 8191 16 16 64
+color 10
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 2
+0 0 1 2
+0 0 1 2
+0 0 0 1
+0 0 0 0
+0 0 0 0
+0 0 1 2
+depth 10
+10 1 0 1
+11 1 0 0
+12 0 0 0
+13 0 1 2
+0 0 1 2
+0 0 1 2
+110 0 0 1
+111 1 0 0
+112 0 0 0
+113 1 1 2
+expect 8
+10 1 0 1
+11 1 0 0
+12 0 0 0
+13 0 1 2
+110 0 0 1
+111 1 0 0
+112 0 0 0
+113 1 1 2
+flags 16
+end
