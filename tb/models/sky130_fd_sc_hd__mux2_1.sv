// =============================================================================
// sky130_fd_sc_hd__mux2_1.sv    Behavioral model of the kit's two-input mux
// =============================================================================

module sky130_fd_sc_hd__mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
