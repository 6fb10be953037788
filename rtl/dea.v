module dea #(
    parameter HALF_WIDTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        s_axi_aclk,
    input  wire        s_axi_aresetn,

    input  wire [19:0] color_tdata,
    input  wire        color_tvalid,
    output wire        color_tready,
    input  wire        color_tlast,
    input  wire [1:0]  color_tuser,

    input  wire [11:0] depth_tdata,
    input  wire        depth_tvalid,
    output wire        depth_tready,
    input  wire        depth_tlast,
    input  wire [1:0]  depth_tuser,

    output wire [11:0] out_tdata,
    output wire        out_tvalid,
    input  wire        out_tready,
    output wire        out_tlast,
    output wire [1:0]  out_tuser,

    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [7:0]  s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,

    input  wire        scan_en,
    input  wire [31:0] scan_in,
    output wire [31:0] scan_out
);

    localparam integer ROWS = 2 * HALF_WIDTH + 1;

    // chains are stitched after placement
    assign scan_out = 32'd0;

    // settings, register levels and their copies for the running frame
    wire [10:0] stripe_width_setting;
    wire [12:0] edge_threshold_setting;
    wire [9:0] depth_tolerance_setting;
    wire [7:0] distance_penalty_setting;
    wire [7:0] depth_weight_setting;
    wire [10:0] frame_width;
    wire [12:0] edge_threshold;
    wire [9:0] depth_tolerance;
    wire [7:0] distance_penalty;
    wire [7:0] depth_weight;

    // status and errors
    wire frame_active;
    wire wait_sof;
    wire [7:0] frame_count;
    wire [4:0] error_event;

    // head of the core
    wire core_reset;
    wire step;
    wire [31:0] head_pixel;
    wire head_bubble;
    wire [10:0] head_column;
    wire head_line_start;
    wire head_line_in_frame;
    wire head_line_first;
    wire head_line_end;

    // window and row buffer
    wire [64*HALF_WIDTH-1:0] row_pixels;
    wire [119:0] merge_pixels;
    wire [16*HALF_WIDTH-1:0] merge_labels;
    wire oldest_line_in_frame;
    wire oldest_line_first;
    wire oldest_line_last;

    // edge, select, cost and snap
    wire center_valid;
    wire [89:0] neighbourhood_depth;
    wire edge_flag;
    wire [1:0] edge_axis;
    wire select_edge;
    wire [1:0] select_axis;
    wire [32*ROWS-1:0] candidates;
    wire [ROWS-1:0] candidate_in_frame;
    wire cost_edge;
    wire [1:0] cost_axis;
    wire [4:0] best_offset;
    wire [1:0] source_label;
    wire [2*HALF_WIDTH-2:0] label_write;
    wire [1:0] label_value;
    wire [1:0] label_axis;

    // output side
    wire out_word_valid;
    wire [47:0] out_word_pixels;
    wire out_word_line_first;
    wire out_word_line_last;
    wire out_word_line_end;
    wire output_room;
    wire propagate_advance;
    wire propagate_first;
    wire [1:0] propagate_in;
    wire [1:0] propagate_out;

    dea_registers #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_registers (
        .clk(clk),
        .core_reset(core_reset),
        .s_axi_aclk(s_axi_aclk),
        .s_axi_aresetn(s_axi_aresetn),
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
        .stripe_width(stripe_width_setting),
        .edge_threshold(edge_threshold_setting),
        .depth_tolerance(depth_tolerance_setting),
        .distance_penalty(distance_penalty_setting),
        .depth_weight(depth_weight_setting),
        .frame_active(frame_active),
        .wait_sof(wait_sof),
        .frame_count(frame_count),
        .error_event(error_event)
    );

    dea_input #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_input (
        .clk(clk),
        .rst_n(rst_n),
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
        .stripe_width_setting(stripe_width_setting),
        .edge_threshold_setting(edge_threshold_setting),
        .depth_tolerance_setting(depth_tolerance_setting),
        .distance_penalty_setting(distance_penalty_setting),
        .depth_weight_setting(depth_weight_setting),
        .output_room(output_room),
        .core_reset(core_reset),
        .step(step),
        .head_pixel(head_pixel),
        .head_bubble(head_bubble),
        .head_column(head_column),
        .head_line_start(head_line_start),
        .head_line_in_frame(head_line_in_frame),
        .head_line_first(head_line_first),
        .head_line_end(head_line_end),
        // the window marks a frame's last line when a padding line follows
        .head_frame_end(),
        .frame_width(frame_width),
        .edge_threshold(edge_threshold),
        .depth_tolerance(depth_tolerance),
        .distance_penalty(distance_penalty),
        .depth_weight(depth_weight),
        .frame_active(frame_active),
        .wait_sof(wait_sof),
        .frame_count(frame_count),
        .error_event(error_event)
    );

    dea_window #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_window (
        .clk(clk),
        .core_reset(core_reset),
        .step(step),
        .scan_en(scan_en),
        .head_pixel(head_pixel),
        .head_line_start(head_line_start),
        .head_line_in_frame(head_line_in_frame),
        .head_line_first(head_line_first),
        .frame_width(frame_width),
        .row_pixels(row_pixels),
        .merge_pixels(merge_pixels),
        .merge_labels(merge_labels),
        .oldest_line_in_frame(oldest_line_in_frame),
        .oldest_line_first(oldest_line_first),
        .oldest_line_last(oldest_line_last),
        .center_valid(center_valid),
        .neighbourhood_depth(neighbourhood_depth),
        .edge_in(edge_flag),
        .axis_in(edge_axis),
        .select_edge(select_edge),
        .select_axis(select_axis),
        .candidates(candidates),
        .candidate_in_frame(candidate_in_frame),
        .label_write(label_write),
        .label_value(label_value),
        .label_axis(label_axis)
    );

    dea_edge_detector #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_edge_detector (
        .clk(clk),
        .core_reset(core_reset),
        .step(step),
        .center_valid(center_valid),
        .neighbourhood_depth(neighbourhood_depth),
        .edge_threshold(edge_threshold),
        .edge_flag(edge_flag),
        .axis(edge_axis)
    );

    dea_cost #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_cost (
        .clk(clk),
        .core_reset(core_reset),
        .step(step),
        .scan_en(scan_en),
        .edge_in(select_edge),
        .axis_in(select_axis),
        .candidates(candidates),
        .candidate_in_frame(candidate_in_frame),
        .depth_tolerance(depth_tolerance),
        .distance_penalty(distance_penalty),
        .depth_weight(depth_weight),
        .edge_out(cost_edge),
        .axis_out(cost_axis),
        .best_offset(best_offset),
        .source_label(source_label)
    );

    dea_snap #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_snap (
        .clk(clk),
        .core_reset(core_reset),
        .step(step),
        .edge_in(cost_edge),
        .axis_in(cost_axis),
        .best_offset(best_offset),
        .source_label(source_label),
        .label_write(label_write),
        .label_value(label_value),
        .label_axis(label_axis),
        .propagate_advance(propagate_advance),
        .propagate_first(propagate_first),
        .propagate_in(propagate_in),
        .propagate_out(propagate_out)
    );

    dea_row_buffer #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_row_buffer (
        .clk(clk),
        .core_reset(core_reset),
        .step(step),
        .scan_en(scan_en),
        .head_column(head_column),
        .head_bubble(head_bubble),
        .head_line_end(head_line_end),
        .frame_width(frame_width),
        .oldest_line_in_frame(oldest_line_in_frame),
        .oldest_line_first(oldest_line_first),
        .oldest_line_last(oldest_line_last),
        .merge_pixels(merge_pixels),
        .merge_labels(merge_labels),
        .row_pixels(row_pixels),
        .out_word_valid(out_word_valid),
        .out_word_pixels(out_word_pixels),
        .out_word_line_first(out_word_line_first),
        .out_word_line_last(out_word_line_last),
        .out_word_line_end(out_word_line_end)
    );

    dea_output #(
        .HALF_WIDTH(HALF_WIDTH)
    ) u_output (
        .clk(clk),
        .core_reset(core_reset),
        .out_word_valid(out_word_valid),
        .out_word_pixels(out_word_pixels),
        .out_word_line_first(out_word_line_first),
        .out_word_line_last(out_word_line_last),
        .out_word_line_end(out_word_line_end),
        .output_room(output_room),
        .out_tdata(out_tdata),
        .out_tvalid(out_tvalid),
        .out_tready(out_tready),
        .out_tlast(out_tlast),
        .out_tuser(out_tuser),
        .propagate_advance(propagate_advance),
        .propagate_first(propagate_first),
        .propagate_in(propagate_in),
        .propagate_out(propagate_out)
    );

endmodule
