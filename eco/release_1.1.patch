diff -ru a/rtl/dea_registers.v b/rtl/dea_registers.v
--- a/rtl/dea_registers.v
+++ b/rtl/dea_registers.v
@@ -45,6 +45,10 @@
     localparam [7:0]  HALF_WIDTH_FIELD = HALF_WIDTH[7:0];
     localparam [31:0] ID_VALUE = {24'h444541, HALF_WIDTH_FIELD};
 
+    // read-only release register after the eight settings, major 1, minor 1
+    localparam [7:0]  VERSION_ADDRESS = 8'h20;
+    localparam [31:0] VERSION_VALUE = 32'h00000101;
+
     // slave reset: pin register, then the register the logic uses. the readys
     // also take the pin register so that they fall at edge 1, and clears stay
     // blocked one edge longer than the logic is reset, until clk has seen the
@@ -112,6 +116,7 @@
 
     // register write
     wire        write_mapped = write_address[7:5] == 3'd0 && write_address[1:0] == 2'd0;
+    wire        write_version = write_address == VERSION_ADDRESS;
     wire [2:0]  write_register = write_address[4:2];
     wire        write_setting = write_execute & write_mapped;
     wire [12:0] byte_mask = {{5{write_strobe[1]}}, {8{write_strobe[0]}}};
@@ -145,14 +150,15 @@
 
     assign stripe_width = {stripe_width_words, 2'b00};
 
-    // the response is OKAY (0) or SLVERR (2), so only bit 1 is held
+    // the response is OKAY (0) or SLVERR (2), so only bit 1 is held; a
+    // write to the version register changes nothing and is answered OKAY
     reg write_error;
 
     always @(posedge s_axi_aclk) begin
         if (slave_reset)
             write_error <= 1'b0;
         else if (write_execute)
-            write_error <= ~write_mapped;
+            write_error <= ~(write_mapped | write_version);
     end
 
     assign s_axi_bresp = {write_error, 1'b0};
@@ -214,6 +220,7 @@
 
     // status and error read 0 while the core is in reset
     wire        read_mapped = read_address[7:5] == 3'd0 && read_address[1:0] == 2'd0;
+    wire        read_version = read_address == VERSION_ADDRESS;
     wire [2:0]  read_register = read_address[4:2];
     wire [31:0] status = core_reset ? 32'd0 : {16'd0, frame_count, 6'd0, wait_sof, frame_active};
     wire [31:0] errors = core_reset ? 32'd0 : {27'd0, error_flags};
@@ -239,7 +246,7 @@
         if (slave_reset)
             read_error <= 1'b0;
         else if (read_held)
-            read_error <= ~read_mapped;
+            read_error <= ~(read_mapped | read_version);
     end
 
     assign s_axi_rresp = {read_error, 1'b0};
@@ -252,7 +259,7 @@
 
                 always @(posedge s_axi_aclk) begin
                     if (read_held)
-                        value <= read_mapped & read_value[data_bit];
+                        value <= (read_mapped & read_value[data_bit]) | (read_version & VERSION_VALUE[data_bit]);
                 end
 
                 assign s_axi_rdata[data_bit] = value;
diff -ru a/rtl/dea_snap.v b/rtl/dea_snap.v
--- a/rtl/dea_snap.v
+++ b/rtl/dea_snap.v
@@ -50,10 +50,11 @@
         end
     end
 
-    // row propagation: unknown labels take the left neighbour, 0 at column 0
+    // row propagation: unknown labels (2, and 3 from release 1.1) take the
+    // left neighbour, 0 at column 0
     always @(posedge clk) begin
         if (propagate_advance) begin
-            if (propagate_in != 2'd2)
+            if (!propagate_in[1])
                 propagate_out <= propagate_in;
             else if (propagate_first)
                 propagate_out <= 2'd0;
