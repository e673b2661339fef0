// =============================================================================
// dlf_timebase.sv    Time-base and frame counters with core crossing
// =============================================================================

module dlf_timebase (
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // time base
  input  logic        tb_clk,
  input  logic        tb_rst_n,
  input  logic        test_mode,
  input  logic        frame_sync,

  // core view
  output logic        timestamp_valid,
  output logic [15:0] frame_count,
  output logic [47:0] time_count,
  output logic        frame_event
);

  // ===========================================================================
  // Time-base domain
  // ===========================================================================

  logic        tb_reset_n;
  logic        frame_sync_sample;
  logic        frame_sync_previous;
  logic [47:0] time_binary;
  logic [15:0] frame_binary;
  logic [47:0] time_gray;
  logic [15:0] frame_gray;

  dlf_reset_sync u_tb_reset_sync (
    .clk         (tb_clk),
    .reset_in_n  (tb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (tb_reset_n)
  );

  // frame sync edge
  always_ff @(posedge tb_clk) begin
    frame_sync_sample   <= frame_sync;
    frame_sync_previous <= frame_sync_sample;
  end

  // binary counts
  always_ff @(posedge tb_clk) begin
    if (!tb_reset_n) begin
      time_binary  <= '0;
      frame_binary <= '0;
    end else begin
      time_binary <= time_binary + 48'd1;
      if (frame_sync_sample && !frame_sync_previous)
        frame_binary <= frame_binary + 16'd1;
    end
  end

  // Gray registers
  always_ff @(posedge tb_clk) begin
    if (!tb_reset_n) begin
      time_gray  <= '0;
      frame_gray <= '0;
    end else begin
      time_gray  <= time_binary ^ (time_binary >> 1);
      frame_gray <= frame_binary ^ (frame_binary >> 1);
    end
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================

  logic [47:0] time_gray_core;
  logic [15:0] frame_gray_core;
  logic [47:0] time_decoded;
  logic [15:0] frame_decoded;
  logic        time_base_up_n;
  logic [2:0]  settle_count;
  logic        settled;

  dlf_sync #(.WIDTH(48)) u_time_sync (
    .clk (clk),
    .d   (time_gray),
    .q   (time_gray_core)
  );

  dlf_sync #(.WIDTH(16)) u_frame_sync (
    .clk (clk),
    .d   (frame_gray),
    .q   (frame_gray_core)
  );

  // Gray to binary, parallel prefix
  always_comb begin
    time_decoded  = time_gray_core;
    time_decoded  = time_decoded ^ (time_decoded >> 1);
    time_decoded  = time_decoded ^ (time_decoded >> 2);
    time_decoded  = time_decoded ^ (time_decoded >> 4);
    time_decoded  = time_decoded ^ (time_decoded >> 8);
    time_decoded  = time_decoded ^ (time_decoded >> 16);
    time_decoded  = time_decoded ^ (time_decoded >> 32);
    frame_decoded = frame_gray_core;
    frame_decoded = frame_decoded ^ (frame_decoded >> 1);
    frame_decoded = frame_decoded ^ (frame_decoded >> 2);
    frame_decoded = frame_decoded ^ (frame_decoded >> 4);
    frame_decoded = frame_decoded ^ (frame_decoded >> 8);
  end

  // timestamp flag
  dlf_reset_sync u_flag_reset_sync (
    .clk         (clk),
    .reset_in_n  (tb_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (time_base_up_n)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !time_base_up_n) begin
      settle_count <= '0;
      settled      <= 1'b0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
      settled      <= settle_count == 3'd7;
    end
  end

  // The flag falls two clk edges after tb_rst_n, so before a count that the
  // time-base reset tears at its third tb_clk edge reaches the core.
  assign timestamp_valid = settled & time_base_up_n;

  // counts and frame event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count  <= '0;
      frame_count <= '0;
      frame_event <= 1'b0;
    end else begin
      time_count  <= time_decoded;
      frame_count <= frame_decoded;
      frame_event <= timestamp_valid && frame_decoded != frame_count;
    end
  end

endmodule
