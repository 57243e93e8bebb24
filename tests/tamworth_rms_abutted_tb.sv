// Three abutted instances
module tamworth_rms_abutted_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int NUM_HYP = 5;

  localparam int INSTANCES = 3;
  localparam int unsigned LINE = 2560;
  localparam int unsigned WIDTH = 2040;
  localparam int unsigned LATENCY = 15408;
  localparam int unsigned BYPASS_LATENCY = 4;
  localparam int unsigned RING_BITS = 18 * INSTANCES;
  localparam int unsigned POWER_UP_CYCLES = 300;
  localparam int unsigned RING_POWER_UP_CYCLES = 10;
  localparam int unsigned COMPARE_FROM = 20;
  localparam int unsigned RING_COMPARE_FROM = 4;
  localparam int unsigned NEVER = 32'hffff_ffff;
  localparam int FRAMES = 4;
  localparam int PRINT_LIMIT = 10;
  localparam int ERROR_LIMIT = 200;

  // Frames of the run, in order
  localparam int FRAME_A = 0;
  localparam int FRAME_B = 1;
  localparam int FRAME_C = 2;
  localparam int FRAME_D = 3;

  // Options
  string fault = "none";
  int unsigned seed = 1;
  real ring_offset_ns = 3.37;
  real guard_ns = 30.0;
  bit swap_halo = 0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int unsigned edges = 0;
  int unsigned ring_edges = 0;

  // Raw input, shared timing and own columns for each instance
  logic [9:0] raw_pixel [INSTANCES];
  logic raw_valid = 1'b0;
  logic raw_line_start = 1'b0;
  logic raw_frame_start = 1'b0;

  // Host end of the ring
  logic host_data = 1'b0;
  logic host_shift = 1'b0;
  logic host_update = 1'b0;

  // Design ports
  wire [9:0] bayer_pixel [INSTANCES];
  wire bayer_valid [INSTANCES];
  wire bayer_line_start [INSTANCES];
  wire bayer_frame_start [INSTANCES];
  wire [9:0] halo_w_out_pixel [INSTANCES];
  wire halo_w_out_valid [INSTANCES];
  wire [9:0] halo_e_out_pixel [INSTANCES];
  wire halo_e_out_valid [INSTANCES];
  wire [9:0] halo_w_in_pixel [INSTANCES];
  wire halo_w_in_valid [INSTANCES];
  wire [9:0] halo_e_in_pixel [INSTANCES];
  wire halo_e_in_valid [INSTANCES];
  wire ring_in_data [INSTANCES];
  wire ring_in_shift [INSTANCES];
  wire ring_in_update [INSTANCES];
  wire ring_out_data [INSTANCES];
  wire ring_out_shift [INSTANCES];
  wire ring_out_update [INSTANCES];
  wire [15:0] scan_out [INSTANCES];

  // Model ports
  wire [9:0] model_bayer_pixel [INSTANCES];
  wire model_bayer_valid [INSTANCES];
  wire model_bayer_line_start [INSTANCES];
  wire model_bayer_frame_start [INSTANCES];
  wire [9:0] model_halo_w_out_pixel [INSTANCES];
  wire model_halo_w_out_valid [INSTANCES];
  wire [9:0] model_halo_e_out_pixel [INSTANCES];
  wire model_halo_e_out_valid [INSTANCES];
  wire [9:0] model_halo_w_in_pixel [INSTANCES];
  wire model_halo_w_in_valid [INSTANCES];
  wire [9:0] model_halo_e_in_pixel [INSTANCES];
  wire model_halo_e_in_valid [INSTANCES];
  wire model_ring_in_data [INSTANCES];
  wire model_ring_in_shift [INSTANCES];
  wire model_ring_in_update [INSTANCES];
  wire model_ring_out_data [INSTANCES];
  wire model_ring_out_shift [INSTANCES];
  wire model_ring_out_update [INSTANCES];
  wire model_config_settled [INSTANCES];

  for (genvar k = 0; k < INSTANCES; k++) begin : stripe
    // Join the halo links pin to pin and tie the open ends low
    if (k == 0) begin : west_end
      assign halo_w_in_pixel[k] = '0;
      assign halo_w_in_valid[k] = 1'b0;
      assign model_halo_w_in_pixel[k] = '0;
      assign model_halo_w_in_valid[k] = 1'b0;
      assign ring_in_data[k] = host_data;
      assign ring_in_shift[k] = host_shift;
      assign ring_in_update[k] = host_update;
      assign model_ring_in_data[k] = host_data;
      assign model_ring_in_shift[k] = host_shift;
      assign model_ring_in_update[k] = host_update;
    end else begin : west_link
      // The failure run with +fault=halo takes the west neighbor's west
      // output into the last instance, as a swapped pair of pins would.
      assign halo_w_in_pixel[k] = (swap_halo && k == INSTANCES - 1) ? halo_w_out_pixel[k - 1] : halo_e_out_pixel[k - 1];
      assign halo_w_in_valid[k] = (swap_halo && k == INSTANCES - 1) ? halo_w_out_valid[k - 1] : halo_e_out_valid[k - 1];
      assign model_halo_w_in_pixel[k] = model_halo_e_out_pixel[k - 1];
      assign model_halo_w_in_valid[k] = model_halo_e_out_valid[k - 1];
      assign ring_in_data[k] = ring_out_data[k - 1];
      assign ring_in_shift[k] = ring_out_shift[k - 1];
      assign ring_in_update[k] = ring_out_update[k - 1];
      assign model_ring_in_data[k] = model_ring_out_data[k - 1];
      assign model_ring_in_shift[k] = model_ring_out_shift[k - 1];
      assign model_ring_in_update[k] = model_ring_out_update[k - 1];
    end

    if (k == INSTANCES - 1) begin : east_end
      assign halo_e_in_pixel[k] = '0;
      assign halo_e_in_valid[k] = 1'b0;
      assign model_halo_e_in_pixel[k] = '0;
      assign model_halo_e_in_valid[k] = 1'b0;
    end else begin : east_link
      assign halo_e_in_pixel[k] = halo_w_out_pixel[k + 1];
      assign halo_e_in_valid[k] = halo_w_out_valid[k + 1];
      assign model_halo_e_in_pixel[k] = model_halo_w_out_pixel[k + 1];
      assign model_halo_e_in_valid[k] = model_halo_w_out_valid[k + 1];
    end

    tamworth_rms #(.NUM_HYP(NUM_HYP)) dut (
      .clk               (clk),
      .rst_n             (rst_n),
      .raw_pixel         (raw_pixel[k]),
      .raw_valid         (raw_valid),
      .raw_line_start    (raw_line_start),
      .raw_frame_start   (raw_frame_start),
      .bayer_pixel       (bayer_pixel[k]),
      .bayer_valid       (bayer_valid[k]),
      .bayer_line_start  (bayer_line_start[k]),
      .bayer_frame_start (bayer_frame_start[k]),
      .halo_w_out_pixel  (halo_w_out_pixel[k]),
      .halo_w_out_valid  (halo_w_out_valid[k]),
      .halo_w_in_pixel   (halo_w_in_pixel[k]),
      .halo_w_in_valid   (halo_w_in_valid[k]),
      .halo_e_out_pixel  (halo_e_out_pixel[k]),
      .halo_e_out_valid  (halo_e_out_valid[k]),
      .halo_e_in_pixel   (halo_e_in_pixel[k]),
      .halo_e_in_valid   (halo_e_in_valid[k]),
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_rst_n),
      .ring_in_data      (ring_in_data[k]),
      .ring_in_shift     (ring_in_shift[k]),
      .ring_in_update    (ring_in_update[k]),
      .ring_out_data     (ring_out_data[k]),
      .ring_out_shift    (ring_out_shift[k]),
      .ring_out_update   (ring_out_update[k]),
      .scan_en           (1'b0),
      .test_mode         (1'b0),
      .scan_in           (16'd0),
      .scan_out          (scan_out[k])
    );

    rms_model #(.NUM_HYP(NUM_HYP)) model (
      .clk               (clk),
      .rst_n             (rst_n),
      .raw_pixel         (raw_pixel[k]),
      .raw_valid         (raw_valid),
      .raw_line_start    (raw_line_start),
      .raw_frame_start   (raw_frame_start),
      .halo_w_in_pixel   (model_halo_w_in_pixel[k]),
      .halo_w_in_valid   (model_halo_w_in_valid[k]),
      .halo_e_in_pixel   (model_halo_e_in_pixel[k]),
      .halo_e_in_valid   (model_halo_e_in_valid[k]),
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_rst_n),
      .ring_in_data      (model_ring_in_data[k]),
      .ring_in_shift     (model_ring_in_shift[k]),
      .ring_in_update    (model_ring_in_update[k]),
      .bayer_pixel       (model_bayer_pixel[k]),
      .bayer_valid       (model_bayer_valid[k]),
      .bayer_line_start  (model_bayer_line_start[k]),
      .bayer_frame_start (model_bayer_frame_start[k]),
      .halo_w_out_pixel  (model_halo_w_out_pixel[k]),
      .halo_w_out_valid  (model_halo_w_out_valid[k]),
      .halo_e_out_pixel  (model_halo_e_out_pixel[k]),
      .halo_e_out_valid  (model_halo_e_out_valid[k]),
      .ring_out_data     (model_ring_out_data[k]),
      .ring_out_shift    (model_ring_out_shift[k]),
      .ring_out_update   (model_ring_out_update[k]),
      .config_settled    (model_config_settled[k])
    );
  end

  // Pseudo-random numbers
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c);
    return mix(mix(mix(a + seed * 32'h9e3779b9) ^ b) + c);
  endfunction

  function automatic int level(int unsigned h);
    case (h % 5)
      0: return 0;
      1: return 1023;
      default: return (h >> 3) % 1024;
    endcase
  endfunction

  // Image of 6,120 columns. Shapes are 24 columns wide and start 13 columns
  // off the stripe grid, so that one shape straddles each seam.
  function automatic logic [9:0] image_pixel(int unsigned frame, int unsigned row, int unsigned column);
    int unsigned block;
    int unsigned u;
    int unsigned shape;
    int unsigned noise;
    int unsigned period;
    int unsigned edge_at;
    int a;
    int b;
    int value;
    block = (column + 13) / 24;
    u = (column + 13) % 24;
    shape = hash(frame, block, 21);
    noise = hash(frame * 64 + row, column, 22);
    a = level(shape >> 5);
    b = level(shape >> 15);
    period = 2 + (shape >> 25) % 6;
    edge_at = (shape >> 9) % 24;
    case (shape % 12)
      0: value = a;
      1: value = (u < edge_at) ? a : b;
      2: value = (row < edge_at % 12) ? a : b;
      3: value = (u + row < edge_at + 3) ? a : b;
      4: value = (u + 12 < edge_at + row + 6) ? a : b;
      5: value = noise % 1024;
      6: value = (((row >> 2) ^ (column >> 2)) & 1) != 0 ? a : b;
      7: value = ((row ^ column) & 1) != 0 ? 1023 : 0;
      8: value = (u * 37 + row * 53 + a) % 1024;
      9: value = a + int'(noise % 41) - 20;
      10: value = ((column + row) % period) * 2 < period ? a : b;
      default: value = ((column + 48 - row) % period) * 2 < period ? a : b;
    endcase
    if (noise % 173 == 0)
      value = ((noise >> 9) & 1) != 0 ? 1023 : 0;
    if (value < 0)
      value = 0;
    if (value > 1023)
      value = 1023;
    return value[9:0];
  endfunction

  // Configurations
  typedef logic [17:0] setting_t;
  typedef setting_t chain_t [INSTANCES];

  function automatic setting_t make_setting(int threshold, int row_phase, int column_phase,
                                            bit west_mirror, bit east_mirror, bit bypass);
    return {bypass, east_mirror, west_mirror, column_phase[2:0], row_phase[2:0], threshold[8:0]};
  endfunction

  // Give each instance its own threshold and mirror, and all of them the same phases
  function automatic chain_t make_chain(int threshold_west, int threshold_middle, int threshold_east,
                                        int row_phase, int column_phase, bit bypass);
    chain_t chain;
    chain[0] = make_setting(threshold_west, row_phase, column_phase, 1, 0, bypass);
    chain[1] = make_setting(threshold_middle, row_phase, column_phase, 0, 0, bypass);
    chain[2] = make_setting(threshold_east, row_phase, column_phase, 0, 1, bypass);
    return chain;
  endfunction

  function automatic string show_chain(chain_t chain);
    return $sformatf("ro %0d co %0d bypass %0d, thresholds %0d %0d %0d",
                     chain[0][11:9], chain[0][14:12], chain[0][17], chain[0][8:0], chain[1][8:0], chain[2][8:0]);
  endfunction

  function automatic bit same_color(setting_t setting, int unsigned row, int unsigned x);
    int unsigned r;
    int unsigned c;
    r = row + int'(setting[11:9]);
    c = x + int'(setting[14:12]);
    return (r % 2 == (r % 8) / 4) && (c % 2 == (c % 8) / 4);
  endfunction

  // Frame plan and observations
  int unsigned frame_start [FRAMES];
  int frame_height [FRAMES];
  chain_t frame_setting [FRAMES];
  int planned = 0;
  int unsigned output_offset [FRAMES][INSTANCES];
  int same_checked [FRAMES][INSTANCES];
  int same_wrong [FRAMES][INSTANCES];
  int model_wrong [FRAMES][INSTANCES];
  int extra_starts [INSTANCES];
  int unsettled_starts = 0;

  // Counts
  int errors = 0;
  int mismatches [INSTANCES];
  int unsigned cycles_compared = 0;
  int unsigned pixels_compared [INSTANCES];
  int unsigned seam_pixels = 0;
  int unsigned interior_seam_pixels = 0;
  int seam_wrong = 0;
  int unsigned link_beats = 0;
  int unsigned ring_cycles_compared = 0;
  int ring_mismatches = 0;
  int unsigned readback_bits = 0;
  int readback_wrong = 0;
  bit stopping = 0;

  // Update timing
  int updates_sampled = 0;
  int unsigned update_edge = 0;
  realtime update_time = 0;
  real before_gap_ns = 0;
  real after_gap_ns = 0;

  function automatic int unsigned now();
    return edges + 1;
  endfunction

  // Frame whose input started at or before cycle n
  function automatic int frame_at(int unsigned n);
    for (int f = planned - 1; f >= 0; f--)
      if (frame_start[f] <= n)
        return f;
    return -1;
  endfunction

  function automatic string place(int unsigned n);
    int f;
    int unsigned offset;
    if (n < LATENCY)
      return "outside the output rows";
    f = frame_at(n - LATENCY);
    if (f < 0)
      return "outside the output rows";
    offset = n - frame_start[f] - LATENCY;
    return $sformatf("frame %0d output row %0d column %0d", f, offset / LINE, offset % LINE);
  endfunction

  // Stop the run
  task automatic finish_run();
    stopping = 1;
    $display("[%0d] %0d cycles compared, %0d and %0d and %0d valid Bayer pixels, %0d ring cycles",
             now(), cycles_compared, pixels_compared[0], pixels_compared[1], pixels_compared[2], ring_cycles_compared);
    $display("[%0d] seam pixels compared: %0d, %0d of them at the two interior seams, %0d halo beats across the seams",
             now(), seam_pixels, interior_seam_pixels, link_beats);

    // Compare with the chained models
    for (int k = 0; k < INSTANCES; k++)
      verdict($sformatf("instance %0d against model %0d", k, k), mismatches[k] == 0 && pixels_compared[k] > 0,
              $sformatf("%0d mismatches in %0d cycles", mismatches[k], cycles_compared));
    verdict("ring outputs against the models", ring_mismatches == 0 && ring_cycles_compared > 0,
            $sformatf("%0d mismatches in %0d ring cycles", ring_mismatches, ring_cycles_compared));
    verdict("ring read-back at the east end", readback_wrong == 0 && readback_bits >= 2 * RING_BITS,
            $sformatf("%0d of %0d bits wrong", readback_wrong, readback_bits));
    verdict("seams", seam_wrong == 0 && interior_seam_pixels > 0,
            $sformatf("%0d of %0d seam pixels wrong", seam_wrong, seam_pixels));
    verdict("frames and settings", frames_right(), "every frame accepted by every instance with its planned setting");
    verdict("update before the guard window", before_guard_right(),
            $sformatf("sampled %0.2f ns before the frame start of frame %0d", before_gap_ns, FRAME_B));
    verdict("update after the frame start", after_start_right(),
            $sformatf("sampled %0.2f ns after the frame start of frame %0d", after_gap_ns, FRAME_B));
    $display("abutted bench finished");
    $finish;
  endtask

  task automatic verdict(string name, bit passed, string detail);
    $display("check %s: %s (%s)", name, passed ? "PASS" : "FAIL", detail);
  endtask

  // Check each frame start and pass-through pixel against the planned setting
  function automatic bit frames_right();
    bit right;
    int unsigned wanted;
    right = planned == FRAMES && unsettled_starts == 0;
    for (int f = 0; f < planned; f++) begin
      wanted = frame_setting[f][0][17] ? BYPASS_LATENCY : LATENCY;
      for (int k = 0; k < INSTANCES; k++) begin
        if (output_offset[f][k] == NEVER) begin
          $display("frame %0d instance %0d: no output frame start, one %0d cycles after the input wanted", f, k, wanted);
          right = 0;
        end else if (output_offset[f][k] != wanted) begin
          $display("frame %0d instance %0d: output frame start %0d cycles after the input, %0d wanted",
                   f, k, output_offset[f][k], wanted);
          right = 0;
        end
        if (same_wrong[f][k] != 0 || !frame_setting[f][0][17] && same_checked[f][k] == 0) begin
          $display("frame %0d instance %0d: %0d of %0d pass-through pixels wrong for the planned phases",
                   f, k, same_wrong[f][k], same_checked[f][k]);
          right = 0;
        end
      end
    end
    for (int k = 0; k < INSTANCES; k++)
      if (extra_starts[k] != 0) begin
        $display("instance %0d: %0d output frame starts beyond one a frame", k, extra_starts[k]);
        right = 0;
      end
    return right;
  endfunction

  // Every instance applies the update at frame B
  function automatic bit before_guard_right();
    bit right;
    right = planned > FRAME_B && before_gap_ns >= LINE;
    for (int k = 0; k < INSTANCES && right; k++)
      right = output_offset[FRAME_B][k] == LATENCY && same_checked[FRAME_B][k] > 0
              && same_wrong[FRAME_B][k] == 0 && model_wrong[FRAME_B][k] == 0;
    return right;
  endfunction

  // No instance applies the update at frame B, and every instance at frame C
  function automatic bit after_start_right();
    bit right;
    right = planned > FRAME_C && after_gap_ns > 0;
    for (int k = 0; k < INSTANCES && right; k++)
      right = output_offset[FRAME_B][k] == LATENCY && output_offset[FRAME_C][k] == BYPASS_LATENCY
              && model_wrong[FRAME_B][k] == 0 && model_wrong[FRAME_C][k] == 0;
    return right;
  endfunction

  task automatic count_error();
    errors++;
    if (errors >= ERROR_LIMIT && !stopping) begin
      $display("[%0d] stopping after %0d errors", now(), errors);
      finish_run();
    end
  endtask

  task automatic compare(int k, int unsigned n, string name, logic [9:0] seen, logic [9:0] wanted);
    int f;
    if (seen == wanted)
      return;
    mismatches[k]++;
    f = frame_at(n - BYPASS_LATENCY);
    if (f >= 0)
      model_wrong[f][k]++;
    if (mismatches[k] <= PRINT_LIMIT)
      $display("MISMATCH cycle %0d instance %0d %s: %s dut %0d model %0d", n, k, place(n), name, seen, wanted);
    count_error();
  endtask

  // Check every pixel-domain output of cycle n
  task automatic check_pixel(int unsigned n);
    int f;
    int unsigned offset;
    int unsigned row;
    int unsigned x;
    bit engine_pixel;

    if (n < COMPARE_FROM)
      return;
    cycles_compared++;

    // Place cycle n in the engine output of a frame
    engine_pixel = 0;
    f = -1;
    if (n >= LATENCY)
      f = frame_at(n - LATENCY);
    if (f >= 0 && !frame_setting[f][0][17]) begin
      offset = n - frame_start[f] - LATENCY;
      row = offset / LINE;
      x = offset % LINE;
      engine_pixel = row < frame_height[f] && x < WIDTH;
    end

    for (int k = 0; k < INSTANCES; k++) begin
      // Compare with the model
      if ({bayer_pixel[k], bayer_valid[k], bayer_line_start[k], bayer_frame_start[k],
           halo_w_out_pixel[k], halo_w_out_valid[k], halo_e_out_pixel[k], halo_e_out_valid[k]}
          !== {model_bayer_pixel[k], model_bayer_valid[k], model_bayer_line_start[k], model_bayer_frame_start[k],
               model_halo_w_out_pixel[k], model_halo_w_out_valid[k], model_halo_e_out_pixel[k], model_halo_e_out_valid[k]}) begin
        compare(k, n, "bayer_pixel", bayer_pixel[k], model_bayer_pixel[k]);
        compare(k, n, "bayer_valid", 10'(bayer_valid[k]), 10'(model_bayer_valid[k]));
        compare(k, n, "bayer_line_start", 10'(bayer_line_start[k]), 10'(model_bayer_line_start[k]));
        compare(k, n, "bayer_frame_start", 10'(bayer_frame_start[k]), 10'(model_bayer_frame_start[k]));
        compare(k, n, "halo_w_out_pixel", halo_w_out_pixel[k], model_halo_w_out_pixel[k]);
        compare(k, n, "halo_w_out_valid", 10'(halo_w_out_valid[k]), 10'(model_halo_w_out_valid[k]));
        compare(k, n, "halo_e_out_pixel", halo_e_out_pixel[k], model_halo_e_out_pixel[k]);
        compare(k, n, "halo_e_out_valid", 10'(halo_e_out_valid[k]), 10'(model_halo_e_out_valid[k]));
      end
      if (model_bayer_valid[k])
        pixels_compared[k]++;

      // Count the beats that cross a seam
      if (k < INSTANCES - 1 && model_halo_e_out_valid[k])
        link_beats++;
      if (k > 0 && model_halo_w_out_valid[k])
        link_beats++;

      // Count seam pixels, and check them against the image where every hypothesis passes the raw pixel
      if (engine_pixel) begin
        if (x < 4 || x >= WIDTH - 4) begin
          seam_pixels++;
          if (x < 4 && k > 0 || x >= WIDTH - 4 && k < INSTANCES - 1)
            interior_seam_pixels++;
          if (bayer_pixel[k] !== model_bayer_pixel[k] || bayer_valid[k] !== 1'b1)
            seam_wrong++;
        end
        if (same_color(frame_setting[f][k], row, x)) begin
          same_checked[f][k]++;
          if (bayer_valid[k] !== 1'b1 || bayer_pixel[k] !== image_pixel(f, row, WIDTH * k + x)) begin
            same_wrong[f][k]++;
            if (same_wrong[f][k] <= 3)
              $display("ERROR cycle %0d instance %0d frame %0d row %0d column %0d: pass-through pixel %0d, raw %0d",
                       n, k, f, row, x, bayer_pixel[k], image_pixel(f, row, WIDTH * k + x));
            count_error();
          end
        end
      end

      // Note the output frame starts
      if (bayer_frame_start[k] === 1'b1) begin
        int g;
        g = frame_at(n - BYPASS_LATENCY);
        if (g < 0) begin
          extra_starts[k]++;
        end else if (output_offset[g][k] == NEVER) begin
          output_offset[g][k] = n - frame_start[g];
          $display("[%0d] instance %0d: output frame start of frame %0d, %0d cycles after its input",
                   n, k, g, output_offset[g][k]);
        end else begin
          extra_starts[k]++;
        end
      end
    end
  endtask

  // Drive the raw inputs of cycle n
  task automatic drive_pixel(int unsigned n);
    int f;
    int unsigned offset;
    int unsigned row;
    int unsigned x;
    int unsigned junk;

    rst_n = n >= POWER_UP_CYCLES;
    junk = hash(n, 31, 32);
    raw_valid = 1'b0;
    raw_line_start = 1'b0;
    raw_frame_start = 1'b0;
    for (int k = 0; k < INSTANCES; k++)
      raw_pixel[k] = 10'(junk >> (10 * k));

    f = frame_at(n);
    if (f < 0)
      return;
    offset = n - frame_start[f];
    row = offset / LINE;
    x = offset % LINE;
    if (row < frame_height[f] && x < WIDTH) begin
      raw_valid = 1'b1;
      raw_line_start = x == 0;
      raw_frame_start = x == 0 && row == 0;
      for (int k = 0; k < INSTANCES; k++)
        raw_pixel[k] = image_pixel(f, row, WIDTH * k + x);
    end

    // Note the frame start and check that every model has a settled configuration
    if (offset == 0) begin
      $display("[%0d] frame %0d starts, %0d rows, %s", n, f, frame_height[f], show_chain(frame_setting[f]));
      for (int k = 0; k < INSTANCES; k++)
        if (model_config_settled[k] !== 1'b1) begin
          $display("ERROR cycle %0d: configuration of instance %0d not settled at the start of frame %0d", n, k, f);
          unsettled_starts++;
          count_error();
        end
    end
  endtask

  always @(posedge clk)
    edges <= edges + 1;

  always @(negedge clk) begin
    int unsigned n;
    n = now();
    if (!stopping) begin
      check_pixel(n);
      drive_pixel(n);
    end
  end

  // Ring host
  typedef struct {
    bit data;
    bit shift;
    bit update;
    real not_before;
  } ring_item_t;

  ring_item_t ring_queue[$];
  bit readback_queue[$];
  int unsigned ring_sent = 0;

  // Compare the ring outputs of ring cycle u and drive its inputs
  always @(negedge ring_clk) begin
    int unsigned u;
    ring_item_t item;
    u = ring_edges + 1;
    item = '{hash(u, 41, 42) % 2 != 0, 0, 0, 0.0};

    if (u >= RING_COMPARE_FROM && !stopping) begin
      ring_cycles_compared++;
      for (int k = 0; k < INSTANCES; k++)
        if ({ring_out_data[k], ring_out_shift[k], ring_out_update[k]}
            !== {model_ring_out_data[k], model_ring_out_shift[k], model_ring_out_update[k]}) begin
          ring_mismatches++;
          if (ring_mismatches <= PRINT_LIMIT)
            $display("MISMATCH ring cycle %0d instance %0d: data shift update dut %b%b%b model %b%b%b", u, k,
                     ring_out_data[k], ring_out_shift[k], ring_out_update[k],
                     model_ring_out_data[k], model_ring_out_shift[k], model_ring_out_update[k]);
          count_error();
        end

      // Read back the bit that leaves the chain
      if (ring_out_shift[INSTANCES - 1] === 1'b1) begin
        readback_bits++;
        if (readback_queue.size() == 0 || ring_out_data[INSTANCES - 1] !== readback_queue.pop_front()) begin
          readback_wrong++;
          if (readback_wrong <= PRINT_LIMIT)
            $display("ERROR ring cycle %0d: read-back bit %0d wrong", u, readback_bits);
          count_error();
        end
      end
    end

    ring_rst_n = u > RING_POWER_UP_CYCLES;
    if (ring_rst_n && ring_queue.size() != 0 && $realtime + 5.0 > ring_queue[0].not_before)
      item = ring_queue.pop_front();
    host_data = item.data;
    host_shift = item.shift;
    host_update = item.update;
    if (item.shift)
      readback_queue.push_back(item.data);
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (host_update) begin
      update_edge = edges;
      update_time = $realtime;
      updates_sampled++;
      $display("[%0d] update sampled by instance 0 at %0.2f ns", edges, $realtime);
    end
  end

  // Shift the chain, east-most bit 17 first, with a few idle ring cycles between bits
  task automatic ring_shift_chain(chain_t chain);
    ring_item_t item;
    for (int k = INSTANCES - 1; k >= 0; k--)
      for (int b = 17; b >= 0; b--) begin
        ring_sent++;
        if (hash(ring_sent, 43, 44) % 9 == 0) begin
          item = '{hash(ring_sent, 45, 46) % 2 != 0, 0, 0, 0.0};
          ring_queue.push_back(item);
        end
        item = '{chain[k][b], 1, 0, 0.0};
        ring_queue.push_back(item);
      end
  endtask

  // Send one update sampled after the given time, and wait until instance 0 takes it
  task automatic ring_update(real not_before);
    ring_item_t item;
    int count;
    count = updates_sampled;
    item = '{0, 0, 1, not_before};
    ring_queue.push_back(item);
    while (updates_sampled == count)
      @(negedge clk);
  endtask

  task automatic ring_wait();
    while (ring_queue.size() != 0)
      @(negedge clk);
  endtask

  task automatic wait_cycle(int unsigned n);
    while (now() < n)
      @(negedge clk);
  endtask

  function automatic real edge_time(int unsigned n);
    return real'(n) - 0.5;
  endfunction

  task automatic plan_frame(int unsigned ls0, int height, chain_t chain);
    frame_start[planned] = ls0;
    frame_height[planned] = height;
    frame_setting[planned] = chain;
    $display("[%0d] frame %0d planned at cycle %0d, %0d rows", now(), planned, ls0, height);
    planned++;
  endtask

  // Main sequence
  initial begin
    chain_t first;
    chain_t second;
    chain_t third;
    chain_t fourth;
    int unsigned ls0;
    int unsigned ready;

    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("guard_ns=%f", guard_ns));
    swap_halo = fault == "halo";
    for (int k = 0; k < INSTANCES; k++) begin
      mismatches[k] = 0;
      pixels_compared[k] = 0;
      extra_starts[k] = 0;
      for (int f = 0; f < FRAMES; f++) begin
        output_offset[f][k] = NEVER;
        same_checked[f][k] = 0;
        same_wrong[f][k] = 0;
        model_wrong[f][k] = 0;
      end
    end
    $display("abutted bench: %0d instances of %0d columns, NUM_HYP %0d, seed %0d, fault %s",
             INSTANCES, WIDTH, NUM_HYP, seed, fault);
    for (int k = 0; k < RING_BITS; k++)
      readback_queue.push_back(1'b0);

    first = make_chain(12, 40, 150, 3, 5, 0);
    second = make_chain(5, 90, 300, 6, 2, 0);
    third = make_chain(7, 8, 9, 1, 7, 1);
    fourth = make_chain(0, 511, 33, 4, 0, 0);

    // Load the first setting after power-up
    wait_cycle(POWER_UP_CYCLES + 10);
    $display("[%0d] ring load, %s", now(), show_chain(first));
    ring_shift_chain(first);
    ring_update(0.0);
    ready = update_edge + LINE + 200;

    // Frame A
    plan_frame(ready, 10, first);
    wait_cycle(frame_start[FRAME_A] + 2 * LINE);
    $display("[%0d] ring shift, %s", now(), show_chain(second));
    ring_shift_chain(second);
    ring_wait();

    // Update just before the guard window ahead of frame B
    ls0 = frame_start[FRAME_A] + (frame_height[FRAME_A] + 6) * LINE + 100;
    ring_update(edge_time(ls0) - LINE - 12.0);
    plan_frame(update_edge + LINE + 4, 8, second);
    before_gap_ns = edge_time(frame_start[FRAME_B]) - update_time;
    $display("[%0d] update %0.2f ns ahead of the frame start of frame %0d", now(), before_gap_ns, FRAME_B);

    // Shift inside the guard window, then update just after the frame start
    wait_cycle(frame_start[FRAME_B] - 2000);
    $display("[%0d] ring shift inside the guard window, %s", now(), show_chain(third));
    ring_shift_chain(third);
    ring_wait();
    if (fault == "guard")
      ring_update(edge_time(frame_start[FRAME_B]) - guard_ns);
    else
      ring_update(edge_time(frame_start[FRAME_B]));
    after_gap_ns = update_time - edge_time(frame_start[FRAME_B]);
    $display("[%0d] update %0.2f ns after the frame start of frame %0d", now(), after_gap_ns, FRAME_B);

    // Frame C in bypass, with a mid-frame update for frame D
    plan_frame(frame_start[FRAME_B] + (frame_height[FRAME_B] + 6) * LINE + 300, 9, third);
    wait_cycle(frame_start[FRAME_C] + 3 * LINE);
    $display("[%0d] ring load in mid-frame, %s", now(), show_chain(fourth));
    ring_shift_chain(fourth);
    ring_update(0.0);

    // Frame D
    plan_frame(frame_start[FRAME_C] + (frame_height[FRAME_C] + 6) * LINE + 300, 12, fourth);
    wait_cycle(frame_start[FRAME_D] + (frame_height[FRAME_D] + 6) * LINE + 200);

    // Push the last setting out of the chain to read it back
    $display("[%0d] ring shift to read back, %s", now(), show_chain(first));
    ring_shift_chain(first);
    ring_wait();
    wait_cycle(now() + 200);
    finish_run();
  end

  // Clocks
  initial
    forever #0.5 clk = ~clk;

  initial begin
    void'($value$plusargs("ring_offset_ns=%f", ring_offset_ns));
    #(ring_offset_ns);
    forever #5 ring_clk = ~ring_clk;
  end

  // Assert both resets once the simulation runs, so that both see a falling edge
  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    #1_000_000;
    $display("ERROR watchdog: the run did not finish within 1 ms");
    $finish;
  end
endmodule
