module dea_registers #(
    parameter HALF_WIDTH = 8
) (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        s_axi_aclk,
    input  wire        s_axi_aresetn,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [7:0]  s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [10:0] stripe_width,
    output reg  [12:0] edge_threshold,
    output reg  [9:0]  depth_tolerance,
    output reg  [7:0]  distance_penalty,
    output reg  [7:0]  depth_weight,
    input  wire        frame_active,
    input  wire        wait_sof,
    input  wire [7:0]  frame_count,
    input  wire [4:0]  error_event
);

    localparam [2:0] ID = 3'd0;
    localparam [2:0] STRIPE_WIDTH = 3'd1;
    localparam [2:0] EDGE_THRESHOLD = 3'd2;
    localparam [2:0] DEPTH_TOLERANCE = 3'd3;
    localparam [2:0] DISTANCE_PENALTY = 3'd4;
    localparam [2:0] DEPTH_WEIGHT = 3'd5;
    localparam [2:0] STATUS = 3'd6;
    localparam [2:0] ERROR = 3'd7;

    localparam [7:0]  HALF_WIDTH_FIELD = HALF_WIDTH[7:0];
    localparam [31:0] ID_VALUE = {24'h444541, HALF_WIDTH_FIELD};

    // slave reset: pin register, then the register the logic uses. the readys
    // also take the pin register so that they fall at edge 1, and clears stay
    // blocked one edge longer than the logic is reset, until clk has seen the
    // toggles that the reset cleared.
    reg slave_reset_pin;
    reg slave_reset;
    reg slave_reset_held;

    always @(posedge s_axi_aclk) begin
        slave_reset_pin <= ~s_axi_aresetn;
        slave_reset <= slave_reset_pin;
        slave_reset_held <= slave_reset_pin | slave_reset;
    end

    wire ready_reset = slave_reset_pin | slave_reset;

    // the address and data pins are registered while their ready is high, so
    // a transfer is known one edge after its handshake. each ready is therefore
    // high for one cycle at most and then low until the transfer is seen.
    reg [7:0]  write_address;
    reg [12:0] write_data;
    reg [1:0]  write_strobe;
    reg        address_held;
    reg        data_held;

    always @(posedge s_axi_aclk) begin
        if (s_axi_awready)
            write_address <= s_axi_awaddr;
        if (s_axi_wready) begin
            write_data <= s_axi_wdata[12:0];
            write_strobe <= s_axi_wstrb[1:0];
        end
    end

    wire write_execute = address_held & data_held;
    wire write_response_next = write_execute | (s_axi_bvalid & ~s_axi_bready);

    always @(posedge s_axi_aclk) begin
        if (slave_reset) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            s_axi_bvalid <= 1'b0;
        end else begin
            if (write_execute)
                address_held <= 1'b0;
            else if (s_axi_awready)
                address_held <= s_axi_awvalid;
            if (write_execute)
                data_held <= 1'b0;
            else if (s_axi_wready)
                data_held <= s_axi_wvalid;
            s_axi_bvalid <= write_response_next;
        end
    end

    always @(posedge s_axi_aclk) begin
        if (ready_reset) begin
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
        end else begin
            s_axi_awready <= ~s_axi_awready & ~address_held & ~write_response_next;
            s_axi_wready <= ~s_axi_wready & ~data_held & ~write_response_next;
        end
    end

    // register write
    wire        write_mapped = write_address[7:5] == 3'd0 && write_address[1:0] == 2'd0;
    wire [2:0]  write_register = write_address[4:2];
    wire        write_setting = write_execute & write_mapped;
    wire [12:0] byte_mask = {{5{write_strobe[1]}}, {8{write_strobe[0]}}};
    wire [12:0] masked_data = write_data & byte_mask;

    // stripe width is kept in words of four pixels
    reg  [8:0]  stripe_width_words;
    wire [8:0]  stripe_width_next = (stripe_width_words & ~byte_mask[10:2]) | masked_data[10:2];
    wire        stripe_width_legal = stripe_width_next[8:4] != 5'd0 && (!stripe_width_next[8] || stripe_width_next[7:0] == 8'd0);

    always @(posedge s_axi_aclk) begin
        if (slave_reset) begin
            stripe_width_words <= 9'h100;
            edge_threshold <= 13'd256;
            depth_tolerance <= 10'd16;
            distance_penalty <= 8'd16;
            depth_weight <= 8'd64;
        end else if (write_setting) begin
            if (write_register == STRIPE_WIDTH && stripe_width_legal)
                stripe_width_words <= stripe_width_next;
            if (write_register == EDGE_THRESHOLD)
                edge_threshold <= (edge_threshold & ~byte_mask[12:0]) | masked_data[12:0];
            if (write_register == DEPTH_TOLERANCE)
                depth_tolerance <= (depth_tolerance & ~byte_mask[9:0]) | masked_data[9:0];
            if (write_register == DISTANCE_PENALTY)
                distance_penalty <= (distance_penalty & ~byte_mask[7:0]) | masked_data[7:0];
            if (write_register == DEPTH_WEIGHT)
                depth_weight <= (depth_weight & ~byte_mask[7:0]) | masked_data[7:0];
        end
    end

    assign stripe_width = {stripe_width_words, 2'b00};

    // the response is OKAY (0) or SLVERR (2), so only bit 1 is held
    reg write_error;

    always @(posedge s_axi_aclk) begin
        if (slave_reset)
            write_error <= 1'b0;
        else if (write_execute)
            write_error <= ~write_mapped;
    end

    assign s_axi_bresp = {write_error, 1'b0};

    // error clears cross to clk as one toggle per bit
    reg [4:0] clear_toggle;

    always @(posedge s_axi_aclk) begin
        if (slave_reset)
            clear_toggle <= 5'd0;
        else if (write_setting && write_register == ERROR)
            clear_toggle <= clear_toggle ^ masked_data[4:0];
    end

    // error flags on clk. the history follows the toggles in every cycle, and
    // while either domain is in reset a change is taken without a clear, so a
    // reset never clears a flag. an event wins over a clear.
    reg  [4:0] clear_seen;
    reg  [4:0] error_flags;
    wire [4:0] clear = (clear_toggle ^ clear_seen) & {5{~slave_reset_held}};

    always @(posedge clk)
        clear_seen <= clear_toggle;

    always @(posedge clk) begin
        if (core_reset)
            error_flags <= 5'd0;
        else
            error_flags <= error_event | (error_flags & ~clear);
    end

    // read channel
    reg [7:0] read_address;
    reg       read_held;

    always @(posedge s_axi_aclk) begin
        if (s_axi_arready)
            read_address <= s_axi_araddr;
    end

    wire read_response_next = read_held | (s_axi_rvalid & ~s_axi_rready);

    always @(posedge s_axi_aclk) begin
        if (slave_reset) begin
            read_held <= 1'b0;
            s_axi_rvalid <= 1'b0;
        end else begin
            read_held <= s_axi_arready & s_axi_arvalid;
            s_axi_rvalid <= read_response_next;
        end
    end

    always @(posedge s_axi_aclk) begin
        if (ready_reset)
            s_axi_arready <= 1'b0;
        else
            s_axi_arready <= ~s_axi_arready & ~read_response_next;
    end

    // status and error read 0 while the core is in reset
    wire        read_mapped = read_address[7:5] == 3'd0 && read_address[1:0] == 2'd0;
    wire [2:0]  read_register = read_address[4:2];
    wire [31:0] status = core_reset ? 32'd0 : {16'd0, frame_count, 6'd0, wait_sof, frame_active};
    wire [31:0] errors = core_reset ? 32'd0 : {27'd0, error_flags};
    reg  [31:0] read_value;

    always @(*) begin
        case (read_register)
            ID:               read_value = ID_VALUE;
            STRIPE_WIDTH:     read_value = {21'd0, stripe_width};
            EDGE_THRESHOLD:   read_value = {19'd0, edge_threshold};
            DEPTH_TOLERANCE:  read_value = {22'd0, depth_tolerance};
            DISTANCE_PENALTY: read_value = {24'd0, distance_penalty};
            DEPTH_WEIGHT:     read_value = {24'd0, depth_weight};
            STATUS:           read_value = status;
            ERROR:            read_value = errors;
        endcase
    end

    // read data bits that no register can set are tied low
    reg read_error;

    always @(posedge s_axi_aclk) begin
        if (slave_reset)
            read_error <= 1'b0;
        else if (read_held)
            read_error <= ~read_mapped;
    end

    assign s_axi_rresp = {read_error, 1'b0};

    genvar data_bit;
    generate
        for (data_bit = 0; data_bit < 32; data_bit = data_bit + 1) begin : read_data
            if (data_bit < 16 || ID_VALUE[data_bit]) begin : held
                reg value;

                always @(posedge s_axi_aclk) begin
                    if (read_held)
                        value <= read_mapped & read_value[data_bit];
                end

                assign s_axi_rdata[data_bit] = value;
            end else begin : zero
                assign s_axi_rdata[data_bit] = 1'b0;
            end
        end
    endgenerate

endmodule
