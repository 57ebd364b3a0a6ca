// Integrated clock gate, simulation model

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  // Follow the enables while the clock is low, hold while it is high
  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
