// Behaviour of the clock gate cell that clk_gate instantiates, for this
// script's RTL build: a latch open while CLK is low takes ENA or SE, and the
// gated clock is CLK while the latch holds 1.
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic state;
  always_latch
    if (!CLK)
      state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
