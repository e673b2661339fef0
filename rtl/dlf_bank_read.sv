// =============================================================================
// dlf_bank_read.sv    Bank read port, arbiter and capture register
// =============================================================================

module dlf_bank_read #(
  parameter int FAN_IN = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // leaves
  input  logic [FAN_IN-1:0]             request_next,
  input  logic [FAN_IN-1:0][FAN_IN-1:0] ahead,
  output logic [FAN_IN-1:0]             grant,
  input  logic [FAN_IN-1:0][8:0]        address,
  output logic [FAN_IN-1:0]             busy,
  output logic [FAN_IN-1:0]             owner,
  output logic                          forwarded,
  output logic [63:0]                   capture,

  // write of the bank's lane
  input  logic                          write_request,
  input  logic [63:0]                   write_data,

  // read port of both macros
  output logic                          read_enable,
  output logic [8:0]                    read_address,
  input  logic [63:0]                   read_word
);

  logic [FAN_IN-1:0] winner;
  logic [FAN_IN-1:0] request;
  logic [FAN_IN-1:0] sampled;
  logic [8:0]        selected;

  // ---------------------------------------------------------------------------
  // Forecasting arbiter
  // ---------------------------------------------------------------------------

  // The port reads for the leaf whose fetches rank first (dlf_forecast): the
  // one whose last fetched detection has the lowest key, which the tree
  // drains first. It is chosen among the leaves that request the bank
  // in the next cycle and registered, which keeps the choice off the path
  // from the grant to the macro address.
  always_comb begin
    for (int leaf = 0; leaf < FAN_IN; leaf++) begin
      winner[leaf] = request_next[leaf] & &(ahead[leaf] | ~request_next | (FAN_IN'(1) << leaf));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= winner;
    end
  end

  assign grant = request;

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
