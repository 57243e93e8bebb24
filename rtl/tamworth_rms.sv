// Tamworth-RMS remosaic block

module tamworth_rms #(
  parameter int NUM_HYP = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  raw_pixel,
  input  logic        raw_valid,
  input  logic        raw_line_start,
  input  logic        raw_frame_start,
  output logic [9:0]  bayer_pixel,
  output logic        bayer_valid,
  output logic        bayer_line_start,
  output logic        bayer_frame_start,
  output logic [9:0]  halo_w_out_pixel,
  output logic        halo_w_out_valid,
  input  logic [9:0]  halo_w_in_pixel,
  input  logic        halo_w_in_valid,
  output logic [9:0]  halo_e_out_pixel,
  output logic        halo_e_out_valid,
  input  logic [9:0]  halo_e_in_pixel,
  input  logic        halo_e_in_valid,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_data,
  input  logic        ring_in_shift,
  input  logic        ring_in_update,
  output logic        ring_out_data,
  output logic        ring_out_shift,
  output logic        ring_out_update,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic            pixel_reset_sync;
  logic            ring_reset;
  logic            pixel_reset_in_ring;
  logic            pixel_reset;

  logic            ring_request;
  logic [17:0]     ring_holding;
  logic            config_acknowledge;
  logic            config_reload;
  logic [8:0]      config_threshold;
  logic [2:0]      config_row_phase;
  logic [2:0]      config_column_phase;
  logic            config_west_mirror;
  logic            config_east_mirror;
  logic            config_bypass;

  logic            frame_accept;
  logic [9:0]      input_pixel;
  logic [9:0]      store_pixel;
  logic [11:0]     line_position;
  logic            frame_busy;
  logic            row_arrives;
  logic [2:0]      flush_index;
  logic [3:0]      line_count;
  logic [2:0]      line_phase;
  logic [2:0]      last_row_phase;

  logic            halo_line;
  logic [3:0][9:0] west_fill;
  logic [3:0][9:0] east_fill;

  logic            store_clock_enable;
  logic [3:0]      sram_access;
  logic            sram_write;
  logic [7:0]      sram_address;
  logic            read_capture;
  logic [1:0]      read_bank;
  logic            write_load;
  logic [1:0]      newest_source;
  logic            halo_pair;
  logic            stream_low;
  logic            stream_high;

  logic            engine_enable;
  logic            engine_clk;
  logic            column_valid;
  logic [99:0]     column_pixels;
  logic [10:0]     stripe_column;
  logic [39:0]     row_source;
  logic [2:0]      center_row_phase;
  logic [2:0]      column_phase;
  logic [8:0]      threshold;
  logic            center_top;
  logic            center_bottom;
  logic            output_row;
  logic            output_first_row;

  logic            bypass_enable;
  logic [9:0]      bypass_pixel;
  logic            bypass_valid;
  logic            bypass_line_start;
  logic            bypass_frame_start;

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

  // synchronize resets
  rms_reset_sync u_reset_sync_pixel (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (pixel_reset_sync)
  );

  rms_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // Take the pixel reset into the ring domain after its own synchronizer, so
  // that the ring domain holds its request low until the pixel domain has
  // left reset on clk, also when clk starts late.
  rms_reset_sync u_reset_sync_pixel_in_ring (
    .clk       (ring_clk),
    .reset_n   (~pixel_reset_sync),
    .test_mode (test_mode),
    .reset     (pixel_reset_in_ring)
  );

  // configuration
  rms_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .pixel_reset     (pixel_reset_in_ring),
    .ring_in_data    (ring_in_data),
    .ring_in_shift   (ring_in_shift),
    .ring_in_update  (ring_in_update),
    .ring_out_data   (ring_out_data),
    .ring_out_shift  (ring_out_shift),
    .ring_out_update (ring_out_update),
    .acknowledge     (config_acknowledge),
    .reload_request  (config_reload),
    .request         (ring_request),
    .holding         (ring_holding)
  );

  rms_config u_config (
    .clk            (clk),
    .reset          (pixel_reset_sync),
    .holding        (ring_holding),
    .request        (ring_request),
    .frame_accept   (frame_accept),
    .acknowledge    (config_acknowledge),
    .reload_request (config_reload),
    .domain_reset   (pixel_reset),
    .threshold      (config_threshold),
    .row_phase      (config_row_phase),
    .column_phase   (config_column_phase),
    .west_mirror    (config_west_mirror),
    .east_mirror    (config_east_mirror),
    .bypass         (config_bypass)
  );

  // input and line timing
  rms_input u_input (
    .clk                (clk),
    .reset              (pixel_reset),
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
    .reset               (pixel_reset),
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

  // halo links
  rms_halo u_halo (
    .clk              (clk),
    .reset            (pixel_reset),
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
    .halo_w_out_pixel (halo_w_out_pixel),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_e_out_pixel (halo_e_out_pixel),
    .halo_e_out_valid (halo_e_out_valid),
    .west_fill        (west_fill),
    .east_fill        (east_fill)
  );

  // line store
  rms_line_store u_line_store (
    .clk           (clk),
    .reset         (pixel_reset),
    .test_mode     (test_mode),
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
    .west_fill     (west_fill),
    .east_fill     (east_fill),
    .column_pixels (column_pixels)
  );

  // gate the engine clock
  rms_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (engine_enable),
    .force_open (pixel_reset),
    .test_mode  (test_mode),
    .gated_clk  (engine_clk)
  );

  // datapath
  logic                    window_valid;
  logic [10:0]             window_column;
  logic [1:0][2:0]         window_row_phase;
  logic [2:0]              window_pixel_phase;
  logic [1:0][9:0]         window_pixel;
  logic [1:0][3:0][9:0]    window_horizontal;
  logic [1:0][3:0][9:0]    window_vertical;
  logic [1:0][3:0][9:0]    window_diagonal_45;
  logic [1:0][3:0][9:0]    window_diagonal_135;
  logic [NUM_HYP-1:0][3:0] hypothesis_count;
  logic [NUM_HYP-1:0][9:0] hypothesis_value;

  rms_window u_window (
    .clk              (engine_clk),
    .reset            (pixel_reset),
    .column_valid     (column_valid),
    .column_pixels    (column_pixels),
    .stripe_column    (stripe_column),
    .row_source       (row_source),
    .center_row_phase (center_row_phase),
    .column_phase     (column_phase),
    .window_valid     (window_valid),
    .window_column    (window_column),
    .row_phase        (window_row_phase),
    .pixel_phase      (window_pixel_phase),
    .pixel            (window_pixel),
    .horizontal       (window_horizontal),
    .vertical         (window_vertical),
    .diagonal_45      (window_diagonal_45),
    .diagonal_135     (window_diagonal_135)
  );

  // Set 0 of the window is the newest row, set 1 the center row
  for (genvar h = 0; h < NUM_HYP; h++) begin : g_hyp
    logic [2:0][9:0] newest_channel;

    rms_recon #(
      .HYPOTHESIS (h),
      .BAYER_ONLY (1'b0)
    ) u_recon_newest (
      .clk          (engine_clk),
      .row_phase    (window_row_phase[0]),
      .column_phase (window_pixel_phase),
      .pixel        (window_pixel[0]),
      .horizontal   (window_horizontal[0]),
      .vertical     (window_vertical[0]),
      .diagonal_45  (window_diagonal_45[0]),
      .diagonal_135 (window_diagonal_135[0]),
      .channel      (newest_channel)
    );

    rms_recon #(
      .HYPOTHESIS (h),
      .BAYER_ONLY (1'b1)
    ) u_recon_center (
      .clk          (engine_clk),
      .row_phase    (window_row_phase[1]),
      .column_phase (window_pixel_phase),
      .pixel        (window_pixel[1]),
      .horizontal   (window_horizontal[1]),
      .vertical     (window_vertical[1]),
      .diagonal_45  (window_diagonal_45[1]),
      .diagonal_135 (window_diagonal_135[1]),
      .channel      (hypothesis_value[h])
    );

    rms_homog u_homog (
      .clk           (engine_clk),
      .sram_clk      (clk),
      .reset         (pixel_reset),
      .test_mode     (test_mode),
      .window_valid  (window_valid),
      .window_column (window_column),
      .threshold     (threshold),
      .center_top    (center_top),
      .center_bottom (center_bottom),
      .red           (newest_channel[0]),
      .green         (newest_channel[1]),
      .blue          (newest_channel[2]),
      .count         (hypothesis_count[h])
    );
  end

  rms_select #(
    .NUM_HYP (NUM_HYP)
  ) u_select (
    .clk                (clk),
    .engine_clk         (engine_clk),
    .reset              (pixel_reset),
    .window_valid       (window_valid),
    .window_column      (window_column),
    .output_row         (output_row),
    .output_first_row   (output_first_row),
    .count              (hypothesis_count),
    .value              (hypothesis_value),
    .bypass_enable      (bypass_enable),
    .bypass_pixel       (bypass_pixel),
    .bypass_valid       (bypass_valid),
    .bypass_line_start  (bypass_line_start),
    .bypass_frame_start (bypass_frame_start),
    .bayer_pixel        (bayer_pixel),
    .bayer_valid        (bayer_valid),
    .bayer_line_start   (bayer_line_start),
    .bayer_frame_start  (bayer_frame_start)
  );

endmodule
