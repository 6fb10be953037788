`timescale 1ns/1ps

module four_state_tb #(
    parameter HALF_WIDTH = 8
);

    localparam integer WIDTH = 64;
    localparam integer LINES = 4;
    localparam integer TIMEOUT_CYCLES = 20000;

    logic clk = 1'b0;
    logic s_axi_aclk = 1'b0;
    logic rst_n = 1'b1;
    logic s_axi_aresetn = 1'b1;

    logic [19:0] color_tdata = '0;
    logic color_tvalid = 1'b0;
    logic color_tlast = 1'b0;
    logic [1:0] color_tuser = '0;
    wire color_tready;

    logic [11:0] depth_tdata = '0;
    logic depth_tvalid = 1'b0;
    logic depth_tlast = 1'b0;
    logic [1:0] depth_tuser = '0;
    wire depth_tready;

    wire [11:0] out_tdata;
    wire out_tvalid;
    logic out_tready = 1'b1;
    wire out_tlast;
    wire [1:0] out_tuser;

    logic [7:0] s_axi_awaddr = '0;
    logic s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0] s_axi_wstrb = '0;
    logic s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    wire [1:0] s_axi_bresp;
    wire s_axi_bvalid;
    logic s_axi_bready = 1'b0;
    logic [7:0] s_axi_araddr = '0;
    logic s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    wire s_axi_rvalid;
    logic s_axi_rready = 1'b0;

    wire [31:0] scan_out;

    dea #(
        .HALF_WIDTH(HALF_WIDTH)
    ) dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axi_aclk(s_axi_aclk),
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
        .scan_en(1'b0),
        .scan_in(32'd0),
        .scan_out(scan_out)
    );

    // s_axi_aclk is clk divided by two. Both are set in one step, so that
    // neither clock runs a delta behind the other.
    initial begin
        forever begin
            #0.444 clk = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            #0.444 clk = 1'b0;
        end
    end

    // first unknown of each control output once both resets are over
    logic checking = 1'b0;
    realtime first_unknown [string];

    task automatic watch(input string name, input logic unknown);
        if (unknown && !first_unknown.exists(name)) begin
            first_unknown[name] = $realtime;
            $error("four-state: %s is unknown at %0t", name, $realtime);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            watch("color_tready", $isunknown(color_tready));
            watch("depth_tready", $isunknown(depth_tready));
            watch("out_tvalid", $isunknown(out_tvalid));
            watch("out_tlast", $isunknown(out_tlast));
            watch("out_tuser", $isunknown(out_tuser));
            watch("out_tdata", out_tvalid === 1'b1 && $isunknown(out_tdata));
            watch("s_axi_awready", $isunknown(s_axi_awready));
            watch("s_axi_wready", $isunknown(s_axi_wready));
            watch("s_axi_bvalid", $isunknown(s_axi_bvalid));
            watch("s_axi_bresp", $isunknown(s_axi_bresp));
            watch("s_axi_arready", $isunknown(s_axi_arready));
            watch("s_axi_rvalid", $isunknown(s_axi_rvalid));
            watch("s_axi_rresp", $isunknown(s_axi_rresp));
        end
    end

    // output beats
    integer beats = 0;

    always @(posedge clk) begin
        if (out_tvalid === 1'b1 && out_tready)
            beats <= beats + 1;
    end

    // register access, driven between clk edges and taken at s_axi_aclk edges
    task automatic write_register(input logic [7:0] address, input logic [31:0] data);
        @(negedge clk);
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hf;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        fork
            begin
                do @(posedge s_axi_aclk); while (s_axi_awready !== 1'b1);
                @(negedge clk);
                s_axi_awvalid = 1'b0;
            end
            begin
                do @(posedge s_axi_aclk); while (s_axi_wready !== 1'b1);
                @(negedge clk);
                s_axi_wvalid = 1'b0;
            end
        join
        do @(posedge s_axi_aclk); while (s_axi_bvalid !== 1'b1);
        @(negedge clk);
        s_axi_bready = 1'b0;
    endtask

    task automatic read_register(input logic [7:0] address);
        @(negedge clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        do @(posedge s_axi_aclk); while (s_axi_arready !== 1'b1);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        do @(posedge s_axi_aclk); while (s_axi_rvalid !== 1'b1);
        @(negedge clk);
        s_axi_rready = 1'b0;
    endtask

    // a depth step at column 33 and a luma step at column 30, so the frame
    // has edge centers that snap
    task automatic send_color;
        for (int line = 0; line < LINES; line++) begin
            for (int column = 0; column < WIDTH; column++) begin
                color_tdata = {10'd512, column < 30 ? 10'd100 : 10'd700};
                color_tlast = column == WIDTH - 1;
                color_tuser = {line == LINES - 1 && column == WIDTH - 1, line == 0 && column == 0};
                color_tvalid = 1'b1;
                do @(posedge clk); while (color_tready !== 1'b1);
                @(negedge clk);
            end
        end
        color_tvalid = 1'b0;
    endtask

    task automatic send_depth;
        for (int line = 0; line < LINES; line++) begin
            for (int column = 0; column < WIDTH; column++) begin
                depth_tdata = column < 33 ? {2'd0, 10'd200} : {2'd1, 10'd600};
                depth_tlast = column == WIDTH - 1;
                depth_tuser = {line == LINES - 1 && column == WIDTH - 1, line == 0 && column == 0};
                depth_tvalid = 1'b1;
                do @(posedge clk); while (depth_tready !== 1'b1);
                @(negedge clk);
            end
        end
        depth_tvalid = 1'b0;
    endtask

    // a handshake that never comes ends the run here
    initial begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $fatal(1, "four-state: stopped after %0d cycles with %0d of %0d beats out, %0d control outputs unknown",
            TIMEOUT_CYCLES, beats, WIDTH * LINES, first_unknown.num());
    end

    initial begin
        $timeformat(-9, 3, " ns", 0);

        // a few edges from the unknown start, then both resets at their
        // minimum length, asserted together between clk edges
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        s_axi_aresetn = 1'b0;
        fork
            begin
                repeat (4) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge s_axi_aclk);
                @(negedge clk);
                s_axi_aresetn = 1'b1;
            end
        join
        checking = 1'b1;

        // idle, then a narrow stripe and one register read
        repeat (32) @(negedge clk);
        write_register(8'h04, WIDTH);
        read_register(8'h04);
        repeat (8) @(negedge clk);

        // one frame, then wait for its last output beat
        fork
            send_color();
            send_depth();
        join
        wait (beats == WIDTH * LINES);
        repeat (32) @(negedge clk);

        if (first_unknown.num() != 0)
            $fatal(1, "four-state: %0d control outputs unknown after reset", first_unknown.num());
        $display("four-state: no control output unknown after reset, %0d beats out by %0t", beats, $realtime);
        $finish;
    end

endmodule
