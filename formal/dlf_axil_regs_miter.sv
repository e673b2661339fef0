// =============================================================================
// dlf_axil_regs_miter.sv    Register file against a mutated copy
// =============================================================================

module dlf_axil_regs_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        s_axil_awvalid,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_rready,

  input  logic [2:0]  detections_in,
  input  logic        detection_out,
  input  logic        packet_sent,
  input  logic        dup_drop,
  input  logic [2:0]  half_drops,
  input  logic [2:0]  run_drops,
  input  logic [2:0]  tile_drops,
  input  logic        window_drop,

  input  logic        core_ready,
  input  logic        timestamp_valid,
  input  logic        packet_open
);

  // ===========================================================================
  // Both copies
  // ===========================================================================

  typedef struct packed {
    logic        s_axil_awready;
    logic        s_axil_wready;
    logic        s_axil_bvalid;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_arready;
    logic        s_axil_rvalid;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        irq;
    logic [3:0]  strip_shift;
    logic [11:0] overlap;
    logic [9:0]  az_tol;
    logic [7:0]  el_tol;
    logic [15:0] hold_timeout;
    logic [15:0] pkt_timeout;
    logic        flush_request;
  } outputs_t;

  outputs_t original_out;
  outputs_t changed_out;

  // The proof covers the functional mode, so scan_en is tied low.
  dlf_axil_regs original (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (original_out.s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (original_out.s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (original_out.s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (original_out.s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (original_out.s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (original_out.s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (original_out.s_axil_rdata),
    .s_axil_rresp    (original_out.s_axil_rresp),
    .irq             (original_out.irq),
    .strip_shift     (original_out.strip_shift),
    .overlap         (original_out.overlap),
    .az_tol          (original_out.az_tol),
    .el_tol          (original_out.el_tol),
    .hold_timeout    (original_out.hold_timeout),
    .pkt_timeout     (original_out.pkt_timeout),
    .flush_request   (original_out.flush_request),
    .detections_in   (detections_in),
    .detection_out   (detection_out),
    .packet_sent     (packet_sent),
    .dup_drop        (dup_drop),
    .half_drops      (half_drops),
    .run_drops       (run_drops),
    .tile_drops      (tile_drops),
    .window_drop     (window_drop),
    .core_ready      (core_ready),
    .timestamp_valid (timestamp_valid),
    .packet_open     (packet_open),
    .scan_en         (1'b0)
  );

  `CHANGED_MODULE changed (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (changed_out.s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (changed_out.s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (changed_out.s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (changed_out.s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (changed_out.s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (changed_out.s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (changed_out.s_axil_rdata),
    .s_axil_rresp    (changed_out.s_axil_rresp),
    .irq             (changed_out.irq),
    .strip_shift     (changed_out.strip_shift),
    .overlap         (changed_out.overlap),
    .az_tol          (changed_out.az_tol),
    .el_tol          (changed_out.el_tol),
    .hold_timeout    (changed_out.hold_timeout),
    .pkt_timeout     (changed_out.pkt_timeout),
    .flush_request   (changed_out.flush_request),
    .detections_in   (detections_in),
    .detection_out   (detection_out),
    .packet_sent     (packet_sent),
    .dup_drop        (dup_drop),
    .half_drops      (half_drops),
    .run_drops       (run_drops),
    .tile_drops      (tile_drops),
    .window_drop     (window_drop),
    .core_ready      (core_ready),
    .timestamp_valid (timestamp_valid),
    .packet_open     (packet_open),
    .scan_en         (1'b0)
  );

  // ===========================================================================
  // Solver steps and clock edges
  // ===========================================================================

  logic       started;
  logic       first_step;
  logic [1:0] clocks_before;
  logic       clk_rise;
  logic       cfg_clk_rise;
  logic       clk_seen;
  logic       clk_seen_next;

  dlf_formal_step u_started (
    .next  (1'b1),
    .value (started)
  );

  assign first_step = ~started;

  dlf_formal_step u_clocks_before [1:0] (
    .next  ({cfg_clk, clk}),
    .value (clocks_before)
  );

  // The clock levels before the first step are unknown, so no edge is
  // counted there.
  assign clk_rise     = started & clk & ~clocks_before[0];
  assign cfg_clk_rise = started & cfg_clk & ~clocks_before[1];

  // A clk edge since the last cfg_clk edge, where the start counts as one
  assign clk_seen_next = ~cfg_clk_rise & (clk_seen | clk_rise);

  dlf_formal_step u_clk_seen (
    .next  (clk_seen_next),
    .value (clk_seen)
  );

  // ===========================================================================
  // Inputs of each clock domain
  // ===========================================================================

  localparam int CONFIG_WIDTH = 1 + 1 + 12 + 1 + 32 + 4 + 1 + 1 + 12 + 1;
  localparam int CORE_WIDTH   = 1 + 3 + 1 + 1 + 1 + 3 + 3 + 3 + 1 + 1 + 1;

  logic [CONFIG_WIDTH-1:0] config_inputs;
  logic [CONFIG_WIDTH-1:0] config_inputs_before;
  logic [CORE_WIDTH-1:0]   core_inputs;
  logic [CORE_WIDTH-1:0]   core_inputs_before;

  assign config_inputs = {cfg_rst_n, s_axil_awvalid, s_axil_awaddr, s_axil_wvalid, s_axil_wdata, s_axil_wstrb,
                          s_axil_bready, s_axil_arvalid, s_axil_araddr, s_axil_rready};

  // timestamp_valid falls asynchronously with the time-base reset, so it is
  // left free.
  assign core_inputs = {rst_n, detections_in, detection_out, packet_sent, dup_drop, half_drops, run_drops,
                        tile_drops, window_drop, core_ready, packet_open};

  dlf_formal_step u_config_inputs_before [CONFIG_WIDTH-1:0] (
    .next  (config_inputs),
    .value (config_inputs_before)
  );

  dlf_formal_step u_core_inputs_before [CORE_WIDTH-1:0] (
    .next  (core_inputs),
    .value (core_inputs_before)
  );

  // ===========================================================================
  // Assumptions
  // ===========================================================================

  // cfg_clk is clk divided by two with aligned rising edges, so a clk edge
  // follows every cfg_clk edge no later than the next cfg_clk edge.
  always_comb
    if (cfg_clk_rise && !clk_seen)
      assume (clk_rise);

  // The AXI4-Lite inputs come from the SoC's cfg_clk logic and cfg_rst_n
  // from the cfg_clk reset synchronizer.
  always_comb
    if (!first_step && !cfg_clk_rise)
      assume (config_inputs == config_inputs_before);

  // rst_n comes from the clk reset synchronizer, the events and status from
  // the core's clk logic.
  always_comb
    if (!first_step && !clk_rise)
      assume (core_inputs == core_inputs_before);

  // Both copies start from one arbitrary state.
  always_comb
    if (first_step) begin
      assume (original.write_accept == changed.write_accept);
      assume (original.read_accept == changed.read_accept);
      assume (original.s_axil_bvalid == changed.s_axil_bvalid);
      assume (original.s_axil_rvalid == changed.s_axil_rvalid);
      assume (original.strip_shift == changed.strip_shift);
      assume (original.overlap == changed.overlap);
      assume (original.az_tol == changed.az_tol);
      assume (original.el_tol == changed.el_tol);
      assume (original.hold_timeout == changed.hold_timeout);
      assume (original.pkt_timeout == changed.pkt_timeout);
      assume (original.irq_enable == changed.irq_enable);
      assume (original.u_config_gate.u_gate.enable == changed.u_config_gate.u_gate.enable);
      assume (original.flush_level == changed.flush_level);
      assume (original.clear_level == changed.clear_level);
      assume (original.irq_clear_level == changed.irq_clear_level);
      assume (original.flush_previous == changed.flush_previous);
      assume (original.clear_previous == changed.clear_previous);
      assume (original.irq_clear_previous == changed.irq_clear_previous);
      assume (original.flush_request == changed.flush_request);
      assume (original.counter == changed.counter);
      assume (original.irq_status == changed.irq_status);
      assume (original.irq == changed.irq);
      assume (original.s_axil_rdata == changed.s_axil_rdata);
    end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  always_comb begin
    s_axil_awready_equal:  assert (original_out.s_axil_awready == changed_out.s_axil_awready);
    s_axil_wready_equal:   assert (original_out.s_axil_wready == changed_out.s_axil_wready);
    s_axil_bvalid_equal:   assert (original_out.s_axil_bvalid == changed_out.s_axil_bvalid);
    s_axil_bresp_equal:    assert (original_out.s_axil_bresp == changed_out.s_axil_bresp);
    s_axil_arready_equal:  assert (original_out.s_axil_arready == changed_out.s_axil_arready);
    s_axil_rvalid_equal:   assert (original_out.s_axil_rvalid == changed_out.s_axil_rvalid);
    s_axil_rdata_equal:    assert (original_out.s_axil_rdata == changed_out.s_axil_rdata);
    s_axil_rresp_equal:    assert (original_out.s_axil_rresp == changed_out.s_axil_rresp);
    irq_equal:             assert (original_out.irq == changed_out.irq);
    strip_shift_equal:     assert (original_out.strip_shift == changed_out.strip_shift);
    overlap_equal:         assert (original_out.overlap == changed_out.overlap);
    az_tol_equal:          assert (original_out.az_tol == changed_out.az_tol);
    el_tol_equal:          assert (original_out.el_tol == changed_out.el_tol);
    hold_timeout_equal:    assert (original_out.hold_timeout == changed_out.hold_timeout);
    pkt_timeout_equal:     assert (original_out.pkt_timeout == changed_out.pkt_timeout);
    flush_request_equal:   assert (original_out.flush_request == changed_out.flush_request);
  end

  // ===========================================================================
  // Reachable case
  // ===========================================================================

  // The mutant's own clear, pending after the register file reset has ended
  always_comb
    mutant_clear_pending: cover (cfg_rst_n && changed.irq_clear[2] && !original.irq_clear[2]);

endmodule
