// Pixel-domain configuration

module rms_config (
  input  logic        clk,
  input  logic        reset,
  input  logic [17:0] holding,
  input  logic        request,
  input  logic        frame_accept,
  output logic        acknowledge,
  output logic        reload_request,
  output logic        domain_reset,
  output logic [8:0]  threshold,
  output logic [2:0]  row_phase,
  output logic [2:0]  column_phase,
  output logic        west_mirror,
  output logic        east_mirror,
  output logic        bypass
);

  // The inputs are first accepted at edge 128 after rst_n rises. The
  // synchronizer releases after edge 2, so the count reaches this value
  // before edge 127.
  localparam logic [6:0] RELEASE_COUNT = 7'd124;

  logic        request_synced;
  logic        request_dropped;
  logic [17:0] next_setting;
  logic [17:0] active_setting;
  logic [6:0]  release_count;
  logic        released;

  rms_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Copy the holding register only on a request that rises after this
  // reset. A request still high from before it can be followed by a clear,
  // because the ring domain sees the reset later.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_dropped <= 1'b0;
    end else if (!request_synced) begin
      request_dropped <= 1'b1;
    end
  end

  // copy the holding register on request
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      reload_request <= 1'b1;
      next_setting <= '0;
    end else if (request_synced && !acknowledge && request_dropped) begin
      acknowledge <= 1'b1;
      reload_request <= 1'b0;
      next_setting <= holding;
    end else if (!request_synced && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // apply at frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      active_setting <= '0;
    end else if (frame_accept) begin
      active_setting <= next_setting;
    end
  end

  // hold the domain until the reload and the count are done
  always_ff @(posedge clk) begin
    if (reset) begin
      release_count <= '0;
      released <= 1'b0;
    end else begin
      if (release_count != RELEASE_COUNT) begin
        release_count <= release_count + 7'd1;
      end
      if ((release_count == RELEASE_COUNT) && !reload_request) begin
        released <= 1'b1;
      end
    end
  end

  assign domain_reset = reset | ~released;

  assign threshold = active_setting[8:0];
  assign row_phase = active_setting[11:9];
  assign column_phase = active_setting[14:12];
  assign west_mirror = active_setting[15];
  assign east_mirror = active_setting[16];
  assign bypass = active_setting[17];

endmodule
