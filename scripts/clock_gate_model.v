// Behavioural model of the kit's integrated clock gate for gate-level simulation.
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE);
  output GCLK;
  input CLK;
  input GATE;
  input SCE;

  reg enable;

  // Open while the clock is low, as in latch_posedge_precontrol
  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
