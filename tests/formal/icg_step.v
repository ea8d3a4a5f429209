// In the step model a clock is high in the steps that hold its rising edge, and the enable that the
// cell's latch would hold at that edge is the one computed from the state before it.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
