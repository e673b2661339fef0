// =============================================================================
// dlf_bank_write.sv    Bank write port at the macros' write edge
// =============================================================================

module dlf_bank_write (
  input  logic        clk,
  input  logic        rst_n,

  // from the ingest lane
  input  logic        write_request,
  input  logic [8:0]  write_address_in,
  input  logic [63:0] write_data_in,

  // write port of both macros
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_low,
  output logic [31:0] write_high
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      write_address <= write_address_in;
      write_low     <= write_data_in[31:0];
      write_high    <= write_data_in[63:32];
    end
  end

endmodule
