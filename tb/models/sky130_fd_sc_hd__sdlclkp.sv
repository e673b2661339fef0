// =============================================================================
// sky130_fd_sc_hd__sdlclkp.sv    Behavioral clock gate cells for simulation
// =============================================================================

module sky130_fd_sc_hd__sdlclkp_1 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  logic enable;

  // Enable latch, open while the clock is low
  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  output GCLK,
  input  SCE,
  input  GATE,
  input  CLK
);

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));

endmodule
