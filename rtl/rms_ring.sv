// Configuration ring

module rms_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        pixel_reset,
  input  logic        ring_in_data,
  input  logic        ring_in_shift,
  input  logic        ring_in_update,
  output logic        ring_out_data,
  output logic        ring_out_shift,
  output logic        ring_out_update,
  input  logic        acknowledge,
  input  logic        reload_request,
  output logic        request,
  output logic [17:0] holding
);

  logic        entry_data;
  logic        entry_shift;
  logic        entry_update;
  logic [17:0] ring_shift;
  logic [17:0] staging;
  logic        pending;
  logic        acknowledge_synced;
  logic        reload_synced;
  logic        both_reset;
  logic        both_reset_last;
  logic        clear;
  logic        idle;
  logic        load;

  rms_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  rms_sync u_reload_sync (
    .clk      (ring_clk),
    .data_in  (reload_request),
    .data_out (reload_synced)
  );

  // register entry and exit
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      entry_data <= 1'b0;
      entry_shift <= 1'b0;
      entry_update <= 1'b0;
      ring_out_data <= 1'b0;
      ring_out_shift <= 1'b0;
      ring_out_update <= 1'b0;
    end else begin
      entry_data <= ring_in_data;
      entry_shift <= ring_in_shift;
      entry_update <= ring_in_update;
      ring_out_data <= ring_shift[17];
      ring_out_shift <= entry_shift;
      ring_out_update <= entry_update;
    end
  end

  // shift
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_shift <= '0;
    end else if (entry_shift) begin
      ring_shift <= {ring_shift[16:0], entry_data};
    end
  end

  // Staging and holding survive a reset of one domain alone, so that a
  // later pixel reset can still reload the last configuration. Both resets
  // must be seen at two edges in a row before they clear, so that every
  // bit of the holding register takes one decision when a reset is
  // asserted near an edge.
  assign both_reset = ring_reset & pixel_reset;
  assign clear = both_reset && both_reset_last;
  assign idle = !request && !acknowledge_synced;
  assign load = idle && pending;

  always_ff @(posedge ring_clk) begin
    both_reset_last <= both_reset;
  end

  // stage the update
  always_ff @(posedge ring_clk) begin
    if (clear) begin
      staging <= '0;
    end else if (entry_update) begin
      staging <= ring_shift;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
    end else if (entry_update) begin
      pending <= 1'b1;
    end else if (load) begin
      pending <= 1'b0;
    end
  end

  // load the holding register between transfers
  always_ff @(posedge ring_clk) begin
    if (clear) begin
      holding <= '0;
    end else if (load) begin
      holding <= staging;
    end
  end

  // Hold the request low while the pixel domain is in reset. The pixel
  // domain then copies only a request raised after every clear, and a ring
  // reset alone lets a transfer in flight finish, so that the holding
  // register never changes while the pixel domain may copy it.
  always_ff @(posedge ring_clk) begin
    if (pixel_reset) begin
      request <= 1'b0;
    end else if (idle && (pending || reload_synced)) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

endmodule
