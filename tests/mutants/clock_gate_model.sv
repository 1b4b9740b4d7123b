// Clock gate as the proofs see it, always open.
module lory_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  input  logic test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic gated_clk
);

  // The proofs step every register in every cycle, so a gated register is taken as free-running.
  // The bench's gate checks show that no gated register misses a change of its next value.
  assign gated_clk = clk;

endmodule
