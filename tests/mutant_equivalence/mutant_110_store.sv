// Halo and line store check for mutant 110

module mutant_110_store (
  (* gclk *) input logic step,
  input logic       reset_next,
  input logic [9:0] raw_pixel,
  input logic       raw_valid,
  input logic       raw_line_start,
  input logic       raw_frame_start,
  input logic [8:0] config_threshold_next,
  input logic [2:0] config_row_phase_next,
  input logic [2:0] config_column_phase_next,
  input logic       config_west_mirror_next,
  input logic       config_east_mirror_next,
  input logic       config_bypass_next,
  input logic [9:0] halo_w_in_pixel,
  input logic       halo_w_in_valid,
  input logic [9:0] halo_e_in_pixel,
  input logic       halo_e_in_valid
);

  logic clk = 1'b0;
  logic       reset;
  logic [8:0] config_threshold;
  logic [2:0] config_row_phase;
  logic [2:0] config_column_phase;
  logic       config_west_mirror;
  logic       config_east_mirror;
  logic       config_bypass;

  // Toggle the pixel clock on every step of the check
  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // Start in reset
  // The pixel reset is held for at least 124 cycles after power-up, so the
  // check starts with two cycles of it.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age < 2'd2) begin
      assume (reset_next);
    end
  end

  // register the reset and the configuration as rms_config does
  always_ff @(posedge clk) begin
    reset <= reset_next;
    config_threshold <= config_threshold_next;
    config_row_phase <= config_row_phase_next;
    config_column_phase <= config_column_phase_next;
    config_west_mirror <= config_west_mirror_next;
    config_east_mirror <= config_east_mirror_next;
    config_bypass <= config_bypass_next;
  end

  localparam logic [1:0] NEWEST_WEST = 2'd3;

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

  logic        halo_line;
  logic        store_clock_enable;
  logic [3:0]  sram_access;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic        read_capture;
  logic [1:0]  read_bank;
  logic        write_load;
  logic [1:0]  newest_source;
  logic        halo_pair;
  logic        stream_low;
  logic        stream_high;
  logic        engine_enable;
  logic        column_valid;
  logic [10:0] stripe_column;
  logic [39:0] row_source;
  logic [2:0]  center_row_phase;
  logic [2:0]  column_phase;
  logic [8:0]  threshold;
  logic        center_top;
  logic        center_bottom;
  logic        output_row;
  logic        output_first_row;

  logic [9:0]      original_w_out_pixel;
  logic            original_w_out_valid;
  logic [9:0]      original_e_out_pixel;
  logic            original_e_out_valid;
  logic [3:0][9:0] original_west_fill;
  logic [3:0][9:0] original_east_fill;
  logic [9:0]      mutant_w_out_pixel;
  logic            mutant_w_out_valid;
  logic [9:0]      mutant_e_out_pixel;
  logic            mutant_e_out_valid;
  logic [3:0][9:0] mutant_west_fill;
  logic [3:0][9:0] mutant_east_fill;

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

  rms_sequencer u_sequencer (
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
    .halo_line           (halo_line),
    .store_clock_enable  (store_clock_enable),
    .sram_access         (sram_access),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .read_capture        (read_capture),
    .read_bank           (read_bank),
    .write_load          (write_load),
    .newest_source       (newest_source),
    .halo_pair           (halo_pair),
    .stream_low          (stream_low),
    .stream_high         (stream_high),
    .engine_enable       (engine_enable),
    .column_valid        (column_valid),
    .stripe_column       (stripe_column),
    .row_source          (row_source),
    .center_row_phase    (center_row_phase),
    .column_phase        (column_phase),
    .threshold           (threshold),
    .center_top          (center_top),
    .center_bottom       (center_bottom),
    .output_row          (output_row),
    .output_first_row    (output_first_row)
  );

  rms_halo original (
    .clk              (clk),
    .reset            (reset),
    .pixel            (input_pixel),
    .line_position    (line_position),
    .halo_line        (halo_line),
    .column_phase     (config_column_phase[1:0]),
    .west_mirror      (config_west_mirror),
    .east_mirror      (config_east_mirror),
    .halo_w_in_pixel  (halo_w_in_pixel),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_e_in_pixel  (halo_e_in_pixel),
    .halo_e_in_valid  (halo_e_in_valid),
    .halo_w_out_pixel (original_w_out_pixel),
    .halo_w_out_valid (original_w_out_valid),
    .halo_e_out_pixel (original_e_out_pixel),
    .halo_e_out_valid (original_e_out_valid),
    .west_fill        (original_west_fill),
    .east_fill        (original_east_fill)
  );

  rms_halo_mutant mutant (
    .clk              (clk),
    .reset            (reset),
    .pixel            (input_pixel),
    .line_position    (line_position),
    .halo_line        (halo_line),
    .column_phase     (config_column_phase[1:0]),
    .west_mirror      (config_west_mirror),
    .east_mirror      (config_east_mirror),
    .halo_w_in_pixel  (halo_w_in_pixel),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_e_in_pixel  (halo_e_in_pixel),
    .halo_e_in_valid  (halo_e_in_valid),
    .halo_w_out_pixel (mutant_w_out_pixel),
    .halo_w_out_valid (mutant_w_out_valid),
    .halo_e_out_pixel (mutant_e_out_pixel),
    .halo_e_out_valid (mutant_e_out_valid),
    .west_fill        (mutant_west_fill),
    .east_fill        (mutant_east_fill)
  );

  logic [99:0] original_column_pixels;
  logic [99:0] mutant_column_pixels;

  rms_line_store original_store (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .clock_enable  (store_clock_enable),
    .sram_access   (sram_access),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .read_capture  (read_capture),
    .read_bank     (read_bank),
    .write_load    (write_load),
    .newest_source (newest_source),
    .halo_pair     (halo_pair),
    .stream_low    (stream_low),
    .stream_high   (stream_high),
    .store_pixel   (store_pixel),
    .west_fill     (original_west_fill),
    .east_fill     (original_east_fill),
    .column_pixels (original_column_pixels)
  );

  rms_line_store mutant_store (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (1'b0),
    .clock_enable  (store_clock_enable),
    .sram_access   (sram_access),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .read_capture  (read_capture),
    .read_bank     (read_bank),
    .write_load    (write_load),
    .newest_source (newest_source),
    .halo_pair     (halo_pair),
    .stream_low    (stream_low),
    .stream_high   (stream_high),
    .store_pixel   (store_pixel),
    .west_fill     (mutant_west_fill),
    .east_fill     (mutant_east_fill),
    .column_pixels (mutant_column_pixels)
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

  always_comb begin
    // compare the ports
    assert (mutant_w_out_pixel == original_w_out_pixel);
    assert (mutant_w_out_valid == original_w_out_valid);
    assert (mutant_e_out_pixel == original_e_out_pixel);
    assert (mutant_e_out_valid == original_e_out_valid);
    assert (mutant_column_pixels == original_column_pixels);

    // compare the macro pins
    assert (mutant_store.write_stage == original_store.write_stage);
  end

  // Lemmas for the induction
  always_comb begin
    // count lines only in a frame
    assert (line_position <= 12'd2559);
    if (!frame_busy) begin
      assert (line_position == 12'd0);
    end else begin
      assert (started && age == 2'd3);
    end
    if (age == 2'd0) begin
      assert (!frame_accept && !reset);
    end
    if (age == 2'd1 || age == 2'd2) begin
      assert (reset);
    end

    // follow the merge reads to the write stage
    if (u_sequencer.request_valid && u_sequencer.request_merge) begin
      assert (halo_line && (line_position == 12'd2101 || line_position == 12'd2103));
    end
    if (u_sequencer.fetch_valid && u_sequencer.fetch_merge) begin
      assert (halo_line && (line_position == 12'd2102 || line_position == 12'd2104));
    end
    if (write_load && newest_source == NEWEST_WEST) begin
      assert (halo_line && (line_position == 12'd2103 || line_position == 12'd2105));
    end

    // match the registers that the mutant does not touch
    assert (mutant.west_start == original.west_start);
    if (age != 2'd0) begin
      assert (original.west_start >= 12'd3 && original.west_start <= 12'd9);
    end
    if (previous_change) begin
      assert ((frame_busy && line_position == 12'd2) || (!frame_busy && line_position == 12'd0));
    end else if (started) begin
      assert (original.west_start == 12'd2 + {9'd0, original.mirror_offset});
    end
    assert (mutant.west_value == original.west_value);
    assert (mutant.west_missing == original.west_missing);
    assert (mutant.west_stage == original.west_stage);
    assert (mutant.east_stage == original.east_stage);
    assert (mutant.west_pin_pixel == original.west_pin_pixel);
    assert (mutant.west_pin_valid == original.west_pin_valid);
    assert (mutant.east_pin_pixel == original.east_pin_pixel);
    assert (mutant.east_pin_valid == original.east_pin_valid);
    assert (mutant.east_start == original.east_start);
    assert (mutant.east_value == original.east_value);
    assert (mutant.east_missing == original.east_missing);
    assert (mutant.east_take == original.east_take);
    assert (mutant.east_source == original.east_source);
    assert (mutant_store.arrival == original_store.arrival);
    assert (mutant_store.read_data == original_store.read_data);
    assert (mutant_store.read_stage == original_store.read_stage);

    // Both copies capture the mirror source again in every halo line
    for (int k = 0; k < 3; k++) begin
      if (age == 2'd3 && original.west_take[k]) begin
        assert (line_position == original.west_start + 12'(k + 1));
      end
      if (age == 2'd3 && mutant.west_take[k]) begin
        assert (line_position == original.west_start + 12'(k + 1));
      end
    end
    if (age == 2'd3 && halo_line && line_position >= 12'd2) begin
      for (int k = 0; k < 3; k++) begin
        assert (original.west_take[k] == (line_position == original.west_start + 12'(k + 1)));
        assert (mutant.west_take[k] == original.west_take[k]);
      end
    end
    if (halo_line && line_position >= original.west_start) begin
      for (int k = 0; k < 4; k++) begin
        if (line_position >= original.west_start + 12'(k + 1)) begin
          assert (mutant.west_source[k] == original.west_source[k]);
        end
      end
    end
  end

endmodule
