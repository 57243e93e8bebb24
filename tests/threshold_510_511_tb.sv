// Threshold comparison bench
module threshold_510_511_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINE = 2560;
  localparam int WIDTH = 2040;
  localparam int ROWS = 8;
  localparam int LATENCY = 15408;
  localparam int RESET_CYCLES = 300;
  localparam int RING_RESET_CYCLES = 10;
  localparam int FIRST_START = 3000;
  localparam int PIXELS = ROWS * WIDTH;
  localparam int PRINT_LIMIT = 10;

  // Thresholds of the two frames, and whether both must give the horizontal hypothesis
  int first_threshold = 510;
  int second_threshold = 511;
  int horizontal = 1;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = 0;

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [9:0] raw_pixel = '0;
  logic raw_valid = 1'b0;
  logic raw_line_start = 1'b0;
  logic raw_frame_start = 1'b0;
  logic ring_in_data = 1'b0;
  logic ring_in_shift = 1'b0;
  logic ring_in_update = 1'b0;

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

  wire [9:0] model_bayer_pixel;
  wire model_bayer_valid;
  wire model_bayer_line_start;
  wire model_bayer_frame_start;
  wire [9:0] model_halo_w_out_pixel;
  wire model_halo_w_out_valid;
  wire [9:0] model_halo_e_out_pixel;
  wire model_halo_e_out_valid;
  wire model_ring_out_data;
  wire model_ring_out_shift;
  wire model_ring_out_update;
  wire model_config_settled;

  tamworth_rms dut (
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
    .halo_w_in_pixel(10'd0),
    .halo_w_in_valid(1'b0),
    .halo_e_out_pixel(halo_e_out_pixel),
    .halo_e_out_valid(halo_e_out_valid),
    .halo_e_in_pixel(10'd0),
    .halo_e_in_valid(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_update(ring_out_update),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  rms_model model (
    .clk(clk),
    .rst_n(rst_n),
    .raw_pixel(raw_pixel),
    .raw_valid(raw_valid),
    .raw_line_start(raw_line_start),
    .raw_frame_start(raw_frame_start),
    .halo_w_in_pixel(10'd0),
    .halo_w_in_valid(1'b0),
    .halo_e_in_pixel(10'd0),
    .halo_e_in_valid(1'b0),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .bayer_pixel(model_bayer_pixel),
    .bayer_valid(model_bayer_valid),
    .bayer_line_start(model_bayer_line_start),
    .bayer_frame_start(model_bayer_frame_start),
    .halo_w_out_pixel(model_halo_w_out_pixel),
    .halo_w_out_valid(model_halo_w_out_valid),
    .halo_e_out_pixel(model_halo_e_out_pixel),
    .halo_e_out_valid(model_halo_e_out_valid),
    .ring_out_data(model_ring_out_data),
    .ring_out_shift(model_ring_out_shift),
    .ring_out_update(model_ring_out_update),
    .config_settled(model_config_settled)
  );

  // Scene
  function automatic int unsigned mix(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Both frames carry the same scene. Blocks of 8 columns mix full-swing noise, which drives the
  // chroma to -128 and 127, with noise, flat areas, edges and stripes.
  function automatic logic [9:0] scene(int row, int x);
    int unsigned shape;
    int unsigned noise;
    int unsigned level;
    int value;
    shape = mix(x / 8 + 1000);
    noise = mix(row * 4096 + x + 77);
    level = (shape >> 8) % 1024;
    case (shape % 6)
      0: value = noise[0] ? 1023 : 0;
      1: value = noise % 1024;
      2: value = level;
      3: value = (x % 8 < (shape >> 20) % 8) ? level : 1023 - level;
      4: value = ((row + x / 4) & 1) != 0 ? 1023 : level;
      default: value = (((row + x) >> 1) & 1) != 0 ? level : 0;
    endcase
    return value[9:0];
  endfunction

  // Ring stream of the host
  typedef struct {
    bit data;
    bit shift;
    bit update;
  } ring_item_t;

  ring_item_t ring_queue[$];

  task automatic ring_load(int threshold);
    logic [17:0] setting;
    ring_item_t item;
    // Mirror both halos, so that the halo inputs are unused, with row phase 1 and column phase 6
    setting = {1'b0, 1'b1, 1'b1, 3'd6, 3'd1, threshold[8:0]};
    $display("threshold: [%0d] ring load, threshold %0d", cycle, threshold);
    for (int bit_index = 17; bit_index >= 0; bit_index--) begin
      item = '{setting[bit_index], 1'b1, 1'b0};
      ring_queue.push_back(item);
    end
    item = '{1'b0, 1'b0, 1'b1};
    ring_queue.push_back(item);
  endtask

  always @(negedge ring_clk) begin
    ring_item_t item;
    item = '{1'b0, 1'b0, 1'b0};
    if (ring_rst_n && ring_queue.size() != 0) item = ring_queue.pop_front();
    ring_in_data = item.data;
    ring_in_shift = item.shift;
    ring_in_update = item.update;
  end

  // Frames and results
  int frame_start [2];
  logic [9:0] kept [2][PIXELS];
  int kept_count [2] = '{0, 0};
  int not_horizontal [2] = '{0, 0};
  int mismatches = 0;
  int errors = 0;

  // Drive the raw input of cycle n
  task automatic drive(int n);
    int offset;
    int row;
    int x;
    raw_valid = 1'b0;
    raw_line_start = 1'b0;
    raw_frame_start = 1'b0;
    raw_pixel = '0;
    for (int frame = 0; frame < 2; frame++) begin
      offset = n - frame_start[frame];
      if (offset >= 0 && offset < ROWS * LINE) begin
        row = offset / LINE;
        x = offset % LINE;
        if (x < WIDTH) begin
          raw_valid = 1'b1;
          raw_pixel = scene(row, x);
          raw_line_start = x == 0;
          raw_frame_start = x == 0 && row == 0;
          if (raw_frame_start && model_config_settled !== 1'b1) begin
            $display("threshold: ERROR configuration not settled at the frame start in cycle %0d", n);
            errors++;
          end
        end
      end
    end
  endtask

  // Check the outputs of cycle n and keep the engine pixels
  task automatic check(int n);
    int frame;
    int offset;
    int row;
    int x;
    int wanted;
    if ({bayer_pixel, bayer_valid, bayer_line_start, bayer_frame_start}
        !== {model_bayer_pixel, model_bayer_valid, model_bayer_line_start, model_bayer_frame_start}) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT)
        $display("threshold: MISMATCH cycle %0d: dut %0d/%0b model %0d/%0b", n, bayer_pixel, bayer_valid,
                 model_bayer_pixel, model_bayer_valid);
    end
    if (model_bayer_valid !== 1'b1) return;
    frame = n >= frame_start[1] + LATENCY ? 1 : 0;
    offset = n - frame_start[frame] - LATENCY;
    row = offset / LINE;
    x = offset % LINE;
    if (offset < 0 || row >= ROWS || x >= WIDTH) begin
      $display("threshold: ERROR output in cycle %0d outside both frames", n);
      errors++;
      return;
    end
    kept[frame][row * WIDTH + x] = bayer_pixel;
    kept_count[frame]++;

    // Row c is kept in the model's slot c mod 4 until row c+4 is reconstructed
    wanted = model.bayer_value[row % 4][0][x];
    if (int'(bayer_pixel) != wanted) begin
      not_horizontal[frame]++;
      if (horizontal != 0 && not_horizontal[frame] <= PRINT_LIMIT)
        $display("threshold: frame %0d row %0d column %0d is %0d, the horizontal hypothesis gives %0d",
                 frame, row, x, bayer_pixel, wanted);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (cycle >= 20) check(cycle + 1);
    drive(cycle + 1);
    rst_n = cycle + 1 >= RESET_CYCLES;
  end

  initial forever #0.5 clk = ~clk;

  initial begin
    #2.37;
    forever #5 ring_clk = ~ring_clk;
  end

  // Assert both resets once the simulation runs, so that both see a falling edge
  initial begin
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
  end

  initial begin
    int differences;
    int first_difference;
    void'($value$plusargs("first=%d", first_threshold));
    void'($value$plusargs("second=%d", second_threshold));
    void'($value$plusargs("horizontal=%d", horizontal));
    frame_start[0] = FIRST_START;
    frame_start[1] = FIRST_START + (ROWS + 6) * LINE;
    $display("threshold: frames of %0d rows at thresholds %0d and %0d, starting in cycles %0d and %0d",
             ROWS, first_threshold, second_threshold, frame_start[0], frame_start[1]);

    // Load the first threshold, and the second one during the first frame
    wait (cycle >= RESET_CYCLES + 200);
    ring_load(first_threshold);
    wait (cycle >= frame_start[0] + 300);
    ring_load(second_threshold);
    wait (cycle >= frame_start[1] + LATENCY + ROWS * LINE + 100);

    // Compare the two frames pixel by pixel
    differences = 0;
    first_difference = -1;
    for (int index = 0; index < PIXELS; index++) begin
      if (kept[0][index] != kept[1][index]) begin
        differences++;
        if (first_difference < 0) first_difference = index;
      end
    end
    $display("threshold: %0d and %0d pixels out of %0d each, %0d dut and model mismatches",
             kept_count[0], kept_count[1], PIXELS, mismatches);
    $display("threshold: threshold %0d against %0d: %0d of %0d pixels differ", first_threshold, second_threshold,
             differences, PIXELS);
    if (first_difference >= 0)
      $display("threshold: first difference at row %0d column %0d: %0d against %0d", first_difference / WIDTH,
               first_difference % WIDTH, kept[0][first_difference], kept[1][first_difference]);
    $display("threshold: pixels other than the horizontal hypothesis: %0d at %0d, %0d at %0d",
             not_horizontal[0], first_threshold, not_horizontal[1], second_threshold);

    if (kept_count[0] != PIXELS || kept_count[1] != PIXELS) errors++;
    if (mismatches != 0) errors++;
    if (differences != 0) errors++;
    if (horizontal != 0 && not_horizontal[0] + not_horizontal[1] != 0) errors++;
    $display("threshold: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(1.0 * (FIRST_START + (ROWS + 6) * LINE + LATENCY + ROWS * LINE + 10000));
    $display("threshold: ERROR watchdog");
    $display("threshold: FAIL");
    $finish;
  end
endmodule
