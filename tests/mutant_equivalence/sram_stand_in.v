// SRAM stand-in with any word on each clock edge

module sram_stand_in (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);
  (* anyseq *) wire [255:0] word;
  always @(posedge clk) rd_out <= word;
endmodule
