// SRAM with access clock gate

module rms_sram (
  input  logic         clk,
  input  logic         force_open,
  input  logic         test_mode,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clk;

  // The macro draws clock power on every edge, enabled or not, so it only
  // sees the edges of its own accesses.
  rms_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (access),
    .force_open (force_open),
    .test_mode  (test_mode),
    .gated_clk  (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
