diff -ruN a/doc/microarchitecture.rst b/doc/microarchitecture.rst
--- a/doc/microarchitecture.rst
+++ b/doc/microarchitecture.rst
@@ -156,10 +156,22 @@
 
 The cascade read of SRAM 15 goes to the output. Each merge word carries a tag through the word pipeline: its
 address, whether it is a real word (bubbles are not written), and for the
-output its line's markers. The window word register shifts one pixel per step
-toward the spine, so each row sends 32 bits across the macros. The SRAM pins
-are driven straight from registers, so an access that waits for its step is
-repeated every clock with the same address and data until the step comes.
+output its line's markers. The window word register is loaded once a word
+period, by the capture, and a two-bit pixel select in its channel picks the
+pixel that crosses the macros toward the spine, so each row sends 32 bits
+across them. The select returns to pixel 0 with the capture and moves one
+pixel further with every step that is not held by a parked pixel, staying at
+pixel 3 once there. The SRAM pins are driven straight from registers, so an
+access that waits for its step is repeated every clock with the same address
+and data until the step comes.
+
+Each SRAM is clocked through a clock gate of its own in ``dea_row_memory``.
+Its enable is a copy of the chip-enable register in the SRAM's channel, with
+the same synchronous reset and update, so a rising edge reaches the SRAM
+exactly in the clocks in which ``ce_in`` is high at it. No edge is lost to a
+read, write or capture, because every read is captured in the clock after it
+and an edge with ``ce_in`` low accesses nothing. The gate's test enable is
+``scan_en``.
 
 A line is marked as the last of its frame when a padding line follows it. After
 a long line or a start of frame at column 0 the frame's end is known only once
@@ -306,7 +318,8 @@
 ``dea_clock_gate`` wraps the ICG cell ``ICGx1_ASAP7_75t_L`` (``enable`` on
 ENA, ``test_enable`` on SE).
 
-``dea_row_memory`` wraps one ``fakeram_256x128``.
+``dea_row_memory`` wraps one ``fakeram_256x128`` behind its clock gate
+(``clock_enable`` on ENA, ``scan_en`` on SE).
 
 Head and output interfaces
 --------------------------
diff -ruN a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -187,6 +187,16 @@
 gating with guarded evaluation, as in "Power Optimization using Dynamic Power
 Management", sections 3.3 and 3.4).
 
+Each row SRAM is clocked through its own clock gate, enabled by a copy of the
+chip-enable register, so it sees no edge in the idle slot or in a slot with a
+bubble (25.1% of the clocks on the workload). The clock tree stage hangs each
+gate at the head of its SRAM's early branch, next to the tap, where it drives
+the branch's first repeater. The branch is chosen earlier by the gate's delay,
+so the SRAM keeps its clock lead of about 60 ps at SS over its input
+registers, which its 50 ps input hold needs, and the gate never drives the
+25 fF SRAM clock pin itself. The window word registers in the pin channels
+load once a word period behind a four-way pixel select, and add no stage.
+
 Floorplan
 ---------
 
diff -ruN a/doc/power.rst b/doc/power.rst
--- a/doc/power.rst
+++ b/doc/power.rst
@@ -2,7 +2,10 @@
 =====
 
 Most of the power of ``dea`` is drawn by the sixteen row SRAMs and by the
-clock pins of the window's registers. The cost unit, which holds the largest
+clock pins of the window's registers. In the low-power build each SRAM is
+clocked only in the clocks in which its chip enable is high, and the window
+word registers in the pin channels load once a word period, which the
+build's run record gives by group against the spare base. The cost unit, which holds the largest
 datapath of the block, draws almost nothing on the sign-off workload, because
 its six pipeline stages are clock gated by the edge flag and the gates are
 open in only 2.8% of the clocks.
diff -ruN a/rtl/dea_row_buffer.v b/rtl/dea_row_buffer.v
--- a/rtl/dea_row_buffer.v
+++ b/rtl/dea_row_buffer.v
@@ -165,8 +165,21 @@
                 assign write_data[32*q +: 32] = {merge_labels[8*i+2*q +: 2], source_pixels[30*q +: 30]};
             end
 
+            // copy of the chip enable register in this memory's channel, with
+            // its reset and update, which enables the memory's clock gate
+            reg clock_enable;
+
+            always @(posedge clk) begin
+                if (core_reset)
+                    clock_enable <= 1'b0;
+                else if (step)
+                    clock_enable <= window_slot_next | (cascade_slot_next & cascade_real) | (write_slot_next & write_real);
+            end
+
             dea_row_memory u_row_memory (
                 .clk(clk),
+                .clock_enable(clock_enable),
+                .scan_en(scan_en),
                 .chip_enable(access_memory),
                 .write_enable(access_write),
                 .address(address),
@@ -198,10 +211,15 @@
             wire window_enable = capture_window | (step & ~window_pending);
             wire hold_enable = capture_window & ~step;
 
-            // window word, shifted toward the spine
+            // window word, loaded once a word period by the capture, and its
+            // pixel select, which starts at pixel 0 with the capture and moves
+            // one pixel toward the last with every step that would have
+            // shifted the word, so the word's clock runs in one clock of four
             wire window_clock;
+            wire word_clock;
             wire hold_clock;
             wire cascade_clock;
+            reg [1:0] window_select;
 
             dea_clock_gate u_window_gate (
                 .clk(clk),
@@ -210,6 +228,16 @@
                 .gated_clk(window_clock)
             );
 
+            dea_clock_gate u_word_gate (
+                .clk(clk),
+                .enable(capture_window),
+                .test_enable(scan_en),
+                .gated_clk(word_clock)
+            );
+
+            always @(posedge window_clock)
+                window_select <= capture_window ? 2'd0 : window_select + {1'b0, window_select != 2'd3};
+
             dea_clock_gate u_hold_gate (
                 .clk(clk),
                 .enable(hold_enable),
@@ -229,16 +257,18 @@
                 reg [31:0] hold_pixel;
                 reg [119:0] cascade_word;
 
-                always @(posedge window_clock)
-                    window_word <= capture_window ? read_data : {window_word[127:96], window_word[127:32]};
+                wire [31:0] window_pixel = window_word[32*window_select +: 32];
+
+                always @(posedge word_clock)
+                    window_word <= read_data;
 
                 always @(posedge hold_clock)
-                    hold_pixel <= window_word[31:0];
+                    hold_pixel <= window_pixel;
 
                 always @(posedge cascade_clock)
                     cascade_word <= pixel_fields(read_data);
 
-                assign row_pixels[32*i +: 32] = window_pending ? hold_pixel : window_word[31:0];
+                assign row_pixels[32*i +: 32] = window_pending ? hold_pixel : window_pixel;
                 assign cascade_pixels[120*i +: 120] = cascade_word;
             end else begin : oldest
                 // the oldest row gives the window luma and chroma only, and
@@ -247,16 +277,18 @@
                 reg [19:0] hold_pixel;
                 reg [47:0] cascade_word;
 
-                always @(posedge window_clock)
-                    window_word <= capture_window ? color_fields(read_data) : {window_word[79:60], window_word[79:20]};
+                wire [19:0] window_pixel = window_word[20*window_select +: 20];
+
+                always @(posedge word_clock)
+                    window_word <= color_fields(read_data);
 
                 always @(posedge hold_clock)
-                    hold_pixel <= window_word[19:0];
+                    hold_pixel <= window_pixel;
 
                 always @(posedge cascade_clock)
                     cascade_word <= output_fields(read_data);
 
-                assign row_pixels[32*i +: 32] = {12'd0, window_pending ? hold_pixel : window_word[19:0]};
+                assign row_pixels[32*i +: 32] = {12'd0, window_pending ? hold_pixel : window_pixel};
                 assign oldest_word = cascade_word;
             end
         end
diff -ruN a/rtl/dea_row_memory.v b/rtl/dea_row_memory.v
--- a/rtl/dea_row_memory.v
+++ b/rtl/dea_row_memory.v
@@ -1,5 +1,7 @@
 module dea_row_memory (
     input  wire         clk,
+    input  wire         clock_enable,
+    input  wire         scan_en,
     input  wire         chip_enable,
     input  wire         write_enable,
     input  wire [7:0]   address,
@@ -7,8 +9,21 @@
     output wire [127:0] read_data
 );
 
-    fakeram_256x128 u_memory (
+    // the memory's clock passes only in clocks with its chip enable high:
+    // clock_enable is a copy of the chip enable register, so a rising edge
+    // reaches the memory exactly when chip_enable is high at it, and an
+    // edge with the chip enable low, which accesses nothing, is not drawn
+    wire memory_clock;
+
+    dea_clock_gate u_clock_gate (
         .clk(clk),
+        .enable(clock_enable),
+        .test_enable(scan_en),
+        .gated_clk(memory_clock)
+    );
+
+    fakeram_256x128 u_memory (
+        .clk(memory_clock),
         .ce_in(chip_enable),
         .we_in(write_enable),
         .addr_in(address),
