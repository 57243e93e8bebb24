// Hypothesis reconstruction

module rms_recon #(
  parameter int HYPOTHESIS = 0,
  parameter bit BAYER_ONLY = 1'b0,
  localparam int CHANNELS = BAYER_ONLY ? 1 : 3
) (
  input  logic                     clk,
  input  logic [2:0]               row_phase,
  input  logic [2:0]               column_phase,
  input  logic [9:0]               pixel,
  input  logic [3:0][9:0]          horizontal,
  input  logic [3:0][9:0]          vertical,
  input  logic [3:0][9:0]          diagonal_45,
  input  logic [3:0][9:0]          diagonal_135,
  output logic [CHANNELS-1:0][9:0] channel
);

  // Tap order within a direction: A, Sa, B, Sb.
  localparam int TAP_A = 0;
  localparam int TAP_SIDE_A = 1;
  localparam int TAP_B = 2;
  localparam int TAP_SIDE_B = 3;

  localparam int NON_DIRECTIONAL = 4;

  // Directional hypotheses pair a green estimate with a diagonal one
  localparam bit GREEN_FROM_VERTICAL = (HYPOTHESIS == 1) || (HYPOTHESIS == 2);
  localparam bit OTHER_FROM_45 = (HYPOTHESIS == 0) || (HYPOTHESIS == 2);
  localparam int SLOTS = (HYPOTHESIS == NON_DIRECTIONAL) ? (BAYER_ONLY ? 2 : 4) : (BAYER_ONLY ? 1 : 2);

  localparam logic [1:0] GREEN = 2'd0;
  localparam logic [1:0] RED = 2'd1;
  localparam logic [1:0] BLUE = 2'd2;

  logic [1:0] row_offset;
  logic [1:0] column_offset;
  logic       cluster_row;
  logic       cluster_column;
  logic       pixel_green;
  logic [1:0] tetra_color;
  logic       horizontal_red;

  logic [2:0] horizontal_weight;
  logic [2:0] vertical_weight;
  logic [2:0] diagonal_45_weight;
  logic [2:0] diagonal_135_weight;

  logic [SLOTS-1:0]       use_horizontal;
  logic [SLOTS-1:0]       use_vertical;
  logic [SLOTS-1:0]       use_diagonal_45;
  logic [SLOTS-1:0]       use_diagonal_135;
  logic [2:0]             combine_next;
  logic [SLOTS-1:0][9:0]  estimate;
  logic [3:0][9:0]        pixel_stage;
  logic [3:0][2:0]        combine_stage;

  // Decode the cluster position and colors
  assign row_offset = row_phase[1:0];
  assign column_offset = column_phase[1:0];
  assign cluster_row = row_phase[2];
  assign cluster_column = column_phase[2];
  assign pixel_green = cluster_row == cluster_column;
  assign tetra_color = pixel_green ? GREEN : (cluster_row ? BLUE : RED);

  // At a green pixel the horizontal estimate is red in the upper cluster
  // row and blue in the lower one. The vertical estimate is the other.
  assign horizontal_red = !cluster_row;

  // Look up the weights of A
  assign horizontal_weight = edge_weight(column_offset);
  assign vertical_weight = edge_weight(row_offset);
  assign diagonal_135_weight = corner_weight({1'b0, row_offset} + {1'b0, column_offset});
  assign diagonal_45_weight = corner_weight({1'b0, column_offset} - {1'b0, row_offset} + 3'd3);

  // Choose the direction of each slot. The channel plan that travels with
  // the pixel is {pixel color, horizontal slot is red} for full RGB, and
  // {average, own pixel, second slot} for the Bayer value alone.
  if (!BAYER_ONLY) begin : g_full_choice
    if (HYPOTHESIS != NON_DIRECTIONAL) begin : g_directional
      assign use_horizontal = {pixel_green && GREEN_FROM_VERTICAL, !GREEN_FROM_VERTICAL};
      assign use_vertical = {pixel_green && !GREEN_FROM_VERTICAL, GREEN_FROM_VERTICAL};
      assign use_diagonal_45 = {!pixel_green && OTHER_FROM_45, 1'b0};
      assign use_diagonal_135 = {!pixel_green && !OTHER_FROM_45, 1'b0};
      assign combine_next = {tetra_color, horizontal_red ^ GREEN_FROM_VERTICAL};
    end else begin : g_average
      assign use_horizontal = 4'b0001;
      assign use_vertical = 4'b0010;
      assign use_diagonal_135 = 4'b0100;
      assign use_diagonal_45 = 4'b1000;
      assign combine_next = {tetra_color, horizontal_red};
    end
  end else begin : g_bayer_choice
    logic [1:0] bayer_color;
    logic       horizontal_gives_bayer;
    logic       diagonal_needed;

    assign bayer_color = (row_phase[0] == column_phase[0]) ? GREEN : (row_phase[0] ? BLUE : RED);
    assign horizontal_gives_bayer = (bayer_color == RED) == horizontal_red;
    assign diagonal_needed = !pixel_green && bayer_color != GREEN;

    if (HYPOTHESIS != NON_DIRECTIONAL) begin : g_directional
      assign use_horizontal = pixel_green ? horizontal_gives_bayer : (!diagonal_needed && !GREEN_FROM_VERTICAL);
      assign use_vertical = pixel_green ? !horizontal_gives_bayer : (!diagonal_needed && GREEN_FROM_VERTICAL);
      assign use_diagonal_45 = diagonal_needed && OTHER_FROM_45;
      assign use_diagonal_135 = diagonal_needed && !OTHER_FROM_45;
      assign combine_next = {1'b0, bayer_color == tetra_color, 1'b0};
    end else begin : g_average
      assign use_horizontal = {1'b0, !diagonal_needed};
      assign use_diagonal_135 = {1'b0, diagonal_needed};
      assign use_vertical = {!diagonal_needed, 1'b0};
      assign use_diagonal_45 = {diagonal_needed, 1'b0};
      assign combine_next = {!pixel_green, bayer_color == tetra_color, pixel_green && !horizontal_gives_bayer};
    end
  end

  // Estimate one direction in each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [3:0][9:0] taps;
    logic [2:0]      weight;
    logic [3:0][9:0] operand;
    logic [2:0]      operand_weight;
    logic [12:0]     product_a;
    logic [12:0]     product_b;
    logic [12:0]     base;
    logic [12:0]     partial_sum;
    logic [12:0]     partial_base;
    logic [11:0]     quotient;

    // Select the taps and the weight
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      assign taps[tap] = ({10{use_horizontal[slot]}} & horizontal[tap])
                       | ({10{use_vertical[slot]}} & vertical[tap])
                       | ({10{use_diagonal_45[slot]}} & diagonal_45[tap])
                       | ({10{use_diagonal_135[slot]}} & diagonal_135[tap]);
    end

    assign weight = ({3{use_horizontal[slot]}} & horizontal_weight)
                  | ({3{use_vertical[slot]}} & vertical_weight)
                  | ({3{use_diagonal_45[slot]}} & diagonal_45_weight)
                  | ({3{use_diagonal_135[slot]}} & diagonal_135_weight);

    // Register the operands
    always_ff @(posedge clk) begin
      operand <= taps;
      operand_weight <= weight;
    end

    // Weight both sides and form the pixel's own term
    always_ff @(posedge clk) begin
      product_a <= weighted(operand[TAP_A], operand_weight);
      product_b <= weighted(operand[TAP_B], 3'd0 - operand_weight);
      base <= {2'b00, pixel_stage[0], 1'b0} + 13'd2 - {3'b000, operand[TAP_SIDE_A]} - {3'b000, operand[TAP_SIDE_B]};
    end

    // Add the two sides
    always_ff @(posedge clk) begin
      partial_sum <= product_a + product_b;
      partial_base <= base;
    end

    // Add the own term, divide by 8 and clamp
    assign quotient = 12'(({2'b00, partial_sum} + {partial_base[12], partial_base, 1'b0}) >> 3);

    always_ff @(posedge clk) begin
      if (quotient[11]) begin
        estimate[slot] <= 10'd0;
      end else if (quotient[10]) begin
        estimate[slot] <= 10'd1023;
      end else begin
        estimate[slot] <= quotient[9:0];
      end
    end
  end

  // Carry the pixel and the channel plan along
  always_ff @(posedge clk) begin
    pixel_stage <= {pixel_stage[2:0], pixel};
    combine_stage <= {combine_stage[2:0], combine_next};
  end

  // Place the estimates on their channels
  if (BAYER_ONLY && HYPOTHESIS != NON_DIRECTIONAL) begin : g_bayer_single
    logic use_pixel;

    assign use_pixel = combine_stage[3][1];

    always_ff @(posedge clk) begin
      if (use_pixel) begin
        channel[0] <= pixel_stage[3];
      end else begin
        channel[0] <= estimate[0];
      end
    end
  end else if (BAYER_ONLY) begin : g_bayer_average
    logic use_average;
    logic use_pixel;
    logic use_second;

    assign use_average = combine_stage[3][2];
    assign use_pixel = combine_stage[3][1];
    assign use_second = combine_stage[3][0];

    always_ff @(posedge clk) begin
      if (use_pixel) begin
        channel[0] <= pixel_stage[3];
      end else if (use_average) begin
        channel[0] <= average(estimate[0], estimate[1]);
      end else if (use_second) begin
        channel[0] <= estimate[1];
      end else begin
        channel[0] <= estimate[0];
      end
    end
  end else begin : g_full
    logic [1:0] color;
    logic       swap;
    logic [9:0] first;
    logic [9:0] second;
    logic [9:0] first_chroma;
    logic [9:0] second_chroma;

    assign color = combine_stage[3][2:1];
    assign swap = combine_stage[3][0];

    // A non-directional green pixel takes single estimates, not averages.
    if (HYPOTHESIS == NON_DIRECTIONAL) begin : g_average
      assign first = average(estimate[0], estimate[1]);
      assign second = average(estimate[2], estimate[3]);
      assign first_chroma = estimate[0];
      assign second_chroma = estimate[1];
    end else begin : g_single
      assign first = estimate[0];
      assign second = estimate[1];
      assign first_chroma = estimate[0];
      assign second_chroma = estimate[1];
    end

    always_ff @(posedge clk) begin
      case (color)
        RED: begin
          channel[0] <= pixel_stage[3];
          channel[1] <= first;
          channel[2] <= second;
        end
        BLUE: begin
          channel[0] <= second;
          channel[1] <= first;
          channel[2] <= pixel_stage[3];
        end
        default: begin
          channel[0] <= swap ? first_chroma : second_chroma;
          channel[1] <= pixel_stage[3];
          channel[2] <= swap ? second_chroma : first_chroma;
        end
      endcase
    end
  end

  function automatic logic [2:0] edge_weight(input logic [1:0] index);
    case (index)
      2'd0: edge_weight = 3'd6;
      2'd1: edge_weight = 3'd5;
      2'd2: edge_weight = 3'd3;
      default: edge_weight = 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] corner_weight(input logic [2:0] index);
    case (index)
      3'd0: corner_weight = 3'd6;
      3'd1: corner_weight = 3'd6;
      3'd2: corner_weight = 3'd5;
      3'd3: corner_weight = 3'd4;
      3'd4: corner_weight = 3'd3;
      default: corner_weight = 3'd2;
    endcase
  endfunction

  // Weights 2 to 6 as 2x or 4x plus 0, 1x or 2x
  function automatic logic [12:0] weighted(input logic [9:0] value, input logic [2:0] weight);
    logic [12:0] major_term;
    logic [12:0] minor_term;
    major_term = weight[2] ? {1'b0, value, 2'b00} : {2'b00, value, 1'b0};
    minor_term = weight[0] ? {3'b000, value} : ((weight[2] && weight[1]) ? {2'b00, value, 1'b0} : 13'd0);
    weighted = major_term + minor_term;
  endfunction

  // Halve both before adding, so that the carry-in does the rounding
  function automatic logic [9:0] average(input logic [9:0] left, input logic [9:0] right);
    average = {1'b0, left[9:1]} + {1'b0, right[9:1]} + {9'd0, left[0] | right[0]};
  endfunction

endmodule
