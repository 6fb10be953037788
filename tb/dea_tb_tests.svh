  task automatic read_identity();
    bit [31:0] value;
    read_register(ADDR_ID, value);
    check("ID register", value[31:8] == 24'h444541 && value[7:0] >= 1 && value[7:0] <= 16,
          $sformatf("ID read 0x%08h", value));
    half_width = value[7:0] >= 1 && value[7:0] <= 16 ? int'(value[7:0]) : 8;
    $display("HALF_WIDTH %0d, read from the ID register", half_width);
  endtask

  function automatic void finish_run();
    if (model != null) begin
      if (seen.size() > 0 || model.expected.size() > 0)
        fail("outputs complete", $sformatf("at the end: %0d beats expected and %0d seen not compared",
             model.expected.size(), seen.size()));
      $display("coverage: %0d frames, %0d output beats compared, %0d lost to core resets", model.frames_started,
               outputs_compared, dropped_beats);
      $display("coverage: %0d edge centers (horizontal %0d, vertical %0d, diagonal %0d, anti-diagonal %0d)",
               model.total_edges, model.total_axis[0], model.total_axis[1], model.total_axis[2],
               model.total_axis[3]);
      $display("coverage: %0d snaps, %0d within HALF_WIDTH of a border (%0d, %0d, %0d, %0d by axis), %s",
               model.total_snaps, model.total_border[0] + model.total_border[1] + model.total_border[2]
               + model.total_border[3], model.total_border[0], model.total_border[1], model.total_border[2],
               model.total_border[3], $sformatf("%0d ties, %0d overlapping writes", model.total_ties,
                                                model.total_overlaps));
      $display("coverage: error events SHORT_LINE %0d, LONG_LINE %0d, MARKER_MISMATCH %0d, EARLY_SOF %0d, DISCARD %0d",
               model.event_count[0], model.event_count[1], model.event_count[2], model.event_count[3],
               model.event_count[4]);
      if (latency_checked > 0)
        $display("coverage: %0d pixels held to the latency bound, worst %0d clocks of %0d", latency_checked,
                 latency_worst, LATENCY_BOUND);
    end
    foreach (check_passed[name])
      $display("check %-58s passed %7d  failed %5d", name, check_passed[name], check_failed[name]);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // hand-worked cases of the reference model
  function automatic string read_word(int fd);
    string word;
    string rest;
    forever begin
      if ($fscanf(fd, "%s", word) != 1) return "";
      if (word.len() > 0 && word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      return word;
    end
  endfunction

  function automatic int read_number(int fd);
    int value;
    if ($fscanf(fd, "%d", value) != 1) begin
      fail("model cases", "the case file ends inside a case");
      return 0;
    end
    return value;
  endfunction

  function automatic bit expect_word(int fd, string wanted);
    string word;
    word = read_word(fd);
    if (word != wanted) begin
      fail("model cases", $sformatf("expected '%s' in the case file, found '%s'", wanted, word));
      return 0;
    end
    return 1;
  endfunction

  function automatic void read_grid(int fd, string title, int count, ref int values[]);
    values = new[count];
    void'(expect_word(fd, title));
    for (int i = 0; i < count; i++) values[i] = read_number(fd);
  endfunction

  function automatic void run_frame_case(int fd);
    string name;
    int width;
    int height;
    int checked;
    int differ;
    int depth[];
    int luma[];
    int chroma[];
    int label[];
    int wanted[];
    settings_t settings;
    dea_frame frame;
    int case_half_width;

    name = read_word(fd);
    void'(expect_word(fd, "half_width"));
    case_half_width = read_number(fd);
    void'(expect_word(fd, "size"));
    width = read_number(fd);
    height = read_number(fd);
    void'(expect_word(fd, "settings"));
    settings.width = width;
    settings.edge_threshold = read_number(fd);
    settings.depth_tolerance = read_number(fd);
    settings.distance_penalty = read_number(fd);
    settings.depth_weight = read_number(fd);
    read_grid(fd, "depth", width * height, depth);
    read_grid(fd, "luma", width * height, luma);
    read_grid(fd, "chroma", width * height, chroma);
    read_grid(fd, "label", width * height, label);
    read_grid(fd, "expect", width * height, wanted);
    void'(expect_word(fd, "end"));

    frame = new(0, case_half_width, settings);
    for (int i = 0; i < width * height; i++) frame.add_pixel(luma[i], chroma[i], depth[i], label[i], i);
    frame.finish();
    checked = 0;
    differ = 0;
    for (int i = 0; i < width * height; i++)
      if (wanted[i] >= 0) begin
        checked++;
        if (frame.final_label[i] != wanted[i]) begin
          if (differ == 0)
            $display("model case %s: pixel (%0d, %0d) gives label %0d, hand-worked %0d", name, i / width,
                     i % width, frame.final_label[i], wanted[i]);
          differ++;
        end
      end
    check("model cases", differ == 0, $sformatf("frame case %s: %0d of %0d labels differ", name, differ, checked));
    $display("model case %-22s %4d labels checked, %0d differ", name, checked, differ);
  endfunction

  function automatic void read_beats(int fd, string title, settings_t settings, ref beat_t beats[$]);
    int count;
    beats.delete();
    void'(expect_word(fd, title));
    count = read_number(fd);
    for (int i = 0; i < count; i++) begin
      beat_t beat;
      int low;
      int high;
      low = read_number(fd);
      high = read_number(fd);
      beat.data = {10'(high), 10'(low)};
      beat.last = read_number(fd) != 0;
      beat.user = 2'(read_number(fd));
      beat.cycle = i;
      beat.settings = settings;
      beats.push_back(beat);
    end
  endfunction

  function automatic void run_stream_case(int fd);
    string name;
    settings_t settings;
    dea_model case_model;
    beat_t color[$];
    beat_t depth[$];
    beat_t wanted[$];
    int flags;
    int differ;
    int case_half_width;

    name = read_word(fd);
    void'(expect_word(fd, "half_width"));
    case_half_width = read_number(fd);
    case_model = new(case_half_width);
    void'(expect_word(fd, "settings"));
    settings.width = read_number(fd);
    settings.edge_threshold = read_number(fd);
    settings.depth_tolerance = read_number(fd);
    settings.distance_penalty = read_number(fd);
    settings.depth_weight = read_number(fd);
    read_beats(fd, "color", settings, color);
    read_beats(fd, "depth", settings, depth);
    read_beats(fd, "expect", settings, wanted);
    void'(expect_word(fd, "flags"));
    flags = read_number(fd);
    void'(expect_word(fd, "end"));

    foreach (color[i]) case_model.push_color(color[i]);
    foreach (depth[i]) case_model.push_depth(depth[i]);
    case_model.advance();
    differ = 0;
    if (case_model.expected.size() != wanted.size()) differ++;
    foreach (wanted[i])
      if (i < case_model.expected.size()) begin
        expected_t produced;
        produced = case_model.expected[i];
        if (produced.data != wanted[i].data[11:0] || produced.last != wanted[i].last
            || produced.user != wanted[i].user) begin
          if (differ == 0)
            $display("model case %s: beat %0d gives depth %0d label %0d last %0d user %0d, hand-worked %0d %0d %0d %0d",
                     name, i, produced.data[9:0], produced.data[11:10], produced.last, produced.user,
                     wanted[i].data[9:0], wanted[i].data[11:10], wanted[i].last, wanted[i].user);
          differ++;
        end
      end
    if (case_model.flags != 5'(flags)) begin
      $display("model case %s: flags 0x%02h, hand-worked 0x%02h", name, case_model.flags, flags);
      differ++;
    end
    if (case_model.frame != null) differ++;
    check("model cases", differ == 0, $sformatf("stream case %s: %0d differences", name, differ));
    $display("model case %-22s %4d beats checked, %0d differ", name, wanted.size(), differ);
  endfunction

  task automatic test_model();
    int fd;
    string word;
    int cases;
    string path;
    path = "tests/cases/model_cases.txt";
    void'($value$plusargs("cases=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("model cases", {"cannot open ", path});
      return;
    end
    cases = 0;
    forever begin
      word = read_word(fd);
      if (word == "") break;
      cases++;
      if (word == "frame") run_frame_case(fd);
      else if (word == "stream") run_stream_case(fd);
      else begin
        fail("model cases", {"unknown case kind ", word});
        break;
      end
    end
    $fclose(fd);
    check("model cases", cases >= 10, $sformatf("only %0d cases read", cases));
  endtask

  // sustained workload
  task automatic test_workload();
    dea_scene first;
    dea_scene second;
    longint pairs;
    longint offered;
    longint color_start;
    longint depth_start;
    real figure;
    int failures_before;

    watchdog_limit = 120000;
    latency_mode = 1;
    ready_mode = 0;
    failures_before = failures;
    first = new_scene(1024, 24, 14, 0);
    second = new_scene(1024, 24, 14, 0);
    @(negedge clk);
    color_start = color_accepted;
    depth_start = depth_accepted;
    both_offered = 0;
    count_throughput = 1;
    queue_frame(first, steady(0));
    queue_frame(second, steady(minimum_blanking(1024)));
    wait_sources_idle();
    count_throughput = 0;
    quiesce("workload");
    pairs = color_accepted - color_start;
    if (depth_accepted - depth_start < pairs) pairs = depth_accepted - depth_start;
    offered = both_offered;
    figure = offered > 0 ? real'(pairs) / real'(offered) : 0.0;
    check("R8 workload pixels per clock", pairs == 2 * 24 * 1024 && figure >= 1.0,
          $sformatf("%0d pairs in %0d clocks with both sources offering", pairs, offered));
    check("R2 multi-line frames against the model",
          failures == failures_before && outputs_compared >= 2 * 24 * 1024,
          $sformatf("%0d beats compared", outputs_compared));
    $display("workload: %0d pairs accepted in %0d clocks with both sources offering", pairs, offered);
    $display("FIGURE pixels_per_clock %0.4f", figure);
  endtask

  // mostly narrow stripes, since the flush of each frame costs 2 HW lines
  function automatic int random_width();
    return random.chance(60) ? 4 * random.range(16, 64) : 4 * random.range(65, 256);
  endfunction

  // random stripes and settings, after a width falling from 1024 to 64 between back-to-back frames
  task automatic test_random();
    settings_t next;
    timing_t timing;
    dea_scene scene;
    int previous_width;
    int failures_before;

    watchdog_limit = 160000;
    latency_mode = 1;
    ready_mode = 0;
    failures_before = failures;
    next = random_settings(1024);
    write_settings(next);
    scene = new_scene(1024, 3, 8, 0);
    queue_frame(scene, steady(0));
    wait_frame_started();
    next = random_settings(64);
    write_settings(next);
    scene = new_scene(64, 20, 3, 0);
    queue_frame(scene, steady(minimum_blanking(1024)));
    quiesce("width 1024 then 64");
    check("R1 width 1024 then 64 in back-to-back frames", failures == failures_before,
          "the frames did not match the model with the settings written during the first");

    latency_mode = 0;
    axi_random_delays = 1;
    ready_mode = 1;
    ready_percent = random.range(60, 100);
    previous_width = 64;
    next = random_settings(random_width());
    write_settings(next);
    for (int n = 0; n < 7; n++) begin
      int height;
      bit during;
      height = random.range(2, 2 + 2000 / next.width);
      timing.blanking = random.chance(50) ? minimum_blanking(previous_width) : random.range(1, 400);
      timing.line_gap = random.range(0, 24);
      timing.stall_percent = random.range(0, 25);
      timing.stall_max = 6;
      timing.depth_lag = random.range(-2, 2);
      scene = new_scene(next.width, height, random.range(2, 8), random.chance(30));
      previous_width = next.width;
      queue_frame(scene, timing);
      if (n % 4 == 3) ready_percent = random.range(50, 100);
      next = random_settings(random_width());
      during = random.chance(50);
      if (during) wait_frame_started();
      else wait_sources_idle();
      write_settings(next);
      check_register(ADDR_STRIPE_WIDTH);
    end
    quiesce("random stripes");
  endtask

  // edges at every border on every axis, pauses of 100 clocks between lines
  task automatic test_borders();
    settings_t settings;
    timing_t timing;
    dea_scene scene;
    int widths[5];
    int heights[5];
    int gaps[5];
    int previous_width;
    int failures_before;

    watchdog_limit = 80000;
    latency_mode = 1;
    ready_mode = 0;
    widths = '{64, 64, 68, 128, 64};
    heights = '{28, 24, 24, 18, 20};
    gaps = '{100, 0, 100, 100, 100};
    previous_width = 1024;
    failures_before = failures;
    for (int n = 0; n < 5; n++) begin
      settings = reset_settings();
      settings.width = widths[n];
      settings.edge_threshold = random.range(128, 512);
      settings.depth_tolerance = random.range(4, 40);
      settings.distance_penalty = random.range(0, 12);
      settings.depth_weight = random.range(0, 96);
      wait_sources_idle();
      write_settings(settings);
      scene = new_scene(widths[n], heights[n], 1, 1);
      timing = steady(minimum_blanking(previous_width));
      timing.line_gap = gaps[n];
      queue_frame(scene, timing);
      previous_width = widths[n];
    end
    quiesce("borders");
    check("R1 one frame then idle sources", failures == failures_before,
          "the last frame did not leave complete and in time");
    check("pauses of 100 clocks between lines keep the latency bound",
          failures == failures_before && latency_checked > 0, "see the latency failures above");

    // equalities at the threshold, the axis ratio and the tolerance, and -k tied with +k
    for (int variant = 0; variant < 4; variant++) begin
      settings = reset_settings();
      settings.width = 64;
      settings.edge_threshold = 136;
      settings.depth_tolerance = 12;
      settings.distance_penalty = 8;
      settings.depth_weight = variant < 2 ? 0 : 200;
      wait_sources_idle();
      write_settings(settings);
      scene = new(64, 16);
      scene.build_boundary(random, variant, variant < 2 ? 500 : 100);
      queue_frame(scene, steady(minimum_blanking(previous_width)));
      previous_width = 64;
    end
    quiesce("equalities");
    for (int axis = 0; axis < 4; axis++)
      check($sformatf("R7 snaps within HALF_WIDTH of a border, axis %0d", axis), model.total_border[axis] > 0,
            "no snap of this axis near a border");
    check("R9 adjacent edge centers with overlapping spans", model.total_overlaps > 0,
          "no pixel was written by two centers of one line");
    check("tie rule exercised", model.total_ties > 0, "no two candidates had the same cost");
  endtask

  function automatic void fill_rows(ref int rows[], input int first, input int last, input int value);
    for (int y = first; y <= last; y++) rows[y] = value;
  endfunction

  function automatic void queue_rows(settings_t settings, int height, ref int row_depth[], ref int row_luma[],
                                     ref int row_label[], input int previous_width);
    dea_scene scene;
    scene = new(settings.width, height);
    scene.build_rows(row_depth, row_luma, row_label);
    queue_frame(scene, steady(minimum_blanking(previous_width)));
  endfunction

  // costs at the outer candidates worked out by hand, with labels that follow the depth bands, then
  // every offset on every axis
  task automatic test_candidates();
    settings_t settings;
    dea_scene scene;
    int row_depth[];
    int row_luma[];
    int row_label[];
    int ramps[$];
    int heights[4];
    int penalties[4];
    int weights[4];
    int marks[4];
    string axis_names[4];
    int failures_before;

    watchdog_limit = 40000;
    latency_mode = 1;
    ready_mode = 0;
    failures_before = failures;
    settings = reset_settings();
    settings.width = 64;
    settings.edge_threshold = 256;
    row_depth = new[40];
    row_luma = new[40];
    row_label = new[40];

    // centers 8 and 30 see a luma step between offsets 6 and 7 on one side. With no depth weight, +6 and
    // -6 win over +7 and -7 by the distance penalty of 4 alone, so a dark pixel at offset 7 that reads 4
    // or more too bright moves the choice outwards.
    settings.depth_tolerance = 16;
    settings.distance_penalty = 4;
    settings.depth_weight = 0;
    fill_rows(row_depth, 0, 8, 100);
    fill_rows(row_depth, 9, 29, 400);
    fill_rows(row_depth, 30, 39, 100);
    fill_rows(row_luma, 0, 14, 1000);
    fill_rows(row_luma, 15, 23, 0);
    fill_rows(row_luma, 24, 39, 1000);
    foreach (row_label[y]) row_label[y] = row_depth[y] == 100 ? 1 : 0;
    wait_sources_idle();
    write_settings(settings);
    queue_rows(settings, 40, row_depth, row_luma, row_label, 1024);

    // centers 8 and 31 take +8 and -8 at cost 1239 (five far pixels of 40 each, and the luma step of 1000
    // between offsets 7 and 8 doubled and held at 1023) against 1260 for +7 and -7 and 1278 for k = 0.
    // The near depth returns at offset 6, where a depth 16 away would be one more far pixel and lose to
    // k = 0 by one. Lines 8 and 31 carry label 0, because the neighbouring centers read them and would
    // otherwise hide the snap.
    settings.depth_tolerance = 8;
    settings.distance_penalty = 2;
    settings.depth_weight = 40;
    fill_rows(row_depth, 0, 8, 100);
    fill_rows(row_depth, 9, 13, 400);
    fill_rows(row_depth, 14, 25, 100);
    fill_rows(row_depth, 26, 30, 400);
    fill_rows(row_depth, 31, 39, 100);
    fill_rows(row_luma, 0, 7, 232);
    fill_rows(row_luma, 8, 15, 1000);
    fill_rows(row_luma, 16, 23, 0);
    fill_rows(row_luma, 24, 31, 1000);
    fill_rows(row_luma, 32, 39, 232);
    fill_rows(row_label, 0, 7, 1);
    fill_rows(row_label, 8, 31, 0);
    fill_rows(row_label, 32, 39, 1);
    wait_sources_idle();
    write_settings(settings);
    queue_rows(settings, 40, row_depth, row_luma, row_label, 64);

    // with no penalties, +8 and -8 win by 23 on the hold at 1023 of the doubled step of 1000, which
    // would otherwise wrap to less than the 1000 of +7 and -7
    settings.depth_tolerance = 16;
    settings.distance_penalty = 0;
    settings.depth_weight = 0;
    fill_rows(row_depth, 0, 8, 100);
    fill_rows(row_depth, 9, 30, 400);
    fill_rows(row_depth, 31, 39, 100);
    fill_rows(row_luma, 0, 15, 1000);
    fill_rows(row_luma, 16, 23, 0);
    fill_rows(row_luma, 24, 39, 1000);
    foreach (row_label[y]) row_label[y] = row_depth[y] == 100 ? 1 : 0;
    wait_sources_idle();
    write_settings(settings);
    queue_rows(settings, 40, row_depth, row_luma, row_label, 64);

    quiesce("outer candidates");
    check("hand-worked costs at the outer candidates", failures == failures_before, "see the failures above");

    // one frame for each axis, with the distance penalty and the depth weight shared out differently
    failures_before = failures;
    heights = '{17, 17, 33, 33};
    penalties = '{0, 2, 1, 5};
    weights = '{0, 1, 3, 0};
    marks = '{341, 170, 341, 170};
    axis_names = '{"horizontal", "vertical", "diagonal", "anti-diagonal"};
    for (int axis = 0; axis < 4; axis++) begin
      int centers;
      case (axis)
        0: ramps = {10, 31, 52};
        1: ramps = {8};
        2: ramps = {32, 66};
        default: ramps = {-2, 32};
      endcase
      settings.edge_threshold = axis < 2 ? 1200 : 2000;
      settings.depth_tolerance = 16;
      settings.distance_penalty = penalties[axis];
      settings.depth_weight = weights[axis];
      scene = new(64, heights[axis]);
      centers = scene.build_candidates(random, axis, half_width, penalties[axis] + weights[axis], marks[axis],
                                       ramps);
      $display("candidates: %0d edge centers with their window in the %s frame", centers, axis_names[axis]);
      wait_sources_idle();
      write_settings(settings);
      queue_frame(scene, steady(minimum_blanking(64)));
    end
    quiesce("every offset on every axis");

    // the model's choices, which the output beats have matched
    for (int axis = 0; axis < 4; axis++) begin
      string counts;
      int missing;
      counts = "";
      missing = 0;
      for (int k = -half_width; k <= half_width; k++) begin
        counts = {counts, $sformatf(" %0d", model.total_chosen[axis][k + half_width])};
        if (model.total_chosen[axis][k + half_width] == 0) missing++;
      end
      $display("candidates: %s, k = -%0d to %0d chosen%s", axis_names[axis], half_width, half_width, counts);
      if (missing > 0) $error("candidates: %0d offsets never chosen on the %s axis", missing, axis_names[axis]);
      check($sformatf("C1 every offset chosen, axis %0d", axis), missing == 0,
            $sformatf("%0d of %0d offsets never chosen", missing, 2 * half_width + 1));
    end
    check("C1 every offset against the model", failures == failures_before, "see the failures above");
    check("tie rule exercised", model.total_ties > 0, "no two candidates had the same cost");
  endtask

  // renderer back-pressure
  task automatic test_backpressure();
    settings_t settings;
    timing_t timing;
    dea_scene scene;
    longint accepted;
    bit [31:0] status;

    watchdog_limit = 120000;
    ready_mode = 2;
    axi_random_delays = 1;
    for (int n = 0; n < 5; n++) begin
      settings = random_settings(n == 2 ? 64 : 4 * random.range(16, 80));
      wait_sources_idle();
      write_settings(settings);
      timing.blanking = random.range(1, 300);
      timing.line_gap = random.range(0, 8);
      timing.stall_percent = random.range(0, 15);
      timing.stall_max = 4;
      timing.depth_lag = random.range(-1, 1);
      scene = new_scene(settings.width, n == 2 ? 60 : random.range(3, 8), random.range(2, 6), 0);
      queue_frame(scene, timing);
      if (n == 2) begin
        wait_frame_started();
        ready_mode = 3;
        wait_cycles(2500);
        accepted = color_accepted;
        read_register(ADDR_STATUS, status);
        check("STATUS in a frame", status[0] == 1 && status[1] == 0,
              $sformatf("STATUS 0x%08h in the middle of a frame", status));
        wait_cycles(1000);
        check("input stops under back-pressure", color_accepted == accepted && color_tvalid,
              $sformatf("%0d pixels taken in 1000 clocks with out_tready low, source offering %0d",
                        color_accepted - accepted, color_tvalid));
        ready_mode = 2;
      end
    end
    quiesce("back-pressure");
  endtask

  // line ends held long enough to stop the input, with the sources pausing between lines
  task automatic test_stalls();
    settings_t settings;
    timing_t timing;
    dea_scene scene;
    int lengths[2];
    int previous_width;

    watchdog_limit = 40000;
    latency_mode = 0;
    ready_mode = 4;
    lengths = '{200, 320};
    previous_width = 1024;
    for (int n = 0; n < 2; n++) begin
      settings = random_settings(64);
      wait_sources_idle();
      write_settings(settings);
      hold_length = lengths[n];
      timing = steady(minimum_blanking(previous_width));
      timing.line_gap = 60;
      scene = new_scene(64, 32, 4, 0);
      queue_frame(scene, timing);
      previous_width = 64;
    end
    quiesce("held line ends");
    check("holds that stopped the input", holds_checked >= 8, $sformatf("%0d holds stopped the input", holds_checked));
  endtask

  // error cases
  function automatic void scene_beats(int width, int height, int blanking, ref send_t color[$], ref send_t depth[$]);
    dea_scene scene;
    scene = new_scene(width, height, 3, 0);
    frame_beats(scene, steady(blanking), color, depth);
  endfunction

  function automatic void append(ref send_t to[$], ref send_t from[$]);
    foreach (from[i]) to.push_back(from[i]);
  endfunction

  function automatic int line_start(ref send_t beats[$], input int line);
    int count;
    count = 0;
    if (line == 0) return 0;
    foreach (beats[i])
      if (beats[i].last) begin
        count++;
        if (count == line) return i + 1;
      end
    return beats.size();
  endfunction

  function automatic void cut_line(ref send_t beats[$], input int width, input int line, input int column,
                                    input bit end_of_frame);
    int first;
    first = line_start(beats, line) + column + 1;
    for (int i = 0; i < width - column - 1; i++) beats.delete(first);
    beats[first - 1].last = 1;
    beats[first - 1].user[1] = end_of_frame;
  endfunction

  function automatic void stretch_line(ref send_t beats[$], input int width, input int line, input int extra,
                                        input bit keep_end);
    int position;
    send_t beat;
    position = line_start(beats, line) + width - 1;
    beat = beats[position];
    beat.last = 0;
    beat.user = 0;
    for (int i = 0; i < extra; i++) beats.insert(position, beat);
    if (!keep_end) begin
      beats[position + extra].last = 0;
      beats[position + extra].user = 0;
    end
  endfunction

  function automatic void drop_lines(ref send_t beats[$], input int first, input int count);
    for (int i = 0; i < count; i++) beats.delete(first);
  endfunction

  task automatic error_case(int kind, int phase);
    send_t color[$];
    send_t depth[$];
    send_t next_color[$];
    send_t next_depth[$];
    send_t third_color[$];
    send_t third_depth[$];
    string name;
    int width;
    int failures_before;
    longint start;
    width = 64;
    failures_before = failures;
    scene_beats(width, 3, 0, color, depth);
    scene_beats(width, 2, 200, next_color, next_depth);
    case (kind)
      0: begin
        name = "short line";
        cut_line(color, width, 1, 20, 0);
        cut_line(depth, width, 1, 20, 0);
      end
      1: begin
        name = "short last line";
        cut_line(color, width, 2, 30, 1);
        cut_line(depth, width, 2, 30, 1);
      end
      2: begin
        name = "long line";
        stretch_line(color, width, 0, 5, 1);
        stretch_line(depth, width, 0, 5, 1);
      end
      3: begin
        name = "long last line";
        stretch_line(color, width, 2, 7, 1);
        stretch_line(depth, width, 2, 7, 1);
      end
      4: begin
        name = "long line into a start of frame";
        stretch_line(color, width, 2, 3, 0);
        stretch_line(depth, width, 2, 3, 0);
        next_color[0].gap = 0;
        next_depth[0].gap = 0;
      end
      5: begin
        name = "tlast on color alone";
        color[width + 30].last = 1;
      end
      6: begin
        name = "end of frame on depth alone";
        depth[2 * width - 1].user[1] = 1;
      end
      7: begin
        name = "end of frame without tlast";
        color[40].user[1] = 1;
        depth[40].user[1] = 1;
      end
      8: begin
        name = "start of frame in mid-line";
        drop_lines(color, width + 25, 2 * width - 25);
        drop_lines(depth, width + 25, 2 * width - 25);
        next_color[0].gap = 0;
        next_depth[0].gap = 0;
      end
      9: begin
        name = "start of frame on color at a line start";
        drop_lines(color, width, 2 * width);
        next_color[0].gap = 0;
      end
      10: begin
        name = "line lost upstream on depth";
        drop_lines(depth, width, width);
      end
      11: begin
        name = "extra line on color";
        for (int i = 0; i < width; i++) color.insert(width + i, color[width + i]);
      end
      12: begin
        name = "pixels ahead of the start of frame";
        color.push_front(junk_beat(0));
        color.push_front(junk_beat(0));
        depth.push_front(junk_beat(0));
        depth[1].gap = 1;
      end
      13: begin
        name = "start of frame missing on depth";
        depth[0].user[0] = 0;
        scene_beats(width, 2, 200, third_color, third_depth);
      end
      default: begin
        name = "long line meeting disagreeing markers";
        stretch_line(color, width, 0, 6, 1);
        stretch_line(depth, width, 0, 6, 1);
        color[width + 2].last = 1;
      end
    endcase
    if (kind == 13) third_color.delete();
    start = cycle + 40 - cycle % 2;
    color[0].at_cycle = start + phase;
    depth[0].at_cycle = start + phase;
    push_beats(color, depth);
    push_beats(next_color, next_depth);
    push_beats(third_color, third_depth);
    quiesce(name);
    check($sformatf("errors: %s", name), failures == failures_before, "see the failures above");
    if (kind == 8)
      check("R1 start of frame in mid-frame ends the frame and starts the next", failures == failures_before,
            "see the failures above");
    for (int flag = 0; flag < 5; flag++)
      if (model.flags[flag]) begin
        clear_errors(5'(1 << flag));
        check_error_register("ERROR clears one bit at a time");
      end
  endtask

  // an error event racing its clear, at every offset around it on both clk phases
  task automatic collision_sweep();
    int outcome[int];
    longint start;
    axi_command_t command;
    axi_result_t result;
    send_t beat;
    bit [31:0] value;
    int last_clear;
    int first_set;
    bit ordered;

    for (int offset = -16; offset <= 16; offset++) begin
      int delta;
      color_plan.push_back(junk_beat(0));
      wait_cycles(40);
      wait_for_parity(0);
      start = cycle + 24;
      command = new_command(1, ADDR_ERROR, 32'(1 << DISCARD), 4'hF);
      command.not_before = start;
      write_queue.push_back(command);
      beat = junk_beat(0);
      beat.at_cycle = start + offset;
      depth_plan.push_back(beat);
      wait_write(command.id, result);
      wait_sources_idle();
      wait_cycles(60);
      read_register(ADDR_ERROR, value);
      delta = int'(model.last_event_cycle[DISCARD] - (result.address_cycle > result.data_cycle
                                                     ? result.address_cycle : result.data_cycle));
      outcome[delta] = value[DISCARD];
      check("ERROR bits beside a racing clear", value[3:0] == model.flags[3:0],
            $sformatf("ERROR 0x%02h, expected 0x%02h in bits 3 to 0", value, model.flags));
      clear_errors(5'h1F);
    end
    // events well before the clear are cleared and events after it stay, with one crossing
    last_clear = -1000;
    first_set = 1000;
    foreach (outcome[delta]) begin
      if (!outcome[delta]) last_clear = delta;
      else if (first_set == 1000) first_set = delta;
    end
    ordered = last_clear != -1000 && first_set != 1000 && last_clear < first_set;
    $display("collision sweep: events from %0d clocks after the clear keep the flag, events up to %0d are cleared",
             first_set, last_clear);
    check("R5 event and clear in the same cycle keep the flag", ordered,
          $sformatf("outcome by event-to-clear offset not ordered or not crossing (last cleared %0d, first kept %0d)",
                    last_clear, first_set));
  endtask

  task automatic test_errors();
    settings_t settings;
    watchdog_limit = 120000;
    latency_mode = 0;
    ready_mode = 0;
    settings = reset_settings();
    settings.width = 64;
    write_settings(settings);
    for (int kind = 0; kind < 15; kind++) begin
      error_case(kind, 0);
      if (kind == 0 || kind == 2 || kind == 5 || kind == 8 || kind == 12) error_case(kind, 1);
    end
    for (int flag = 0; flag < 5; flag++)
      check($sformatf("R5 error flag %0d raised on both clk phases", flag),
            model.event_parity[flag][0] && model.event_parity[flag][1],
            $sformatf("events seen on even %0d, odd %0d", model.event_parity[flag][0], model.event_parity[flag][1]));
    collision_sweep();
    clear_errors(5'h1F);
    color_plan.push_back(junk_beat(0));
    wait_cycles(40);
    write_register(ADDR_ERROR, 32'h1F, 4'h0);
    check_error_register("ERROR write without byte strobe");
    clear_errors(5'h1F);
  endtask

  // resets
  task automatic background_traffic();
    send_t color[$];
    send_t depth[$];
    timing_t timing;
    dea_scene scene;
    traffic_running = 1;
    while (traffic_on) begin
      if (color_plan.size() < 32 && depth_plan.size() < 32) begin
        scene = new_scene(64, random.range(2, 5), 3, 0);
        timing.blanking = random.range(0, 300);
        timing.line_gap = random.range(0, 20);
        timing.stall_percent = random.range(0, 10);
        timing.stall_max = 4;
        timing.depth_lag = random.range(-1, 1);
        frame_beats(scene, timing, color, depth);
        if (random.chance(25)) begin
          cut_line(color, 64, 0, 30, 0);
          cut_line(depth, 64, 0, 30, 0);
        end
        push_beats(color, depth);
      end
      wait_cycles(16);
    end
    traffic_running = 0;
  endtask

  task automatic hammer_reads();
    bit [7:0] addresses[8];
    addresses = '{ADDR_ID, ADDR_STRIPE_WIDTH, ADDR_EDGE_THRESHOLD, ADDR_DEPTH_TOLERANCE, ADDR_DISTANCE_PENALTY,
                  ADDR_DEPTH_WEIGHT, ADDR_STATUS, ADDR_ERROR};
    hammer_running = 1;
    while (hammer_on) begin
      axi_command_t command;
      axi_result_t result;
      settings_t after;
      command = new_command(0, addresses[random.range(0, 7)], 0, 0);
      command.address_delay = 0;
      command.response_delay = 0;
      read_queue.push_back(command);
      wait_read(command.id, result);
      after = shadow;
      if (result.dropped || command.addr == ADDR_STATUS || command.addr == ADDR_ERROR) continue;
      if (result.accept_reset_edge >= 0 || slave_reset_cycle > result.address_cycle) continue;
      check("register values around resets", result.response == OKAY
            && (result.data == register_value(command.addr, result.settings)
                || result.data == register_value(command.addr, after)),
            $sformatf("0x%02h read 0x%08h, expected 0x%08h", command.addr, result.data,
                      register_value(command.addr, result.settings)));
      if (slave_release_cycle > slave_reset_cycle && result.address_cycle - slave_release_cycle <= 10)
        check("R6 first access after a slave reset", result.data == register_value(command.addr, reset_settings()),
              $sformatf("0x%02h read 0x%08h right after the reset", command.addr, result.data));
    end
    hammer_running = 0;
  endtask

  function automatic bit sof_window_open();
    return (color_tvalid && color_tuser[0]) || (depth_tvalid && depth_tuser[0]) || color_since_sof < SOF_MARGIN
        || depth_since_sof < SOF_MARGIN;
  endfunction

  task automatic restore_settings(settings_t settings);
    write_settings(settings);
    hold_sof = 0;
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
    while (traffic_running) @(negedge clk);
    hold_sof = 0;
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
  endtask

  // five frames that raise every flag: short, long and early start of frame, then disagreeing markers
  task automatic raise_every_flag();
    send_t color[$];
    send_t depth[$];
    send_t next_color[$];
    send_t next_depth[$];
    scene_beats(64, 3, 20, color, depth);
    cut_line(color, 64, 0, 20, 0);
    cut_line(depth, 64, 0, 20, 0);
    stretch_line(color, 64, 1, 4, 1);
    stretch_line(depth, 64, 1, 4, 1);
    drop_lines(color, line_start(color, 2) + 25, 64 - 25);
    drop_lines(depth, line_start(depth, 2) + 25, 64 - 25);
    push_beats(color, depth);
    scene_beats(64, 2, 0, color, depth);
    color[30].last = 1;
    push_beats(color, depth);
    scene_beats(64, 2, 200, next_color, next_depth);
    push_beats(next_color, next_depth);
    quiesce("every flag");
    check("all five flags raised", model.flags == 5'h1F, $sformatf("model flags 0x%02h", model.flags));
  endtask

  task automatic test_resets();
    settings_t settings;
    timing_t timing;
    dea_scene scene;
    longint base;
    int failures_before;
    bit [31:0] value;

    watchdog_limit = 160000;
    latency_mode = 0;
    ready_mode = 1;
    ready_percent = 90;
    settings = reset_settings();
    settings.width = 64;
    settings.edge_threshold = 200;
    write_settings(settings);

    // core reset in mid-frame with one stream a pixel ahead
    for (int lead = 0; lead < 2; lead++) begin
      failures_before = failures;
      timing = steady(10);
      timing.depth_lag = lead == 0 ? 1 : -1;
      scene = new_scene(64, 6, 4, 0);
      base = color_accepted;
      queue_frame(scene, timing);
      while (color_accepted < base + 70 + 90 * lead) @(negedge clk);
      reset_at(0, lead, 4, 4);
      scene = new_scene(64, 3, 4, 0);
      queue_frame(scene, steady(20));
      scene = new_scene(64, 3, 4, 0);
      queue_frame(scene, steady(300));
      quiesce("core reset with one stream ahead");
      check("core reset with one stream a pixel ahead re-pairs at start of frame",
            failures == failures_before && model.frames_done == 2,
            $sformatf("%0d frames after the reset, expected 2", model.frames_done));
    end
    clear_errors(5'h1F);

    // odd number of clears, then a reset of either domain
    for (int kind = 1; kind >= 0; kind--) begin
      reset_at(1, 0, 4, 4);
      restore_settings(settings);
      raise_every_flag();
      clear_errors(5'h1F);
      check_error_register("error flags");
      raise_every_flag();
      reset_at(kind, 1, 4, 4);
      if (kind == 1) restore_settings(settings);
      else raise_every_flag();
      wait_cycles(200);
      check_error_register(kind == 1 ? "R5 slave reset after an odd number of clears keeps every flag"
                                     : "R5 core reset after an odd number of clears issues no clear");
      clear_errors(5'h1F);
    end

    // random resets in mid-traffic, transfers offered in every cycle
    start_traffic();
    hammer_on = 1;
    fork
      hammer_reads();
    join_none
    for (int n = 0; n < 18; n++) begin
      int kind;
      int core_length;
      int slave_length;
      kind = n % 3;
      core_length = random.chance(60) ? 4 : random.range(5, 12);
      slave_length = random.chance(60) ? 4 : random.range(5, 8);
      wait_cycles(random.range(80, 700));
      if (kind != 0) begin
        hold_sof = 1;
        while (sof_window_open()) @(negedge clk);
        wait_cycles(random.range(0, 40));
      end
      reset_at(kind, (n / 3) % 2, core_length, slave_length);
      wait_cycles(12);
      if (kind != 0) restore_settings(settings);
      if (n % 3 == 2) begin
        stop_traffic();
        quiesce("random resets");
        clear_errors(5'h1F);
        start_traffic();
      end
    end
    stop_traffic();
    hammer_on = 0;
    while (hammer_running) @(negedge clk);
    quiesce("random resets");

    // a reset in each cycle of a clear, a setting write and a STATUS read, with the sources idle
    for (int kind = 0; kind < 3; kind++)
      for (int transfer = 0; transfer < 3; transfer++)
        for (int offset = 0; offset < 8; offset++) begin
          axi_command_t command;
          axi_result_t result;
          longint start;
          longint reset_start;
          bit [4:0] mask;
          bit [31:0] data;
          color_plan.push_back(junk_beat(0));
          wait_cycles(40);
          mask = transfer == 0 ? 5'(random.range(1, 31)) : 5'h0;
          data = transfer == 0 ? 32'(mask) : 32'(random.range(64, 1000));
          wait_for_parity(0);
          start = cycle + 8;
          command = new_command(transfer != 2, transfer == 0 ? ADDR_ERROR
                                : (transfer == 1 ? ADDR_EDGE_THRESHOLD : ADDR_STATUS), data, 4'hF);
          command.not_before = start;
          if (transfer == 2) read_queue.push_back(command);
          else write_queue.push_back(command);
          while (cycle < start + offset) @(posedge clk);
          reset_start = cycle % 2 == 0 ? cycle + 2 : cycle + 3;
          fork
            reset_now(kind, 4, 4);
          join_none
          if (transfer == 2) wait_read(command.id, result);
          else wait_write(command.id, result);
          wait_cycles(30);
          // a clear answered before the slave reset, or taken after it, is certain
          if (transfer == 0 && kind == 1) begin
            longint taken;
            taken = result.address_cycle > result.data_cycle ? result.address_cycle : result.data_cycle;
            if (result.dropped || result.accept_reset_edge == 1) ;
            else if (result.done && (result.response_cycle < reset_start || taken > reset_start + 8))
              model.clear_flags(mask);
            else flags_uncertain = mask & model.flags;
          end
          check_error_register("ERROR after a reset in a register transfer");
          check_register(ADDR_EDGE_THRESHOLD, "register values after a reset in a register transfer");
          if (kind != 0) restore_settings(settings);
          clear_errors(5'h1F);
        end

    // an access in the first cycle after a core reset
    begin
      axi_command_t command;
      axi_result_t result;
      reset_at(0, 1, 4, 4);
      command = new_command(0, ADDR_STATUS, 0, 0);
      read_queue.push_back(command);
      wait_read(command.id, result);
      check("first access after a core reset", !result.dropped && result.response == OKAY,
            $sformatf("STATUS read answered %0d", result.response));
    end
    quiesce("resets");
  endtask

  // register map
  task automatic test_registers();
    bit [31:0] value;
    bit [7:0] unmapped[7];
    settings_t settings;
    dea_scene scene;
    int failures_before;

    watchdog_limit = 80000;
    check_register(ADDR_ID, "reset values");
    for (int addr = 4; addr <= 8'h14; addr += 4) check_register(8'(addr), "reset values");
    read_register(ADDR_STATUS, value);
    check("reset values", value == 32'h2, $sformatf("STATUS 0x%08h after reset", value));
    read_register(ADDR_ERROR, value);
    check("reset values", value == 32'h0, $sformatf("ERROR 0x%08h after reset", value));

    // field widths
    write_register(ADDR_EDGE_THRESHOLD, 32'hFFFF_FFFF);
    write_register(ADDR_DEPTH_TOLERANCE, 32'hFFFF_FFFF);
    write_register(ADDR_DISTANCE_PENALTY, 32'hFFFF_FFFF);
    write_register(ADDR_DEPTH_WEIGHT, 32'hFFFF_FFFF);
    for (int addr = 8; addr <= 8'h14; addr += 4) check_register(8'(addr), "register fields and reserved bits");

    // stripe width rules and byte strobes
    write_register(ADDR_STRIPE_WIDTH, 64);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 66);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 60);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 1024);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 1028);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 0);
    check_register(ADDR_STRIPE_WIDTH, "STRIPE_WIDTH range");
    write_register(ADDR_STRIPE_WIDTH, 64);
    write_register(ADDR_STRIPE_WIDTH, 32'h0000_0300, 4'b0010);
    check_register(ADDR_STRIPE_WIDTH, "byte strobes");
    write_register(ADDR_STRIPE_WIDTH, 32'h0000_00FF, 4'b0001);
    check_register(ADDR_STRIPE_WIDTH, "byte strobes");
    write_register(ADDR_STRIPE_WIDTH, 32'h0000_0400, 4'b0010);
    check_register(ADDR_STRIPE_WIDTH, "byte strobes");
    write_register(ADDR_EDGE_THRESHOLD, 32'h0000_0123, 4'b0001);
    check_register(ADDR_EDGE_THRESHOLD, "byte strobes");
    write_register(ADDR_EDGE_THRESHOLD, 32'h0000_0000, 4'b0000);
    check_register(ADDR_EDGE_THRESHOLD, "byte strobes");

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'h0);
    check_register(ADDR_ID, "read-only registers");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_register(ADDR_STATUS, value);
    check("read-only registers", value == 32'h2, $sformatf("STATUS 0x%08h after a write", value));
    unmapped = '{8'h20, 8'h24, 8'h40, 8'h80, 8'hFC, 8'h05, 8'h1E};
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_register(unmapped[i], value);
    end
    for (int addr = 0; addr <= 8'h14; addr += 4) check_register(8'(addr), "unmapped writes change nothing");

    // address and data in either order, responses held back
    for (int order = 0; order < 7; order++) begin
      axi_command_t command;
      axi_result_t result;
      command = new_command(1, ADDR_DEPTH_WEIGHT, 32'(random.range(0, 255)), 4'hF);
      command.address_delay = order < 3 ? 0 : (order < 5 ? order - 2 : order);
      command.data_delay = order < 3 ? order : (order < 5 ? 0 : order);
      command.response_delay = order % 4;
      write_queue.push_back(command);
      wait_write(command.id, result);
      check("address and data in either order", result.response == OKAY, "write not answered OKAY");
      command = new_command(0, ADDR_DEPTH_WEIGHT, 0, 0);
      command.address_delay = order % 3;
      command.response_delay = (order + 1) % 4;
      read_queue.push_back(command);
      wait_read(command.id, result);
      check("address and data in either order", result.data == register_value(ADDR_DEPTH_WEIGHT, shadow),
            $sformatf("DEPTH_WEIGHT read 0x%08h, expected 0x%08h", result.data,
                      register_value(ADDR_DEPTH_WEIGHT, shadow)));
    end

    // a read and a write of one register in the same cycle
    for (int n = 0; n < 4; n++) begin
      axi_command_t write_command_now;
      axi_command_t read_command_now;
      axi_result_t write_done;
      axi_result_t read_done;
      settings_t old;
      old = shadow;
      wait_for_parity(0);
      write_command_now = new_command(1, ADDR_EDGE_THRESHOLD, 32'(random.range(0, 8191)), 4'hF);
      read_command_now = new_command(0, ADDR_EDGE_THRESHOLD, 0, 0);
      write_command_now.not_before = cycle + 4 + 2 * n;
      read_command_now.not_before = cycle + 4 + 2 * n;
      write_queue.push_back(write_command_now);
      read_queue.push_back(read_command_now);
      wait_write(write_command_now.id, write_done);
      wait_read(read_command_now.id, read_done);
      check("read and write in the same cycle", read_done.data == register_value(ADDR_EDGE_THRESHOLD, old)
            || read_done.data == register_value(ADDR_EDGE_THRESHOLD, shadow),
            $sformatf("read 0x%08h, neither old 0x%08h nor new 0x%08h", read_done.data,
                      register_value(ADDR_EDGE_THRESHOLD, old), register_value(ADDR_EDGE_THRESHOLD, shadow)));
    end

    // settings written right after both resets reach the next frame
    failures_before = failures;
    reset_at(2, 0, 4, 4);
    while (s_axi_awready !== 1'b1) @(posedge s_axi_aclk);
    settings = random_settings(128);
    settings.edge_threshold = random.range(100, 300);
    write_settings(settings);
    scene = new_scene(128, 6, 5, 1);
    queue_frame(scene, steady(0));
    quiesce("settings after reset");
    check("settings written right after reset apply", failures == failures_before, "frame did not match the model");

    // a narrower width after a flush
    failures_before = failures;
    settings.width = 64;
    write_register(ADDR_STRIPE_WIDTH, 64);
    scene = new_scene(64, 6, 4, 1);
    queue_frame(scene, steady(0));
    quiesce("narrower frame");
    check("STRIPE_WIDTH written after a flush applies to the next frame", failures == failures_before,
          "frame did not match the model");

    // a write during a frame applies from the next, with the STATUS of a running frame
    failures_before = failures;
    settings = random_settings(64);
    write_settings(settings);
    begin
      send_t color[$];
      send_t depth[$];
      send_t rest_color[$];
      send_t rest_depth[$];
      scene = new_scene(64, 10, 4, 0);
      frame_beats(scene, steady(0), color, depth);
      for (int i = 0; i < 3 * 64 + 17; i++) begin
        rest_color.push_back(color.pop_front());
        rest_depth.push_back(depth.pop_front());
      end
      push_beats(rest_color, rest_depth);
      sofs_queued++;
      wait_sources_idle();
      wait_cycles(100);
      read_register(ADDR_STATUS, value);
      check("STATUS in a frame", value[0] == 1 && value[1] == 0, $sformatf("STATUS 0x%08h inside a frame", value));
      settings = random_settings(96);
      write_settings(settings);
      push_beats(color, depth);
    end
    scene = new_scene(96, 5, 4, 0);
    queue_frame(scene, steady(minimum_blanking(64)));
    quiesce("write during a frame");
    check("a write during a frame applies from the next frame", failures == failures_before,
          "frames did not match the model");
  endtask
