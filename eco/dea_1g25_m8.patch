diff -ruN a/doc/microarchitecture.rst b/doc/microarchitecture.rst
--- a/doc/microarchitecture.rst	2026-12-25 01:59:46.208994863 +0000
+++ b/doc/microarchitecture.rst	2026-12-25 02:11:55.942339350 +0000
@@ -20,10 +20,14 @@
      - ``2 HW + 1``
      - 17
      - 21
-   * - Row SRAMs
+   * - Buffer rows
      - ``2 HW``
      - 16
      - 20
+   * - Row SRAMs, two buffer rows each
+     - ``HW``
+     - 8
+     - 10
    * - Edge detector latency ``E``
      - fixed
      - 3 steps
@@ -93,12 +97,12 @@
 ------
 
 Window row ``r`` (0 to ``2 HW``) holds frame line ``y_in - r``, where ``y_in``
-is the line of the head. Row 0 is fed by the input pixels, and row ``r`` >= 1 by
-SRAM ``r - 1``. After the step that entered head column ``h``, position ``s``
-of row ``r`` holds the pixel of column ``h - s``. The center of that step is
-row ``HW``, position ``HW``: ``cy = y_in - HW``, ``cx = h - HW``.
+is the line of the head. Row 0 is fed by the input pixels, and row ``r`` >= 1
+by buffer row ``r - 1``. After the step that entered head column ``h``,
+position ``s`` of row ``r`` holds the pixel of column ``h - s``. The center of
+that step is row ``HW``, position ``HW``: ``cy = y_in - HW``, ``cx = h - HW``.
 
-A pixel is 32 bits, as in the SRAM word: luma [9:0], chroma [19:10], depth
+A pixel is 32 bits, as in the row buffer: luma [9:0], chroma [19:10], depth
 [29:20], label [31:30]. The label in the window is the snapshot read at the
 head, that is, the label after the previous line's pass.
 
@@ -119,8 +123,8 @@
 same position numbering as the window, from the head (position 0, which takes
 the snapshot label) to the merge point (positions ``4 D - 3`` to ``4 D``).
 Row ``2 HW`` takes no snap write, so it needs no label register: its merge
-takes the labels of SRAM 15's cascade word as they are. The
-snap writes labels only here. A write for candidate ``p(j)`` of the center
+takes the labels of buffer row 15's cascade word as they are. The snap writes
+labels only here. A write for candidate ``p(j)`` of the center
 presented at step ``t`` is applied during step ``t + L + 1``: the label that
 moves from position ``HW - j dx + L`` to the next position is replaced. Every
 write position is below ``4 D``, so a label is final when it reaches the merge
@@ -129,12 +133,15 @@
 Row buffer
 ----------
 
-SRAM ``i`` always holds the line that entered ``i + 1`` lines ago, that is,
-window row ``i + 1``. A word holds four pixels of one line (word ``a`` holds
-columns ``4a`` to ``4a + 3``, pixel ``q`` in bits ``32q + 31`` to ``32q``).
-Each word period of four steps gives every SRAM four slots. The slot is the
-head column plus 2, modulo 4, so that a read captured with or before the next
-step needs only one 32-bit hold register per channel:
+Buffer row ``i`` (0 to ``2 HW - 1``) always holds the line that entered
+``i + 1`` lines ago, that is, window row ``i + 1``. SRAM ``k`` holds buffer
+rows ``2k`` (bits 127 to 0) and ``2k + 1`` (bits 255 to 128) at the same
+address. Each half holds four pixels of its line (word ``a`` holds columns
+``4a`` to ``4a + 3``, pixel ``q`` in bits ``32q + 31`` to ``32q`` of the half).
+Each word period of four steps gives every SRAM four slots, and every access
+carries both of its rows. The slot is the head column plus 2, modulo 4, so
+that a read captured with or before the next step needs only one 32-bit hold
+register per buffer row:
 
 .. list-table::
    :header-rows: 1
@@ -142,36 +149,62 @@
    * - Slot
      - Access
    * - 0
-     - Window read of the next head word into the window word register in the
-       pin channel.
+     - Window read of the next head word of both rows into their window word
+       registers in the pin channel.
    * - 1
-     - Cascade read of the merge word into the cascade word register.
+     - Cascade read of the merge word of both rows into their cascade word
+       registers.
    * - 2
      - Idle.
    * - 3
-     - Write of the merge word of the row above: the cascade word of SRAM
-       ``i - 1`` with the labels of window row ``i`` from its label register
-       tail. SRAM 0 takes the input line's word, delayed ``D`` words, with the
-       labels of window row 0.
+     - Write of the merge word, all 256 bits. Buffer row ``2k + 1`` takes the
+       cascade word of buffer row ``2k``, read in slot 1 from the same SRAM,
+       with the labels of window row ``2k + 1`` from its label register tail.
+       Buffer row ``2k`` takes the cascade word of buffer row ``2k - 1`` in
+       SRAM ``k - 1`` with the labels of window row ``2k``. Buffer row 0 takes
+       the input line's word, delayed ``D`` words, with the labels of window
+       row 0.
 
-The cascade read of SRAM 15 goes to the output. Each merge word carries a tag through the word pipeline: its
+The cascade read of buffer row 15, the upper half of SRAM 7, goes to the
+output. Each merge word carries a tag through the word pipeline: its
 address, whether it is a real word (bubbles are not written), and for the
 output its line's markers. The window word register is loaded once a word
 period, by the capture, and a two-bit pixel select in its channel picks the
 pixel that crosses the macros toward the spine, so each row sends 32 bits
 across them. The select returns to pixel 0 with the capture and moves one
 pixel further with every step that is not held by a parked pixel, staying at
-pixel 3 once there. The SRAM pins are driven straight from registers, so an
-access that waits for its step is repeated every clock with the same address
-and data until the step comes.
+pixel 3 once there. All SRAMs share one chip-enable, write-enable and address
+register and are accessed in step. Their pins are driven straight from these
+registers, so an access that waits for its step is repeated every clock with
+the same address and data until the step comes.
 
 Each SRAM is clocked through a clock gate of its own in ``dea_row_memory``.
-Its enable is a copy of the chip-enable register in the SRAM's channel, with
-the same synchronous reset and update, so a rising edge reaches the SRAM
-exactly in the clocks in which ``ce_in`` is high at it. No edge is lost to a
-read, write or capture, because every read is captured in the clock after it
-and an edge with ``ce_in`` low accesses nothing. The gate's test enable is
-``scan_en``.
+Its enable is a copy of the chip-enable register for that SRAM, with the same
+synchronous reset and update, so a rising edge reaches the SRAM exactly in the
+clocks in which ``ce_in`` is high at it. No edge is lost to a read, write or
+capture, because every read is captured in the clock after it and an edge with
+``ce_in`` low accesses nothing. The gate's test enable is ``scan_en``. Because
+each access serves two buffer rows, the SRAMs take half the clock edges that
+one SRAM per row would need for the same data.
+
+The SRAMs, their clock gates and the registers of each buffer row are found at
+these instances, with ``k`` from 0 to ``HW - 1`` and ``i`` from 0 to
+``2 HW - 1``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Instance
+     - Contents
+   * - ``u_row_buffer.sram[k].u_row_memory.u_memory``
+     - SRAM ``k``, buffer rows ``2k`` and ``2k + 1``.
+   * - ``u_row_buffer.sram[k].u_row_memory.u_clock_gate``
+     - Clock gate of SRAM ``k``.
+   * - ``u_row_buffer.sram[k].clock_enable``
+     - Enable of that gate, the copy of the chip-enable register.
+   * - ``u_row_buffer.memory[i]``
+     - Window word, hold pixel, cascade word, pixel select, window capture
+       control and their clock gates, for buffer row ``i``.
 
 A line is marked as the last of its frame when a padding line follows it. After
 a long line or a start of frame at column 0 the frame's end is known only once
@@ -318,8 +351,10 @@
 ``dea_clock_gate`` wraps the ICG cell ``ICGx1_ASAP7_75t_L`` (``enable`` on
 ENA, ``test_enable`` on SE).
 
-``dea_row_memory`` wraps one ``fakeram_256x128`` behind its clock gate
-(``clock_enable`` on ENA, ``scan_en`` on SE).
+``dea_row_memory`` wraps one ``fakeram7_256x256`` (256 words of 256 bits)
+behind its clock gate (``clock_enable`` on ENA, ``scan_en`` on SE). The bench
+uses the project's own model of that SRAM: a write replaces the word, and
+every enabled clock reads the word as it stood before the edge.
 
 Head and output interfaces
 --------------------------
diff -ruN a/rtl/dea_row_buffer.v b/rtl/dea_row_buffer.v
--- a/rtl/dea_row_buffer.v	2026-12-25 01:59:46.206731407 +0000
+++ b/rtl/dea_row_buffer.v	2026-12-25 01:59:54.459453526 +0000
@@ -145,6 +145,8 @@
 
     wire [120*MEMORIES-121:0] cascade_pixels;
     wire [47:0] oldest_word;
+    wire [128*MEMORIES-1:0] row_write_data;
+    wire [128*MEMORIES-1:0] row_read_data;
 
     genvar i;
     genvar q;
@@ -165,27 +167,8 @@
                 assign write_data[32*q +: 32] = {merge_labels[8*i+2*q +: 2], source_pixels[30*q +: 30]};
             end
 
-            // copy of the chip enable register in this memory's channel, with
-            // its reset and update, which enables the memory's clock gate
-            reg clock_enable;
-
-            always @(posedge clk) begin
-                if (core_reset)
-                    clock_enable <= 1'b0;
-                else if (step)
-                    clock_enable <= window_slot_next | (cascade_slot_next & cascade_real) | (write_slot_next & write_real);
-            end
-
-            dea_row_memory u_row_memory (
-                .clk(clk),
-                .clock_enable(clock_enable),
-                .scan_en(scan_en),
-                .chip_enable(access_memory),
-                .write_enable(access_write),
-                .address(address),
-                .write_data(write_data),
-                .read_data(read_data)
-            );
+            assign row_write_data[128*i +: 128] = write_data;
+            assign read_data = row_read_data[128*i +: 128];
 
             // window capture in the clock after the read, whatever step is,
             // with a copy of its control in each channel because it selects
@@ -294,6 +277,35 @@
         end
     endgenerate
 
+    // memory k holds rows 2k and 2k + 1 at one address, so both rows of a
+    // memory are read and written in the same slots as before
+    genvar k;
+    generate
+        for (k = 0; k < MEMORIES / 2; k = k + 1) begin : sram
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
+            dea_row_memory u_row_memory (
+                .clk(clk),
+                .clock_enable(clock_enable),
+                .scan_en(scan_en),
+                .chip_enable(access_memory),
+                .write_enable(access_write),
+                .address(address),
+                .write_data(row_write_data[256*k +: 256]),
+                .read_data(row_read_data[256*k +: 256])
+            );
+        end
+    endgenerate
+
     // merged word of the oldest row, in the write slot
     always @(posedge clk) begin
         if (core_reset)
diff -ruN a/rtl/dea_row_memory.v b/rtl/dea_row_memory.v
--- a/rtl/dea_row_memory.v	2026-12-25 01:59:46.206569584 +0000
+++ b/rtl/dea_row_memory.v	2026-12-25 01:59:48.804342000 +0000
@@ -5,8 +5,8 @@
     input  wire         chip_enable,
     input  wire         write_enable,
     input  wire [7:0]   address,
-    input  wire [127:0] write_data,
-    output wire [127:0] read_data
+    input  wire [255:0] write_data,
+    output wire [255:0] read_data
 );
 
     // the memory's clock passes only in clocks with its chip enable high:
@@ -22,7 +22,9 @@
         .gated_clk(memory_clock)
     );
 
-    fakeram_256x128 u_memory (
+    // one word holds a column word of two rows: the even row in the low
+    // half, the odd row in the high half
+    fakeram7_256x256 u_memory (
         .clk(memory_clock),
         .ce_in(chip_enable),
         .we_in(write_enable),
diff -ruN a/tb/fakeram7_256x256.v b/tb/fakeram7_256x256.v
--- a/tb/fakeram7_256x256.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/fakeram7_256x256.v	2026-12-25 01:59:48.806978756 +0000
@@ -0,0 +1,19 @@
+module fakeram7_256x256 (
+  output reg [255:0] rd_out,
+  input [7:0] addr_in,
+  input we_in,
+  input [255:0] wd_in,
+  input clk,
+  input ce_in
+);
+
+  reg [255:0] words [0:255];
+
+  // a write replaces the word, and every enabled clock reads the word as it stood before the edge
+  always @(posedge clk)
+    if (ce_in) begin
+      if (we_in) words[addr_in] <= wd_in;
+      rd_out <= words[addr_in];
+    end
+
+endmodule
