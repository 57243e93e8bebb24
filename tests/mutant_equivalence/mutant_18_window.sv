// Window check for mutant 18

module mutant_18_window (
  input logic        clk,
  input logic        reset,
  input logic        column_valid,
  input logic [99:0] column_pixels,
  input logic [10:0] stripe_column,
  input logic [39:0] row_source,
  input logic [2:0]  center_row_phase,
  input logic [2:0]  column_phase
);

  logic [2:0]  newest_phase;
  logic [3:0]  south_row;

  logic                 original_valid;
  logic [10:0]          original_column;
  logic [1:0][2:0]      original_row_phase;
  logic [2:0]           original_pixel_phase;
  logic [1:0][9:0]      original_pixel;
  logic [1:0][3:0][9:0] original_horizontal;
  logic [1:0][3:0][9:0] original_vertical;
  logic [1:0][3:0][9:0] original_diagonal_45;
  logic [1:0][3:0][9:0] original_diagonal_135;

  logic                 mutant_valid;
  logic [10:0]          mutant_column;
  logic [1:0][2:0]      mutant_row_phase;
  logic [2:0]           mutant_pixel_phase;
  logic [1:0][9:0]      mutant_pixel;
  logic [1:0][3:0][9:0] mutant_horizontal;
  logic [1:0][3:0][9:0] mutant_vertical;
  logic [1:0][3:0][9:0] mutant_diagonal_45;
  logic [1:0][3:0][9:0] mutant_diagonal_135;

  rms_window original (
    .clk              (clk),
    .reset            (reset),
    .column_valid     (column_valid),
    .column_pixels    (column_pixels),
    .stripe_column    (stripe_column),
    .row_source       (row_source),
    .center_row_phase (center_row_phase),
    .column_phase     (column_phase),
    .window_valid     (original_valid),
    .window_column    (original_column),
    .row_phase        (original_row_phase),
    .pixel_phase      (original_pixel_phase),
    .pixel            (original_pixel),
    .horizontal       (original_horizontal),
    .vertical         (original_vertical),
    .diagonal_45      (original_diagonal_45),
    .diagonal_135     (original_diagonal_135)
  );

  rms_window_mutant mutant (
    .clk              (clk),
    .reset            (reset),
    .column_valid     (column_valid),
    .column_pixels    (column_pixels),
    .stripe_column    (stripe_column),
    .row_source       (row_source),
    .center_row_phase (center_row_phase),
    .column_phase     (column_phase),
    .window_valid     (mutant_valid),
    .window_column    (mutant_column),
    .row_phase        (mutant_row_phase),
    .pixel_phase      (mutant_pixel_phase),
    .pixel            (mutant_pixel),
    .horizontal       (mutant_horizontal),
    .vertical         (mutant_vertical),
    .diagonal_45      (mutant_diagonal_45),
    .diagonal_135     (mutant_diagonal_135)
  );

  // Set 0 reads its cluster south row from window row 1 + (phase mod 4).
  // The sequencer never places slot 7 there, which mutant_18_sequencer.sby
  // proves, so the window may assume it.
  assign newest_phase = center_row_phase + 3'd1;
  assign south_row = 4'd1 + {2'b00, newest_phase[1:0]};

  always_comb begin
    assume (row_source[4*south_row +: 4] != 4'd7);
  end

  // compare every port
  always @(posedge clk) begin
    assert (mutant_valid == original_valid);
    assert (mutant_column == original_column);
    assert (mutant_row_phase == original_row_phase);
    assert (mutant_pixel_phase == original_pixel_phase);
    assert (mutant_pixel == original_pixel);
    assert (mutant_horizontal == original_horizontal);
    assert (mutant_vertical == original_vertical);
    assert (mutant_diagonal_45 == original_diagonal_45);
    assert (mutant_diagonal_135 == original_diagonal_135);
  end

endmodule
