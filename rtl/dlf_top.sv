// =============================================================================
// dlf_top.sv    Detection list framer, top level
// =============================================================================

module dlf_top #(
  parameter int FAN_IN = 16
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // engine streams
  input  logic         s_eng0_tvalid,
  output logic         s_eng0_tready,
  input  logic [63:0]  s_eng0_tdata,
  input  logic         s_eng0_tlast,
  input  logic         s_eng0_tuser,
  input  logic         s_eng1_tvalid,
  output logic         s_eng1_tready,
  input  logic [63:0]  s_eng1_tdata,
  input  logic         s_eng1_tlast,
  input  logic         s_eng1_tuser,
  input  logic         s_eng2_tvalid,
  output logic         s_eng2_tready,
  input  logic [63:0]  s_eng2_tdata,
  input  logic         s_eng2_tlast,
  input  logic         s_eng2_tuser,
  input  logic         s_eng3_tvalid,
  output logic         s_eng3_tready,
  input  logic [63:0]  s_eng3_tdata,
  input  logic         s_eng3_tlast,
  input  logic         s_eng3_tuser,

  // packet stream
  output logic         m_pkt_tvalid,
  input  logic         m_pkt_tready,
  output logic [127:0] m_pkt_tdata,
  output logic         m_pkt_tlast,

  // register clock and reset
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // register file
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  // time base
  input  logic         tb_clk,
  input  logic         tb_rst_n,
  input  logic         frame_sync,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int RUN_BITS   = $clog2(FAN_IN);
  localparam int LEVELS     = $clog2(FAN_IN);
  localparam int PLACES     = 1 << LEVELS;
  localparam int LINKS      = 2 * PLACES;
  localparam int LEAF_DEPTH = 6;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The time base synchronizes its own reset.
  logic core_reset_n;
  logic cfg_reset_n;

  dlf_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  dlf_reset_sync u_cfg_reset (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Engine streams
  // ---------------------------------------------------------------------------

  logic [3:0]       engine_valid;
  logic [3:0]       engine_ready;
  logic [3:0][63:0] engine_data;
  logic [3:0]       engine_last;
  logic [3:0]       engine_user;

  assign engine_valid  = {s_eng3_tvalid, s_eng2_tvalid, s_eng1_tvalid, s_eng0_tvalid};
  assign engine_data   = {s_eng3_tdata, s_eng2_tdata, s_eng1_tdata, s_eng0_tdata};
  assign engine_last   = {s_eng3_tlast, s_eng2_tlast, s_eng1_tlast, s_eng0_tlast};
  assign engine_user   = {s_eng3_tuser, s_eng2_tuser, s_eng1_tuser, s_eng0_tuser};
  assign s_eng0_tready = engine_ready[0];
  assign s_eng1_tready = engine_ready[1];
  assign s_eng2_tready = engine_ready[2];
  assign s_eng3_tready = engine_ready[3];

  // ---------------------------------------------------------------------------
  // Ingest lanes and banks
  // ---------------------------------------------------------------------------

  logic [3:0]             tile_request;
  logic [3:0][15:0]       tile_number;
  logic [3:0]             tile_join;
  logic [3:0]             tile_discard;
  logic [3:0]             tile_slot;
  logic [3:0]             run_begin;
  logic [3:0]             run_slot;
  logic [3:0][7:0]        run_address;
  logic [3:0]             run_drop;
  logic [3:0]             tile_close;
  logic [3:0][1:0][7:0]   lane_last;
  logic [3:0]             write_request;
  logic [3:0][8:0]        write_address;
  logic [3:0][63:0]       write_data;
  logic [3:0]             detection_event;
  logic [3:0]             half_drop;

  logic [3:0]             macro_write_enable;
  logic [3:0][8:0]        macro_write_address;
  logic [3:0][31:0]       macro_write_low;
  logic [3:0][31:0]       macro_write_high;
  logic [3:0]             macro_read_enable;
  logic [3:0][8:0]        macro_read_address;
  logic [3:0][63:0]       macro_read_word;

  logic [FAN_IN-1:0][3:0]            leaf_request;
  logic [FAN_IN-1:0][3:0]            leaf_grant;
  logic [FAN_IN-1:0][3:0]            leaf_busy;
  logic [FAN_IN-1:0][3:0]            leaf_return;
  logic [FAN_IN-1:0][8:0]            leaf_address;
  logic [FAN_IN-1:0][20:0]           leaf_forecast;
  logic [FAN_IN-1:0][FAN_IN-1:0]     leaf_ahead;
  logic                              merge_slot;
  logic [3:0][FAN_IN-1:0]            bank_request;
  logic [3:0][FAN_IN-1:0]            bank_grant;
  logic [3:0][FAN_IN-1:0]            bank_busy;
  logic [3:0][FAN_IN-1:0]            bank_owner;
  logic [3:0][63:0]                  bank_capture;
  logic [3:0]                        bank_forwarded;
  logic [3:0]                        relay_want;
  logic [3:0]                        relay_valid;
  logic [63:0]                       relay_data;
  logic [3:0]                        forward_valid;

  // Ranking of the leaves' fetches, shared by the four bank read ports
  dlf_forecast #(
    .FAN_IN   (FAN_IN)
  ) u_forecast (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .forecast (leaf_forecast),
    .ahead    (leaf_ahead)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank

    dlf_ingest_lane u_lane (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .s_tvalid        (engine_valid[bank]),
      .s_tready        (engine_ready[bank]),
      .s_tdata         (engine_data[bank]),
      .s_tlast         (engine_last[bank]),
      .s_tuser         (engine_user[bank]),
      .tile_request    (tile_request[bank]),
      .tile_number     (tile_number[bank]),
      .tile_join       (tile_join[bank]),
      .tile_discard    (tile_discard[bank]),
      .tile_slot       (tile_slot[bank]),
      .run_begin       (run_begin[bank]),
      .run_slot        (run_slot[bank]),
      .run_address     (run_address[bank]),
      .run_drop        (run_drop[bank]),
      .tile_close      (tile_close[bank]),
      .last_address    (lane_last[bank]),
      .write_request   (write_request[bank]),
      .write_address   (write_address[bank]),
      .write_data      (write_data[bank]),
      .detection_event (detection_event[bank]),
      .half_drop       (half_drop[bank])
    );

    dlf_bank_write u_write (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .write_request    (write_request[bank]),
      .write_address_in (write_address[bank]),
      .write_data_in    (write_data[bank]),
      .write_enable     (macro_write_enable[bank]),
      .write_address    (macro_write_address[bank]),
      .write_low        (macro_write_low[bank]),
      .write_high       (macro_write_high[bank])
    );

    dlf_sram_512x32 u_sram_low (
      .clk           (clk),
      .write_enable  (macro_write_enable[bank]),
      .write_address (macro_write_address[bank]),
      .write_data    (macro_write_low[bank]),
      .read_enable   (macro_read_enable[bank]),
      .read_address  (macro_read_address[bank]),
      .read_data     (macro_read_word[bank][31:0])
    );

    dlf_sram_512x32 u_sram_high (
      .clk           (clk),
      .write_enable  (macro_write_enable[bank]),
      .write_address (macro_write_address[bank]),
      .write_data    (macro_write_high[bank]),
      .read_enable   (macro_read_enable[bank]),
      .read_address  (macro_read_address[bank]),
      .read_data     (macro_read_word[bank][63:32])
    );

    dlf_bank_read #(
      .FAN_IN (FAN_IN)
    ) u_read (
      .clk           (clk),
      .rst_n         (core_reset_n),
      .request_next  (bank_request[bank]),
      .ahead         (leaf_ahead),
      .grant         (bank_grant[bank]),
      .address       (leaf_address),
      .busy          (bank_busy[bank]),
      .owner         (bank_owner[bank]),
      .forwarded     (bank_forwarded[bank]),
      .capture       (bank_capture[bank]),
      .write_request (write_request[bank]),
      .write_data    (write_data[bank]),
      .read_enable   (macro_read_enable[bank]),
      .read_address  (macro_read_address[bank]),
      .read_word     (macro_read_word[bank])
    );

    // requests and grants by leaf and by bank
    for (genvar leaf = 0; leaf < FAN_IN; leaf++) begin : gen_cross
      assign bank_request[bank][leaf] = leaf_request[leaf][bank];
      assign leaf_grant[leaf][bank]   = bank_grant[bank][leaf];
      assign leaf_busy[leaf][bank]    = bank_busy[bank][leaf];
      assign leaf_return[leaf][bank]  = bank_owner[bank][leaf];
    end

  end

  // Relay register. A lane's write in a cycle whose bank capture register
  // takes read data, so that it cannot forward the write, goes to the
  // leaves through this register instead, the lowest such lane first, with
  // the timing of a capture register. A bank that supplies the tile at the
  // root in every cycle so still forwards its lane's writes to the leaves
  // that have gone on to the next tile.
  for (genvar bank = 0; bank < 4; bank++) begin : gen_relay_want
    assign relay_want[bank] = write_request[bank] & |bank_busy[bank];
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= relay_want & ~(relay_want - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (|relay_want) begin
      relay_data <= relay_want[0] ? write_data[0] : relay_want[1] ? write_data[1]
                  : relay_want[2] ? write_data[2] : write_data[3];
    end
  end

  // A lane's write reaches the leaves on one of the two paths
  assign forward_valid = bank_forwarded | relay_valid;

  // ---------------------------------------------------------------------------
  // Tile sequencer and run table
  // ---------------------------------------------------------------------------

  logic [1:0][FAN_IN-1:0]      table_bound;
  logic [1:0][FAN_IN-1:0][1:0] table_bank;
  logic [1:0][FAN_IN-1:0][7:0] table_start;
  logic [1:0][FAN_IN-1:0]      table_closed;
  logic [1:0][FAN_IN-1:0][7:0] table_last;
  logic [1:0]                  slot_complete;
  logic [1:0]                  slot_opened;
  logic [1:0][3:0]             lane_done;
  logic [3:0]                  forward_slot;
  logic [3:0][RUN_BITS-1:0]    forward_run;
  logic [3:0][7:0]             forward_address;

  logic [LINKS-1:1]            link_valid;
  logic [LINKS-1:1]            link_ready;
  logic [LINKS-1:1][63:0]      link_data;
  logic [LINKS-1:1][1:0]       link_lane;
  logic [LINKS-1:1]            link_last;
  logic [LINKS-1:1]            link_empty;

  logic                        merge_valid;
  logic                        merge_ready;
  logic [63:0]                 merge_data;
  logic [1:0]                  merge_kind;
  logic                        merge_last;
  logic [1:0]                  merge_flags;

  logic                        frame_event;
  logic [2:0]                  detections_in;
  logic [2:0]                  half_drops;
  logic [2:0]                  run_drops;
  logic [2:0]                  tile_drops;

  dlf_merge_ctrl #(
    .FAN_IN (FAN_IN)
  ) u_merge_ctrl (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .tile_request    (tile_request),
    .tile_number     (tile_number),
    .tile_join       (tile_join),
    .tile_discard    (tile_discard),
    .tile_slot       (tile_slot),
    .run_begin       (run_begin),
    .run_slot        (run_slot),
    .run_address     (run_address),
    .run_drop        (run_drop),
    .tile_close      (tile_close),
    .lane_last       (lane_last),
    .half_drop       (half_drop),
    .detection_event (detection_event),
    .table_bound     (table_bound),
    .table_bank      (table_bank),
    .table_start     (table_start),
    .table_closed    (table_closed),
    .table_last      (table_last),
    .slot_complete   (slot_complete),
    .merge_slot      (merge_slot),
    .slot_opened     (slot_opened),
    .lane_done       (lane_done),
    .forward_slot    (forward_slot),
    .forward_run     (forward_run),
    .forward_address (forward_address),
    .root_valid      (link_valid[1]),
    .root_ready      (link_ready[1]),
    .root_data       (link_data[1]),
    .root_last       (link_last[1]),
    .root_empty      (link_empty[1]),
    .frame_event     (frame_event),
    .merge_valid     (merge_valid),
    .merge_ready     (merge_ready),
    .merge_data      (merge_data),
    .merge_kind      (merge_kind),
    .merge_last      (merge_last),
    .merge_flags     (merge_flags),
    .detections_in   (detections_in),
    .half_drops      (half_drops),
    .run_drops       (run_drops),
    .tile_drops      (tile_drops)
  );

  // ---------------------------------------------------------------------------
  // Merge tree
  // ---------------------------------------------------------------------------

  // Links are numbered as a heap: the root is link 1, node n reads links 2n
  // and 2n+1, and leaf j drives link PLACES + j. Below a fan-in that is not a
  // power of two, a node with one child passes it through.
  for (genvar node = 1; node < PLACES; node++) begin : gen_node
    localparam int DEPTH = $clog2(node + 1) - 1;
    localparam int SPAN  = PLACES >> DEPTH;
    localparam int LOW   = (node - (1 << DEPTH)) * SPAN;
    localparam int SPLIT = LOW + SPAN / 2;

    if (SPLIT < FAN_IN) begin : gen_merge
      dlf_merge_node u_node (
        .clk         (clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .left_valid  (link_valid[2*node]),
        .left_ready  (link_ready[2*node]),
        .left_data   (link_data[2*node]),
        .left_lane   (link_lane[2*node]),
        .left_last   (link_last[2*node]),
        .left_empty  (link_empty[2*node]),
        .right_valid (link_valid[2*node+1]),
        .right_ready (link_ready[2*node+1]),
        .right_data  (link_data[2*node+1]),
        .right_lane  (link_lane[2*node+1]),
        .right_last  (link_last[2*node+1]),
        .right_empty (link_empty[2*node+1]),
        .out_valid   (link_valid[node]),
        .out_ready   (link_ready[node]),
        .out_data    (link_data[node]),
        .out_lane    (link_lane[node]),
        .out_last    (link_last[node]),
        .out_empty   (link_empty[node])
      );
    end else if (LOW < FAN_IN) begin : gen_pass
      assign link_valid[node]     = link_valid[2*node];
      assign link_ready[2*node]   = link_ready[node];
      assign link_data[node]      = link_data[2*node];
      assign link_lane[node]      = link_lane[2*node];
      assign link_last[node]      = link_last[2*node];
      assign link_empty[node]     = link_empty[2*node];
      assign link_ready[2*node+1] = 1'b0;
    end else begin : gen_unused
      assign link_valid[node]     = 1'b0;
      assign link_data[node]      = '0;
      assign link_lane[node]      = '0;
      assign link_last[node]      = 1'b0;
      assign link_empty[node]     = 1'b0;
      assign link_ready[2*node]   = 1'b0;
      assign link_ready[2*node+1] = 1'b0;
    end
  end

  for (genvar leaf = 0; leaf < PLACES; leaf++) begin : gen_leaf
    if (leaf < FAN_IN) begin : gen_used
      dlf_leaf #(
        .FAN_IN            (FAN_IN),
        .INDEX             (leaf),
        .DEPTH             (LEAF_DEPTH)
      ) u_leaf (
        .clk               (clk),
        .rst_n             (core_reset_n),
        .scan_en           (scan_en),
        .run_bound         ({table_bound[1][leaf], table_bound[0][leaf]}),
        .run_bank          ({table_bank[1][leaf], table_bank[0][leaf]}),
        .run_start         ({table_start[1][leaf], table_start[0][leaf]}),
        .run_closed        ({table_closed[1][leaf], table_closed[0][leaf]}),
        .run_last          ({table_last[1][leaf], table_last[0][leaf]}),
        .slot_complete     (slot_complete),
        .slot_opened       (slot_opened),
        .lane_done         (lane_done),
        .lane_last         (lane_last),
        .forward_valid     (forward_valid),
        .forward_slot      (forward_slot),
        .forward_run       (forward_run),
        .forward_address   (forward_address),
        .relay_valid       (relay_valid),
        .relay_data        (relay_data),
        .read_request_next (leaf_request[leaf]),
        .merge_slot        (merge_slot),
        .forecast          (leaf_forecast[leaf]),
        .read_grant        (leaf_grant[leaf]),
        .read_address      (leaf_address[leaf]),
        .read_busy         (leaf_busy[leaf]),
        .read_return       (leaf_return[leaf]),
        .read_data         (bank_capture),
        .out_valid         (link_valid[PLACES+leaf]),
        .out_ready         (link_ready[PLACES+leaf]),
        .out_data          (link_data[PLACES+leaf]),
        .out_lane          (link_lane[PLACES+leaf]),
        .out_last          (link_last[PLACES+leaf]),
        .out_empty         (link_empty[PLACES+leaf])
      );
    end else begin : gen_absent
      assign link_valid[PLACES+leaf] = 1'b0;
      assign link_data[PLACES+leaf]  = '0;
      assign link_lane[PLACES+leaf]  = '0;
      assign link_last[PLACES+leaf]  = 1'b0;
      assign link_empty[PLACES+leaf] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Duplicate filter and packetizer
  // ---------------------------------------------------------------------------

  logic        filter_valid;
  logic        filter_ready;
  logic [63:0] filter_data;
  logic        filter_close;
  logic [1:0]  filter_reason;
  logic [2:0]  filter_flags;
  logic        dup_drop;
  logic        window_drop;

  logic [3:0]  strip_shift;
  logic [11:0] overlap;
  logic [9:0]  az_tol;
  logic [7:0]  el_tol;
  logic [15:0] hold_timeout;
  logic [15:0] pkt_timeout;
  logic        flush_request;

  logic        timestamp_valid;
  logic [15:0] frame_count;
  logic [47:0] time_count;
  logic        packet_sent;
  logic        slot_filled;
  logic        packet_open;

  dlf_dup_filter u_dup_filter (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .merge_valid   (merge_valid),
    .merge_ready   (merge_ready),
    .merge_data    (merge_data),
    .merge_kind    (merge_kind),
    .merge_last    (merge_last),
    .merge_flags   (merge_flags),
    .flush_request (flush_request),
    .strip_shift   (strip_shift),
    .overlap       (overlap),
    .az_tol        (az_tol),
    .el_tol        (el_tol),
    .hold_timeout  (hold_timeout),
    .filter_valid  (filter_valid),
    .filter_ready  (filter_ready),
    .filter_data   (filter_data),
    .filter_close  (filter_close),
    .filter_reason (filter_reason),
    .filter_flags  (filter_flags),
    .dup_drop      (dup_drop),
    .window_drop   (window_drop),
    .scan_en       (scan_en)
  );

  dlf_packetizer u_packetizer (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .filter_valid    (filter_valid),
    .filter_ready    (filter_ready),
    .filter_data     (filter_data),
    .filter_close    (filter_close),
    .filter_reason   (filter_reason),
    .filter_flags    (filter_flags),
    .pkt_timeout     (pkt_timeout),
    .timestamp_valid (timestamp_valid),
    .frame_count     (frame_count),
    .time_count      (time_count),
    .m_pkt_tvalid    (m_pkt_tvalid),
    .m_pkt_tready    (m_pkt_tready),
    .m_pkt_tdata     (m_pkt_tdata),
    .m_pkt_tlast     (m_pkt_tlast),
    .packet_sent     (packet_sent),
    .slot_filled     (slot_filled),
    .packet_open     (packet_open)
  );

  // ---------------------------------------------------------------------------
  // Register file and time base
  // ---------------------------------------------------------------------------

  dlf_axil_regs u_axil_regs (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .irq             (irq),
    .strip_shift     (strip_shift),
    .overlap         (overlap),
    .az_tol          (az_tol),
    .el_tol          (el_tol),
    .hold_timeout    (hold_timeout),
    .pkt_timeout     (pkt_timeout),
    .flush_request   (flush_request),
    .detections_in   (detections_in),
    .detection_out   (slot_filled),
    .packet_sent     (packet_sent),
    .dup_drop        (dup_drop),
    .half_drops      (half_drops),
    .run_drops       (run_drops),
    .tile_drops      (tile_drops),
    .window_drop     (window_drop),
    .core_ready      (core_reset_n),
    .timestamp_valid (timestamp_valid),
    .packet_open     (packet_open),
    .scan_en         (scan_en)
  );

  dlf_timebase u_timebase (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .tb_clk          (tb_clk),
    .tb_rst_n        (tb_rst_n),
    .test_mode       (test_mode),
    .frame_sync      (frame_sync),
    .timestamp_valid (timestamp_valid),
    .frame_count     (frame_count),
    .time_count      (time_count),
    .frame_event     (frame_event)
  );

endmodule
