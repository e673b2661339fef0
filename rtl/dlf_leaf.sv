// =============================================================================
// dlf_leaf.sv    Leaf prefetch buffer of the merge tree
// =============================================================================

module dlf_leaf #(
  parameter int FAN_IN = 16,
  parameter int INDEX  = 0,
  parameter int DEPTH  = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // run of this leaf in each slot
  input  logic [1:0]                       run_bound,
  input  logic [1:0][1:0]                  run_bank,
  input  logic [1:0][7:0]                  run_start,
  input  logic [1:0]                       run_closed,
  input  logic [1:0][7:0]                  run_last,

  // slots and lanes
  input  logic [1:0]                       slot_complete,
  input  logic [1:0]                       slot_opened,
  input  logic [1:0][3:0]                  lane_done,
  input  logic [3:0][1:0][7:0]             lane_last,

  // detections forwarded from the write path, through the capture registers
  // or the relay register, with the slot, run and address of each lane's
  // write
  input  logic [3:0]                       forward_valid,
  input  logic [3:0]                       forward_slot,
  input  logic [3:0][$clog2(FAN_IN)-1:0]   forward_run,
  input  logic [3:0][7:0]                  forward_address,
  input  logic [3:0]                       relay_valid,
  input  logic [63:0]                      relay_data,

  // slot of the tile in the merge
  input  logic                             merge_slot,

  // bank read ports
  output logic [3:0]                       read_request_next,
  output logic [20:0]                      forecast,
  input  logic [3:0]                       read_grant,
  output logic [8:0]                       read_address,
  input  logic [3:0]                       read_busy,
  input  logic [3:0]                       read_return,
  input  logic [3:0][63:0]                 read_data,

  // link toward the merge node
  output logic                             out_valid,
  input  logic                             out_ready,
  output logic [63:0]                      out_data,
  output logic [1:0]                       out_lane,
  output logic                             out_last,
  output logic                             out_empty
);

  // Four entries cover the read round trip of a leaf drained alone. When
  // every run of a tile is in one bank, the node buffers above take about
  // three entries a leaf at the tile start, and the read port can not return
  // them while the root takes one a cycle. Two more entries keep a leaf that
  // the tree begins to drain ahead of its reads.
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int RUN_BITS     = $clog2(FAN_IN);

  localparam logic [RUN_BITS-1:0] RUN = RUN_BITS'(INDEX);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic                    fetch_slot;
  logic                    fetch_started;
  logic [8:0]              fetch_next;
  logic [1:0]              fetch_done;
  logic [COUNT_BITS-1:0]   occupancy;
  logic [COUNT_BITS-1:0]   occupancy_next;
  logic [3:0]              read_request;

  logic                    present_slot;
  logic                    present_started;
  logic [7:0]              present_next;
  logic [1:0]              present_done;

  logic [63:0]             buffer [DEPTH];
  logic [63:0]             buffer_head;
  logic [DEPTH-1:0]        buffer_clock;
  logic [DEPTH-1:0]        buffer_load;
  logic [POINTER_BITS-1:0] buffer_write;
  logic [POINTER_BITS-1:0] buffer_read;
  logic [COUNT_BITS-1:0]   buffer_count;

  logic [1:0]              fetch_bank;
  logic                    fetch_closed;
  logic [7:0]              fetch_limit;
  logic [8:0]              fetch_address;
  logic                    fetch_live;
  logic                    fetch_can;
  logic                    fetch_more;
  logic                    fetch_finished;
  logic                    other_slot;
  logic                    other_head;
  logic [1:0]              other_bank;
  logic                    granted;
  logic                    finish_on_grant;
  logic                    move;
  logic                    in_flight;
  logic                    forward_hit;
  logic                    forward_take;
  logic                    forward_relay;
  logic [COUNT_BITS-1:0]   credit_base;
  logic [19:0]             fetch_key;
  logic [1:0]              return_slot;
  logic                    request_next;
  logic [1:0]              request_bank;

  logic [1:0]              present_bank;
  logic [7:0]              present_limit;
  logic [7:0]              present_address;
  logic                    present_open;
  logic                    present_run;
  logic                    present_marker;
  logic                    present_entry;
  logic                    present_final;
  logic                    pop;
  logic                    bypass;
  logic                    buffer_push;
  logic                    buffer_pop;

  logic [3:0]              capture_select;
  logic                    push;
  logic [63:0]             push_word;

  // ---------------------------------------------------------------------------
  // Fetch side
  // ---------------------------------------------------------------------------

  // The run of an open tile grows up to the lane's last written address.
  // A run is closed by the next run of its lane or by the lane's tile close.
  assign fetch_bank    = run_bank[fetch_slot];
  assign fetch_closed  = run_closed[fetch_slot] | lane_done[fetch_slot][fetch_bank];
  assign fetch_limit   = run_closed[fetch_slot] ? run_last[fetch_slot] : lane_last[fetch_bank][fetch_slot];
  assign fetch_address = fetch_started ? fetch_next : {1'b0, run_start[fetch_slot]};
  assign fetch_live    = run_bound[fetch_slot] & ~fetch_done[fetch_slot];
  assign fetch_can     = fetch_live & (fetch_address <= {1'b0, fetch_limit});
  assign fetch_more    = fetch_live & (fetch_address < {1'b0, fetch_limit});

  always_comb begin
    if (fetch_done[fetch_slot]) begin
      fetch_finished = 1'b0;
    end else if (run_bound[fetch_slot]) begin
      fetch_finished = fetch_closed & ~fetch_can;
    end else begin
      fetch_finished = slot_complete[fetch_slot];
    end
  end

  assign other_slot = ~fetch_slot;
  assign other_head = run_bound[other_slot] & ~fetch_done[other_slot];
  assign other_bank = run_bank[other_slot];

  assign granted         = |read_grant;
  assign finish_on_grant = fetch_closed & ~fetch_more;
  assign move            = granted ? finish_on_grant : fetch_finished;

  // A detection written to the run is taken from the write path when it is
  // the next one to fetch and no read is under way, which brings the heads
  // and tails written near the tile close in without the read round trip.
  // It comes through the bank's capture register in a cycle without read
  // data, else through the relay register, which takes one lane's write in
  // a cycle whose capture register takes read data. A leaf that has gone on
  // to the next tile's run so fills from the lane while its bank supplies
  // the tile at the root. forward_valid marks a lane's write on either path.
  assign in_flight     = |{read_busy, read_return};
  assign forward_hit   = forward_valid[fetch_bank] & (forward_slot[fetch_bank] == fetch_slot)
                       & (forward_run[fetch_bank] == RUN) & (fetch_address == {1'b0, forward_address[fetch_bank]});
  assign forward_relay = relay_valid[fetch_bank];
  assign forward_take = forward_hit & fetch_live & ~in_flight & ~|read_request & (occupancy < COUNT_BITS'(DEPTH));

  // Requests are registered, so the next request is prepared for both
  // outcomes of this cycle's arbitration and the grant picks one. The
  // credit leaves out a bypassed entry to keep the forward off this path,
  // which four entries allow at one read per cycle.
  assign credit_base = occupancy - COUNT_BITS'(buffer_pop);

  always_comb begin
    if (forward_take) begin
      request_next = 1'b0;
      request_bank = fetch_bank;
    end else if (granted) begin
      request_next = (finish_on_grant ? other_head : fetch_more) & (credit_base < COUNT_BITS'(DEPTH - 1));
      request_bank = finish_on_grant ? other_bank : fetch_bank;
    end else begin
      request_next = (fetch_finished ? other_head : fetch_can) & (credit_base < COUNT_BITS'(DEPTH));
      request_bank = fetch_finished ? other_bank : fetch_bank;
    end
  end

  assign read_request_next = {4{request_next}} & (4'b0001 << request_bank);
  assign occupancy_next    = occupancy + COUNT_BITS'(granted) + COUNT_BITS'(forward_take) - COUNT_BITS'(pop);

  // The bank arbiters rank the leaves by the key {range bin, Doppler bin} of
  // the detection fetched last, lowest first, since the tree drains that
  // leaf first. A run not yet fetched ranks at zero. A fetch for the tile
  // after the one in the merge ranks behind all others. Read data of the run
  // that the leaf has left, which returns up to two cycles after the move,
  // does not set the key, so the new run keeps its rank of zero until its
  // own first detection arrives. return_slot holds the fetch slot of the
  // cycles one and two before, when the returning reads were granted.
  always_ff @(posedge clk) begin
    return_slot <= {return_slot[0], fetch_slot};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_key <= '0;
    end else if (move) begin
      fetch_key <= '0;
    end else if (forward_take || (|read_return && return_slot[1] == fetch_slot)) begin
      fetch_key <= push_word[63:44];
    end
  end

  assign forecast = {fetch_slot != merge_slot, fetch_key};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request  <= '0;
      fetch_slot    <= 1'b0;
      fetch_started <= 1'b0;
      fetch_done    <= '0;
      occupancy     <= '0;
    end else begin
      read_request <= read_request_next;
      occupancy    <= occupancy_next;
      if (move) begin
        fetch_slot    <= other_slot;
        fetch_started <= 1'b0;
      end else if (granted | forward_take) begin
        fetch_started <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_opened[slot]) begin
          fetch_done[slot] <= 1'b0;
        end else if (move && fetch_slot == 1'(slot)) begin
          fetch_done[slot] <= 1'b1;
        end
      end
    end
  end

  assign read_address = {fetch_slot, fetch_address[7:0]};

  always_ff @(posedge clk) begin
    if (granted || forward_take) begin
      fetch_next <= fetch_address + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------

  // Read data and forwarded detections arrive in a capture register, or a
  // forwarded detection in the relay register.
  always_comb begin
    push_word = relay_data & {64{forward_take & forward_relay}};
    for (int bank = 0; bank < 4; bank++) begin
      capture_select[bank] = read_return[bank] | (forward_take & ~forward_relay & (fetch_bank == 2'(bank)));
      push_word            = push_word | (read_data[bank] & {64{capture_select[bank]}});
    end
  end

  assign push = |capture_select | (forward_take & forward_relay);

  // An entry that arrives at an empty buffer while the node takes one goes
  // straight to the node.
  assign bypass      = out_ready & present_run & (buffer_count == '0);
  assign buffer_push = push & ~bypass;
  assign buffer_pop  = out_ready & present_run & (buffer_count != '0);

  for (genvar word = 0; word < DEPTH; word++) begin : gen_buffer
    assign buffer_load[word] = buffer_push & (buffer_write == POINTER_BITS'(word));

    dlf_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[word]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clock[word])
    );

    logic [63:0] stored;

    always_ff @(posedge buffer_clock[word]) begin
      stored <= push_word;
    end

    assign buffer[word] = stored;
  end

  always_comb begin
    buffer_head = '0;
    for (int word = 0; word < DEPTH; word++) begin
      buffer_head = buffer_head | (buffer[word] & {64{buffer_read == POINTER_BITS'(word)}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= (buffer_write == POINTER_BITS'(DEPTH - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == POINTER_BITS'(DEPTH - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_BITS'(buffer_push) - COUNT_BITS'(buffer_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Present side
  // ---------------------------------------------------------------------------

  // A complete tile is presented in slot order. A leaf without a run in it
  // sends one empty-run marker.
  assign present_bank    = run_bank[present_slot];
  assign present_limit   = run_closed[present_slot] ? run_last[present_slot] : lane_last[present_bank][present_slot];
  assign present_address = present_started ? present_next : run_start[present_slot];
  assign present_open    = slot_complete[present_slot] & ~present_done[present_slot];
  assign present_marker  = present_open & ~run_bound[present_slot];
  assign present_run     = present_open & run_bound[present_slot];
  assign present_entry   = present_run & ((buffer_count != '0) | push);
  assign present_final   = present_address == present_limit;

  assign out_valid = present_marker | present_entry;
  assign out_data  = (buffer_count != '0) ? buffer_head : push_word;
  assign out_lane  = present_bank;
  assign out_last  = present_entry & present_final;
  assign out_empty = present_marker;

  assign pop = out_ready & present_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_slot    <= 1'b0;
      present_started <= 1'b0;
      present_done    <= '0;
    end else begin
      if (out_valid && out_ready && (present_marker || present_final)) begin
        present_slot    <= ~present_slot;
        present_started <= 1'b0;
      end else if (pop) begin
        present_started <= 1'b1;
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (slot_opened[slot]) begin
          present_done[slot] <= 1'b0;
        end else if (out_valid && out_ready && (present_marker || present_final) && present_slot == 1'(slot)) begin
          present_done[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      present_next <= present_address + 8'd1;
    end
  end

endmodule
