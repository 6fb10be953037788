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
