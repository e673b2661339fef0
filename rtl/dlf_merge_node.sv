// =============================================================================
// dlf_merge_node.sv    Two-input merge node of the merge tree
// =============================================================================

module dlf_merge_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // left input, from the lower-numbered runs
  input  logic        left_valid,
  output logic        left_ready,
  input  logic [63:0] left_data,
  input  logic [1:0]  left_lane,
  input  logic        left_last,
  input  logic        left_empty,

  // right input
  input  logic        right_valid,
  output logic        right_ready,
  input  logic [63:0] right_data,
  input  logic [1:0]  right_lane,
  input  logic        right_last,
  input  logic        right_empty,

  // output toward the parent
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [1:0]  out_lane,
  output logic        out_last,
  output logic        out_empty
);

  // ---------------------------------------------------------------------------
  // Entry layout
  // ---------------------------------------------------------------------------

  localparam int WIDTH = 68;
  localparam int LANE  = 64;
  localparam int LAST  = 66;
  localparam int EMPTY = 67;

  localparam int LEFT  = 0;
  localparam int RIGHT = 1;

  logic [1:0]       link_valid;
  logic [1:0]       link_ready;
  logic [WIDTH-1:0] link_entry [2];

  logic [WIDTH-1:0] buffer [2][2];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0][1:0]  count;
  logic [1:0]       done;

  logic [1:0]       head_valid;
  logic [WIDTH-1:0] head [2];
  logic [21:0]      head_key [2];
  logic [1:0]       entry;
  logic [1:0]       marker;
  logic [1:0]       known;
  logic [1:0]       store;
  logic [1:0]       take;
  logic [1:0]       pop;
  logic             node_load;
  logic             node_clock;

  logic             left_first;
  logic             select_left;
  logic             select_right;
  logic             both_markers;
  logic             ends_tile;
  logic             transfer;

  assign link_valid[LEFT]  = left_valid;
  assign link_valid[RIGHT] = right_valid;
  assign link_entry[LEFT]  = {left_empty, left_last, left_lane, left_data};
  assign link_entry[RIGHT] = {right_empty, right_last, right_lane, right_data};
  assign left_ready        = link_ready[LEFT];
  assign right_ready       = link_ready[RIGHT];

  // ---------------------------------------------------------------------------
  // Input buffers
  // ---------------------------------------------------------------------------

  // The buffers register the children's winners, so a level costs one
  // cycle, and the ready toward a child is the inverse of the full bit. The
  // head of an input that is done already belongs to the next tile.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      head_valid[side] = count[side] != 2'd0;
      link_ready[side] = ~count[side][1];
      head[side]       = buffer[side][read_pointer[side]];
      head_key[side]   = {head[side][63:44], head[side][LANE+:2]};
      entry[side]      = head_valid[side] & ~done[side] & ~head[side][EMPTY];
      marker[side]     = head_valid[side] & ~done[side] & head[side][EMPTY];
      known[side]      = done[side] | head_valid[side];
      store[side]      = link_valid[side] & link_ready[side];
    end
  end

  // The entries are clocked through a gate, only in a cycle that stores
  // into one of them, so a node that holds its entries draws no clock power
  assign node_load = store[LEFT] | store[RIGHT];

  dlf_clock_gate u_gate (
    .clk       (clk),
    .enable    (node_load),
    .scan_en   (scan_en),
    .gated_clk (node_clock)
  );

  always_ff @(posedge node_clock) begin
    for (int side = 0; side < 2; side++) begin
      if (store[side]) begin
        buffer[side][write_pointer[side]] <= link_entry[side];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        write_pointer[side] <= write_pointer[side] ^ store[side];
        read_pointer[side]  <= read_pointer[side] ^ pop[side];
        count[side]         <= count[side] + {1'b0, store[side]} - {1'b0, pop[side]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare and pop
  // ---------------------------------------------------------------------------

  // Equal keys and lanes go left, because the left subtree holds the
  // lower-numbered runs, which is the low part of the tie-break tag.
  assign left_first = head_key[LEFT] <= head_key[RIGHT];

  assign select_left  = entry[LEFT] & (done[RIGHT] | marker[RIGHT] | (entry[RIGHT] & left_first));
  assign select_right = entry[RIGHT] & (done[LEFT] | marker[LEFT] | (entry[LEFT] & ~left_first));
  assign both_markers = marker[LEFT] & marker[RIGHT];

  assign ends_tile = (select_left & head[LEFT][LAST] & (done[RIGHT] | marker[RIGHT]))
                   | (select_right & head[RIGHT][LAST] & (done[LEFT] | marker[LEFT]));

  assign out_valid = known[LEFT] & known[RIGHT] & (select_left | select_right | both_markers);
  assign out_data  = select_right ? head[RIGHT][63:0] : head[LEFT][63:0];
  assign out_lane  = select_right ? head[RIGHT][LANE+:2] : head[LEFT][LANE+:2];
  assign out_last  = ends_tile;
  assign out_empty = both_markers;

  assign transfer    = out_valid & out_ready;
  assign take[LEFT]  = transfer & select_left;
  assign take[RIGHT] = transfer & select_right;
  assign pop[LEFT]   = take[LEFT] | (transfer & marker[LEFT]);
  assign pop[RIGHT]  = take[RIGHT] | (transfer & marker[RIGHT]);

  // input exhausted for this tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= '0;
    end else if (transfer && (ends_tile || both_markers)) begin
      done <= '0;
    end else begin
      for (int side = 0; side < 2; side++) begin
        done[side] <= done[side] | (take[side] & head[side][LAST]) | (transfer & marker[side]);
      end
    end
  end

endmodule
