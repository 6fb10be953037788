module dea_edge_detector #(
    parameter HALF_WIDTH = 8
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        step,
    input  wire        center_valid,
    input  wire [89:0] neighbourhood_depth,
    input  wire [12:0] edge_threshold,
    output reg         edge_flag,
    output reg  [1:0]  axis
);

    wire [9:0] depth_up_left    = neighbourhood_depth[9:0];
    wire [9:0] depth_up         = neighbourhood_depth[19:10];
    wire [9:0] depth_up_right   = neighbourhood_depth[29:20];
    wire [9:0] depth_left       = neighbourhood_depth[39:30];
    wire [9:0] depth_right      = neighbourhood_depth[59:50];
    wire [9:0] depth_down_left  = neighbourhood_depth[69:60];
    wire [9:0] depth_down       = neighbourhood_depth[79:70];
    wire [9:0] depth_down_right = neighbourhood_depth[89:80];

    // side sums of the sobel kernels
    reg        valid_sums;
    reg [11:0] sum_left;
    reg [11:0] sum_right;
    reg [11:0] sum_up;
    reg [11:0] sum_down;

    always @(posedge clk) begin
        if (core_reset)
            valid_sums <= 1'b0;
        else if (step)
            valid_sums <= center_valid;
    end

    always @(posedge clk) begin
        if (step) begin
            sum_left  <= {2'b00, depth_up_left} + {1'b0, depth_left, 1'b0} + {2'b00, depth_down_left};
            sum_right <= {2'b00, depth_up_right} + {1'b0, depth_right, 1'b0} + {2'b00, depth_down_right};
            sum_up    <= {2'b00, depth_up_left} + {1'b0, depth_up, 1'b0} + {2'b00, depth_up_right};
            sum_down  <= {2'b00, depth_down_left} + {1'b0, depth_down, 1'b0} + {2'b00, depth_down_right};
        end
    end

    // gradient magnitudes and signs
    wire [12:0] difference_x = {1'b0, sum_right} - {1'b0, sum_left};
    wire [12:0] difference_y = {1'b0, sum_down} - {1'b0, sum_up};

    reg        valid_gradient;
    reg [11:0] magnitude_x;
    reg [11:0] magnitude_y;
    reg        negative_x;
    reg        negative_y;

    always @(posedge clk) begin
        if (core_reset)
            valid_gradient <= 1'b0;
        else if (step)
            valid_gradient <= valid_sums;
    end

    always @(posedge clk) begin
        if (step) begin
            magnitude_x <= difference_x[12] ? sum_left - sum_right : difference_x[11:0];
            magnitude_y <= difference_y[12] ? sum_up - sum_down : difference_y[11:0];
            negative_x  <= difference_x[12];
            negative_y  <= difference_y[12];
        end
    end

    // threshold and axis
    wire [13:0] magnitude_sum = {2'b00, magnitude_x} + {2'b00, magnitude_y};
    wire [15:0] five_x = {2'b00, magnitude_x, 2'b00} + {4'b0000, magnitude_x};
    wire [15:0] five_y = {2'b00, magnitude_y, 2'b00} + {4'b0000, magnitude_y};
    wire [15:0] twelve_x = {1'b0, magnitude_x, 3'b000} + {2'b00, magnitude_x, 2'b00};
    wire [15:0] twelve_y = {1'b0, magnitude_y, 3'b000} + {2'b00, magnitude_y, 2'b00};
    wire        horizontal = five_x >= twelve_y;
    wire        vertical = five_y >= twelve_x;

    always @(posedge clk) begin
        if (core_reset)
            edge_flag <= 1'b0;
        else if (step)
            edge_flag <= valid_gradient && magnitude_sum >= {1'b0, edge_threshold};
    end

    always @(posedge clk) begin
        if (step) begin
            if (horizontal)
                axis <= 2'd0;
            else if (vertical)
                axis <= 2'd1;
            else if (negative_x == negative_y)
                axis <= 2'd2;
            else
                axis <= 2'd3;
        end
    end

endmodule
