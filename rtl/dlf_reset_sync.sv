// =============================================================================
// dlf_reset_sync.sv    Reset synchronizer with test bypass
// =============================================================================

module dlf_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  // The bypass is a cell of its own, kept through synthesis, so that no gate
  // merges the raw reset into the logic behind it in functional mode.
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
