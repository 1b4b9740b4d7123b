// One correlator tap: weighted pre-sum and saturating I and Q accumulators.
module lory_tap (
  input  logic        clk,
  input  logic        accumulate_clk,      // gated, beat valid at the accumulate stage
  input  logic        rst_n,

  // PRE-SUM STAGE
  input  logic [15:0] sample_first,        // {I, Q} of sample p
  input  logic [15:0] sample_second,       // {I, Q} of sample p + 2
  input  logic [3:0]  weight_pair,         // {weight on sample p + 2, weight on sample p}

  // ACCUMULATE STAGE
  input  logic        load,                // first beat of the segment
  output logic [21:0] accumulator_i,
  output logic [21:0] accumulator_q,
  output logic        saturated
);

  localparam logic signed [21:0] MAXIMUM = 22'sh1FFFFF;
  localparam logic signed [21:0] MINIMUM = -22'sh200000;

  logic signed [9:0]  presum_i;
  logic signed [9:0]  presum_q;
  logic signed [9:0]  presum_i_next;
  logic signed [9:0]  presum_q_next;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic               overflow_i;
  logic               overflow_q;
  logic signed [21:0] accumulator_i_next;
  logic signed [21:0] accumulator_q_next;

  // Ternary weight {nonzero, negative}. Synthesis shares each negated sample among the taps of a
  // quarter, which came out smaller than an inversion and a carry in every tap.
  function automatic logic signed [9:0] weigh(input logic [1:0] weight, input logic [7:0] sample);
    logic signed [9:0] extended;
    extended = 10'($signed(sample));
    if (!weight[1]) begin
      weigh = '0;
    end else if (weight[0]) begin
      weigh = -extended;
    end else begin
      weigh = extended;
    end
  endfunction

  // PRE-SUM
  assign presum_i_next = weigh(weight_pair[1:0], sample_first[15:8]) + weigh(weight_pair[3:2], sample_second[15:8]);
  assign presum_q_next = weigh(weight_pair[1:0], sample_first[7:0]) + weigh(weight_pair[3:2], sample_second[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presum_i <= '0;
      presum_q <= '0;
    end else begin
      presum_i <= presum_i_next;
      presum_q <= presum_q_next;
    end
  end

  // ACCUMULATE WITH SATURATION
  assign sum_i = 23'($signed(accumulator_i)) + 23'(presum_i);
  assign sum_q = 23'($signed(accumulator_q)) + 23'(presum_q);
  assign overflow_i = sum_i[22] != sum_i[21];
  assign overflow_q = sum_q[22] != sum_q[21];

  always_comb begin
    if (load) begin
      accumulator_i_next = 22'(presum_i);
    end else if (overflow_i) begin
      accumulator_i_next = sum_i[22] ? MINIMUM : MAXIMUM;
    end else begin
      accumulator_i_next = sum_i[21:0];
    end
    if (load) begin
      accumulator_q_next = 22'(presum_q);
    end else if (overflow_q) begin
      accumulator_q_next = sum_q[22] ? MINIMUM : MAXIMUM;
    end else begin
      accumulator_q_next = sum_q[21:0];
    end
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
      saturated     <= 1'b0;
    end else begin
      accumulator_i <= accumulator_i_next;
      accumulator_q <= accumulator_q_next;
      saturated     <= !load && (saturated || overflow_i || overflow_q);
    end
  end

endmodule
