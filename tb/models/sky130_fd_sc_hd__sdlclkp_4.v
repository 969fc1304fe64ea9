module sky130_fd_sc_hd__sdlclkp_4 (
  GCLK,
  SCE,
  GATE,
  CLK
);

  output GCLK;
  input  SCE;
  input  GATE;
  input  CLK;

  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
