// Reset pair bench
module reset_pair_tb #(
  parameter int NUM_HYP = 5
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = 2040;
  localparam int RELEASE_EDGE = 128;
  localparam int START_EDGE = RELEASE_EDGE + 40;
  localparam int WINDOW = 64;
  localparam int POWER_UP_CYCLES = 300;
  localparam int RELOADS = 2;
  localparam int DEFAULT_TRIALS = 16;
  localparam realtime LINE_WAIT = 3000.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime KEPT_OFFSET = 12.0;
  localparam realtime RESET_WIDTH = 20.0;
  localparam realtime RING_RELOAD = 35.0;
  localparam realtime TRIAL_TIME = 12000.0;
  localparam realtime FLUSH_WAIT = 20480.0;
  localparam realtime SETTLED_STOP = 400.0;
  localparam realtime PIXEL_HOLD = 1000.0;
  localparam realtime LATE_TRIAL_TIME = 30000.0;
  localparam realtime LATE_POWER_UP_RELEASE = 300.0;
  localparam realtime LATE_POWER_UP_STOP = 1000.0;

  // Configurations: bit 17 is bypass
  localparam logic [17:0] CONFIG_C = 18'h2286c;
  localparam logic [17:0] CONFIG_A = 18'h00014;
  localparam logic [17:0] CONFIG_B = 18'h2f7fe;

  typedef enum int {
    NOT_ACCEPTED,
    ENGINE,
    BYPASS,
    BOTH
  } outcome_t;

  logic clk = 1'b0;
  logic clock_stopped = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = 0;
  realtime ring_stretch = 0.0;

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

  tamworth_rms #(
    .NUM_HYP(NUM_HYP)
  ) dut (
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

  // Clocks, clk held low while stopped
  initial forever #0.5 clk = ~clk & ~clock_stopped;

  // A stretched low phase moves every later ring_clk edge against clk
  initial begin
    #2.37;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
      if (ring_stretch != 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Count clk edges since rst_n rose
  int release_edges = 0;
  always @(posedge clk) begin
    if (!rst_n) release_edges <= 0;
    else release_edges <= release_edges + 1;
  end

  // Ring stream of the host
  typedef struct {
    bit data;
    bit shift;
    bit update;
  } ring_item_t;

  ring_item_t ring_queue[$];
  int update_edges = 0;
  realtime update_time = 0.0;

  task automatic ring_load(logic [17:0] setting);
    ring_item_t item;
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

  // Note the edge that samples each update
  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_update) begin
      update_time = $realtime;
      update_edges++;
    end
  end

  // Row of raw pixels and the outputs that follow it
  int frame_cycle = -1;
  int bayer_first = -1;
  int halo_first = -1;

  always @(negedge clk) begin
    int column;
    int offset;
    offset = cycle - frame_cycle;
    if (frame_cycle >= 0 && offset >= 0 && offset < WINDOW) begin
      if (bayer_valid !== 1'b0 && bayer_first < 0) bayer_first = offset;
      if (halo_w_out_valid !== 1'b0 && halo_first < 0) halo_first = offset;
    end

    // Drop the row once the pixel reset has fallen
    if (!rst_n) frame_cycle = -1;
    column = cycle + 1 - frame_cycle;
    raw_valid = 1'b0;
    raw_line_start = 1'b0;
    raw_frame_start = 1'b0;
    raw_pixel = '0;
    if (frame_cycle >= 0 && column >= 0 && column < WIDTH) begin
      raw_valid = 1'b1;
      raw_pixel = 10'(column * 7 + 100);
      raw_line_start = column == 0;
      raw_frame_start = column == 0;
    end
  end

  function automatic string outcome_name(outcome_t outcome);
    case (outcome)
      ENGINE: return "engine";
      BYPASS: return "bypass";
      BOTH: return "both";
      default: return "not accepted";
    endcase
  endfunction

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  // Wait until the pixel domain takes input again
  task automatic wait_release(realtime ring_release);
    while (release_edges < START_EDGE || $realtime < ring_release + RING_RELOAD + 40.0) @(posedge clk);
  endtask

  // Send one row and see whether the engine or the bypass answers it
  task automatic run_frame(output outcome_t outcome);
    @(negedge clk);
    bayer_first = -1;
    halo_first = -1;
    frame_cycle = cycle + 3;
    wait (cycle >= frame_cycle + WINDOW);
    @(negedge clk);
    if (bayer_first >= 0 && halo_first >= 0) outcome = BOTH;
    else if (bayer_first >= 0) outcome = BYPASS;
    else if (halo_first >= 0) outcome = ENGINE;
    else outcome = NOT_ACCEPTED;
  endtask

  // Pulse rst_n alone and wait for the release
  task automatic pixel_reset();
    rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    wait_release(0.0);
  endtask

  // Move ring_clk against clk by a fraction of a period
  task automatic shift_ring_clock(realtime amount);
    ring_stretch = amount;
    repeat (2) @(posedge ring_clk);
  endtask

  // Load a configuration and wait a line time for it to settle
  task automatic load_and_settle(logic [17:0] setting);
    int edges;
    edges = update_edges;
    ring_load(setting);
    wait (update_edges > edges);
    #(LINE_WAIT);
  endtask

  int trials = DEFAULT_TRIALS;
  int trial_count [4] = '{0, 0, 0, 0};
  int mismatch_count [4] = '{0, 0, 0, 0};
  int failure_count [4] = '{0, 0, 0, 0};
  int bypass_count [4] = '{0, 0, 0, 0};
  bit late_power_up = 1'b0;
  int failed_trials = 0;
  int errors = 0;

  // Record a trial: its first frame and every reload must agree
  task automatic judge(int case_index, int trial, string parameters, outcome_t outcomes[RELOADS + 1],
                       bit kept_required);
    string line;
    bit mismatch;
    bit failure;
    line = outcome_name(outcomes[0]);
    mismatch = 1'b0;
    failure = 1'b0;
    for (int index = 1; index <= RELOADS; index++) begin
      line = {line, ", ", outcome_name(outcomes[index])};
      if (outcomes[index] != outcomes[0]) mismatch = 1'b1;
    end
    for (int index = 0; index <= RELOADS; index++) begin
      if (outcomes[index] != ENGINE && outcomes[index] != BYPASS) failure = 1'b1;
      if (kept_required && outcomes[index] != BYPASS) failure = 1'b1;
    end
    trial_count[case_index]++;
    if (outcomes[0] == BYPASS) bypass_count[case_index]++;
    if (mismatch) mismatch_count[case_index]++;
    if (failure) failure_count[case_index]++;
    if (mismatch || failure) failed_trials++;
    line = {line, mismatch ? string'(": MISMATCH") : string'(": match")};
    if (failure) line = {line, ", FAILED"};
    $display("reset_pair: case %0d trial %0d: %s: %s", case_index + 1, trial, parameters, line);
  endtask

  // Case 1: ring reset shortly after a pixel reset, with C loaded
  task automatic ring_after_pixel(int trial);
    realtime clock_shift;
    realtime ring_phase;
    realtime offset;
    outcome_t loaded;
    outcome_t outcomes[RELOADS + 1];
    string parameters;

    clock_shift = fraction(0.618034 * (trial + 1));
    ring_phase = RING_PERIOD * fraction(0.381966 * (trial + 1) + 0.05);
    offset = trials > 1 ? 25.0 * trial / (trials - 1) : 12.5;
    parameters = $sformatf("ring_clk moved %.3f ns, rst_n falls %.3f ns after a ring_clk edge, ring_rst_n falls %.3f ns after rst_n rises",
                           clock_shift, ring_phase, offset);
    shift_ring_clock(clock_shift);

    // Load C and see it in a frame
    load_and_settle(CONFIG_C);
    run_frame(loaded);
    if (loaded != BYPASS) begin
      $display("reset_pair: case 1 trial %0d: ERROR the frame after loading C is %s, not bypass", trial,
               outcome_name(loaded));
      errors++;
    end

    // Pixel reset, then ring reset after the offset
    @(posedge ring_clk);
    #(ring_phase);
    rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    #(offset);
    ring_rst_n = 1'b0;
    #(RESET_WIDTH);
    ring_rst_n = 1'b1;
    wait_release($realtime);
    run_frame(outcomes[0]);

    // Pixel resets alone reload what the pair left
    for (int index = 1; index <= RELOADS; index++) begin
      pixel_reset();
      run_frame(outcomes[index]);
    end
    pixel_reset();

    // A ring reset that falls more than 12 ns after rst_n rose keeps C
    judge(0, trial, parameters, outcomes, offset > KEPT_OFFSET);
  endtask

  // Case 2: pixel reset against the update of B, then a ring reset
  task automatic pixel_against_update(int trial);
    realtime clock_shift;
    realtime fall_offset;
    realtime ring_offset;
    realtime holding_edge;
    realtime update_edge;
    outcome_t loaded;
    outcome_t outcomes[RELOADS + 1];
    string parameters;
    int edges;

    clock_shift = fraction(0.381966 * (trial + 1));
    fall_offset = trials > 1 ? -10.0 + 30.0 * trial / (trials - 1) : 0.0;
    ring_offset = 0.5 + 17.5 * fraction(0.618034 * (trial + 1) + 0.3);
    parameters = $sformatf("ring_clk moved %.3f ns, rst_n falls %.3f ns from the holding edge, ring_rst_n falls %.3f ns after rst_n rises",
                           clock_shift, fall_offset, ring_offset);
    shift_ring_clock(clock_shift);

    // Apply A in a frame
    load_and_settle(CONFIG_A);
    run_frame(loaded);
    if (loaded != ENGINE) begin
      $display("reset_pair: case 2 trial %0d: ERROR the frame after loading A is %s, not engine", trial,
               outcome_name(loaded));
      errors++;
    end

    // Update to B while that frame runs
    edges = update_edges;
    ring_load(CONFIG_B);
    wait (update_edges > edges);
    update_edge = update_time;

    // The holding register takes the update at the third ring_clk edge after the one that samples it
    holding_edge = update_edge + 3 * RING_PERIOD;
    #(holding_edge + fall_offset - $realtime);
    rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    #(ring_offset);
    ring_rst_n = 1'b0;
    #(RESET_WIDTH);
    ring_rst_n = 1'b1;
    wait_release($realtime);
    if ($realtime < update_edge + LINE_WAIT) #(update_edge + LINE_WAIT - $realtime);
    run_frame(outcomes[0]);

    for (int index = 1; index <= RELOADS; index++) begin
      pixel_reset();
      run_frame(outcomes[index]);
    end
    pixel_reset();

    judge(1, trial, parameters, outcomes, 1'b0);
  endtask

  // Record a trial whose frames must match the outcomes expected
  task automatic judge_expected(int case_index, string trial, string parameters, outcome_t outcomes[2],
                                outcome_t expected[2]);
    string line;
    bit failure;
    line = {outcome_name(outcomes[0]), ", ", outcome_name(outcomes[1])};
    failure = outcomes[0] != expected[0] || outcomes[1] != expected[1];
    trial_count[case_index]++;
    if (outcomes[0] == BYPASS) bypass_count[case_index]++;
    if (failure) begin
      failure_count[case_index]++;
      failed_trials++;
      line = {line, ": FAILED, expected ", outcome_name(expected[0]), ", ", outcome_name(expected[1])};
    end else begin
      line = {line, ": as expected"};
    end
    $display("reset_pair: case %0d trial %s: %s: %s", case_index + 1, trial, parameters, line);
  endtask

  // Start clk, run a frame, then update and run another
  task automatic late_frames(realtime stopped_time, logic [17:0] later_setting, output outcome_t outcomes[2]);
    realtime frame_time;
    int edges;
    #(stopped_time);
    clock_stopped = 1'b0;

    // rst_n rose with clk stopped, so every edge from here on counts after the release
    repeat (START_EDGE) @(posedge clk);
    frame_time = $realtime;
    run_frame(outcomes[0]);

    // Update while that frame runs, then wait out its flush lines
    edges = update_edges;
    ring_load(later_setting);
    wait (update_edges > edges);
    if ($realtime < update_time + LINE_WAIT) #(update_time + LINE_WAIT - $realtime);
    if ($realtime < frame_time + FLUSH_WAIT) #(frame_time + FLUSH_WAIT - $realtime);
    run_frame(outcomes[1]);
    pixel_reset();
  endtask

  // Case 3: reset with clk stopped, then clk started late
  task automatic late_clock(int trial);
    realtime clock_shift;
    realtime ring_phase;
    realtime stop_offset;
    realtime stopped_time;
    bit both;
    bit in_reload;
    outcome_t loaded;
    outcome_t outcomes[2];
    outcome_t expected[2];
    string parameters;

    both = trial % 2 == 1;
    in_reload = trial / 2 % 2 == 1;
    clock_shift = fraction(0.754878 * (trial + 1));
    ring_phase = RING_PERIOD * fraction(0.569840 * (trial + 1) + 0.1);
    stop_offset = in_reload ? 2.0 + 38.0 * fraction(0.430160 * (trial + 1)) : SETTLED_STOP;
    stopped_time = trials > 1 ? 500.0 + 1500.0 * trial / (trials - 1) : 1000.0;
    parameters = $sformatf("ring_clk moved %.3f ns, clk stops %.3f ns after a pixel reset, %s falls %.3f ns after a ring_clk edge, clk starts %.0f ns after the release",
                           clock_shift, stop_offset, both ? string'("rst_n with ring_rst_n") : string'("rst_n alone"), ring_phase,
                           stopped_time);
    shift_ring_clock(clock_shift);

    // Apply C in a frame
    load_and_settle(CONFIG_C);
    run_frame(loaded);
    if (loaded != BYPASS) begin
      $display("reset_pair: case 3 trial %0d: ERROR the frame after loading C is %s, not bypass", trial,
               outcome_name(loaded));
      errors++;
    end

    // Drop the frame and stop clk, in some trials before the reload is over
    rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    #(stop_offset);
    @(negedge clk);
    clock_stopped = 1'b1;

    // Reset with clk stopped
    @(posedge ring_clk);
    #(ring_phase);
    rst_n = 1'b0;
    if (both) ring_rst_n = 1'b0;
    #(RESET_WIDTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Both resets clear C, a pixel reset alone reloads it
    if (both) begin
      expected = '{ENGINE, BYPASS};
      late_frames(stopped_time, CONFIG_B, outcomes);
    end else begin
      expected = '{BYPASS, ENGINE};
      late_frames(stopped_time, CONFIG_A, outcomes);
    end
    judge_expected(2, $sformatf("%0d", trial), parameters, outcomes, expected);
  endtask

  // Case 3 at power-up: both resets low with clk not yet started
  task automatic late_power_up_trial();
    outcome_t outcomes[2];
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(LATE_POWER_UP_RELEASE - 10 * RING_PERIOD);
    rst_n = 1'b1;
    late_frames(LATE_POWER_UP_STOP, CONFIG_B, outcomes);
    judge_expected(2, "power-up", $sformatf("ring_rst_n rises at %.1f ns, rst_n at %.1f ns, clk starts %.0f ns later",
                                            10 * RING_PERIOD + 0.2, LATE_POWER_UP_RELEASE + 0.2, LATE_POWER_UP_STOP),
                   outcomes, '{ENGINE, BYPASS});
  endtask

  // Case 4: update of B staged during a long pixel reset, then a ring reset
  task automatic update_in_pixel_reset(int trial);
    realtime clock_shift;
    realtime ring_phase;
    realtime update_delay;
    realtime ring_offset;
    realtime fall_time;
    realtime update_edge;
    outcome_t loaded;
    outcome_t outcomes[RELOADS + 1];
    string parameters;
    int edges;

    clock_shift = fraction(0.236068 * (trial + 1) + 0.5);
    ring_phase = RING_PERIOD * fraction(0.723607 * (trial + 1));
    update_delay = 500.0 * fraction(0.618034 * (trial + 1) + 0.7);
    ring_offset = trials > 1 ? 12.5 + 27.5 * trial / (trials - 1) : 20.0;
    shift_ring_clock(clock_shift);

    // Apply A in a frame
    load_and_settle(CONFIG_A);
    run_frame(loaded);
    if (loaded != ENGINE) begin
      $display("reset_pair: case 4 trial %0d: ERROR the frame after loading A is %s, not engine", trial,
               outcome_name(loaded));
      errors++;
    end

    // Shift and update B while rst_n is held low
    @(posedge ring_clk);
    #(ring_phase);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(update_delay);
    edges = update_edges;
    ring_load(CONFIG_B);
    wait (update_edges > edges);
    update_edge = update_time;
    #(fall_time + PIXEL_HOLD - $realtime);
    rst_n = 1'b1;

    // Ring reset clear of the 12 ns band
    #(ring_offset);
    ring_rst_n = 1'b0;
    #(RESET_WIDTH);
    ring_rst_n = 1'b1;
    parameters = $sformatf("ring_clk moved %.3f ns, rst_n low %.0f ns from %.3f ns after a ring_clk edge, update of B sampled %.3f ns after rst_n falls, ring_rst_n falls %.3f ns after rst_n rises",
                           clock_shift, PIXEL_HOLD, ring_phase, update_edge - fall_time, ring_offset);
    wait_release($realtime);
    if ($realtime < update_edge + LINE_WAIT) #(update_edge + LINE_WAIT - $realtime);
    run_frame(outcomes[0]);

    for (int index = 1; index <= RELOADS; index++) begin
      pixel_reset();
      run_frame(outcomes[index]);
    end
    pixel_reset();

    judge(3, trial, parameters, outcomes, 1'b1);
  endtask

  initial begin
    outcome_t outcome;
    void'($value$plusargs("trials=%d", trials));
    late_power_up = $test$plusargs("late_clock");
    $display("reset_pair: NUM_HYP %0d, %0d trials per case", NUM_HYP, trials);

    // Power up with both resets low together
    if (late_power_up) begin
      clock_stopped = 1'b1;
      $display("reset_pair: case 3 at power-up, clk stopped until after both resets rise, then B = 18'h%05h updated",
               CONFIG_B);
      late_power_up_trial();
    end else begin
      #0.2;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(10 * RING_PERIOD);
      ring_rst_n = 1'b1;
      wait (cycle >= POWER_UP_CYCLES);
      rst_n = 1'b1;
      wait_release(0.0);
      run_frame(outcome);
      $display("reset_pair: after power-up the frame is %s", outcome_name(outcome));
      if (outcome != ENGINE) begin
        $display("reset_pair: ERROR the default configuration runs the engine, not %s", outcome_name(outcome));
        errors++;
      end
      pixel_reset();
    end

    $display("reset_pair: case 1, C = 18'h%05h loaded, rst_n low %.0f ns, then ring_rst_n low %.0f ns", CONFIG_C,
             RESET_WIDTH, RESET_WIDTH);
    for (int trial = 0; trial < trials; trial++) ring_after_pixel(trial);

    $display("reset_pair: case 2, A = 18'h%05h applied, rst_n against the update of B = 18'h%05h, then ring_rst_n",
             CONFIG_A, CONFIG_B);
    for (int trial = 0; trial < trials; trial++) pixel_against_update(trial);

    $display("reset_pair: case 3, C = 18'h%05h applied, rst_n alone or with ring_rst_n while clk is stopped, then A or B updated",
             CONFIG_C);
    for (int trial = 0; trial < trials; trial++) late_clock(trial);

    $display("reset_pair: case 4, A = 18'h%05h applied, B updated during rst_n, then ring_rst_n", CONFIG_A);
    for (int trial = 0; trial < trials; trial++) update_in_pixel_reset(trial);

    // Verdict
    for (int case_index = 0; case_index < 4; case_index++)
      $display("reset_pair: case %0d: %0d trials, %0d mismatches, %0d other failures, %0d first frames in bypass",
               case_index + 1, trial_count[case_index], mismatch_count[case_index], failure_count[case_index],
               bypass_count[case_index]);
    if (trial_count[0] != trials || trial_count[1] != trials || trials < 1) errors++;
    if (trial_count[2] != trials + int'(late_power_up) || trial_count[3] != trials) errors++;
    if (errors == 0 && failed_trials == 0) $display("reset_pair: PASS");
    else $display("reset_pair: FAIL, %0d of %0d trials failed, %0d other errors", failed_trials,
                  trial_count.sum(), errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    int limit_trials;
    limit_trials = DEFAULT_TRIALS;
    void'($value$plusargs("trials=%d", limit_trials));
    #(20000.0 + 2 * ((3 * TRIAL_TIME + LATE_TRIAL_TIME) * limit_trials + LATE_TRIAL_TIME));
    $display("reset_pair: ERROR watchdog after %.0f ns", $realtime);
    $display("reset_pair: FAIL");
    $finish;
  end
endmodule
