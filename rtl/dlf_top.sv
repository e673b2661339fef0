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

endmodule
