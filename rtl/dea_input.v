module dea_input #(
    parameter HALF_WIDTH = 8
) (
    input wire clk,
    input wire rst_n,
    input wire [19:0] color_tdata,
    input wire color_tvalid,
    output reg color_tready,
    input wire color_tlast,
    input wire [1:0] color_tuser,
    input wire [11:0] depth_tdata,
    input wire depth_tvalid,
    output reg depth_tready,
    input wire depth_tlast,
    input wire [1:0] depth_tuser,
    input wire [10:0] stripe_width_setting,
    input wire [12:0] edge_threshold_setting,
    input wire [9:0] depth_tolerance_setting,
    input wire [7:0] distance_penalty_setting,
    input wire [7:0] depth_weight_setting,
    input wire output_room,
    output reg core_reset,
    output reg step,
    output reg [31:0] head_pixel,
    output reg head_bubble,
    output reg [10:0] head_column,
    output reg head_line_start,
    output reg head_line_in_frame,
    output reg head_line_first,
    output reg head_line_end,
    output reg head_frame_end,
    output reg [10:0] frame_width,
    output reg [12:0] edge_threshold,
    output reg [9:0] depth_tolerance,
    output reg [7:0] distance_penalty,
    output reg [7:0] depth_weight,
    output reg frame_active,
    output wire wait_sof,
    output reg [7:0] frame_count,
    output reg [4:0] error_event
);

    localparam LABEL_DELAY = 11;
    localparam MERGE_DISTANCE = (2 * HALF_WIDTH + LABEL_DELAY + 4 + 3) / 4;
    localparam [5:0] BUBBLE_LIMIT = 4 * MERGE_DISTANCE + 4;
    localparam [4:0] PADDING_LINES = 2 * HALF_WIDTH;
    localparam BUFFER_DEPTH = 4;

    // reset
    reg reset_pin;

    always @(posedge clk) begin
        reset_pin <= ~rst_n;
        core_reset <= reset_pin;
    end

    // pin registers
    reg color_pin_valid;
    reg [22:0] color_pin_word;
    reg depth_pin_valid;
    reg [14:0] depth_pin_word;

    always @(posedge clk) begin
        if (core_reset) begin
            color_pin_valid <= 1'b0;
            depth_pin_valid <= 1'b0;
        end else begin
            color_pin_valid <= color_tvalid & color_tready;
            depth_pin_valid <= depth_tvalid & depth_tready;
        end
    end

    always @(posedge clk) begin
        if (color_tvalid & color_tready)
            color_pin_word <= {color_tuser, color_tlast, color_tdata};
        if (depth_tvalid & depth_tready)
            depth_pin_word <= {depth_tuser, depth_tlast, depth_tdata};
    end

    // buffer heads, taken from the pin register while a buffer is empty
    reg [22:0] color_entry [0:BUFFER_DEPTH-1];
    reg [1:0] color_write;
    reg [1:0] color_read;
    reg [2:0] color_count;
    reg [14:0] depth_entry [0:BUFFER_DEPTH-1];
    reg [1:0] depth_write;
    reg [1:0] depth_read;
    reg [2:0] depth_count;

    wire color_buffered = color_count != 3'd0;
    wire color_present = color_buffered | color_pin_valid;
    wire [22:0] color_head = color_buffered ? color_entry[color_read] : color_pin_word;
    wire color_last = color_head[20];
    wire color_start = color_head[21];
    wire color_end = color_head[22];

    wire depth_buffered = depth_count != 3'd0;
    wire depth_present = depth_buffered | depth_pin_valid;
    wire [14:0] depth_head = depth_buffered ? depth_entry[depth_read] : depth_pin_word;
    wire depth_last = depth_head[12];
    wire depth_start = depth_head[13];
    wire depth_end = depth_head[14];

    // pair markers; pair_last and pair_end hold only where the markers agree
    wire pair_present = color_present & depth_present;
    wire pair_has_start = color_start | depth_start;
    wire pair_both_start = color_start & depth_start;
    wire markers_differ = (color_last ^ depth_last) | (color_end ^ depth_end) | (color_end & ~color_last);
    wire pair_last = color_last;
    wire pair_end = color_end;

    // frame state
    reg line_open;
    reg line_fill;
    reg frame_ending;
    reg long_discard;
    reg flushing;
    reg last_column_next;
    reg [5:0] gap_count;
    reg [4:0] padding_count;

    wire aligned = gap_count[1:0] == 2'd0;
    wire bubbles_left = gap_count < BUBBLE_LIMIT;
    wire column_third_last = head_column == frame_width - 11'd3;

    // step decision
    reg continue_line;
    reg begin_line;
    reg bubble;
    reg take_pair;
    reg discard_pair;
    reg line_ready;
    reg early_start;
    reg begin_flush;
    reg color_discard;
    reg depth_discard;

    always @(*) begin
        continue_line = 1'b0;
        begin_line = 1'b0;
        bubble = 1'b0;
        take_pair = 1'b0;
        discard_pair = 1'b0;
        line_ready = 1'b0;
        early_start = 1'b0;
        begin_flush = 1'b0;
        color_discard = 1'b0;
        depth_discard = 1'b0;
        if (line_open) begin
            if (~head_line_in_frame | line_fill) begin
                continue_line = output_room;
            end else if (pair_present & output_room) begin
                continue_line = 1'b1;
                early_start = pair_has_start;
                take_pair = ~pair_has_start;
            end
        end else begin
            if (~frame_active) begin
                color_discard = color_present & ~color_start;
                depth_discard = depth_present & ~depth_start;
                line_ready = pair_present & pair_both_start;
            end else if (flushing) begin
                line_ready = 1'b1;
            end else if (pair_present) begin
                if (pair_has_start) begin
                    early_start = 1'b1;
                    begin_flush = 1'b1;
                end else if (long_discard) begin
                    discard_pair = 1'b1;
                    begin_flush = markers_differ | pair_end;
                end else begin
                    line_ready = 1'b1;
                end
            end
            if (output_room) begin
                if (line_ready & aligned) begin
                    begin_line = 1'b1;
                    take_pair = ~flushing;
                end else if (bubbles_left) begin
                    bubble = 1'b1;
                end
            end
        end
    end

    // a frame that ends at a line boundary (start of frame on column 0, or
    // the end of a long-line discard) is known only after its last line has
    // entered, so head_frame_end stays low there and the first padding line
    // marks the end
    wire advance = continue_line | begin_line | bubble;
    wire line_ends = continue_line & last_column_next;
    wire start_frame = begin_line & ~frame_active;
    wire ending = take_pair ? (markers_differ | pair_end) : (frame_ending | early_start);
    wire frame_end_now = line_ends & head_line_in_frame & ending;
    wire flush_ends = line_ends & ~head_line_in_frame & (padding_count == PADDING_LINES);

    // errors
    wire short_line = take_pair & ~markers_differ & pair_last & ~line_ends;
    wire long_line = take_pair & ~markers_differ & ~pair_last & line_ends;
    wire marker_mismatch = (take_pair | discard_pair) & markers_differ;

    // head registers
    always @(posedge clk) begin
        if (core_reset) begin
            step <= 1'b0;
            head_bubble <= 1'b0;
            head_column <= 11'd0;
            head_line_start <= 1'b0;
            head_line_in_frame <= 1'b0;
            head_line_first <= 1'b0;
            head_line_end <= 1'b0;
            head_frame_end <= 1'b0;
            line_open <= 1'b0;
            line_fill <= 1'b0;
            frame_ending <= 1'b0;
            last_column_next <= 1'b0;
            gap_count <= BUBBLE_LIMIT;
        end else begin
            step <= advance;
            if (advance) begin
                head_bubble <= bubble;
                head_column <= begin_line ? 11'd0 : head_column + 11'd1;
                head_line_start <= begin_line;
                head_line_end <= line_ends;
                head_frame_end <= frame_end_now;
                line_open <= ~bubble & ~line_ends;
                last_column_next <= continue_line & column_third_last;
            end
            if (begin_line) begin
                head_line_in_frame <= ~flushing;
                head_line_first <= ~frame_active;
            end
            if (continue_line | begin_line) begin
                line_fill <= ~line_ends & (line_fill | early_start | (take_pair & (markers_differ | pair_last)));
                frame_ending <= ~line_ends & ending;
            end
            if (line_ends)
                gap_count <= 6'd0;
            else if (bubble)
                gap_count <= gap_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (advance)
            head_pixel <= take_pair ? {depth_head[11:0], color_head[19:0]} : 32'd0;
    end

    // frame, flush and status
    always @(posedge clk) begin
        if (core_reset) begin
            frame_active <= 1'b0;
            flushing <= 1'b0;
            long_discard <= 1'b0;
            padding_count <= 5'd0;
            frame_count <= 8'd0;
            error_event <= 5'd0;
        end else begin
            if (start_frame)
                frame_active <= 1'b1;
            else if (flush_ends)
                frame_active <= 1'b0;
            if (begin_flush | frame_end_now)
                flushing <= 1'b1;
            else if (flush_ends)
                flushing <= 1'b0;
            if (begin_flush | frame_end_now)
                padding_count <= 5'd0;
            else if (begin_line & flushing)
                padding_count <= padding_count + 5'd1;
            if (long_line)
                long_discard <= 1'b1;
            else if (begin_flush | (discard_pair & pair_last))
                long_discard <= 1'b0;
            if (flush_ends)
                frame_count <= frame_count + 8'd1;
            error_event <= {color_discard | depth_discard, early_start, marker_mismatch, long_line, short_line};
        end
    end

    assign wait_sof = ~frame_active;

    // settings of the running frame
    always @(posedge clk) begin
        if (core_reset | start_frame) begin
            frame_width <= stripe_width_setting;
            edge_threshold <= edge_threshold_setting;
            depth_tolerance <= depth_tolerance_setting;
            distance_penalty <= distance_penalty_setting;
            depth_weight <= depth_weight_setting;
        end
    end

    // input buffers
    // the pin register is written to the free entry in every case, and the
    // entry is kept only where the core did not take the pixel straight away
    wire color_pop = take_pair | discard_pair | color_discard;
    wire color_dequeue = color_pop & color_buffered;
    wire color_push = color_pin_valid & (color_buffered | ~color_pop);

    wire depth_pop = take_pair | discard_pair | depth_discard;
    wire depth_dequeue = depth_pop & depth_buffered;
    wire depth_push = depth_pin_valid & (depth_buffered | ~depth_pop);

    always @(posedge clk) begin
        if (color_pin_valid)
            color_entry[color_write] <= color_pin_word;
        if (depth_pin_valid)
            depth_entry[depth_write] <= depth_pin_word;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            color_write <= 2'd0;
            color_read <= 2'd0;
            color_count <= 3'd0;
            depth_write <= 2'd0;
            depth_read <= 2'd0;
            depth_count <= 3'd0;
        end else begin
            if (color_push)
                color_write <= color_write + 2'd1;
            if (color_dequeue)
                color_read <= color_read + 2'd1;
            if (color_push & ~color_dequeue)
                color_count <= color_count + 3'd1;
            else if (color_dequeue & ~color_push)
                color_count <= color_count - 3'd1;
            if (depth_push)
                depth_write <= depth_write + 2'd1;
            if (depth_dequeue)
                depth_read <= depth_read + 2'd1;
            if (depth_push & ~depth_dequeue)
                depth_count <= depth_count + 3'd1;
            else if (depth_dequeue & ~depth_push)
                depth_count <= depth_count - 3'd1;
        end
    end

    // readys
    // the pixel that the present ready may still let in is counted, and what
    // the core takes is not, so the readys need nothing from the pairing logic
    always @(posedge clk) begin
        if (reset_pin | core_reset) begin
            color_tready <= 1'b0;
            depth_tready <= 1'b0;
        end else begin
            color_tready <= color_count + {2'b00, color_pin_valid} + {2'b00, color_tready} < BUFFER_DEPTH;
            depth_tready <= depth_count + {2'b00, depth_pin_valid} + {2'b00, depth_tready} < BUFFER_DEPTH;
        end
    end

endmodule
