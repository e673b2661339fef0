// =============================================================================
// reset_tb.sv    Control outputs of a netlist after reset, in four states
// =============================================================================

`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD      = 10.0;
  localparam real TIME_BASE_PERIOD = 40.0;
  localparam int  RESET_CYCLES     = 16;
  localparam int  CHECK_CYCLES     = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         s_eng0_tvalid;
  logic         s_eng0_tready;
  logic [63:0]  s_eng0_tdata;
  logic         s_eng0_tlast;
  logic         s_eng0_tuser;
  logic         s_eng1_tvalid;
  logic         s_eng1_tready;
  logic [63:0]  s_eng1_tdata;
  logic         s_eng1_tlast;
  logic         s_eng1_tuser;
  logic         s_eng2_tvalid;
  logic         s_eng2_tready;
  logic [63:0]  s_eng2_tdata;
  logic         s_eng2_tlast;
  logic         s_eng2_tuser;
  logic         s_eng3_tvalid;
  logic         s_eng3_tready;
  logic [63:0]  s_eng3_tdata;
  logic         s_eng3_tlast;
  logic         s_eng3_tuser;
  logic         m_pkt_tvalid;
  logic         m_pkt_tready;
  logic [127:0] m_pkt_tdata;
  logic         m_pkt_tlast;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic         tb_clk;
  logic         tb_rst_n;
  logic         frame_sync;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  dlf_top dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // cfg_clk is clk divided by two, with rising edges together
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever begin
      @(posedge clk);
      cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    tb_clk = 1'b0;
    #3.1;
    forever #(TIME_BASE_PERIOD / 2) tb_clk = ~tb_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 12;

  logic [CONTROLS-1:0] controls;
  assign controls = {s_eng0_tready, s_eng1_tready, s_eng2_tready, s_eng3_tready,
                     m_pkt_tvalid, m_pkt_tlast,
                     s_axil_awready, s_axil_wready, s_axil_bvalid,
                     s_axil_arready, s_axil_rvalid, irq};

  localparam string NAMES [CONTROLS] = '{"s_eng0_tready", "s_eng1_tready", "s_eng2_tready", "s_eng3_tready",
                                         "m_pkt_tvalid", "m_pkt_tlast",
                                         "s_axil_awready", "s_axil_wready", "s_axil_bvalid",
                                         "s_axil_arready", "s_axil_rvalid", "irq"};

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  int unknown;

  initial begin
    {s_eng0_tvalid, s_eng0_tdata, s_eng0_tlast, s_eng0_tuser} = '0;
    {s_eng1_tvalid, s_eng1_tdata, s_eng1_tlast, s_eng1_tuser} = '0;
    {s_eng2_tvalid, s_eng2_tdata, s_eng2_tlast, s_eng2_tuser} = '0;
    {s_eng3_tvalid, s_eng3_tdata, s_eng3_tlast, s_eng3_tuser} = '0;
    m_pkt_tready   = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;
    frame_sync     = 1'b0;
    test_mode      = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Every register starts unknown. All three resets are held for longer
    // than the longest minimum length, in time-base cycles.
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    tb_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge tb_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    tb_rst_n  = 1'b1;

    unknown = 0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[CONTROLS - 1 - index])) begin
          if (unknown < 20)
            $display("cycle %0d after release: %s is %b", cycle, NAMES[index], controls[CONTROLS - 1 - index]);
          unknown++;
        end
      end
    end

    if (unknown != 0)
      $fatal(1, "RESET CHECK FAIL: %0d unknown control outputs", unknown);
    $display("RESET CHECK PASS: %0d control outputs known for %0d cycles after release", CONTROLS, CHECK_CYCLES);
    $finish;
  end

endmodule
