// STS pulse history with a variable head delay, giving the weight pair of every tap depth.
module lory_sign_history #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // REGISTERED BEAT
  input  logic       beat_valid,
  input  logic       beat_start,
  input  logic [4:0] beat_head,           // seg_offset[5:1]
  input  logic [1:0] beat_sign,

  // WEIGHTS
  // Depth d: {weight on sample p + 2, weight on sample p}, each {nonzero, negative}.
  output logic [WINDOW_TAPS/2:0][3:0] weight_pair
);

  localparam int DEPTHS = WINDOW_TAPS / 2 + 1;
  localparam int HEAD_MAX = 31;
  localparam int LENGTH = HEAD_MAX + DEPTHS + 1;

  logic                   history_clk;
  logic [4:0]             head;            // h = floor(offset / 2) of the open segment
  logic [4:0]             head_next;
  logic [HEAD_MAX:0]      insert;          // one-hot position of the newest pulse
  logic [LENGTH-1:0][1:0] entry;           // entry i holds the pulse of age i - (HEAD_MAX - h)
  logic [LENGTH-1:0][1:0] entry_next;

  // HISTORY CLOCK
  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  // HEAD DELAY
  assign head_next = beat_start ? beat_head : head;

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_next;
    end
  end

  always_comb begin
    for (int i = 0; i <= HEAD_MAX; i++) begin
      insert[i] = (head_next == 5'(HEAD_MAX - i));
    end
  end

  // SHIFT AND INSERT
  // A clear at every seg_start beat gives the same weights as a clear at taken ones only,
  // because a dropped seg_start ends the accumulation until the next taken one.
  always_comb begin
    for (int i = 0; i < LENGTH; i++) begin
      if (i >= 2 && !beat_start) begin
        entry_next[i] = entry[i-2];
      end else begin
        entry_next[i] = 2'b00;
      end
      if (i <= HEAD_MAX && insert[i]) begin
        entry_next[i] = {1'b1, beat_sign[1]};
      end
      if (i >= 1 && i <= HEAD_MAX + 1 && insert[i-1]) begin
        entry_next[i] = {1'b1, beat_sign[0]};
      end
    end
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= entry_next;
    end
  end

  // PAIRS PER DEPTH
  always_comb begin
    for (int d = 0; d < DEPTHS; d++) begin
      weight_pair[d] = {entry[HEAD_MAX+d], entry[HEAD_MAX+d+1]};
    end
  end

endmodule
