// Behavioural clock gate for simulation only
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enabled;

  always @*
    if (!CLK)
      enabled = GATE | SCE;

  assign GCLK = CLK & enabled;
endmodule
