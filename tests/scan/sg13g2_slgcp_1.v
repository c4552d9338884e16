module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg open;

  always @*
    if (!CLK)
      open = GATE | SCE;

  assign GCLK = CLK & open;
endmodule
