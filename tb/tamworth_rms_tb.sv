// Tamworth-RMS testbench
module tamworth_rms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The model must run with the design's own hypothesis count
  parameter int NUM_HYP = 5;

  localparam int unsigned LINE = 2560;
  localparam int unsigned WIDTH = 2040;
  localparam int unsigned LATENCY = 15408;
  localparam int unsigned PIXEL_ACCEPT_EDGE = 128;
  localparam int unsigned RING_ACCEPT_EDGE = 3;
  localparam int unsigned POWER_UP_CYCLES = 300;
  localparam int unsigned RING_POWER_UP_CYCLES = 10;
  localparam int unsigned NEVER = 32'hffff_ffff;
  localparam int unsigned WATCHDOG_CYCLES = 2_000_000;
  localparam int PRINT_LIMIT = 12;
  localparam int ERROR_LIMIT = 60;

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  int half = 1;
  real period_ns = 1.0;
  real ring_phase_ns;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int unsigned cycle = 0;
  int unsigned ring_cycle = 0;

  // Design inputs
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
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

  // Model outputs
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
    .halo_w_in_pixel(halo_w_in_pixel),
    .halo_w_in_valid(halo_w_in_valid),
    .halo_e_out_pixel(halo_e_out_pixel),
    .halo_e_out_valid(halo_e_out_valid),
    .halo_e_in_pixel(halo_e_in_pixel),
    .halo_e_in_valid(halo_e_in_valid),
    .ring_in_data(ring_in_data),
    .ring_in_shift(ring_in_shift),
    .ring_in_update(ring_in_update),
    .ring_out_data(ring_out_data),
    .ring_out_shift(ring_out_shift),
    .ring_out_update(ring_out_update),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rms_model #(.NUM_HYP(NUM_HYP)) model (
    .clk(clk),
    .rst_n(rst_n),
    .raw_pixel(raw_pixel),
    .raw_valid(raw_valid),
    .raw_line_start(raw_line_start),
    .raw_frame_start(raw_frame_start),
    .halo_w_in_pixel(halo_w_in_pixel),
    .halo_w_in_valid(halo_w_in_valid),
    .halo_e_in_pixel(halo_e_in_pixel),
    .halo_e_in_valid(halo_e_in_valid),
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

  function automatic int unsigned level(int unsigned h);
    case (h % 4)
      0: return 0;
      1: return 1023;
      default: return (h >> 2) % 1024;
    endcase
  endfunction

  // Raw image, own columns -4 to 2043 of every frame
  function automatic logic [9:0] pixel_value(int unsigned frame, int unsigned row, int x);
    int unsigned column;
    int unsigned u;
    int unsigned shape;
    int unsigned a;
    int unsigned b;
    int unsigned edge_at;
    int unsigned period;
    int unsigned noise;
    int value;
    column = x + 8;
    u = column % 40;
    shape = hash(frame, column / 40, 1);
    a = level(shape >> 4);
    b = level(shape >> 13);
    edge_at = (shape >> 22) % 40;
    period = 2 + (shape >> 26) % 7;
    noise = hash(frame * 4096 + row, column, 2);
    case (shape % 14)
      0: value = a;
      1: value = (u < edge_at) ? a : b;
      2: value = (row < edge_at % 16) ? a : b;
      3: value = (u + row < edge_at + 4) ? a : b;
      4: value = (u + 16 < edge_at + row + 8) ? a : b;
      5: value = noise % 1024;
      6: value = (((row >> 2) ^ (column >> 2)) & 1) != 0 ? a : b;
      7: value = ((row ^ column) & 1) != 0 ? 1023 : 0;
      8: value = (u * 23 + row * 41 + a) % 1024;
      9: value = a + (noise % 33) - 16;
      10: value = (row % period) * 2 < period ? a : b;
      11: value = (column % period) * 2 < period ? a : b;
      12: value = ((column + row) % period) * 2 < period ? a : b;
      default: value = ((column + 64 - row) % period) * 2 < period ? a : b;
    endcase
    if (noise % 211 == 0) value = ((noise >> 8) & 1) != 0 ? 1023 : 0;
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    return value[9:0];
  endfunction

  function automatic logic [17:0] make_config(int threshold, int row_phase, int column_phase,
                                              bit west_mirror, bit east_mirror, bit bypass);
    return {bypass, east_mirror, west_mirror, column_phase[2:0], row_phase[2:0], threshold[8:0]};
  endfunction

  function automatic string show_config(logic [17:0] value);
    return $sformatf("threshold %0d ro %0d co %0d west_mirror %0d east_mirror %0d bypass %0d",
                     value[8:0], value[11:9], value[14:12], value[15], value[16], value[17]);
  endfunction

  // Errors
  int errors = 0;
  int model_mismatches = 0;
  int spec_mismatches = 0;

  bit stopping = 0;

  task automatic stop_on_errors();
    if (errors >= ERROR_LIMIT && !stopping) begin
      stopping = 1;
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic report(string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ERROR %s", message);
    stop_on_errors();
  endtask

  // Readout streams
  typedef struct {
    int unsigned ls0;
    int height;
    int unsigned id;
    int miss_west;
    int miss_east;
    int full_miss_row;
    bit west_mirror;
    bit east_mirror;
  } stream_t;

  stream_t pending[$];
  stream_t current;
  bit streaming = 0;
  bit stream_known = 0;
  int unsigned stream_count = 0;
  int unsigned spurious[$];
  bit stray_inputs = 0;
  int miss_west_percent = 0;
  int miss_east_percent = 0;

  // Pixel reset window, as cycles with rst_n low
  int unsigned reset_from = 0;
  int unsigned reset_until = POWER_UP_CYCLES;

  // Frames as the specification accepts them
  typedef struct {
    int unsigned id;
    int unsigned ls0;
    int rows;
    logic [17:0] settings;
    bit dropped;
    int unsigned drop_cycle;
  } frame_t;

  frame_t frames[$];
  bit in_frame = 0;
  int unsigned busy_until = 0;
  int unsigned pixel_edges = 0;
  bit bypass_mode = 0;
  logic [12:0] raw_history [8] = '{default: '0};
  bit pass_history [8] = '{default: 0};

  // Host view of the ring
  typedef struct {
    bit reset;
    bit data;
    bit shift;
    bit update;
  } ring_item_t;

  ring_item_t ring_queue[$];
  int unsigned ring_bits_sent = 0;
  logic [17:0] host_config = '0;
  int unsigned last_update_cycle = 0;
  bit update_seen = 0;
  int updates = 0;

  // Bench plan
  int unsigned ready_from = 0;
  int unsigned next_free = 0;
  int expected_frames = 0;
  int unsigned compare_from = 20;

  // Figures
  int unsigned latency_max = 0;
  int unsigned rate_min = NEVER;
  int unsigned output_pixels = 0;
  int unsigned output_rows = 0;
  int out_frame = -1;
  int out_row = 0;
  int out_column = 0;
  int unsigned row_first = 0;
  int unsigned row_last = 0;
  int unsigned row_count = 0;

  function automatic int unsigned now();
    return cycle + 1;
  endfunction

  // Frame whose output window holds cycle n
  function automatic int output_frame(int unsigned n);
    for (int i = frames.size() - 1; i >= 0; i--)
      if (frames[i].ls0 + LATENCY <= n) return i;
    return -1;
  endfunction

  function automatic int input_frame(int unsigned n);
    for (int i = frames.size() - 1; i >= 0; i--)
      if (frames[i].ls0 <= n) return i;
    return -1;
  endfunction

  // Describe where cycle n falls: 0 for the Bayer output, 1 for the halo outputs, 2 for the ring
  function automatic string place(int unsigned n, int kind);
    int index;
    int unsigned delay;
    int unsigned offset;
    if (kind == 2) return $sformatf("ring cycle %0d", ring_cycle + 1);
    delay = kind == 0 ? LATENCY : 0;
    index = kind == 0 ? output_frame(n) : input_frame(n);
    if (index < 0) return "outside frames";
    offset = n - frames[index].ls0 - delay;
    return $sformatf("frame %0d row %0d column %0d", index, offset / LINE, offset % LINE);
  endfunction

  function automatic bit same_color(logic [17:0] settings, int unsigned row, int unsigned x);
    int unsigned r;
    int unsigned c;
    r = row + settings[11:9];
    c = x + settings[14:12];
    return (r % 2 == (r % 8) / 4) && (c % 2 == (c % 8) / 4);
  endfunction

  function automatic bit beat_missing(stream_t s, int row, int beat, int side, int percent);
    if (row == s.full_miss_row) return 1;
    return hash(s.id * 64 + row, beat + 4 * side, 3) % 100 < percent;
  endfunction

  // Drive the raw and halo inputs of cycle n
  task automatic drive_pixel(int unsigned n);
    logic [9:0] pixel;
    logic valid;
    logic line_start;
    logic frame_start;
    logic [9:0] west_pixel;
    logic west_valid;
    logic [9:0] east_pixel;
    logic east_valid;
    int unsigned stray;
    bit row_slot;

    stray = hash(n, 11, 4);
    pixel = stray_inputs ? stray[9:0] : '0;
    valid = 0;
    line_start = 0;
    frame_start = 0;
    west_pixel = stray_inputs ? stray[19:10] : '0;
    east_pixel = stray_inputs ? stray[29:20] : '0;
    west_valid = stray_inputs && stray[31:26] == 0;
    east_valid = stray_inputs && stray[31:26] == 1;
    row_slot = 0;

    if (pending.size() != 0 && pending[0].ls0 == n) begin
      current = pending.pop_front();
      streaming = 1;
      stream_known = 1;
    end

    // Drive stray halo beats in the slots of the flush lines, which must be ignored
    if (stray_inputs && stream_known && !streaming) begin
      int unsigned position;
      position = (n - current.ls0) % LINE;
      if (position >= 3 && position <= 6) east_valid = 1;
      if (position >= 2039 && position <= 2042) west_valid = 1;
    end

    if (streaming) begin
      int unsigned offset;
      int row;
      int position;
      offset = n - current.ls0;
      row = offset / LINE;
      position = offset % LINE;
      if (row < current.height) begin
        row_slot = position < WIDTH;
        if (position < WIDTH) begin
          valid = 1;
          pixel = pixel_value(current.id, row, position);
          line_start = position == 0;
          frame_start = position == 0 && row == 0;
        end
        if (position >= 3 && position <= 6) begin
          east_valid = current.east_mirror || !beat_missing(current, row, position - 3, 1, current.miss_east);
          east_pixel = current.east_mirror ? stray[29:20] : pixel_value(current.id, row, WIDTH + position - 3);
          if (!east_valid) east_pixel = stray_inputs ? stray[29:20] : '0;
        end
        if (position >= 2039 && position <= 2042) begin
          west_valid = current.west_mirror || !beat_missing(current, row, position - 2039, 0, current.miss_west);
          west_pixel = current.west_mirror ? stray[19:10] : pixel_value(current.id, row, position - 2043);
          if (!west_valid) west_pixel = stray_inputs ? stray[19:10] : '0;
        end
      end else begin
        streaming = 0;
      end
    end

    // Pass stray pixels while bypassed, but never a frame start, nor a line start in a line slot
    if (stray_inputs && bypass_mode && !row_slot && stray[3:0] < 5) begin
      valid = 1;
      line_start = stray[7:4] == 0 && (n - current.ls0) % LINE != 0;
    end

    if (spurious.size() != 0 && spurious[0] == n) begin
      void'(spurious.pop_front());
      valid = 1;
      line_start = 1;
      frame_start = 1;
    end

    rst_n = !(n >= reset_from && n < reset_until);
    raw_pixel = pixel;
    raw_valid = valid;
    raw_line_start = line_start;
    raw_frame_start = frame_start;
    halo_w_in_pixel = west_pixel;
    halo_w_in_valid = west_valid;
    halo_e_in_pixel = east_pixel;
    halo_e_in_valid = east_valid;
  endtask

  // Follow the frame rules on the inputs of cycle n
  task automatic track_pixel(int unsigned n);
    if (!rst_n) begin
      pixel_edges = 0;
      busy_until = 0;
      bypass_mode = 0;
      in_frame = 0;
      if (frames.size() != 0 && !frames[$].dropped) begin
        frames[$].dropped = 1;
        frames[$].drop_cycle = n;
      end
    end else begin
      if (pixel_edges != NEVER) pixel_edges++;
      if (raw_frame_start && raw_line_start && raw_valid && pixel_edges >= PIXEL_ACCEPT_EDGE && !in_frame && n >= busy_until) begin
        frame_t frame;
        if (!(current.ls0 == n && streaming)) report($sformatf("bench: a stray frame start is accepted in cycle %0d", n));
        frame.id = current.id;
        frame.ls0 = n;
        frame.rows = 1;
        frame.settings = host_config;
        frame.dropped = 0;
        frame.drop_cycle = NEVER;
        frames.push_back(frame);
        in_frame = 1;
        busy_until = NEVER;
        bypass_mode = host_config[17];
        $display("[%0d] frame %0d accepted, %s", n, frames.size() - 1, show_config(host_config));
        if (model_config_settled !== 1'b1)
          report($sformatf("bench: configuration not settled at the frame start in cycle %0d", n));
        if (update_seen && n - last_update_cycle <= LINE)
          report($sformatf("bench: update in cycle %0d is within a line time of the frame start in cycle %0d", last_update_cycle, n));
      end else if (in_frame && (n - frames[$].ls0) % LINE == 0 && (n - frames[$].ls0) / LINE == frames[$].rows) begin
        if (raw_line_start) begin
          frames[$].rows++;
        end else begin
          in_frame = 0;
          busy_until = n + 6 * LINE;
        end
      end
    end
    raw_history[n % 8] = {raw_valid, raw_line_start, raw_frame_start, raw_valid ? raw_pixel : 10'd0};
    pass_history[n % 8] = rst_n && bypass_mode;
  endtask

  task automatic compare(int unsigned n, string name, int unsigned seen, int unsigned wanted, int kind);
    if (seen != wanted) begin
      model_mismatches++;
      if (model_mismatches <= PRINT_LIMIT)
        $display("MISMATCH cycle %0d %s: %s dut %0d model %0d", n, place(n, kind), name, seen, wanted);
      errors++;
      stop_on_errors();
    end
  endtask

  task automatic expect_port(int unsigned n, string name, int unsigned seen, int unsigned wanted, int kind);
    if (seen != wanted) begin
      spec_mismatches++;
      if (spec_mismatches <= PRINT_LIMIT)
        $display("ERROR cycle %0d %s: %s is %0d, the specification gives %0d", n, place(n, kind), name, seen, wanted);
      errors++;
      stop_on_errors();
    end
  endtask

  // Check every pixel-domain output of cycle n
  task automatic check_pixel(int unsigned n);
    int index;
    logic expect_valid;
    logic expect_line;
    logic expect_frame;
    logic [9:0] expect_pixel;
    bit pixel_known;
    logic [12:0] raw;

    if (n < compare_from) return;
    index = output_frame(n);

    // Compare with the model
    if ({bayer_pixel, bayer_valid, bayer_line_start, bayer_frame_start,
         halo_w_out_pixel, halo_w_out_valid, halo_e_out_pixel, halo_e_out_valid}
        !== {model_bayer_pixel, model_bayer_valid, model_bayer_line_start, model_bayer_frame_start,
             model_halo_w_out_pixel, model_halo_w_out_valid, model_halo_e_out_pixel, model_halo_e_out_valid}) begin
      compare(n, "bayer_pixel", bayer_pixel, model_bayer_pixel, 0);
      compare(n, "bayer_valid", bayer_valid, model_bayer_valid, 0);
      compare(n, "bayer_line_start", bayer_line_start, model_bayer_line_start, 0);
      compare(n, "bayer_frame_start", bayer_frame_start, model_bayer_frame_start, 0);
      compare(n, "halo_w_out_pixel", halo_w_out_pixel, model_halo_w_out_pixel, 1);
      compare(n, "halo_w_out_valid", halo_w_out_valid, model_halo_w_out_valid, 1);
      compare(n, "halo_e_out_pixel", halo_e_out_pixel, model_halo_e_out_pixel, 1);
      compare(n, "halo_e_out_valid", halo_e_out_valid, model_halo_e_out_valid, 1);
    end

    // Bayer output from the frame rules
    expect_valid = 0;
    expect_line = 0;
    expect_frame = 0;
    expect_pixel = 0;
    pixel_known = 1;
    raw = raw_history[(n - 4) % 8];
    if (rst_n && pass_history[(n - 4) % 8]) begin
      {expect_valid, expect_line, expect_frame, expect_pixel} = raw;
    end else if (rst_n && index >= 0 && !frames[index].settings[17]) begin
      int unsigned offset;
      int unsigned row;
      int unsigned x;
      offset = n - frames[index].ls0 - LATENCY;
      row = offset / LINE;
      x = offset % LINE;
      if (row < frames[index].rows && x < WIDTH && n < frames[index].drop_cycle) begin
        expect_valid = 1;
        expect_line = x == 0;
        expect_frame = x == 0 && row == 0;
        pixel_known = same_color(frames[index].settings, row, x);
        expect_pixel = pixel_value(frames[index].id, row, x);
      end
    end
    if ({bayer_valid, bayer_line_start, bayer_frame_start} != {expect_valid, expect_line, expect_frame}
        || pixel_known && bayer_pixel != expect_pixel) begin
      expect_port(n, "bayer_valid", bayer_valid, expect_valid, 0);
      expect_port(n, "bayer_line_start", bayer_line_start, expect_line, 0);
      expect_port(n, "bayer_frame_start", bayer_frame_start, expect_frame, 0);
      if (pixel_known) expect_port(n, "bayer_pixel", bayer_pixel, expect_pixel, 0);
    end

    // Halo outputs carry own columns 0-3 and 2036-2039 three cycles after they arrive
    index = input_frame(n);
    begin
      logic [9:0] west_pixel;
      logic west_valid;
      logic [9:0] east_pixel;
      logic east_valid;
      west_pixel = 0;
      west_valid = 0;
      east_pixel = 0;
      east_valid = 0;
      if (rst_n && index >= 0 && !frames[index].settings[17] && n < frames[index].drop_cycle) begin
        int unsigned offset;
        int unsigned row;
        int unsigned position;
        offset = n - frames[index].ls0;
        row = offset / LINE;
        position = offset % LINE;
        if (row < frames[index].rows) begin
          if (position >= 3 && position <= 6) begin
            west_valid = 1;
            west_pixel = pixel_value(frames[index].id, row, position - 3);
          end
          if (position >= 2039 && position <= 2042) begin
            east_valid = 1;
            east_pixel = pixel_value(frames[index].id, row, position - 3);
          end
        end
      end
      if ({halo_w_out_valid, halo_w_out_pixel, halo_e_out_valid, halo_e_out_pixel}
          != {west_valid, west_pixel, east_valid, east_pixel}) begin
        expect_port(n, "halo_w_out_valid", halo_w_out_valid, west_valid, 1);
        expect_port(n, "halo_w_out_pixel", halo_w_out_pixel, west_pixel, 1);
        expect_port(n, "halo_e_out_valid", halo_e_out_valid, east_valid, 1);
        expect_port(n, "halo_e_out_pixel", halo_e_out_pixel, east_pixel, 1);
      end
    end
  endtask

  // Measure latency and rate of engine rows
  task automatic close_row();
    if (row_count != 0) begin
      int unsigned rate;
      rate = row_count * 1000 / (row_last - row_first + 1);
      if (rate < rate_min) rate_min = rate;
      output_rows++;
    end
    row_count = 0;
  endtask

  task automatic measure(int unsigned n);
    if (n < compare_from || !bayer_valid || pass_history[(n - 4) % 8]) return;
    if (bayer_frame_start) begin
      close_row();
      out_frame = output_frame(n);
      out_row = 0;
      out_column = 0;
      row_first = n;
    end else if (bayer_line_start) begin
      close_row();
      out_row++;
      out_column = 0;
      row_first = n;
    end else begin
      out_column++;
    end
    if (out_frame >= 0) begin
      int unsigned latency;
      latency = n - (frames[out_frame].ls0 + out_row * LINE + out_column);
      if (latency > latency_max) latency_max = latency;
    end
    row_last = n;
    row_count++;
    output_pixels++;
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    int unsigned n;
    n = cycle + 1;
    check_pixel(n);
    measure(n);
    drive_pixel(n);
    track_pixel(n);
  end

  // Ring pipeline as the interface specification gives it
  int unsigned ring_edges = 0;
  bit ring_entry_data = 0;
  bit ring_entry_shift = 0;
  bit ring_entry_update = 0;
  logic [17:0] ring_register = '0;
  bit ring_exit_data = 0;
  bit ring_exit_shift = 0;
  bit ring_exit_update = 0;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  always @(negedge ring_clk) begin
    int unsigned u;
    ring_item_t item;
    u = ring_cycle + 1;
    item = '{0, u % 3 == 0, 0, 0};
    if (u <= RING_POWER_UP_CYCLES) item.reset = 1;
    else if (ring_queue.size() != 0) item = ring_queue.pop_front();

    // Check the outputs of ring cycle u
    if (u >= 4) begin
      if ({ring_out_data, ring_out_shift, ring_out_update} !== {model_ring_out_data, model_ring_out_shift, model_ring_out_update}) begin
        compare(now(), "ring_out_data", ring_out_data, model_ring_out_data, 2);
        compare(now(), "ring_out_shift", ring_out_shift, model_ring_out_shift, 2);
        compare(now(), "ring_out_update", ring_out_update, model_ring_out_update, 2);
      end
      expect_port(now(), "ring_out_shift", ring_out_shift, ring_exit_shift, 2);
      expect_port(now(), "ring_out_update", ring_out_update, ring_exit_update, 2);
      if (ring_exit_shift) expect_port(now(), "ring_out_data", ring_out_data, ring_exit_data, 2);
    end

    // Drive the inputs of ring cycle u
    ring_rst_n = !item.reset;
    ring_in_data = item.data;
    ring_in_shift = item.shift;
    ring_in_update = item.update;

    // Step the pipeline through edge u
    if (item.reset) begin
      ring_edges = 0;
      {ring_entry_data, ring_entry_shift, ring_entry_update} = '0;
      {ring_exit_data, ring_exit_shift, ring_exit_update} = '0;
      ring_register = '0;
      if (!rst_n) host_config = '0;
    end else begin
      logic [17:0] previous;
      ring_edges++;
      previous = ring_register;
      ring_exit_data = previous[17];
      ring_exit_shift = ring_entry_shift;
      ring_exit_update = ring_entry_update;
      if (ring_entry_shift) ring_register = {previous[16:0], ring_entry_data};
      if (ring_entry_update) begin
        host_config = previous;
        last_update_cycle = now();
        update_seen = 1;
        updates++;
      end
      ring_entry_data = ring_edges >= RING_ACCEPT_EDGE && item.data;
      ring_entry_shift = ring_edges >= RING_ACCEPT_EDGE && item.shift;
      ring_entry_update = ring_edges >= RING_ACCEPT_EDGE && item.update;
    end
  end

  // Host tasks
  task automatic wait_cycle(int unsigned n);
    while (now() < n) @(negedge clk);
  endtask

  task automatic ring_push(bit reset, bit data, bit shift, bit update);
    ring_item_t item;
    item = '{reset, data, shift, update};
    ring_queue.push_back(item);
  endtask

  // Idle cycles carry random data, which the ring must ignore without a shift strobe
  task automatic ring_idle(int count);
    repeat (count) begin
      ring_push(0, hash(ring_bits_sent, 80, 5) & 1, 0, 0);
      ring_bits_sent++;
    end
  endtask

  task automatic ring_reset(int count);
    repeat (count) ring_push(1, 0, 0, 0);
  endtask

  task automatic ring_shift_config(logic [17:0] value, int others, bit gaps);
    for (int i = 0; i < others + 18; i++) begin
      bit data;
      data = i < others ? hash(ring_bits_sent, 77, 5) & 1 : value[others + 17 - i];
      ring_bits_sent++;
      if (gaps && hash(ring_bits_sent, 78, 5) % 8 == 0) ring_idle(1 + hash(ring_bits_sent, 79, 5) % 3);
      ring_push(0, data, 1, 0);
    end
  endtask

  task automatic ring_wait();
    while (ring_queue.size() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  task automatic ring_load(logic [17:0] value, bit gaps);
    $display("[%0d] ring load, %s", now(), show_config(value));
    ring_shift_config(value, 126, gaps);
    ring_push(0, 0, 0, 1);
    ring_wait();
  endtask

  task automatic power_up();
    $display("[%0d] power-up reset", now());
    reset_from = 0;
    reset_until = POWER_UP_CYCLES;
    ready_from = reset_until + PIXEL_ACCEPT_EDGE - 1;
    next_free = ready_from;
    ring_idle(2);
  endtask

  task automatic pixel_reset(int unsigned at, int length);
    reset_from = at;
    reset_until = at + length;
    ready_from = reset_until + PIXEL_ACCEPT_EDGE - 1;
    next_free = ready_from;
    $display("[%0d] pixel reset for %0d cycles, first frame start taken in cycle %0d", at, length, ready_from);
  endtask

  // Launch a readout stream; at 0 takes the next slot that the rules allow
  task automatic start_frame(int height, int unsigned at, output int unsigned ls0);
    stream_t s;
    ls0 = at != 0 ? at : next_free;
    if (ls0 < now() + 2) ls0 = now() + 2;
    if (update_seen && ls0 <= last_update_cycle + LINE + 16) ls0 = last_update_cycle + LINE + 17;
    s.ls0 = ls0;
    s.height = height;
    s.id = stream_count++;
    s.miss_west = miss_west_percent;
    s.miss_east = miss_east_percent;
    s.full_miss_row = miss_west_percent + miss_east_percent != 0 ? s.id % height : -1;
    s.west_mirror = host_config[15];
    s.east_mirror = host_config[16];
    pending.push_back(s);
    expected_frames++;
    next_free = ls0 + (height + 6) * LINE;
    wait_cycle(ls0);
  endtask

  task automatic finish_run();
    wait_cycle(next_free + 100);
    close_row();
    $display("FIGURE cycles %0d", now());
    $display("%0d frames accepted of %0d planned, %0d engine rows and %0d pixels out, %0d ring updates, %0d model mismatches, %0d rule mismatches",
             frames.size(), expected_frames, output_rows, output_pixels, updates, model_mismatches, spec_mismatches);
    if (frames.size() != expected_frames)
      report($sformatf("bench: %0d frames accepted, %0d planned", frames.size(), expected_frames));
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  endtask

  // Runs
  task automatic run_workload();
    int unsigned ls0;
    power_up();
    ring_load(make_config(28, 1, 6, 0, 0, 0), 0);
    for (int k = 0; k < 3; k++) begin
      start_frame(20, 0, ls0);
      if (k == 1) begin
        wait_cycle(ls0 + 6 * LINE);
        $display("FIGURE busy_start_ns %0.1f", $realtime);
        wait_cycle(ls0 + 20 * LINE);
        $display("FIGURE busy_end_ns %0.1f", $realtime);
      end
    end
    wait_cycle(next_free + 100);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycle(now() + 20000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE pixels_per_kclock %0d", rate_min == NEVER ? 0 : rate_min);
    $display("FIGURE latency_clocks %0d", latency_max);
    finish_run();
  endtask

  // Eight engine frames cover every row and column phase, each half a different set of mirror phases
  task automatic run_phases();
    logic [17:0] plan [$];
    int heights [$];
    int thresholds [8] = '{0, 3, 12, 40, 100, 255, 511, 7};
    int unsigned ls0;
    stray_inputs = 1;
    for (int k = 0; k < 8; k++) begin
      int row_phase;
      int column_phase;
      bit west_mirror;
      bit east_mirror;
      if (half == 1) begin
        row_phase = k;
        column_phase = (3 * k + 2) % 8;
        west_mirror = k < 4;
        east_mirror = k >= 2 && k < 6;
        heights.push_back(8);
      end else begin
        row_phase = (5 * k + 3) % 8;
        column_phase = (5 * k + 1) % 8;
        west_mirror = k < 2 || k >= 6;
        east_mirror = k >= 4;
        heights.push_back(9 + k % 4);
      end
      plan.push_back(make_config(thresholds[k], row_phase, column_phase, west_mirror, east_mirror, 0));
      if (half == 1 && k == 3 || half == 2 && k == 2) begin
        plan.push_back(make_config(hash(k, 5, 6) % 512, k, 7 - k, 1, 0, 1));
        heights.push_back(8);
      end
      if (half == 2 && k == 2) begin
        plan.push_back(make_config(hash(k, 7, 6) % 512, 1, 1, 0, 1, 1));
        heights.push_back(8);
      end
    end

    power_up();
    ring_load(plan[0], 1);
    for (int i = 0; i < plan.size(); i++) begin
      miss_west_percent = plan[i][15] ? 0 : 8;
      miss_east_percent = plan[i][16] ? 0 : 8;
      start_frame(heights[i], 0, ls0);
      if (i + 1 < plan.size()) begin
        wait_cycle(ls0 + 300);
        ring_load(plan[i + 1], i % 2);
        if (half == 1 && !plan[i][17] && !plan[i + 1][17]) begin
          spurious.push_back(ls0 + (heights[i] + 2) * LINE + 777);
          spurious.push_back(next_free - 1);
        end
      end
    end
    finish_run();
  endtask

  // Updates in mid-frame, two in a row, one in the cycle of a shift, two during a pixel reset
  task automatic run_ring();
    int unsigned ls0;
    logic [17:0] value;
    stray_inputs = 1;
    power_up();

    start_frame(10, ready_from, ls0);
    wait_cycle(ls0 + 2 * LINE + 100);
    ring_load(make_config(40, 5, 2, 0, 1, 0), 1);

    start_frame(8, 0, ls0);
    wait_cycle(ls0 + LINE);
    ring_load(make_config(9, 2, 7, 1, 0, 1), 0);
    value = make_config(77, 6, 3, 1, 1, 0);
    $display("[%0d] ring load with two updates two cycles apart, %s", now(), show_config(value));
    ring_shift_config(value >> 1, 125, 0);
    ring_push(0, value[0], 1, 1);
    ring_push(0, 0, 0, 1);
    ring_wait();

    start_frame(8, 0, ls0);
    wait_cycle(ls0 + 3 * LINE);
    ring_load(make_config(200, 7, 0, 0, 0, 0), 0);
    $display("[%0d] update in the cycle of a shift", now());
    ring_shift_config(make_config(300, 3, 3, 1, 1, 1), 0, 0);
    ring_queue[0].update = 1;
    ring_wait();

    start_frame(8, 0, ls0);
    wait_cycle(ls0 + 7 * LINE + 17500);
    pixel_reset(now() + 2, 6500);
    wait_cycle(now() + 10);
    ring_load(make_config(123, 4, 4, 1, 1, 1), 1);
    ring_load(make_config(5, 1, 4, 0, 1, 0), 0);
    if (now() >= reset_until) report("bench: the pixel reset ended before the second update");

    // An update that meets a reset pixel domain is copied after the reload, so wait a microsecond beyond edge 128
    start_frame(8, ready_from + 1000, ls0);
    finish_run();
  endtask

  // Pixel resets in mid-traffic after one and after two updates, one that meets an update, and a short one
  task automatic run_reset_pixel();
    int unsigned ls0;
    stray_inputs = 1;
    power_up();
    ring_load(make_config(15, 3, 6, 1, 0, 0), 0);

    start_frame(12, 0, ls0);
    wait_cycle(ls0 + 8 * LINE + 1000);
    pixel_reset(now() + 2, 50);
    spurious.push_back(ready_from - 1);

    start_frame(9, ready_from, ls0);
    wait_cycle(ls0 + 200);
    ring_load(make_config(60, 4, 1, 0, 0, 0), 1);
    wait_cycle(ls0 + 7 * LINE + 2043);
    pixel_reset(now() + 2, 30);
    spurious.push_back(ready_from - 1);

    start_frame(10, ready_from, ls0);
    wait_cycle(ls0 + 3 * LINE + 100);
    ring_load(make_config(99, 7, 2, 1, 1, 0), 0);
    $display("[%0d] pixel reset while the update crosses", now());
    pixel_reset(now() + 2, 20);

    // An update that meets a reset pixel domain is copied after the reload, so wait a microsecond beyond edge 128
    start_frame(8, ready_from + 1000, ls0);

    // Pulse rst_n for two cycles just after a ring edge. The reset then ends
    // before the ring domain can sample the reload request, so the reload of
    // the last configuration must be requested after the reset.
    wait_cycle(next_free);
    @(posedge ring_clk);
    $display("[%0d] two-cycle pixel reset between ring edges", now());
    pixel_reset(now() + 1, 2);
    start_frame(8, ready_from, ls0);
    finish_run();
  endtask

  // Ring resets in mid-traffic after one and after two updates, then a pixel reset
  task automatic run_reset_ring();
    int unsigned ls0;
    logic [17:0] value;
    stray_inputs = 1;
    power_up();
    ring_load(make_config(22, 6, 5, 0, 1, 0), 0);

    start_frame(10, 0, ls0);
    wait_cycle(ls0 + 3 * LINE + 500);
    $display("[%0d] ring reset during a shift", now());
    ring_shift_config(make_config(1, 1, 1, 1, 1, 1), 40, 0);
    ring_reset(4);
    ring_idle(1);
    ring_push(0, 1, 1, 0);
    value = make_config(300, 2, 3, 1, 0, 1);
    $display("[%0d] 18-bit shift from the third ring edge, %s", now(), show_config(value));
    ring_shift_config(value, 0, 0);
    ring_wait();

    start_frame(8, 0, ls0);
    wait_cycle(ls0 + 500);
    ring_push(0, 0, 0, 1);
    ring_wait();
    wait_cycle(ls0 + 3 * LINE);
    $display("[%0d] ring reset", now());
    ring_reset(3);
    ring_idle(3);
    ring_wait();

    start_frame(8, 0, ls0);
    wait_cycle(ls0 + 2 * LINE);
    value = make_config(444, 0, 7, 0, 0, 0);
    $display("[%0d] ring reset two cycles after an update", now());
    ring_shift_config(value, 126, 0);
    ring_push(0, 0, 0, 1);
    ring_idle(1);
    ring_reset(3);
    ring_idle(2);
    ring_load(value, 0);

    start_frame(12, 0, ls0);
    wait_cycle(ls0 + 4 * LINE + 700);
    $display("[%0d] ring reset with the configuration held", now());
    ring_reset(3);
    ring_idle(3);
    ring_wait();
    wait_cycle(ls0 + 9 * LINE + 1234);
    pixel_reset(now() + 2, 40);

    start_frame(8, ready_from, ls0);
    finish_run();
  endtask

  // Options, read by every process that needs them
  function automatic void read_options();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("half=%d", half));
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_phase_ns = 2.37 + 0.61 * (seed % 11);
  endfunction

  initial begin
    read_options();
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    read_options();
    #(ring_phase_ns);
    forever #5 ring_clk = ~ring_clk;
  end

  // Assert both resets once the simulation runs, so that both see a falling edge
  initial begin
    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
  end

  initial begin
    read_options();
    #(period_ns * WATCHDOG_CYCLES);
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Main
  initial begin
    read_options();
    $display("test %s seed %0d half %0d, clk %0.3f ns, ring_clk 10 ns at %0.2f ns", test_name, seed, half, period_ns, ring_phase_ns);
    case (test_name)
      "workload": run_workload();
      "phases": run_phases();
      "ring": run_ring();
      "reset_pixel": run_reset_pixel();
      "reset_ring": run_reset_ring();
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end
endmodule
