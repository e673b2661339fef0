// =============================================================================
// dlf_reset_sync.sv    Reset synchronizer with test bypass
// =============================================================================

module dlf_reset_sync #(
  parameter bit ASYNC_ASSERT = 0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  if (ASYNC_ASSERT) begin : g_async_assert

    // Only the timestamp flag uses this form, so that it falls before a count
    // torn by the time-base reset reaches the core.
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        first_stage  <= 1'b0;
        second_stage <= 1'b0;
      end else begin
        first_stage  <= 1'b1;
        second_stage <= first_stage;
      end
    end

  end else begin : g_sync_assert

    always_ff @(posedge clk) begin
      first_stage  <= reset_in_n;
      second_stage <= first_stage;
    end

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
