// Pin registers for beats, STS signs and segment markers.
module lory_input_stage (
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        rx_valid,
  input  logic [63:0] rx_data,
  input  logic [1:0]  sts_sign,
  input  logic        seg_start,
  input  logic        seg_end,
  input  logic [2:0]  seg_antenna,
  input  logic [5:0]  seg_offset,

  // REGISTERED BEAT
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_sign,
  output logic        beat_start,
  output logic        beat_end,
  output logic [2:0]  beat_antenna,
  output logic [5:0]  beat_offset
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      beat_data    <= '0;
      beat_sign    <= '0;
      beat_start   <= 1'b0;
      beat_end     <= 1'b0;
      beat_antenna <= '0;
      beat_offset  <= '0;
    end else begin
      beat_valid   <= rx_valid;
      beat_data    <= rx_data;
      beat_sign    <= sts_sign;
      beat_start   <= seg_start;
      beat_end     <= seg_end;
      beat_antenna <= seg_antenna;
      beat_offset  <= seg_offset;
    end
  end

endmodule
