// Raw input and frame timing

module rms_input (
  input  logic        clk,
  input  logic        reset,
  input  logic [9:0]  raw_pixel,
  input  logic        raw_valid,
  input  logic        raw_line_start,
  input  logic        raw_frame_start,
  input  logic        bypass,
  output logic        frame_accept,
  output logic [9:0]  pixel,
  output logic [9:0]  store_pixel,
  output logic [11:0] line_position,
  output logic        frame_busy,
  output logic        row_arrives,
  output logic [2:0]  flush_index,
  output logic [3:0]  line_count,
  output logic [2:0]  line_phase,
  output logic [2:0]  last_row_phase,
  output logic        bypass_enable,
  output logic [9:0]  bypass_pixel,
  output logic        bypass_valid,
  output logic        bypass_line_start,
  output logic        bypass_frame_start
);

  localparam logic [11:0] LAST_POSITION = 12'd2559;

  logic       input_valid;
  logic       input_line_start;
  logic       input_frame_start;
  logic [9:0] delayed_pixel;
  logic       delayed_valid;
  logic       delayed_line_start;
  logic       delayed_frame_start;
  logic       line_slot;
  logic       final_line;

  // register the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel <= '0;
      input_valid <= 1'b0;
      input_line_start <= 1'b0;
      input_frame_start <= 1'b0;
    end else begin
      pixel <= raw_valid ? raw_pixel : '0;
      input_valid <= raw_valid;
      input_line_start <= raw_line_start;
      input_frame_start <= raw_frame_start;
    end
  end

  // A line slot is the cycle after LS, when the sampled line start is seen.
  // The last flush line ends at the slot of line H+6, which may also accept
  // the next frame.
  assign line_slot = frame_busy && (line_position == 12'd1);
  assign final_line = !row_arrives && (flush_index == 3'd5);
  assign frame_accept = input_frame_start && input_line_start && input_valid && (!frame_busy || (line_slot && final_line));

  // track lines and rows
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_busy <= 1'b0;
      row_arrives <= 1'b0;
      flush_index <= '0;
      line_count <= '0;
      line_phase <= '0;
      last_row_phase <= '0;
      line_position <= '0;
    end else if (frame_accept) begin
      frame_busy <= 1'b1;
      row_arrives <= 1'b1;
      flush_index <= '0;
      line_count <= '0;
      line_phase <= '0;
      line_position <= 12'd2;
    end else if (line_slot && final_line) begin
      frame_busy <= 1'b0;
      line_position <= '0;
    end else if (frame_busy) begin
      line_position <= (line_position == LAST_POSITION) ? 12'd0 : line_position + 12'd1;
      if (line_slot) begin
        line_count <= (line_count == 4'd15) ? line_count : line_count + 4'd1;
        line_phase <= line_phase + 3'd1;
        if (row_arrives && !input_line_start) begin
          row_arrives <= 1'b0;
          last_row_phase <= line_phase;
        end
        if (!row_arrives) begin
          flush_index <= flush_index + 3'd1;
        end
      end
    end
  end

  // delay the input for bypass and the line store
  always_ff @(posedge clk) begin
    if (reset) begin
      delayed_pixel <= '0;
      delayed_valid <= 1'b0;
      delayed_line_start <= 1'b0;
      delayed_frame_start <= 1'b0;
      store_pixel <= '0;
      bypass_enable <= 1'b0;
      bypass_valid <= 1'b0;
      bypass_line_start <= 1'b0;
      bypass_frame_start <= 1'b0;
    end else begin
      delayed_pixel <= pixel;
      delayed_valid <= input_valid;
      delayed_line_start <= input_line_start;
      delayed_frame_start <= input_frame_start;
      store_pixel <= delayed_pixel;
      bypass_enable <= bypass;
      bypass_valid <= delayed_valid;
      bypass_line_start <= delayed_line_start;
      bypass_frame_start <= delayed_frame_start;
    end
  end

  assign bypass_pixel = store_pixel;

endmodule
