// Clock gate models for the scan shift simulation
// Yosys builds no model for these from the liberty, since their state is a
// statetable. The latch is open while CLK is low.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always @(*)
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;
endmodule
