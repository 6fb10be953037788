`timescale 1ns/1ps

module dea_tb;
  import dea_model_pkg::*;
  import dea_scene_pkg::*;

  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_STRIPE_WIDTH = 8'h04;
  localparam bit [7:0] ADDR_EDGE_THRESHOLD = 8'h08;
  localparam bit [7:0] ADDR_DEPTH_TOLERANCE = 8'h0C;
  localparam bit [7:0] ADDR_DISTANCE_PENALTY = 8'h10;
  localparam bit [7:0] ADDR_DEPTH_WEIGHT = 8'h14;
  localparam bit [7:0] ADDR_STATUS = 8'h18;
  localparam bit [7:0] ADDR_ERROR = 8'h1C;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam int LATENCY_BOUND = 48;
  localparam int SOF_MARGIN = 32;

  logic clk;
  logic s_axi_aclk;
  logic rst_n;
  logic s_axi_aresetn;
  logic [19:0] color_tdata;
  logic color_tvalid;
  logic color_tready;
  logic color_tlast;
  logic [1:0] color_tuser;
  logic [11:0] depth_tdata;
  logic depth_tvalid;
  logic depth_tready;
  logic depth_tlast;
  logic [1:0] depth_tuser;
  logic [11:0] out_tdata;
  logic out_tvalid;
  logic out_tready;
  logic out_tlast;
  logic [1:0] out_tuser;
  logic [7:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [7:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  dea dut (
    .clk(clk),
    .s_axi_aclk(s_axi_aclk),
    .rst_n(rst_n),
    .s_axi_aresetn(s_axi_aresetn),
    .color_tdata(color_tdata),
    .color_tvalid(color_tvalid),
    .color_tready(color_tready),
    .color_tlast(color_tlast),
    .color_tuser(color_tuser),
    .depth_tdata(depth_tdata),
    .depth_tvalid(depth_tvalid),
    .depth_tready(depth_tready),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // s_axi_aclk toggles in the same step as every clk rise, so the two clocks never race
  real period_ns;
  int period_ps;

  initial begin
    period_ns = 0.88889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 0;
    s_axi_aclk = 0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1;
      s_axi_aclk = ~s_axi_aclk;
      #((period_ps / 2) / 1000.0);
      clk = 0;
    end
  end

  longint cycle;
  longint watchdog_limit;

  initial begin
    cycle = 0;
    watchdog_limit = 200000;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // reset edge counts, updated after each edge so that every block reads the same value
  int core_low_run;
  int core_high_run;
  int axi_low_run;
  int axi_high_run;

  initial begin
    core_low_run = 0;
    core_high_run = 0;
    axi_low_run = 0;
    axi_high_run = 0;
  end

  always @(posedge clk) begin
    core_low_run <= rst_n === 1'b0 ? core_low_run + 1 : 0;
    core_high_run <= rst_n === 1'b0 ? 0 : (core_high_run < 1000000 ? core_high_run + 1 : core_high_run);
  end

  always @(posedge s_axi_aclk) begin
    axi_low_run <= s_axi_aresetn === 1'b0 ? axi_low_run + 1 : 0;
    axi_high_run <= s_axi_aresetn === 1'b0 ? 0 : (axi_high_run < 1000000 ? axi_high_run + 1 : axi_high_run);
  end

  function automatic int core_reset_edge();
    return rst_n === 1'b0 ? core_low_run : -1;
  endfunction

  function automatic int core_release_edge();
    return rst_n === 1'b0 ? -1 : core_high_run;
  endfunction

  function automatic int axi_reset_edge();
    return s_axi_aresetn === 1'b0 ? axi_low_run : -1;
  endfunction

  function automatic int axi_release_edge();
    return s_axi_aresetn === 1'b0 ? -1 : axi_high_run;
  endfunction

  // checks
  string test_name;
  int seed;
  int failures;
  int check_passed[string];
  int check_failed[string];

  function automatic void note_check(string name);
    if (!check_passed.exists(name)) begin
      check_passed[name] = 0;
      check_failed[name] = 0;
    end
  endfunction

  function automatic void pass(string name);
    note_check(name);
    check_passed[name]++;
  endfunction

  function automatic void fail(string name, string message);
    note_check(name);
    check_failed[name]++;
    failures++;
    if (failures <= 60) $display("ERROR cycle %0d, %s: %s", cycle, name, message);
  endfunction

  function automatic void check(string name, bit ok, string message);
    if (ok) pass(name);
    else fail(name, message);
  endfunction

  dea_random random;
  dea_random ready_random;
  dea_model model;
  int half_width;
  settings_t shadow;

  // stream sources
  typedef struct packed {
    bit [19:0] data;
    bit last;
    bit [1:0] user;
    int gap;
    longint at_cycle;
  } send_t;

  typedef struct packed {
    int blanking;
    int line_gap;
    int stall_percent;
    int stall_max;
    int depth_lag;
  } timing_t;

  send_t color_plan[$];
  send_t depth_plan[$];
  int color_idle;
  int depth_idle;
  bit hold_sof;
  settings_t color_offer_settings;
  settings_t depth_offer_settings;

  initial begin
    color_tvalid = 0;
    color_tdata = 0;
    color_tlast = 0;
    color_tuser = 0;
    depth_tvalid = 0;
    depth_tdata = 0;
    depth_tlast = 0;
    depth_tuser = 0;
    color_idle = 1000000;
    depth_idle = 1000000;
    hold_sof = 0;
    scan_en = 0;
    scan_in = 0;
  end

  // gap counts idle cycles since the last handshake, so a gap equals the blanking before the beat
  always @(posedge clk) begin : color_source
    if (color_tvalid && color_tready === 1'b1) color_idle = 0;
    if (!color_tvalid || color_tready === 1'b1) begin
      if (color_plan.size() > 0 && color_idle >= color_plan[0].gap && cycle >= color_plan[0].at_cycle
          && !(hold_sof && color_plan[0].user[0])) begin
        send_t beat;
        beat = color_plan.pop_front();
        color_tdata <= beat.data;
        color_tlast <= beat.last;
        color_tuser <= beat.user;
        color_tvalid <= 1;
        color_offer_settings <= shadow;
      end else begin
        color_tvalid <= 0;
        if (color_idle < 1000000) color_idle = color_idle + 1;
      end
    end
  end

  always @(posedge clk) begin : depth_source
    if (depth_tvalid && depth_tready === 1'b1) depth_idle = 0;
    if (!depth_tvalid || depth_tready === 1'b1) begin
      if (depth_plan.size() > 0 && depth_idle >= depth_plan[0].gap && cycle >= depth_plan[0].at_cycle
          && !(hold_sof && depth_plan[0].user[0])) begin
        send_t beat;
        beat = depth_plan.pop_front();
        depth_tdata <= beat.data[11:0];
        depth_tlast <= beat.last;
        depth_tuser <= beat.user;
        depth_tvalid <= 1;
        depth_offer_settings <= shadow;
      end else begin
        depth_tvalid <= 0;
        if (depth_idle < 1000000) depth_idle = depth_idle + 1;
      end
    end
  end

  // run control
  int sofs_queued;
  int color_sofs;
  int depth_sofs;
  bit traffic_on;
  bit traffic_running;
  bit hammer_on;
  bit hammer_running;
  longint slave_reset_cycle;
  longint slave_release_cycle;

  initial begin
    sofs_queued = 0;
    color_sofs = 0;
    depth_sofs = 0;
    traffic_on = 0;
    traffic_running = 0;
    hammer_on = 0;
    hammer_running = 0;
    slave_reset_cycle = -1;
    slave_release_cycle = -1;
  end

  always @(posedge clk) begin
    if (color_tvalid === 1'b1 && color_tready === 1'b1 && color_tuser[0]) color_sofs <= color_sofs + 1;
    if (depth_tvalid === 1'b1 && depth_tready === 1'b1 && depth_tuser[0]) depth_sofs <= depth_sofs + 1;
  end

  always @(posedge s_axi_aclk) begin
    if (axi_reset_edge() == 0) slave_reset_cycle <= cycle;
    if (axi_release_edge() == 0) slave_release_cycle <= cycle;
  end


  // renderer
  int ready_mode;
  int ready_percent;
  int ready_run;

  initial begin
    out_tready = 0;
    ready_mode = 0;
    ready_percent = 100;
    ready_run = 0;
  end

  always @(posedge clk) begin : renderer
    case (ready_mode)
      0: out_tready <= 1;
      1: out_tready <= ready_random.chance(ready_percent);
      2: begin
        if (ready_run > 0) ready_run = ready_run - 1;
        else begin
          out_tready <= ~out_tready;
          ready_run = out_tready ? ready_random.range(1, 200) : ready_random.range(1, 120);
        end
      end
      4: ;
      default: out_tready <= 0;
    endcase
  end

  // mode 4 holds the last beat of every hold_every-th line for hold_length clocks. It decides at the
  // falling edge, because a beat is held only once it is seen on the pins.
  int hold_every;
  int hold_length;
  int hold_count;
  int lines_out;
  int hold_input_stopped;
  int release_left;
  longint holds_checked;

  initial begin
    hold_every = 4;
    hold_length = 200;
    hold_count = 0;
    lines_out = 0;
    hold_input_stopped = 0;
    release_left = 0;
    holds_checked = 0;
  end

  always @(negedge clk)
    if (ready_mode == 4) begin
      if (out_tvalid === 1'b1 && out_tlast === 1'b1 && out_tuser[1] !== 1'b1
          && lines_out % hold_every == hold_every - 1 && hold_count < hold_length) begin
        out_tready = 0;
        hold_count++;
      end else out_tready = 1;
    end

  // once a hold has stopped the input, the unit has beats buffered behind the held one
  always @(posedge clk) begin : hold_monitor
    if (ready_mode == 4) begin
      if (hold_count > 0 && ((color_tvalid === 1'b1 && color_tready !== 1'b1)
                             || (depth_tvalid === 1'b1 && depth_tready !== 1'b1)))
        hold_input_stopped++;
      if (release_left > 0) begin
        check("buffered beats leave back to back after a hold", out_tvalid === 1'b1 && out_tready === 1'b1,
              $sformatf("no beat %0d clocks after the held beat of line %0d was taken", 5 - release_left,
                        lines_out - 1));
        release_left--;
      end
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        if (out_tlast === 1'b1) lines_out = out_tuser[1] === 1'b1 ? 0 : lines_out + 1;
        if (hold_count > 0) begin
          if (hold_input_stopped >= 16) begin
            release_left = 4;
            holds_checked++;
          end
          hold_count = 0;
          hold_input_stopped = 0;
        end
      end
    end
  end

  // scoreboard
  typedef struct packed {
    bit [11:0] data;
    bit last;
    bit [1:0] user;
    longint cycle;
  } seen_t;

  seen_t seen[$];
  bit latency_mode;
  longint latency_worst;
  longint latency_checked;
  longint outputs_compared;
  longint dropped_beats;
  longint color_accepted;
  longint depth_accepted;
  longint both_offered;
  bit count_throughput;
  int color_since_sof;
  int depth_since_sof;
  bit out_waiting;
  seen_t out_previous;
  int input_first_high[2];
  longint last_output_cycle;

  initial begin
    latency_mode = 0;
    latency_worst = 0;
    latency_checked = 0;
    outputs_compared = 0;
    dropped_beats = 0;
    color_accepted = 0;
    depth_accepted = 0;
    both_offered = 0;
    count_throughput = 0;
    color_since_sof = 1000000;
    depth_since_sof = 1000000;
    out_waiting = 0;
    out_previous = 0;
    input_first_high[0] = -1;
    input_first_high[1] = -1;
    last_output_cycle = 0;
  end

  function automatic void compare_outputs();
    while (seen.size() > 0 && model.expected.size() > 0) begin
      seen_t actual;
      expected_t wanted;
      actual = seen.pop_front();
      wanted = model.expected.pop_front();
      outputs_compared++;
      if (actual.data != wanted.data || actual.last != wanted.last || actual.user != wanted.user)
        // the message is built in two parts, since one simulator reads a concatenated format as a value
        fail("output beats", {$sformatf("frame %0d pixel (%0d, %0d) at cycle %0d: ", wanted.frame.number, wanted.line,
                                        wanted.column, actual.cycle),
                              $sformatf("expected depth %0d label %0d last %0d user %0d, ", wanted.data[9:0],
                                        wanted.data[11:10], wanted.last, wanted.user),
                              $sformatf("seen depth %0d label %0d last %0d user %0d", actual.data[9:0],
                                        actual.data[11:10], actual.last, actual.user)});
      else pass("output beats");
      if (latency_mode && !wanted.frame.error_seen) begin
        longint reference;
        string name;
        reference = wanted.frame.reference(wanted.line, wanted.column);
        name = wanted.line + 2 * half_width >= wanted.frame.height && wanted.frame.ended
             ? "R1 latency of lines completed by the flush" : "R4 latency of lines inside the frame";
        if (reference >= 0) begin
          latency_checked++;
          if (actual.cycle - reference > latency_worst) latency_worst = actual.cycle - reference;
          if (actual.cycle - reference > LATENCY_BOUND)
            fail(name, $sformatf("frame %0d pixel (%0d, %0d) out at cycle %0d, %0d clocks after its reference %0d",
                 wanted.frame.number, wanted.line, wanted.column, actual.cycle, actual.cycle - reference, reference));
          else pass(name);
        end
      end
    end
    if (seen.size() > 4096) begin
      fail("output beats", $sformatf("%0d output beats that no accepted input explains", seen.size()));
      seen.delete();
    end
  endfunction

  // a core reset loses the frame in flight, and what left up to edge 2 must be what its accepted input determines
  function automatic void cut_at_core_reset();
    compare_outputs();
    check("output at core reset", seen.size() == 0,
          $sformatf("%0d beats left before the inputs that determine them were accepted", seen.size()));
    seen.delete();
    dropped_beats += model.expected.size();
    model.expected.delete();
    model.reset();
  endfunction

  always @(posedge clk) begin : scoreboard
    int reset_edge;
    int release_edge;
    reset_edge = core_reset_edge();
    release_edge = core_release_edge();

    if (color_tvalid === 1'b1 && color_tready === 1'b1) begin
      beat_t beat;
      beat.data = color_tdata;
      beat.last = color_tlast;
      beat.user = color_tuser;
      beat.cycle = cycle;
      beat.settings = color_offer_settings;
      if (model != null) model.push_color(beat);
      color_accepted++;
      color_since_sof = color_tuser[0] ? 0 : color_since_sof + 1;
    end
    if (depth_tvalid === 1'b1 && depth_tready === 1'b1) begin
      beat_t beat;
      beat.data = {8'b0, depth_tdata};
      beat.last = depth_tlast;
      beat.user = depth_tuser;
      beat.cycle = cycle;
      beat.settings = depth_offer_settings;
      if (model != null) model.push_depth(beat);
      depth_accepted++;
      depth_since_sof = depth_tuser[0] ? 0 : depth_since_sof + 1;
    end
    if (count_throughput && color_tvalid === 1'b1 && depth_tvalid === 1'b1) both_offered++;

    // a beat offered and not taken must stay as it is
    if (out_waiting && (reset_edge < 1 && (release_edge < 0 || release_edge > 0)))
      check("output held under back-pressure",
            out_tvalid === 1'b1 && out_tdata === out_previous.data && out_tlast === out_previous.last
            && out_tuser === out_previous.user,
            $sformatf("beat 0x%03h changed to valid %b data 0x%03h before it was taken", out_previous.data,
                      out_tvalid, out_tdata));
    // before the first reset has acted the outputs mean nothing
    if (model != null && out_tvalid === 1'b1 && out_tready === 1'b1) begin
      seen_t actual;
      actual.data = out_tdata;
      actual.last = out_tlast;
      actual.user = out_tuser;
      actual.cycle = cycle;
      seen.push_back(actual);
      last_output_cycle = cycle;
    end
    out_waiting = out_tvalid === 1'b1 && out_tready !== 1'b1;
    out_previous.data = out_tdata;
    out_previous.last = out_tlast;
    out_previous.user = out_tuser;

    if (model != null) begin
      model.advance();
      compare_outputs();
    end

    // readys and valids around a core reset
    if (reset_edge >= 2)
      check("R6 input readys low in core reset", color_tready === 1'b0 && depth_tready === 1'b0,
            $sformatf("reset edge %0d: color_tready %b depth_tready %b", reset_edge, color_tready, depth_tready));
    if (reset_edge >= 3)
      check("R6 out_tvalid low in core reset", out_tvalid === 1'b0,
            $sformatf("reset edge %0d: out_tvalid %b", reset_edge, out_tvalid));
    if (reset_edge == 2 && model != null) cut_at_core_reset();
    if (reset_edge >= 0) begin
      input_first_high[0] = -1;
      input_first_high[1] = -1;
    end
    if (release_edge >= 0 && release_edge <= 5) begin
      if (color_tready === 1'b1 && input_first_high[0] < 0) input_first_high[0] = release_edge;
      if (depth_tready === 1'b1 && input_first_high[1] < 0) input_first_high[1] = release_edge;
      if (release_edge == 5)
        check("R6 input readys rise 2 to 4 edges after core release",
              input_first_high[0] >= 3 && input_first_high[1] >= 3,
              $sformatf("first seen high at release edges %0d (color) and %0d (depth)", input_first_high[0],
                        input_first_high[1]));
    end
  end

  // register slave master
  typedef struct packed {
    int id;
    bit write;
    bit [7:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int address_delay;
    int data_delay;
    int response_delay;
    longint not_before;
  } axi_command_t;

  typedef struct packed {
    bit done;
    bit dropped;
    bit [1:0] response;
    bit [31:0] data;
    longint address_cycle;
    longint data_cycle;
    longint response_cycle;
    int accept_reset_edge;
    int core_edge;
    settings_t settings;
  } axi_result_t;

  axi_command_t write_queue[$];
  axi_command_t read_queue[$];
  axi_result_t write_results[int];
  axi_result_t read_results[int];
  int command_count;
  bit axi_random_delays;

  bit write_busy;
  axi_command_t write_command;
  axi_result_t write_result;
  bit address_written;
  bit data_written;
  int write_age;
  int write_response_wait;
  bit read_busy;
  axi_command_t read_command;
  axi_result_t read_result;
  bit address_read;
  int read_age;
  int read_response_wait;
  int axi_first_high[3];

  initial begin
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    command_count = 0;
    axi_random_delays = 0;
    write_busy = 0;
    read_busy = 0;
    address_written = 0;
    data_written = 0;
    address_read = 0;
    write_age = 0;
    read_age = 0;
    write_response_wait = 0;
    read_response_wait = 0;
    write_command = 0;
    read_command = 0;
    write_result = 0;
    read_result = 0;
    for (int i = 0; i < 3; i++) axi_first_high[i] = -1;
    shadow = reset_settings();
  end

  function automatic bit [31:0] register_value(bit [7:0] addr, settings_t settings);
    case (addr)
      ADDR_ID: return {24'h444541, 8'(half_width)};
      ADDR_STRIPE_WIDTH: return 32'(settings.width);
      ADDR_EDGE_THRESHOLD: return 32'(settings.edge_threshold);
      ADDR_DEPTH_TOLERANCE: return 32'(settings.depth_tolerance);
      ADDR_DISTANCE_PENALTY: return 32'(settings.distance_penalty);
      ADDR_DEPTH_WEIGHT: return 32'(settings.depth_weight);
      default: return 0;
    endcase
  endfunction

  function automatic bit mapped(bit [7:0] addr);
    return addr <= 8'h1C && addr[1:0] == 2'b00;
  endfunction

  // the shadow follows every write answered outside a slave reset
  function automatic void apply_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    bit [31:0] merged;
    bit [31:0] old;
    old = register_value(addr, shadow);
    for (int i = 0; i < 4; i++) merged[8 * i +: 8] = strb[i] ? data[8 * i +: 8] : old[8 * i +: 8];
    case (addr)
      ADDR_STRIPE_WIDTH:
        if (merged[10:0] >= 64 && merged[10:0] <= 1024) shadow.width = int'({merged[10:2], 2'b00});
      ADDR_EDGE_THRESHOLD: shadow.edge_threshold = int'(merged[12:0]);
      ADDR_DEPTH_TOLERANCE: shadow.depth_tolerance = int'(merged[9:0]);
      ADDR_DISTANCE_PENALTY: shadow.distance_penalty = int'(merged[7:0]);
      ADDR_DEPTH_WEIGHT: shadow.depth_weight = int'(merged[7:0]);
      default: ;
    endcase
  endfunction

  always @(posedge s_axi_aclk) begin : axi_master
    int reset_edge;
    int release_edge;
    reset_edge = axi_reset_edge();
    release_edge = axi_release_edge();
    if (reset_edge >= 0) shadow = reset_settings();

    // write channel
    if (write_busy) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_written = 1;
        write_result.address_cycle = cycle;
        if (data_written) write_result.accept_reset_edge = reset_edge;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_written = 1;
        write_result.data_cycle = cycle;
        write_result.accept_reset_edge = reset_edge;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        check("register responses in order", address_written && data_written,
              $sformatf("write response to 0x%02h before its address and data were taken", write_command.addr));
        check("R6 transfer at reset edge 1 dropped", write_result.accept_reset_edge != 1,
              $sformatf("write to 0x%02h taken at slave reset edge 1 was answered", write_command.addr));
        write_result.done = 1;
        write_result.response = s_axi_bresp;
        write_result.response_cycle = cycle;
        if (reset_edge < 0 && s_axi_bresp == OKAY)
          apply_write(write_command.addr, write_command.data, write_command.strb);
        write_results[write_command.id] = write_result;
        write_busy = 0;
      end
    end else if (s_axi_bvalid === 1'b1 && reset_edge < 0 && release_edge > 5)
      fail("register responses in order", "write response with no write outstanding");
    if (reset_edge == 2 && write_busy && (address_written || data_written)) begin
      write_result.dropped = 1;
      write_results[write_command.id] = write_result;
      write_busy = 0;
    end

    // read channel
    if (read_busy) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_read = 1;
        read_result.address_cycle = cycle;
        read_result.accept_reset_edge = reset_edge;
        read_result.core_edge = core_reset_edge();
        read_result.settings = shadow;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        check("register responses in order", address_read,
              $sformatf("read data for 0x%02h before its address was taken", read_command.addr));
        check("R6 transfer at reset edge 1 dropped", read_result.accept_reset_edge != 1,
              $sformatf("read of 0x%02h taken at slave reset edge 1 was answered", read_command.addr));
        read_result.done = 1;
        read_result.response = s_axi_rresp;
        read_result.data = s_axi_rdata;
        read_result.response_cycle = cycle;
        if ((read_command.addr == ADDR_STATUS || read_command.addr == ADDR_ERROR) && read_result.core_edge >= 2)
          check("STATUS and ERROR read as 0 in core reset", s_axi_rdata === 32'h0,
                $sformatf("register 0x%02h taken at core reset edge %0d read 0x%08h", read_command.addr,
                          read_result.core_edge, s_axi_rdata));
        read_results[read_command.id] = read_result;
        read_busy = 0;
      end
    end else if (s_axi_rvalid === 1'b1 && reset_edge < 0 && release_edge > 5)
      fail("register responses in order", "read data with no read outstanding");
    if (reset_edge == 2 && read_busy && address_read) begin
      read_result.dropped = 1;
      read_results[read_command.id] = read_result;
      read_busy = 0;
    end

    // readys and valids around a slave reset
    if (reset_edge >= 2)
      check("R6 register readys low in slave reset",
            s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
            $sformatf("reset edge %0d: awready %b wready %b arready %b", reset_edge, s_axi_awready, s_axi_wready,
                      s_axi_arready));
    if (reset_edge >= 3)
      check("R6 register valids low in slave reset", s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0,
            $sformatf("reset edge %0d: bvalid %b rvalid %b", reset_edge, s_axi_bvalid, s_axi_rvalid));
    if (reset_edge >= 0)
      for (int i = 0; i < 3; i++) axi_first_high[i] = -1;
    if (release_edge >= 0 && release_edge <= 5) begin
      if (s_axi_awready === 1'b1 && axi_first_high[0] < 0) axi_first_high[0] = release_edge;
      if (s_axi_wready === 1'b1 && axi_first_high[1] < 0) axi_first_high[1] = release_edge;
      if (s_axi_arready === 1'b1 && axi_first_high[2] < 0) axi_first_high[2] = release_edge;
      if (release_edge == 5)
        check("R6 register readys rise 2 to 4 edges after slave release",
              axi_first_high[0] >= 3 && axi_first_high[1] >= 3 && axi_first_high[2] >= 3,
              $sformatf("first seen high at release edges %0d, %0d, %0d (aw, w, ar)", axi_first_high[0],
                        axi_first_high[1], axi_first_high[2]));
    end

    // drive
    if (write_busy) begin
      write_age++;
      s_axi_awvalid <= !address_written && write_age > write_command.address_delay;
      s_axi_wvalid <= !data_written && write_age > write_command.data_delay;
      if (address_written && data_written) begin
        if (s_axi_bvalid === 1'b1) write_response_wait++;
        s_axi_bready <= write_response_wait >= write_command.response_delay;
      end else s_axi_bready <= 0;
    end else begin
      s_axi_awvalid <= 0;
      s_axi_wvalid <= 0;
      s_axi_bready <= 0;
    end
    if (!write_busy && write_queue.size() > 0 && cycle >= write_queue[0].not_before) begin
      write_command = write_queue.pop_front();
      write_result = 0;
      write_result.accept_reset_edge = -1;
      write_result.core_edge = -1;
      write_busy = 1;
      address_written = 0;
      data_written = 0;
      write_age = 0;
      write_response_wait = 0;
      s_axi_awaddr <= write_command.addr;
      s_axi_wdata <= write_command.data;
      s_axi_wstrb <= write_command.strb;
      s_axi_awvalid <= write_command.address_delay == 0;
      s_axi_wvalid <= write_command.data_delay == 0;
      s_axi_bready <= 0;
    end

    if (read_busy) begin
      read_age++;
      s_axi_arvalid <= !address_read && read_age > read_command.address_delay;
      if (address_read) begin
        if (s_axi_rvalid === 1'b1) read_response_wait++;
        s_axi_rready <= read_response_wait >= read_command.response_delay;
      end else s_axi_rready <= 0;
    end else begin
      s_axi_arvalid <= 0;
      s_axi_rready <= 0;
    end
    if (!read_busy && read_queue.size() > 0 && cycle >= read_queue[0].not_before) begin
      read_command = read_queue.pop_front();
      read_result = 0;
      read_result.accept_reset_edge = -1;
      read_result.core_edge = -1;
      read_busy = 1;
      address_read = 0;
      read_age = 0;
      read_response_wait = 0;
      s_axi_araddr <= read_command.addr;
      s_axi_arvalid <= read_command.address_delay == 0;
      s_axi_rready <= 0;
    end
  end

  function automatic axi_command_t new_command(bit write, bit [7:0] addr, bit [31:0] data, bit [3:0] strb);
    axi_command_t command;
    command.id = command_count++;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.strb = strb;
    command.address_delay = axi_random_delays ? random.range(0, 3) : 0;
    command.data_delay = axi_random_delays ? random.range(0, 3) : 0;
    command.response_delay = axi_random_delays ? random.range(0, 2) : 0;
    command.not_before = 0;
    return command;
  endfunction

  task automatic wait_write(int id, output axi_result_t result);
    while (!write_results.exists(id)) @(posedge s_axi_aclk);
    result = write_results[id];
    write_results.delete(id);
  endtask

  task automatic wait_read(int id, output axi_result_t result);
    while (!read_results.exists(id)) @(posedge s_axi_aclk);
    result = read_results[id];
    read_results.delete(id);
  endtask

  task automatic axi_write(bit [7:0] addr, bit [31:0] data, bit [3:0] strb, output axi_result_t result);
    axi_command_t command;
    command = new_command(1, addr, data, strb);
    write_queue.push_back(command);
    wait_write(command.id, result);
  endtask

  task automatic axi_read(bit [7:0] addr, output axi_result_t result);
    axi_command_t command;
    command = new_command(0, addr, 0, 0);
    read_queue.push_back(command);
    wait_read(command.id, result);
  endtask

  task automatic write_register(bit [7:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_result_t result;
    axi_write(addr, data, strb, result);
    check("register write response", !result.dropped && result.response == (mapped(addr) ? OKAY : SLVERR),
          $sformatf("write to 0x%02h answered %0d (dropped %0d)", addr, result.response, result.dropped));
  endtask

  task automatic read_register(bit [7:0] addr, output bit [31:0] data);
    axi_result_t result;
    axi_read(addr, result);
    check("register read response", !result.dropped && result.response == (mapped(addr) ? OKAY : SLVERR),
          $sformatf("read of 0x%02h answered %0d (dropped %0d)", addr, result.response, result.dropped));
    data = result.data;
  endtask

  task automatic check_register(bit [7:0] addr, string name = "register values");
    bit [31:0] value;
    read_register(addr, value);
    check(name, value == register_value(addr, shadow),
          $sformatf("0x%02h read 0x%08h, expected 0x%08h", addr, value, register_value(addr, shadow)));
  endtask

  task automatic write_settings(settings_t settings);
    write_register(ADDR_STRIPE_WIDTH, 32'(settings.width));
    write_register(ADDR_EDGE_THRESHOLD, 32'(settings.edge_threshold));
    write_register(ADDR_DEPTH_TOLERANCE, 32'(settings.depth_tolerance));
    write_register(ADDR_DISTANCE_PENALTY, 32'(settings.distance_penalty));
    write_register(ADDR_DEPTH_WEIGHT, 32'(settings.depth_weight));
  endtask

  function automatic settings_t random_settings(int width);
    settings_t settings;
    settings.width = width;
    settings.edge_threshold = random.range(64, 1600);
    settings.depth_tolerance = random.chance(20) ? random.range(0, 4) : random.range(5, 120);
    settings.distance_penalty = random.chance(25) ? 0 : random.range(1, 48);
    settings.depth_weight = random.chance(25) ? 0 : random.range(1, 255);
    return settings;
  endfunction

  // frames as beats
  function automatic timing_t steady(int blanking);
    timing_t timing;
    timing.blanking = blanking;
    timing.line_gap = 0;
    timing.stall_percent = 0;
    timing.stall_max = 0;
    timing.depth_lag = 0;
    return timing;
  endfunction

  function automatic int stall(timing_t timing);
    if (timing.stall_percent == 0 || !random.chance(timing.stall_percent)) return 0;
    return random.range(1, timing.stall_max);
  endfunction

  function automatic void frame_beats(dea_scene scene, timing_t timing, ref send_t color[$], ref send_t depth[$]);
    color.delete();
    depth.delete();
    for (int y = 0; y < scene.height; y++)
      for (int x = 0; x < scene.width; x++) begin
        send_t color_beat;
        send_t depth_beat;
        int i;
        i = y * scene.width + x;
        color_beat.data = {10'(scene.chroma[i]), 10'(scene.luma[i])};
        color_beat.last = x == scene.width - 1;
        color_beat.user = {y == scene.height - 1 && x == scene.width - 1, y == 0 && x == 0};
        color_beat.at_cycle = 0;
        depth_beat.data = {8'b0, 2'(scene.label[i]), 10'(scene.depth[i])};
        depth_beat.last = color_beat.last;
        depth_beat.user = color_beat.user;
        depth_beat.at_cycle = 0;
        if (i == 0) begin
          color_beat.gap = timing.blanking + (timing.depth_lag < 0 ? -timing.depth_lag : 0);
          depth_beat.gap = timing.blanking + (timing.depth_lag > 0 ? timing.depth_lag : 0);
        end else if (x == 0) begin
          color_beat.gap = timing.line_gap;
          depth_beat.gap = timing.line_gap;
        end else begin
          color_beat.gap = stall(timing);
          depth_beat.gap = stall(timing);
        end
        color.push_back(color_beat);
        depth.push_back(depth_beat);
      end
  endfunction

  function automatic void push_beats(ref send_t color[$], ref send_t depth[$]);
    foreach (color[i]) color_plan.push_back(color[i]);
    foreach (depth[i]) depth_plan.push_back(depth[i]);
  endfunction

  function automatic dea_scene new_scene(int width, int height, int shape_count, bit near_borders);
    dea_scene scene;
    scene = new(width, height);
    scene.build(random, shape_count, near_borders, half_width);
    return scene;
  endfunction

  function automatic void queue_frame(dea_scene scene, timing_t timing);
    send_t color[$];
    send_t depth[$];
    frame_beats(scene, timing, color, depth);
    push_beats(color, depth);
    sofs_queued++;
  endfunction

  function automatic send_t junk_beat(int gap);
    send_t beat;
    beat.data = 20'h5A5A5;
    beat.last = 0;
    beat.user = 0;
    beat.gap = gap;
    beat.at_cycle = 0;
    return beat;
  endfunction

  function automatic int minimum_blanking(int width);
    return 2 * half_width * width + 32;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sources_idle();
    do @(negedge clk);
    while (color_plan.size() > 0 || depth_plan.size() > 0 || color_tvalid || depth_tvalid);
  endtask

  // the last queued frame has started once both start-of-frame pixels and SOF_MARGIN more are taken
  task automatic wait_frame_started();
    do @(negedge clk);
    while (color_sofs < sofs_queued || depth_sofs < sofs_queued || color_since_sof < SOF_MARGIN
           || depth_since_sof < SOF_MARGIN);
  endtask

  // error flags that a racing clear may or may not have reached
  bit [4:0] flags_uncertain;

  task automatic check_error_register(string name);
    bit [31:0] value;
    read_register(ADDR_ERROR, value);
    check(name, ((value[4:0] ^ model.flags) & ~flags_uncertain) == 0 && value[31:5] == 0,
          $sformatf("ERROR read 0x%02h, expected 0x%02h (bits 0x%02h free)", value, model.flags, flags_uncertain));
    model.flags = (model.flags & ~flags_uncertain) | (value[4:0] & flags_uncertain);
    flags_uncertain = 0;
  endtask

  task automatic clear_errors(bit [4:0] mask);
    write_register(ADDR_ERROR, 32'(mask));
    model.clear_flags(mask);
  endtask

  // wait for idle sources, every expected beat and the end of the flush, then check STATUS and ERROR
  task automatic quiesce(string where);
    longint start;
    bit [31:0] status;
    int polls;
    wait_sources_idle();
    start = cycle;
    while ((model.expected.size() > 0 || seen.size() > 0 || model.frame != null)
           && cycle < start + 4 * half_width * 1024 + 40000)
      @(negedge clk);
    if (model.expected.size() > 0) begin
      expected_t first;
      first = model.expected[0];
      fail("outputs complete", $sformatf("%s: %0d beats missing from frame %0d pixel (%0d, %0d) on", where,
           model.expected.size(), first.frame.number, first.line, first.column));
      dropped_beats += model.expected.size();
      model.expected.delete();
    end else if (model.frame != null)
      fail("outputs complete", $sformatf("%s: frame %0d never ended", where, model.frame.number));
    else pass("outputs complete");
    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      polls++;
      if (status[0]) wait_cycles(64);
    end while (status[0] && polls < 400);
    check("STATUS when idle", status[0] == 0 && status[1] == 1 && status[15:8] == 8'(model.frames_done)
          && status[7:2] == 0 && status[31:16] == 0,
          $sformatf("%s: STATUS 0x%08h, expected FRAME_ACTIVE 0, WAIT_SOF 1, FRAME_COUNT %0d", where, status,
                    model.frames_done % 256));
    check_error_register("error flags");
  endtask

  // called on a clk edge, so the pin samples the reset low at the next length edges
  task automatic reset_core(int length);
    rst_n <= 0;
    repeat (length) @(posedge clk);
    rst_n <= 1;
  endtask

  // called on an s_axi_aclk edge
  task automatic reset_slave(int length);
    s_axi_aresetn <= 0;
    repeat (length) @(posedge s_axi_aclk);
    s_axi_aresetn <= 1;
  endtask

  // kind 0 is the core, 1 the slave and 2 both. The slave reset waits for the next s_axi_aclk edge.
  task automatic reset_now(int kind, int core_length, int slave_length);
    fork
      if (kind != 1) reset_core(core_length);
      if (kind != 0) begin
        if (cycle % 2 == 1) @(posedge clk);
        reset_slave(slave_length);
      end
    join
  endtask

  task automatic wait_for_parity(int parity);
    do @(posedge clk);
    while (cycle % 2 != parity);
  endtask

  task automatic reset_at(int kind, int parity, int core_length, int slave_length);
    wait_for_parity(parity);
    reset_now(kind, core_length, slave_length);
  endtask

  `include "dea_tb_tests.svh"

  always @(posedge clk)
    if (cycle > watchdog_limit) begin
      fail("watchdog", $sformatf("test %s still running after %0d cycles", test_name, watchdog_limit));
      finish_run();
    end

  initial begin
    failures = 0;
    flags_uncertain = 0;
    rst_n = 0;
    s_axi_aresetn = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    ready_random = new(seed + 7919);
    half_width = 8;
    $display("test %s, seed %0d, clk period %0d ps", test_name, seed, period_ps);

    repeat (8) @(posedge clk);
    rst_n <= 1;
    s_axi_aresetn <= 1;
    repeat (8) @(posedge clk);
    read_identity();
    model = new(half_width);

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "borders": test_borders();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "resets": test_resets();
      "registers": test_registers();
      "model": test_model();
      "stalls": test_stalls();
      "candidates": test_candidates();
      default: fail("test name", {"no test called ", test_name});
    endcase
    finish_run();
  end

endmodule
