diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,10 +60,11 @@
       "+test=errors +seed=5",
       "+test=resets +seed=6",
       "+test=registers +seed=7",
-      "+test=model +cases=build/eco/source/tests/cases/model_cases.txt",
+      "+test=model +cases=build/1g25/metal/source/tests/cases/model_cases.txt",
       "+test=stalls +seed=8",
       "+test=candidates +seed=9",
-      "+test=release_1_1 +seed=10"
+      "+test=release_1_1 +seed=10",
+      "+test=release_1_2 +seed=11"
     ]
   },
   "spec": "doc/interface.rst",
diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -12,24 +12,33 @@
 Releases
 --------
 
-This page specifies release 1.1. Release 1.0 differs in two rules only, each
-marked where it stands:
+This page specifies release 1.2. Releases 1.0 and 1.1 differ in the rules
+below only, each marked where it stands:
 
 .. list-table::
    :header-rows: 1
 
    * - Rule
      - Release 1.0
-     - From release 1.1
+     - Release 1.1
+     - Release 1.2
    * - Label 3 at row propagation
      - Carried like 0 and 1.
-     - Unknown, like 2: filled from the left neighbour.
+     - Unknown, like 2. Filled from the left neighbour.
+     - As in release 1.1.
    * - Address 0x20
-     - Unlisted: SLVERR, reads 0, writes change nothing.
-     - ``VERSION``, read-only, 0x00000101; OKAY.
-
-Software tells the releases apart by a read of 0x20: OKAY with 0x00000101 is
-release 1.1, SLVERR is release 1.0.
+     - Unlisted. SLVERR, reads 0, writes change nothing.
+     - ``VERSION``, read-only, 0x00000101, answered OKAY.
+     - ``VERSION``, read-only, 0x00000102, answered OKAY.
+   * - ``ERROR`` bit 5
+     - Reserved, reads 0.
+     - Reserved, reads 0.
+     - ``UNMATCHED``, set by a depth pixel with label 3.
+
+Software tells the releases apart by a read of 0x20. OKAY with 0x00000102 is
+release 1.2, OKAY with 0x00000101 is release 1.1, and SLVERR is release 1.0.
+Bit 5 of ``ERROR`` reads 0 in releases 1.0 and 1.1 whatever the depth stream
+carries, so software must check ``VERSION`` before it relies on ``UNMATCHED``.
 
 Clocks and domains
 ------------------
@@ -141,8 +150,9 @@
      - Unknown. Filled from the left neighbour at the output (row propagation).
    * - 3
      - No depth match, from the depth engine's higher-resolution stereo mode.
-       From release 1.1 unknown at row propagation, like 2; in release 1.0
-       carried like 0 and 1. The snap copies it like any other label.
+       From release 1.1 unknown at row propagation, like 2. In release 1.0
+       carried like 0 and 1. The snap copies it like any other label. From
+       release 1.2 it also sets ``UNMATCHED`` (see `Unmatched depth`_).
 
 Frames and streams
 ------------------
@@ -226,6 +236,26 @@
 discard to the next start of frame re-pairs the streams at their start-of-frame
 pixels, so a lost or extra line upstream affects one frame only.
 
+Unmatched depth
+~~~~~~~~~~~~~~~
+
+From release 1.2 the ``UNMATCHED`` flag (``ERROR`` bit 5) records that the
+depth stream carried label 3. Every depth pixel with label 3 that is accepted
+at the depth input sets it, whether the pixel is then taken into a frame, held
+for a start of frame or discarded. A pixel is accepted at a rising edge of
+``clk`` at which ``depth_tvalid`` and ``depth_tready`` are both high, and the
+flag is set at the next rising edge of ``clk``. The flag changes nothing else.
+The pixel is paired, labelled and output as in release 1.1, and the color
+stream plays no part.
+
+``UNMATCHED`` is sticky and follows the rules of bits 0 to 4. A write of 1 to
+bit 5 clears it, and a write of 0 leaves it unchanged. When the flag is set at
+the ``clk`` edge at which the clear takes effect, the bit stays set. For a
+write taken at ``clk`` edge ``T``, this holds for a pixel accepted at edge
+``T + 2``, and a pixel accepted at edge ``T + 1`` is cleared. A core reset
+clears the flag, and it reads 0 while the core is in reset. A slave reset never
+clears it.
+
 Algorithm
 ---------
 
@@ -409,17 +439,28 @@
      - RW1C
      - 0
      - [0] ``SHORT_LINE``, [1] ``LONG_LINE``, [2] ``MARKER_MISMATCH``,
-       [3] ``EARLY_SOF``, [4] ``DISCARD``. Writing 1 to a bit clears it.
+       [3] ``EARLY_SOF``, [4] ``DISCARD``, [5] ``UNMATCHED``. Writing 1 to a
+       bit clears it at the third rising edge of ``clk`` after the write is
+       taken. Bits 0 to 4 are set by the errors of `Errors`_, and bit 5 by an
+       accepted depth pixel with label 3 (`Unmatched depth`_). Bit 5 is from
+       release 1.2 and is reserved in earlier releases.
    * - 0x20
      - ``VERSION``
      - RO
-     - 0x00000101
-     - [15:8] major release 1, [7:0] minor release 1. From release 1.1; in
-       release 1.0 the address is unlisted and answers SLVERR.
+     - 0x00000102
+     - [15:8] major release 1, [7:0] minor release 2. Release 1.1 reads
+       0x00000101. In release 1.0 the address is unlisted and answers SLVERR.
 
 ``STATUS`` and ``ERROR`` are kept in the ``clk`` domain and read as levels.
 ``WAIT_SOF`` is 1 after a core reset until the first frame starts.
 
+A write is taken at the rising edge of ``s_axi_aclk`` at which the later of its
+address and data handshakes completes, or at which both complete together.
+Edges are counted on ``clk`` from that edge, which is also a rising edge of
+``clk``. The clear of an ``ERROR`` write therefore takes effect half an
+``s_axi_aclk`` cycle after the next rising edge of ``s_axi_aclk``, before the
+write response can be accepted.
+
 Where requests meet
 ~~~~~~~~~~~~~~~~~~~
 
@@ -428,9 +469,10 @@
 
    * - Case
      - Outcome
-   * - An error event and a write of 1 to its bit of ``ERROR`` in the same
-       ``clk`` cycle
-     - The bit stays set: the event wins.
+   * - An event of any ``ERROR`` bit, 0 to 5, that sets the bit at the
+       ``clk`` edge at which a write of 1 to that bit takes effect
+     - The bit stays set. The event wins. A bit set at an earlier edge is
+       cleared.
    * - A read of a register and a write to it accepted in the same cycle
      - The read returns the old or the new value. The order is free.
    * - A write to a setting while a frame runs
@@ -482,15 +524,19 @@
 by the reset. The first access after the readys rise is served normally.
 
 A core reset (``rst_n`` alone) clears the input buffers, the frame in flight,
-the output stream, ``STATUS`` and ``ERROR``, and returns the unit to the
-discard after reset. The row memories are not cleared. Register settings are
-kept. A register read accepted from edge 2 of a core reset until its release
-returns ``STATUS`` and ``ERROR`` as 0. A write of ``ERROR`` during a core reset has no effect.
-
-A slave reset (``s_axi_aresetn`` alone) returns every register to its reset
-value and drops any access in flight. The core keeps running, and a running
-frame keeps its copied settings. No command reaches the core because of a
-reset of either domain: a write-one-to-clear is issued only by a write.
+the output stream, ``STATUS`` and every ``ERROR`` flag (bits 0 to 5,
+``UNMATCHED`` included), and returns the unit to the discard after reset. The
+row memories are not cleared. Register settings are kept. A register read
+accepted from edge 2 of a core reset until its release returns ``STATUS`` and
+all of ``ERROR`` as 0. A write of ``ERROR`` during a core reset has no effect
+on any of its bits.
+
+A slave reset (``s_axi_aresetn`` alone) returns the settings to their reset
+values and drops any access in flight. The core keeps running, and a running
+frame keeps its copied settings. A slave reset never clears an ``ERROR`` flag
+(bits 0 to 5), and events that occur during it still set their flags. No
+command reaches the core because of a reset of either domain, since a
+write-one-to-clear is issued only by a write.
 
 Timing at the ports
 -------------------
diff -ru a/model/dea_model_pkg.sv b/model/dea_model_pkg.sv
--- a/model/dea_model_pkg.sv
+++ b/model/dea_model_pkg.sv
@@ -7,9 +7,10 @@
   localparam int MARKER_MISMATCH = 2;
   localparam int EARLY_SOF = 3;
   localparam int DISCARD = 4;
+  localparam int UNMATCHED = 5;
 
   // VERSION register, major and minor release
-  localparam bit [31:0] RELEASE_VERSION = 32'h0000_0101;
+  localparam bit [31:0] RELEASE_VERSION = 32'h0000_0102;
 
   typedef struct packed {
     int width;
@@ -301,10 +302,10 @@
     int line;
     int frames_started;
     int frames_done;
-    bit [4:0] flags;
-    int event_count[5];
-    bit event_parity[5][2];
-    longint last_event_cycle[5];
+    bit [5:0] flags;
+    int event_count[6];
+    bit event_parity[6][2];
+    longint last_event_cycle[6];
     expected_t expected[$];
     int emitted_lines;
     int discarded;
@@ -323,7 +324,7 @@
         total_border[i] = 0;
         for (int k = 0; k < 33; k++) total_chosen[i][k] = 0;
       end
-      for (int i = 0; i < 5; i++) begin
+      for (int i = 0; i < 6; i++) begin
         event_count[i] = 0;
         last_event_cycle[i] = -1;
         event_parity[i][0] = 0;
@@ -343,7 +344,7 @@
       flags = 0;
     endfunction
 
-    function void clear_flags(bit [4:0] mask);
+    function void clear_flags(bit [5:0] mask);
       flags &= ~mask;
     endfunction
 
@@ -351,7 +352,9 @@
       color.push_back(beat);
     endfunction
 
+    // label 3 raises UNMATCHED as the pixel is accepted, in a frame or not
     function void push_depth(beat_t beat);
+      if (beat.data[11:10] == 2'd3) raise(UNMATCHED, beat.cycle);
       depth.push_back(beat);
     endfunction
 
@@ -360,7 +363,7 @@
       event_count[flag]++;
       event_parity[flag][cycle % 2] = 1;
       last_event_cycle[flag] = cycle;
-      if (frame != null && flag != DISCARD) frame.error_seen = 1;
+      if (frame != null && flag != DISCARD && flag != UNMATCHED) frame.error_seen = 1;
     endfunction
 
     function longint later(beat_t first, beat_t second);
diff -ru a/rtl/dea.v b/rtl/dea.v
--- a/rtl/dea.v
+++ b/rtl/dea.v
@@ -69,6 +69,7 @@
     wire wait_sof;
     wire [7:0] frame_count;
     wire [4:0] error_event;
+    wire unmatched_event;
 
     // head of the core
     wire core_reset;
@@ -150,7 +151,8 @@
         .frame_active(frame_active),
         .wait_sof(wait_sof),
         .frame_count(frame_count),
-        .error_event(error_event)
+        .error_event(error_event),
+        .unmatched_event(unmatched_event)
     );
 
     dea_input #(
@@ -193,7 +195,8 @@
         .frame_active(frame_active),
         .wait_sof(wait_sof),
         .frame_count(frame_count),
-        .error_event(error_event)
+        .error_event(error_event),
+        .unmatched_event(unmatched_event)
     );
 
     dea_window #(
diff -ru a/rtl/dea_input.v b/rtl/dea_input.v
--- a/rtl/dea_input.v
+++ b/rtl/dea_input.v
@@ -37,7 +37,8 @@
     output reg frame_active,
     output wire wait_sof,
     output reg [7:0] frame_count,
-    output reg [4:0] error_event
+    output reg [4:0] error_event,
+    output wire unmatched_event
 );
 
     localparam LABEL_DELAY = 11;
@@ -77,6 +78,10 @@
             depth_pin_word <= {depth_tuser, depth_tlast, depth_tdata};
     end
 
+    // label 3 on an accepted depth pixel. it is taken from the pin register,
+    // not the ports, to keep it off the critical input path
+    assign unmatched_event = depth_pin_valid & (depth_pin_word[11:10] == 2'd3);
+
     // buffer heads, taken from the pin register while a buffer is empty
     reg [22:0] color_entry [0:BUFFER_DEPTH-1];
     reg [1:0] color_write;
diff -ru a/rtl/dea_registers.v b/rtl/dea_registers.v
--- a/rtl/dea_registers.v
+++ b/rtl/dea_registers.v
@@ -30,7 +30,8 @@
     input  wire        frame_active,
     input  wire        wait_sof,
     input  wire [7:0]  frame_count,
-    input  wire [4:0]  error_event
+    input  wire [4:0]  error_event,
+    input  wire        unmatched_event
 );
 
     localparam [2:0] ID = 3'd0;
@@ -45,9 +46,9 @@
     localparam [7:0]  HALF_WIDTH_FIELD = HALF_WIDTH[7:0];
     localparam [31:0] ID_VALUE = {24'h444541, HALF_WIDTH_FIELD};
 
-    // read-only release register after the eight settings, major 1, minor 1
+    // read-only release register after the eight settings, major 1, minor 2
     localparam [7:0]  VERSION_ADDRESS = 8'h20;
-    localparam [31:0] VERSION_VALUE = 32'h00000101;
+    localparam [31:0] VERSION_VALUE = 32'h00000102;
 
     // slave reset: pin register, then the register the logic uses. the readys
     // also take the pin register so that they fall at edge 1, and clears stay
@@ -164,30 +165,31 @@
     assign s_axi_bresp = {write_error, 1'b0};
 
     // error clears cross to clk as one toggle per bit
-    reg [4:0] clear_toggle;
+    reg [5:0] clear_toggle;
 
     always @(posedge s_axi_aclk) begin
         if (slave_reset)
-            clear_toggle <= 5'd0;
+            clear_toggle <= 6'd0;
         else if (write_setting && write_register == ERROR)
-            clear_toggle <= clear_toggle ^ masked_data[4:0];
+            clear_toggle <= clear_toggle ^ masked_data[5:0];
     end
 
     // error flags on clk. the history follows the toggles in every cycle, and
     // while either domain is in reset a change is taken without a clear, so a
     // reset never clears a flag. an event wins over a clear.
-    reg  [4:0] clear_seen;
-    reg  [4:0] error_flags;
-    wire [4:0] clear = (clear_toggle ^ clear_seen) & {5{~slave_reset_held}};
+    reg  [5:0] clear_seen;
+    reg  [5:0] error_flags;
+    wire [5:0] flag_event = {unmatched_event, error_event};
+    wire [5:0] clear = (clear_toggle ^ clear_seen) & {6{~slave_reset_held}};
 
     always @(posedge clk)
         clear_seen <= clear_toggle;
 
     always @(posedge clk) begin
         if (core_reset)
-            error_flags <= 5'd0;
+            error_flags <= 6'd0;
         else
-            error_flags <= error_event | (error_flags & ~clear);
+            error_flags <= flag_event | (error_flags & ~clear);
     end
 
     // read channel
@@ -223,7 +225,7 @@
     wire        read_version = read_address == VERSION_ADDRESS;
     wire [2:0]  read_register = read_address[4:2];
     wire [31:0] status = core_reset ? 32'd0 : {16'd0, frame_count, 6'd0, wait_sof, frame_active};
-    wire [31:0] errors = core_reset ? 32'd0 : {27'd0, error_flags};
+    wire [31:0] errors = core_reset ? 32'd0 : {26'd0, error_flags};
     reg  [31:0] read_value;
 
     always @(*) begin
diff -ru a/tb/dea_tb.sv b/tb/dea_tb.sv
--- a/tb/dea_tb.sv
+++ b/tb/dea_tb.sv
@@ -1032,18 +1032,18 @@
   endtask
 
   // error flags that a racing clear may or may not have reached
-  bit [4:0] flags_uncertain;
+  bit [5:0] flags_uncertain;
 
   task automatic check_error_register(string name);
     bit [31:0] value;
     read_register(ADDR_ERROR, value);
-    check(name, ((value[4:0] ^ model.flags) & ~flags_uncertain) == 0 && value[31:5] == 0,
+    check(name, ((value[5:0] ^ model.flags) & ~flags_uncertain) == 0 && value[31:6] == 0,
           $sformatf("ERROR read 0x%02h, expected 0x%02h (bits 0x%02h free)", value, model.flags, flags_uncertain));
-    model.flags = (model.flags & ~flags_uncertain) | (value[4:0] & flags_uncertain);
+    model.flags = (model.flags & ~flags_uncertain) | (value[5:0] & flags_uncertain);
     flags_uncertain = 0;
   endtask
 
-  task automatic clear_errors(bit [4:0] mask);
+  task automatic clear_errors(bit [5:0] mask);
     write_register(ADDR_ERROR, 32'(mask));
     model.clear_flags(mask);
   endtask
@@ -1081,18 +1081,20 @@
     check_error_register("error flags");
   endtask
 
-  // called on a clk edge, so the pin samples the reset low at the next length edges
+  // Called on a clk edge, so the pin samples the reset low at the next length edges. The resets change at a
+  // falling edge, because one simulator runs a nonblocking assignment in a task called from an initial block
+  // as a blocking one, which raced the pin register at the rising edge and took one edge off the reset.
   task automatic reset_core(int length);
-    rst_n <= 0;
+    @(negedge clk) rst_n = 0;
     repeat (length) @(posedge clk);
-    rst_n <= 1;
+    @(negedge clk) rst_n = 1;
   endtask
 
   // called on an s_axi_aclk edge
   task automatic reset_slave(int length);
-    s_axi_aresetn <= 0;
+    @(negedge clk) s_axi_aresetn = 0;
     repeat (length) @(posedge s_axi_aclk);
-    s_axi_aresetn <= 1;
+    @(negedge clk) s_axi_aresetn = 1;
   endtask
 
   // kind 0 is the core, 1 the slave and 2 both. The slave reset waits for the next s_axi_aclk edge.
@@ -1157,6 +1159,7 @@
       "stalls": test_stalls();
       "candidates": test_candidates();
       "release_1_1": test_release_1_1();
+      "release_1_2": test_release_1_2();
       default: fail("test name", {"no test called ", test_name});
     endcase
     finish_run();
diff -ru a/tb/dea_tb_tests.svh b/tb/dea_tb_tests.svh
--- a/tb/dea_tb_tests.svh
+++ b/tb/dea_tb_tests.svh
@@ -22,9 +22,9 @@
                + model.total_border[3], model.total_border[0], model.total_border[1], model.total_border[2],
                model.total_border[3], $sformatf("%0d ties, %0d overlapping writes", model.total_ties,
                                                 model.total_overlaps));
-      $display("coverage: error events SHORT_LINE %0d, LONG_LINE %0d, MARKER_MISMATCH %0d, EARLY_SOF %0d, DISCARD %0d",
+      $display("coverage: error events SHORT_LINE %0d, LONG_LINE %0d, MARKER_MISMATCH %0d, EARLY_SOF %0d, %s",
                model.event_count[0], model.event_count[1], model.event_count[2], model.event_count[3],
-               model.event_count[4]);
+               $sformatf("DISCARD %0d, UNMATCHED %0d", model.event_count[4], model.event_count[5]));
       if (latency_checked > 0)
         $display("coverage: %0d pixels held to the latency bound, worst %0d clocks of %0d", latency_checked,
                  latency_worst, LATENCY_BOUND);
@@ -195,7 +195,7 @@
           differ++;
         end
       end
-    if (case_model.flags != 5'(flags)) begin
+    if (case_model.flags != 6'(flags)) begin
       $display("model case %s: flags 0x%02h, hand-worked 0x%02h", name, case_model.flags, flags);
       differ++;
     end
@@ -979,7 +979,7 @@
     scene_beats(64, 2, 200, next_color, next_depth);
     push_beats(next_color, next_depth);
     quiesce("every flag");
-    check("all five flags raised", model.flags == 5'h1F, $sformatf("model flags 0x%02h", model.flags));
+    check("all five flags raised", model.flags[4:0] == 5'h1F, $sformatf("model flags 0x%02h", model.flags));
   endtask
 
   task automatic test_resets();
@@ -1714,3 +1714,373 @@
     check("label 3 frames ended", model.frames_done == first + 4,
           $sformatf("%0d frames ended, expected 4", model.frames_done - first));
   endtask
+
+  // release 1.2: UNMATCHED and VERSION
+  localparam bit [31:0] VERSION_1_2 = 32'h0000_0102;
+
+  // an ERROR write clears at this clk edge after its handshake
+  localparam int CLEAR_EDGE = 3;
+
+  // Every color pixel carries ones in bits 11:10, where the depth beat has its label, so a flag taken from the
+  // wrong stream shows.
+  function automatic dea_scene matched_scene(int label);
+    dea_scene scene;
+    scene = blank_scene(64, 2);
+    foreach (scene.label[i]) begin
+      scene.label[i] = label >= 0 ? label : random.range(0, 2);
+      scene.depth[i] = random.chance(20) ? 1023 : random.range(0, 1023);
+      scene.luma[i] = random.range(0, 1023);
+      scene.chroma[i] = 1023;
+    end
+    return scene;
+  endfunction
+
+  // a depth pixel alone, discarded while the unit waits for a start of frame
+  function automatic send_t depth_pixel(int label);
+    send_t beat;
+    beat = junk_beat(0);
+    beat.data = {8'b0, 2'(label), 10'(random.range(0, 1023))};
+    return beat;
+  endfunction
+
+  task automatic check_unmatched(string name, bit wanted);
+    bit [31:0] value;
+    read_register(ADDR_ERROR, value);
+    check(name, value[UNMATCHED] == wanted, $sformatf("ERROR read 0x%02h, UNMATCHED should be %0d", value, wanted));
+    check("ERROR bits beside UNMATCHED", value[4:0] == model.flags[4:0] && value[31:6] == 0,
+          $sformatf("%s: ERROR read 0x%02h, expected 0x%02h in bits 4 to 0 and 0 above bit 5", name, value,
+                    model.flags[4:0]));
+    check("UNMATCHED in the model", model.flags[UNMATCHED] == wanted,
+          $sformatf("%s: the model holds UNMATCHED %0d", name, model.flags[UNMATCHED]));
+  endtask
+
+  task automatic raise_unmatched();
+    depth_plan.push_back(depth_pixel(3));
+    wait_sources_idle();
+    wait_cycles(20);
+  endtask
+
+  // cases 0 to 3 carry labels 0 to 2 only, cases 4 to 6 a single pixel with label 3
+  task automatic unmatched_case(int number);
+    dea_scene scene;
+    string name;
+    bit wanted;
+    wanted = number >= 4;
+    case (number)
+      0, 1, 2: begin
+        name = $sformatf("UNMATCHED not set by label %0d", number);
+        depth_plan.push_back(depth_pixel(number));
+        scene = matched_scene(number);
+      end
+      3: begin
+        name = "UNMATCHED not set by labels 0 to 2 mixed";
+        scene = matched_scene(-1);
+      end
+      4: begin
+        name = "UNMATCHED set by one pixel with label 3 in a frame";
+        scene = matched_scene(-1);
+        scene.label[64 + random.range(0, 63)] = 3;
+      end
+      5: begin
+        name = "UNMATCHED set by label 3 on the start-of-frame pixel";
+        scene = matched_scene(-1);
+        scene.label[0] = 3;
+      end
+      default: begin
+        name = "UNMATCHED set by a discarded pixel with label 3";
+        depth_plan.push_back(depth_pixel(3));
+        scene = matched_scene(-1);
+      end
+    endcase
+    queue_frame(scene, steady(20));
+    quiesce(name);
+    check_unmatched(name, wanted);
+    clear_errors(6'h3F);
+  endtask
+
+  // Label 3 is put on the waiting depth beat while the next frame is held back by the flush, and taken off
+  // again at a falling edge before ready can rise, so the unit never accepts it.
+  task automatic offer_unaccepted_label();
+    bit [11:0] held;
+    int stalled;
+    queue_frame(matched_scene(-1), steady(20));
+    queue_frame(matched_scene(-1), steady(0));
+    do @(negedge clk);
+    while (depth_sofs < sofs_queued || depth_tvalid !== 1'b1 || depth_tready !== 1'b0);
+    held = depth_tdata;
+    depth_tdata = {2'd3, held[9:0]};
+    stalled = 0;
+    do begin
+      @(negedge clk);
+      stalled++;
+    end while (depth_tready === 1'b0 && stalled < 40);
+    depth_tdata = held;
+    check("label 3 offered while depth_tready is low", stalled >= 8,
+          $sformatf("depth_tready rose %0d clocks after the label went on the pins", stalled));
+    quiesce("label 3 not accepted");
+    check_unmatched("UNMATCHED not set by label 3 without ready", 0);
+
+    depth_tdata = {2'd3, 10'd0};
+    wait_cycles(40);
+    check_unmatched("UNMATCHED not set by label 3 without valid", 0);
+  endtask
+
+  // UNMATCHED racing its clear, at every offset around the write on both clk phases
+  task automatic unmatched_sweep();
+    int outcome[int];
+    int last_clear;
+    int first_set;
+    bit kept_even;
+    bit kept_odd;
+
+    for (int offset = -12; offset <= 12; offset++) begin
+      axi_command_t command;
+      axi_result_t result;
+      send_t beat;
+      bit [31:0] value;
+      longint start;
+      int delta;
+      wait_cycles(40);
+      wait_for_parity(0);
+      start = cycle + 24;
+      command = new_command(1, ADDR_ERROR, 32'(1 << UNMATCHED), 4'hF);
+      command.not_before = start;
+      write_queue.push_back(command);
+      beat = depth_pixel(3);
+      beat.at_cycle = start + offset;
+      depth_plan.push_back(beat);
+      wait_write(command.id, result);
+      wait_sources_idle();
+      wait_cycles(60);
+      read_register(ADDR_ERROR, value);
+      delta = int'(model.last_event_cycle[UNMATCHED] - (result.address_cycle > result.data_cycle
+                                                       ? result.address_cycle : result.data_cycle));
+      outcome[delta] = value[UNMATCHED];
+      check("ERROR bits beside a racing UNMATCHED clear", value[4:0] == model.flags[4:0] && value[31:6] == 0,
+            $sformatf("ERROR 0x%02h, expected 0x%02h in bits 4 to 0", value, model.flags[4:0]));
+      clear_errors(6'h3F);
+    end
+
+    last_clear = -1000;
+    first_set = 1000;
+    kept_even = 0;
+    kept_odd = 0;
+    for (int delta = -64; delta <= 64; delta++)
+      if (outcome.exists(delta)) begin
+        if (!outcome[delta]) last_clear = delta;
+        else begin
+          if (first_set == 1000) first_set = delta;
+          if (delta % 2 == 0) kept_even = 1;
+          else kept_odd = 1;
+        end
+      end
+    $display("UNMATCHED sweep: pixels taken from %0d clocks after the clear keep the flag, up to %0d are cleared",
+             first_set, last_clear);
+    check("UNMATCHED and its clear in the same clk cycle keep the flag",
+          last_clear != -1000 && first_set == last_clear + 1 && kept_even && kept_odd && first_set == CLEAR_EDGE - 1,
+          $sformatf("%s, kept on even %0d, odd %0d, expected first kept %0d", $sformatf(
+                    "outcome by pixel-to-clear offset: last cleared %0d, first kept %0d", last_clear, first_set),
+                    kept_even, kept_odd, CLEAR_EDGE - 1));
+    foreach (outcome[delta])
+      check("UNMATCHED racing its clear by pixel-to-handshake offset", outcome[delta] == (delta + 1 >= CLEAR_EDGE),
+            $sformatf("pixel taken %0d clocks after the handshake: UNMATCHED read %0d", delta, outcome[delta]));
+  endtask
+
+  // A label 3 pixel timed against the handshake that completes an ERROR write. Valids and readys change only at
+  // s_axi_aclk edges, so once s_axi_aclk is high at a falling clk edge the pins already show a handshake due at
+  // the second clk edge from there, and the pixel can still be put on the pins for the edge before it.
+  task automatic unmatched_at_clear(int shape, int offset);
+    axi_command_t command;
+    axi_result_t result;
+    send_t beat;
+    bit [31:0] value;
+    longint due;
+    longint handshake;
+    int waited;
+    int taken;
+    bit wanted;
+    string name;
+
+    // shape 0 takes address and data together, 1 the address last, 2 the data last
+    wait_cycles(40);
+    command = new_command(1, ADDR_ERROR, 32'(1 << UNMATCHED), 4'hF);
+    command.address_delay = shape == 1 ? 2 : 0;
+    command.data_delay = shape == 2 ? 2 : 0;
+    command.not_before = cycle + 4;
+    write_queue.push_back(command);
+
+    waited = 0;
+    due = -1;
+    while (due < 0 && waited < 200) begin
+      @(negedge clk);
+      waited++;
+      if (s_axi_aclk === 1'b1 && write_busy && write_command.id == command.id && !(address_written && data_written)
+          && (address_written || (s_axi_awvalid && s_axi_awready === 1'b1))
+          && (data_written || (s_axi_wvalid && s_axi_wready === 1'b1)))
+        due = cycle + 1;
+    end
+    check("ERROR write handshake seen ahead", due >= 0, "no handshake showed on the pins within 200 clocks");
+    if (due < 0) begin
+      wait_write(command.id, result);
+      return;
+    end
+
+    // the source drives at the next edge at or after at_cycle, and the unit takes the pixel one edge later
+    beat = depth_pixel(3);
+    beat.at_cycle = due + offset - 1;
+    depth_plan.push_back(beat);
+    wait_write(command.id, result);
+    wait_sources_idle();
+    wait_cycles(60);
+    read_register(ADDR_ERROR, value);
+
+    handshake = result.address_cycle > result.data_cycle ? result.address_cycle : result.data_cycle;
+    taken = int'(model.last_event_cycle[UNMATCHED] - handshake);
+    check("ERROR write handshake where the pins showed it", handshake == due
+          && (shape == 0 ? result.address_cycle == result.data_cycle
+              : (shape == 1) == (result.address_cycle > result.data_cycle)),
+          $sformatf("shape %0d: address at %0d, data at %0d, expected the handshake at %0d", shape,
+                    result.address_cycle, result.data_cycle, due));
+    check("UNMATCHED pixel placed against the handshake", taken == offset,
+          $sformatf("shape %0d: pixel taken %0d clocks after the handshake, planned %0d", shape, taken, offset));
+
+    wanted = offset + 1 >= CLEAR_EDGE;
+    case (offset + 1 - CLEAR_EDGE)
+      -2: name = "UNMATCHED set two clk edges before its clear is cleared";
+      -1: name = "UNMATCHED set one clk edge before its clear is cleared";
+      0: name = "UNMATCHED set at the clk edge of its clear stays set";
+      default: name = "UNMATCHED set one clk edge after its clear stays set";
+    endcase
+    check(name, value[UNMATCHED] == wanted,
+          $sformatf("shape %0d: pixel taken %0d clocks after the handshake at cycle %0d, ERROR read 0x%02h", shape,
+                    taken, handshake, value));
+    check("ERROR bits beside a racing UNMATCHED clear", value[4:0] == model.flags[4:0] && value[31:6] == 0,
+          $sformatf("ERROR 0x%02h, expected 0x%02h in bits 4 to 0", value, model.flags[4:0]));
+    clear_errors(6'h3F);
+  endtask
+
+  // a core reset of minimum length started at every offset around an ERROR read, so that the read is taken at
+  // each of its edges on both clk phases
+  task automatic unmatched_core_resets();
+    int edge_reads[4];
+    for (int i = 0; i < 4; i++) edge_reads[i] = 0;
+    for (int offset = -6; offset < 4; offset++) begin
+      axi_command_t command;
+      axi_result_t result;
+      longint start;
+      raise_unmatched();
+      check_unmatched("UNMATCHED set before a core reset", 1);
+      wait_for_parity(0);
+      start = cycle + 16;
+      command = new_command(0, ADDR_ERROR, 0, 0);
+      command.not_before = start;
+      read_queue.push_back(command);
+      while (cycle < start + offset) @(posedge clk);
+      fork
+        reset_now(0, 4, 4);
+      join_none
+      wait_read(command.id, result);
+      if (result.core_edge >= 2 && result.core_edge < 4) begin
+        edge_reads[result.core_edge]++;
+        check("UNMATCHED reads 0 in a core reset", !result.dropped && result.data == 0,
+              $sformatf("ERROR read 0x%08h at core reset edge %0d", result.data, result.core_edge));
+      end
+      wait_cycles(30);
+      check_unmatched("UNMATCHED cleared by a core reset of 4 clk cycles", 0);
+      check_error_register("ERROR after a core reset of 4 clk cycles");
+    end
+    check("ERROR read at core reset edges 2 and 3", edge_reads[2] > 0 && edge_reads[3] > 0,
+          $sformatf("%0d reads at edge 2, %0d at edge 3", edge_reads[2], edge_reads[3]));
+  endtask
+
+  task automatic check_version_1_2(string name);
+    axi_result_t result;
+    axi_read(ADDR_VERSION, result);
+    check(name, !result.dropped && result.response == OKAY && result.data == VERSION_1_2,
+          $sformatf("VERSION read 0x%08h with response %0d (dropped %0d), expected 0x%08h", result.data,
+                    result.response, result.dropped, VERSION_1_2));
+  endtask
+
+  task automatic test_release_1_2();
+    settings_t settings;
+    send_t color[$];
+    send_t depth[$];
+
+    watchdog_limit = 60000;
+    ready_mode = 0;
+    check_version_1_2("VERSION reads 0x00000102");
+    check("VERSION of the model", RELEASE_VERSION == VERSION_1_2,
+          $sformatf("the model gives 0x%08h", RELEASE_VERSION));
+    settings = reset_settings();
+    settings.width = 64;
+    write_settings(settings);
+
+    // labels 0 to 2 alone, then label 3 once
+    clear_errors(6'h3F);
+    for (int number = 0; number < 7; number++) unmatched_case(number);
+    offer_unaccepted_label();
+
+    // write-one-to-clear with SHORT_LINE and DISCARD beside it
+    color.push_back(junk_beat(0));
+    depth.push_back(depth_pixel(1));
+    push_beats(color, depth);
+    frame_beats(matched_scene(-1), steady(20), color, depth);
+    cut_line(color, 64, 0, 30, 0);
+    cut_line(depth, 64, 0, 30, 0);
+    depth[10].data[11:10] = 2'd3;
+    push_beats(color, depth);
+    sofs_queued++;
+    quiesce("UNMATCHED beside other flags");
+    check_unmatched("UNMATCHED set beside SHORT_LINE and DISCARD", 1);
+    write_register(ADDR_ERROR, 32'h0);
+    check_unmatched("UNMATCHED kept by a write of 0", 1);
+    write_register(ADDR_ERROR, 32'hFFFF_FFC0);
+    check_unmatched("UNMATCHED kept by a write of 0", 1);
+    write_register(ADDR_ERROR, 32'h20, 4'hE);
+    check_unmatched("UNMATCHED kept by a write without byte 0", 1);
+    clear_errors(6'h1F);
+    check_unmatched("UNMATCHED kept by a clear of bits 0 to 4", 1);
+    color_plan.push_back(junk_beat(0));
+    wait_sources_idle();
+    wait_cycles(20);
+    clear_errors(6'h20);
+    check_unmatched("UNMATCHED cleared by a write of 1", 0);
+    check("DISCARD set beside the UNMATCHED clear", model.flags[DISCARD], "no DISCARD raised before the clear");
+    raise_unmatched();
+    write_register(ADDR_ERROR, 32'h20, 4'h1);
+    model.clear_flags(6'h20);
+    check_unmatched("UNMATCHED cleared by a write of 1 to byte 0", 0);
+    clear_errors(6'h3F);
+
+    unmatched_sweep();
+
+    // the crossing at the clear edge, on both clk phases and for each channel last
+    for (int shape = 0; shape < 3; shape++)
+      for (int offset = CLEAR_EDGE - 3; offset <= CLEAR_EDGE; offset++) unmatched_at_clear(shape, offset);
+
+    // each reset alone at its minimum length
+    unmatched_core_resets();
+    raise_unmatched();
+    reset_at(1, 0, 4, 4);
+    while (s_axi_awready !== 1'b1) @(posedge s_axi_aclk);
+    check_unmatched("UNMATCHED kept by a slave reset of 4 s_axi_aclk cycles", 1);
+    check_version_1_2("VERSION after a slave reset");
+    restore_settings(settings);
+    clear_errors(6'h3F);
+    begin
+      send_t beat;
+      beat = depth_pixel(3);
+      beat.at_cycle = cycle + 6;
+      depth_plan.push_back(beat);
+      reset_at(1, 0, 4, 4);
+    end
+    while (s_axi_awready !== 1'b1) @(posedge s_axi_aclk);
+    wait_sources_idle();
+    check("label 3 taken in a slave reset", slave_reset_cycle <= model.last_event_cycle[UNMATCHED]
+          && model.last_event_cycle[UNMATCHED] < slave_release_cycle,
+          $sformatf("pixel taken at cycle %0d, slave reset from %0d to %0d", model.last_event_cycle[UNMATCHED],
+                    slave_reset_cycle, slave_release_cycle));
+    check_unmatched("UNMATCHED set by a pixel taken in a slave reset", 1);
+    restore_settings(settings);
+    quiesce("release 1.2");
+  endtask
diff -ru a/tests/cases/model_cases.txt b/tests/cases/model_cases.txt
--- a/tests/cases/model_cases.txt
+++ b/tests/cases/model_cases.txt
@@ -2,8 +2,8 @@
 # luma, chroma and input label grids, one line per image row, and the expected
 # output labels (-1 where a pixel is not checked). Each stream case lists the
 # accepted beats of both input streams, the expected output beats and the
-# ERROR flags (bit 0 SHORT_LINE to bit 4 DISCARD). The comment above each case
-# gives the deciding figures.
+# ERROR flags (bit 0 SHORT_LINE to bit 5 UNMATCHED). The comment above each
+# case gives the deciding figures.
 
 # center 4 takes k = 3 (cost 1199, the luma step between its offsets 2 and 3 doubled and held at 1023)
 # against 1342 at k = 2, center 5 takes k = 1 (cost 1326); columns 4 to 6 take label 1
@@ -662,7 +662,7 @@
 end
 
 # pixels ahead of the first start of frame are discarded, on each stream alone; the label 3 of the
-# last pixel takes the 1 on its left
+# last pixel takes the 1 on its left, and both depth pixels with label 3 raise UNMATCHED
 stream discard_to_sof
 half_width 2
 settings 4 8191 16 16 64
@@ -684,7 +684,7 @@
 41 1 0 0
 42 1 0 0
 43 1 1 2
-flags 16
+flags 48
 end
 
 # depth lost line 1 upstream; the end-of-frame markers disagree at the end of line 1,
