`timescale 1ns/1ps

module sram_clock_monitor #(
    parameter int MEMORIES = 16
) (
    input wire root_clk,
    input wire [MEMORIES-1:0] memory_clk,
    input wire [MEMORIES-1:0] memory_ce
);

  longint root_clocks;
  longint edges [MEMORIES];
  longint ce_clocks [MEMORIES];
  longint ce_low_clocks [MEMORIES];
  longint edges_ce_low [MEMORIES];
  longint missed_clocks [MEMORIES];
  int clock_edges [MEMORIES];
  logic [MEMORIES-1:0] ce_sampled;
  bit root_rose;

  initial begin
    root_clocks = 0;
    root_rose = 0;
    ce_sampled = 'x;
    for (int i = 0; i < MEMORIES; i++) begin
      edges[i] = 0;
      ce_clocks[i] = 0;
      ce_low_clocks[i] = 0;
      edges_ce_low[i] = 0;
      missed_clocks[i] = 0;
      clock_edges[i] = 0;
    end
  end

  always @(posedge root_clk)
    if (root_clk === 1'b1) root_rose = 1;

  for (genvar i = 0; i < MEMORIES; i++) begin : memory
    always @(posedge memory_clk[i])
      if (memory_clk[i] === 1'b1) clock_edges[i]++;
  end

  // each clock is booked at the falling edge that ends it, against ce_in
  // sampled at the falling edge before it. In the zero-delay netlist the
  // flops and the gated clocks all move at the rising edge, so a sample
  // taken there would race them
  always @(negedge root_clk) begin
    if (root_rose) begin
      root_clocks++;
      for (int i = 0; i < MEMORIES; i++) begin
        edges[i] += clock_edges[i];
        if (ce_sampled[i] === 1'b1) begin
          ce_clocks[i]++;
          if (clock_edges[i] == 0) missed_clocks[i]++;
        end else begin
          if (ce_sampled[i] === 1'b0) ce_low_clocks[i]++;
          edges_ce_low[i] += clock_edges[i];
        end
      end
    end
    root_rose = 0;
    for (int i = 0; i < MEMORIES; i++) clock_edges[i] = 0;
    ce_sampled = memory_ce;
  end

  // the clock still open at $finish is left out, since its gated edge may
  // not have arrived yet
  final begin
    int passed;
    real closed;
    real closed_sum;

    passed = 0;
    closed_sum = 0.0;
    for (int i = 0; i < MEMORIES; i++) begin
      closed = root_clocks > 0 ? 100.0 * real'(root_clocks - edges[i]) / real'(root_clocks) : 0.0;
      closed_sum += closed;
      if (root_clocks == 0)
        $display("FAIL sram clock %0d: no clock seen", i);
      else if (ce_clocks[i] == 0)
        $display("FAIL sram clock %0d: ce_in never high in %0d clocks, the memory was not used", i, root_clocks);
      else if (ce_low_clocks[i] == 0)
        $display("FAIL sram clock %0d: ce_in never low in %0d clocks, the gate was never asked to close", i,
                 root_clocks);
      else if (edges[i] != ce_clocks[i] || edges_ce_low[i] != 0 || missed_clocks[i] != 0)
        $display("FAIL sram clock %0d: %0d edges, %0d clocks with ce_in high, %0d edges with ce_in not high, %0d clocks with ce_in high and no edge",
                 i, edges[i], ce_clocks[i], edges_ce_low[i], missed_clocks[i]);
      else passed++;
      $display("sram clock: %0d %0d edges, %0d clocks with ce_in high, %0d clocks, gate closed on %0.1f%%", i, edges[i],
               ce_clocks[i], root_clocks, closed);
    end
    $display("sram clock: %0d of %0d memories pass, mean closed share %0.1f%%", passed, MEMORIES,
             closed_sum / MEMORIES);
    if (passed != MEMORIES) $fatal(1, "sram clock: %0d of %0d memories failed", MEMORIES - passed, MEMORIES);
  end

endmodule
