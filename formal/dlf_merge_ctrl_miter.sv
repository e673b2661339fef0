// =============================================================================
// dlf_merge_ctrl_miter.sv    Run table and leaf 15 against a mutated copy
// =============================================================================

module dlf_merge_ctrl_miter (
  input  logic             rst_n,

  // engine streams
  input  logic [3:0]       engine_valid,
  input  logic [3:0][63:0] engine_data,
  input  logic [3:0]       engine_last,
  input  logic [3:0]       engine_user,

  // root of the tree and frame sync
  input  logic             root_valid,
  input  logic [63:0]      root_data,
  input  logic             root_last,
  input  logic             root_empty,
  input  logic             merge_ready,
  input  logic             frame_event,

  // bank read ports and merge node seen by leaf 15
  input  logic [3:0]       grant_pick,
  input  logic [3:0]       write_quiet,
  input  logic [3:0][63:0] capture,
  input  logic             out_ready
);

  localparam int FAN_IN = 16;
  localparam int LEAF   = 15;

  // ===========================================================================
  // Core clock on the solver's step
  // ===========================================================================

  logic clk;
  logic started;
  logic clk_before;
  logic clk_rise;

  dlf_formal_step u_clock (
    .next  (~clk),
    .value (clk)
  );

  dlf_formal_step u_started (
    .next  (1'b1),
    .value (started)
  );

  dlf_formal_step u_clk_before (
    .next  (clk),
    .value (clk_before)
  );

  assign clk_rise = started & clk & ~clk_before;

  // ===========================================================================
  // Ingest lanes, shared
  // ===========================================================================

  // The lanes see only the merge control's answers, which are asserted
  // equal below, so one set of lanes serves both copies.
  logic [3:0]           engine_ready;
  logic [3:0]           tile_request;
  logic [3:0][15:0]     tile_number;
  logic [3:0]           run_begin;
  logic [3:0]           run_slot;
  logic [3:0][7:0]      run_address;
  logic [3:0]           tile_close;
  logic [3:0][1:0][7:0] lane_last;
  logic [3:0]           write_request;
  logic [3:0][8:0]      write_address;
  logic [3:0][63:0]     write_data;
  logic [3:0]           detection_event;
  logic [3:0]           half_drop;

  typedef struct packed {
    logic [3:0]                      tile_join;
    logic [3:0]                      tile_discard;
    logic [3:0]                      tile_slot;
    logic [3:0]                      run_drop;
    logic [1:0][FAN_IN-1:0]          table_bound;
    logic [1:0][FAN_IN-1:0][1:0]     table_bank;
    logic [1:0][FAN_IN-1:0][7:0]     table_start;
    logic [1:0][FAN_IN-1:0]          table_closed;
    logic [1:0][FAN_IN-1:0][7:0]     table_last;
    logic [1:0]                      slot_complete;
    logic [1:0]                      slot_opened;
    logic [1:0][3:0]                 lane_done;
    logic [3:0]                      forward_slot;
    logic [3:0][3:0]                 forward_run;
    logic [3:0][7:0]                 forward_address;
    logic                            root_ready;
    logic                            merge_valid;
    logic [63:0]                     merge_data;
    logic [1:0]                      merge_kind;
    logic                            merge_last;
    logic [1:0]                      merge_flags;
    logic [2:0]                      detections_in;
    logic [2:0]                      half_drops;
    logic [2:0]                      run_drops;
    logic [2:0]                      tile_drops;
  } control_t;

  typedef struct packed {
    logic [3:0]  read_request;
    logic [8:0]  read_address;
    logic        out_valid;
    logic [63:0] out_data;
    logic [1:0]  out_lane;
    logic        out_last;
    logic        out_empty;
  } leaf_t;

  control_t original_control;
  control_t changed_control;
  leaf_t    original_leaf;
  leaf_t    changed_leaf;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    dlf_ingest_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .s_tvalid        (engine_valid[lane]),
      .s_tready        (engine_ready[lane]),
      .s_tdata         (engine_data[lane]),
      .s_tlast         (engine_last[lane]),
      .s_tuser         (engine_user[lane]),
      .tile_request    (tile_request[lane]),
      .tile_number     (tile_number[lane]),
      .tile_join       (original_control.tile_join[lane]),
      .tile_discard    (original_control.tile_discard[lane]),
      .tile_slot       (original_control.tile_slot[lane]),
      .run_begin       (run_begin[lane]),
      .run_slot        (run_slot[lane]),
      .run_address     (run_address[lane]),
      .run_drop        (original_control.run_drop[lane]),
      .tile_close      (tile_close[lane]),
      .last_address    (lane_last[lane]),
      .write_request   (write_request[lane]),
      .write_address   (write_address[lane]),
      .write_data      (write_data[lane]),
      .detection_event (detection_event[lane]),
      .half_drop       (half_drop[lane])
    );
  end

  // ===========================================================================
  // Bank read ports seen by leaf 15
  // ===========================================================================

  // A grant goes only to the bank that the original leaf requests, and the
  // read returns two cycles later as in the bank's pipeline. The forward
  // flag follows a lane write in a cycle without a read in flight, which
  // the other leaves decide, so write_quiet stands for them.
  logic [3:0] read_grant;
  logic [3:0] read_busy;
  logic [3:0] read_return;
  logic [3:0] forward_valid;

  assign read_grant = grant_pick & original_leaf.read_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy     <= '0;
      read_return   <= '0;
      forward_valid <= '0;
    end else begin
      read_busy     <= read_grant;
      read_return   <= read_busy;
      forward_valid <= write_request & write_quiet;
    end
  end

  // ===========================================================================
  // Both copies
  // ===========================================================================

  dlf_merge_ctrl original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tile_request    (tile_request),
    .tile_number     (tile_number),
    .tile_join       (original_control.tile_join),
    .tile_discard    (original_control.tile_discard),
    .tile_slot       (original_control.tile_slot),
    .run_begin       (run_begin),
    .run_slot        (run_slot),
    .run_address     (run_address),
    .run_drop        (original_control.run_drop),
    .tile_close      (tile_close),
    .lane_last       (lane_last),
    .half_drop       (half_drop),
    .detection_event (detection_event),
    .table_bound     (original_control.table_bound),
    .table_bank      (original_control.table_bank),
    .table_start     (original_control.table_start),
    .table_closed    (original_control.table_closed),
    .table_last      (original_control.table_last),
    .slot_complete   (original_control.slot_complete),
    .slot_opened     (original_control.slot_opened),
    .lane_done       (original_control.lane_done),
    .forward_slot    (original_control.forward_slot),
    .forward_run     (original_control.forward_run),
    .forward_address (original_control.forward_address),
    .root_valid      (root_valid),
    .root_ready      (original_control.root_ready),
    .root_data       (root_data),
    .root_last       (root_last),
    .root_empty      (root_empty),
    .frame_event     (frame_event),
    .merge_valid     (original_control.merge_valid),
    .merge_ready     (merge_ready),
    .merge_data      (original_control.merge_data),
    .merge_kind      (original_control.merge_kind),
    .merge_last      (original_control.merge_last),
    .merge_flags     (original_control.merge_flags),
    .detections_in   (original_control.detections_in),
    .half_drops      (original_control.half_drops),
    .run_drops       (original_control.run_drops),
    .tile_drops      (original_control.tile_drops)
  );

  `CHANGED_MODULE changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .tile_request    (tile_request),
    .tile_number     (tile_number),
    .tile_join       (changed_control.tile_join),
    .tile_discard    (changed_control.tile_discard),
    .tile_slot       (changed_control.tile_slot),
    .run_begin       (run_begin),
    .run_slot        (run_slot),
    .run_address     (run_address),
    .run_drop        (changed_control.run_drop),
    .tile_close      (tile_close),
    .lane_last       (lane_last),
    .half_drop       (half_drop),
    .detection_event (detection_event),
    .table_bound     (changed_control.table_bound),
    .table_bank      (changed_control.table_bank),
    .table_start     (changed_control.table_start),
    .table_closed    (changed_control.table_closed),
    .table_last      (changed_control.table_last),
    .slot_complete   (changed_control.slot_complete),
    .slot_opened     (changed_control.slot_opened),
    .lane_done       (changed_control.lane_done),
    .forward_slot    (changed_control.forward_slot),
    .forward_run     (changed_control.forward_run),
    .forward_address (changed_control.forward_address),
    .root_valid      (root_valid),
    .root_ready      (changed_control.root_ready),
    .root_data       (root_data),
    .root_last       (root_last),
    .root_empty      (root_empty),
    .frame_event     (frame_event),
    .merge_valid     (changed_control.merge_valid),
    .merge_ready     (merge_ready),
    .merge_data      (changed_control.merge_data),
    .merge_kind      (changed_control.merge_kind),
    .merge_last      (changed_control.merge_last),
    .merge_flags     (changed_control.merge_flags),
    .detections_in   (changed_control.detections_in),
    .half_drops      (changed_control.half_drops),
    .run_drops       (changed_control.run_drops),
    .tile_drops      (changed_control.tile_drops)
  );

  dlf_leaf #(
    .FAN_IN (FAN_IN),
    .INDEX  (LEAF)
  ) original_leaf_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .run_bound       ({original_control.table_bound[1][LEAF], original_control.table_bound[0][LEAF]}),
    .run_bank        ({original_control.table_bank[1][LEAF], original_control.table_bank[0][LEAF]}),
    .run_start       ({original_control.table_start[1][LEAF], original_control.table_start[0][LEAF]}),
    .run_closed      ({original_control.table_closed[1][LEAF], original_control.table_closed[0][LEAF]}),
    .run_last        ({original_control.table_last[1][LEAF], original_control.table_last[0][LEAF]}),
    .slot_complete   (original_control.slot_complete),
    .slot_opened     (original_control.slot_opened),
    .lane_done       (original_control.lane_done),
    .lane_last       (lane_last),
    .forward_valid   (forward_valid),
    .forward_slot    (original_control.forward_slot),
    .forward_run     (original_control.forward_run),
    .forward_address (original_control.forward_address),
    .read_request    (original_leaf.read_request),
    .read_grant      (read_grant),
    .read_address    (original_leaf.read_address),
    .read_busy       (read_busy),
    .read_return     (read_return),
    .read_data       (capture),
    .out_valid       (original_leaf.out_valid),
    .out_ready       (out_ready),
    .out_data        (original_leaf.out_data),
    .out_lane        (original_leaf.out_lane),
    .out_last        (original_leaf.out_last),
    .out_empty       (original_leaf.out_empty)
  );

  dlf_leaf #(
    .FAN_IN (FAN_IN),
    .INDEX  (LEAF)
  ) changed_leaf_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .run_bound       ({changed_control.table_bound[1][LEAF], changed_control.table_bound[0][LEAF]}),
    .run_bank        ({changed_control.table_bank[1][LEAF], changed_control.table_bank[0][LEAF]}),
    .run_start       ({changed_control.table_start[1][LEAF], changed_control.table_start[0][LEAF]}),
    .run_closed      ({changed_control.table_closed[1][LEAF], changed_control.table_closed[0][LEAF]}),
    .run_last        ({changed_control.table_last[1][LEAF], changed_control.table_last[0][LEAF]}),
    .slot_complete   (changed_control.slot_complete),
    .slot_opened     (changed_control.slot_opened),
    .lane_done       (changed_control.lane_done),
    .lane_last       (lane_last),
    .forward_valid   (forward_valid),
    .forward_slot    (changed_control.forward_slot),
    .forward_run     (changed_control.forward_run),
    .forward_address (changed_control.forward_address),
    .read_request    (changed_leaf.read_request),
    .read_grant      (read_grant),
    .read_address    (changed_leaf.read_address),
    .read_busy       (read_busy),
    .read_return     (read_return),
    .read_data       (capture),
    .out_valid       (changed_leaf.out_valid),
    .out_ready       (out_ready),
    .out_data        (changed_leaf.out_data),
    .out_lane        (changed_leaf.out_lane),
    .out_last        (changed_leaf.out_last),
    .out_empty       (changed_leaf.out_empty)
  );

  // ===========================================================================
  // Assumptions
  // ===========================================================================

  localparam int INPUT_WIDTH = 1 + 4 * (1 + 64 + 1 + 1) + 1 + 64 + 1 + 1 + 1 + 1 + 4 + 4 + 4 * 64 + 1;

  logic                   first_step;
  logic                   first_rise_seen;
  logic [INPUT_WIDTH-1:0] inputs;
  logic [INPUT_WIDTH-1:0] inputs_before;

  assign first_step = ~started;

  assign inputs = {rst_n, engine_valid, engine_data, engine_last, engine_user, root_valid, root_data, root_last,
                   root_empty, merge_ready, frame_event, grant_pick, write_quiet, capture, out_ready};

  dlf_formal_step u_inputs_before [INPUT_WIDTH-1:0] (
    .next  (inputs),
    .value (inputs_before)
  );

  dlf_formal_step u_first_rise_seen (
    .next  (first_rise_seen | clk_rise),
    .value (first_rise_seen)
  );

  // Every input comes from a clk register, so it changes only at an edge.
  always_comb
    if (!first_step && !clk_rise)
      assume (inputs == inputs_before);

  // The core reset acts at the first edge. Registers take the step before
  // an edge, so it is low from the start.
  always_comb
    if (!first_rise_seen)
      assume (!rst_n);

  // The leaves present a slot only once it is complete, and in slot order,
  // so the tree's root offers a tile only from the slot after the last one
  // it ended, and only while that slot is complete.
  logic root_tile_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_tile_slot <= 1'b0;
    end else if (root_valid && original_control.root_ready && (root_last || root_empty)) begin
      root_tile_slot <= ~root_tile_slot;
    end
  end

  always_comb
    if (root_valid)
      assume (original_control.slot_complete[root_tile_slot]);

  // one grant at a time, as from the round-robin arbiter
  always_comb
    assume ((grant_pick & (grant_pick - 4'd1)) == 4'd0);

  // Both copies leave the first reset edge in one arbitrary state. The
  // registers without a reset hold what they held before it, which the
  // mutant could have changed there.
  always_comb
    if (clk_rise && !first_rise_seen) begin
      assume (original.compare_equal == changed.compare_equal);
      assume (original.compare_newer == changed.compare_newer);
      assume (original.lane_equal == changed.lane_equal);
      assume (original.lane_newer == changed.lane_newer);
      assume (original.slot_tile == changed.slot_tile);
      assume (original.current_slot == changed.current_slot);
      assume (original.current_run == changed.current_run);
      assume (original.forward_slot == changed.forward_slot);
      assume (original.forward_run == changed.forward_run);
      assume (original.forward_address == changed.forward_address);
      assume (original.root_buffer[0] == changed.root_buffer[0]);
      assume (original.root_buffer[1] == changed.root_buffer[1]);
      assume (original.table_bank == changed.table_bank);
      assume (original.table_start == changed.table_start);
      assume (original.table_closed == changed.table_closed);
      assume (original.table_last == changed.table_last);
      assume (original_leaf_unit.fetch_next == changed_leaf_unit.fetch_next);
      assume (original_leaf_unit.present_next == changed_leaf_unit.present_next);
      assume (original_leaf_unit.buffer[0] == changed_leaf_unit.buffer[0]);
      assume (original_leaf_unit.buffer[1] == changed_leaf_unit.buffer[1]);
      assume (original_leaf_unit.buffer[2] == changed_leaf_unit.buffer[2]);
      assume (original_leaf_unit.buffer[3] == changed_leaf_unit.buffer[3]);
    end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  // Entry 15 of slot 1 reaches leaf 15 alone, so the control outputs are
  // compared without it.
  control_t original_other;
  control_t changed_other;

  always_comb begin
    original_other                        = original_control;
    changed_other                         = changed_control;
    original_other.table_closed[1][LEAF]  = 1'b0;
    changed_other.table_closed[1][LEAF]   = 1'b0;
    original_other.table_last[1][LEAF]    = '0;
    changed_other.table_last[1][LEAF]     = '0;
  end

  logic reset_seen;

  assign reset_seen = first_rise_seen | clk_rise;

  // The address matters only with a request and the link's fields only
  // with valid, because the arbiter and the merge node read them at no
  // other time.
  always_comb if (reset_seen) begin
    control_equal:       assert (original_other == changed_other);
    read_request_equal:  assert (original_leaf.read_request == changed_leaf.read_request);
    if (original_leaf.read_request != '0)
      read_address_equal: assert (original_leaf.read_address == changed_leaf.read_address);
    out_valid_equal:     assert (original_leaf.out_valid == changed_leaf.out_valid);
    if (original_leaf.out_valid) begin
      out_data_equal:    assert (original_leaf.out_data == changed_leaf.out_data);
      out_lane_equal:    assert (original_leaf.out_lane == changed_leaf.out_lane);
      out_last_equal:    assert (original_leaf.out_last == changed_leaf.out_last);
      out_empty_equal:   assert (original_leaf.out_empty == changed_leaf.out_empty);
    end
  end

  // ===========================================================================
  // Scripted case
  // ===========================================================================

`ifdef SCRIPTED_CASE
  // Lane 0 sends tile 0 of one detection. Lane 1 then sends tile 1 with 17
  // runs and holds its last beat back, while lanes 0, 2 and 3 send tile 2
  // with 16 runs into the slot that tile 0 left. Every other input is
  // fixed too, so the case is one trace.
  typedef struct packed {
    logic        present;
    logic [7:0]  start;
    logic        last;
    logic [63:0] data;
  } beat_t;

  function automatic logic [63:0] detection(input int range_bin, input int tile);
    return {12'(range_bin), 36'd0, 16'(tile)};
  endfunction

  function automatic beat_t scripted(input int lane, input int index);
    beat_t beat;
    beat = '0;
    case (lane)
      0: if (index == 0) beat = {1'b1, 8'd2, 1'b1, detection(100, 0)};
         else if (index <= 6) beat = {1'b1, 8'd8, index == 6, detection(2000 - 100 * index, 2)};
      1: if (index < 15) beat = {1'b1, 8'd5, 1'b0, detection(3000 - 100 * index, 1)};
         else if (index == 15) beat = {1'b1, 8'd5, 1'b0, detection(1400, 1)};
         else if (index == 16) beat = {1'b1, 8'd5, 1'b0, detection(50, 1)};
         else if (index == 17) beat = {1'b1, 8'd60, 1'b1, detection(40, 1)};
      default: if (index < 5) beat = {1'b1, 8'd8, index == 4, detection(2100 + 25 * lane - 100 * index, 2)};
    endcase
    return beat;
  endfunction

  logic [7:0]      cycle;
  logic [3:0][4:0] beat_index;
  beat_t [3:0]     beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle      <= '0;
      beat_index <= '0;
    end else begin
      cycle <= cycle + 8'd1;
      for (int lane = 0; lane < 4; lane++)
        if (engine_valid[lane] && engine_ready[lane])
          beat_index[lane] <= beat_index[lane] + 5'd1;
    end
  end

  always_comb
    for (int lane = 0; lane < 4; lane++) begin
      beat[lane] = scripted(lane, beat_index[lane]);
      if (reset_seen) begin
        assume (engine_valid[lane] == (beat[lane].present && cycle >= beat[lane].start));
        assume (engine_data[lane] == beat[lane].data);
        assume (engine_last[lane] == beat[lane].last);
        assume (!engine_user[lane]);
      end
    end

  // The registers without a reset that load only on an event start at
  // zero. The others take new values at every edge.
  always_comb
    if (clk_rise && !first_rise_seen) begin
      assume (original.slot_tile == '0);
      assume (original.current_slot == '0);
      assume (original.current_run == '0);
      assume (original.root_buffer[0] == '0);
      assume (original.root_buffer[1] == '0);
      assume (original.table_bank == '0);
      assume (original.table_start == '0);
      assume (original.table_closed == '0);
      assume (original.table_last == '0);
      assume (original_leaf_unit.fetch_next == '0);
      assume (original_leaf_unit.present_next == '0);
      assume (original_leaf_unit.buffer[0] == '0);
      assume (original_leaf_unit.buffer[1] == '0);
      assume (original_leaf_unit.buffer[2] == '0);
      assume (original_leaf_unit.buffer[3] == '0);
    end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_start
    always_comb
      if (clk_rise && !first_rise_seen) begin
        assume (gen_lane[lane].u_lane.beat_first == '0);
        assume (gen_lane[lane].u_lane.beat_data == '0);
        assume (gen_lane[lane].u_lane.beat_last == '0);
        assume (gen_lane[lane].u_lane.beat_user == '0);
        assume (gen_lane[lane].u_lane.previous_range == '0);
        assume (gen_lane[lane].u_lane.last_written == '0);
        assume (gen_lane[lane].u_lane.run_dropped == '0);
      end
  end

  // Every request is granted, nothing is forwarded, the link and the merge
  // stream are always ready, and each complete slot leaves the root as one
  // empty-tile marker.
  always_comb
    if (reset_seen) begin
      assume (grant_pick == original_leaf.read_request);
      assume (write_quiet == '0);
      assume (capture == '0);
      assume (out_ready);
      assume (merge_ready);
      assume (!frame_event);
      assume (root_valid == original_control.slot_complete[root_tile_slot]);
      assume (root_data == '0);
      assume (!root_last);
      assume (root_empty);
    end

  // The original leaf fetches ahead into the other slot, the mutant not.
  always_comb
    read_ahead: cover (reset_seen && original_leaf.read_request != changed_leaf.read_request);
`endif

  // ===========================================================================
  // Reachable case
  // ===========================================================================

  // lane 1's run 15 of slot 1 left open by the mutant after its close
  always_comb
    mutant_run_open: cover (first_rise_seen && original_control.table_closed[1][LEAF] && !changed_control.table_closed[1][LEAF]
                            && original_leaf_unit.fetch_slot && original_control.table_bank[1][LEAF] == 2'd1);

endmodule
