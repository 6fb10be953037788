module ICGx1_ASAP7_75t_L (
  output GCLK,
  input CLK,
  input ENA,
  input SE
);

  reg enable;

  // enable latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
