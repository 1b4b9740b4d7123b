// Reset synchronizer that asserts and releases on its own clock.
module lory_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_early_n,
  output logic rst_late_n
);

  logic first;
  logic second;
  logic third;

  // The synchronizer flops have no reset, so that assertion is synchronous as well.
  always_ff @(posedge clk) begin
    first  <= rst_n;
    second <= first;
    third  <= second;
  end

  // SCAN BYPASS
  assign rst_early_n = scan_mode ? rst_n : second;
  assign rst_late_n  = scan_mode ? rst_n : third;

  // RESET ORDER
  // The core reset may only start a cycle after the SRAM enables were blocked, so that no
  // access starts from address or data registers that are being cleared.
  assert property (@(posedge clk) disable iff (scan_mode) $fell(rst_late_n) |-> $past(!rst_early_n));

endmodule
