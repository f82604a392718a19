// Simulation model of the sg13g2_slgcp_1 clock gate: a latch open while CLK
// is low on GATE | SCE, ANDed with CLK
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule
