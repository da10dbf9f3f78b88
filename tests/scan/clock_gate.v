// Clock gate cell models

// The Liberty reader leaves integrated clock gates out, so these two stand in for the kit's cells.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;

  reg enable;

  // Hold the enable while the clock is high
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;

  reg enable;

  // Hold the enable while the clock is high
  always @(CLK or GATE)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
