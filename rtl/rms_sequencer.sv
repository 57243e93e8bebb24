// Line sequencer

module rms_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic [11:0] line_position,
  input  logic        frame_busy,
  input  logic        row_arrives,
  input  logic [2:0]  flush_index,
  input  logic [3:0]  line_count,
  input  logic [2:0]  line_phase,
  input  logic [2:0]  last_row_phase,
  input  logic        bypass,
  input  logic [8:0]  config_threshold,
  input  logic [2:0]  config_row_phase,
  input  logic [2:0]  config_column_phase,
  output logic        halo_line,
  output logic        store_clock_enable,
  output logic [3:0]  sram_access,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic        read_capture,
  output logic [1:0]  read_bank,
  output logic        write_load,
  output logic [1:0]  newest_source,
  output logic        halo_pair,
  output logic        stream_low,
  output logic        stream_high,
  output logic        engine_enable,
  output logic        column_valid,
  output logic [10:0] stripe_column,
  output logic [39:0] row_source,
  output logic [2:0]  center_row_phase,
  output logic [2:0]  column_phase,
  output logic [8:0]  threshold,
  output logic        center_top,
  output logic        center_bottom,
  output logic        output_row,
  output logic        output_first_row
);

  localparam logic [1:0] NEWEST_ZERO = 2'd0;
  localparam logic [1:0] NEWEST_ROW = 2'd1;
  localparam logic [1:0] NEWEST_EAST = 2'd2;
  localparam logic [1:0] NEWEST_WEST = 2'd3;

  logic       store_line;
  logic       final_line;
  logic       line_slot;
  logic       processing_next;
  logic       stream_line;
  logic       reading;
  logic       read_gap;
  logic [9:0] read_count;
  logic       main_first;
  logic       main_read;
  logic       merge_read;
  logic       read_now;
  logic [9:0] read_word;
  logic       request_valid;
  logic       request_merge;
  logic [9:0] request_word;
  logic       fetch_valid;
  logic       fetch_merge;
  logic [9:0] fetch_word;
  logic       fetch_row;
  logic       write_valid;
  logic [9:0] write_word;
  logic       plan_now;
  logic       source_now;
  logic [3:0] plan_rows;
  logic [2:0] plan_phase;
  logic [2:0] plan_fill;
  logic [2:0] plan_last_phase;
  logic       plan_top_cluster;
  logic [3:0] plan_top_slot;
  logic       plan_top_arrived;
  logic       plan_bottom;
  logic       plan_end;
  logic [3:0] bottom_slot;
  logic [39:0] source_next;
  logic       window_cluster;
  logic [3:0] window_slot;

  // line enables
  assign store_line = frame_busy && !bypass;
  assign halo_line = store_line && row_arrives;
  assign final_line = !row_arrives && (flush_index == 3'd5);
  assign line_slot = frame_busy && (line_position == 12'd1);

  // Lines 5 to H+5 process row R = L-1. The decision is made at the slot
  // from the counts of the line before.
  assign processing_next = (line_count >= 4'd4) && !final_line && !bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_line <= 1'b0;
      engine_enable <= 1'b0;
    end else if (line_slot) begin
      stream_line <= processing_next;
      engine_enable <= processing_next;
    end else if (line_position == 12'd2200) begin
      engine_enable <= 1'b0;
    end
  end

  // open the store clock for the line and the west merge
  always_ff @(posedge clk) begin
    if (reset) begin
      store_clock_enable <= 1'b0;
    end else begin
      store_clock_enable <= store_line && (line_position >= 12'd2) && (line_position <= 12'd2105);
    end
  end

  // Word p is read at LS+3+2p and written at LS+6+2p. The west halo merge
  // reads words 0 and 1 at LS+2101 and LS+2103.
  assign main_first = store_line && (line_position == 12'd2);
  assign main_read = main_first || (reading && !read_gap);
  assign merge_read = halo_line && (line_position[11:2] == 10'd525) && !line_position[0];
  assign read_now = main_read || merge_read;

  always_comb begin
    if (merge_read) begin
      read_word = {9'd0, line_position[1]};
    end else if (main_first) begin
      read_word = '0;
    end else begin
      read_word = read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_gap <= 1'b0;
      read_count <= '0;
    end else begin
      read_gap <= main_read;
      if (main_read) begin
        read_count <= read_word + 10'd1;
      end
      if (main_first) begin
        reading <= 1'b1;
      end else if (main_read && (read_word == 10'd1023)) begin
        reading <= 1'b0;
      end
    end
  end

  // issue reads and writes
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_access <= '0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else if (read_now) begin
      sram_access <= 4'd1 << read_word[9:8];
      sram_write <= 1'b0;
      sram_address <= read_word[7:0];
    end else if (write_valid) begin
      sram_access <= 4'd1 << write_word[9:8];
      sram_write <= 1'b1;
      sram_address <= write_word[7:0];
    end else begin
      sram_access <= '0;
      sram_write <= 1'b0;
    end
  end

  // follow each word through the store
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      fetch_valid <= 1'b0;
      write_valid <= 1'b0;
      stream_low <= 1'b0;
      stream_high <= 1'b0;
    end else begin
      request_valid <= read_now;
      fetch_valid <= request_valid;
      write_valid <= fetch_valid;
      stream_low <= fetch_valid && !fetch_merge && stream_line;
      stream_high <= stream_low;
    end
  end

  always_ff @(posedge clk) begin
    request_merge <= merge_read;
    request_word <= read_word;
    fetch_merge <= request_merge;
    fetch_word <= request_word;
    fetch_row <= row_arrives;
    write_word <= fetch_word;
  end

  // stage and merge controls
  assign read_capture = fetch_valid;
  assign read_bank = fetch_word[9:8];
  assign write_load = write_valid;

  // choose what enters the newest slot
  always_ff @(posedge clk) begin
    halo_pair <= fetch_word[0];
    if (fetch_merge) begin
      newest_source <= NEWEST_WEST;
    end else if (!fetch_row || (fetch_word <= 10'd1)) begin
      newest_source <= NEWEST_ZERO;
    end else if (fetch_word >= 10'd1022) begin
      newest_source <= NEWEST_EAST;
    end else begin
      newest_source <= NEWEST_ROW;
    end
  end

  // stream one stripe column a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      column_valid <= 1'b0;
      stripe_column <= '0;
    end else begin
      column_valid <= stream_low || stream_high;
      stripe_column <= column_valid ? stripe_column + 11'd1 : 11'd0;
    end
  end

  // Per-line values for the next line are planned at position 2300 and
  // set one cycle later, well after the stream and before the next slot.
  assign plan_now = frame_busy && (line_position == 12'd2300);

  always_ff @(posedge clk) begin
    if (reset) begin
      source_now <= 1'b0;
    end else begin
      source_now <= plan_now;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_now) begin
      plan_rows <= line_count;
      plan_phase <= line_phase + config_row_phase;
      plan_fill <= row_arrives ? 3'd0 : flush_index + 3'd1;
      plan_last_phase <= last_row_phase + config_row_phase;
      plan_top_cluster <= config_row_phase[2];
      plan_top_slot <= line_count - (4'd4 - {2'd0, config_row_phase[1:0]});
      plan_top_arrived <= line_count >= (4'd4 - {2'd0, config_row_phase[1:0]});
      plan_bottom <= !row_arrives && (flush_index == 3'd4);
      plan_end <= !row_arrives && (flush_index == 3'd5);
    end
  end

  // Fill rows keep the cluster row of the row they replace. Above the frame
  // the source is row 0 or the first row of the next cluster row. Below the
  // frame it is the last row with the same cluster row.
  assign bottom_slot = {1'b0, plan_fill} + {2'd0, plan_last_phase[1:0]} + 4'd1;

  always_comb begin
    source_next = '0;
    for (int k = 0; k < 10; k++) begin
      window_cluster = 3'(plan_phase - 3'(k)) >= 3'd4;
      window_slot = 4'(k);
      if (4'(k) > plan_rows) begin
        if (window_cluster == plan_top_cluster) begin
          window_slot = plan_rows;
        end else if (plan_top_arrived) begin
          window_slot = plan_top_slot;
        end
      end else if (4'(k) < {1'b0, plan_fill}) begin
        if (window_cluster == plan_last_phase[2]) begin
          window_slot = {1'b0, plan_fill};
        end else begin
          window_slot = bottom_slot;
        end
      end
      source_next[4*k +: 4] = window_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_source <= '0;
      center_row_phase <= '0;
      column_phase <= '0;
      threshold <= '0;
      center_top <= 1'b0;
      center_bottom <= 1'b0;
      output_row <= 1'b0;
    end else if (source_now) begin
      row_source <= source_next;
      center_row_phase <= plan_phase + 3'd3;
      column_phase <= config_column_phase;
      threshold <= config_threshold;
      center_top <= plan_rows == 4'd5;
      center_bottom <= plan_bottom;
      output_row <= (plan_rows >= 4'd5) && !plan_end;
    end
  end

  assign output_first_row = center_top;

endmodule
