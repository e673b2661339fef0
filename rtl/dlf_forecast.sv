// =============================================================================
// dlf_forecast.sv    Ranking of the leaves' fetches for the bank read ports
// =============================================================================

module dlf_forecast #(
  parameter int FAN_IN = 16,
  parameter int KEY    = 21
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [FAN_IN-1:0][KEY-1:0]    forecast,
  output logic [FAN_IN-1:0][FAN_IN-1:0] ahead
);

  // ahead[i][j] is set when leaf i ranks before leaf j: a lower forecast, or
  // an equal one and a lower index. The order is total, so among any set of
  // leaves exactly one ranks before all others. Each pair is compared once
  // for all four banks, and the result is registered, which keeps the
  // comparators off the path from the leaves' next requests to the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead <= '0;
    end else begin
      for (int i = 0; i < FAN_IN; i++) begin
        ahead[i][i] <= 1'b0;
        for (int j = i + 1; j < FAN_IN; j++) begin
          ahead[i][j] <= forecast[i] <= forecast[j];
          ahead[j][i] <= forecast[i] >  forecast[j];
        end
      end
    end
  end

endmodule
