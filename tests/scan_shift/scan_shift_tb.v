`timescale 1ns/1ps

module scan_shift_tb;

    localparam integer CHAINS = 32;
    localparam integer MAX_CYCLES = 8192;

    // shift mode: both clocks at 10 ns from one source
    reg clk = 1'b0;
    reg s_axi_aclk = 1'b0;

    always #5 begin
        clk = ~clk;
        s_axi_aclk = ~s_axi_aclk;
    end

    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    dea dut (
        .clk(clk),
        .rst_n(1'b1),
        .s_axi_aclk(s_axi_aclk),
        .s_axi_aresetn(1'b1),
        .color_tdata(20'd0),
        .color_tvalid(1'b0),
        .color_tlast(1'b0),
        .color_tuser(2'd0),
        .depth_tdata(12'd0),
        .depth_tvalid(1'b0),
        .depth_tlast(1'b0),
        .depth_tuser(2'd0),
        .out_tready(1'b0),
        .s_axi_awaddr(8'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_wdata(32'd0),
        .s_axi_wstrb(4'd0),
        .s_axi_wvalid(1'b0),
        .s_axi_bready(1'b0),
        .s_axi_araddr(8'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_rready(1'b0),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // chain lengths and inverting stages, traced from the netlist
    integer length [0:CHAINS-1];
    integer inversions [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    reg [1023:0] chain_file;
    integer file;
    integer index;
    integer chain;
    integer chain_length;
    integer chain_inversions;
    integer longest;
    integer shortest;
    integer cycles;
    integer cycle;
    integer failed;

    // one pattern generator per chain, each from its own seed
    reg [31:0] generator [0:CHAINS-1];
    reg [CHAINS-1:0] driven [0:MAX_CYCLES-1];
    reg expected;

    initial begin
        if (!$value$plusargs("chains=%s", chain_file))
            $fatal(1, "scan shift: no +chains=FILE");
        file = $fopen(chain_file, "r");
        if (file == 0)
            $fatal(1, "scan shift: cannot read %0s", chain_file);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            length[chain] = 0;
        while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inversions) == 3) begin
            if (index >= 0 && index < CHAINS) begin
                length[index] = chain_length;
                inversions[index] = chain_inversions;
            end
        end
        $fclose(file);

        longest = 0;
        shortest = MAX_CYCLES;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0)
                $fatal(1, "scan shift: chain %0d is not in %0s", chain, chain_file);
            if (length[chain] > longest)
                longest = length[chain];
            if (length[chain] < shortest)
                shortest = length[chain];
            generator[chain] = 32'h2545_f491 ^ (chain * 32'h9e37_79b9);
            mismatches[chain] = 0;
        end

        // fill the longest chain, then flush it out again
        cycles = 2 * longest + 2;
        if (cycles > MAX_CYCLES)
            $fatal(1, "scan shift: %0d flops on a chain, more than the bench holds", longest);

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);

            // the bit driven length cycles ago, through every inverting stage
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = driven[cycle - length[chain]][chain] ^ inversions[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] == 0)
                            $display("FAIL chain %0d: scan_out[%0d] is %b at shift %0d, expected %b (%0d flops, %0d inverting stages)",
                                chain, chain, scan_out[chain], cycle, expected, length[chain], inversions[chain]);
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end

            // 32-bit xorshift step per chain
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                generator[chain] = generator[chain] ^ (generator[chain] << 13);
                generator[chain] = generator[chain] ^ (generator[chain] >> 17);
                generator[chain] = generator[chain] ^ (generator[chain] << 5);
                driven[cycle][chain] = generator[chain][31];
            end
            scan_in = driven[cycle];
        end

        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] != 0) begin
                $display("FAIL chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], cycles - length[chain]);
                failed = failed + 1;
            end
        end
        if (failed != 0)
            $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
        $display("scan shift: %0d chains of %0d to %0d flops shifted %0d cycles intact", CHAINS, shortest, longest, cycles);
        $finish;
    end

endmodule
