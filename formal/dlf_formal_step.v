// =============================================================================
// dlf_formal_step.v    One-bit register on the solver's step
// =============================================================================

// The SystemVerilog reader has neither a global clock nor parameters on a
// module read before it, so the miter uses arrays of this one-bit register
// read by the Verilog reader in formal mode.
module dlf_formal_step (
  input  next,
  output value
);

  reg state = 1'b0;

  always @($global_clock)
    state <= next;

  assign value = state;

endmodule
