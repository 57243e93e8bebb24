// Sequencer stream for mutant 95

module mutant_95_stream (
  input logic       clk,
  input logic       reset,
  input logic [9:0] raw_pixel,
  input logic       raw_valid,
  input logic       raw_line_start,
  input logic       raw_frame_start,
  input logic [8:0] config_threshold,
  input logic [2:0] config_row_phase,
  input logic [2:0] config_column_phase,
  input logic       config_west_mirror,
  input logic       config_east_mirror,
  input logic       config_bypass
);

  logic        frame_accept;
  logic [9:0]  input_pixel;
  logic [9:0]  store_pixel;
  logic [11:0] line_position;
  logic        frame_busy;
  logic        row_arrives;
  logic [2:0]  flush_index;
  logic [3:0]  line_count;
  logic [2:0]  line_phase;
  logic [2:0]  last_row_phase;
  logic        bypass_enable;
  logic [9:0]  bypass_pixel;
  logic        bypass_valid;
  logic        bypass_line_start;
  logic        bypass_frame_start;

  logic original_halo_line;
  logic original_store_clock_enable;
  logic [3:0] original_sram_access;
  logic original_sram_write;
  logic [7:0] original_sram_address;
  logic original_read_capture;
  logic [1:0] original_read_bank;
  logic original_write_load;
  logic [1:0] original_newest_source;
  logic original_halo_pair;
  logic original_stream_low;
  logic original_stream_high;
  logic original_engine_enable;
  logic original_column_valid;
  logic [10:0] original_stripe_column;
  logic [39:0] original_row_source;
  logic [2:0] original_center_row_phase;
  logic [2:0] original_column_phase;
  logic [8:0] original_threshold;
  logic original_center_top;
  logic original_center_bottom;
  logic original_output_row;
  logic original_output_first_row;

  rms_input u_input (
    .clk                (clk),
    .reset              (reset),
    .raw_pixel          (raw_pixel),
    .raw_valid          (raw_valid),
    .raw_line_start     (raw_line_start),
    .raw_frame_start    (raw_frame_start),
    .bypass             (config_bypass),
    .frame_accept       (frame_accept),
    .pixel              (input_pixel),
    .store_pixel        (store_pixel),
    .line_position      (line_position),
    .frame_busy         (frame_busy),
    .row_arrives        (row_arrives),
    .flush_index        (flush_index),
    .line_count         (line_count),
    .line_phase         (line_phase),
    .last_row_phase     (last_row_phase),
    .bypass_enable      (bypass_enable),
    .bypass_pixel       (bypass_pixel),
    .bypass_valid       (bypass_valid),
    .bypass_line_start  (bypass_line_start),
    .bypass_frame_start (bypass_frame_start)
  );

  rms_sequencer original (
    .clk                 (clk),
    .reset               (reset),
    .line_position       (line_position),
    .frame_busy          (frame_busy),
    .row_arrives         (row_arrives),
    .flush_index         (flush_index),
    .line_count          (line_count),
    .line_phase          (line_phase),
    .last_row_phase      (last_row_phase),
    .bypass              (config_bypass),
    .config_threshold    (config_threshold),
    .config_row_phase    (config_row_phase),
    .config_column_phase (config_column_phase),
    .halo_line           (original_halo_line),
    .store_clock_enable  (original_store_clock_enable),
    .sram_access         (original_sram_access),
    .sram_write          (original_sram_write),
    .sram_address        (original_sram_address),
    .read_capture        (original_read_capture),
    .read_bank           (original_read_bank),
    .write_load          (original_write_load),
    .newest_source       (original_newest_source),
    .halo_pair           (original_halo_pair),
    .stream_low          (original_stream_low),
    .stream_high         (original_stream_high),
    .engine_enable       (original_engine_enable),
    .column_valid        (original_column_valid),
    .stripe_column       (original_stripe_column),
    .row_source          (original_row_source),
    .center_row_phase    (original_center_row_phase),
    .column_phase        (original_column_phase),
    .threshold           (original_threshold),
    .center_top          (original_center_top),
    .center_bottom       (original_center_bottom),
    .output_row          (original_output_row),
    .output_first_row    (original_output_first_row)
  );


  // Hold the configuration between frame starts
  // rms_config loads its active setting only at frame_accept and clears it
  // in the pixel reset, so the setting may change only after one of them.
  logic [17:0] setting;
  logic [17:0] previous_setting;
  logic        previous_change;
  logic        started;

  assign setting = {config_bypass, config_east_mirror, config_west_mirror, config_column_phase, config_row_phase, config_threshold};

  always_ff @(posedge clk) begin
    previous_setting <= setting;
    previous_change <= frame_accept || reset;
    started <= 1'b1;
  end

  always_comb begin
    if (started && !previous_change) begin
      assume (setting == previous_setting);
    end
  end

  always @(posedge clk) begin
    // Stream columns 0 to 2047 at positions 6 to 2053, one a cycle
    if (original_column_valid) begin
      assert (line_position >= 12'd6 && line_position <= 12'd2053);
      assert (original_stripe_column == 11'(line_position - 12'd6));
    end
    if (frame_busy && original.stream_line && line_position >= 12'd6 && line_position <= 12'd2053) begin
      assert (original_column_valid);
    end

    // Run the engine clock from position 2 to 2200 of every streamed line
    if (frame_busy && line_position >= 12'd2 && line_position <= 12'd2200) begin
      assert (original_engine_enable == original.stream_line);
    end
    if (original_engine_enable) begin
      assert (frame_busy && line_position >= 12'd2 && line_position <= 12'd2200);
    end
  end

  // Lemmas for the induction
  always @(posedge clk) begin
    // count lines only in a frame
    assert (line_position <= 12'd2559);
    if (!frame_busy) begin
      assert (line_position == 12'd0);
      assert (!original.stream_line);
    end

    // follow the main reads of a line to the stream
    if (original.reading) begin
      assert (line_position >= 12'd3 && line_position <= 12'd2048);
      assert (original.read_count == 10'((line_position - 12'd1) >> 1));
      assert (original.read_gap == line_position[0]);
    end
    if (frame_busy && !config_bypass && line_position >= 12'd3 && line_position <= 12'd2048) begin
      assert (original.reading);
    end
    if (original.request_valid && !original.request_merge) begin
      assert (line_position >= 12'd3 && line_position <= 12'd2049);
      assert (original.request_word == 10'((line_position - 12'd3) >> 1));
      assert (line_position[0]);
    end
    if (original.fetch_valid && !original.fetch_merge) begin
      assert (line_position >= 12'd4 && line_position <= 12'd2050);
      assert (original.fetch_word == 10'((line_position - 12'd4) >> 1));
      assert (!line_position[0]);
    end
    if (original_stream_low) begin
      assert (line_position >= 12'd5 && line_position <= 12'd2051);
      assert (line_position[0]);
    end
    if (original_stream_high) begin
      assert (line_position >= 12'd6 && line_position <= 12'd2052);
      assert (!line_position[0]);
    end
    if (original.stream_line) begin
      assert (frame_busy && !config_bypass);
    end
  end

endmodule
