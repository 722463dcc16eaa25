// A clock gate without its latch, which passes changes of the enable in the high phase.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  assign GCLK = CLK & (GATE | SCE);

endmodule
