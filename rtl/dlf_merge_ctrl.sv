// =============================================================================
// dlf_merge_ctrl.sv    Tile sequencer and run table
// =============================================================================

module dlf_merge_ctrl #(
  parameter int FAN_IN = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // tile slots of the tiles that begin
  input  logic [3:0]                           tile_request,
  input  logic [3:0][15:0]                     tile_number,
  output logic [3:0]                           tile_join,
  output logic [3:0]                           tile_discard,
  output logic [3:0]                           tile_slot,

  // runs and tile close from the lanes
  input  logic [3:0]                           run_begin,
  input  logic [3:0]                           run_slot,
  input  logic [3:0][7:0]                      run_address,
  output logic [3:0]                           run_drop,
  input  logic [3:0]                           tile_close,
  input  logic [3:0][1:0][7:0]                 lane_last,
  input  logic [3:0]                           half_drop,
  input  logic [3:0]                           detection_event,

  // run table
  output logic [1:0][FAN_IN-1:0]               table_bound,
  output logic [1:0][FAN_IN-1:0][1:0]          table_bank,
  output logic [1:0][FAN_IN-1:0][7:0]          table_start,
  output logic [1:0][FAN_IN-1:0]               table_closed,
  output logic [1:0][FAN_IN-1:0][7:0]          table_last,

  // slots
  output logic [1:0]                           slot_complete,
  output logic                                 merge_slot,
  output logic [1:0]                           slot_opened,
  output logic [1:0][3:0]                      lane_done,

  // run and address of each lane's write, for the forward to the leaves
  output logic [3:0]                           forward_slot,
  output logic [3:0][$clog2(FAN_IN)-1:0]       forward_run,
  output logic [3:0][7:0]                      forward_address,

  // root of the tree
  input  logic                                 root_valid,
  output logic                                 root_ready,
  input  logic [63:0]                          root_data,
  input  logic                                 root_last,
  input  logic                                 root_empty,

  // frame sync from the time base
  input  logic                                 frame_event,

  // merge stream
  output logic                                 merge_valid,
  input  logic                                 merge_ready,
  output logic [63:0]                          merge_data,
  output logic [1:0]                           merge_kind,
  output logic                                 merge_last,
  output logic [1:0]                           merge_flags,

  // event counts
  output logic [2:0]                           detections_in,
  output logic [2:0]                           half_drops,
  output logic [2:0]                           run_drops,
  output logic [2:0]                           tile_drops
);

  localparam int RUN_BITS   = $clog2(FAN_IN);
  localparam int COUNT_BITS = RUN_BITS + 1;

  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(FAN_IN);

  localparam logic [1:0] KIND_DETECTION = 2'd0;
  localparam logic [1:0] KIND_EMPTY     = 2'd1;
  localparam logic [1:0] KIND_FRAME     = 2'd2;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [1:0]                  slot_used;
  logic [1:0][15:0]            slot_tile;
  logic [1:0][3:0]             slot_joined;
  logic [1:0][3:0]             slot_absent;
  logic [1:0][3:0]             slot_done;
  logic [1:0][COUNT_BITS-1:0]  slot_count;
  logic [1:0]                  slot_run_overflow;
  logic [1:0]                  slot_half_overflow;
  logic                        open_pointer;

  logic [3:0][1:0]             compare_equal;
  logic [3:0][1:0]             compare_newer;
  logic [3:0][3:0]             lane_equal;
  logic [3:0][3:0]             lane_newer;
  logic [3:0]                  request_seen;
  logic [3:0]                  arriving;
  logic [3:0][3:0]             older;
  logic [3:0]                  first_detection;
  logic [1:0]                  slot_fresh;
  logic [1:0][1:0]             slot_opener;

  logic [3:0]                  deciding;
  logic [3:0][1:0]             equal;
  logic [3:0][1:0]             newer;
  logic [3:0][1:0]             join_here;
  logic [3:0]                  joins;
  logic [3:0]                  newest;
  logic [3:0]                  wants_open;
  logic [3:0]                  eldest;
  logic                        slot_free;
  logic                        opening;
  logic [1:0]                  opener;
  logic [3:0]                  join_new;
  logic [3:0]                  waits;
  logic [3:0][1:0]             mark_absent;

  logic [3:0]                  stage_run;
  logic [3:0][1:0]             settled_join;
  logic [3:0]                  join_run;
  logic [3:0]                  new_run;
  logic [3:0][1:0]             prefix;
  logic [3:0][1:0]             join_prefix;
  logic [3:0][1:0]             new_prefix;
  logic [3:0][COUNT_BITS-1:0]  stage_number;
  logic [3:0][COUNT_BITS-1:0]  number;
  logic [3:0][COUNT_BITS-1:0]  join_number;
  logic [3:0][COUNT_BITS-1:0]  claim_number;
  logic [2:0]                  new_starts;
  logic [3:0]                  claimed;
  logic [3:0][RUN_BITS-1:0]    claimed_run;
  logic [3:0]                  claimed_drop;
  logic [3:0]                  bound_run;
  logic [1:0][2:0]             starts;
  logic [1:0][COUNT_BITS+1:0]  count_sum;
  logic [1:0]                  run_overflow_hit;
  logic [1:0]                  half_overflow_hit;
  logic [2:0]                  detection_sum;
  logic [2:0]                  half_drop_sum;
  logic [2:0]                  run_drop_sum;
  logic [2:0]                  tile_drop_sum;

  logic [3:0]                  current_valid;
  logic [3:0]                  current_slot;
  logic [3:0][RUN_BITS-1:0]    current_run;

  logic [1:0][FAN_IN-1:0]      bind_hit;
  logic [1:0][FAN_IN-1:0]      close_hit;
  logic [1:0][FAN_IN-1:0][9:0] bind_word;
  logic [1:0][FAN_IN-1:0][7:0] close_word;
  logic [1:0][FAN_IN-1:0]      bind_clock;
  logic [1:0][FAN_IN-1:0]      close_clock;

  logic [65:0]                 root_buffer [2];
  logic                        root_write;
  logic                        root_read;
  logic [1:0]                  root_count;
  logic                        root_store;
  logic                        root_held;
  logic [65:0]                 root_head;
  logic                        root_slot;
  logic                        tile_first;
  logic                        frame_wait;
  logic [1:0]                  frame_mask;
  logic                        frame_later;
  logic [1:0]                  later_mask;
  logic                        frame_out;
  logic                        transfer;
  logic                        tile_done;
  logic [1:0]                  slot_leaving;

  // ---------------------------------------------------------------------------
  // Tile numbers
  // ---------------------------------------------------------------------------

  function automatic logic is_newer(input logic [15:0] candidate, input logic [15:0] reference);
    logic [15:0] distance;
    distance = candidate - reference;
    return (distance != 16'd0) & ~distance[15];
  endfunction

  // The compares are registered. A slot opened at the last edge holds the
  // tile number of its opener, so its compare is taken from the lane pair.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        compare_equal[lane][slot] <= tile_number[lane] == slot_tile[slot];
        compare_newer[lane][slot] <= is_newer(tile_number[lane], slot_tile[slot]);
      end
      for (int other = 0; other < 4; other++) begin
        lane_equal[lane][other] <= tile_number[lane] == tile_number[other];
        lane_newer[lane][other] <= is_newer(tile_number[lane], tile_number[other]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot decisions
  // ---------------------------------------------------------------------------

  // Joins to open slots are decided for all lanes at once. At most one slot
  // opens in a cycle, by the lane that began its tile first, and a lane
  // with the same tile joins it in the same cycle. A lane that moves on to a
  // newer tile is marked absent from the older open slots it has not joined,
  // also when it joins, or the older slot would wait for it forever.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      deciding[lane] = tile_request[lane] & request_seen[lane];
      for (int slot = 0; slot < 2; slot++) begin
        equal[lane][slot]     = slot_fresh[slot] ? lane_equal[lane][slot_opener[slot]] : compare_equal[lane][slot];
        newer[lane][slot]     = slot_fresh[slot] ? lane_newer[lane][slot_opener[slot]] : compare_newer[lane][slot];
        join_here[lane][slot] = slot_used[slot] & equal[lane][slot] & ~slot_joined[slot][lane] & ~slot_absent[slot][lane];
      end
      joins[lane]      = |join_here[lane];
      newest[lane]     = &(~slot_used | newer[lane]);
      wants_open[lane] = deciding[lane] & ~joins[lane] & newest[lane];
    end

    // eldest lane that opens a slot
    for (int lane = 0; lane < 4; lane++) begin
      eldest[lane] = wants_open[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && wants_open[other] && older[other][lane]) begin
          eldest[lane] = 1'b0;
        end
      end
    end
    slot_free = ~slot_used[open_pointer];
    opening   = slot_free & (|wants_open);
    opener    = 2'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (eldest[lane]) begin
        opener = 2'(lane);
      end
    end

    // join, discard or wait
    for (int lane = 0; lane < 4; lane++) begin
      join_new[lane]     = 1'b0;
      waits[lane]        = 1'b0;
      tile_join[lane]    = 1'b0;
      tile_discard[lane] = 1'b0;
      tile_slot[lane]    = open_pointer;
      if (deciding[lane]) begin
        if (opening && opener == 2'(lane)) begin
          join_new[lane] = 1'b1;
        end else if (joins[lane]) begin
          tile_slot[lane] = join_here[lane][1];
        end else if (!newest[lane]) begin
          tile_discard[lane] = 1'b1;
        end else if (!opening) begin
          waits[lane] = 1'b1;
        end else if (lane_equal[lane][opener]) begin
          join_new[lane] = 1'b1;
        end else if (lane_newer[lane][opener]) begin
          waits[lane] = 1'b1;
        end else begin
          tile_discard[lane] = 1'b1;
        end
      end
      tile_join[lane] = deciding[lane] & (joins[lane] | join_new[lane]);
      for (int slot = 0; slot < 2; slot++) begin
        mark_absent[lane][slot] = (tile_join[lane] | waits[lane]) & slot_used[slot] & ~slot_joined[slot][lane] & newer[lane][slot];
      end
    end
  end

  // Order of the first beats that wait for a slot decision. A beat is
  // older than every beat that arrives after it, and beats that arrive
  // together are ordered by lane.
  assign arriving = tile_request & ~request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older           <= '0;
      first_detection <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int other = 0; other < 4; other++) begin
          if (other != lane && arriving[other]) begin
            older[lane][other] <= ~arriving[lane] | (lane < other);
          end else if (other != lane && arriving[lane]) begin
            older[lane][other] <= 1'b0;
          end
        end
        if (arriving[lane]) begin
          first_detection[lane] <= detection_event[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
      slot_fresh   <= '0;
      slot_opener  <= '0;
      slot_opened  <= '0;
      open_pointer <= 1'b0;
      slot_used    <= '0;
      slot_joined  <= '0;
      slot_absent  <= '0;
      slot_done    <= '0;
    end else begin
      request_seen <= tile_request & ~(tile_join | tile_discard);
      slot_fresh   <= '0;
      slot_opened  <= '0;

      // joins, lane closes and absent marks
      for (int slot = 0; slot < 2; slot++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (tile_join[lane] && !join_new[lane] && tile_slot[lane] == 1'(slot)) begin
            slot_joined[slot][lane] <= 1'b1;
          end
          if (tile_close[lane] && run_slot[lane] == 1'(slot)) begin
            slot_done[slot][lane] <= 1'b1;
          end
          if (mark_absent[lane][slot]) begin
            slot_absent[slot][lane] <= 1'b1;
          end
        end
      end

      // slot opened
      if (opening) begin
        open_pointer              <= ~open_pointer;
        slot_used[open_pointer]   <= 1'b1;
        slot_joined[open_pointer] <= join_new;
        slot_absent[open_pointer] <= waits;
        slot_done[open_pointer]   <= '0;
        slot_fresh[open_pointer]  <= 1'b1;
        slot_opener[open_pointer] <= opener;
        slot_opened[open_pointer] <= 1'b1;
      end

      // slot released when its tile has left the root
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_leaving[slot]) begin
          slot_used[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      slot_tile[open_pointer] <= tile_number[opener];
    end
  end

  // every lane closed or absent
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_complete[slot] = slot_used[slot] & (&(slot_done[slot] | slot_absent[slot]));
    end
  end

  assign lane_done = slot_done;

  // ---------------------------------------------------------------------------
  // Run numbers
  // ---------------------------------------------------------------------------

  // Runs are numbered in the cycle after the edge that accepted their first
  // detection, in lane order. The first detection of a lane's tile is
  // numbered when its slot is decided and keeps the number for the write
  // stage of the next cycle, so a run that a lane already in the tile starts
  // later can't take a lower number while the slot decision runs. A number
  // at or above the fan-in drops the run.
  //
  // The write stage only counts joins of slots opened before the last edge.
  // A slot opened at that edge holds no run from the write stage yet, and
  // leaving those joins out keeps the opener choice off the drop path.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      stage_run[lane] = run_begin[lane] & ~claimed[lane];
      join_run[lane]  = deciding[lane] & first_detection[lane] & joins[lane];
      new_run[lane]   = deciding[lane] & first_detection[lane] & join_new[lane];
      for (int slot = 0; slot < 2; slot++) begin
        settled_join[lane][slot] = deciding[lane] & first_detection[lane] & slot_used[slot] & ~slot_fresh[slot]
                                 & compare_equal[lane][slot] & ~slot_joined[slot][lane] & ~slot_absent[slot][lane];
      end
    end

    starts     = '0;
    new_starts = '0;
    for (int lane = 0; lane < 4; lane++) begin
      prefix[lane]      = 2'd0;
      join_prefix[lane] = 2'd0;
      new_prefix[lane]  = 2'd0;
      for (int lower = 0; lower < lane; lower++) begin
        prefix[lane]      = prefix[lane] + {1'b0, (stage_run[lower] & (run_slot[lower] == run_slot[lane]))
                                                   | settled_join[lower][run_slot[lane]]};
        join_prefix[lane] = join_prefix[lane] + {1'b0, (stage_run[lower] & (run_slot[lower] == join_here[lane][1]))
                                                        | (join_run[lower] & (join_here[lower][1] == join_here[lane][1]))};
      end
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          new_prefix[lane] = new_prefix[lane] + 2'(new_run[other] & older[other][lane]);
        end
      end

      stage_number[lane] = slot_count[run_slot[lane]] + COUNT_BITS'(prefix[lane]);
      join_number[lane]  = slot_count[join_here[lane][1]] + COUNT_BITS'(join_prefix[lane]);
      claim_number[lane] = join_new[lane] ? COUNT_BITS'(new_prefix[lane]) : join_number[lane];
      number[lane]       = claimed[lane] ? COUNT_BITS'(claimed_run[lane]) : stage_number[lane];
      run_drop[lane]     = claimed[lane] ? claimed_drop[lane] : (stage_number[lane] >= FULL);
      bound_run[lane]    = run_begin[lane] & ~run_drop[lane];

      starts[run_slot[lane]]     = starts[run_slot[lane]] + 3'(stage_run[lane]);
      starts[join_here[lane][1]] = starts[join_here[lane][1]] + 3'(join_run[lane]);
      new_starts                 = new_starts + 3'(new_run[lane]);
    end

    for (int slot = 0; slot < 2; slot++) begin
      count_sum[slot]         = (COUNT_BITS+2)'(slot_count[slot]) + (COUNT_BITS+2)'(starts[slot]);
      run_overflow_hit[slot]  = 1'b0;
      half_overflow_hit[slot] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (run_slot[lane] == 1'(slot)) begin
          run_overflow_hit[slot]  = run_overflow_hit[slot] | (run_begin[lane] & run_drop[lane]);
          half_overflow_hit[slot] = half_overflow_hit[slot] | half_drop[lane];
        end
      end
    end
  end

  // numbers held for the first detections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= join_run | new_run;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      claimed_run[lane]  <= claim_number[lane][RUN_BITS-1:0];
      claimed_drop[lane] <= claim_number[lane] >= FULL;
    end
  end

  // run counts and overflow flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count         <= '0;
      slot_run_overflow  <= '0;
      slot_half_overflow <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (opening && open_pointer == 1'(slot)) begin
          slot_count[slot]         <= COUNT_BITS'(new_starts);
          slot_run_overflow[slot]  <= 1'b0;
          slot_half_overflow[slot] <= 1'b0;
        end else begin
          slot_count[slot]         <= (count_sum[slot] > (COUNT_BITS+2)'(FAN_IN)) ? FULL : count_sum[slot][COUNT_BITS-1:0];
          slot_run_overflow[slot]  <= slot_run_overflow[slot] | run_overflow_hit[slot];
          slot_half_overflow[slot] <= slot_half_overflow[slot] | half_overflow_hit[slot];
        end
      end
    end
  end

  // A run can be bound ahead of a lower number that a first detection
  // holds, so each entry keeps its own bound flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_bound <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int run = 0; run < FAN_IN; run++) begin
          if (opening && open_pointer == 1'(slot)) begin
            table_bound[slot][run] <= 1'b0;
          end else if (bind_hit[slot][run]) begin
            table_bound[slot][run] <= 1'b1;
          end
        end
      end
    end
  end

  // current run of each lane, closed by the lane's next run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (tile_close[lane]) begin
          current_valid[lane] <= 1'b0;
        end else if (run_begin[lane]) begin
          current_valid[lane] <= bound_run[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (run_begin[lane]) begin
        current_slot[lane] <= run_slot[lane];
        current_run[lane]  <= number[lane][RUN_BITS-1:0];
      end
    end
  end

  // A write belongs to a run that is kept, either the one that begins or
  // the lane's current one.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      forward_slot[lane]    <= run_slot[lane];
      forward_run[lane]     <= run_begin[lane] ? number[lane][RUN_BITS-1:0] : current_run[lane];
      forward_address[lane] <= run_address[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Run table
  // ---------------------------------------------------------------------------

  // Each entry is written at its run's start and at its close, through
  // clock gates of its own, from the lane that holds the run.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int run = 0; run < FAN_IN; run++) begin
        bind_hit[slot][run]   = 1'b0;
        close_hit[slot][run]  = 1'b0;
        bind_word[slot][run]  = '0;
        close_word[slot][run] = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (bound_run[lane] && run_slot[lane] == 1'(slot) && number[lane][RUN_BITS-1:0] == RUN_BITS'(run)) begin
            bind_hit[slot][run]  = 1'b1;
            bind_word[slot][run] = {run_address[lane], 2'(lane)};
          end
          if (run_begin[lane] && current_valid[lane] && current_slot[lane] == 1'(slot) && current_run[lane] == RUN_BITS'(run)) begin
            close_hit[slot][run]  = 1'b1;
            close_word[slot][run] = lane_last[lane][slot];
          end
        end
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : gen_slot
    for (genvar run = 0; run < FAN_IN; run++) begin : gen_run

      dlf_clock_gate u_bind_gate (
        .clk       (clk),
        .enable    (bind_hit[slot][run]),
        .scan_en   (scan_en),
        .gated_clk (bind_clock[slot][run])
      );

      dlf_clock_gate u_close_gate (
        .clk       (clk),
        .enable    (close_hit[slot][run]),
        .scan_en   (scan_en),
        .gated_clk (close_clock[slot][run])
      );

      // entry fields
      logic [9:0] bound_word;
      logic [7:0] closed_word;
      logic       closed;

      always_ff @(posedge bind_clock[slot][run]) begin
        bound_word <= bind_word[slot][run];
      end

      always_ff @(posedge close_clock[slot][run]) begin
        closed_word <= close_word[slot][run];
      end

      always_ff @(posedge clk) begin
        if (bind_hit[slot][run]) begin
          closed <= 1'b0;
        end else if (close_hit[slot][run]) begin
          closed <= 1'b1;
        end
      end

      assign table_bank[slot][run]   = bound_word[1:0];
      assign table_start[slot][run]  = bound_word[9:2];
      assign table_last[slot][run]   = closed_word;
      assign table_closed[slot][run] = closed;

    end
  end

  // ---------------------------------------------------------------------------
  // Merge stream
  // ---------------------------------------------------------------------------

  // A two-entry buffer registers the root's winner. A tile ends with its
  // last detection or its empty-tile marker, and its slot is released then.
  assign root_ready = ~root_count[1];
  assign root_store = root_valid & root_ready;
  assign root_held  = root_count != 2'd0;
  assign root_head  = root_buffer[root_read];

  // root buffer
  always_ff @(posedge clk) begin
    if (root_store) begin
      root_buffer[root_write] <= {root_empty, root_last, root_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_write <= 1'b0;
      root_read  <= 1'b0;
      root_count <= '0;
    end else begin
      root_write <= root_write ^ root_store;
      root_read  <= root_read ^ transfer;
      root_count <= root_count + {1'b0, root_store} - {1'b0, transfer};
    end
  end

  // frame sync marker ahead of the root
  assign frame_out = frame_wait & (frame_mask == 2'b00);
  assign transfer  = root_held & merge_ready & ~frame_out;
  assign tile_done = transfer & (root_head[65] | root_head[64]);

  assign slot_leaving[0] = tile_done & ~root_slot;
  assign slot_leaving[1] = tile_done & root_slot;

  // merge stream fields
  always_comb begin
    merge_valid = frame_out | root_held;
    merge_data  = root_head[63:0];
    merge_kind  = KIND_DETECTION;
    merge_last  = root_head[64];
    merge_flags = tile_first ? {slot_half_overflow[root_slot], slot_run_overflow[root_slot]} : 2'b00;
    if (frame_out) begin
      merge_data  = '0;
      merge_kind  = KIND_FRAME;
      merge_last  = 1'b0;
      merge_flags = 2'b00;
    end else if (root_head[65]) begin
      merge_data  = {48'd0, slot_tile[root_slot]};
      merge_kind  = KIND_EMPTY;
      merge_last  = 1'b0;
      merge_flags = 2'b00;
    end
  end

  // slot at the root and its first detection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_slot  <= 1'b0;
      tile_first <= 1'b1;
    end else if (transfer) begin
      root_slot  <= root_slot ^ tile_done;
      tile_first <= tile_done;
    end
  end

  // The bank read ports rank fetches for this slot's tile first.
  assign merge_slot = root_slot;

  // ---------------------------------------------------------------------------
  // Frame sync
  // ---------------------------------------------------------------------------

  // The marker waits for the slots that were open at the frame sync. A
  // frame sync that arrives while one waits is merged with it, and one that
  // arrives while the marker is being sent waits behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_wait  <= 1'b0;
      frame_mask  <= '0;
      frame_later <= 1'b0;
      later_mask  <= '0;
    end else if (frame_out) begin
      if (merge_ready) begin
        frame_wait  <= frame_later | frame_event;
        frame_mask  <= (later_mask | (slot_used & {2{frame_event}})) & ~slot_leaving;
        frame_later <= 1'b0;
        later_mask  <= '0;
      end else if (frame_event) begin
        frame_later <= 1'b1;
        later_mask  <= (later_mask | slot_used) & ~slot_leaving;
      end else begin
        later_mask  <= later_mask & ~slot_leaving;
      end
    end else if (frame_wait) begin
      frame_mask <= frame_mask & ~slot_leaving;
    end else begin
      frame_wait <= frame_event;
      frame_mask <= slot_used & {2{frame_event}} & ~slot_leaving;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------

  always_comb begin
    detection_sum = '0;
    half_drop_sum = '0;
    run_drop_sum  = '0;
    tile_drop_sum = '0;
    for (int lane = 0; lane < 4; lane++) begin
      detection_sum = detection_sum + 3'(detection_event[lane]);
      half_drop_sum = half_drop_sum + 3'(half_drop[lane]);
      run_drop_sum  = run_drop_sum + 3'(run_begin[lane] & run_drop[lane]);
      tile_drop_sum = tile_drop_sum + 3'(tile_discard[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      detections_in <= '0;
      half_drops    <= '0;
      run_drops     <= '0;
      tile_drops    <= '0;
    end else begin
      detections_in <= detection_sum;
      half_drops    <= half_drop_sum;
      run_drops     <= run_drop_sum;
      tile_drops    <= tile_drop_sum;
    end
  end

endmodule
