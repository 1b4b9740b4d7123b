// Clock gate wrapper around the kit's latch-based gate with scan enable.
module lory_clock_gate (
  input  logic clk,
  // The enables are marked as data for the bench's simulator. Without the mark it moved the
  // registers that feed an enable ahead of the other registers of the same edge, and registers
  // behind other gates then read their new values.
  input  logic enable /*verilator no_clocker*/,
  input  logic test_enable /*verilator no_clocker*/,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
