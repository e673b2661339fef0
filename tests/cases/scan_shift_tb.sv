// =============================================================================
// scan_shift_tb.sv    Shift test of every scan chain of a netlist
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS  = 16;
  localparam int  DEPTH   = 4096;
  localparam int  EXTRA   = 64;
  localparam real PERIOD  = 40.0;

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
  // Shift clocks
  // ---------------------------------------------------------------------------

  // The tester runs all three clock ports together at 25 MHz
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  always_comb cfg_clk = clk;
  always_comb tb_clk  = clk;

  // ---------------------------------------------------------------------------
  // Chain lengths
  // ---------------------------------------------------------------------------

  int lengths [CHAINS];
  int longest;

  task automatic read_lengths();
    string path;
    string line;
    string clock_name;
    int    file;
    int    chain;
    int    flops;
    int    found;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d clock %s flops %d", chain, clock_name, flops) == 3) begin
        if (chain < 0 || chain >= CHAINS || flops < 1 || flops + EXTRA > DEPTH)
          $fatal(1, "bad chain line: %s", line);
        lengths[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
    longest = 0;
    foreach (lengths[chain])
      if (lengths[chain] > longest)
        longest = lengths[chain];
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Each chain gets its own pseudo-random stream, so that a swapped or
  // shortened chain shows as a mismatch as surely as a broken one
  logic [31:0]       streams [CHAINS];
  logic [CHAINS-1:0] sent    [DEPTH];
  int                errors  [CHAINS];
  int                checked [CHAINS];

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
    rst_n          = 1'b1;
    cfg_rst_n      = 1'b1;
    tb_rst_n       = 1'b1;
    test_mode      = 1'b1;
    scan_en        = 1'b1;
    scan_in        = '0;

    read_lengths();
    foreach (streams[chain]) begin
      streams[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    // The bit sent at falling edge n leaves the chain at falling edge
    // n + length
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[cycle - lengths[chain]][chain]) begin
            if (errors[chain] == 0)
              $display("chain %0d: bit %0d came out as %b, sent %b", chain, cycle - lengths[chain],
                       scan_out[chain], sent[cycle - lengths[chain]][chain]);
            errors[chain]++;
          end
        end
        sent[cycle][chain] = streams[chain][0];
        streams[chain]     = {streams[chain][30:0],
                              streams[chain][31] ^ streams[chain][21] ^ streams[chain][1] ^ streams[chain][0]};
      end
      scan_in = sent[cycle];
    end

    // ---------------------------------------------------------------------------
    // Verdict
    // ---------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++)
      $display("%s chain %0d: %0d flops, %0d of %0d bits wrong",
               errors[chain] == 0 && checked[chain] >= EXTRA ? "PASS" : "FAIL",
               chain, lengths[chain], errors[chain], checked[chain]);
    foreach (errors[chain])
      if (errors[chain] != 0 || checked[chain] < EXTRA)
        $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
