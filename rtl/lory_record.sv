// Angle record output register with valid/ready and the drop rule.
module lory_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_load,
  input  logic [63:0] record_value,
  input  logic        aoa_ready,
  output logic        aoa_valid,
  output logic [63:0] aoa_record,
  output logic        record_produced,
  output logic        record_dropped,
  output logic        event_record_overrun,
  output logic [63:0] record
);

  logic accept;
  logic drop;
  logic record_clk;

  // aoa_ready acts on this register directly, so a record is never lost or repeated
  assign accept = !aoa_valid || aoa_ready;
  assign drop = record_load && !accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aoa_valid <= 1'b0;
      record_produced <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      if (record_load && accept) begin
        aoa_valid <= 1'b1;
      end else if (aoa_ready) begin
        aoa_valid <= 1'b0;
      end
      record_produced <= record_load;
      record_dropped <= drop;
    end
  end

  // RECORD REGISTER
  // Open during reset, so that a simulation that starts in reset still resets the register.
  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (record_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      aoa_record <= '0;
    end else if (record_load && accept) begin
      aoa_record <= record_value;
    end
  end

  // The searcher holds its record until the next search, long after these pulses
  assign event_record_overrun = record_dropped;
  assign record = record_value;

endmodule
