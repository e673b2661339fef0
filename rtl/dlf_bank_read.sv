// =============================================================================
// dlf_bank_read.sv    Bank read port, arbiter and capture register
// =============================================================================

module dlf_bank_read #(
  parameter int FAN_IN = 16,
  parameter int DEPTH  = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // leaves
  input  logic [FAN_IN-1:0]            request_next,
  input  logic [FAN_IN-1:0][DEPTH-1:0] fill_at_most,
  output logic [FAN_IN-1:0]            grant,
  input  logic [FAN_IN-1:0][8:0]       address,
  output logic [FAN_IN-1:0]            busy,
  output logic [FAN_IN-1:0]            owner,
  output logic                         forwarded,
  output logic [63:0]                  capture,

  // write of the bank's lane
  input  logic                         write_request,
  input  logic [63:0]                  write_data,

  // read port of both macros
  output logic                         read_enable,
  output logic [8:0]                   read_address,
  input  logic [63:0]                  read_word
);

  logic [DEPTH-1:0]  level_taken;
  logic [FAN_IN-1:0] neediest;
  logic [FAN_IN-1:0] request;
  logic [FAN_IN-1:0] priority_mask;
  logic [FAN_IN-1:0] masked;
  logic [FAN_IN-1:0] masked_prefix;
  logic [FAN_IN-1:0] request_prefix;
  logic              masked_any;
  logic [FAN_IN-1:0] sampled;
  logic [8:0]        selected;

  // ---------------------------------------------------------------------------
  // Neediest requests
  // ---------------------------------------------------------------------------

  // Only the requests of the leaves that will hold the fewest entries take
  // part in the next arbitration. They are chosen here from the leaves' next
  // state and registered, which keeps the ranking off the path from the
  // grant to the macro address.
  always_comb begin
    level_taken = '0;
    for (int leaf = 0; leaf < FAN_IN; leaf++) begin
      level_taken = level_taken | (fill_at_most[leaf] & {DEPTH{request_next[leaf]}});
    end
    for (int leaf = 0; leaf < FAN_IN; leaf++) begin
      neediest[leaf] = request_next[leaf] & &(fill_at_most[leaf] | ~level_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= neediest;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  // Prefix ORs of the requests, in log depth. The leaf after the winner
  // gets the highest priority in the next cycle, so leaves tied on the
  // fewest entries take the port in turn.
  always_comb begin
    masked       = request & priority_mask;
    masked_prefix  = masked;
    request_prefix = request;
    for (int step = 1; step < FAN_IN; step = step * 2) begin
      for (int leaf = FAN_IN - 1; leaf >= step; leaf--) begin
        masked_prefix[leaf]  = masked_prefix[leaf] | masked_prefix[leaf-step];
        request_prefix[leaf] = request_prefix[leaf] | request_prefix[leaf-step];
      end
    end
    masked_any = masked_prefix[FAN_IN-1];
    if (masked_any) begin
      grant = masked_prefix & ~(masked_prefix << 1);
    end else begin
      grant = request_prefix & ~(request_prefix << 1);
    end
  end

  // priority after the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (masked_any) begin
      priority_mask <= masked_prefix << 1;
    end else if (|request) begin
      priority_mask <= request_prefix << 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  // The address goes to the macros in the cycle of the grant, because the
  // macros register it themselves. This keeps the round trip at four cycles.
  always_comb begin
    selected = '0;
    for (int leaf = 0; leaf < FAN_IN; leaf++) begin
      selected = selected | (address[leaf] & {9{grant[leaf]}});
    end
  end

  // macro read port
  assign read_enable  = |grant;
  assign read_address = selected;
  assign busy         = sampled;

  // reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '0;
      owner   <= '0;
    end else begin
      sampled <= grant;
      owner   <= sampled;
    end
  end

  // Read data leaves the macros after the falling edge, so the capture
  // register has half a cycle. In a cycle without read data it takes the
  // detection that the lane writes, for a leaf that waits for exactly it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarded <= 1'b0;
    end else begin
      forwarded <= write_request & ~|sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (|sampled) begin
      capture <= read_word;
    end else if (write_request) begin
      capture <= write_data;
    end
  end

endmodule
