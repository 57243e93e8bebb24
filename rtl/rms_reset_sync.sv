// Reset synchronizer

module rms_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_released;
  logic second_held;

  // Both stages are asserted at once by reset_n and released one clock apart.
  // The first stage is set through SETN and the second reset through RESETN,
  // so that each QN feeds the next D without an inverter.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n),
    .RESETN (1'b1),
    .QN     (first_released)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_released),
    .SETN   (1'b1),
    .RESETN (reset_n),
    .QN     (second_held)
  );

  // hand reset to the port in test
  assign reset = test_mode ? ~reset_n : second_held;

endmodule
