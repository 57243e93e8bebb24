// Sequencer check for mutant 107

module mutant_107_sequencer (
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
  logic mutant_halo_line;
  logic mutant_store_clock_enable;
  logic [3:0] mutant_sram_access;
  logic mutant_sram_write;
  logic [7:0] mutant_sram_address;
  logic mutant_read_capture;
  logic [1:0] mutant_read_bank;
  logic mutant_write_load;
  logic [1:0] mutant_newest_source;
  logic mutant_halo_pair;
  logic mutant_stream_low;
  logic mutant_stream_high;
  logic mutant_engine_enable;
  logic mutant_column_valid;
  logic [10:0] mutant_stripe_column;
  logic [39:0] mutant_row_source;
  logic [2:0] mutant_center_row_phase;
  logic [2:0] mutant_column_phase;
  logic [8:0] mutant_threshold;
  logic mutant_center_top;
  logic mutant_center_bottom;
  logic mutant_output_row;
  logic mutant_output_first_row;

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

  rms_sequencer_mutant mutant (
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
    .halo_line           (mutant_halo_line),
    .store_clock_enable  (mutant_store_clock_enable),
    .sram_access         (mutant_sram_access),
    .sram_write          (mutant_sram_write),
    .sram_address        (mutant_sram_address),
    .read_capture        (mutant_read_capture),
    .read_bank           (mutant_read_bank),
    .write_load          (mutant_write_load),
    .newest_source       (mutant_newest_source),
    .halo_pair           (mutant_halo_pair),
    .stream_low          (mutant_stream_low),
    .stream_high         (mutant_stream_high),
    .engine_enable       (mutant_engine_enable),
    .column_valid        (mutant_column_valid),
    .stripe_column       (mutant_stripe_column),
    .row_source          (mutant_row_source),
    .center_row_phase    (mutant_center_row_phase),
    .column_phase        (mutant_column_phase),
    .threshold           (mutant_threshold),
    .center_top          (mutant_center_top),
    .center_bottom       (mutant_center_bottom),
    .output_row          (mutant_output_row),
    .output_first_row    (mutant_output_first_row)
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

  // Keep the pixel reset for at least two cycles
  // rms_config holds domain_reset until its release count reaches 124, so
  // the pixel reset is never a single cycle.
  logic [1:0] reset_history;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[0], reset};
  end

  always_comb begin
    if (reset_history == 2'b01) begin
      assume (reset);
    end
  end

  // Track the plans since the last reset and frame start
  logic planned;
  logic configured;

  always_ff @(posedge clk) begin
    if (reset) begin
      planned <= 1'b0;
      configured <= 1'b0;
    end else begin
      if (original.source_now) begin
        planned <= 1'b1;
      end
      if (frame_accept) begin
        configured <= 1'b0;
      end else if (original.source_now) begin
        configured <= 1'b1;
      end
    end
  end

  logic engine_open;
  logic reset_first;
  logic new_plan;

  // The engine clock gate opens on engine_enable or the pixel reset
  assign engine_open = original_engine_enable || reset;
  assign reset_first = reset && !reset_history[0];
  assign new_plan = frame_busy && line_position == 12'd2302;

  always @(posedge clk) begin
    // compare the outputs that the mutant does not touch
    assert (mutant_halo_line == original_halo_line);
    assert (mutant_store_clock_enable == original_store_clock_enable);
    assert (mutant_sram_access == original_sram_access);
    assert (mutant_sram_write == original_sram_write);
    assert (mutant_sram_address == original_sram_address);
    assert (mutant_read_capture == original_read_capture);
    assert (mutant_read_bank == original_read_bank);
    assert (mutant_write_load == original_write_load);
    assert (mutant_newest_source == original_newest_source);
    assert (mutant_halo_pair == original_halo_pair);
    assert (mutant_stream_low == original_stream_low);
    assert (mutant_stream_high == original_stream_high);
    assert (mutant_engine_enable == original_engine_enable);
    assert (mutant_column_valid == original_column_valid);
    assert (mutant_stripe_column == original_stripe_column);

    // Compare the per-line values at every engine clock edge but the first
    // of a pixel reset, which takes the values from before the reset.
    if (engine_open && !reset_first) begin
      assert (mutant_row_source == original_row_source);
      assert (mutant_center_row_phase == original_center_row_phase);
      assert (mutant_column_phase == original_column_phase);
      assert (mutant_threshold == original_threshold);
      assert (mutant_center_top == original_center_top);
      assert (mutant_center_bottom == original_center_bottom);
    end

    // The row flags reach the Bayer port through the clk domain, so they
    // are compared in every cycle after the first plan but the one at 2302.
    if (planned && !new_plan) begin
      assert (mutant_output_row == original_output_row);
      assert (mutant_output_first_row == original_output_first_row);
    end

    // The stream ends well before the engine stops
    if (line_position >= 12'd2060) begin
      assert (!original_column_valid);
    end
    if (original_engine_enable) begin
      assert (frame_busy && planned && configured);
      assert (line_position >= 12'd2 && line_position <= 12'd2200);
    end
  end

  // Lemmas for the induction
  always @(posedge clk) begin
    // count lines only in a frame
    assert (line_position <= 12'd2559);
    if (!frame_busy) begin
      assert (line_position == 12'd0);
    end
    if (frame_busy && (line_count != 4'd0 || line_position >= 12'd2302 || line_position <= 12'd1)) begin
      assert (planned && configured);
    end
    if (original.source_now) begin
      assert (frame_busy && line_position == 12'd2301);
    end

    // follow the main reads of a line to the stream
    if (original.reading) begin
      assert (line_position >= 12'd3 && line_position <= 12'd2048);
      assert (original.read_count == 10'((line_position - 12'd1) >> 1));
      assert (original.read_gap == line_position[0]);
    end
    if (original.request_valid && !original.request_merge) begin
      assert (line_position >= 12'd3 && line_position <= 12'd2049);
    end
    if (original.fetch_valid && !original.fetch_merge) begin
      assert (line_position >= 12'd4 && line_position <= 12'd2050);
    end
    if (original_stream_low) begin
      assert (line_position >= 12'd5 && line_position <= 12'd2051);
    end
    if (original_stream_high) begin
      assert (line_position >= 12'd6 && line_position <= 12'd2052);
    end
    if (original_column_valid) begin
      assert (line_position >= 12'd6 && line_position <= 12'd2053);
    end

    // match the state that the mutant does not touch
    assert (mutant.source_now == original.source_now);
    assert (mutant.stream_line == original.stream_line);
    assert (mutant.plan_rows == original.plan_rows);
    assert (mutant.plan_phase == original.plan_phase);
    assert (mutant.plan_fill == original.plan_fill);
    assert (mutant.plan_last_phase == original.plan_last_phase);
    assert (mutant.plan_top_cluster == original.plan_top_cluster);
    assert (mutant.plan_top_slot == original.plan_top_slot);
    assert (mutant.plan_top_arrived == original.plan_top_arrived);
    assert (mutant.plan_bottom == original.plan_bottom);
    assert (mutant.plan_end == original.plan_end);
    assert (mutant.reading == original.reading);
    assert (mutant.read_gap == original.read_gap);
    assert (mutant.read_count == original.read_count);
    assert (mutant.request_valid == original.request_valid);
    assert (mutant.request_merge == original.request_merge);
    assert (mutant.request_word == original.request_word);
    assert (mutant.fetch_valid == original.fetch_valid);
    assert (mutant.fetch_merge == original.fetch_merge);
    assert (mutant.fetch_word == original.fetch_word);
    assert (mutant.fetch_row == original.fetch_row);
    assert (mutant.write_valid == original.write_valid);
    assert (mutant.write_word == original.write_word);

    // Both copies hold the plan's values once it has been set
    if (planned && !new_plan) begin
      assert (mutant_row_source == original_row_source);
      assert (mutant_center_row_phase == original_center_row_phase);
      assert (mutant_center_top == original_center_top);
      assert (mutant_center_bottom == original_center_bottom);
    end
    if (configured) begin
      assert (mutant_column_phase == original_column_phase);
      assert (mutant_threshold == original_threshold);
    end
  end

endmodule
