`timescale 1ns / 1ps
// =============================================================================
// dlf_tb.sv    Self-checking testbench of the detection list framer
// =============================================================================

module dlf_tb;

  // ===========================================================================
  // Clocks and edge count
  // ===========================================================================

  real    period_ns;
  logic   clk     = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   tb_clk  = 1'b0;
  longint cycle   = 0;

  // cfg_clk rises on every other rising edge of clk, in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  initial begin
    #7.3;
    forever begin
      tb_clk = 1'b1;
      #20.0;
      tb_clk = 1'b0;
      #20.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         rst_n     = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tb_rst_n  = 1'b0;

  logic         eng_tvalid [4];
  logic         eng_tready [4];
  logic [63:0]  eng_tdata  [4];
  logic         eng_tlast  [4];
  logic         eng_tuser  [4];

  logic         m_pkt_tvalid;
  logic         m_pkt_tready;
  logic [127:0] m_pkt_tdata;
  logic         m_pkt_tlast;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;

  logic         frame_sync = 1'b0;
  logic [15:0]  scan_out;

  // Tile close cycles for the timestamp and latency checks
  longint       tile_close [int];
  int           lane_tile  [4];
  bit           lane_open  [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_open[lane]  = 1'b0;
      lane_tile[lane]  = 0;
      eng_tvalid[lane] = 1'b0;
      eng_tdata[lane]  = '0;
      eng_tlast[lane]  = 1'b0;
      eng_tuser[lane]  = 1'b0;
    end
  end

  dlf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_eng0_tvalid  (eng_tvalid[0]),
    .s_eng0_tready  (eng_tready[0]),
    .s_eng0_tdata   (eng_tdata[0]),
    .s_eng0_tlast   (eng_tlast[0]),
    .s_eng0_tuser   (eng_tuser[0]),
    .s_eng1_tvalid  (eng_tvalid[1]),
    .s_eng1_tready  (eng_tready[1]),
    .s_eng1_tdata   (eng_tdata[1]),
    .s_eng1_tlast   (eng_tlast[1]),
    .s_eng1_tuser   (eng_tuser[1]),
    .s_eng2_tvalid  (eng_tvalid[2]),
    .s_eng2_tready  (eng_tready[2]),
    .s_eng2_tdata   (eng_tdata[2]),
    .s_eng2_tlast   (eng_tlast[2]),
    .s_eng2_tuser   (eng_tuser[2]),
    .s_eng3_tvalid  (eng_tvalid[3]),
    .s_eng3_tready  (eng_tready[3]),
    .s_eng3_tdata   (eng_tdata[3]),
    .s_eng3_tlast   (eng_tlast[3]),
    .s_eng3_tuser   (eng_tuser[3]),
    .m_pkt_tvalid   (m_pkt_tvalid),
    .m_pkt_tready   (m_pkt_tready),
    .m_pkt_tdata    (m_pkt_tdata),
    .m_pkt_tlast    (m_pkt_tlast),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .s_axil_awvalid (s_axil_awvalid & cfg_rst_n),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid & cfg_rst_n),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid & cfg_rst_n),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .tb_clk         (tb_clk),
    .tb_rst_n       (tb_rst_n),
    .frame_sync     (frame_sync),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_CONTROL        = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h034;
  localparam logic [11:0] REG_DETECTIONS_IN  = 12'h040;
  localparam logic [11:0] REG_PACKETS        = 12'h048;

  localparam int CORE_RESET_NS = 100;
  localparam int CFG_RESET_NS  = 100;
  localparam int TB_RESET_NS   = 160;

  // ===========================================================================
  // Case file
  // ===========================================================================

  typedef struct {
    longint      cycle;
    logic [63:0] data;
    bit          last;
    bit          user;
    int          segment;
  } beat_t;

  typedef struct {
    byte         kind;
    longint      cycle;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
  } op_t;

  typedef struct {
    longint cycle;
    int     domain;
    int     length_ns;
    int     offset_ps;
    int     engines;
    int     segment;
  } reset_t;

  beat_t       lane_beats [4][$];
  op_t         ops        [$];
  reset_t      resets     [$];
  longint      frames     [$];
  longint      dma_cycle  [$];
  int          dma_mode   [$];
  int          dma_value  [$];
  longint      loose_from [$];
  longint      loose_to   [$];
  int          exp_count  [$];
  int          exp_reason [$];
  int          exp_flags  [$];
  int          exp_base   [$];
  logic [63:0] exp_slots  [$];
  int          latency_tiles [int];
  string       span_name  [$];
  int          span_first [$];
  int          span_last  [$];
  int          span_limit [$];
  longint      span_start [$];
  longint      span_end   [$];

  string  test_name;
  longint end_cycle       = 0;
  longint watchdog_cycles = 200000;
  longint rate_merged     = 0;
  longint rate_from       = 0;
  longint rate_to         = 64'h7FFF_FFFF_FFFF;
  string  rate_figure     = "merge_rate_pct";
  int     seed            = 1;

  // Cases are read from the tests folder beside this file's own tb folder,
  // so that a bench compiled from a patched copy of the tree reads the
  // copy's cases and not those of the working directory.
  function automatic string case_folder();
    string bench_file = `__FILE__;
    int    slashes    = 0;
    for (int i = bench_file.len() - 1; i >= 0; i--) begin
      if (bench_file[i] == "/") begin
        slashes++;
        if (slashes == 2)
          return {bench_file.substr(0, i), "tests/cases/"};
      end
    end
    return "tests/cases/";
  endfunction

  task automatic load_case(input string path);
    int          fd;
    int          code;
    string       kind;
    string       line;
    string       option_name;
    string       figure;
    beat_t       beat;
    op_t         op;
    reset_t      reset;
    longint      number;
    longint      other;
    int          lane;
    int          count;
    int          reason;
    int          flags;
    logic [63:0] data;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (code != 1)
        break;
      case (kind)
        "#": code = $fgets(line, fd);
        "O": begin
          code = $fscanf(fd, "%s %d", option_name, number);
          if (option_name == "watchdog") watchdog_cycles = number;
          if (option_name == "rate")      rate_merged = number;
          if (option_name == "rate_from") rate_from   = number;
          if (option_name == "rate_to")   rate_to     = number;
          if (option_name == "seed")     seed            = int'(number);
        end
        "E": code = $fscanf(fd, "%d", end_cycle);
        "N": code = $fscanf(fd, "%s", rate_figure);
        "B": begin
          code = $fscanf(fd, "%d %d %d %d %d %h", lane, beat.cycle, beat.last, beat.user, beat.segment, beat.data);
          lane_beats[lane].push_back(beat);
        end
        "W", "R": begin
          op.kind = kind.getc(0);
          op.d    = '0;
          code = $fscanf(fd, "%d %h %h %h", op.cycle, op.a, op.b, op.c);
          ops.push_back(op);
        end
        "K": begin
          op.kind = "K";
          code = $fscanf(fd, "%d %h %h %h %h", op.cycle, op.a, op.b, op.c, op.d);
          ops.push_back(op);
        end
        "F": begin
          code = $fscanf(fd, "%d", number);
          frames.push_back(number);
        end
        "D": begin
          code = $fscanf(fd, "%d %d %d", number, count, reason);
          dma_cycle.push_back(number);
          dma_mode.push_back(count);
          dma_value.push_back(reason);
        end
        "X": begin
          code = $fscanf(fd, "%d %d %d %d %d %d", reset.cycle, reset.domain, reset.length_ns,
                         reset.offset_ps, reset.engines, reset.segment);
          resets.push_back(reset);
        end
        "L": begin
          code = $fscanf(fd, "%d %d", number, other);
          loose_from.push_back(number);
          loose_to.push_back(other);
        end
        "P": begin
          code = $fscanf(fd, "%d %d %d", count, reason, flags);
          exp_count.push_back(count);
          exp_reason.push_back(reason);
          exp_flags.push_back(flags);
          exp_base.push_back(exp_slots.size());
          for (int i = 0; i < count; i++) begin
            code = $fscanf(fd, "%s %h", kind, data);
            exp_slots.push_back(data);
          end
        end
        "Z": begin
          exp_count.push_back(-1);
          exp_reason.push_back(0);
          exp_flags.push_back(0);
          exp_base.push_back(exp_slots.size());
        end
        "M": begin
          code = $fscanf(fd, "%d", number);
          latency_tiles[int'(number)] = 1;
        end
        "C": begin
          code = $fscanf(fd, "%s %d %d %d", figure, number, other, count);
          span_name.push_back(figure);
          span_first.push_back(int'(number));
          span_last.push_back(int'(other));
          span_limit.push_back(count);
          span_start.push_back(-1);
          span_end.push_back(-1);
        end
        default: begin
          $display("BENCH FAIL unknown record %s in %s", kind, path);
          $finish;
        end
      endcase
    end
    $fclose(fd);
  endtask

  // ===========================================================================
  // Failures
  // ===========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ===========================================================================
  // Reset windows
  // ===========================================================================

  // Each reset passes a two-flop synchronizer, so its logic is reset at the
  // third edge of its clock after the port falls, and its ports are idle from
  // the fourth edge to the second after the port rises. The windows below are
  // those edges.
  int     core_low_edges  = 0;
  int     core_high_edges = 0;
  int     core_last_low   = 0;
  bit     core_in_reset   = 1'b1;
  longint core_low_cycle  = 0;
  int     core_resets     = 0;
  longint core_release    = -1000;
  int     cfg_low_edges   = 0;
  int     cfg_high_edges  = 0;
  int     cfg_last_low    = 0;
  bit     cfg_in_reset    = 1'b1;
  int     cfg_resets      = 0;
  longint cfg_release     = -1000;
  longint tb_low_cycle    = 0;
  bit     checks_on       = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      core_low_cycle  = cycle;
    end else begin
      if (core_high_edges == 0) begin
        core_last_low = core_low_edges;
        core_release  = cycle;
      end
      core_high_edges++;
      core_low_edges = 0;
    end
    core_in_reset = core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low >= 4);
    if (!tb_rst_n)
      tb_low_cycle = cycle;
    if (cycle == 40)
      checks_on = 1'b1;
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      if (cfg_high_edges == 0) begin
        cfg_last_low = cfg_low_edges;
        cfg_release  = cycle;
      end
      cfg_high_edges++;
      cfg_low_edges = 0;
    end
    cfg_in_reset = cfg_low_edges >= 4 || (cfg_high_edges >= 1 && cfg_high_edges <= 2 && cfg_last_low >= 4);
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  int  engine_segment = 0;
  bit  resets_done    = 1'b0;

  // Returns 0.1 ns after the given core edge.
  task automatic wait_edge(input longint target);
    while (cycle <= target) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic core_reset(input int length_ns, input int engines, input int segment);
    rst_n = 1'b0;
    core_resets++;
    if (engines == 0 && segment > engine_segment)
      engine_segment = segment;
    fork
      begin
        #(length_ns * 1.0);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic cfg_reset(input int length_ns);
    cfg_rst_n = 1'b0;
    cfg_resets++;
    fork
      begin
        #(length_ns * 1.0);
        cfg_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic tb_reset(input int length_ns);
    tb_rst_n = 1'b0;
    fork
      begin
        #(length_ns * 1.0);
        tb_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic run_resets();
    foreach (resets[i]) begin
      wait_edge(resets[i].cycle);
      #((resets[i].offset_ps - 100) / 1000.0);
      case (resets[i].domain)
        0: core_reset(resets[i].length_ns, resets[i].engines, resets[i].segment);
        1: cfg_reset(resets[i].length_ns);
        2: tb_reset(resets[i].length_ns);
        default: fail("unknown reset domain");
      endcase
    end
    resets_done = 1'b1;
  endtask

  // ===========================================================================
  // Engines
  // ===========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : engine
    longint offered = -1;
    always @(posedge clk) begin
      beat_t head;

      if (eng_tvalid[lane] && eng_tready[lane]) begin
        head = lane_beats[lane].pop_front();
        if (!lane_open[lane])
          lane_tile[lane] = int'(head.data[15:0]);
        lane_open[lane] = !head.last;
        if (head.last)
          if (!tile_close.exists(lane_tile[lane]) || tile_close[lane_tile[lane]] < cycle)
            tile_close[lane_tile[lane]] = cycle;
        // An idle lane takes it at the third edge after release, and tready
        // may come two cycles later than that.
        if (offered >= 0 && offered < core_release && cycle > core_release + 4)
          fail($sformatf("s_eng%0d took a beat offered through a core reset %0d edges after release",
                         lane, cycle - core_release));
        offered = -1;
      end

      while (lane_beats[lane].size() > 0 && lane_beats[lane][0].segment < engine_segment) begin
        void'(lane_beats[lane].pop_front());
        offered = -1;
      end
      if (!rst_n)
        lane_open[lane] = 1'b0;

      if (lane_beats[lane].size() > 0 && lane_beats[lane][0].cycle <= cycle + 1) begin
        head = lane_beats[lane][0];
        if (offered < 0)
          offered = cycle;
        eng_tvalid[lane] <= 1'b1;
        eng_tdata[lane]  <= head.data;
        eng_tlast[lane]  <= head.last;
        eng_tuser[lane]  <= head.user;
      end else begin
        eng_tvalid[lane] <= 1'b0;
        eng_tlast[lane]  <= 1'b0;
        eng_tuser[lane]  <= 1'b0;
      end
    end
  end

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      if (lane_beats[lane].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Core port checks
  // ===========================================================================

  always @(posedge clk) begin
    if (checks_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(eng_tready[lane]))
          fail($sformatf("s_eng%0d_tready unknown", lane));
        if (core_in_reset && eng_tready[lane])
          fail($sformatf("s_eng%0d_tready high in core reset", lane));
      end
      if ($isunknown(m_pkt_tvalid))
        fail("m_pkt_tvalid unknown");
      if (m_pkt_tvalid && ($isunknown(m_pkt_tdata) || $isunknown(m_pkt_tlast)))
        fail("m_pkt_tdata or m_pkt_tlast unknown while valid");
      if (core_in_reset && m_pkt_tvalid)
        fail("m_pkt_tvalid high in core reset");
    end
  end

  // ===========================================================================
  // Time base reference
  // ===========================================================================

  // Counts as the time base would see them, sampled at every core edge; -1
  // marks an edge at which the time base was in reset.
  longint tb_edges     = 0;
  int     frame_count  = 0;
  logic   frame_seen   = 1'b0;
  localparam int HISTORY = 16384;

  longint stamp_tb     [HISTORY];
  int     stamp_frames [HISTORY];

  always @(posedge tb_clk) begin
    if (!tb_rst_n) begin
      tb_edges    <= 0;
      frame_count <= 0;
    end else begin
      tb_edges <= tb_edges + 1;
      if (frame_sync && !frame_seen)
        frame_count <= frame_count + 1;
    end
    frame_seen <= frame_sync;
  end

  always @(posedge clk) begin
    stamp_tb[cycle % HISTORY]     = tb_rst_n ? tb_edges : -1;
    stamp_frames[cycle % HISTORY] = frame_count;
  end

  task automatic frame_driver();
    foreach (frames[i]) begin
      wait_edge(frames[i]);
      @(posedge tb_clk);
      #1.0;
      frame_sync = 1'b1;
      repeat (2)
        @(posedge tb_clk);
      #1.0;
      frame_sync = 1'b0;
    end
  endtask

  // ===========================================================================
  // Packet sink
  // ===========================================================================

  logic [127:0] packet_beat  [32];
  longint       beat_cycle   [32];
  int           beat_index    = 0;
  int           exp_pointer   = 0;
  int           packets_seen  = 0;
  int           packet_sequence      = 0;
  int           sink_resets   = 0;
  longint       valid_since   = -1;
  longint       header_since  = 0;
  logic         last_valid    = 1'b0;
  logic         last_ready    = 1'b0;
  logic [127:0] last_data;
  logic         last_tlast;
  longint       rate_first    = -1;
  longint       rate_last     = -1;
  int           latency_max   = -1;
  bit           latency_done  [int];
  bit           loose_packet  = 1'b0;

  // DMA ready
  int           dma_pointer   = 0;
  int           dma_now_mode  = 0;
  int           dma_now_value = 256;
  logic [31:0]  dma_random    = 32'h1234_5678;
  logic         dma_ready_reg = 1'b1;
  longint       release_edge  = -1;
  bit           r7_armed      = 1'b0;
  int           r7_segment    = 0;
  longint       r7_fire       = -1;

  // The DMA's stream channel is reset with the core, so it takes nothing while rst_n is low.
  assign m_pkt_tready = !rst_n ? 1'b0
                      : dma_now_mode == 3 ? !(m_pkt_tvalid === 1'b1 && m_pkt_tlast === 1'b1) || cycle == release_edge
                      : dma_ready_reg;

  function automatic logic [31:0] packet_crc();
    logic [31:0] crc;
    logic [7:0]  value;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 508; index++) begin
      value = packet_beat[index / 16][8 * (index % 16) +: 8];
      crc ^= {24'd0, value};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit in_loose(input longint at);
    foreach (loose_from[i])
      if (at >= loose_from[i] && at <= loose_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stamp_matches(input longint count, input logic [15:0] frames_value,
                                       input longint from, input longint to);
    for (longint at = from; at <= to; at++) begin
      if (at < 0)
        continue;
      if (stamp_tb[at % HISTORY] < 0)
        continue;
      // The frame count reaches the core through the same synchronizers as
      // the time count, so it may show the value of up to 16 cycles earlier.
      if (count <= stamp_tb[at % HISTORY] && count + 4 >= stamp_tb[at % HISTORY]
          && (frames_value == stamp_frames[at % HISTORY][15:0]
              || (at >= 16 && frames_value == stamp_frames[(at - 16) % HISTORY][15:0])))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_header();
    logic [127:0] header;
    longint       from;
    // The packet opened after the tile of its first detection closed, and
    // before its header became valid.
    header = packet_beat[0];
    from   = header_since - HISTORY + 8;
    if (tile_close.exists(int'(header[47:32])) && tile_close[int'(header[47:32])] > from)
      from = tile_close[int'(header[47:32])];
    if (header[15:0] !== 16'hD1F0)
      fail($sformatf("packet %0d sync word %h", packets_seen, header[15:0]));
    if (header[31:16] !== packet_sequence[15:0])
      fail($sformatf("packet %0d packet_sequence %0d, expected %0d", packets_seen, header[31:16], packet_sequence[15:0]));
    if (header[63:49] !== '0)
      fail($sformatf("packet %0d header bits 63:49 not zero", packets_seen));
    if (!header[48]) begin
      if (header[127:64] !== '0)
        fail($sformatf("packet %0d timestamp not zero while not valid", packets_seen));
      if (tb_low_cycle < from - 24 && core_low_cycle < from - 24)
        fail($sformatf("packet %0d timestamp not valid", packets_seen));
    end else if (!stamp_matches(longint'(header[127:80]), header[79:64], from, header_since)) begin
      fail($sformatf("packet %0d timestamp %0d frame %0d matches no count of the time base",
                     packets_seen, header[127:80], header[79:64]));
    end
  endfunction

  function automatic void check_packet();
    logic [127:0] trailer;
    logic [63:0]  slot;
    int           count;
    int           base;
    bit           exact;
    trailer = packet_beat[31];
    count   = int'(trailer[7:0]);
    exact   = !loose_packet;

    if (packet_crc() !== trailer[127:96])
      fail($sformatf("packet %0d CRC %h, computed %h", packets_seen, trailer[127:96], packet_crc()));
    if (count > 60)
      fail($sformatf("packet %0d slot count %0d", packets_seen, count));
    if (trailer[15:10] !== '0 || trailer[95:19] !== '0)
      fail($sformatf("packet %0d trailer reserved bits not zero", packets_seen));
    for (int index = 0; index < 60; index++) begin
      slot = index % 2 ? packet_beat[1 + index / 2][127:64] : packet_beat[1 + index / 2][63:0];
      if (index >= count && slot !== '0)
        fail($sformatf("packet %0d unused slot %0d not zero", packets_seen, index));
    end
    if (count > 0 && packet_beat[0][47:32] !== packet_beat[1][15:0])
      fail($sformatf("packet %0d header tile %0d, first detection tile %0d", packets_seen,
                     packet_beat[0][47:32], packet_beat[1][15:0]));

    if (exact) begin
      if (exp_pointer >= exp_count.size()) begin
        fail($sformatf("packet %0d not expected", packets_seen));
      end else if (exp_count[exp_pointer] < 0) begin
        fail($sformatf("packet %0d beyond the packets expected before a core reset", packets_seen));
      end else begin
        base = exp_base[exp_pointer];
        if (count != exp_count[exp_pointer])
          fail($sformatf("packet %0d holds %0d slots, expected %0d", packets_seen, count, exp_count[exp_pointer]));
        if (trailer[9:8] != exp_reason[exp_pointer][1:0])
          fail($sformatf("packet %0d close reason %0d, expected %0d", packets_seen, trailer[9:8], exp_reason[exp_pointer]));
        if (trailer[18:16] != exp_flags[exp_pointer][2:0])
          fail($sformatf("packet %0d flags %0d, expected %0d", packets_seen, trailer[18:16], exp_flags[exp_pointer]));
        for (int index = 0; index < count && index < exp_count[exp_pointer]; index++) begin
          slot = index % 2 ? packet_beat[1 + index / 2][127:64] : packet_beat[1 + index / 2][63:0];
          if (slot !== exp_slots[base + index]) begin
            fail($sformatf("packet %0d slot %0d is %h, expected %h", packets_seen, index, slot, exp_slots[base + index]));
            break;
          end
        end
        exp_pointer++;
      end
    end

    if (count >= 32 && packets_seen >= rate_from && packets_seen <= rate_to) begin
      if (rate_first < 0)
        rate_first = beat_cycle[16];
      rate_last = beat_cycle[16];
    end
    foreach (span_first[i]) begin
      if (packets_seen == span_first[i])
        span_start[i] = beat_cycle[1];
      if (packets_seen == span_last[i])
        span_end[i] = beat_cycle[30];
    end
    packets_seen++;
    packet_sequence = (packet_sequence + 1) & 16'hFFFF;
  endfunction

  always @(posedge clk) begin
    logic [63:0] slot;

    if (sink_resets != core_resets) begin
      sink_resets = core_resets;
      beat_index  = 0;
      packet_sequence    = 0;
      valid_since = -1;
      while (exp_pointer < exp_count.size() && exp_count[exp_pointer] >= 0)
        exp_pointer++;
      if (exp_pointer < exp_count.size())
        exp_pointer++;
    end

    if (checks_on && last_valid && !last_ready && rst_n && !core_in_reset && core_high_edges > 4) begin
      if (!m_pkt_tvalid)
        fail("m_pkt_tvalid fell before its beat transferred");
      else if (m_pkt_tdata !== last_data || m_pkt_tlast !== last_tlast)
        fail("m_pkt beat changed before it transferred");
    end
    if (m_pkt_tvalid !== 1'b1)
      valid_since = -1;
    else if (valid_since < 0)
      valid_since = cycle;

    if (m_pkt_tvalid && m_pkt_tready && !core_in_reset && checks_on) begin
      packet_beat[beat_index] = m_pkt_tdata;
      beat_cycle[beat_index]  = cycle;
      if (beat_index == 0) begin
        header_since = valid_since;
        loose_packet = in_loose(cycle);
        check_header();
      end
      if (m_pkt_tlast !== (beat_index == 31))
        fail($sformatf("m_pkt_tlast %b on beat %0d", m_pkt_tlast, beat_index));
      if (beat_index >= 1 && beat_index <= 30) begin
        for (int half = 0; half < 2; half++) begin
          slot = half ? m_pkt_tdata[127:64] : m_pkt_tdata[63:0];
          if (latency_tiles.exists(int'(slot[15:0])) && !latency_done.exists(int'(slot[15:0]))
              && tile_close.exists(int'(slot[15:0]))) begin
            latency_done[int'(slot[15:0])] = 1'b1;
            if (cycle - tile_close[int'(slot[15:0])] > latency_max)
              latency_max = int'(cycle - tile_close[int'(slot[15:0])]);
            $display("INFO tile %0d latency %0d cycles", slot[15:0], cycle - tile_close[int'(slot[15:0])]);
          end
        end
      end
      if (beat_index == 17 && r7_armed) begin
        r7_armed = 1'b0;
        r7_fire  = cycle + 3;
      end
      if (beat_index == 31) begin
        check_packet();
        beat_index = 0;
      end else begin
        beat_index++;
      end
      valid_since = -1;
    end

    last_valid = m_pkt_tvalid;
    last_ready = m_pkt_tready;
    last_data  = m_pkt_tdata;
    last_tlast = m_pkt_tlast;

    while (dma_pointer < dma_cycle.size() && dma_cycle[dma_pointer] <= cycle + 1) begin
      dma_now_mode  = dma_mode[dma_pointer];
      dma_now_value = dma_value[dma_pointer];
      dma_pointer++;
    end
    case (dma_now_mode)
      1:       dma_ready_reg <= (next_random(dma_random) & 32'hFF) < dma_now_value;
      2:       dma_ready_reg <= 1'b0;
      default: dma_ready_reg <= 1'b1;
    endcase
    if (r7_fire >= 0 && cycle >= r7_fire - 3)
      dma_ready_reg <= 1'b0;
  end

  task automatic r7_driver();
    forever begin
      @(posedge clk);
      #0.1;
      if (r7_fire >= 0 && cycle - 1 == r7_fire) begin
        #0.4;
        r7_fire = -1;
        core_reset(CORE_RESET_NS, 0, r7_segment);
      end
    end
  endtask

  // ===========================================================================
  // Register master
  // ===========================================================================

  // Handshakes are sampled by the monitor below like any register, and the
  // master tasks drive one nanosecond after an edge. A task that resumes on a
  // clock edge may run after that edge's updates in one simulator and before
  // them in another, so it never samples a port itself.
  int          aw_count = 0;
  int          w_count  = 0;
  int          ar_count = 0;
  int          b_count  = 0;
  int          r_count  = 0;
  longint      aw_cycle = -1;
  longint      w_cycle  = -1;
  longint      ar_cycle = -1;
  logic [31:0] r_data;

  longint write_latency        = -1;
  longint last_write_handshake = -1;
  int     outstanding_writes   = 0;
  int     outstanding_reads    = 0;
  int     response_delay       = 0;
  bit     ops_done             = 1'b0;

  // Interrupt reference
  logic [4:0] enable_mirror  = '0;
  longint     enable_changed = 0;
  int         sent_state     = 2;
  longint     sent_since     = 0;
  longint     sent_event     = -1000;

  // The master is reset with the register file. Its valid signals fall with
  // cfg_rst_n, without waiting for a clock, which withdraws an access not yet
  // taken, and the port sees them low until cfg_rst_n rises.
  always @(negedge cfg_rst_n) begin
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
  end

  task automatic cfg_step();
    @(posedge cfg_clk);
    #1.0;
  endtask

  task automatic wait_cfg_cycle(input longint target);
    while (cycle <= target)
      cfg_step();
  endtask

  function automatic void wrote(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input longint handshake);
    last_write_handshake = handshake;
    if (address == REG_IRQ_ENABLE) begin
      if (strobe[0])
        enable_mirror = data[4:0];
      enable_changed = handshake;
    end
    if (address == REG_IRQ_STATUS && strobe[0] && data[4]) begin
      if (sent_event >= handshake - 2)
        sent_state = 2;
      else begin
        sent_state = 0;
        sent_since = handshake + 4;
      end
    end
  endfunction

  task automatic wait_response(input bit write, input int resets, output bit ok);
    int count;
    int waited;
    ok = 1'b0;
    repeat (response_delay)
      cfg_step();
    count = write ? b_count : r_count;
    s_axil_bready = write;
    s_axil_rready = !write;
    waited = 0;
    while ((write ? b_count : r_count) == count) begin
      cfg_step();
      if ((write ? b_count : r_count) != count)
        break;
      if (resets != cfg_resets && cfg_in_reset)
        break;
      if (++waited > 64) begin
        fail(write ? "no write response" : "no read data");
        break;
      end
    end
    ok = (write ? b_count : r_count) != count;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int skew, output bit accepted, output longint handshake);
    int     address_start;
    int     data_start;
    int     resets;
    int     waited;
    longint start;
    bit     ok;
    accepted      = 1'b0;
    handshake     = -1;
    address_start = aw_count;
    data_start    = w_count;
    resets        = cfg_resets;
    start         = cycle - 1;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_awvalid = skew >= 0;
    s_axil_wvalid  = skew <= 0;
    waited = 0;
    while (aw_count == address_start || w_count == data_start) begin
      cfg_step();
      waited++;
      if (resets != cfg_resets && cfg_in_reset && !(aw_count != address_start && w_count != data_start)) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
      if (aw_count != address_start)
        s_axil_awvalid = 1'b0;
      if (w_count != data_start)
        s_axil_wvalid = 1'b0;
      if (waited == (skew < 0 ? -skew : skew)) begin
        s_axil_awvalid = aw_count == address_start;
        s_axil_wvalid  = w_count == data_start;
      end
      if (waited > 64) begin
        fail($sformatf("write to %h not accepted", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end
    handshake = aw_cycle;
    if (aw_cycle != w_cycle)
      fail($sformatf("write address and data of %h accepted at %0d and %0d", address, aw_cycle, w_cycle));
    if (skew == 0)
      write_latency = handshake - start;
    wrote(address, data, strobe, handshake);
    wait_response(1'b1, resets, ok);
    accepted = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit accepted,
                          output longint handshake);
    int  address_start;
    int  resets;
    int  waited;
    bit  ok;
    accepted      = 1'b0;
    handshake     = -1;
    data          = '0;
    address_start = ar_count;
    resets        = cfg_resets;
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (ar_count == address_start) begin
      cfg_step();
      if (resets != cfg_resets && cfg_in_reset && ar_count == address_start) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      if (++waited > 64) begin
        fail($sformatf("read of %h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    handshake = ar_cycle;
    wait_response(1'b0, resets, ok);
    data     = r_data;
    accepted = ok;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expect_value, input logic [31:0] mask);
    logic [31:0] data;
    bit          accepted;
    longint      handshake;
    axi_read(address, data, accepted, handshake);
    if (!accepted)
      return;
    if (((data ^ expect_value) & mask) != 0)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expect_value, mask));
    if (address == REG_IRQ_STATUS && sent_state != 2 && handshake >= sent_since + 2 && data[4] != sent_state[0])
      fail($sformatf("IRQ_STATUS packet sent bit %0d, expected %0d", data[4], sent_state));
  endtask

  // ---- set against clear sweeps ---------------------------------------------

  int sweep_offset [$];
  int sweep_result [$];
  int irq_switch     = 999;
  int counter_switch = 999;

  task automatic wait_trailer();
    int waited = 0;
    while (!(m_pkt_tvalid && m_pkt_tlast && !m_pkt_tready)) begin
      cfg_step();
      if (++waited > 4000) begin
        fail("no trailer beat to hold");
        return;
      end
    end
  endtask

  // The trailer of a held packet is let go so that it transfers at the edge
  // that lies the given offset after the handshake of the command write.
  task automatic sweep_step(input logic [11:0] address, input logic [31:0] data, input int offset,
                            input logic [11:0] readback, input int bit_index);
    bit          accepted;
    longint      handshake;
    longint      start;
    logic [31:0] value;
    wait_trailer();
    repeat (2)
      cfg_step();
    start = cycle - 1;
    if (write_latency < 0)
      fail("write latency unknown before a sweep");
    release_edge = start + write_latency + offset;
    axi_write(address, data, 4'hF, 0, accepted, handshake);
    if (handshake != start + write_latency)
      fail($sformatf("write handshake at %0d, predicted %0d", handshake, start + write_latency));
    repeat (8)
      cfg_step();
    axi_read(readback, value, accepted, handshake);
    sweep_offset.push_back(offset);
    sweep_result.push_back(int'(value[bit_index] != 0));
    $display("INFO sweep of %h at offset %0d reads %0d", address, offset, value[bit_index]);
  endtask

  function automatic int sweep_verdict(input string name);
    int switch_at;
    switch_at = 999;
    foreach (sweep_offset[i]) begin
      if (sweep_result[i] && switch_at == 999)
        switch_at = sweep_offset[i];
      if (!sweep_result[i] && switch_at != 999)
        fail($sformatf("%s sweep not monotonic at offset %0d", name, sweep_offset[i]));
    end
    if (switch_at == 999 || switch_at == sweep_offset[0])
      fail($sformatf("%s sweep never changes outcome", name));
    $display("INFO %s changes outcome at offset %0d", name, switch_at);
    sweep_offset.delete();
    sweep_result.delete();
    return switch_at;
  endfunction

  // ---- resets during a command transfer -------------------------------------

  task automatic command_reset(input int domain, input logic [31:0] command, input int offset, input int segment);
    bit          accepted;
    longint      handshake;
    longint      start;
    logic [31:0] value_before;
    logic [31:0] value_after;
    bit          taken;
    axi_read(REG_DETECTIONS_IN, value_before, accepted, handshake);
    cfg_step();
    start = cycle - 1;
    fork
      begin
        wait_edge(start + write_latency + offset);
        #(0.2);
        if (domain == 0)
          core_reset(CORE_RESET_NS, 0, segment);
        else
          cfg_reset(CFG_RESET_NS);
      end
    join_none
    axi_write(REG_CONTROL, command, 4'hF, 0, accepted, handshake);
    taken = last_write_handshake > start;
    wait_cfg_cycle(start + write_latency + offset + 40);
    axi_read(REG_DETECTIONS_IN, value_after, accepted, handshake);
    $display("INFO %s reset at offset %0d: command %0s, DETECTIONS_IN %0d then %0d", domain ? "register file" : "core",
             offset, taken ? "accepted" : "not accepted", value_before, value_after);
    if (!accepted)
      fail("read after a reset during a command not accepted");
    else if (domain == 1 && value_after != (taken ? 32'd0 : value_before))
      fail($sformatf("DETECTIONS_IN %0d after a register file reset at offset %0d, clear %0s",
                     value_after, offset, taken ? "accepted" : "not accepted"));
    else if (domain == 0 && value_after != 0)
      fail($sformatf("DETECTIONS_IN %0d after a core reset", value_after));
    if (domain == 0) begin
      axi_read(REG_STATUS, value_after, accepted, handshake);
      if (value_after[2] || !value_after[0])
        fail($sformatf("STATUS %h after a core reset during a flush", value_after));
    end
  endtask

  // ---- accesses withdrawn at a register file reset --------------------------

  // The access is presented, its valid signals are seen at the next cfg_clk
  // edge, and cfg_rst_n falls after that edge, while the ready that answers
  // them is up. The handshake edge then finds the valid signals low, so no
  // transfer, effect or response may follow. The phase is given in
  // thousandths of a cfg_clk cycle, so that it holds at every clock period.
  task automatic withdrawn_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int phase);
    int write_start;
    int data_start;
    int read_start;
    int response_start;
    int read_data_start;
    bit ready;
    write_start     = aw_count;
    data_start      = w_count;
    read_start      = ar_count;
    response_start  = b_count;
    read_data_start = r_count;
    s_axil_awaddr   = address;
    s_axil_araddr   = address;
    s_axil_wdata    = data;
    s_axil_wstrb    = 4'hF;
    s_axil_awvalid  = write;
    s_axil_wvalid   = write;
    s_axil_arvalid  = !write;
    @(posedge cfg_clk);
    #(2.0 * period_ns * phase / 1000.0);
    ready = write ? s_axil_awready && s_axil_wready : s_axil_arready;
    if (!ready)
      fail($sformatf("no ready for the access to %h when cfg_rst_n fell", address));
    cfg_reset(CFG_RESET_NS);
    repeat (12) begin
      cfg_step();
      if (s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("%s after the access to %h was withdrawn at a register file reset",
                       s_axil_bvalid ? "BVALID" : "RVALID", address));
    end
    if (aw_count != write_start || w_count != data_start || ar_count != read_start)
      fail($sformatf("access to %h taken after it was withdrawn", address));
    if (b_count != response_start || r_count != read_data_start)
      fail($sformatf("response to the access to %h taken after it was withdrawn", address));
    $display("INFO %0s of %h withdrawn at a register file reset %0d/1000 of a cycle after its valid signals were seen",
             write ? "write" : "read", address, phase);
  endtask

  // ---- special sequences ----------------------------------------------------

  // A register file reset at its minimum length, with an access presented
  // once the reset has acted; it must be accepted in the first cycles after
  // release. Presented any earlier, it may be taken before the reset acts.
  task automatic reset_access(input logic [11:0] address, input logic [31:0] expect_value, input bit write);
    int          waited;
    int          start_count;
    bit          ok;
    cfg_reset(CFG_RESET_NS);
    repeat (3)
      cfg_step();
    start_count = write ? aw_count : ar_count;
    s_axil_awaddr  = address;
    s_axil_araddr  = address;
    s_axil_wdata   = expect_value;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = write;
    s_axil_wvalid  = write;
    s_axil_arvalid = !write;
    waited = 0;
    while ((write ? aw_count : ar_count) == start_count) begin
      cfg_step();
      if (++waited > 32) begin
        fail("no access accepted after a register file reset");
        break;
      end
    end
    // An idle register file sees the request at the third cfg_clk edge after
    // release and takes it at the fourth, and its ready may come two cycles
    // later than that.
    $display("INFO access after a register file reset accepted %0d core edges after release",
             (write ? aw_cycle : ar_cycle) - cfg_release);
    if ((write ? aw_cycle : ar_cycle) <= cfg_release + 2)
      fail("access accepted in a register file reset");
    else if ((write ? aw_cycle : ar_cycle) > cfg_release + 10)
      fail($sformatf("access presented through a register file reset accepted %0d core edges after release",
                     (write ? aw_cycle : ar_cycle) - cfg_release));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_arvalid = 1'b0;
    if (write)
      wrote(address, expect_value, 4'hF, aw_cycle);
    wait_response(write, cfg_resets, ok);
    if (!write && r_data !== expect_value)
      fail($sformatf("register %h reads %h after a register file reset, expected %h", address, r_data, expect_value));
  endtask

  // A time-base reset at its minimum length, and a frame_sync edge in the
  // first tb_clk cycle after the reset ends, which the next packet's frame
  // count must show.
  task automatic reset_frame();
    tb_reset(TB_RESET_NS);
    @(posedge tb_rst_n);
    repeat (2)
      @(posedge tb_clk);
    #1.0;
    frame_sync = 1'b1;
    repeat (2)
      @(posedge tb_clk);
    #1.0;
    frame_sync = 1'b0;
  endtask

  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] data,
                                   input logic [31:0] value_before, input logic [31:0] value_after);
    int  write_start;
    int  read_start;
    int  response_start;
    int  data_start;
    int  waited;
    write_start    = aw_count;
    read_start     = ar_count;
    response_start = b_count;
    data_start     = r_count;
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_araddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (aw_count == write_start || ar_count == read_start) begin
      cfg_step();
      if (aw_count != write_start) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end
      if (ar_count != read_start)
        s_axil_arvalid = 1'b0;
      if (++waited > 64) begin
        fail("same-cycle access not accepted");
        return;
      end
    end
    wrote(address, data, 4'hF, aw_cycle);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    while (b_count == response_start || r_count == data_start) begin
      cfg_step();
      if (b_count != response_start)
        s_axil_bready = 1'b0;
      if (r_count != data_start)
        s_axil_rready = 1'b0;
      if (++waited > 64) begin
        fail("same-cycle access got no response");
        return;
      end
    end
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (aw_cycle != ar_cycle)
      $display("INFO read and write of %h accepted at %0d and %0d", address, ar_cycle, aw_cycle);
    if (r_data != (ar_cycle <= aw_cycle ? value_before : value_after))
      fail($sformatf("read of %h with a write in the same cycle returned %h, expected %h",
                     address, r_data, ar_cycle <= aw_cycle ? value_before : value_after));
  endtask

  task automatic run_ops();
    bit     accepted;
    longint handshake;
    cfg_step();
    foreach (ops[i]) begin
      wait_cfg_cycle(ops[i].cycle);
      response_delay = i % 3;
      case (ops[i].kind)
        "W": axi_write(ops[i].a[11:0], ops[i].b, ops[i].c[3:0], 0, accepted, handshake);
        "R": check_read(ops[i].a[11:0], ops[i].b, ops[i].c);
        "K": begin
          case (ops[i].a)
            1: sweep_step(REG_IRQ_STATUS, 32'h10, int'(signed'(ops[i].b)), REG_IRQ_STATUS, 4);
            2: begin
              // The clear acts at the first clk edge after the handshake, and
              // a trailer sent at the handshake edge sets the bit at that edge.
              irq_switch = sweep_verdict("interrupt set against clear");
              if (irq_switch != 0)
                fail($sformatf("a trailer %0d cycles from the clear handshake wins over it", irq_switch));
            end
            3: sweep_step(REG_CONTROL, 32'h2, int'(signed'(ops[i].b)), REG_PACKETS, 0);
            4: begin
              counter_switch = sweep_verdict("counter increment against clear");
              if (counter_switch < irq_switch)
                fail("a counter increment wins over a clear where an interrupt set loses to one");
            end
            5: command_reset(1, 32'h2, int'(signed'(ops[i].b)), 0);
            6: command_reset(0, 32'h1, int'(signed'(ops[i].b)), int'(ops[i].c));
            7: begin
              r7_segment = int'(ops[i].b);
              r7_armed   = 1'b1;
            end
            8: same_cycle_access(ops[i].b[11:0], ops[i].c, ops[i].d, ops[i].c);
            9: axi_write(ops[i].b[11:0], ops[i].c, 4'hF, int'(signed'(ops[i].d)), accepted, handshake);
            10: reset_access(ops[i].b[11:0], ops[i].c, ops[i].d[0]);
            11: reset_frame();
            12: withdrawn_access(1'b1, ops[i].b[11:0], ops[i].c, int'(ops[i].d));
            13: withdrawn_access(1'b0, ops[i].b[11:0], ops[i].c, int'(ops[i].d));
            default: fail("unknown special sequence");
          endcase
        end
        default: fail("unknown register operation");
      endcase
    end
    ops_done = 1'b1;
  endtask

  // ===========================================================================
  // Register port monitor and interrupt
  // ===========================================================================

  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata;

  always @(posedge cfg_clk) begin
    if (checks_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
        fail("register port output unknown");
      if (cfg_in_reset && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail("register port active in register file reset");
      if (cfg_in_reset && irq)
        fail("irq high in register file reset");
      if (s_axil_awready !== s_axil_wready)
        fail("AWREADY and WREADY differ");
      // A ready that answers valid signals withdrawn by the master's reset
      // still rises, and no transfer is taken.
      if (cfg_rst_n && s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
        fail("AWREADY high without both AWVALID and WVALID");
      if (s_axil_bvalid && s_axil_bresp !== 2'b00)
        fail("BRESP not OKAY");
      if (s_axil_rvalid && s_axil_rresp !== 2'b00)
        fail("RRESP not OKAY");
      if (!cfg_in_reset && cfg_high_edges > 3) begin
        if (last_bvalid && !last_bready && !s_axil_bvalid)
          fail("BVALID fell before BREADY");
        if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata !== last_rdata))
          fail("RVALID or RDATA changed before RREADY");
        if (s_axil_bvalid && outstanding_writes == 0)
          fail("BVALID without a write");
        if (s_axil_rvalid && outstanding_reads == 0)
          fail("RVALID without a read");
      end
      if (cycle - enable_changed > 6 && !cfg_in_reset && cfg_high_edges > 3) begin
        if (enable_mirror == 0 && irq)
          fail("irq high with IRQ_ENABLE clear");
        if (enable_mirror == 5'h10 && sent_state != 2 && cycle >= sent_since + 3 && irq != sent_state[0])
          fail($sformatf("irq %b, expected %0d from the packet sent bit", irq, sent_state));
      end
    end

    if (s_axil_awvalid && cfg_rst_n && s_axil_awready) begin
      aw_count <= aw_count + 1;
      aw_cycle <= cycle;
      outstanding_writes++;
    end
    if (s_axil_wvalid && cfg_rst_n && s_axil_wready) begin
      w_count <= w_count + 1;
      w_cycle <= cycle;
    end
    if (s_axil_arvalid && cfg_rst_n && s_axil_arready) begin
      ar_count <= ar_count + 1;
      ar_cycle <= cycle;
      outstanding_reads++;
    end
    if (s_axil_bvalid && s_axil_bready) begin
      b_count <= b_count + 1;
      if (outstanding_writes > 0)
        outstanding_writes--;
    end
    if (s_axil_rvalid && s_axil_rready) begin
      r_count <= r_count + 1;
      r_data  <= s_axil_rdata;
      if (outstanding_reads > 0)
        outstanding_reads--;
    end
    if (cfg_in_reset) begin
      outstanding_writes = 0;
      outstanding_reads  = 0;
    end
    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rdata  = s_axil_rdata;
  end

  // IRQ_STATUS and IRQ_ENABLE live through a core reset and return to zero at
  // a register file reset. A trailer sent while one acts leaves the bit unknown.
  bit cfg_reset_seen = 1'b0;
  bit sent_unknown   = 1'b0;

  always @(posedge clk) begin
    if (m_pkt_tvalid && m_pkt_tready && m_pkt_tlast && !core_in_reset) begin
      sent_event = cycle;
      sent_state = 1;
      sent_since = cycle + 2;
      if (cfg_reset_seen)
        sent_unknown = 1'b1;
    end
    if (!cfg_rst_n || cfg_in_reset) begin
      cfg_reset_seen = 1'b1;
      sent_state     = 2;
      enable_mirror  = '0;
      enable_changed = cycle;
    end else if (cfg_reset_seen && cfg_high_edges > 3) begin
      cfg_reset_seen = 1'b0;
      sent_state     = sent_unknown || sent_event >= cycle - 8 ? 2 : 0;
      sent_since     = cycle;
      sent_unknown   = 1'b0;
    end
  end

  // ===========================================================================
  // Run control
  // ===========================================================================

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    path = {case_folder(), test_name, ".txt"};
    load_case(path);
    $display("INFO run %s from %s: %0d expected packets, %0d register operations", test_name, path,
             exp_count.size(), ops.size());
    dma_random = 32'h1234_5678 ^ seed;

    fork
      begin
        #(CORE_RESET_NS * 1.0);
        rst_n = 1'b1;
      end
      begin
        #(CFG_RESET_NS * 1.0);
        cfg_rst_n = 1'b1;
      end
      begin
        #(TB_RESET_NS * 1.0);
        tb_rst_n = 1'b1;
      end
      run_resets();
      run_ops();
      frame_driver();
      r7_driver();
    join_none

    forever begin
      @(posedge clk);
      #0.1;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d of %0d expected packets, operations %s, engines %s",
                       exp_pointer, exp_count.size(), ops_done ? "done" : "pending",
                       lanes_empty() ? "done" : "pending"));
        break;
      end
      if (ops_done && resets_done && cycle >= end_cycle && lanes_empty()
          && exp_pointer >= exp_count.size() && beat_index == 0 && !m_pkt_tvalid)
        break;
    end

    repeat (20) @(posedge clk);
    if (m_pkt_tvalid || beat_index != 0)
      fail("packet traffic after the last expected packet");

    if (rate_merged > 0) begin
      if (rate_last <= rate_first)
        fail("no detection traffic to measure the merge rate");
      else begin
        $display("FIGURE %s %0.2f", rate_figure, 100.0 * rate_merged / (rate_last - rate_first));
        if (rate_last - rate_first > rate_merged)
          fail($sformatf("%0d detections left the merge in %0d cycles", rate_merged, rate_last - rate_first));
      end
    end
    if (latency_tiles.size() > 0) begin
      if (latency_done.size() != latency_tiles.size())
        fail($sformatf("latency measured for %0d of %0d tiles", latency_done.size(), latency_tiles.size()));
      else begin
        $display("FIGURE tile_latency_cycles %0d", latency_max);
        if (latency_max > 16)
          fail("tile latency above 16 cycles");
      end
    end
    foreach (span_name[i]) begin
      if (span_start[i] < 0 || span_end[i] < 0) begin
        fail($sformatf("%s: packets %0d to %0d not seen", span_name[i], span_first[i], span_last[i]));
      end else begin
        $display("FIGURE %s %0d", span_name[i], span_end[i] - span_start[i]);
        if (span_end[i] - span_start[i] > span_limit[i])
          fail($sformatf("%s: beat 1 of packet %0d to beat 30 of packet %0d took %0d cycles for %0d detections",
                         span_name[i], span_first[i], span_last[i], span_end[i] - span_start[i], span_limit[i]));
      end
    end

    $display("INFO %0d packets checked in %0d cycles", packets_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
