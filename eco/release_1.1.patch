diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,9 +60,10 @@
       "+test=errors +seed=5",
       "+test=resets +seed=6",
       "+test=registers +seed=7",
-      "+test=model",
+      "+test=model +cases=build/eco/source/tests/cases/model_cases.txt",
       "+test=stalls +seed=8",
-      "+test=candidates +seed=9"
+      "+test=candidates +seed=9",
+      "+test=release_1_1 +seed=10"
     ]
   },
   "spec": "doc/interface.rst",
diff -ru a/model/dea_model_pkg.sv b/model/dea_model_pkg.sv
--- a/model/dea_model_pkg.sv
+++ b/model/dea_model_pkg.sv
@@ -8,6 +8,9 @@
   localparam int EARLY_SOF = 3;
   localparam int DISCARD = 4;
 
+  // VERSION register, major and minor release
+  localparam bit [31:0] RELEASE_VERSION = 32'h0000_0101;
+
   typedef struct packed {
     int width;
     int edge_threshold;
@@ -246,7 +249,7 @@
       for (int x = 0; x < width; x++) begin
         int value;
         value = label[index(y, x)];
-        if (value == 2) value = previous;
+        if (value == 2 || value == 3) value = previous;
         final_label[index(y, x)] = value;
         previous = value;
       end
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
diff -ru a/tb/dea_scene_pkg.sv b/tb/dea_scene_pkg.sv
--- a/tb/dea_scene_pkg.sv
+++ b/tb/dea_scene_pkg.sv
@@ -424,6 +424,21 @@
       return centers;
     endfunction
 
+    // ramp pixels (label 3) take the label of their neighbour along the axis, before (-1) or after (+1)
+    function void label_ramps(int axis, int side);
+      int dy, dx;
+      case (axis)
+        0: begin dy = 0; dx = 1; end
+        1: begin dy = 1; dx = 0; end
+        2: begin dy = 1; dx = 1; end
+        default: begin dy = -1; dx = 1; end
+      endcase
+      for (int y = 0; y < height; y++)
+        for (int x = 0; x < width; x++)
+          if (label[y * width + x] == 3 && in_frame(y + side * dy, x + side * dx))
+            label[y * width + x] = label[(y + side * dy) * width + x + side * dx];
+    endfunction
+
     function void build(dea_random random, int shape_count, bit near_borders, int half_width);
       background_depth = random.range(560, 960);
       background_luma = random.range(60, 420);
diff -ru a/tb/dea_tb.sv b/tb/dea_tb.sv
--- a/tb/dea_tb.sv
+++ b/tb/dea_tb.sv
@@ -12,6 +12,7 @@
   localparam bit [7:0] ADDR_DEPTH_WEIGHT = 8'h14;
   localparam bit [7:0] ADDR_STATUS = 8'h18;
   localparam bit [7:0] ADDR_ERROR = 8'h1C;
+  localparam bit [7:0] ADDR_VERSION = 8'h20;
   localparam bit [1:0] OKAY = 2'd0;
   localparam bit [1:0] SLVERR = 2'd2;
   localparam int LATENCY_BOUND = 48;
@@ -425,6 +426,9 @@
   seen_t out_previous;
   int input_first_high[2];
   longint last_output_cycle;
+  bit capture_labels;
+  int seen_label[longint];
+  int model_label[longint];
 
   initial begin
     latency_mode = 0;
@@ -443,8 +447,13 @@
     input_first_high[0] = -1;
     input_first_high[1] = -1;
     last_output_cycle = 0;
+    capture_labels = 0;
   end
 
+  function automatic longint pixel_key(int frame_number, int line, int column);
+    return (longint'(frame_number) << 32) | (longint'(line) << 12) | longint'(column);
+  endfunction
+
   function automatic void compare_outputs();
     while (seen.size() > 0 && model.expected.size() > 0) begin
       seen_t actual;
@@ -461,6 +470,12 @@
                               $sformatf("seen depth %0d label %0d last %0d user %0d", actual.data[9:0],
                                         actual.data[11:10], actual.last, actual.user)});
       else pass("output beats");
+      if (capture_labels) begin
+        longint key;
+        key = pixel_key(wanted.frame.number, wanted.line, wanted.column);
+        seen_label[key] = actual.data[11:10];
+        model_label[key] = wanted.data[11:10];
+      end
       if (latency_mode && !wanted.frame.error_seen) begin
         longint reference;
         string name;
@@ -659,12 +674,13 @@
       ADDR_DEPTH_TOLERANCE: return 32'(settings.depth_tolerance);
       ADDR_DISTANCE_PENALTY: return 32'(settings.distance_penalty);
       ADDR_DEPTH_WEIGHT: return 32'(settings.depth_weight);
+      ADDR_VERSION: return RELEASE_VERSION;
       default: return 0;
     endcase
   endfunction
 
   function automatic bit mapped(bit [7:0] addr);
-    return addr <= 8'h1C && addr[1:0] == 2'b00;
+    return (addr <= 8'h1C && addr[1:0] == 2'b00) || addr == ADDR_VERSION;
   endfunction
 
   // the shadow follows every write answered outside a slave reset
@@ -1140,6 +1156,7 @@
       "model": test_model();
       "stalls": test_stalls();
       "candidates": test_candidates();
+      "release_1_1": test_release_1_1();
       default: fail("test name", {"no test called ", test_name});
     endcase
     finish_run();
diff -ru a/tb/dea_tb_tests.svh b/tb/dea_tb_tests.svh
--- a/tb/dea_tb_tests.svh
+++ b/tb/dea_tb_tests.svh
@@ -424,7 +424,7 @@
     string axis_names[4];
     int failures_before;
 
-    watchdog_limit = 40000;
+    watchdog_limit = 80000;
     latency_mode = 1;
     ready_mode = 0;
     failures_before = failures;
@@ -496,14 +496,17 @@
     quiesce("outer candidates");
     check("hand-worked costs at the outer candidates", failures == failures_before, "see the failures above");
 
-    // one frame for each axis, with the distance penalty and the depth weight shared out differently
+    // one frame for each axis, with the distance penalty and the depth weight shared out differently.
+    // Row propagation fills the 3 of a ramp pixel that keeps its label from the left, which can hide
+    // k = -1 or k = +1 behind k = 0, so every axis runs twice more with the ramp pixels taking the label
+    // of the pixel before them, then of the pixel after them, along the axis.
     failures_before = failures;
     heights = '{17, 17, 33, 33};
     penalties = '{0, 2, 1, 5};
     weights = '{0, 1, 3, 0};
     marks = '{341, 170, 341, 170};
     axis_names = '{"horizontal", "vertical", "diagonal", "anti-diagonal"};
-    for (int axis = 0; axis < 4; axis++) begin
+    for (int pass = 0; pass < 3; pass++) for (int axis = 0; axis < 4; axis++) begin
       int centers;
       case (axis)
         0: ramps = {10, 31, 52};
@@ -518,7 +521,9 @@
       scene = new(64, heights[axis]);
       centers = scene.build_candidates(random, axis, half_width, penalties[axis] + weights[axis], marks[axis],
                                        ramps);
-      $display("candidates: %0d edge centers with their window in the %s frame", centers, axis_names[axis]);
+      if (pass > 0) scene.label_ramps(axis, 2 * pass - 3);
+      $display("candidates: %0d edge centers with their window in the %s frame%s", centers, axis_names[axis],
+               pass == 0 ? "" : (pass == 1 ? ", ramps labelled from before" : ", ramps labelled from after"));
       wait_sources_idle();
       write_settings(settings);
       queue_frame(scene, steady(minimum_blanking(64)));
@@ -880,20 +885,40 @@
   endtask
 
   task automatic hammer_reads();
-    bit [7:0] addresses[8];
+    bit [7:0] addresses[9];
+    int version_reads;
+    int version_in_core_reset;
+    int version_in_slave_reset;
+    int version_after_slave_reset;
     addresses = '{ADDR_ID, ADDR_STRIPE_WIDTH, ADDR_EDGE_THRESHOLD, ADDR_DEPTH_TOLERANCE, ADDR_DISTANCE_PENALTY,
-                  ADDR_DEPTH_WEIGHT, ADDR_STATUS, ADDR_ERROR};
+                  ADDR_DEPTH_WEIGHT, ADDR_STATUS, ADDR_ERROR, ADDR_VERSION};
+    version_reads = 0;
+    version_in_core_reset = 0;
+    version_in_slave_reset = 0;
+    version_after_slave_reset = 0;
     hammer_running = 1;
     while (hammer_on) begin
       axi_command_t command;
       axi_result_t result;
       settings_t after;
-      command = new_command(0, addresses[random.range(0, 7)], 0, 0);
+      command = new_command(0, addresses[random.range(0, 8)], 0, 0);
       command.address_delay = 0;
       command.response_delay = 0;
       read_queue.push_back(command);
       wait_read(command.id, result);
       after = shadow;
+
+      // VERSION has a single value, so every answered read is checked, in a reset of either domain too
+      if (command.addr == ADDR_VERSION && !result.dropped) begin
+        check("VERSION around resets", result.response == OKAY && result.data == RELEASE_VERSION,
+              $sformatf("VERSION read 0x%08h with response %0d, taken at core reset edge %0d and slave edge %0d",
+                        result.data, result.response, result.core_edge, result.accept_reset_edge));
+        version_reads++;
+        if (result.core_edge >= 0) version_in_core_reset++;
+        if (result.accept_reset_edge >= 0) version_in_slave_reset++;
+        if (slave_release_cycle > slave_reset_cycle && result.address_cycle - slave_release_cycle <= 10)
+          version_after_slave_reset++;
+      end
       if (result.dropped || command.addr == ADDR_STATUS || command.addr == ADDR_ERROR) continue;
       if (result.accept_reset_edge >= 0 || slave_reset_cycle > result.address_cycle) continue;
       check("register values around resets", result.response == OKAY
@@ -905,6 +930,9 @@
         check("R6 first access after a slave reset", result.data == register_value(command.addr, reset_settings()),
               $sformatf("0x%02h read 0x%08h right after the reset", command.addr, result.data));
     end
+    $display("resets: %0d VERSION reads answered beside the traffic, %0d taken in a core reset, %0d in a slave %s",
+             version_reads, version_in_core_reset, version_in_slave_reset,
+             $sformatf("reset, %0d right after a slave reset", version_after_slave_reset));
     hammer_running = 0;
   endtask
 
@@ -1087,6 +1115,53 @@
           clear_errors(5'h1F);
         end
 
+    // a VERSION read offered in each cycle from just before a reset until after its release
+    begin
+      int in_core_reset;
+      int in_slave_reset;
+      int after_slave_release;
+      int dropped;
+      in_core_reset = 0;
+      in_slave_reset = 0;
+      after_slave_release = 0;
+      dropped = 0;
+      for (int kind = 0; kind < 3; kind++)
+        for (int offset = -2; offset < 22; offset++) begin
+          axi_command_t command;
+          axi_result_t result;
+          longint reset_cycle;
+          wait_for_parity(0);
+          reset_cycle = cycle + 8;
+          command = new_command(0, ADDR_VERSION, 0, 0);
+          command.not_before = reset_cycle + offset;
+          read_queue.push_back(command);
+          while (cycle < reset_cycle) @(posedge clk);
+          fork
+            reset_now(kind, 8, 4);
+          join_none
+          wait_read(command.id, result);
+          wait_cycles(30);
+          check("VERSION read in each cycle of a reset", result.dropped ? kind != 0
+                : result.response == OKAY && result.data == RELEASE_VERSION,
+                $sformatf("reset kind %0d, offset %0d: VERSION read 0x%08h with response %0d (dropped %0d)", kind,
+                          offset, result.data, result.response, result.dropped));
+          if (result.dropped) dropped++;
+          else begin
+            if (result.core_edge >= 2) in_core_reset++;
+            if (result.accept_reset_edge >= 0) in_slave_reset++;
+            if (kind != 0 && slave_release_cycle > reset_cycle && result.address_cycle >= slave_release_cycle)
+              after_slave_release++;
+          end
+          if (kind != 0) restore_settings(settings);
+        end
+      $display("resets: VERSION reads taken from core reset edge 2 %0d, in a slave reset %0d, after a slave %s",
+               in_core_reset, in_slave_reset, $sformatf("release %0d, dropped %0d", after_slave_release, dropped));
+      check("VERSION reads taken in a core reset and after a slave reset",
+            in_core_reset > 0 && after_slave_release > 0,
+            $sformatf("%0d reads taken from core reset edge 2, %0d after a slave release", in_core_reset,
+                      after_slave_release));
+    end
+
     // an access in the first cycle after a core reset
     begin
       axi_command_t command;
@@ -1111,6 +1186,7 @@
 
     watchdog_limit = 80000;
     check_register(ADDR_ID, "reset values");
+    check_register(ADDR_VERSION, "reset values");
     for (int addr = 4; addr <= 8'h14; addr += 4) check_register(8'(addr), "reset values");
     read_register(ADDR_STATUS, value);
     check("reset values", value == 32'h2, $sformatf("STATUS 0x%08h after reset", value));
@@ -1155,7 +1231,9 @@
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     read_register(ADDR_STATUS, value);
     check("read-only registers", value == 32'h2, $sformatf("STATUS 0x%08h after a write", value));
-    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h05, 8'h1E};
+    write_register(ADDR_VERSION, 32'hFFFF_FFFF);
+    check_register(ADDR_VERSION, "read-only registers");
+    unmapped = '{8'h28, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h05, 8'h1E};
     foreach (unmapped[i]) begin
       write_register(unmapped[i], 32'hFFFF_FFFF);
       read_register(unmapped[i], value);
@@ -1259,3 +1337,380 @@
     check("a write during a frame applies from the next frame", failures == failures_before,
           "frames did not match the model");
   endtask
+
+  // release 1.1: label 3 at row propagation
+  typedef struct {
+    string name;
+    int frame_number;
+    int line;
+    string wanted;
+  } label_case_t;
+
+  label_case_t label_cases[$];
+
+  // head, then fill repeated, then tail, to width labels
+  function automatic string label_line(string head, string fill, string tail, int width);
+    string line;
+    line = head;
+    while (line.len() < width - tail.len()) line = {line, fill};
+    return {line, tail};
+  endfunction
+
+  function automatic void set_line(dea_scene scene, int line, string labels);
+    for (int x = 0; x < scene.width; x++) scene.label[line * scene.width + x] = int'(labels[x]) - 48;
+  endfunction
+
+  function automatic void add_label_case(string name, int frame_number, int line, string wanted);
+    label_case_t entry;
+    entry.name = name;
+    entry.frame_number = frame_number;
+    entry.line = line;
+    entry.wanted = wanted;
+    label_cases.push_back(entry);
+  endfunction
+
+  // the model against the hand-worked labels, and the output beats against the model
+  function automatic void check_label_case(label_case_t entry);
+    string problem;
+    string first;
+    int differ;
+    differ = 0;
+    for (int x = 0; x < entry.wanted.len(); x++) begin
+      longint key;
+      int hand;
+      key = pixel_key(entry.frame_number, entry.line, x);
+      hand = int'(entry.wanted[x]) - 48;
+      problem = "";
+      if (!seen_label.exists(key)) problem = $sformatf("column %0d never left the unit", x);
+      else if (model_label[key] != hand)
+        problem = $sformatf("column %0d: the model gives label %0d, hand-worked %0d", x, model_label[key], hand);
+      else if (seen_label[key] != hand)
+        problem = $sformatf("column %0d: label %0d seen, %0d expected", x, seen_label[key], hand);
+      if (problem != "") begin
+        if (differ == 0) first = problem;
+        differ++;
+      end
+    end
+    problem = $sformatf("frame %0d line %0d, %0d of %0d columns differ", entry.frame_number, entry.line, differ,
+                        entry.wanted.len());
+    if (differ > 0) $display("label case %s: %s, first %s", entry.name, problem, first);
+    check(entry.name, differ == 0, problem);
+  endfunction
+
+  function automatic dea_scene blank_scene(int width, int height);
+    dea_scene scene;
+    scene = new(width, height);
+    scene.luma = new[width * height];
+    scene.chroma = new[width * height];
+    scene.depth = new[width * height];
+    scene.label = new[width * height];
+    foreach (scene.chroma[i]) scene.chroma[i] = 512;
+    return scene;
+  endfunction
+
+  // The first frame has a depth step between lines 10 and 11 and a luma step between lines 12 and 13, so
+  // centers 10 (k = 2, cost 1478) and 11 (k = 1, cost 1462) copy line 9 into lines 10 and 11. The second
+  // has a depth step between columns 20 and 21 and a luma step between columns 16 and 17 on every line:
+  // center 20 (k = -3, cost 1494) writes columns 18 to 20, and center 21 (k = -4, cost 1510) then writes
+  // columns 18 to 21 with the 3 of column 22.
+  task automatic queue_label_frames(int first);
+    settings_t settings;
+    dea_scene scene;
+    string column_span;
+    string line_span;
+
+    settings = reset_settings();
+    settings.width = 64;
+    settings.depth_weight = 0;
+    wait_sources_idle();
+    write_settings(settings);
+
+    scene = blank_scene(64, 20);
+    for (int y = 0; y < 20; y++)
+      for (int x = 0; x < 64; x++) begin
+        scene.depth[y * 64 + x] = y <= 10 ? 100 : 500;
+        scene.luma[y * 64 + x] = y <= 12 ? 200 : 800;
+      end
+    column_span = label_line("11110", "0", "", 64);
+    set_line(scene, 0, label_line("3310", "1", "", 64));
+    add_label_case("label 3 at column 0", first, 0, label_line("0010", "1", "", 64));
+    set_line(scene, 1, label_line("30", "0", "", 64));
+    add_label_case("label 3 at column 0", first, 1, label_line("00", "0", "", 64));
+    set_line(scene, 2, label_line("12302330231323", "0", "", 64));
+    add_label_case("label 3 after a 2", first, 2, label_line("11100000001111", "0", "", 64));
+    set_line(scene, 3, label_line("13303133303", "2", "", 64));
+    add_label_case("label 3 after a 3", first, 3, label_line("11100111100", "0", "", 64));
+    set_line(scene, 4, label_line(label_line("", "0", "1", 31), "3", "", 64));
+    add_label_case("a run of 3s to the end of a line", first, 4, label_line(label_line("", "0", "1", 31), "1", "", 64));
+    set_line(scene, 5, label_line("", "3", "", 64));
+    add_label_case("a run of 3s to the end of a line", first, 5, label_line("", "0", "", 64));
+    set_line(scene, 6, label_line("23231", "0", "", 64));
+    add_label_case("label 3 after a 2", first, 6, label_line("00001", "0", "", 64));
+    set_line(scene, 7, label_line("", "0", "13", 64));
+    add_label_case("label 3 after a 3", first, 7, label_line("", "0", "11", 64));
+    set_line(scene, 8, label_line("", "1", "", 64));
+    set_line(scene, 9, label_line("13330", "3", "", 64));
+    add_label_case("label 3 at the source of a snap", first, 9, column_span);
+    set_line(scene, 10, label_line("", "1", "", 64));
+    add_label_case("label 3 copied by the snap into a span", first, 10, column_span);
+    set_line(scene, 11, label_line("", "0", "", 64));
+    add_label_case("label 3 copied by the snap into a span", first, 11, column_span);
+    for (int y = 12; y < 19; y++) set_line(scene, y, label_line("", "0", "", 64));
+    set_line(scene, 19, label_line("", "1", "", 64));
+    add_label_case("known labels beside label 3", first, 8, label_line("", "1", "", 64));
+    add_label_case("known labels beside label 3", first, 12, label_line("", "0", "", 64));
+    add_label_case("known labels beside label 3", first, 19, label_line("", "1", "", 64));
+    queue_frame(scene, steady(0));
+
+    scene = blank_scene(64, 3);
+    line_span = label_line(label_line("0", "1", "", 23), "0", "", 64);
+    for (int y = 0; y < 3; y++) begin
+      for (int x = 0; x < 64; x++) begin
+        scene.depth[y * 64 + x] = x <= 20 ? 100 : 500;
+        scene.luma[y * 64 + x] = x <= 16 ? 200 : 800;
+      end
+      set_line(scene, y, label_line(label_line("3", "1", "00003", 23), "0", "", 64));
+      add_label_case("label 3 copied by the snap into a span", first + 1, y, line_span);
+    end
+    queue_frame(scene, steady(minimum_blanking(64)));
+  endtask
+
+  function automatic string repeat_label(string label, int count);
+    string line;
+    line = "";
+    repeat (count) line = {line, label};
+    return line;
+  endfunction
+
+  // The first frame is the snap of the second frame of queue_label_frames moved 180 columns to the right on a
+  // stripe of 256, so centers 200 and 201 write columns 198 to 201 with the 3 of column 202. The second frame
+  // has the widest stripe and flat depth and luma, so no center is an edge and every label reaches row
+  // propagation as it was sent.
+  task automatic queue_wide_label_frames(int first);
+    localparam int WIDTH = 1024;
+    settings_t settings;
+    dea_scene scene;
+    string lines[6];
+    string wanted[6];
+    string names[6];
+
+    settings = reset_settings();
+    settings.width = 256;
+    settings.depth_weight = 0;
+    wait_sources_idle();
+    write_settings(settings);
+
+    scene = blank_scene(256, 3);
+    for (int y = 0; y < 3; y++) begin
+      for (int x = 0; x < 256; x++) begin
+        scene.depth[y * 256 + x] = x <= 200 ? 100 : 500;
+        scene.luma[y * 256 + x] = x <= 196 ? 200 : 800;
+      end
+      set_line(scene, y, {"3", repeat_label("1", 197), "00003", repeat_label("0", 53)});
+      add_label_case("label 3 copied by the snap into a span past column 64", first, y,
+                     {"0", repeat_label("1", 202), repeat_label("0", 53)});
+    end
+    queue_frame(scene, steady(minimum_blanking(64)));
+
+    settings = reset_settings();
+    settings.width = WIDTH;
+    wait_sources_idle();
+    write_settings(settings);
+
+    lines[0] = {repeat_label("0", 100), "1", repeat_label("3", 923)};
+    wanted[0] = {repeat_label("0", 100), repeat_label("1", 924)};
+    names[0] = "a run of 3s to the end of a wide line";
+    lines[1] = repeat_label("3", WIDTH);
+    wanted[1] = repeat_label("0", WIDTH);
+    names[1] = "a wide line of 3s";
+    lines[2] = {repeat_label("1", 300), "2", repeat_label("3", 723)};
+    wanted[2] = repeat_label("1", WIDTH);
+    names[2] = "3s after a 2 on a wide line";
+    lines[3] = {"2", repeat_label("3", 1023)};
+    wanted[3] = repeat_label("0", WIDTH);
+    names[3] = "3s after a 2 on a wide line";
+    lines[4] = {repeat_label("3", 700), "1", repeat_label("3", 323)};
+    wanted[4] = {repeat_label("0", 700), repeat_label("1", 324)};
+    names[4] = "3s broken by a known label past column 64";
+    lines[5] = {repeat_label("3", 65), "1", repeat_label("3", 445), "01", repeat_label("3", 487), "0",
+                repeat_label("3", 23)};
+    wanted[5] = {repeat_label("0", 65), repeat_label("1", 446), "0", repeat_label("1", 488), repeat_label("0", 24)};
+    names[5] = "3s broken by a known label past column 64";
+
+    scene = blank_scene(WIDTH, 6);
+    foreach (scene.depth[i]) begin
+      scene.depth[i] = 300;
+      scene.luma[i] = 200;
+    end
+    foreach (lines[y]) begin
+      set_line(scene, y, lines[y]);
+      add_label_case(names[y], first + 1, y, wanted[y]);
+    end
+    queue_frame(scene, steady(minimum_blanking(256)));
+  endtask
+
+  // release 1.1: the VERSION register
+  task automatic check_version(string name);
+    axi_result_t result;
+    axi_read(ADDR_VERSION, result);
+    check(name, !result.dropped && result.response == OKAY && result.data == RELEASE_VERSION,
+          $sformatf("VERSION read 0x%08h with response %0d (dropped %0d)", result.data, result.response,
+                    result.dropped));
+  endtask
+
+  task automatic check_other_registers(string name);
+    bit [31:0] value;
+    for (int addr = 0; addr <= 8'h14; addr += 4) check_register(8'(addr), name);
+    read_register(ADDR_STATUS, value);
+    check(name, value == {16'd0, 8'(model.frames_done), 6'd0, 2'b10},
+          $sformatf("STATUS 0x%08h, expected WAIT_SOF and FRAME_COUNT %0d", value, model.frames_done % 256));
+    check_error_register(name);
+  endtask
+
+  // The readys toggle while their channel is idle, so a read and a write offered at a falling edge on which
+  // all three readys are low are taken together on the next rising edge but one. A read answered at once
+  // shifts arready by one cycle against awready and wready, which brings them into step.
+  task automatic axi_read_write(bit [7:0] read_addr, bit [7:0] write_addr, bit [31:0] data, bit [3:0] strb,
+                                output axi_result_t read_result, output axi_result_t write_result);
+    int tries;
+    while (read_busy || write_busy || read_queue.size() > 0 || write_queue.size() > 0) @(negedge s_axi_aclk);
+    tries = 0;
+    forever begin
+      @(negedge s_axi_aclk);
+      if ((s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0) || tries == 8) break;
+      if (s_axi_arready !== s_axi_awready) axi_read(ADDR_ID, read_result);
+      tries++;
+    end
+
+    fork
+      axi_read(read_addr, read_result);
+      axi_write(write_addr, data, strb, write_result);
+    join
+  endtask
+
+  function automatic bit [31:0] expected_read(bit [7:0] addr);
+    return addr == ADDR_ERROR ? 32'(model.flags) : register_value(addr, shadow);
+  endfunction
+
+  // the read may return the value before or after the write
+  task automatic check_read_write(string name, bit [7:0] read_addr, bit [7:0] write_addr, bit [31:0] data,
+                                  bit [3:0] strb);
+    axi_result_t read_result;
+    axi_result_t write_result;
+    bit [31:0] old_value;
+    bit [31:0] new_value;
+
+    old_value = expected_read(read_addr);
+    axi_read_write(read_addr, write_addr, data, strb, read_result, write_result);
+    new_value = expected_read(read_addr);
+
+    check("read and write taken on one edge", !read_result.dropped && !write_result.dropped
+          && read_result.address_cycle == write_result.address_cycle
+          && write_result.data_cycle == write_result.address_cycle,
+          $sformatf("read of 0x%02h taken at cycle %0d, write to 0x%02h at cycles %0d and %0d", read_addr,
+                    read_result.address_cycle, write_addr, write_result.address_cycle, write_result.data_cycle));
+    check(name, write_result.response == (mapped(write_addr) ? OKAY : SLVERR),
+          $sformatf("write of 0x%08h to 0x%02h answered %0d", data, write_addr, write_result.response));
+    check(name, read_result.response == OKAY && (read_result.data == old_value || read_result.data == new_value),
+          $sformatf("0x%02h read 0x%08h with response %0d beside a write to 0x%02h, expected 0x%08h or 0x%08h",
+                    read_addr, read_result.data, read_result.response, write_addr, old_value, new_value));
+    check_version("registers after a read and a write on one edge");
+    check_other_registers("registers after a read and a write on one edge");
+  endtask
+
+  task automatic test_release_1_1();
+    bit [7:0] neighbours[9];
+    bit [31:0] version_data[5];
+    bit [3:0] version_strobes[5];
+    int first;
+
+    watchdog_limit = 60000;
+    ready_mode = 0;
+
+    // the value, then writes that change nothing with settings off their reset values and DISCARD set
+    check_version("VERSION value");
+    write_settings(random_settings(4 * random.range(16, 256)));
+    color_plan.push_back(junk_beat(0));
+    wait_cycles(40);
+    check("VERSION writes with an error flag set", model.flags[DISCARD], "no DISCARD raised");
+    version_data = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_001F, 32'h0000_0040, 32'h0000_FEFE};
+    version_strobes = '{4'hF, 4'hF, 4'h1, 4'h3, 4'h2};
+    foreach (version_data[i]) begin
+      axi_result_t result;
+      axi_write(ADDR_VERSION, version_data[i], version_strobes[i], result);
+      check("VERSION write answered OKAY", !result.dropped && result.response == OKAY,
+            $sformatf("write of 0x%08h answered %0d (dropped %0d)", version_data[i], result.response,
+                      result.dropped));
+      check_version("VERSION unchanged by a write");
+    end
+    check_other_registers("other registers unchanged by VERSION writes");
+
+    // one address bit away from VERSION, and 0x3C beside ERROR
+    neighbours = '{8'h24, 8'h21, 8'h22, 8'h28, 8'h30, 8'h60, 8'hA0, 8'h23, 8'h3C};
+    foreach (neighbours[i]) begin
+      axi_result_t result;
+      string name;
+      name = neighbours[i] == 8'h24 ? "SLVERR at 0x24" : "SLVERR beside VERSION";
+      axi_write(neighbours[i], 32'hFFFF_FFFF, 4'hF, result);
+      check(name, !result.dropped && result.response == SLVERR,
+            $sformatf("write to 0x%02h answered %0d (dropped %0d)", neighbours[i], result.response, result.dropped));
+      axi_read(neighbours[i], result);
+      check(name, !result.dropped && result.response == SLVERR && result.data == 0,
+            $sformatf("read of 0x%02h answered %0d with 0x%08h", neighbours[i], result.response, result.data));
+    end
+    check_version("VERSION unchanged by a write");
+    check_other_registers("other registers unchanged by writes beside VERSION");
+
+    // reads in either order with ID, held back at random
+    axi_random_delays = 1;
+    for (int n = 0; n < 6; n++) begin
+      check_version("VERSION read with delays");
+      check_register(ADDR_ID, "ID between VERSION reads");
+    end
+    axi_random_delays = 0;
+
+    // a read and a write on one edge
+    check_read_write("VERSION read in the cycle of a VERSION write", ADDR_VERSION, ADDR_VERSION, 32'hFFFF_FFFF,
+                     4'hF);
+    check_read_write("VERSION read in the cycle of a VERSION write", ADDR_VERSION, ADDR_VERSION, 32'h0000_0000,
+                     4'hF);
+    check_read_write("VERSION read in the cycle of a VERSION write", ADDR_VERSION, ADDR_VERSION, 32'h0000_FEFE,
+                     4'h3);
+    check_read_write("VERSION read in the cycle of a write to another register", ADDR_VERSION,
+                     ADDR_EDGE_THRESHOLD, 32'(random.range(64, 1600)), 4'hF);
+    check_read_write("VERSION read in the cycle of a write to another register", ADDR_VERSION, ADDR_STRIPE_WIDTH,
+                     32'(4 * random.range(16, 256)), 4'hF);
+    check_read_write("VERSION read in the cycle of a write to another register", ADDR_VERSION, ADDR_DEPTH_WEIGHT,
+                     32'(random.range(1, 255)), 4'h1);
+    check_read_write("read of another register in the cycle of a VERSION write", ADDR_ID, ADDR_VERSION,
+                     32'hFFFF_FFFF, 4'hF);
+    check_read_write("read of another register in the cycle of a VERSION write", ADDR_EDGE_THRESHOLD,
+                     ADDR_VERSION, 32'h0000_1FFF, 4'h3);
+    check_read_write("read of another register in the cycle of a VERSION write", ADDR_DEPTH_TOLERANCE,
+                     ADDR_VERSION, 32'h0000_0000, 4'hF);
+    check_read_write("read of another register in the cycle of a VERSION write", ADDR_ERROR, ADDR_VERSION,
+                     32'h0000_001F, 4'hF);
+
+    // only STATUS and ERROR read 0 in a core reset, and VERSION has no reset value to lose
+    fork
+      reset_now(0, 16, 4);
+    join_none
+    while (core_reset_edge() < 3) @(posedge clk);
+    check_version("VERSION in a core reset");
+    wait_cycles(40);
+    reset_at(1, 0, 4, 4);
+    while (s_axi_awready !== 1'b1) @(posedge s_axi_aclk);
+    check_version("VERSION after a slave reset");
+    check_other_registers("reset values");
+
+    // label 3 at row propagation
+    latency_mode = 1;
+    capture_labels = 1;
+    first = model.frames_started;
+    queue_label_frames(first);
+    queue_wide_label_frames(first + 2);
+    quiesce("label 3");
+    foreach (label_cases[i]) check_label_case(label_cases[i]);
+    check("label 3 frames ended", model.frames_done == first + 4,
+          $sformatf("%0d frames ended, expected 4", model.frames_done - first));
+  endtask
diff -ru a/tests/cases/model_cases.txt b/tests/cases/model_cases.txt
--- a/tests/cases/model_cases.txt
+++ b/tests/cases/model_cases.txt
@@ -150,7 +150,7 @@
 end
 
 # center 4 (k = -1, cost 1262) writes column 4 with 0, center 5 (k = -3, cost 1071) writes columns 3 to 5
-# with 3 and wins
+# with 3 and wins; row propagation then fills columns 3 to 6 from column 2
 frame later_center_wins
 half_width 3
 size 11 1
@@ -164,7 +164,7 @@
 label
 1 1 1 1 1 0 3 0 0 0 0
 expect
-1 1 1 3 3 3 3 0 0 0 0
+1 1 1 1 1 1 1 0 0 0 0
 end
 
 # center 0 has no valid candidate; center 1 cannot take k < 0 and takes k = 3 (cost 1263) against
@@ -221,7 +221,7 @@
 1 1 1 1 1 1 1 0 0 0 0 0
 end
 
-# no edge can reach threshold 8191; unknown labels take the output label on their left
+# no edge can reach threshold 8191; unknown labels (2 and 3) take the output label on their left
 frame propagation
 half_width 2
 size 8 2
@@ -239,10 +239,42 @@
 2 2 1 2 0 2 3 2
 0 2 2 1 1 2 0 2
 expect
-0 0 1 1 0 0 3 3
+0 0 1 1 0 0 0 0
 0 0 0 1 1 1 0 0
 end
 
+# label 3 at column 0 after a line that ends in 1, after a 2, after a 3, and in runs to the end of a line
+frame propagation_three
+half_width 2
+size 8 4
+settings 8191 16 16 64
+depth
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+luma
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+chroma
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+0 0 0 0 0 0 0 0
+label
+3 3 1 2 3 0 3 1
+3 0 2 3 1 3 3 3
+1 3 3 3 3 3 3 3
+3 3 3 3 3 3 3 3
+expect
+0 0 1 1 1 0 0 1
+0 0 0 0 1 1 1 1
+1 1 1 1 1 1 1 1
+0 0 0 0 0 0 0 0
+end
+
 # edge centers lie on x + y = 10 and 11 and take k = 2 (costs 1342 and 1406); only rows and columns 3 to 8 are checked, out of reach of the border centers
 frame diagonal
 half_width 3
@@ -629,7 +661,8 @@
 flags 8
 end
 
-# pixels ahead of the first start of frame are discarded, on each stream alone
+# pixels ahead of the first start of frame are discarded, on each stream alone; the label 3 of the
+# last pixel takes the 1 on its left
 stream discard_to_sof
 half_width 2
 settings 4 8191 16 16 64
@@ -650,7 +683,7 @@
 40 0 0 1
 41 1 0 0
 42 1 0 0
-43 3 1 2
+43 1 1 2
 flags 16
 end
 
