// =============================================================================
// dlf_dup_filter.sv    Duplicate filter with a 16-entry hold window
// =============================================================================

module dlf_dup_filter (
  input  logic        clk,
  input  logic        rst_n,

  // merge stream
  input  logic        merge_valid,
  output logic        merge_ready,
  input  logic [63:0] merge_data,
  input  logic [1:0]  merge_kind,
  input  logic        merge_last,
  input  logic [1:0]  merge_flags,

  // command and configuration
  input  logic        flush_request,
  input  logic [3:0]  strip_shift,
  input  logic [11:0] overlap,
  input  logic [9:0]  az_tol,
  input  logic [7:0]  el_tol,
  input  logic [15:0] hold_timeout,

  // filter stream
  output logic        filter_valid,
  input  logic        filter_ready,
  output logic [63:0] filter_data,
  output logic        filter_close,
  output logic [1:0]  filter_reason,
  output logic [2:0]  filter_flags,

  // events
  output logic        dup_drop,
  output logic        window_drop,

  // test
  input  logic        scan_en
);

  localparam int         DEPTH          = 16;

  localparam logic [1:0] KIND_DETECTION = 2'd0;
  localparam logic [1:0] KIND_EMPTY     = 2'd1;
  localparam logic [1:0] KIND_FRAME     = 2'd2;
  localparam logic [1:0] KIND_FLUSH     = 2'd3;

  // ===========================================================================
  // Input skid and flush insertion
  // ===========================================================================

  logic        stall;
  logic        merge_fire;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [1:0]  skid_kind;
  logic        skid_last;
  logic [1:0]  skid_flags;
  logic        flush_pending;
  logic        take_skid;
  logic        take_flush;
  logic        take_merge;
  logic        skid_valid_next;
  logic        flush_pending_next;

  assign merge_fire = merge_valid & merge_ready;

  // merge_ready is registered, so a beat taken in a stall waits in the skid.
  assign take_skid          = ~stall & skid_valid;
  assign take_flush         = ~stall & ~skid_valid & flush_pending;
  assign take_merge         = ~stall & merge_fire;
  assign skid_valid_next    = stall & (skid_valid | merge_fire);
  assign flush_pending_next = flush_request | (flush_pending & ~take_flush);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid    <= 1'b0;
      flush_pending <= 1'b0;
      merge_ready   <= 1'b0;
    end else begin
      skid_valid    <= skid_valid_next;
      flush_pending <= flush_pending_next;
      merge_ready   <= ~skid_valid_next & ~flush_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_fire && stall) begin
      skid_data  <= merge_data;
      skid_kind  <= merge_kind;
      skid_last  <= merge_last;
      skid_flags <= merge_flags;
    end
  end

  // ===========================================================================
  // Stage 1: compare with the window
  // ===========================================================================

  logic                      s1_valid;
  logic [63:0]               s1_data;
  logic [1:0]                s1_kind;
  logic                      s1_last;
  logic [1:0]                s1_flags;
  logic signed [11:0]        s1_azimuth_low;
  logic signed [11:0]        s1_azimuth_high;
  logic signed [9:0]         s1_elevation_low;
  logic signed [9:0]         s1_elevation_high;
  logic [63:0]               load_data;
  logic signed [11:0]        load_azimuth;
  logic signed [9:0]         load_elevation;
  logic signed [11:0]        azimuth_tolerance;
  logic signed [9:0]         elevation_tolerance;
  logic [12:0]               load_above_overlap;
  logic [11:0]               load_strip;
  logic                      s1_inside_overlap;
  logic [11:0]               s1_strip_index;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (!stall)
      s1_valid <= take_skid | take_flush | take_merge;
  end

  always_comb begin
    if (skid_valid)
      load_data = skid_data;
    else if (flush_pending)
      load_data = '0;
    else
      load_data = merge_data;
  end

  assign load_azimuth        = {{2{load_data[43]}}, load_data[43:34]};
  assign load_elevation      = {{2{load_data[33]}}, load_data[33:26]};
  assign azimuth_tolerance   = {2'b00, az_tol};
  assign elevation_tolerance = {2'b00, el_tol};
  assign load_above_overlap  = {1'b0, load_data[63:52]} - {1'b0, overlap};

  // A tile's strip is its tile number modulo the strips of a frame
  assign load_strip          = load_data[11:0] & (12'hFFF >> strip_shift);

  // Distance bounds are formed on the way in, so that the compare against
  // the window needs only magnitude comparators.
  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_data           <= load_data;
      s1_strip_index    <= load_strip;
      s1_inside_overlap <= load_above_overlap[12] | ((load_above_overlap[11:0] >> strip_shift) <= load_strip);
      s1_azimuth_low    <= load_azimuth - azimuth_tolerance;
      s1_azimuth_high   <= load_azimuth + azimuth_tolerance;
      s1_elevation_low  <= load_elevation - elevation_tolerance;
      s1_elevation_high <= load_elevation + elevation_tolerance;
      if (skid_valid) begin
        s1_kind  <= skid_kind;
        s1_last  <= skid_last;
        s1_flags <= skid_flags;
      end else if (flush_pending) begin
        s1_kind  <= KIND_FLUSH;
        s1_last  <= 1'b0;
        s1_flags <= '0;
      end else begin
        s1_kind  <= merge_kind;
        s1_last  <= merge_last;
        s1_flags <= merge_flags;
      end
    end
  end

  // window state
  logic [DEPTH-1:0]          entry_valid;
  logic [DEPTH-1:0]          entry_held;
  logic [DEPTH-1:0][1:0]     entry_flags;
  logic [DEPTH-1:0]          entry_close;
  logic [DEPTH-1:0]          entry_flush;
  logic [DEPTH-1:0][63:0]    entry_data;

  // stage 2 arrival
  logic                      s2_valid;
  logic [63:0]               s2_data;
  logic [1:0]                s2_kind;
  logic [1:0]                s2_flags;
  logic                      s2_band;
  logic [DEPTH-1:0]          s2_match;
  logic [DEPTH-1:0]          s2_stronger;
  logic [DEPTH-1:0]          s2_resolve;

  // Candidate DEPTH is the arrival in stage 2, which enters the window at
  // the same edge as this arrival enters stage 2.
  logic [DEPTH:0][63:0]      candidate;
  logic                      s1_detection;
  logic                      s1_tile_end;
  logic [15:0]               s1_strip;
  logic                      s1_band;
  logic [DEPTH:0]            tile_differs;
  logic [DEPTH:0]            key_equal;
  logic [DEPTH:0]            range_above;
  logic [DEPTH:0]            azimuth_close;
  logic [DEPTH:0]            elevation_close;
  logic [DEPTH:0]            s1_match;
  logic [DEPTH:0]            s1_stronger;
  logic [DEPTH:0]            s1_resolve;
  logic signed [11:0]        candidate_azimuth;
  logic signed [9:0]         candidate_elevation;

  assign candidate    = {s2_data, entry_data};
  assign s1_detection = s1_valid & (s1_kind == KIND_DETECTION);
  assign s1_tile_end  = s1_valid & ((s1_kind == KIND_DETECTION & s1_last) | s1_kind == KIND_EMPTY);

  // upper overlap band, from the next strip's start to the tile's top
  assign s1_strip = {4'd0, s1_data[63:52]} >> strip_shift;
  assign s1_band  = (s1_strip > {4'd0, s1_strip_index}) & s1_inside_overlap;

  always_comb begin
    for (int j = 0; j <= DEPTH; j++) begin
      candidate_azimuth   = {{2{candidate[j][43]}}, candidate[j][43:34]};
      candidate_elevation = {{2{candidate[j][33]}}, candidate[j][33:26]};
      tile_differs[j]     = candidate[j][15:0] != s1_data[15:0];
      key_equal[j]        = candidate[j][63:44] == s1_data[63:44];
      range_above[j]      = s1_data[63:52] > candidate[j][63:52];
      azimuth_close[j]    = candidate_azimuth >= s1_azimuth_low && candidate_azimuth <= s1_azimuth_high;
      elevation_close[j]  = candidate_elevation >= s1_elevation_low && candidate_elevation <= s1_elevation_high;
      s1_match[j]         = s1_detection & tile_differs[j] & key_equal[j] & azimuth_close[j] & elevation_close[j];
      s1_stronger[j]      = s1_data[25:16] > candidate[j][25:16];
      s1_resolve[j]       = tile_differs[j] & ((s1_detection & range_above[j]) | s1_tile_end);
    end
  end

  // ===========================================================================
  // Hold timeout
  // ===========================================================================

  logic [15:0] idle_count;
  logic        expired;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle_count <= '0;
    else if (merge_fire && merge_kind == KIND_DETECTION)
      idle_count <= '0;
    else if (idle_count != 16'hFFFF)
      idle_count <= idle_count + 16'd1;
  end

  assign expired = idle_count >= hold_timeout;

  // ===========================================================================
  // Stage 2: window update
  // ===========================================================================

  logic                      out_free;
  logic                      s2_detection;
  logic                      s2_marker_close;
  logic                      full;
  logic                      empty;
  logic                      advance;
  logic [DEPTH-1:0]          match;
  logic                      match_any;
  logic [DEPTH-1:0]          match_through;
  logic [DEPTH-1:0]          oldest_match;
  logic                      arrival_wins;
  logic                      arrival_dropped;
  logic [DEPTH-1:0]          drop_entry;
  logic [DEPTH-1:0]          kept_entry;
  logic [DEPTH:0]            drop_through;
  logic [1:0]                dropped_flags;
  logic [1:0]                arrival_flags;
  logic                      release_all;
  logic [DEPTH-1:0]          held_after;
  logic [DEPTH-1:0][1:0]     flags_after;
  logic                      arrival_held;
  logic                      arrival_enters;
  logic                      bypass;
  logic                      append;
  logic                      pop;
  logic                      push;
  logic                      remove_head;
  logic                      pushed_held;

  assign out_free        = ~filter_valid | filter_ready;
  assign s2_detection    = s2_valid & (s2_kind == KIND_DETECTION);
  assign s2_marker_close = s2_valid & (s2_kind == KIND_FRAME | s2_kind == KIND_FLUSH);
  assign full            = entry_valid[DEPTH-1];
  assign empty           = ~entry_valid[0];

  // The arrival waits only when it may need a slot in a full window that
  // cannot send.
  assign stall   = (s2_detection | s2_marker_close) & full & ~out_free;
  assign advance = ~stall;

  // oldest held match
  assign match     = s2_match & {DEPTH{advance}};
  assign match_any = |match;

  for (genvar i = 0; i < DEPTH; i++) begin : g_match_through
    assign match_through[i] = |match[i:0];
  end

  assign oldest_match    = match & ~{match_through[DEPTH-2:0], 1'b0};
  assign arrival_wins    = |(oldest_match & s2_stronger);
  assign arrival_dropped = match_any & ~arrival_wins;
  assign drop_entry      = oldest_match & s2_stronger;
  assign kept_entry      = oldest_match & ~s2_stronger;
  assign drop_through    = {arrival_wins, match_through & {DEPTH{arrival_wins}}};

  // flags to the kept detection
  always_comb begin
    dropped_flags = '0;
    for (int i = 0; i < DEPTH; i++) begin
      dropped_flags  = dropped_flags | (entry_flags[i] & {2{drop_entry[i]}});
      flags_after[i] = entry_flags[i] | (s2_flags & {2{kept_entry[i]}});
    end
  end

  assign arrival_flags = s2_flags | dropped_flags;

  // resolution
  assign release_all = expired | (advance & s2_marker_close);
  assign held_after  = entry_held & ~(s2_resolve & {DEPTH{advance}}) & ~kept_entry & ~{DEPTH{release_all}};

  // arrival path
  assign arrival_held   = s2_band & ~expired;
  assign arrival_enters = advance & (s2_marker_close | (s2_detection & ~arrival_dropped));
  assign bypass         = arrival_enters & empty & out_free & ~(s2_detection & arrival_held);
  assign append         = arrival_enters & ~bypass;

  // head removal
  assign pop         = entry_valid[0] & ~entry_held[0] & out_free;
  assign push        = full & entry_held[0] & out_free & append & ~match_any;
  assign remove_head = pop | push;
  assign pushed_held = push & held_after[0];

  // ===========================================================================
  // Window collapse
  // ===========================================================================

  // New position i takes old entry i, i + 1 or i + 2, or the arrival.
  logic [DEPTH-1:0]          take_same;
  logic [DEPTH-1:0]          take_next;
  logic [DEPTH-1:0]          take_after;
  logic [DEPTH-1:0]          take_arrival;
  logic [DEPTH+1:0]          valid_extended;
  logic [DEPTH-1:0]          valid_kept;
  logic [DEPTH-1:0]          valid_next;
  logic [DEPTH-1:0]          held_next;
  logic [DEPTH-1:0][1:0]     flags_next;
  logic [DEPTH+1:0]          held_extended;
  logic [DEPTH+1:0][1:0]     flags_extended;
  logic [DEPTH+1:0][63:0]    data_extended;
  logic [DEPTH+1:0]          close_extended;
  logic [DEPTH+1:0]          flush_extended;
  logic                      window_enable;
  logic                      window_clk;

  assign valid_extended = {2'b00, entry_valid};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (remove_head) begin
        take_same[i]  = 1'b0;
        take_next[i]  = ~drop_through[i+1];
        take_after[i] = drop_through[i+1];
      end else begin
        take_same[i]  = ~drop_through[i];
        take_next[i]  = drop_through[i];
        take_after[i] = 1'b0;
      end
      valid_kept[i] = (take_same[i] & valid_extended[i])
                    | (take_next[i] & valid_extended[i+1])
                    | (take_after[i] & valid_extended[i+2]);
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0)
        take_arrival[i] = append & ~valid_kept[i];
      else
        take_arrival[i] = append & ~valid_kept[i] & valid_kept[i-1];
    end
  end

  assign held_extended  = {2'b00, held_after};
  assign flags_extended = {4'b0000, flags_after};
  assign data_extended  = {128'd0, entry_data};
  assign close_extended = {2'b00, entry_close};
  assign flush_extended = {2'b00, entry_flush};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = valid_kept[i] | take_arrival[i];
      if (take_arrival[i]) begin
        held_next[i]  = s2_detection & arrival_held;
        flags_next[i] = arrival_flags;
      end else if (take_after[i]) begin
        held_next[i]  = held_extended[i+2];
        flags_next[i] = flags_extended[i+2];
      end else if (take_next[i]) begin
        held_next[i]  = held_extended[i+1];
        flags_next[i] = flags_extended[i+1];
      end else begin
        held_next[i]  = held_extended[i];
        flags_next[i] = flags_extended[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_held  <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_held  <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_flags <= flags_next;
  end

  // entry contents on the gated clock
  assign window_enable = remove_head | arrival_wins | append;

  dlf_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_arrival[i]) begin
        entry_data[i]  <= s2_data;
        entry_close[i] <= s2_marker_close;
        entry_flush[i] <= s2_kind == KIND_FLUSH;
      end else if (take_after[i]) begin
        entry_data[i]  <= data_extended[i+2];
        entry_close[i] <= close_extended[i+2];
        entry_flush[i] <= flush_extended[i+2];
      end else if (take_next[i]) begin
        entry_data[i]  <= data_extended[i+1];
        entry_close[i] <= close_extended[i+1];
        entry_flush[i] <= flush_extended[i+1];
      end
    end
  end

  // ===========================================================================
  // Stage 2 registers
  // ===========================================================================

  // Compare results follow their entries through the collapse, and a match
  // survives only against an entry that is still held.
  logic [DEPTH+1:0]          match_extended;
  logic [DEPTH+1:0]          stronger_extended;
  logic [DEPTH+1:0]          resolve_extended;
  logic [DEPTH-1:0]          match_aligned;
  logic [DEPTH-1:0]          stronger_aligned;
  logic [DEPTH-1:0]          resolve_aligned;

  assign match_extended    = {2'b00, s1_match[DEPTH-1:0]};
  assign stronger_extended = {2'b00, s1_stronger[DEPTH-1:0]};
  assign resolve_extended  = {2'b00, s1_resolve[DEPTH-1:0]};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take_arrival[i]) begin
        match_aligned[i]    = s1_match[DEPTH];
        stronger_aligned[i] = s1_stronger[DEPTH];
        resolve_aligned[i]  = s1_resolve[DEPTH];
      end else begin
        match_aligned[i]    = (take_same[i] & match_extended[i])
                            | (take_next[i] & match_extended[i+1])
                            | (take_after[i] & match_extended[i+2]);
        stronger_aligned[i] = (take_same[i] & stronger_extended[i])
                            | (take_next[i] & stronger_extended[i+1])
                            | (take_after[i] & stronger_extended[i+2]);
        resolve_aligned[i]  = (take_same[i] & resolve_extended[i])
                            | (take_next[i] & resolve_extended[i+1])
                            | (take_after[i] & resolve_extended[i+2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_match <= '0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_match <= match_aligned & held_next;
    end else begin
      s2_match <= s2_match & held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_data     <= s1_data;
      s2_kind     <= s1_kind;
      s2_flags    <= s1_flags;
      s2_band     <= s1_band;
      s2_stronger <= stronger_aligned;
      s2_resolve  <= resolve_aligned;
    end
  end

  // ===========================================================================
  // Output register and events
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      filter_valid <= 1'b0;
    else if (out_free)
      filter_valid <= remove_head | bypass;
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (remove_head) begin
        filter_data   <= entry_data[0];
        filter_close  <= entry_close[0];
        filter_reason <= {entry_close[0], entry_flush[0]};
        filter_flags  <= {pushed_held, entry_flags[0]};
      end else begin
        filter_data   <= s2_data;
        filter_close  <= s2_marker_close;
        filter_reason <= {s2_marker_close, s2_kind == KIND_FLUSH};
        filter_flags  <= {1'b0, s2_flags};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dup_drop    <= 1'b0;
      window_drop <= 1'b0;
    end else begin
      dup_drop    <= match_any;
      window_drop <= pushed_held;
    end
  end

endmodule
