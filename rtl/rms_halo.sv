// Halo links

module rms_halo (
  input  logic            clk,
  input  logic            reset,
  input  logic [9:0]      pixel,
  input  logic [11:0]     line_position,
  input  logic            halo_line,
  input  logic [1:0]      column_phase,
  input  logic            west_mirror,
  input  logic            east_mirror,
  input  logic [9:0]      halo_w_in_pixel,
  input  logic            halo_w_in_valid,
  input  logic [9:0]      halo_e_in_pixel,
  input  logic            halo_e_in_valid,
  output logic [9:0]      halo_w_out_pixel,
  output logic            halo_w_out_valid,
  output logic [9:0]      halo_e_out_pixel,
  output logic            halo_e_out_valid,
  output logic [3:0][9:0] west_fill,
  output logic [3:0][9:0] east_fill
);

  logic [2:0]      mirror_offset;
  logic [11:0]     west_start;
  logic [11:0]     east_start;
  logic [9:0]      west_stage;
  logic [9:0]      east_stage;
  logic            west_send;
  logic            east_send;
  logic [9:0]      west_pin_pixel;
  logic            west_pin_valid;
  logic [9:0]      east_pin_pixel;
  logic            east_pin_valid;
  logic [3:0][9:0] west_value;
  logic [3:0]      west_missing;
  logic [3:0][9:0] east_value;
  logic [3:0]      east_missing;
  logic            west_take_first;
  logic            east_take_first;
  logic [2:0]      west_take;
  logic [2:0]      east_take;
  logic [3:0][9:0] west_source;
  logic [3:0][9:0] east_source;

  // Own column x sits in pixel in the cycle at position x+1. The mirror
  // offset a = (3 - 2*co) mod 8 selects own columns a+1 to a+4 for the west
  // halo and 2029+a to 2032+a for the east halo.
  assign mirror_offset = 3'd3 - {column_phase, 1'b0};

  always_ff @(posedge clk) begin
    west_start <= 12'd2 + 12'(mirror_offset);
    east_start <= 12'd2030 + 12'(mirror_offset);
  end

  // send own columns 0-3 west and 2036-2039 east
  assign west_send = halo_line && (line_position >= 12'd2) && (line_position <= 12'd5);
  assign east_send = halo_line && (line_position >= 12'd2038) && (line_position <= 12'd2041);

  always_ff @(posedge clk) begin
    if (line_position <= 12'd4) begin
      west_stage <= pixel;
    end
    if ((line_position >= 12'd2037) && (line_position <= 12'd2040)) begin
      east_stage <= pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      halo_w_out_pixel <= '0;
      halo_w_out_valid <= 1'b0;
      halo_e_out_pixel <= '0;
      halo_e_out_valid <= 1'b0;
    end else begin
      halo_w_out_pixel <= west_send ? west_stage : '0;
      halo_w_out_valid <= west_send;
      halo_e_out_pixel <= east_send ? east_stage : '0;
      halo_e_out_valid <= east_send;
    end
  end

  // register the halo pins
  always_ff @(posedge clk) begin
    if (reset) begin
      west_pin_pixel <= '0;
      west_pin_valid <= 1'b0;
      east_pin_pixel <= '0;
      east_pin_valid <= 1'b0;
    end else begin
      west_pin_pixel <= halo_w_in_pixel;
      west_pin_valid <= halo_w_in_valid;
      east_pin_pixel <= halo_e_in_pixel;
      east_pin_valid <= halo_e_in_valid;
    end
  end

  // take the beats from their slots
  always_ff @(posedge clk) begin
    if (halo_line && (line_position[11:2] == 10'd1)) begin
      east_value[line_position[1:0]] <= east_pin_pixel;
      east_missing[line_position[1:0]] <= east_mirror || !east_pin_valid;
    end
    if (halo_line && (line_position[11:2] == 10'd510)) begin
      west_value[line_position[1:0]] <= west_pin_pixel;
      west_missing[line_position[1:0]] <= west_mirror || !west_pin_valid;
    end
  end

  // capture the mirror sources as they pass
  assign west_take_first = halo_line && (line_position == west_start);
  assign east_take_first = halo_line && (line_position == east_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      west_take <= '0;
      east_take <= '0;
    end else begin
      west_take <= {west_take[1:0], west_take_first};
      east_take <= {east_take[1:0], east_take_first};
    end
  end

  always_ff @(posedge clk) begin
    if (west_take_first || (west_take != 3'd0)) begin
      west_source <= {west_source[2:0], pixel};
    end
    if (east_take_first || (east_take != 3'd0)) begin
      east_source <= {east_source[2:0], pixel};
    end
  end

  // fill missing or mirrored columns
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      west_fill[k] = west_missing[k] ? west_source[k] : west_value[k];
      east_fill[k] = east_missing[k] ? east_source[k] : east_value[k];
    end
  end

endmodule
