// Homogeneity and select check

module homog_select (
  (* gclk *) input logic step,
  input logic         reset_next,
  input logic         engine_enable_next,
  input logic [8:0]   threshold_next,
  input logic         center_top_next,
  input logic         center_bottom_next,
  input logic         start_next,
  input logic [9:0]   red_next,
  input logic [9:0]   green_next,
  input logic [9:0]   blue_next,
  input logic [15:0]  other_count_next,
  input logic [49:0]  value_next,
  input logic         output_row_next,
  input logic         output_first_row_next,
  input logic         bypass_enable_next,
  input logic [9:0]   bypass_pixel_next,
  input logic         bypass_valid_next,
  input logic         bypass_line_start_next,
  input logic         bypass_frame_start_next
);

  localparam int OWN_FIRST = 4;
  localparam int OWN_LAST = 2043;
  localparam int COUNT_DELAY = 12;
  localparam int FLAG_DELAY = 31;
  localparam int TAIL = 32;

  logic clk = 1'b0;
  logic engine_clk;

  logic        reset;
  logic        engine_enable;
  logic [8:0]  threshold;
  logic        center_top;
  logic        center_bottom;
  logic [9:0]  red;
  logic [9:0]  green;
  logic [9:0]  blue;
  logic        window_valid;
  logic [10:0] window_column;
  logic [5:0]  tail;
  logic [15:0] other_count;
  logic [49:0] value;
  logic        output_row;
  logic        output_first_row;
  logic        bypass_enable;
  logic [9:0]  bypass_pixel;
  logic        bypass_valid;
  logic        bypass_line_start;
  logic        bypass_frame_start;
  logic [COUNT_DELAY-1:0] own_count;

  logic [3:0] original_count;
  logic [3:0] mutant_count;

  // Toggle the pixel clock on every step of the check
  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // register the pixel-domain inputs
  always_ff @(posedge clk) begin
    reset <= reset_next;
    engine_enable <= engine_enable_next;
    threshold <= threshold_next;
    center_top <= center_top_next;
    center_bottom <= center_bottom_next;
    output_row <= output_row_next;
    output_first_row <= output_first_row_next;
    bypass_enable <= bypass_enable_next;
    bypass_pixel <= bypass_pixel_next;
    bypass_valid <= bypass_valid_next;
    bypass_line_start <= bypass_line_start_next;
    bypass_frame_start <= bypass_frame_start_next;
  end

  rms_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .force_open (reset),
    .test_mode  (1'b0),
    .gated_clk  (engine_clk)
  );

  // Stream the window columns as rms_window does
  // A stream starts at column 0 and steps by one on every engine clock edge
  // up to column 2047, and a pixel reset clears the window's valid flags.
  always_ff @(posedge engine_clk) begin
    red <= red_next;
    green <= green_next;
    blue <= blue_next;
    other_count <= other_count_next;
    value <= value_next;
    if (reset) begin
      window_valid <= 1'b0;
      window_column <= 11'd0;
    end else if (window_valid) begin
      window_valid <= window_column != 11'd2047;
      window_column <= window_column + 11'd1;
    end else begin
      window_valid <= start_next;
      window_column <= 11'd0;
    end
  end

  // Keep the engine clock running through the stream and the select's flags
  // The engine clock runs from position 2 to 2200 of a streamed line and the
  // window's columns arrive at positions 12 to 2059 (mutant_95_stream.sby
  // proves the sequencer's part), so the engine runs on for 140 edges.
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      tail <= 6'd0;
    end else if (window_valid) begin
      tail <= 6'(TAIL);
    end else if (tail != 6'd0) begin
      tail <= tail - 6'd1;
    end
  end

  always_comb begin
    if (window_valid || tail != 6'd0) begin
      assume (engine_enable);
    end
  end

  // Start a stream only after the tail of the one before
  // Streams of two lines are more than a hundred engine clock edges apart.
  always_comb begin
    if (!window_valid && tail != 6'd0) begin
      assume (!start_next);
    end
  end

  rms_homog original (
    .clk           (engine_clk),
    .sram_clk      (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .window_valid  (window_valid),
    .window_column (window_column),
    .threshold     (threshold),
    .center_top    (center_top),
    .center_bottom (center_bottom),
    .red           (red),
    .green         (green),
    .blue          (blue),
    .count         (original_count)
  );

  rms_homog_mutant mutant (
    .clk           (engine_clk),
    .sram_clk      (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .window_valid  (window_valid),
    .window_column (window_column),
    .threshold     (threshold),
    .center_top    (center_top),
    .center_bottom (center_bottom),
    .red           (red),
    .green         (green),
    .blue          (blue),
    .count         (mutant_count)
  );

  logic [9:0] original_bayer_pixel;
  logic       original_bayer_valid;
  logic       original_bayer_line_start;
  logic       original_bayer_frame_start;
  logic [9:0] mutant_bayer_pixel;
  logic       mutant_bayer_valid;
  logic       mutant_bayer_line_start;
  logic       mutant_bayer_frame_start;

  rms_select #(
    .NUM_HYP (5)
  ) original_select (
    .clk                (clk),
    .engine_clk         (engine_clk),
    .reset              (reset),
    .window_valid       (window_valid),
    .window_column      (window_column),
    .output_row         (output_row),
    .output_first_row   (output_first_row),
    .count              ({original_count, other_count}),
    .value              (value),
    .bypass_enable      (bypass_enable),
    .bypass_pixel       (bypass_pixel),
    .bypass_valid       (bypass_valid),
    .bypass_line_start  (bypass_line_start),
    .bypass_frame_start (bypass_frame_start),
    .bayer_pixel        (original_bayer_pixel),
    .bayer_valid        (original_bayer_valid),
    .bayer_line_start   (original_bayer_line_start),
    .bayer_frame_start  (original_bayer_frame_start)
  );

  rms_select #(
    .NUM_HYP (5)
  ) mutant_select (
    .clk                (clk),
    .engine_clk         (engine_clk),
    .reset              (reset),
    .window_valid       (window_valid),
    .window_column      (window_column),
    .output_row         (output_row),
    .output_first_row   (output_first_row),
    .count              ({mutant_count, other_count}),
    .value              (value),
    .bypass_enable      (bypass_enable),
    .bypass_pixel       (bypass_pixel),
    .bypass_valid       (bypass_valid),
    .bypass_line_start  (bypass_line_start),
    .bypass_frame_start (bypass_frame_start),
    .bayer_pixel        (mutant_bayer_pixel),
    .bayer_valid        (mutant_bayer_valid),
    .bayer_line_start   (mutant_bayer_line_start),
    .bayer_frame_start  (mutant_bayer_frame_start)
  );

  // Flag the counts of own columns as rms_select does
  // The select pairs the count 12 engine clock edges after a window column
  // with that column's own-column flag, and drops every other count.
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      own_count <= '0;
    end else begin
      own_count <= {own_count[COUNT_DELAY-2:0], window_valid && window_column >= 11'(OWN_FIRST) && window_column <= 11'(OWN_LAST)};
    end
  end

  always_comb begin
    // Compare the macro pins that an access reads
    // The macro's clock gate follows the access and the reset, which both
    // copies share.
    assert (mutant.u_sram.access == original.u_sram.access);
    if (original.u_sram.access) begin
      assert (mutant.u_sram.write == original.u_sram.write);
      assert (mutant.u_sram.address == original.u_sram.address);
      assert (mutant.u_sram.write_data == original.u_sram.write_data);
    end

    // compare the Bayer port
    assert (mutant_bayer_pixel == original_bayer_pixel);
    assert (mutant_bayer_valid == original_bayer_valid);
    assert (mutant_bayer_line_start == original_bayer_line_start);
    assert (mutant_bayer_frame_start == original_bayer_frame_start);
  end

  // Lemmas for the induction
  // After a stream, column v stands for 2080 - tail, the column that the
  // stream would have reached.
  logic [11:0] column;
  logic        running;

  assign running = window_valid || tail != 6'd0;
  assign column = window_valid ? {1'b0, window_column} : 12'(2048 + TAIL) - {6'd0, tail};

  always_comb begin
    // match the state that the mutant does not touch
    assert (mutant.read_data == original.read_data);
    assert (mutant.read_phase == original.read_phase);
    assert (mutant.sram_access == original.sram_access);
    assert (mutant.sram_write == original.sram_write);
    assert (mutant.sram_address == original.sram_address);
    assert (mutant.newest == original.newest);
    assert (mutant.first_column == original.first_column);
    assert (mutant.last_column == original.last_column);
    assert (mutant.threshold_copy == original.threshold_copy);
    assert (mutant.north_allowed == original.north_allowed);
    assert (mutant.south_allowed == original.south_allowed);
    assert (tail <= 6'(TAIL));

    // follow the read schedule of the stream
    for (int k = 0; k < 8; k++) begin
      assert (original.read_phase[k] == (running && column >= 12'(k + 1) && column - 12'(k + 1) <= 12'd2047 && 3'(column - 12'(k + 1)) == 3'd5));
    end
    assert (original.sram_access == (original.read_phase[0] || original.read_phase[7]));
    assert (original.sram_write == original.read_phase[7]);

    // follow the own-column flags
    for (int k = 0; k < COUNT_DELAY; k++) begin
      assert (own_count[k] == (running && column >= 12'(OWN_FIRST + k + 1) && column <= 12'(OWN_LAST + k + 1)));
    end

    // The mutant took the word one edge early, and nothing changed it
    if (running && column >= 12'd13 && column <= 12'd2053 && column[2:0] == 3'd5) begin
      assert (mutant.last_stored == original.read_data[255:224]);
    end
    if (running && column >= 12'd14 && column <= 12'd2054 && column[2:0] == 3'd6) begin
      assert (mutant.last_stored == original.last_stored);
    end

    // Entry k of the stored rows came from column v - 1 - k, and those from
    // columns 7 to 2054 match
    for (int k = 0; k < 3; k++) begin
      if (running && column >= 12'(8 + k) && column <= 12'(2055 + k)) begin
        assert (mutant.stored[k] == original.stored[k]);
      end
    end
    if (own_count[COUNT_DELAY-3]) begin
      assert (mutant.difference == original.difference);
    end
    if (own_count[COUNT_DELAY-2]) begin
      assert (mutant.similar == original.similar);
    end
    if (own_count[COUNT_DELAY-1]) begin
      assert (mutant_count == original_count);
    end

    // match the select's registers that only carry the flags and values
    assert (mutant_select.own_column == original_select.own_column);
    assert (mutant_select.first_column == original_select.first_column);
    assert (mutant_select.value_delay == original_select.value_delay);
    for (int k = 0; k < FLAG_DELAY; k++) begin
      assert (original_select.own_column[k] == (running && column >= 12'(OWN_FIRST + k + 1) && column <= 12'(OWN_LAST + k + 1)));
    end

    // The winner and its padding match wherever an own column's flag is
    if (original_select.own_column[COUNT_DELAY]) begin
      assert (mutant_select.winner_value == original_select.winner_value);
    end
    for (int k = 0; k < 18; k++) begin
      if (original_select.own_column[COUNT_DELAY + 1 + k]) begin
        assert (mutant_select.pad[k] == original_select.pad[k]);
      end
    end
  end

endmodule
