// SRAM model for simulation

// The kit's model ORs a write into the old word, so this one replaces the
// word instead. A read returns the word as it stood before a write in the
// same access, and a clock edge without ce_in leaves rd_out unknown.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end

endmodule
