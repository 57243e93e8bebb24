// Clock gate model for simulation

// The kit models this cell with a UDP latch and has no LVT model, so this
// behavioral one stands in for it in simulation only.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // hold the enable while the clock is high
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
