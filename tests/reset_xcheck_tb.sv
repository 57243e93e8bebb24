// Four-state reset bench
module reset_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_HYP = 5;

  localparam int LINE = 2560;
  localparam int WIDTH = 2040;
  localparam int PIXEL_ACCEPT_EDGE = 128;
  localparam int RING_ACCEPT_EDGE = 3;
  localparam int RESET_CYCLES = 40;
  localparam int FLUSH_LINES = 6;
  localparam int PRINT_LIMIT = 10;

  // Run options
  int idle_cycles = 3000;
  int rows = 8;

  // Clocks
  // The ring clock is offset from the pixel clock so that their edges never meet.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // Design inputs
  // The resets have no initial value, so that driving them low before the first clock edge is a falling edge.
  logic rst_n;
  logic ring_rst_n;
  logic [9:0] raw_pixel = '0;
  logic raw_valid = 1'b0;
  logic raw_line_start = 1'b0;
  logic raw_frame_start = 1'b0;
  logic [9:0] halo_w_in_pixel = '0;
  logic halo_w_in_valid = 1'b0;
  logic [9:0] halo_e_in_pixel = '0;
  logic halo_e_in_valid = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_shift = 1'b0;
  logic ring_in_update = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;

  // Design outputs
  wire [9:0] bayer_pixel;
  wire bayer_valid;
  wire bayer_line_start;
  wire bayer_frame_start;
  wire [9:0] halo_w_out_pixel;
  wire halo_w_out_valid;
  wire [9:0] halo_e_out_pixel;
  wire halo_e_out_valid;
  wire ring_out_data;
  wire ring_out_shift;
  wire ring_out_update;
  wire [15:0] scan_out;

  tamworth_rms #(.NUM_HYP(NUM_HYP)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .raw_pixel(raw_pixel),
    .raw_valid(raw_valid),
    .raw_line_start(raw_line_start),
    .raw_frame_start(raw_frame_start),
    .bayer_pixel(bayer_pixel),
    .bayer_valid(bayer_valid),
    .bayer_line_start(bayer_line_start),
    .bayer_frame_start(bayer_frame_start),
    .halo_w_out_pixel(halo_w_out_pixel),
    .halo_w_out_valid(halo_w_out_valid),
    .halo_w_in_pixel(halo_w_in_pixel),
    .halo_w_in_valid(halo_w_in_valid),
    .halo_e_out_pixel(halo_e_out_pixel),
    .halo_e_out_valid(halo_e_out_valid),
    .halo_e_in_pixel(halo_e_in_pixel),
    .halo_e_in_valid(halo_e_in_valid),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_update(ring_out_update),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Edge counts
  int cycle = 0;
  int pixel_edges = 0;
  int ring_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    pixel_edges <= rst_n === 1'b1 ? pixel_edges + 1 : 0;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_rst_n === 1'b1 ? ring_edges + 1 : 0;
  end

  // Test pixel of row r, own column x
  function automatic logic [9:0] pixel_value(int r, int x);
    return 10'((r * 389 + x * 157 + (x >> 3) * 71) % 1024);
  endfunction

  // Inputs sampled at edge t, for a frame that starts at frame_edge
  int frame_edge = -1;

  task automatic drive_inputs(int t);
    int offset;
    int r;
    int x;
    raw_pixel = '0;
    raw_valid = 1'b0;
    raw_line_start = 1'b0;
    raw_frame_start = 1'b0;
    halo_w_in_pixel = '0;
    halo_w_in_valid = 1'b0;
    halo_e_in_pixel = '0;
    halo_e_in_valid = 1'b0;
    if (frame_edge < 0 || t < frame_edge) return;
    offset = t - frame_edge;
    r = offset / LINE;
    x = offset % LINE;
    if (r >= rows) return;
    if (x < WIDTH) begin
      raw_valid = 1'b1;
      raw_pixel = pixel_value(r, x);
      raw_line_start = x == 0;
      raw_frame_start = x == 0 && r == 0;
    end
    if (x >= 3 && x <= 6) begin
      halo_e_in_valid = 1'b1;
      halo_e_in_pixel = pixel_value(r + 1000, x - 3);
    end
    if (x >= 2039 && x <= 2042) begin
      halo_w_in_valid = 1'b1;
      halo_w_in_pixel = pixel_value(r + 2000, x - 2039);
    end
  endtask

  // Drive at the falling edge for the next rising edge
  always @(negedge clk) drive_inputs(cycle + 1);

  // Check every output bit at the falling edge, after the rising edge has settled
  logic checking = 1'b0;
  int checked = 0;
  int unknown_cycles = 0;
  int printed = 0;
  int valid_beats = 0;
  int line_starts = 0;
  int frame_starts = 0;
  int west_beats = 0;
  int east_beats = 0;

  // Report one port with an unknown bit
  function automatic int unknown_port(string name, logic [15:0] value, int width);
    string bits;
    if (!$isunknown(value)) return 0;
    if (printed < PRINT_LIMIT) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--) begin
        bits = {bits, $sformatf("%b", value[i])};
      end
      $display("xcheck: cycle %0d: %s is %s", cycle, name, bits);
      printed++;
    end
    return 1;
  endfunction

  // Each port is tested on its own because Icarus misjudges $isunknown of a wide concatenation here.
  always @(negedge clk) begin
    int unknown_ports;
    if (checking) begin
      checked++;
      unknown_ports = unknown_port("bayer_pixel", 16'(bayer_pixel), 10)
                    + unknown_port("bayer_valid", 16'(bayer_valid), 1)
                    + unknown_port("bayer_line_start", 16'(bayer_line_start), 1)
                    + unknown_port("bayer_frame_start", 16'(bayer_frame_start), 1)
                    + unknown_port("halo_w_out_pixel", 16'(halo_w_out_pixel), 10)
                    + unknown_port("halo_w_out_valid", 16'(halo_w_out_valid), 1)
                    + unknown_port("halo_e_out_pixel", 16'(halo_e_out_pixel), 10)
                    + unknown_port("halo_e_out_valid", 16'(halo_e_out_valid), 1)
                    + unknown_port("ring_out_data", 16'(ring_out_data), 1)
                    + unknown_port("ring_out_shift", 16'(ring_out_shift), 1)
                    + unknown_port("ring_out_update", 16'(ring_out_update), 1)
                    + unknown_port("scan_out", scan_out, 16);
      if (unknown_ports != 0) unknown_cycles++;
      valid_beats += bayer_valid === 1'b1;
      line_starts += bayer_line_start === 1'b1;
      frame_starts += bayer_frame_start === 1'b1;
      west_beats += halo_w_out_valid === 1'b1;
      east_beats += halo_e_out_valid === 1'b1;
    end
  end

  // Watch the gated clocks of the engine and the line store from the first edge
  // A gate that is not forced open in reset passes an unknown clock at the first edge, and
  // Icarus then resets the flops behind it on that false edge. Its output is therefore checked
  // in the high phase of every cycle, reset included.
  int gate_unknown = 0;

  always @(posedge clk) begin
    #0.25;
    if ($isunknown(dut.engine_clk) || $isunknown(dut.u_line_store.store_clk)) begin
      if (gate_unknown < PRINT_LIMIT) begin
        $display("xcheck: cycle %0d: gated clocks engine %b, line store %b", cycle, dut.engine_clk,
                 dut.u_line_store.store_clk);
      end
      gate_unknown++;
    end
  end

  // Compare one count with its expected value
  int failures = 0;

  task automatic expect_count(string what, int count, int expected);
    $display("xcheck: %s %0d, expected %0d", what, count, expected);
    if (count != expected) failures++;
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("idle=%d", idle_cycles));
    void'($value$plusargs("rows=%d", rows));
    if (rows < 8) begin
      $display("xcheck: a frame needs at least 8 rows, not %0d", rows);
      $finish;
    end

    // assert both resets with the clocks running
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("xcheck: NUM_HYP %0d, both resets asserted", NUM_HYP);
    repeat (RESET_CYCLES) @(negedge clk);

    // release the ring domain, then the pixel domain
    ring_rst_n = 1'b1;
    $display("xcheck: ring_rst_n released at cycle %0d", cycle);
    repeat (7) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: rst_n released at cycle %0d", cycle);
    wait (pixel_edges >= PIXEL_ACCEPT_EDGE && ring_edges >= RING_ACCEPT_EDGE);
    @(negedge clk);
    checking = 1'b1;
    $display("xcheck: checking every output bit from cycle %0d (pixel edge %0d, ring edge %0d)",
             cycle, pixel_edges, ring_edges);

    // idle with no traffic
    repeat (idle_cycles) @(negedge clk);
    $display("xcheck: idle, %0d cycles checked, %0d with an unknown output", checked, unknown_cycles);

    // one short frame through the engine
    frame_edge = cycle + 2;
    $display("xcheck: frame of %0d rows starts at cycle %0d", rows, frame_edge);
    for (int line = 0; line < rows + FLUSH_LINES + 1; line++) begin
      wait (cycle >= frame_edge + line * LINE);
      @(negedge clk);
      $display("xcheck: line %0d, %0d cycles checked, %0d with an unknown output, %0d Bayer pixels",
               line, checked, unknown_cycles, valid_beats);
    end
    repeat (200) @(negedge clk);

    // sum up
    $display("xcheck: %0d cycles checked, %0d with an unknown output", checked, unknown_cycles);
    if (unknown_cycles != 0) failures++;
    $display("xcheck: gated clocks unknown at %0d rising edges", gate_unknown);
    if (gate_unknown != 0) failures++;
    expect_count("bayer_valid beats", valid_beats, rows * WIDTH);
    expect_count("bayer_line_start beats", line_starts, rows);
    expect_count("bayer_frame_start beats", frame_starts, 1);
    expect_count("halo_w_out_valid beats", west_beats, 4 * rows);
    expect_count("halo_e_out_valid beats", east_beats, 4 * rows);
    $display("xcheck: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
