module dea_output #(
    parameter HALF_WIDTH = 8
) (
    input wire clk,
    input wire core_reset,
    input wire out_word_valid,
    input wire [47:0] out_word_pixels,
    input wire out_word_line_first,
    input wire out_word_line_last,
    input wire out_word_line_end,
    output reg output_room,
    output reg [11:0] out_tdata,
    output reg out_tvalid,
    input wire out_tready,
    output reg out_tlast,
    output reg [1:0] out_tuser,
    output wire propagate_advance,
    output wire propagate_first,
    output wire [1:0] propagate_in,
    input wire [1:0] propagate_out
);

    // words that the core can still deliver once output_room is low; the
    // buffer also holds the one word allowed while output_room is high and a
    // word that arrives in the clock in which it falls
    localparam WORDS_AFTER_ROOM = 3;
    localparam BUFFER_DEPTH = WORDS_AFTER_ROOM + 2;
    localparam [2:0] ROOM_LIMIT = BUFFER_DEPTH - WORDS_AFTER_ROOM - 1;
    localparam [2:0] LAST_SLOT = BUFFER_DEPTH - 1;

    // word buffer, bypassed when empty
    reg [50:0] buffer [0:BUFFER_DEPTH-1];
    reg [2:0] write_pointer;
    reg [2:0] read_pointer;
    reg [2:0] word_count;
    reg [1:0] pixel_index;
    reg line_begins;

    wire [50:0] arriving_word = {out_word_line_first, out_word_line_last, out_word_line_end, out_word_pixels};
    wire buffer_empty = word_count == 3'd0;
    reg [50:0] buffered_word;
    integer slot;

    always @(*) begin
        buffered_word = buffer[0];
        for (slot = 1; slot < BUFFER_DEPTH; slot = slot + 1) begin
            if (read_pointer == slot[2:0])
                buffered_word = buffer[slot];
        end
    end

    wire [50:0] head_word = buffer_empty ? arriving_word : buffered_word;
    wire word_present = ~buffer_empty | out_word_valid;
    wire head_line_end = head_word[48];
    wire head_line_last = head_word[49];
    wire head_line_first = head_word[50];

    reg [11:0] pixel;

    always @(*) begin
        case (pixel_index)
            2'd0: pixel = head_word[11:0];
            2'd1: pixel = head_word[23:12];
            2'd2: pixel = head_word[35:24];
            default: pixel = head_word[47:36];
        endcase
    end

    // output handshake
    reg staged_valid;
    reg [9:0] staged_depth;
    reg staged_last;
    reg staged_frame_start;
    reg staged_frame_end;

    wire output_enable = out_tready | ~out_tvalid;
    wire stage_enable = output_enable | ~staged_valid;
    wire last_pixel = pixel_index == 2'd3;
    wire word_done = propagate_advance & last_pixel;

    assign propagate_advance = stage_enable & word_present;
    assign propagate_first = line_begins & (pixel_index == 2'd0);
    assign propagate_in = pixel[11:10];

    // buffer control
    wire [2:0] word_count_kept = word_count + {2'b00, out_word_valid};
    wire [2:0] word_count_done = word_count_kept - 3'd1;
    wire [2:0] read_pointer_next = (read_pointer == LAST_SLOT) ? 3'd0 : read_pointer + 3'd1;

    always @(posedge clk) begin
        if (out_word_valid)
            buffer[write_pointer] <= arriving_word;
    end

    // output_room leaves out the word that may finish in this clock, to keep
    // out_tready off its path
    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            word_count <= 3'd0;
            pixel_index <= 2'd0;
            line_begins <= 1'b1;
            output_room <= 1'b0;
        end else begin
            if (out_word_valid)
                write_pointer <= (write_pointer == LAST_SLOT) ? 3'd0 : write_pointer + 3'd1;
            if (word_done)
                read_pointer <= read_pointer_next;
            if (word_done)
                line_begins <= head_line_end;
            if (propagate_advance)
                pixel_index <= pixel_index + 2'd1;
            word_count <= word_done ? word_count_done : word_count_kept;
            output_room <= word_count_kept <= ROOM_LIMIT;
        end
    end

    // propagation stage, in step with the propagate register of the snap unit
    always @(posedge clk) begin
        if (core_reset)
            staged_valid <= 1'b0;
        else if (stage_enable)
            staged_valid <= word_present;
    end

    always @(posedge clk) begin
        if (propagate_advance) begin
            staged_depth <= pixel[9:0];
            staged_last <= last_pixel & head_line_end;
            staged_frame_start <= propagate_first & head_line_first;
            staged_frame_end <= last_pixel & head_line_end & head_line_last;
        end
    end

    // output pin registers
    always @(posedge clk) begin
        if (core_reset)
            out_tvalid <= 1'b0;
        else if (output_enable)
            out_tvalid <= staged_valid;
    end

    always @(posedge clk) begin
        if (output_enable) begin
            out_tdata <= {propagate_out, staged_depth};
            out_tlast <= staged_valid & staged_last;
            out_tuser <= {staged_valid & staged_frame_end, staged_valid & staged_frame_start};
        end
    end

endmodule
