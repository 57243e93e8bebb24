// Reconstruction window

module rms_window (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  column_valid,
  input  logic [99:0]           column_pixels,
  input  logic [10:0]           stripe_column,
  input  logic [39:0]           row_source,
  input  logic [2:0]            center_row_phase,
  input  logic [2:0]            column_phase,
  output logic                  window_valid,
  output logic [10:0]           window_column,
  output logic [1:0][2:0]       row_phase,
  output logic [2:0]            pixel_phase,
  output logic [1:0][9:0]       pixel,
  output logic [1:0][3:0][9:0]  horizontal,
  output logic [1:0][3:0][9:0]  vertical,
  output logic [1:0][3:0][9:0]  diagonal_45,
  output logic [1:0][3:0][9:0]  diagonal_135
);

  // Each reconstructed row (set 0 newest, set 1 center) reads five rows:
  // the last row of the cluster row above, the first and last rows of its
  // own cluster row, the first row of the cluster row below, and its own
  // row. The same holds for columns, so every kernel tap is one of these
  // rows at the pixel's column or at one of four cluster edge columns.
  localparam int OUTER_NORTH = 0;
  localparam int CLUSTER_NORTH = 1;
  localparam int PIXEL_ROW = 2;
  localparam int CLUSTER_SOUTH = 3;
  localparam int OUTER_SOUTH = 4;

  // Tap order within a direction: A, Sa, B, Sb.
  localparam int TAP_A = 0;
  localparam int TAP_SIDE_A = 1;
  localparam int TAP_B = 2;
  localparam int TAP_SIDE_B = 3;

  // Stage 0 is the input register, stage 5 the pixel's column.
  localparam int PIXEL_STAGE = 5;

  logic [9:0][9:0]            column_register;
  logic [PIXEL_STAGE:0]       stage_valid;
  logic [PIXEL_STAGE:0][10:0] stage_column;
  logic [2:0]                 column_offset;
  logic [1:0]                 next_offset;
  logic                       edge_load;

  // Register the column
  always_ff @(posedge clk) begin
    column_register <= column_pixels;
    column_offset <= column_phase;
  end

  // Carry the column number along the shift stages
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[PIXEL_STAGE-1:0], column_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_column <= {stage_column[PIXEL_STAGE-1:0], stripe_column};
  end

  assign window_valid = stage_valid[PIXEL_STAGE];
  assign window_column = stage_column[PIXEL_STAGE];

  // Flag the first column of a cluster one stage before the pixel stage
  assign next_offset = stage_column[PIXEL_STAGE-2][1:0] + column_offset[1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      edge_load <= 1'b0;
    end else begin
      edge_load <= next_offset == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    pixel_phase <= stage_column[PIXEL_STAGE-1][2:0] + column_offset + 3'd4;
  end

  // Set 0 is the newest row (window row 4), set 1 the center row (row 5)
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic [2:0]           phase;
    logic [1:0]           offset;
    logic [4:0][3:0]      window_row;
    logic [4:0][9:0]      slot;
    logic [4:0][9:0]      chosen;
    logic [4:0][4:0][9:0] shift;

    // Find the window row of each role. Row k holds row R-k, so the rows
    // above the pixel have the higher numbers.
    assign phase = center_row_phase + ((set == 0) ? 3'd1 : 3'd0);
    assign offset = phase[1:0];
    assign window_row[OUTER_NORTH] = 4'(5 + set) + {2'b00, offset};
    assign window_row[CLUSTER_NORTH] = 4'(4 + set) + {2'b00, offset};
    assign window_row[PIXEL_ROW] = 4'(4 + set);
    assign window_row[CLUSTER_SOUTH] = 4'(1 + set) + {2'b00, offset};
    assign window_row[OUTER_SOUTH] = 4'(set) + {2'b00, offset};

    always_ff @(posedge clk) begin
      row_phase[set] <= phase;
    end

    for (genvar role = 0; role < 5; role++) begin : g_role
      // Look up the line-store slot of the role, one-hot
      always_ff @(posedge clk) begin
        slot[role] <= 10'd1 << row_source[4*window_row[role] +: 4];
      end

      // Select it and shift it along
      assign chosen[role] = slot_pixel(column_register, slot[role]);

      always_ff @(posedge clk) begin
        shift[role] <= {shift[role][3:0], chosen[role]};
      end
    end

    // Capture the cluster edge columns as the pixel enters a cluster. The
    // cluster's first column is then in shift stage 3, the column west of
    // it in stage 4, its last column in stage 0 and the first column of
    // the next cluster in the input register.
    always_ff @(posedge clk) begin
      if (edge_load) begin
        horizontal[set][TAP_A] <= shift[PIXEL_ROW][4];
        horizontal[set][TAP_SIDE_A] <= shift[PIXEL_ROW][3];
        horizontal[set][TAP_B] <= chosen[PIXEL_ROW];
        horizontal[set][TAP_SIDE_B] <= shift[PIXEL_ROW][0];
        diagonal_135[set][TAP_A] <= shift[OUTER_NORTH][4];
        diagonal_135[set][TAP_SIDE_A] <= shift[CLUSTER_NORTH][3];
        diagonal_135[set][TAP_B] <= chosen[OUTER_SOUTH];
        diagonal_135[set][TAP_SIDE_B] <= shift[CLUSTER_SOUTH][0];
        diagonal_45[set][TAP_A] <= shift[OUTER_SOUTH][4];
        diagonal_45[set][TAP_SIDE_A] <= shift[CLUSTER_SOUTH][3];
        diagonal_45[set][TAP_B] <= chosen[OUTER_NORTH];
        diagonal_45[set][TAP_SIDE_B] <= shift[CLUSTER_NORTH][0];
      end
    end

    // Present the pixel's own column
    assign pixel[set] = shift[PIXEL_ROW][4];
    assign vertical[set][TAP_A] = shift[OUTER_NORTH][4];
    assign vertical[set][TAP_SIDE_A] = shift[CLUSTER_NORTH][4];
    assign vertical[set][TAP_B] = shift[OUTER_SOUTH][4];
    assign vertical[set][TAP_SIDE_B] = shift[CLUSTER_SOUTH][4];
  end

  function automatic logic [9:0] slot_pixel(input logic [9:0][9:0] column, input logic [9:0] select);
    slot_pixel = 10'd0;
    for (int index = 0; index < 10; index++) begin
      slot_pixel = slot_pixel | ({10{select[index]}} & column[index]);
    end
  endfunction

endmodule
