// =============================================================================
// dlf_ingest_lane.sv    Ingest lane of one engine stream
// =============================================================================

module dlf_ingest_lane (
  input  logic            clk,
  input  logic            rst_n,

  // engine stream
  input  logic            s_tvalid,
  output logic            s_tready,
  input  logic [63:0]     s_tdata,
  input  logic            s_tlast,
  input  logic            s_tuser,

  // tile slot of the tile that begins
  output logic            tile_request,
  output logic [15:0]     tile_number,
  input  logic            tile_join,
  input  logic            tile_discard,
  input  logic            tile_slot,

  // runs and tile close
  output logic            run_begin,
  output logic            run_slot,
  output logic [7:0]      run_address,
  input  logic            run_drop,
  output logic            tile_close,
  output logic [1:0][7:0] last_address,

  // bank write port, also forwarded to the leaves
  output logic            write_request,
  output logic [8:0]      write_address,
  output logic [63:0]     write_data,

  // events
  output logic            detection_event,
  output logic            half_drop
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic            ready;
  logic            at_first;
  logic            beat_valid;
  logic            beat_first;
  logic [63:0]     beat_data;
  logic            beat_last;
  logic            beat_user;

  logic            lane_slot;
  logic            discarding;
  logic            seen_detection;
  logic [11:0]     previous_range;

  logic            stage_valid;
  logic            stage_detection;
  logic            stage_last;
  logic            stage_begin;
  logic            stage_slot;
  logic [63:0]     stage_data;

  logic            run_dropped;
  logic [1:0][8:0] position;
  logic [1:0][7:0] last_written;

  logic            accept;
  logic            waiting;
  logic            decided;
  logic            pass;
  logic            range_falls;
  logic            in_half;
  logic            dropped;
  logic            half_full;

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // The ready flop resets high and is masked while the core is in reset,
  // so a beat is accepted in the first cycle after the reset ends.
  assign s_tready = ready & rst_n;
  assign accept   = s_tvalid & s_tready;

  assign waiting      = beat_valid & beat_first;
  assign decided      = tile_join | tile_discard;
  assign tile_request = waiting;
  assign tile_number  = beat_data[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b1;
      at_first   <= 1'b1;
      beat_valid <= 1'b0;
    end else begin
      ready      <= ~(accept & at_first) & ~(waiting & ~decided);
      beat_valid <= accept | (waiting & ~decided);
      if (accept) begin
        at_first <= s_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first <= at_first;
      beat_data  <= s_tdata;
      beat_last  <= s_tlast;
      beat_user  <= s_tuser;
    end
  end

  // detections accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detection_event <= 1'b0;
    end else begin
      detection_event <= accept & ~s_tuser;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile and run tracking
  // ---------------------------------------------------------------------------

  assign pass        = beat_valid & (beat_first ? tile_join : ~discarding);
  assign range_falls = beat_data[63:52] < previous_range;

  // slot of the tile, or discard up to its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_slot      <= 1'b0;
      discarding     <= 1'b0;
      seen_detection <= 1'b0;
    end else begin
      if (waiting && tile_join) begin
        lane_slot  <= tile_slot;
        discarding <= 1'b0;
      end else if (waiting && tile_discard) begin
        discarding <= ~beat_last;
      end else if (beat_valid && beat_last) begin
        discarding <= 1'b0;
      end
      if (pass) begin
        seen_detection <= (seen_detection & ~beat_first) | ~beat_user;
      end
    end
  end

  // range of the previous detection
  always_ff @(posedge clk) begin
    if (pass && !beat_user) begin
      previous_range <= beat_data[63:52];
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    stage_data      <= beat_data;
    stage_detection <= ~beat_user;
    stage_last      <= beat_last;
    stage_begin     <= ~beat_user & (beat_first | ~seen_detection | range_falls);
    stage_slot      <= beat_first ? tile_slot : lane_slot;
  end

  // The n-th detection of a tile goes to address n of the half, and a
  // detection of a dropped run leaves its address unwritten. Past the 256th
  // detection the tile's detections are only counted, and no run begins.
  assign half_full = position[stage_slot][8];
  assign in_half    = stage_valid & stage_detection & ~half_full;
  assign dropped   = stage_begin ? run_drop : run_dropped;

  assign write_request = in_half & ~dropped;
  assign write_address = {stage_slot, position[stage_slot][7:0]};
  assign write_data    = stage_data;
  assign half_drop     = stage_valid & stage_detection & half_full;

  // runs toward the merge control
  assign run_begin    = in_half & stage_begin;
  assign run_slot     = stage_slot;
  assign run_address  = position[stage_slot][7:0];
  assign tile_close   = stage_valid & stage_last;
  assign last_address = last_written;

  // detections and last written address of each half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      if (waiting && tile_join) begin
        position[tile_slot] <= '0;
      end
      if (in_half) begin
        position[stage_slot] <= position[stage_slot] + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      last_written[stage_slot] <= position[stage_slot][7:0];
    end
  end

  // run dropped at its start
  always_ff @(posedge clk) begin
    if (run_begin) begin
      run_dropped <= run_drop;
    end
  end

endmodule
