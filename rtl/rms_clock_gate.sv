// Clock gate

module rms_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_open,
  input  logic test_mode,
  output logic gated_clk
);

  logic gate_open;

  assign gate_open = enable | force_open;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
