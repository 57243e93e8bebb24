// Flop model for simulation

// The kit's UDP model of this cell lets a two-flop chain act as one flop
// under Verilator, and the kit has no LVT model, so this behavioral one
// stands in for it in simulation only.
module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= ~D;

endmodule
