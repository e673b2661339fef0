// =============================================================================
// dlf_axil_regs.sv    AXI4-Lite register file, counters and interrupt
// =============================================================================

module dlf_axil_regs (
  // clocks and synchronized resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // register file
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  // configuration
  output logic [3:0]  strip_shift,
  output logic [11:0] overlap,
  output logic [9:0]  az_tol,
  output logic [7:0]  el_tol,
  output logic [15:0] hold_timeout,
  output logic [15:0] pkt_timeout,
  output logic        flush_request,

  // core events
  input  logic [2:0]  detections_in,
  input  logic        detection_out,
  input  logic        packet_sent,
  input  logic        dup_drop,
  input  logic [2:0]  half_drops,
  input  logic [2:0]  run_drops,
  input  logic [2:0]  tile_drops,
  input  logic        window_drop,

  // status
  input  logic        core_ready,
  input  logic        timestamp_valid,
  input  logic        packet_open,

  // test
  input  logic        scan_en
);

  localparam logic [9:0]  ADDRESS_ID             = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL        = 10'h001;
  localparam logic [9:0]  ADDRESS_STATUS         = 10'h002;
  localparam logic [9:0]  ADDRESS_STRIP_SHIFT    = 10'h004;
  localparam logic [9:0]  ADDRESS_OVERLAP        = 10'h005;
  localparam logic [9:0]  ADDRESS_AZ_TOL         = 10'h006;
  localparam logic [9:0]  ADDRESS_EL_TOL         = 10'h007;
  localparam logic [9:0]  ADDRESS_HOLD_TIMEOUT   = 10'h008;
  localparam logic [9:0]  ADDRESS_PKT_TIMEOUT    = 10'h009;
  localparam logic [9:0]  ADDRESS_IRQ_STATUS     = 10'h00C;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE     = 10'h00D;
  localparam logic [9:0]  ADDRESS_DETECTIONS_IN  = 10'h010;
  localparam logic [9:0]  ADDRESS_DETECTIONS_OUT = 10'h011;
  localparam logic [9:0]  ADDRESS_PACKETS        = 10'h012;
  localparam logic [9:0]  ADDRESS_DUP_DROPS      = 10'h013;
  localparam logic [9:0]  ADDRESS_HALF_DROPS     = 10'h014;
  localparam logic [9:0]  ADDRESS_RUN_DROPS      = 10'h015;
  localparam logic [9:0]  ADDRESS_TILE_DROPS     = 10'h016;
  localparam logic [9:0]  ADDRESS_WINDOW_DROPS   = 10'h017;

  localparam logic [31:0] BLOCK_ID               = 32'h444C4602;

  localparam int          EVENTS                 = 5;
  localparam int          COUNTERS               = 8;

  // ===========================================================================
  // AXI4-Lite handshakes (cfg_clk)
  // ===========================================================================

  logic        write_accept;
  logic        read_accept;
  logic        write_handshake;
  logic        read_handshake;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [15:0] write_mask;
  logic        unused_bits;

  assign write_address = s_axil_awaddr[11:2];
  assign read_address  = s_axil_araddr[11:2];
  assign write_mask    = {{8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  // No field lies in the upper half word or in address bits 1:0.
  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_wdata[31:16], s_axil_wstrb[3:2]};

  // Both readies are registered, so each rises in the cycle after its valid
  // signals are seen and stays high for one cycle. A master that is reset in
  // that cycle withdraws its valid signals, so a transfer takes place only
  // where they are still high at the edge that ends it.
  assign write_handshake = write_accept & s_axil_awvalid & s_axil_wvalid;
  assign read_handshake  = read_accept & s_axil_arvalid;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      write_accept  <= 1'b0;
      read_accept   <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      write_accept  <= s_axil_awvalid & s_axil_wvalid & ~s_axil_bvalid & ~write_accept;
      read_accept   <= s_axil_arvalid & ~s_axil_rvalid & ~read_accept;
      s_axil_bvalid <= write_handshake | (s_axil_bvalid & ~s_axil_bready);
      s_axil_rvalid <= read_handshake | (s_axil_rvalid & ~s_axil_rready);
    end
  end

  assign s_axil_awready = write_accept;
  assign s_axil_wready  = write_accept;
  assign s_axil_arready = read_accept;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  // ===========================================================================
  // Configuration registers (gated cfg_clk)
  // ===========================================================================

  logic       config_write;
  logic       config_enable;
  logic       config_clk;
  logic [4:0] irq_enable;

  always_comb begin
    case (write_address)
      ADDRESS_STRIP_SHIFT,
      ADDRESS_OVERLAP,
      ADDRESS_AZ_TOL,
      ADDRESS_EL_TOL,
      ADDRESS_HOLD_TIMEOUT,
      ADDRESS_PKT_TIMEOUT,
      ADDRESS_IRQ_ENABLE:   config_write = write_handshake;
      default:              config_write = 1'b0;
    endcase
  end

  // The gate opens during reset so that the reset values load.
  assign config_enable = config_write | ~cfg_rst_n;

  dlf_clock_gate u_config_gate (
    .clk       (cfg_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!cfg_rst_n) begin
      strip_shift  <= 4'd7;
      overlap      <= 12'd8;
      az_tol       <= 10'd2;
      el_tol       <= 8'd2;
      hold_timeout <= 16'd256;
      pkt_timeout  <= 16'd512;
      irq_enable   <= '0;
    end else if (write_handshake) begin
      case (write_address)
        ADDRESS_STRIP_SHIFT:  strip_shift  <= (strip_shift & ~write_mask[3:0]) | (s_axil_wdata[3:0] & write_mask[3:0]);
        ADDRESS_OVERLAP:      overlap      <= (overlap & ~write_mask[11:0]) | (s_axil_wdata[11:0] & write_mask[11:0]);
        ADDRESS_AZ_TOL:       az_tol       <= (az_tol & ~write_mask[9:0]) | (s_axil_wdata[9:0] & write_mask[9:0]);
        ADDRESS_EL_TOL:       el_tol       <= (el_tol & ~write_mask[7:0]) | (s_axil_wdata[7:0] & write_mask[7:0]);
        ADDRESS_HOLD_TIMEOUT: hold_timeout <= (hold_timeout & ~write_mask[15:0]) | (s_axil_wdata[15:0] & write_mask[15:0]);
        ADDRESS_PKT_TIMEOUT:  pkt_timeout  <= (pkt_timeout & ~write_mask[15:0]) | (s_axil_wdata[15:0] & write_mask[15:0]);
        ADDRESS_IRQ_ENABLE:   irq_enable   <= (irq_enable & ~write_mask[4:0]) | (s_axil_wdata[4:0] & write_mask[4:0]);
        default:              ;
      endcase
    end
  end

  // ===========================================================================
  // Commands (cfg_clk level, clk edge)
  // ===========================================================================

  // Each command is a level for one cfg_clk cycle, and the core acts on its
  // rising edge, so it acts once and a register file reset issues none.
  logic              flush_level;
  logic              clear_level;
  logic [EVENTS-1:0] irq_clear_level;
  logic              write_control;
  logic              write_irq_status;

  assign write_control    = write_handshake & (write_address == ADDRESS_CONTROL) & s_axil_wstrb[0];
  assign write_irq_status = write_handshake & (write_address == ADDRESS_IRQ_STATUS) & s_axil_wstrb[0];

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      flush_level     <= 1'b0;
      clear_level     <= 1'b0;
      irq_clear_level <= '0;
    end else begin
      flush_level     <= write_control & s_axil_wdata[0];
      clear_level     <= write_control & s_axil_wdata[1];
      irq_clear_level <= s_axil_wdata[EVENTS-1:0] & {EVENTS{write_irq_status}};
    end
  end

  logic              flush_previous;
  logic              clear_previous;
  logic [EVENTS-1:0] irq_clear_previous;
  logic              clear;
  logic [EVENTS-1:0] irq_clear;

  always_ff @(posedge clk) begin
    flush_previous     <= flush_level;
    clear_previous     <= clear_level;
    irq_clear_previous <= irq_clear_level;
  end

  assign clear     = clear_level & ~clear_previous;
  assign irq_clear = irq_clear_level & ~irq_clear_previous;

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_request <= 1'b0;
    else
      flush_request <= flush_level & ~flush_previous;
  end

  // ===========================================================================
  // Counters and interrupt events (clk)
  // ===========================================================================

  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic [EVENTS-1:0]         event_seen;
  logic [EVENTS-1:0]         irq_status;

  assign increment = {window_drop ? 3'd1 : 3'd0,
                      tile_drops,
                      run_drops,
                      half_drops,
                      dup_drop ? 3'd1 : 3'd0,
                      packet_sent ? 3'd1 : 3'd0,
                      detection_out ? 3'd1 : 3'd0,
                      detections_in};

  // A clear wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!rst_n || clear)
        counter[n] <= '0;
      else
        counter[n] <= counter[n] + {29'd0, increment[n]};
    end
  end

  assign event_seen = {packet_sent, window_drop, |tile_drops, |half_drops, |run_drops};

  // The sticky bits belong to the register file reset, and an event wins over
  // a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | event_seen;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // ===========================================================================
  // Read data (cfg_clk)
  // ===========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (read_address)
      ADDRESS_ID:             read_value = BLOCK_ID;
      ADDRESS_STATUS:         read_value = {29'd0, packet_open, timestamp_valid, core_ready};
      ADDRESS_STRIP_SHIFT:    read_value = {28'd0, strip_shift};
      ADDRESS_OVERLAP:        read_value = {20'd0, overlap};
      ADDRESS_AZ_TOL:         read_value = {22'd0, az_tol};
      ADDRESS_EL_TOL:         read_value = {24'd0, el_tol};
      ADDRESS_HOLD_TIMEOUT:   read_value = {16'd0, hold_timeout};
      ADDRESS_PKT_TIMEOUT:    read_value = {16'd0, pkt_timeout};
      ADDRESS_IRQ_STATUS:     read_value = {27'd0, irq_status};
      ADDRESS_IRQ_ENABLE:     read_value = {27'd0, irq_enable};
      ADDRESS_DETECTIONS_IN:  read_value = counter[0];
      ADDRESS_DETECTIONS_OUT: read_value = counter[1];
      ADDRESS_PACKETS:        read_value = counter[2];
      ADDRESS_DUP_DROPS:      read_value = counter[3];
      ADDRESS_HALF_DROPS:     read_value = counter[4];
      ADDRESS_RUN_DROPS:      read_value = counter[5];
      ADDRESS_TILE_DROPS:     read_value = counter[6];
      ADDRESS_WINDOW_DROPS:   read_value = counter[7];
      default:                read_value = '0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      s_axil_rdata <= '0;
    else if (read_handshake)
      s_axil_rdata <= read_value;
  end

endmodule
