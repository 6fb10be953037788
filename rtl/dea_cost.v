module dea_cost #(
    parameter HALF_WIDTH = 8
) (
    input  wire                          clk,
    input  wire                          core_reset,
    input  wire                          step,
    input  wire                          scan_en,
    input  wire                          edge_in,
    input  wire [1:0]                    axis_in,
    input  wire [32*(2*HALF_WIDTH+1)-1:0] candidates,
    input  wire [2*HALF_WIDTH:0]         candidate_in_frame,
    input  wire [9:0]                    depth_tolerance,
    input  wire [7:0]                    distance_penalty,
    input  wire [7:0]                    depth_weight,
    output reg                           edge_out,
    output reg  [1:0]                    axis_out,
    output reg  [4:0]                    best_offset,
    output reg  [1:0]                    source_label
);

    localparam integer CANDIDATES = 2 * HALF_WIDTH + 1;
    localparam integer PAIRS = 2 * HALF_WIDTH - 1;
    localparam integer KEY_WIDTH = 13;

    // minimum tree geometry
    function integer entries;
        input integer level;
        begin
            entries = (CANDIDATES + (1 << level) - 1) >> level;
        end
    endfunction

    function integer level_start;
        input integer level;
        integer lower;
        begin
            level_start = 0;
            for (lower = 0; lower < level; lower = lower + 1)
                level_start = level_start + entries(lower);
        end
    endfunction

    localparam integer NODES = level_start(5);

    // depth apart by more than the tolerance
    function apart;
        input [9:0] first;
        input [9:0] second;
        input [9:0] limit;
        begin
            apart = {2'b00, second} + {2'b00, limit} < {2'b00, first}
                 || {2'b00, first} + {2'b00, limit} < {2'b00, second};
        end
    endfunction

    function [3:0] ones;
        input [HALF_WIDTH-1:0] flags;
        integer i;
        begin
            ones = 4'd0;
            for (i = 0; i < HALF_WIDTH; i = i + 1)
                ones = ones + {3'b000, flags[i]};
        end
    endfunction

    // edge and axis move with every step
    reg [4:0] edge_stage;
    reg [9:0] axis_stage;

    always @(posedge clk) begin
        if (core_reset) begin
            edge_stage <= 5'd0;
            edge_out <= 1'b0;
        end else if (step) begin
            edge_stage <= {edge_stage[3:0], edge_in};
            edge_out <= edge_stage[4];
        end
    end

    always @(posedge clk) begin
        if (step) begin
            axis_stage <= {axis_stage[7:0], axis_in};
            axis_out <= axis_stage[9:8];
        end
    end

    // stage s loads only when the pixel entering it is an edge
    wire [5:0] stage_enable = {edge_stage, edge_in} & {6{step}};
    wire [6:1] stage_clock;

    genvar stage;
    generate
        for (stage = 1; stage <= 6; stage = stage + 1) begin : gate
            dea_clock_gate stage_gate (
                .clk(clk),
                .enable(stage_enable[stage-1]),
                .test_enable(scan_en),
                .gated_clk(stage_clock[stage])
            );
        end
    endgenerate

    // stage 1: color gradients, depth flags, validity
    wire [11*PAIRS-1:0]    gradient_next;
    wire [HALF_WIDTH-1:0]  far_plus_next;
    wire [HALF_WIDTH-1:0]  far_minus_next;
    wire [CANDIDATES-1:0]  valid_next;

    wire [9:0] depth_minus = candidates[32*(HALF_WIDTH-1)+20 +: 10];
    wire [9:0] depth_plus  = candidates[32*(HALF_WIDTH+1)+20 +: 10];
    wire [1:0] label_minus = candidates[32*(HALF_WIDTH-1)+30 +: 2];
    wire [1:0] label_plus  = candidates[32*(HALF_WIDTH+1)+30 +: 2];

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : gradient_pair
            wire [9:0] luma_a   = candidates[32*pair +: 10];
            wire [9:0] chroma_a = candidates[32*pair+10 +: 10];
            wire [9:0] luma_b   = candidates[32*(pair+2) +: 10];
            wire [9:0] chroma_b = candidates[32*(pair+2)+10 +: 10];

            // order each component first so that one sum of four terms remains
            wire       luma_rises = luma_b >= luma_a;
            wire       chroma_rises = chroma_b >= chroma_a;
            wire [9:0] luma_high = luma_rises ? luma_b : luma_a;
            wire [9:0] luma_low = luma_rises ? luma_a : luma_b;
            wire [9:0] chroma_high = chroma_rises ? chroma_b : chroma_a;
            wire [9:0] chroma_low = chroma_rises ? chroma_a : chroma_b;

            assign gradient_next[11*pair +: 11] = {1'b0, luma_high} - {1'b0, luma_low} + {1'b0, chroma_high} - {1'b0, chroma_low};
        end
    endgenerate

    // the two ends: luma over the one step toward the center, doubled and
    // held at 1023, and chroma over two steps, which is one component
    wire [21:0] end_gradient_next;

    genvar side;
    generate
        for (side = 0; side < 2; side = side + 1) begin : end_pair
            localparam integer OUTER = side == 0 ? 0 : 2 * HALF_WIDTH;
            localparam integer INNER = side == 0 ? 1 : 2 * HALF_WIDTH - 1;
            localparam integer SAME = side == 0 ? 2 : 2 * HALF_WIDTH - 2;

            wire [9:0] luma_outer   = candidates[32*OUTER +: 10];
            wire [9:0] luma_inner   = candidates[32*INNER +: 10];
            wire [9:0] chroma_outer = candidates[32*OUTER+10 +: 10];
            wire [9:0] chroma_same  = candidates[32*SAME+10 +: 10];

            wire       luma_rises = luma_outer >= luma_inner;
            wire [9:0] luma_step = luma_rises ? luma_outer - luma_inner : luma_inner - luma_outer;
            wire [9:0] luma_term = luma_step[9] ? 10'd1023 : {luma_step[8:0], 1'b0};
            wire       chroma_rises = chroma_outer >= chroma_same;
            wire [9:0] chroma_term = chroma_rises ? chroma_outer - chroma_same : chroma_same - chroma_outer;

            assign end_gradient_next[11*side +: 11] = {1'b0, luma_term} + {1'b0, chroma_term};
        end
    endgenerate

    genvar reach;
    generate
        for (reach = 0; reach < HALF_WIDTH; reach = reach + 1) begin : depth_flag
            assign far_plus_next[reach] = apart(candidates[32*(HALF_WIDTH+reach)+20 +: 10], depth_minus, depth_tolerance);
            assign far_minus_next[reach] = apart(candidates[32*(HALF_WIDTH-reach)+20 +: 10], depth_plus, depth_tolerance);
        end
    endgenerate

    reg [11*PAIRS-1:0]   gradient;
    reg [21:0]           end_gradient;
    reg [HALF_WIDTH-1:0] far_plus;
    reg [HALF_WIDTH-1:0] far_minus;
    reg [CANDIDATES-1:0] valid;
    reg [3:0]            labels_1;

    always @(posedge stage_clock[1]) begin
        gradient <= gradient_next;
        end_gradient <= end_gradient_next;
        far_plus <= far_plus_next;
        far_minus <= far_minus_next;
        valid <= valid_next;
        labels_1 <= {label_minus, label_plus};
    end

    // stages 2 and 3: cost of each candidate, invalid ones forced to all ones
    wire [KEY_WIDTH*NODES-1:0] tree_key;
    wire [4*NODES-1:0]         tree_index;

    genvar candidate;
    generate
        for (candidate = 0; candidate < CANDIDATES; candidate = candidate + 1) begin : cost
            localparam integer OFFSET = candidate - HALF_WIDTH;
            localparam integer MAGNITUDE = OFFSET < 0 ? -OFFSET : OFFSET;
            localparam integer FIRST = OFFSET - 1 < -HALF_WIDTH ? -HALF_WIDTH
                                     : OFFSET - 1 > HALF_WIDTH - 2 ? HALF_WIDTH - 2 : OFFSET - 1;
            localparam integer PAIR = FIRST + HALF_WIDTH;
            localparam integer LEAF = OFFSET == 0 ? 0 : OFFSET < 0 ? -2 * OFFSET - 1 : 2 * OFFSET;
            localparam integer COUNT_WIDTH = MAGNITUDE >= 8 ? 4 : MAGNITUDE >= 4 ? 3 : MAGNITUDE >= 2 ? 2 : 1;
            localparam [KEY_WIDTH-1:0] STEPS = MAGNITUDE[KEY_WIDTH-1:0];
            localparam [HALF_WIDTH-1:0] SPAN_MASK = (1 << MAGNITUDE) - 1;

            wire source_in_frame = OFFSET > 0 ? candidate_in_frame[HALF_WIDTH-1]
                                 : OFFSET < 0 ? candidate_in_frame[HALF_WIDTH+1] : 1'b1;
            assign valid_next[candidate] = candidate_in_frame[candidate] & candidate_in_frame[PAIR]
                                         & candidate_in_frame[PAIR+2] & source_in_frame;

            wire [10:0] color_gradient = OFFSET == -HALF_WIDTH ? end_gradient[0 +: 11]
                                       : OFFSET == HALF_WIDTH ? end_gradient[11 +: 11]
                                       : gradient[11*PAIR +: 11];

            wire [KEY_WIDTH-1:0] base_next = valid[candidate]
                ? {5'b00000, distance_penalty} * STEPS + 13'd2046 - {2'b00, color_gradient}
                : {KEY_WIDTH{1'b1}};

            reg [KEY_WIDTH-1:0] base;
            reg [KEY_WIDTH-1:0] key;

            always @(posedge stage_clock[2])
                base <= base_next;

            if (OFFSET == 0) begin : center
                always @(posedge stage_clock[3])
                    key <= base;
            end else begin : side
                wire [HALF_WIDTH-1:0] far = OFFSET > 0 ? far_plus : far_minus;
                wire [3:0] span_count = ones(far & SPAN_MASK);
                reg  [COUNT_WIDTH-1:0] count;

                always @(posedge stage_clock[2])
                    count <= valid[candidate] ? span_count[COUNT_WIDTH-1:0] : {COUNT_WIDTH{1'b0}};

                always @(posedge stage_clock[3])
                    key <= base + {5'b00000, depth_weight} * {{(KEY_WIDTH-COUNT_WIDTH){1'b0}}, count};
            end

            assign tree_key[KEY_WIDTH*LEAF +: KEY_WIDTH] = key;
            assign tree_index[4*LEAF +: 4] = 4'd0;
        end
    endgenerate

    reg [3:0] labels_2;
    reg [3:0] labels_3;
    reg [3:0] labels_4;
    reg [3:0] labels_5;

    always @(posedge stage_clock[2])
        labels_2 <= labels_1;

    always @(posedge stage_clock[3])
        labels_3 <= labels_2;

    always @(posedge stage_clock[4])
        labels_4 <= labels_3;

    always @(posedge stage_clock[5])
        labels_5 <= labels_4;

    // leaves are ordered 0, -1, +1, -2, +2, ... and the left entry wins a tie,
    // so the least cost with the smallest leaf number comes out
    genvar level;
    genvar position;
    genvar index_bit;
    generate
        for (level = 1; level < 5; level = level + 1) begin : tree_level
            for (position = 0; position < entries(level); position = position + 1) begin : tree_node
                localparam integer NODE = level_start(level) + position;
                localparam integer LEFT = level_start(level - 1) + 2 * position;
                localparam integer LEAVES = CANDIDATES - (position << level) < (1 << level)
                                          ? CANDIDATES - (position << level) : (1 << level);

                wire [KEY_WIDTH-1:0] left_key = tree_key[KEY_WIDTH*LEFT +: KEY_WIDTH];
                wire [3:0]           left_index = tree_index[4*LEFT +: 4];
                wire [KEY_WIDTH-1:0] key_next;
                wire [3:0]           index_next;

                if (2 * position + 1 < entries(level - 1)) begin : compare
                    wire [KEY_WIDTH-1:0] right_key = tree_key[KEY_WIDTH*(LEFT+1) +: KEY_WIDTH];
                    wire [3:0]           right_index = tree_index[4*(LEFT+1) +: 4];
                    wire                 take_right = right_key < left_key;

                    assign key_next = take_right ? right_key : left_key;
                    assign index_next = (take_right ? right_index : left_index) | ({3'b000, take_right} << (level - 1));
                end else begin : pass
                    assign key_next = left_key;
                    assign index_next = left_index;
                end

                if (level == 2 || level == 4) begin : held
                    reg [KEY_WIDTH-1:0] key;

                    always @(posedge stage_clock[level == 2 ? 4 : 5])
                        key <= key_next;

                    assign tree_key[KEY_WIDTH*NODE +: KEY_WIDTH] = key;

                    // index bits that can only be 0 get no register
                    for (index_bit = 0; index_bit < 4; index_bit = index_bit + 1) begin : index
                        if (index_bit < level && LEAVES > (1 << index_bit)) begin : stored
                            reg value;

                            always @(posedge stage_clock[level == 2 ? 4 : 5])
                                value <= index_next[index_bit];

                            assign tree_index[4*NODE+index_bit] = value;
                        end else begin : zero
                            assign tree_index[4*NODE+index_bit] = 1'b0;
                        end
                    end
                end else begin : open
                    assign tree_key[KEY_WIDTH*NODE +: KEY_WIDTH] = key_next;
                    assign tree_index[4*NODE +: 4] = index_next;
                end
            end
        end
    endgenerate

    // last level and leaf number to offset: odd leaves are negative
    localparam integer TOP = level_start(4);

    wire [4:0] winner;

    generate
        if (entries(4) > 1) begin : final_compare
            wire take_right = tree_key[KEY_WIDTH*(TOP+1) +: KEY_WIDTH] < tree_key[KEY_WIDTH*TOP +: KEY_WIDTH];

            assign winner = take_right ? {1'b1, tree_index[4*(TOP+1) +: 4]} : {1'b0, tree_index[4*TOP +: 4]};
        end else begin : final_pass
            assign winner = {1'b0, tree_index[4*TOP +: 4]};
        end
    endgenerate

    wire positive = winner != 5'd0 && !winner[0];

    always @(posedge stage_clock[6]) begin
        best_offset <= {winner[0], winner[4:1] ^ {4{winner[0]}}};
        source_label <= positive ? labels_5[3:2] : labels_5[1:0];
    end

endmodule
