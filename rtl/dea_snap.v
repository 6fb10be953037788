module dea_snap #(
    parameter HALF_WIDTH = 8
) (
    input  wire                    clk,
    input  wire                    core_reset,
    input  wire                    step,
    input  wire                    edge_in,
    input  wire [1:0]              axis_in,
    input  wire [4:0]              best_offset,
    input  wire [1:0]              source_label,
    output reg  [2*HALF_WIDTH-2:0] label_write,
    output reg  [1:0]              label_value,
    output reg  [1:0]              label_axis,
    input  wire                    propagate_advance,
    input  wire                    propagate_first,
    input  wire [1:0]              propagate_in,
    output reg  [1:0]              propagate_out
);

    // span between the depth edge and the chosen candidate
    wire [2*HALF_WIDTH-2:0] span;

    genvar position;
    generate
        for (position = 0; position < 2 * HALF_WIDTH - 1; position = position + 1) begin : relabel
            localparam integer OFFSET = position - (HALF_WIDTH - 1);
            localparam [4:0] CANDIDATE = OFFSET[4:0];

            if (OFFSET > 0) begin : ahead
                assign span[position] = !best_offset[4] && best_offset > CANDIDATE;
            end else if (OFFSET < 0) begin : behind
                assign span[position] = best_offset[4] && best_offset < CANDIDATE;
            end else begin : center
                assign span[position] = best_offset != 5'd0;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset)
            label_write <= {(2*HALF_WIDTH-1){1'b0}};
        else if (step)
            label_write <= edge_in ? span : {(2*HALF_WIDTH-1){1'b0}};
    end

    always @(posedge clk) begin
        if (step) begin
            label_value <= source_label;
            label_axis <= axis_in;
        end
    end

    // row propagation: unknown labels take the left neighbour, 0 at column 0
    always @(posedge clk) begin
        if (propagate_advance) begin
            if (propagate_in != 2'd2)
                propagate_out <= propagate_in;
            else if (propagate_first)
                propagate_out <= 2'd0;
        end
    end

endmodule
