// Scan shift bench
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 10ps;

  parameter int CHAINS = 16;
  parameter int LONGEST = 445;

  localparam int HALF_PERIOD = 5;
  localparam int SHIFTS = 2 * LONGEST;
  localparam int PRINT_LIMIT = 4;

  // Chain table, filled from the chain list
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  bit chain_plain [CHAINS];
  string chain_clock [CHAINS];
  string flop_name [CHAINS][LONGEST];
  logic [LONGEST-1:0] reset_known [CHAINS];
  logic [LONGEST-1:0] reset_value [CHAINS];

  // Flop outputs read through the hierarchy, bit p for position p
  logic [LONGEST-1:0] flop_state [CHAINS];

  `include "scan_chains.svh"

  // Design inputs
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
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

  tamworth_rms dut (
    .clk(clk),
    .rst_n(rst_n),
    .raw_pixel(10'd0),
    .raw_valid(1'b0),
    .raw_line_start(1'b0),
    .raw_frame_start(1'b0),
    .bayer_pixel(bayer_pixel),
    .bayer_valid(bayer_valid),
    .bayer_line_start(bayer_line_start),
    .bayer_frame_start(bayer_frame_start),
    .halo_w_out_pixel(halo_w_out_pixel),
    .halo_w_out_valid(halo_w_out_valid),
    .halo_w_in_pixel(10'd0),
    .halo_w_in_valid(1'b0),
    .halo_e_out_pixel(halo_e_out_pixel),
    .halo_e_out_valid(halo_e_out_valid),
    .halo_e_in_pixel(10'd0),
    .halo_e_in_valid(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(1'b0),
    .ring_in_shift(1'b0),
    .ring_in_update(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_update(ring_out_update),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Scan input stream of every chain, two pseudo-random patterns long
  // A bit changes on about one cycle in eight. Random bits make the zero-delay datapath cones glitch so much
  // that the run takes several times longer, and every flop still sees dozens of edges of each direction.
  logic stream [CHAINS][SHIFTS];

  task automatic make_streams;
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0123 + 32'h5bd1_e995);
      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = (cycle == 0 ? state[0] : stream[chain][cycle - 1]) ^ (state[31:29] == 3'b000);
      end
    end
  endtask

  // Expected flop outputs by position, and the positions whose value is known
  logic [LONGEST-1:0] model [CHAINS];
  logic [LONGEST-1:0] known [CHAINS];
  logic [LONGEST-1:0] used [CHAINS];

  // Results by chain
  int port_bits [CHAINS];
  int port_errors [CHAINS];
  int flop_samples [CHAINS];
  int flop_errors [CHAINS];
  int reset_checked [CHAINS];
  int reset_errors [CHAINS];
  int printed [CHAINS];

  // Print one mismatch, up to a limit a chain
  task automatic report(int chain, string message);
    if (printed[chain] < PRINT_LIMIT) $display("scan_shift: chain %0d: %s", chain, message);
    printed[chain]++;
  endtask

  // Count the bits that are 1
  // Icarus sometimes miscounts $countones of an expression inside an automatic task, so the bits are counted here.
  function automatic int count_ones(logic [LONGEST-1:0] bits);
    int count = 0;
    for (int position = 0; position < LONGEST; position++) count += bits[position] === 1'b1;
    return count;
  endfunction

  // Check the flops after the capture with the port resets asserted
  // Only a flop that the reset alone sets is known, because every flop starts unknown. Such a flop must hold
  // the value of the reset that synthesis named it for.
  task automatic check_capture;
    logic [LONGEST-1:0] wrong;
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      used[chain] = '0;
      known[chain] = '0;
      for (int position = 0; position < chain_length[chain]; position++) begin
        used[chain][position] = 1'b1;
        known[chain][position] = flop_state[chain][position] === 1'b0 || flop_state[chain][position] === 1'b1;
      end
      model[chain] = flop_state[chain];
      wrong = (flop_state[chain] ^ reset_value[chain]) & reset_known[chain] & known[chain];
      reset_checked[chain] = count_ones(reset_known[chain] & known[chain]);
      reset_errors[chain] = count_ones(wrong);
      for (int position = 0; position < chain_length[chain]; position++) begin
        if (wrong[position]) report(chain, $sformatf("capture: position %0d (%s) holds %b, its reset gives %b",
                                                     position, flop_name[chain][position], flop_state[chain][position],
                                                     reset_value[chain][position]));
      end
    end
  endtask

  // Compare every flop and every scan output with the chain list
  // Before the shift edge of cycle t, scan_out shows the bit that entered at t minus the chain length, or what
  // the last flops captured while t is shorter than the chain.
  task automatic check(int cycle);
    logic [LONGEST-1:0] wrong;
    logic expected;
    logic last_known;
    sample_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = chain_length[chain];
      if (!chain_plain[chain]) continue;

      // each flop
      wrong = (flop_state[chain] ^ model[chain]) & known[chain] & used[chain];
      flop_samples[chain] += count_ones(known[chain] & used[chain]);
      if (wrong !== '0) begin
        for (int position = 0; position < length; position++) begin
          if (wrong[position] !== 1'b0) begin
            flop_errors[chain]++;
            report(chain, $sformatf("cycle %0d: position %0d (%s) holds %b, %b expected", cycle, position,
                                    flop_name[chain][position], flop_state[chain][position], model[chain][position]));
          end
        end
      end

      // scan output
      if (cycle >= length) begin
        expected = stream[chain][cycle - length] ^ (chain_inversions[chain] % 2 == 1);
        last_known = 1'b1;
      end else begin
        expected = model[chain][length - 1];
        last_known = known[chain][length - 1];
      end
      if (last_known) begin
        port_bits[chain]++;
        if (scan_out[chain] !== expected) begin
          port_errors[chain]++;
          report(chain, $sformatf("cycle %0d: scan_out is %b, %b expected", cycle, scan_out[chain], expected));
        end
      end
    end
  endtask

  // Shift one cycle
  // Inputs change at the falling edge, and everything is read just before the rising edge. Every flop
  // drives the inverse of what it took, so the model shifts and inverts.
  task automatic shift(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
    #(HALF_PERIOD - 1);
    check(cycle);
    #1;
    clk = 1'b1;
    ring_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    ring_clk = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = ~{model[chain][LONGEST-2:0], stream[chain][cycle]};
      known[chain] = {known[chain][LONGEST-2:0], 1'b1};
    end
  endtask

  int failures = 0;
  int clk_resets = 0;
  int ring_resets = 0;
  int known_after_reset = 0;

  initial begin
    set_chain_table();
    make_streams();
    $display("scan_shift: %0d chains, longest %0d flops, one capture and %0d shift cycles", CHAINS, LONGEST, SHIFTS);

    // Capture one edge from power-up with the port resets asserted
    #(HALF_PERIOD - 1);
    clk = 1'b1;
    ring_clk = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1;
    check_capture();
    for (int chain = 0; chain < CHAINS; chain++) known_after_reset += count_ones(known[chain]);
    $display("scan_shift: captured with the resets asserted, %0d flops known", known_after_reset);
    #(HALF_PERIOD - 1);

    // Unload the capture while loading pattern 1, then unload pattern 1 while loading pattern 2
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      if (cycle % LONGEST == 0) $display("scan_shift: cycle %0d, shifting in pattern %0d", cycle, cycle / LONGEST + 1);
      shift(cycle);
    end
    #(HALF_PERIOD - 1);
    check(SHIFTS);
    $display("scan_shift: cycle %0d, shift done", SHIFTS);

    // Report by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      errors = port_errors[chain] + flop_errors[chain] + reset_errors[chain];
      if (!chain_plain[chain]) errors++;
      if (port_bits[chain] < chain_length[chain] || flop_samples[chain] == 0) errors++;
      if (chain_clock[chain] == "ring_clk") ring_resets += reset_checked[chain] - reset_errors[chain];
      else clk_resets += reset_checked[chain] - reset_errors[chain];
      $display("scan_shift: chain %0d on %s, %0d flops, %0d inversions: %0d port bits, %0d flop samples, %0d reset values, %0d mismatches: %s",
               chain, chain_clock[chain], chain_length[chain], chain_inversions[chain], port_bits[chain],
               flop_samples[chain], reset_checked[chain], errors, errors == 0 ? "pass" : "FAIL");
      if (!chain_plain[chain]) $display("scan_shift: chain %0d has inverters between flops, which the chain list does not place", chain);
      if (errors != 0) failures++;
    end
    if (clk_resets == 0 || ring_resets == 0) begin
      $display("scan_shift: the port resets set %0d flops on clk and %0d on ring_clk", clk_resets, ring_resets);
      failures++;
    end
    if (failures == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL, %0d chains", failures);
    $finish;
  end

endmodule
