// Set-reset flop model for simulation

// The kit's UDP model of this cell lets a two-flop chain act as one flop
// under Verilator, and the kit has no LVT model, so this behavioral one
// stands in for it in simulation only. RESETN drives QN high and SETN drives
// it low, as in the kit's model.
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;

endmodule
