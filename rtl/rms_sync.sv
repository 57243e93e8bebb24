// Two-flop synchronizer

module rms_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_inverted;

  // Each QN inverts, so two stages give the level back unchanged.
  DFFHQNx1_ASAP7_75t_L u_first (
    .CLK (clk),
    .D   (data_in),
    .QN  (first_inverted)
  );

  DFFHQNx1_ASAP7_75t_L u_second (
    .CLK (clk),
    .D   (first_inverted),
    .QN  (data_out)
  );

endmodule
