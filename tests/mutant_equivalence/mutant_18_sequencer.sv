// Sequencer row sources for mutant 18

module mutant_18_sequencer (
  input logic       clk,
  input logic       reset,
  input logic [9:0] raw_pixel,
  input logic       raw_valid,
  input logic       raw_line_start,
  input logic       raw_frame_start,
  input logic       bypass,
  input logic [8:0] config_threshold,
  input logic [2:0] config_row_phase,
  input logic [2:0] config_column_phase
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

  rms_input u_input (
    .clk                (clk),
    .reset              (reset),
    .raw_pixel          (raw_pixel),
    .raw_valid          (raw_valid),
    .raw_line_start     (raw_line_start),
    .raw_frame_start    (raw_frame_start),
    .bypass             (bypass),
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
    .bypass              (bypass),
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

  // Find the window row that set 0 reads as its cluster south row
  logic [2:0] newest_phase;
  logic [3:0] south_row;

  assign newest_phase = center_row_phase + 3'd1;
  assign south_row = 4'd1 + {2'b00, newest_phase[1:0]};

  always @(posedge clk) begin
    // check the slot on the mutated tap
    assert (row_source[4*south_row +: 4] != 4'd7);

    // Flush lines count on from the phase of the last row
    if (frame_busy && row_arrives) begin
      assert (flush_index == 3'd0);
    end
    if (frame_busy && !row_arrives) begin
      assert (line_phase == last_row_phase + 3'd1 + flush_index);
    end
    if (frame_busy) begin
      assert (flush_index <= 3'd5);
    end

    // The plan keeps the same relation
    assert (u_sequencer.plan_fill <= 3'd6);
    if (u_sequencer.plan_fill != 3'd0) begin
      assert (u_sequencer.plan_phase == u_sequencer.plan_last_phase + u_sequencer.plan_fill);
    end
    if (u_sequencer.plan_top_arrived) begin
      assert (u_sequencer.plan_top_slot <= u_sequencer.plan_rows);
    end
  end

endmodule
