// Winner select and Bayer output

module rms_select #(
  parameter int NUM_HYP = 5
) (
  input  logic                    clk,
  input  logic                    engine_clk,
  input  logic                    reset,
  input  logic                    window_valid,
  input  logic [10:0]             window_column,
  input  logic                    output_row,
  input  logic                    output_first_row,
  input  logic [NUM_HYP-1:0][3:0] count,
  input  logic [NUM_HYP-1:0][9:0] value,
  input  logic                    bypass_enable,
  input  logic [9:0]              bypass_pixel,
  input  logic                    bypass_valid,
  input  logic                    bypass_line_start,
  input  logic                    bypass_frame_start,
  output logic [9:0]              bayer_pixel,
  output logic                    bayer_valid,
  output logic                    bayer_line_start,
  output logic                    bayer_frame_start
);

  localparam int OWN_FIRST = 4;
  localparam int OWN_LAST = 2043;

  // The center value arrives 5 cycles after the window column and the
  // count 12 cycles after it. The output register is loaded 32 cycles
  // after the window column, which fixes the block latency at six line
  // times plus 48 cycles.
  localparam int VALUE_DELAY = 7;
  localparam int FLAG_DELAY = 31;
  localparam int PAD_DELAY = 18;

  logic [VALUE_DELAY-1:0][NUM_HYP-1:0][9:0] value_delay;
  logic [NUM_HYP-1:0]                       winner;
  logic [9:0]                               chosen;
  logic [9:0]                               winner_value;
  logic [PAD_DELAY-1:0][9:0]                pad;
  logic [FLAG_DELAY-1:0]                    own_column;
  logic [FLAG_DELAY-1:0]                    first_column;
  logic                                     engine_valid;
  logic                                     engine_first;

  // Wait for the count
  always_ff @(posedge engine_clk) begin
    value_delay <= {value_delay[VALUE_DELAY-2:0], value};
  end

  // Pick the highest count, the earliest hypothesis on a tie
  always_comb begin
    for (int candidate = 0; candidate < NUM_HYP; candidate++) begin
      winner[candidate] = 1'b1;
      for (int other = 0; other < NUM_HYP; other++) begin
        if (other < candidate) begin
          winner[candidate] = winner[candidate] && count[candidate] > count[other];
        end else if (other > candidate) begin
          winner[candidate] = winner[candidate] && count[candidate] >= count[other];
        end
      end
    end
  end

  always_comb begin
    chosen = 10'd0;
    for (int candidate = 0; candidate < NUM_HYP; candidate++) begin
      chosen = chosen | ({10{winner[candidate]}} & value_delay[VALUE_DELAY-1][candidate]);
    end
  end

  always_ff @(posedge engine_clk) begin
    winner_value <= chosen;
  end

  // Pad to the fixed latency
  always_ff @(posedge engine_clk) begin
    pad <= {pad[PAD_DELAY-2:0], winner_value};
  end

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      own_column <= '0;
      first_column <= '0;
    end else begin
      own_column <= {own_column[FLAG_DELAY-2:0], window_valid && window_column >= 11'(OWN_FIRST) && window_column <= 11'(OWN_LAST)};
      first_column <= {first_column[FLAG_DELAY-2:0], window_valid && window_column == 11'(OWN_FIRST)};
    end
  end

  assign engine_valid = own_column[FLAG_DELAY-1] && output_row;
  assign engine_first = first_column[FLAG_DELAY-1];

  // Drive the port from the engine, the bypass stream or zero
  always_ff @(posedge clk) begin
    if (reset) begin
      bayer_pixel <= 10'd0;
      bayer_valid <= 1'b0;
      bayer_line_start <= 1'b0;
      bayer_frame_start <= 1'b0;
    end else if (engine_valid) begin
      bayer_pixel <= pad[PAD_DELAY-1];
      bayer_valid <= 1'b1;
      bayer_line_start <= engine_first;
      bayer_frame_start <= engine_first && output_first_row;
    end else if (bypass_enable) begin
      bayer_pixel <= bypass_pixel;
      bayer_valid <= bypass_valid;
      bayer_line_start <= bypass_line_start;
      bayer_frame_start <= bypass_frame_start;
    end else begin
      bayer_pixel <= 10'd0;
      bayer_valid <= 1'b0;
      bayer_line_start <= 1'b0;
      bayer_frame_start <= 1'b0;
    end
  end

endmodule
