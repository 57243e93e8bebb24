// Raw line store

module rms_line_store (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic            clock_enable,
  input  logic [3:0]      sram_access,
  input  logic            sram_write,
  input  logic [7:0]      sram_address,
  input  logic            read_capture,
  input  logic [1:0]      read_bank,
  input  logic            write_load,
  input  logic [1:0]      newest_source,
  input  logic            halo_pair,
  input  logic            stream_low,
  input  logic            stream_high,
  input  logic [9:0]      store_pixel,
  input  logic [3:0][9:0] west_fill,
  input  logic [3:0][9:0] east_fill,
  output logic [99:0]     column_pixels
);

  localparam logic [1:0] NEWEST_ROW = 2'd1;
  localparam logic [1:0] NEWEST_EAST = 2'd2;
  localparam logic [1:0] NEWEST_WEST = 2'd3;

  logic             store_clk;
  logic [5:0][9:0]  arrival;
  logic [3:0][255:0] read_data;
  logic [199:0]     selected_read;
  logic [199:0]     read_stage;
  logic [199:0]     write_stage;
  logic [9:0]       newest_even;
  logic [9:0]       newest_odd;
  logic [89:0]      kept_even;
  logic [89:0]      kept_odd;

  rms_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .force_open (reset),
    .test_mode  (test_mode),
    .gated_clk  (store_clk)
  );

  // A word holds stripe columns 2p (bits 99:0) and 2p+1 (bits 199:100),
  // ten rows each, newest in the low slot. Bits 255:200 are unused.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rms_sram u_sram (
      .clk        (clk),
      .force_open (reset),
      .test_mode  (test_mode),
      .access     (sram_access[bank]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data ({56'd0, write_stage}),
      .read_data  (read_data[bank])
    );
  end

  // delay the arriving row to its write
  always_ff @(posedge store_clk) begin
    arrival <= {arrival[4:0], store_pixel};
  end

  // stage the read
  always_comb begin
    case (read_bank)
      2'd0: selected_read = read_data[0][199:0];
      2'd1: selected_read = read_data[1][199:0];
      2'd2: selected_read = read_data[2][199:0];
      default: selected_read = read_data[3][199:0];
    endcase
  end

  always_ff @(posedge store_clk) begin
    if (read_capture) begin
      read_stage <= selected_read;
    end
  end

  // pick the newest slot
  always_comb begin
    case (newest_source)
      NEWEST_ROW: begin
        newest_even = arrival[5];
        newest_odd = arrival[4];
      end
      NEWEST_EAST: begin
        newest_even = halo_pair ? east_fill[2] : east_fill[0];
        newest_odd = halo_pair ? east_fill[3] : east_fill[1];
      end
      NEWEST_WEST: begin
        newest_even = halo_pair ? west_fill[2] : west_fill[0];
        newest_odd = halo_pair ? west_fill[3] : west_fill[1];
      end
      default: begin
        newest_even = '0;
        newest_odd = '0;
      end
    endcase
  end

  // The west halo merge replaces the newest slot in place. Every other
  // write moves each row one slot down and drops the oldest.
  assign kept_even = (newest_source == NEWEST_WEST) ? read_stage[99:10] : read_stage[89:0];
  assign kept_odd = (newest_source == NEWEST_WEST) ? read_stage[199:110] : read_stage[189:100];

  always_ff @(posedge store_clk) begin
    if (write_load) begin
      write_stage <= {kept_odd, newest_odd, kept_even, newest_even};
    end
  end

  // present one column a cycle
  always_ff @(posedge store_clk) begin
    if (stream_low) begin
      column_pixels <= read_stage[99:0];
    end else if (stream_high) begin
      column_pixels <= read_stage[199:100];
    end
  end

endmodule
