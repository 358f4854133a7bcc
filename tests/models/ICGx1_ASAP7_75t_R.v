module ICGx1_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
