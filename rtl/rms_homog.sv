// Homogeneity count

module rms_homog (
  input  logic        clk,
  input  logic        sram_clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        window_valid,
  input  logic [10:0] window_column,
  input  logic [8:0]  threshold,
  input  logic        center_top,
  input  logic        center_bottom,
  input  logic [9:0]  red,
  input  logic [9:0]  green,
  input  logic [9:0]  blue,
  output logic [3:0]  count
);

  // A chroma pair is {G-R, G-B}, 8 bits each. An SRAM word holds eight
  // columns, 32 bits a column, with the newer row in the low half.
  localparam int OWN_FIRST = 4;
  localparam int OWN_LAST = 2043;

  // The word is read when the window's pixel is column 8w+5 and written
  // seven cycles later.
  localparam logic [2:0] READ_POSITION = 3'd5;
  localparam int WRITE_DELAY = 7;

  // The differences of column s are registered 10 cycles after s was the
  // window's pixel column.
  localparam int EDGE_DELAY = 10;

  // Neighbor order: NW, N, NE, W, E, SW, S, SE.
  localparam int NORTH_WEST = 0;
  localparam int NORTH = 1;
  localparam int NORTH_EAST = 2;
  localparam int WEST = 3;
  localparam int EAST = 4;
  localparam int SOUTH_WEST = 5;
  localparam int SOUTH = 6;
  localparam int SOUTH_EAST = 7;

  logic                         read_next;
  logic [WRITE_DELAY:0]         read_phase;
  logic                         sram_access;
  logic                         sram_write;
  logic [7:0]                   sram_address;
  logic [255:0]                 write_data;
  logic [255:0]                 read_data;

  logic [15:0]                  chroma;
  logic [7:0][15:0]             newest;
  logic [WRITE_DELAY-1:0][31:0] read_column;
  logic [31:0]                  stored_next;
  logic [31:0]                  last_stored;
  logic [2:0][31:0]             stored;

  logic [EDGE_DELAY-1:0]        first_column;
  logic [EDGE_DELAY-1:0]        last_column;
  logic [8:0]                   threshold_copy;
  logic                         north_allowed;
  logic                         south_allowed;

  logic [7:0][15:0]             neighbor;
  logic [15:0]                  center;
  logic [7:0]                   border;
  logic [7:0][1:0][7:0]         difference;
  logic [7:0]                   similar;

  // Schedule the SRAM accesses
  assign read_next = window_valid && window_column[2:0] == READ_POSITION;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_phase <= '0;
      sram_access <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      read_phase <= {read_phase[WRITE_DELAY-1:0], read_next};
      sram_access <= read_next || read_phase[WRITE_DELAY-1];
      sram_write <= read_phase[WRITE_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      sram_address <= window_column[10:3];
    end
  end

  // Write the newest row over the older stored row. The read data holds
  // until the write, so the row that moves down is taken from it directly.
  for (genvar position = 0; position < 8; position++) begin : g_write
    assign write_data[32*position +: 16] = newest[7-position];
    assign write_data[32*position+16 +: 16] = read_data[32*position +: 16];
  end

  // The wrapper gates the free-running clock with the access
  rms_sram u_sram (
    .clk        (sram_clk),
    .force_open (reset),
    .test_mode  (test_mode),
    .access     (sram_access),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Form the chroma of the newest row
  assign chroma = {half_difference(green, red), half_difference(green, blue)};

  always_ff @(posedge clk) begin
    newest <= {newest[6:0], chroma};
  end

  // Stream the stored rows out of the read word. The write destroys the
  // read data, so the word's last column is kept aside at the write.
  for (genvar position = 0; position < WRITE_DELAY; position++) begin : g_read
    assign read_column[position] = {32{read_phase[position+1]}} & read_data[32*position +: 32];
  end

  assign stored_next = ({32{read_phase[WRITE_DELAY:1] == '0}} & last_stored) | merged(read_column);

  always_ff @(posedge clk) begin
    if (read_phase[WRITE_DELAY]) begin
      last_stored <= read_data[255:224];
    end
    stored <= {stored[1:0], stored_next};
  end

  // Delay the column edge flags to the count
  always_ff @(posedge clk) begin
    if (reset) begin
      first_column <= '0;
      last_column <= '0;
      north_allowed <= 1'b0;
      south_allowed <= 1'b0;
    end else begin
      first_column <= {first_column[EDGE_DELAY-2:0], window_valid && window_column == 11'(OWN_FIRST)};
      last_column <= {last_column[EDGE_DELAY-2:0], window_valid && window_column == 11'(OWN_LAST)};
      north_allowed <= !center_top;
      south_allowed <= !center_bottom;
    end
  end

  always_ff @(posedge clk) begin
    threshold_copy <= threshold;
  end

  // Gather the 3x3 neighborhood of the center column
  assign center = stored[1][15:0];
  assign neighbor[NORTH_WEST] = stored[2][31:16];
  assign neighbor[NORTH] = stored[1][31:16];
  assign neighbor[NORTH_EAST] = stored[0][31:16];
  assign neighbor[WEST] = stored[2][15:0];
  assign neighbor[EAST] = stored[0][15:0];
  assign neighbor[SOUTH_WEST] = newest[4];
  assign neighbor[SOUTH] = newest[3];
  assign neighbor[SOUTH_EAST] = newest[2];

  // Keep neighbors inside the frame and the own columns
  assign border[NORTH_WEST] = north_allowed && !first_column[EDGE_DELAY-1];
  assign border[NORTH] = north_allowed;
  assign border[NORTH_EAST] = north_allowed && !last_column[EDGE_DELAY-1];
  assign border[WEST] = !first_column[EDGE_DELAY-1];
  assign border[EAST] = !last_column[EDGE_DELAY-1];
  assign border[SOUTH_WEST] = south_allowed && !first_column[EDGE_DELAY-1];
  assign border[SOUTH] = south_allowed;
  assign border[SOUTH_EAST] = south_allowed && !last_column[EDGE_DELAY-1];

  for (genvar side = 0; side < 8; side++) begin : g_side
    logic [8:0] distance;

    // Take the absolute chroma differences
    always_ff @(posedge clk) begin
      difference[side][1] <= absolute_difference(neighbor[side][15:8], center[15:8]);
      difference[side][0] <= absolute_difference(neighbor[side][7:0], center[7:0]);
    end

    // Compare their sum with the threshold. The border flag gates the
    // compare so that unknown chroma outside the frame never reaches the
    // count.
    assign distance = {1'b0, difference[side][1]} + {1'b0, difference[side][0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        similar[side] <= 1'b0;
      end else begin
        similar[side] <= border[side] && distance <= threshold_copy;
      end
    end
  end

  // Count the similar neighbors
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= population(similar);
    end
  end

  // floor((G - X + 1) / 2) is the difference of the halves, plus one when
  // only G is odd. Saturate it to -128 .. 127.
  function automatic logic [7:0] half_difference(input logic [9:0] minuend, input logic [9:0] subtrahend);
    logic [10:0] halved;
    halved = {2'b00, minuend[9:1]} - {2'b00, subtrahend[9:1]} + {10'd0, minuend[0] && !subtrahend[0]};
    if (!halved[10] && halved[9:7] != 3'b000) begin
      half_difference = 8'h7f;
    end else if (halved[10] && halved[9:7] != 3'b111) begin
      half_difference = 8'h80;
    end else begin
      half_difference = halved[7:0];
    end
  endfunction

  // |a - b| of two signed chroma values, from both subtractions
  function automatic logic [7:0] absolute_difference(input logic [7:0] left, input logic [7:0] right);
    logic [8:0] forward;
    logic [7:0] backward;
    forward = {left[7], left} - {right[7], right};
    backward = right - left;
    absolute_difference = forward[8] ? backward : forward[7:0];
  endfunction

  function automatic logic [31:0] merged(input logic [WRITE_DELAY-1:0][31:0] columns);
    merged = 32'd0;
    for (int position = 0; position < WRITE_DELAY; position++) begin
      merged = merged | columns[position];
    end
  endfunction

  function automatic logic [3:0] population(input logic [7:0] flags);
    population = 4'd0;
    for (int side = 0; side < 8; side++) begin
      population = population + {3'd0, flags[side]};
    end
  endfunction

endmodule
