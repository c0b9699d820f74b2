// Zero-delay models of the kit's integrated clock gates, which Yosys read_liberty skips because
// their Liberty gives the internal latch no function. The latch is open while CLK is low.

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
