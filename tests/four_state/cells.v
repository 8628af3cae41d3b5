// Latch model of the kit clock gate, which comes without a Verilog view.
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  reg enable_latch;

  // An unknown enable gives an unknown gated clock, as the cell would
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
