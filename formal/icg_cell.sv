// Each step at which a clock is 1 is one rising edge in the edge model. The
// enable latch of the kit cell then holds the value that the enable has at
// that step, so the gate reduces to an AND.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
