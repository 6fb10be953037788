module dea_window #(
    parameter HALF_WIDTH = 8
) (
    input  wire                          clk,
    input  wire                          core_reset,
    input  wire                          step,
    input  wire                          scan_en,
    input  wire [31:0]                   head_pixel,
    input  wire                          head_line_start,
    input  wire                          head_line_in_frame,
    input  wire                          head_line_first,
    input  wire [10:0]                   frame_width,
    input  wire [64*HALF_WIDTH-1:0]      row_pixels,
    output wire [119:0]                  merge_pixels,
    output wire [16*HALF_WIDTH-1:0]      merge_labels,
    output wire                          oldest_line_in_frame,
    output wire                          oldest_line_first,
    output wire                          oldest_line_last,
    output wire                          center_valid,
    output wire [89:0]                   neighbourhood_depth,
    input  wire                          edge_in,
    input  wire [1:0]                    axis_in,
    output reg                           select_edge,
    output reg  [1:0]                    select_axis,
    output wire [32*(2*HALF_WIDTH+1)-1:0] candidates,
    output reg  [2*HALF_WIDTH:0]         candidate_in_frame,
    input  wire [2*HALF_WIDTH-2:0]       label_write,
    input  wire [1:0]                    label_value,
    input  wire [1:0]                    label_axis
);

    localparam integer ROWS = 2 * HALF_WIDTH + 1;
    localparam integer MEMORIES = 2 * HALF_WIDTH;
    localparam integer EDGE_LATENCY = 3;
    localparam integer LABEL_DELAY = 11;
    localparam integer DISTANCE = (2 * HALF_WIDTH + LABEL_DELAY + 7) / 4;
    localparam integer MERGE_END = 4 * DISTANCE;
    localparam integer LABEL_BITS = 2 * (MERGE_END + 1);
    localparam integer SNAPSHOT_END = HALF_WIDTH + 1 + EDGE_LATENCY;
    localparam integer UNWRITTEN_END = LABEL_DELAY + 1;
    localparam integer SELECT_DELAY = HALF_WIDTH + EDGE_LATENCY;

    // row 0 runs on to the merge point because it feeds the first memory,
    // and the other rows end at their furthest candidate at the select
    // (p(-HW) of the horizontal axis in the center row)
    function integer last_position;
        input integer row;
        integer reach;
        begin
            reach = HALF_WIDTH;
            if (row > reach)
                reach = row;
            if (2 * HALF_WIDTH - row > reach)
                reach = 2 * HALF_WIDTH - row;
            if (row == HALF_WIDTH)
                reach = 2 * HALF_WIDTH;
            if (row == 0)
                last_position = MERGE_END;
            else
                last_position = reach + EDGE_LATENCY;
        end
    endfunction

    // the oldest row holds luma and chroma only
    function integer row_fields;
        input integer row;
        begin
            if (row == 2 * HALF_WIDTH)
                row_fields = 20;
            else
                row_fields = 30;
        end
    endfunction

    function integer row_offset;
        input integer row;
        integer r;
        begin
            row_offset = 0;
            for (r = 0; r < row; r = r + 1)
                row_offset = row_offset + row_fields(r) * (last_position(r) + 1);
        end
    endfunction

    function integer pixel_offset;
        input integer row;
        input integer position;
        begin
            pixel_offset = row_offset(row) + row_fields(row) * position;
        end
    endfunction

    function integer snapshot_offset;
        input integer row;
        input integer position;
        begin
            snapshot_offset = 2 * ((row - HALF_WIDTH + 1) * (SNAPSHOT_END + 1) + position);
        end
    endfunction

    function [19:0] choose_color;
        input [1:0] axis;
        input [19:0] horizontal;
        input [19:0] vertical;
        input [19:0] diagonal;
        input [19:0] anti_diagonal;
        begin
            case (axis)
                2'd0: choose_color = horizontal;
                2'd1: choose_color = vertical;
                2'd2: choose_color = diagonal;
                default: choose_color = anti_diagonal;
            endcase
        end
    endfunction

    function [9:0] choose_depth;
        input [1:0] axis;
        input [9:0] horizontal;
        input [9:0] vertical;
        input [9:0] diagonal;
        input [9:0] anti_diagonal;
        begin
            case (axis)
                2'd0: choose_depth = horizontal;
                2'd1: choose_depth = vertical;
                2'd2: choose_depth = diagonal;
                default: choose_depth = anti_diagonal;
            endcase
        end
    endfunction

    function [1:0] choose_label;
        input [1:0] axis;
        input [1:0] horizontal;
        input [1:0] vertical;
        input [1:0] diagonal;
        input [1:0] anti_diagonal;
        begin
            case (axis)
                2'd0: choose_label = horizontal;
                2'd1: choose_label = vertical;
                2'd2: choose_label = diagonal;
                default: choose_label = anti_diagonal;
            endcase
        end
    endfunction

    localparam integer DATA_BITS = row_offset(ROWS);

    // luma, chroma and depth of every position, row by row
    wire [DATA_BITS-1:0] window_data;
    // snapshot labels of rows HW - 1 to HW + 1 up to the furthest p(-1), p(+1)
    wire [6*(SNAPSHOT_END+1)-1:0] snapshot_labels;

    // line flags of each window row, where a frame line is the last when a
    // padding line follows it, because the frame end of a long line or an
    // early start of frame is known only after the line has entered
    reg [ROWS-1:0] line_in_frame;
    reg [ROWS-1:0] line_first;
    reg [ROWS-1:1] line_last;

    always @(posedge clk) begin
        if (core_reset) begin
            line_in_frame <= {ROWS{1'b0}};
            line_first <= {ROWS{1'b0}};
            line_last <= {(ROWS-1){1'b0}};
        end else if (step) begin
            if (head_line_start) begin
                line_in_frame <= {line_in_frame[ROWS-2:0], head_line_in_frame};
                line_first <= {line_first[ROWS-2:0], head_line_first};
                line_last <= {line_last[ROWS-2:1], line_in_frame[0] & ~head_line_in_frame};
            end
        end
    end

    assign oldest_line_in_frame = line_in_frame[ROWS-1];
    assign oldest_line_first = line_first[ROWS-1];
    assign oldest_line_last = line_last[ROWS-1];

    // line starts seen at the center and at the select
    reg [SELECT_DELAY-1:0] line_start_delay;

    always @(posedge clk) begin
        if (core_reset)
            line_start_delay <= {SELECT_DELAY{1'b0}};
        else if (step)
            line_start_delay <= {line_start_delay[SELECT_DELAY-2:0], head_line_start};
    end

    wire center_line_start = line_start_delay[HALF_WIDTH-1];
    wire select_line_start = line_start_delay[SELECT_DELAY-1];

    // the center keeps its own line until it reaches column 0 of the next
    // one, when the rows' flags are copied, and its column counts on past
    // W - 1 while the head is already in the next line or in bubbles
    reg [10:0] center_column;
    reg [11:0] center_remaining;
    reg [ROWS-1:0] center_rows;

    always @(posedge clk) begin
        if (core_reset) begin
            center_column <= 11'd0;
            center_remaining <= 12'd0;
            center_rows <= {ROWS{1'b0}};
        end else if (step) begin
            if (center_line_start) begin
                center_column <= 11'd0;
                center_remaining <= {1'b0, frame_width} - 12'd1;
                center_rows <= line_in_frame;
            end else begin
                center_column <= center_column + 11'd1;
                center_remaining <= center_remaining - 12'd1;
            end
        end
    end

    // the same for the center whose candidates the select takes
    reg [10:0] select_column;
    reg [11:0] select_remaining;
    reg [ROWS-1:0] select_rows;

    always @(posedge clk) begin
        if (core_reset) begin
            select_column <= 11'd0;
            select_remaining <= 12'd0;
            select_rows <= {ROWS{1'b0}};
        end else if (step) begin
            if (select_line_start) begin
                select_column <= 11'd0;
                select_remaining <= {1'b0, frame_width} - 12'd1;
                select_rows <= line_in_frame;
            end else begin
                select_column <= select_column + 11'd1;
                select_remaining <= select_remaining - 12'd1;
            end
        end
    end

    wire [3:0] write_axis = 4'b0001 << label_axis;

    genvar row;
    genvar position;
    genvar entry;
    genvar candidate;
    genvar q;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : window_row
            localparam integer LAST = last_position(row);
            localparam integer FIELDS = row_fields(row);

            wire row_clock;
            wire [FIELDS-1:0] entering_pixel;
            reg [FIELDS*LAST+FIELDS-1:0] pixels;

            if (row == 0) begin : head
                assign entering_pixel = head_pixel[29:0];
            end else begin : memory
                assign entering_pixel = row_pixels[32*row-32 +: FIELDS];
            end

            dea_clock_gate u_clock_gate (
                .clk(clk),
                .enable(step),
                .test_enable(scan_en),
                .gated_clk(row_clock)
            );

            always @(posedge row_clock)
                pixels <= {pixels[FIELDS*LAST-1:0], entering_pixel};

            assign window_data[row_offset(row) +: FIELDS*LAST+FIELDS] = pixels;

            // label register with the snap writes, which rows 0 and 2 HW never take
            if (row < MEMORIES) begin : label_register
                reg [LABEL_BITS-1:0] labels;
                wire [LABEL_BITS-1:0] labels_next;

                if (row == 0) begin : head_label
                    assign labels_next[1:0] = head_pixel[31:30];
                end else begin : memory_label
                    assign labels_next[1:0] = row_pixels[32*row-2 +: 2];
                end

                for (position = 1; position <= MERGE_END; position = position + 1) begin : label
                    localparam integer FROM = position - 1;
                    wire [3:0] write_hit;

                    if (row == HALF_WIDTH && FROM > LABEL_DELAY && FROM < 2 * HALF_WIDTH + LABEL_DELAY) begin : horizontal
                        assign write_hit[0] = label_write[2*HALF_WIDTH-1+LABEL_DELAY-FROM];
                    end else begin : no_horizontal
                        assign write_hit[0] = 1'b0;
                    end

                    if (row > 0 && FROM == HALF_WIDTH + LABEL_DELAY) begin : vertical
                        assign write_hit[1] = label_write[2*HALF_WIDTH-1-row];
                    end else begin : no_vertical
                        assign write_hit[1] = 1'b0;
                    end

                    if (row > 0 && FROM == row + LABEL_DELAY) begin : diagonal
                        assign write_hit[2] = label_write[2*HALF_WIDTH-1-row];
                    end else begin : no_diagonal
                        assign write_hit[2] = 1'b0;
                    end

                    if (row > 0 && FROM == 2 * HALF_WIDTH - row + LABEL_DELAY) begin : anti_diagonal
                        assign write_hit[3] = label_write[row-1];
                    end else begin : no_anti_diagonal
                        assign write_hit[3] = 1'b0;
                    end

                    assign labels_next[2*position +: 2] = |(write_hit & write_axis) ? label_value : labels[2*FROM +: 2];
                end

                always @(posedge row_clock)
                    labels <= labels_next;

                // merge point, read in the write slot when positions 4 D - 3
                // to 4 D hold one word
                for (q = 0; q < 4; q = q + 1) begin : tail
                    assign merge_labels[8*row+2*q +: 2] = labels[2*(MERGE_END-q) +: 2];
                end

                // no write lands at or before position L + 1, so the label
                // register holds the snapshot there, and a short chain carries
                // it on where p(-1) or p(+1) lies further
                if (row >= HALF_WIDTH - 1 && row <= HALF_WIDTH + 1) begin : snapshot
                    for (position = 0; position <= SNAPSHOT_END && position <= UNWRITTEN_END; position = position + 1) begin : unwritten
                        assign snapshot_labels[snapshot_offset(row, position) +: 2] = labels[2*position +: 2];
                    end

                    if (SNAPSHOT_END > UNWRITTEN_END) begin : chain
                        localparam integer LENGTH = SNAPSHOT_END - UNWRITTEN_END;
                        reg [2*LENGTH-1:0] carried;

                        if (LENGTH == 1) begin : single
                            always @(posedge row_clock)
                                carried <= labels[2*UNWRITTEN_END +: 2];
                        end else begin : several
                            always @(posedge row_clock)
                                carried <= {carried[2*LENGTH-3:0], labels[2*UNWRITTEN_END +: 2]};
                        end

                        assign snapshot_labels[snapshot_offset(row, UNWRITTEN_END+1) +: 2*LENGTH] = carried;
                    end
                end
            end
        end

        for (q = 0; q < 4; q = q + 1) begin : merge
            assign merge_pixels[30*q +: 30] = window_data[pixel_offset(0, MERGE_END-q) +: 30];
        end
    endgenerate

    // 3 x 3 depth of the center, rows out of the frame replaced first
    wire left_in_frame = center_column != 11'd0;
    wire right_in_frame = ~center_remaining[11] & (center_remaining[10:0] != 11'd0);

    assign center_valid = center_rows[HALF_WIDTH] & ~center_remaining[11];

    generate
        for (entry = 0; entry < 9; entry = entry + 1) begin : neighbour
            localparam integer LINE = entry / 3;
            localparam integer COLUMN = entry % 3;
            localparam integer ROW = HALF_WIDTH + 1 - LINE;
            localparam integer POSITION = HALF_WIDTH + 1 - COLUMN;

            wire row_in_frame = center_rows[ROW];
            wire column_in_frame;
            wire [9:0] direct = window_data[pixel_offset(ROW, POSITION)+20 +: 10];
            wire [9:0] row_replica = window_data[pixel_offset(HALF_WIDTH, POSITION)+20 +: 10];
            wire [9:0] column_replica = window_data[pixel_offset(ROW, HALF_WIDTH)+20 +: 10];
            wire [9:0] center = window_data[pixel_offset(HALF_WIDTH, HALF_WIDTH)+20 +: 10];

            // the border tests use the unsigned column index, because one
            // front end read a negative offset here as a positive one
            if (COLUMN == 2) begin : right
                assign column_in_frame = right_in_frame;
            end else if (COLUMN == 0) begin : left
                assign column_in_frame = left_in_frame;
            end else begin : middle
                assign column_in_frame = 1'b1;
            end

            assign neighbourhood_depth[10*entry +: 10] = row_in_frame ? (column_in_frame ? direct : column_replica)
                                                                       : (column_in_frame ? row_replica : center);
        end
    endgenerate

    // candidates along the four axes at the select, where p(-HW) and
    // p(+HW) serve color gradients only and take no depth
    wire [20*ROWS-1:0] select_color_next;
    wire [10*ROWS-21:0] select_depth_next;
    wire [3:0] select_labels_next;
    wire [ROWS-1:0] select_in_frame_next;
    wire select_column_in_frame = ~select_remaining[11];

    generate
        for (candidate = 0; candidate < ROWS; candidate = candidate + 1) begin : along
            localparam integer OFFSET = candidate - HALF_WIDTH;
            localparam integer ROW_DOWN = HALF_WIDTH - OFFSET;
            localparam integer ROW_UP = HALF_WIDTH + OFFSET;
            localparam integer ALONG = HALF_WIDTH - OFFSET + EDGE_LATENCY;
            localparam integer ACROSS = HALF_WIDTH + EDGE_LATENCY;
            localparam signed [11:0] REACH = OFFSET[11:0];

            localparam integer HORIZONTAL = pixel_offset(HALF_WIDTH, ALONG);
            localparam integer VERTICAL = pixel_offset(ROW_DOWN, ACROSS);
            localparam integer DIAGONAL = pixel_offset(ROW_DOWN, ALONG);
            localparam integer ANTI_DIAGONAL = pixel_offset(ROW_UP, ALONG);

            wire column_in_frame;
            wire [3:0] in_frame;

            if (OFFSET < 0) begin : left
                localparam integer LEFT = -OFFSET;
                localparam [10:0] LEFT_REACH = LEFT[10:0];
                assign column_in_frame = (select_column >= LEFT_REACH) & ($signed(select_remaining) >= REACH);
            end else begin : right
                assign column_in_frame = $signed(select_remaining) >= REACH;
            end

            assign in_frame = {select_rows[ROW_UP] & column_in_frame,
                               select_rows[ROW_DOWN] & column_in_frame,
                               select_rows[ROW_DOWN] & select_column_in_frame,
                               select_rows[HALF_WIDTH] & column_in_frame};

            assign select_in_frame_next[candidate] = in_frame[axis_in];

            assign select_color_next[20*candidate +: 20] = choose_color(axis_in,
                window_data[HORIZONTAL +: 20], window_data[VERTICAL +: 20],
                window_data[DIAGONAL +: 20], window_data[ANTI_DIAGONAL +: 20]);

            if (OFFSET > -HALF_WIDTH && OFFSET < HALF_WIDTH) begin : inner
                assign select_depth_next[10*candidate-10 +: 10] = choose_depth(axis_in,
                    window_data[HORIZONTAL+20 +: 10], window_data[VERTICAL+20 +: 10],
                    window_data[DIAGONAL+20 +: 10], window_data[ANTI_DIAGONAL+20 +: 10]);
            end

            if (OFFSET == 1 || OFFSET == -1) begin : source
                assign select_labels_next[OFFSET+1 +: 2] = choose_label(axis_in,
                    snapshot_labels[snapshot_offset(HALF_WIDTH, ALONG) +: 2],
                    snapshot_labels[snapshot_offset(ROW_DOWN, ACROSS) +: 2],
                    snapshot_labels[snapshot_offset(ROW_DOWN, ALONG) +: 2],
                    snapshot_labels[snapshot_offset(ROW_UP, ALONG) +: 2]);
            end
        end
    endgenerate

    // select register, clocked only for edge centers
    wire select_clock;
    reg [20*ROWS-1:0] select_color;
    reg [10*ROWS-21:0] select_depth;
    reg [3:0] select_labels;

    dea_clock_gate u_select_gate (
        .clk(clk),
        .enable(step & edge_in),
        .test_enable(scan_en),
        .gated_clk(select_clock)
    );

    always @(posedge clk) begin
        if (core_reset)
            select_edge <= 1'b0;
        else if (step)
            select_edge <= edge_in;
    end

    always @(posedge select_clock) begin
        select_axis <= axis_in;
        select_color <= select_color_next;
        select_depth <= select_depth_next;
        select_labels <= select_labels_next;
        candidate_in_frame <= select_in_frame_next;
    end

    generate
        for (candidate = 0; candidate < ROWS; candidate = candidate + 1) begin : layout
            localparam integer OFFSET = candidate - HALF_WIDTH;

            if (OFFSET == 1 || OFFSET == -1) begin : source
                assign candidates[32*candidate +: 32] = {select_labels[OFFSET+1 +: 2], select_depth[10*candidate-10 +: 10],
                                                         select_color[20*candidate +: 20]};
            end else if (OFFSET > -HALF_WIDTH && OFFSET < HALF_WIDTH) begin : inner
                assign candidates[32*candidate +: 32] = {2'b00, select_depth[10*candidate-10 +: 10],
                                                         select_color[20*candidate +: 20]};
            end else begin : end_point
                assign candidates[32*candidate +: 32] = {12'd0, select_color[20*candidate +: 20]};
            end
        end
    endgenerate

endmodule
