// Tamworth-RMS reference model

module rms_model #(parameter int NUM_HYP = 5) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [9:0] raw_pixel,
  input  logic       raw_valid, raw_line_start, raw_frame_start,
  input  logic [9:0] halo_w_in_pixel,
  input  logic       halo_w_in_valid,
  input  logic [9:0] halo_e_in_pixel,
  input  logic       halo_e_in_valid,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_data, ring_in_shift, ring_in_update,
  output logic [9:0] bayer_pixel,
  output logic       bayer_valid, bayer_line_start, bayer_frame_start,
  output logic [9:0] halo_w_out_pixel,
  output logic       halo_w_out_valid,
  output logic [9:0] halo_e_out_pixel,
  output logic       halo_e_out_valid,
  output logic       ring_out_data, ring_out_shift, ring_out_update,
  output logic       config_settled
);
  // Line and frame timing
  localparam int LINE_CYCLES = 2560;
  localparam int OWN_COLUMNS = 2040;
  localparam int STRIPE_COLUMNS = 2048;
  localparam int LATENCY_CYCLES = 15408;
  localparam int LINE_DELAY = 6;
  localparam int MIN_HEIGHT = 8;

  // Column 0 of output row c is registered at this offset into line c+6, so
  // that it is carried in cycle LS(c) + 15,408.
  localparam int OUTPUT_START = LATENCY_CYCLES - LINE_DELAY * LINE_CYCLES - 1;

  // Resets and handshake
  localparam int RELOAD_EDGES = 128;
  localparam int RING_READY_EDGES = 3;

  // Two back-to-back transfers, each through two synchronizer stages each
  // way, take about 16 ring_clk and 16 clk edges. The window, 400 ns at a
  // 100 MHz ring clock, is set well above that.
  localparam int SETTLE_RING_EDGES = 40;
  localparam int SETTLE_PIXEL_EDGES = 64;

  // Colors, directions and hypotheses
  localparam int GREEN = 0;
  localparam int RED = 1;
  localparam int BLUE = 2;

  localparam int DIR_H = 0;
  localparam int DIR_V = 1;
  localparam int DIR_D45 = 2;
  localparam int DIR_D135 = 3;

  localparam int HYP_ND = 4;

  initial begin
    if (NUM_HYP < 3 || NUM_HYP > 5)
      $fatal(1, "rms_model: NUM_HYP must be 3, 4 or 5, not %0d", NUM_HYP);
  end

  // Ring domain state
  logic [17:0] ring_shift;
  logic [17:0] staging;
  bit          staging_unknown;
  int          both_reset_edges;
  logic        entry_data;
  logic        entry_shift;
  logic        entry_update;
  int          ring_edges;
  int          update_count;
  int          update_tick;
  int          ring_ticks;

  // Handshake tracking on the pixel side
  int          update_seen;
  bit          update_pending;
  bit          reload_pending;
  bit          config_lost;
  int          settle_ring_tick;
  int          settle_pixel_tick;
  int          reload_ring_tick;
  int          reload_pixel_tick;
  int          pixel_ticks;
  int          pixel_edges;

  // Active configuration
  int          threshold;
  int          row_phase;
  int          column_phase;
  bit          west_mirror;
  bit          east_mirror;
  bit          bypass;

  // Frame state
  bit          busy;
  bit          receiving;
  bit          frame_bypass;
  int          elapsed;
  int          frame_rows;

  // Raw stripe rows by row mod 16. Sixteen rows cover a kernel (nine rows),
  // the fill rows below the frame (up to eight rows back) and the top fill.
  int          raw_rows [16][STRIPE_COLUMNS];
  bit          west_arrived [16][4];
  bit          east_arrived [16][4];

  // Chroma and Bayer-color value of every hypothesis, by row mod 4
  int          chroma_red [4][5][OWN_COLUMNS];
  int          chroma_blue [4][5][OWN_COLUMNS];
  int          bayer_value [4][5][OWN_COLUMNS];
  int          output_row [OWN_COLUMNS];

  // Ring slots of the nine kernel rows of the row being reconstructed
  int          kernel_slot [9];

  // Bypass delay line
  int          delay_pixel [3];
  bit          delay_valid [3];
  bit          delay_line_start [3];
  bit          delay_frame_start [3];
  bit          delay_pass [3];

  initial begin
    ring_edges = 0;
    update_count = 0;
    update_tick = 0;
    ring_ticks = 0;
    update_seen = 0;
    update_pending = 0;
    reload_pending = 1;
    config_lost = 0;
    settle_ring_tick = 0;
    settle_pixel_tick = 0;
    reload_ring_tick = 0;
    reload_pixel_tick = 0;
    pixel_ticks = 0;
    pixel_edges = 0;
    busy = 0;
    receiving = 0;
    bypass = 0;
    staging = '0;
    staging_unknown = 0;
    both_reset_edges = 0;
    ring_shift = '0;
    bayer_pixel = '0;
    bayer_valid = 1'b0;
    bayer_line_start = 1'b0;
    bayer_frame_start = 1'b0;
    halo_w_out_pixel = '0;
    halo_w_out_valid = 1'b0;
    halo_e_out_pixel = '0;
    halo_e_out_valid = 1'b0;
    ring_out_data = 1'b0;
    ring_out_shift = 1'b0;
    ring_out_update = 1'b0;
    config_settled = 1'b0;
  end

  // Color filter

  function automatic int cfa_color(int cluster_row, int cluster_column);
    if (cluster_row == cluster_column)
      return GREEN;
    return (cluster_row == 0) ? RED : BLUE;
  endfunction

  function automatic int cluster_row_of(int row);
    return ((row + row_phase) & 7) >> 2;
  endfunction

  // Fill rows

  // Map a row of the extended frame to the received row that stands in for it.
  // Interpretation: a fill row is the source row whole, halo columns included.
  // In a frame below the minimum height with no row of the wanted cluster row,
  // row 0 is used.
  function automatic int source_row(int row);
    int candidate;
    if (row < 0) begin
      if (cluster_row_of(row) == cluster_row_of(0))
        return 0;
      return 4 - (row_phase & 3);
    end
    if (row < frame_rows)
      return row;
    candidate = frame_rows - 1;
    while (candidate > 0 && cluster_row_of(candidate) != cluster_row_of(row))
      candidate = candidate - 1;
    return candidate;
  endfunction

  // Directional estimates

  function automatic int weight4(int index);
    case (index)
      0: return 6;
      1: return 5;
      2: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int weight7(int index);
    case (index)
      0, 1: return 6;
      2: return 5;
      3: return 4;
      4: return 3;
      default: return 2;
    endcase
  endfunction

  function automatic int tap(int row_offset, int column_offset, int column);
    return raw_rows[kernel_slot[row_offset + 4]][column + column_offset];
  endfunction

  function automatic int estimate(int direction, int column, int i, int j);
    int a;
    int sa;
    int b;
    int sb;
    int wa;
    int sum;
    case (direction)
      DIR_H: begin
        a = tap(0, -j - 1, column);
        sa = tap(0, -j, column);
        b = tap(0, 4 - j, column);
        sb = tap(0, 3 - j, column);
        wa = weight4(j);
      end
      DIR_V: begin
        a = tap(-i - 1, 0, column);
        sa = tap(-i, 0, column);
        b = tap(4 - i, 0, column);
        sb = tap(3 - i, 0, column);
        wa = weight4(i);
      end
      DIR_D135: begin
        a = tap(-i - 1, -j - 1, column);
        sa = tap(-i, -j, column);
        b = tap(4 - i, 4 - j, column);
        sb = tap(3 - i, 3 - j, column);
        wa = weight7(i + j);
      end
      default: begin
        a = tap(4 - i, -j - 1, column);
        sa = tap(3 - i, -j, column);
        b = tap(-i - 1, 4 - j, column);
        sb = tap(-i, 3 - j, column);
        wa = weight7(j - i + 3);
      end
    endcase
    sum = wa * a + (8 - wa) * b + 4 * tap(0, 0, column) - 2 * sa - 2 * sb + 4;
    sum = sum >>> 3;
    if (sum < 0)
      return 0;
    if (sum > 1023)
      return 1023;
    return sum;
  endfunction

  // Hypotheses

  // Return the direction of the given rank in a hypothesis' list. The four
  // directional hypotheses share the numbers of their directions.
  function automatic int preference(int hypothesis, int rank);
    case (hypothesis)
      DIR_H:   case (rank) 0: return DIR_H;    1: return DIR_V;    2: return DIR_D45;  default: return DIR_D135; endcase
      DIR_V:   case (rank) 0: return DIR_V;    1: return DIR_H;    2: return DIR_D135; default: return DIR_D45;  endcase
      DIR_D45: case (rank) 0: return DIR_D45;  1: return DIR_D135; 2: return DIR_V;    default: return DIR_H;    endcase
      default: case (rank) 0: return DIR_D135; 1: return DIR_D45;  2: return DIR_H;    default: return DIR_V;   endcase
    endcase
  endfunction

  function automatic int saturate8(int value);
    if (value < -128)
      return -128;
    if (value > 127)
      return 127;
    return value;
  endfunction

  // Reconstruct one row and keep its chroma and Bayer-color values.
  task automatic reconstruct_row(int row);
    int slot;
    int i;
    int j;
    int own;
    int pixel;
    int bayer;
    int channel;
    int total;
    int found;
    int direction;
    int column;
    int cluster_row;
    int cluster_column;
    int estimates [4];
    int colors [4];
    int rgb [3];

    slot = row & 3;
    for (int offset = 0; offset < 9; offset++)
      kernel_slot[offset] = source_row(row - 4 + offset) & 15;

    i = (row + row_phase) & 3;
    cluster_row = cluster_row_of(row);

    for (int x = 0; x < OWN_COLUMNS; x++) begin
      column = x + 4;
      j = (x + column_phase) & 3;
      cluster_column = ((x + column_phase) & 7) >> 2;
      own = cfa_color(cluster_row, cluster_column);
      pixel = tap(0, 0, column);
      bayer = cfa_color((row + row_phase) & 1, (x + column_phase) & 1);

      // Estimate every direction
      for (int d = 0; d < 4; d++)
        estimates[d] = estimate(d, column, i, j);
      colors[DIR_H] = cfa_color(cluster_row, 1 - cluster_column);
      colors[DIR_V] = cfa_color(1 - cluster_row, cluster_column);
      colors[DIR_D45] = cfa_color(1 - cluster_row, 1 - cluster_column);
      colors[DIR_D135] = colors[DIR_D45];

      for (int h = 0; h < NUM_HYP; h++) begin
        // Assemble the hypothesis
        for (int k = 0; k < 3; k++) begin
          if (k == own) begin
            rgb[k] = pixel;
          end else if (h == HYP_ND) begin
            total = 0;
            found = 0;
            for (int d = 0; d < 4; d++) begin
              if (colors[d] == k) begin
                total = total + estimates[d];
                found = found + 1;
              end
            end
            rgb[k] = (found == 2) ? (total + 1) >> 1 : total;
          end else begin
            channel = -1;
            for (int rank = 0; rank < 4 && channel < 0; rank++) begin
              direction = preference(h, rank);
              if (colors[direction] == k)
                channel = estimates[direction];
            end
            rgb[k] = channel;
          end
        end

        // Keep chroma and the Bayer color
        chroma_red[slot][h][x] = saturate8((rgb[GREEN] - rgb[RED] + 1) >>> 1);
        chroma_blue[slot][h][x] = saturate8((rgb[GREEN] - rgb[BLUE] + 1) >>> 1);
        bayer_value[slot][h][x] = rgb[bayer];
      end
    end
  endtask

  // Homogeneity and selection

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Count, pick the winner and fill the output row of a center row.
  task automatic select_row(int row);
    int center;
    int neighbor;
    int count;
    int best;
    int winner;
    int distance;
    int column;

    center = row & 3;
    for (int x = 0; x < OWN_COLUMNS; x++) begin
      best = -1;
      winner = 0;
      for (int h = 0; h < NUM_HYP; h++) begin
        count = 0;
        for (int dr = -1; dr <= 1; dr++) begin
          if (row + dr >= 0 && row + dr < frame_rows) begin
            neighbor = (row + dr) & 3;
            for (int dc = -1; dc <= 1; dc++) begin
              column = x + dc;
              if ((dr != 0 || dc != 0) && column >= 0 && column < OWN_COLUMNS) begin
                distance = absolute(chroma_red[neighbor][h][column] - chroma_red[center][h][x])
                         + absolute(chroma_blue[neighbor][h][column] - chroma_blue[center][h][x]);
                if (distance <= threshold)
                  count = count + 1;
              end
            end
          end
        end
        if (count > best) begin
          best = count;
          winner = h;
        end
      end
      output_row[x] = bayer_value[center][winner][x];
    end
  endtask

  // Halo fill

  // Replace every halo column whose beat did not arrive by the mirror rule.
  task automatic fill_halo(int slot);
    int a;
    a = (3 - 2 * column_phase) & 7;
    for (int k = 0; k < 4; k++) begin
      if (!west_arrived[slot][3 - k])
        raw_rows[slot][3 - k] = raw_rows[slot][a + 5 + k];
      if (!east_arrived[slot][k])
        raw_rows[slot][2044 + k] = raw_rows[slot][2036 + a - k];
    end
  endtask

  // Handshake window

  // Hold the settle window open until both clocks have run far enough past
  // the given ring_clk tick.
  function automatic void extend_settle(int ring_tick);
    if (ring_tick + SETTLE_RING_EDGES > settle_ring_tick)
      settle_ring_tick = ring_tick + SETTLE_RING_EDGES;
    if (pixel_ticks + SETTLE_PIXEL_EDGES > settle_pixel_tick)
      settle_pixel_tick = pixel_ticks + SETTLE_PIXEL_EDGES;
  endfunction

  // Ring domain

  // Compare ring_out_* at the falling edge of ring_clk, and keep ring_rst_n
  // and the ring inputs away from its rising edge.
  always @(posedge ring_clk) begin : ring_domain
    bit running;

    running = 0;
    ring_ticks = ring_ticks + 1;
    if (ring_rst_n !== 1'b1) begin
      ring_edges = 0;
    end else begin
      if (ring_edges < RING_READY_EDGES)
        ring_edges = ring_edges + 1;
      running = (ring_edges >= RING_READY_EDGES);
    end

    // Staging and holding clear only while both domains are in reset.
    // Interpretation: the clear is certain once both reset pins have been low
    // at three ring_clk edges in a row. Any shorter overlap, or a ring reset
    // during the reload that ends a pixel reset, may or may not clear them,
    // so the staged value is unknown until the next update.
    if (ring_rst_n !== 1'b1 && rst_n !== 1'b1)
      both_reset_edges = both_reset_edges + 1;
    else
      both_reset_edges = 0;
    if (both_reset_edges >= 3) begin
      staging = '0;
      staging_unknown = 0;
    end else if (!running && (rst_n !== 1'b1 || reload_pending) && staging != '0) begin
      staging_unknown = 1;
    end

    // Ring outputs clear at the first ring_clk edge that sees ring_rst_n low.
    if (!running) begin
      ring_shift = '0;
      entry_data = 1'b0;
      entry_shift = 1'b0;
      entry_update = 1'b0;
      ring_out_data <= 1'b0;
      ring_out_shift <= 1'b0;
      ring_out_update <= 1'b0;
    end else begin
      // Stage before any shift of the same edge
      if (entry_update) begin
        staging = ring_shift;
        staging_unknown = 0;
      end

      ring_out_data <= ring_shift[17];
      ring_out_shift <= entry_shift;
      ring_out_update <= entry_update;

      if (entry_shift)
        ring_shift = {ring_shift[16:0], entry_data};

      // Take the ring inputs
      entry_data = ring_in_data;
      entry_shift = ring_in_shift;
      entry_update = ring_in_update;
      if (ring_in_update === 1'b1) begin
        update_count = update_count + 1;
        update_tick = ring_ticks;
      end
    end
  end

  // Pixel domain

  // The outputs change at the rising edge of clk, as the design's do, so a
  // value set at edge t-1 is the one carried in cycle t. Compare bayer_*,
  // halo_*_out_* and config_settled at the falling edge of clk, then drive
  // the next inputs and resets shortly after it. A reset is taken at the first
  // rising edge that sees it low, and the outputs are zero from the next cycle.
  always @(posedge clk) begin : pixel_domain
    bit      pixel_reset;
    bit      ring_down;
    bit      settled;
    bit      settled_next;
    int      line;
    int      column;
    int      slot;
    int      k;
    int      engine_pixel;
    bit      engine_valid;
    bit      engine_line_start;
    bit      engine_frame_start;
    int      west_pixel;
    bit      west_valid;
    int      east_pixel;
    bit      east_valid;
    int      sample_pixel;

    pixel_ticks = pixel_ticks + 1;
    pixel_reset = (rst_n !== 1'b1);
    engine_pixel = 0;
    engine_valid = 0;
    engine_line_start = 0;
    engine_frame_start = 0;
    west_pixel = 0;
    west_valid = 0;
    east_pixel = 0;
    east_valid = 0;

    // Count edges since reset
    if (pixel_reset)
      pixel_edges = 0;
    else if (pixel_edges < RELOAD_EDGES)
      pixel_edges = pixel_edges + 1;

    // Follow the configuration handshake
    ring_down = (ring_rst_n !== 1'b1) || ring_edges < RING_READY_EDGES;
    if (update_count != update_seen) begin
      update_seen = update_count;
      update_pending = 1;
      extend_settle(update_tick);
    end

    // A ring reset stops a transfer in flight, so the pixel domain may or may
    // not have the staged value until a later update or pixel reset.
    if (ring_down && update_pending) begin
      update_pending = 0;
      config_lost = 1;
    end

    if (pixel_reset && ring_rst_n !== 1'b1) begin
      update_pending = 0;
      config_lost = 0;
    end

    // The reload of a pixel reset waits for the ring domain. It completes at
    // edge 128 if the ring domain stays up, and otherwise within the settle
    // window after the ring domain comes up again.
    if (pixel_reset) begin
      reload_pending = 1;
      reload_ring_tick = 0;
      reload_pixel_tick = 0;
    end else if (reload_pending) begin
      if (ring_down) begin
        reload_ring_tick = ring_ticks + SETTLE_RING_EDGES;
        reload_pixel_tick = pixel_ticks + SETTLE_PIXEL_EDGES;
      end
      if (pixel_edges >= RELOAD_EDGES && !ring_down
          && ring_ticks >= reload_ring_tick && pixel_ticks >= reload_pixel_tick) begin
        reload_pending = 0;
        config_lost = 0;
        // An update taken during the reset may still be queued behind the
        // reload, so its window restarts here.
        if (update_pending)
          extend_settle(ring_ticks);
      end
    end

    if (update_pending && !reload_pending
        && ring_ticks >= settle_ring_tick && pixel_ticks >= settle_pixel_tick) begin
      update_pending = 0;
      config_lost = 0;
    end

    // config_settled is high in cycle t when a frame start sampled at edge t
    // would apply a configuration that is certain. The bench must never let a
    // frame start be accepted while it is low, because the design may then
    // apply either of two configurations. The model reports such a frame start
    // with $error.
    settled = !pixel_reset && pixel_edges >= RELOAD_EDGES && !reload_pending
              && !update_pending && !config_lost && !staging_unknown;
    settled_next = !pixel_reset && pixel_edges + 1 >= RELOAD_EDGES && !update_pending
                   && !config_lost && !staging_unknown
                   && (!reload_pending || (!ring_down && ring_ticks >= reload_ring_tick
                                           && pixel_ticks >= reload_pixel_tick));

    if (pixel_reset) begin
      // Clear the pixel domain
      busy = 0;
      receiving = 0;
      frame_bypass = 0;
      threshold = 0;
      row_phase = 0;
      column_phase = 0;
      west_mirror = 0;
      east_mirror = 0;
      bypass = 0;
      for (int stage = 0; stage < 3; stage++) begin
        delay_pixel[stage] = 0;
        delay_valid[stage] = 0;
        delay_line_start[stage] = 0;
        delay_frame_start[stage] = 0;
        delay_pass[stage] = 0;
      end
    end else begin
      // Advance the frame timer
      if (busy) begin
        elapsed = elapsed + 1;
        if (!receiving && elapsed == (frame_rows + LINE_DELAY) * LINE_CYCLES)
          busy = 0;
      end

      // Accept a frame start
      // Interpretation: a bypass frame keeps the same line slots and flush
      // lines, so a frame start is ignored until LS(H+6) in bypass as well.
      if (!busy && pixel_edges >= RELOAD_EDGES
          && raw_frame_start === 1'b1 && raw_line_start === 1'b1 && raw_valid === 1'b1) begin
        if (!settled)
          $error("rms_model: frame start accepted at %0t while config_settled is low", $time);
        threshold = int'(staging[8:0]);
        row_phase = int'(staging[11:9]);
        column_phase = int'(staging[14:12]);
        west_mirror = staging[15];
        east_mirror = staging[16];
        bypass = staging[17];
        frame_bypass = staging[17];
        busy = 1;
        receiving = 1;
        elapsed = 0;
        frame_rows = 1;
      end

      if (busy) begin
        line = elapsed / LINE_CYCLES;
        column = elapsed % LINE_CYCLES;

        // Check the line slot
        // Interpretation: raw_line_start alone continues the frame, whatever
        // raw_valid is.
        if (column == 0 && line > 0 && receiving) begin
          if (raw_line_start === 1'b1) begin
            frame_rows = line + 1;
          end else begin
            receiving = 0;
            if (frame_rows < MIN_HEIGHT)
              $display("rms_model: frame of %0d rows is below the minimum of %0d", frame_rows, MIN_HEIGHT);
          end
        end

        // Process the rows that are complete
        if (column == 0 && !frame_bypass) begin
          if (line >= 5 && line - 5 < frame_rows)
            reconstruct_row(line - 5);
          if (line >= 6 && line - 6 < frame_rows)
            select_row(line - 6);
        end

        // Store the arriving row and its halo
        if (receiving) begin
          slot = line & 15;
          if (column < OWN_COLUMNS)
            raw_rows[slot][column + 4] = (raw_valid === 1'b1) ? int'(raw_pixel) : 0;
          if (!frame_bypass) begin
            if (column >= 3 && column <= 6) begin
              k = column - 3;
              east_arrived[slot][k] = !east_mirror && halo_e_in_valid === 1'b1;
              if (east_arrived[slot][k])
                raw_rows[slot][2044 + k] = int'(halo_e_in_pixel);
            end
            if (column >= 2039 && column <= 2042) begin
              k = column - 2039;
              west_arrived[slot][k] = !west_mirror && halo_w_in_valid === 1'b1;
              if (west_arrived[slot][k])
                raw_rows[slot][k] = int'(halo_w_in_pixel);
              if (column == 2042)
                fill_halo(slot);
            end

            // Send the edge columns
            // A pixel that arrived with raw_valid low goes out as zero with
            // valid high.
            if (column >= 2 && column <= 5) begin
              west_valid = 1;
              west_pixel = raw_rows[slot][column + 2];
            end
            if (column >= 2038 && column <= 2041) begin
              east_valid = 1;
              east_pixel = raw_rows[slot][column + 2];
            end
          end
        end

        // Emit the output row
        if (!frame_bypass && line >= LINE_DELAY && line - LINE_DELAY < frame_rows
            && column >= OUTPUT_START && column < OUTPUT_START + OWN_COLUMNS) begin
          engine_valid = 1;
          engine_pixel = output_row[column - OUTPUT_START];
          engine_line_start = (column == OUTPUT_START);
          engine_frame_start = engine_line_start && line == LINE_DELAY;
        end
      end
    end

    // Drive the outputs
    if (delay_pass[2]) begin
      bayer_pixel <= delay_pixel[2][9:0];
      bayer_valid <= delay_valid[2];
      bayer_line_start <= delay_line_start[2];
      bayer_frame_start <= delay_frame_start[2];
    end else begin
      bayer_pixel <= engine_pixel[9:0];
      bayer_valid <= engine_valid;
      bayer_line_start <= engine_line_start;
      bayer_frame_start <= engine_frame_start;
    end
    halo_w_out_pixel <= west_pixel[9:0];
    halo_w_out_valid <= west_valid;
    halo_e_out_pixel <= east_pixel[9:0];
    halo_e_out_valid <= east_valid;
    config_settled <= settled_next;

    // Shift the bypass delay line
    // Interpretation: the input in the cycle of an accepted frame start takes
    // the new bypass setting, so it is passed when bypass starts and not when
    // bypass ends.
    sample_pixel = (raw_valid === 1'b1) ? int'(raw_pixel) : 0;
    for (int stage = 2; stage > 0; stage--) begin
      delay_pixel[stage] = delay_pixel[stage - 1];
      delay_valid[stage] = delay_valid[stage - 1];
      delay_line_start[stage] = delay_line_start[stage - 1];
      delay_frame_start[stage] = delay_frame_start[stage - 1];
      delay_pass[stage] = delay_pass[stage - 1];
    end
    delay_pass[0] = !pixel_reset && bypass;
    delay_pixel[0] = delay_pass[0] ? sample_pixel : 0;
    delay_valid[0] = delay_pass[0] && raw_valid === 1'b1;
    delay_line_start[0] = delay_pass[0] && raw_line_start === 1'b1;
    delay_frame_start[0] = delay_pass[0] && raw_frame_start === 1'b1;
  end

endmodule
