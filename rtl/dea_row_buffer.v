module dea_row_buffer #(
    parameter HALF_WIDTH = 8
) (
    input  wire                     clk,
    input  wire                     core_reset,
    input  wire                     step,
    input  wire                     scan_en,
    input  wire [10:0]              head_column,
    input  wire                     head_bubble,
    input  wire                     head_line_end,
    input  wire [10:0]              frame_width,
    input  wire                     oldest_line_in_frame,
    input  wire                     oldest_line_first,
    input  wire                     oldest_line_last,
    input  wire [119:0]             merge_pixels,
    input  wire [16*HALF_WIDTH-1:0] merge_labels,
    output wire [64*HALF_WIDTH-1:0] row_pixels,
    output reg                      out_word_valid,
    output reg  [47:0]              out_word_pixels,
    output reg                      out_word_line_first,
    output reg                      out_word_line_last,
    output reg                      out_word_line_end
);

    localparam integer MEMORIES = 2 * HALF_WIDTH;
    localparam integer LABEL_DELAY = 11;
    localparam integer DISTANCE = (2 * HALF_WIDTH + LABEL_DELAY + 7) / 4;

    function [119:0] pixel_fields;
        input [127:0] word;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1)
                pixel_fields[30*q +: 30] = word[32*q +: 30];
        end
    endfunction

    function [79:0] color_fields;
        input [127:0] word;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1)
                color_fields[20*q +: 20] = word[32*q +: 20];
        end
    endfunction

    function [47:0] output_fields;
        input [127:0] word;
        integer q;
        begin
            for (q = 0; q < 4; q = q + 1)
                output_fields[12*q +: 12] = word[32*q+20 +: 12];
        end
    endfunction

    // a word period runs from head column 4c+2 to 4c+5 with the window read
    // of head word c+1, the cascade read of merge word c+1-D, an idle slot
    // and the write of that word, so the window read leads its first pixel
    // by two steps and its capture can come before the next step or with it
    wire [1:0] phase = head_column[1:0];
    wire window_slot_next = phase == 2'd1;
    wire cascade_slot_next = phase == 2'd2;
    wire tag_advance = step & (phase == 2'd3);
    wire write_slot_next = phase == 2'd0;

    // word tags, one per head word, taken at its last column
    reg [8*DISTANCE-9:0] tag_address;
    reg [DISTANCE-1:0] tag_real;
    reg [DISTANCE-1:0] tag_in_frame;
    reg [DISTANCE-1:0] tag_first;
    reg [DISTANCE-1:0] tag_last;
    reg [DISTANCE-1:0] tag_end;

    always @(posedge clk) begin
        if (core_reset)
            tag_real <= {DISTANCE{1'b0}};
        else if (tag_advance)
            tag_real <= {tag_real[DISTANCE-2:0], ~head_bubble};
    end

    always @(posedge clk) begin
        if (tag_advance) begin
            tag_address <= {tag_address[8*DISTANCE-17:0], head_column[9:2]};
            tag_in_frame <= {tag_in_frame[DISTANCE-2:0], oldest_line_in_frame};
            tag_first <= {tag_first[DISTANCE-2:0], oldest_line_first};
            tag_last <= {tag_last[DISTANCE-2:0], oldest_line_last};
            tag_end <= {tag_end[DISTANCE-2:0], head_line_end};
        end
    end

    wire cascade_real = tag_real[DISTANCE-2];
    wire write_real = tag_real[DISTANCE-1];
    wire [7:0] merge_address = tag_address[8*DISTANCE-9 -: 8];

    // an access is set up by one step and repeated in every clock up to and
    // with the next step, so the memory pins come from registers and not
    // through step, and a repeat reads or writes the same word again
    // because the merge word and the label tails move only with step
    reg access_window;
    reg access_cascade;
    reg access_write;
    reg access_memory;
    reg access_output;
    reg [7:0] address;

    always @(posedge clk) begin
        if (core_reset) begin
            access_window <= 1'b0;
            access_cascade <= 1'b0;
            access_write <= 1'b0;
            access_memory <= 1'b0;
            access_output <= 1'b0;
        end else if (step) begin
            access_window <= window_slot_next;
            access_cascade <= cascade_slot_next & cascade_real;
            access_write <= write_slot_next & write_real;
            access_memory <= window_slot_next | (cascade_slot_next & cascade_real) | (write_slot_next & write_real);
            access_output <= write_slot_next & write_real & tag_in_frame[DISTANCE-1];
        end
    end

    // past the last word of a line the window reads word 0, because the
    // next line may start at any word boundary from there on
    wire [8:0] next_word = head_column[10:2] + 9'd1;
    wire next_word_wraps = head_bubble | (next_word == frame_width[10:2]);

    always @(posedge clk) begin
        if (step) begin
            if (window_slot_next)
                address <= next_word_wraps ? 8'd0 : next_word[7:0];
            else if (cascade_slot_next)
                address <= merge_address;
        end
    end

    // cascade capture, in the clock after the read whatever step is
    reg capture_cascade;

    always @(posedge clk) begin
        if (core_reset)
            capture_cascade <= 1'b0;
        else
            capture_cascade <= step & access_cascade;
    end

    wire [120*MEMORIES-121:0] cascade_pixels;
    wire [47:0] oldest_word;

    genvar i;
    genvar q;
    generate
        for (i = 0; i < MEMORIES; i = i + 1) begin : memory
            wire [127:0] read_data;
            wire [127:0] write_data;
            wire [119:0] source_pixels;

            // merge word of pixels from the row above and labels from the window
            if (i == 0) begin : from_window
                assign source_pixels = merge_pixels;
            end else begin : from_cascade
                assign source_pixels = cascade_pixels[120*(i-1) +: 120];
            end

            for (q = 0; q < 4; q = q + 1) begin : pixel
                assign write_data[32*q +: 32] = {merge_labels[8*i+2*q +: 2], source_pixels[30*q +: 30]};
            end

            dea_row_memory u_row_memory (
                .clk(clk),
                .chip_enable(access_memory),
                .write_enable(access_write),
                .address(address),
                .write_data(write_data),
                .read_data(read_data)
            );

            // window capture in the clock after the read, whatever step is,
            // with a copy of its control in each channel because it selects
            // 128 bits there
            reg capture_window;
            reg window_pending;

            always @(posedge clk) begin
                if (core_reset) begin
                    capture_window <= 1'b0;
                    window_pending <= 1'b0;
                end else begin
                    capture_window <= step & access_window;
                    if (step)
                        window_pending <= 1'b0;
                    else if (capture_window)
                        window_pending <= 1'b1;
                end
            end

            // a capture without a step parks the last pixel of the old word in
            // the hold register, and the next step takes it from there
            wire window_enable = capture_window | (step & ~window_pending);
            wire hold_enable = capture_window & ~step;

            // window word, shifted toward the spine
            wire window_clock;
            wire hold_clock;
            wire cascade_clock;

            dea_clock_gate u_window_gate (
                .clk(clk),
                .enable(window_enable),
                .test_enable(scan_en),
                .gated_clk(window_clock)
            );

            dea_clock_gate u_hold_gate (
                .clk(clk),
                .enable(hold_enable),
                .test_enable(scan_en),
                .gated_clk(hold_clock)
            );

            dea_clock_gate u_cascade_gate (
                .clk(clk),
                .enable(capture_cascade),
                .test_enable(scan_en),
                .gated_clk(cascade_clock)
            );

            if (i < MEMORIES - 1) begin : inner
                reg [127:0] window_word;
                reg [31:0] hold_pixel;
                reg [119:0] cascade_word;

                always @(posedge window_clock)
                    window_word <= capture_window ? read_data : {window_word[127:96], window_word[127:32]};

                always @(posedge hold_clock)
                    hold_pixel <= window_word[31:0];

                always @(posedge cascade_clock)
                    cascade_word <= pixel_fields(read_data);

                assign row_pixels[32*i +: 32] = window_pending ? hold_pixel : window_word[31:0];
                assign cascade_pixels[120*i +: 120] = cascade_word;
            end else begin : oldest
                // the oldest row gives the window luma and chroma only, and
                // its labels, already final, leave with the cascade word
                reg [79:0] window_word;
                reg [19:0] hold_pixel;
                reg [47:0] cascade_word;

                always @(posedge window_clock)
                    window_word <= capture_window ? color_fields(read_data) : {window_word[79:60], window_word[79:20]};

                always @(posedge hold_clock)
                    hold_pixel <= window_word[19:0];

                always @(posedge cascade_clock)
                    cascade_word <= output_fields(read_data);

                assign row_pixels[32*i +: 32] = {12'd0, window_pending ? hold_pixel : window_word[19:0]};
                assign oldest_word = cascade_word;
            end
        end
    endgenerate

    // merged word of the oldest row, in the write slot
    always @(posedge clk) begin
        if (core_reset)
            out_word_valid <= 1'b0;
        else
            out_word_valid <= step & access_output;
    end

    always @(posedge clk) begin
        if (step & access_output) begin
            out_word_pixels <= oldest_word;
            out_word_line_first <= tag_first[DISTANCE-1];
            out_word_line_last <= tag_last[DISTANCE-1];
            out_word_line_end <= tag_end[DISTANCE-1];
        end
    end

endmodule
