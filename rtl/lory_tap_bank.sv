// Bank of correlator taps with per-quarter sample copies and a pipelined read port.
module lory_tap_bank #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // BEATS AND WEIGHTS
  input  logic [63:0]                 beat_data,       // pin register stage
  input  logic [WINDOW_TAPS/2:0][3:0] weight_pair,     // pre-sum stage
  input  logic                        segment_beat,    // pre-sum stage, beat of a taken segment
  input  logic                        segment_first,   // pre-sum stage, its first beat

  // READ PORT
  input  logic                        read_request,
  input  logic [5:0]                  read_tap,        // physical tap 0 to WINDOW_TAPS
  output logic [21:0]                 read_value_i,    // two cycles after the request
  output logic [21:0]                 read_value_q,
  output logic                        read_saturated
);

  localparam int TAPS = WINDOW_TAPS + 1;
  localparam int QUARTERS = 4;

  logic [QUARTERS-1:0][63:0] sample_copy;
  logic [QUARTERS-1:0]       accumulate_enable;
  logic [QUARTERS-1:0]       load;
  logic [QUARTERS-1:0]       accumulate_clk;
  logic                      read_stage;         // second read cycle
  logic                      read_clk;
  logic [TAPS-1:0][21:0]     accumulator_i;
  logic [TAPS-1:0][21:0]     accumulator_q;
  logic [TAPS-1:0]           saturated;
  logic [TAPS-1:0]           quarter_hit;
  logic [QUARTERS-1:0][44:0] quarter_select;
  logic [QUARTERS-1:0][44:0] quarter_value;
  logic [1:0]                quarter;
  logic [1:0]                quarter_next;
  logic [44:0]               bank_value;

  function automatic int quarter_of(input int tap);
    quarter_of = tap * QUARTERS / TAPS;
  endfunction

  // SAMPLE COPIES AND ACCUMULATE CONTROL
  // The quarters get equal copies to share out the fanout of the pin registers, so synthesis
  // must keep them apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_copy       <= '0;
      accumulate_enable <= '0;
      load              <= '0;
      read_stage        <= 1'b0;
    end else begin
      for (int q = 0; q < QUARTERS; q++) begin
        sample_copy[q]       <= beat_data;
        accumulate_enable[q] <= segment_beat;
        load[q]              <= segment_first;
      end
      read_stage <= read_request;
    end
  end

  // BANK CLOCKS
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    lory_clock_gate u_gate (
      .clk         (clk),
      .enable      (accumulate_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (accumulate_clk[q])
    );
  end

  lory_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_request || read_stage),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // TAPS
  // Tap j takes samples j mod 2 and j mod 2 + 2 with the weight pair of depth j / 2.
  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    localparam int Q = quarter_of(j);
    localparam int P = j % 2;

    lory_tap u_tap (
      .clk            (clk),
      .accumulate_clk (accumulate_clk[Q]),
      .rst_n          (rst_n),
      .sample_first   (sample_copy[Q][16*P+15:16*P]),
      .sample_second  (sample_copy[Q][16*P+47:16*P+32]),
      .weight_pair    (weight_pair[j/2]),
      .load           (load[Q]),
      .accumulator_i  (accumulator_i[j]),
      .accumulator_q  (accumulator_q[j]),
      .saturated      (saturated[j])
    );
  end

  // READ MUX, QUARTER STAGE
  always_comb begin
    quarter_select = '0;
    quarter_next   = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (read_tap == 6'(j)) begin
        quarter_hit[j] = 1'b1;
      end else begin
        quarter_hit[j] = 1'b0;
      end
    end
    for (int q = 0; q < QUARTERS; q++) begin
      for (int j = 0; j < TAPS; j++) begin
        if (quarter_of(j) == q) begin
          quarter_select[q] = quarter_select[q] | ({45{quarter_hit[j]}} & {saturated[j], accumulator_i[j], accumulator_q[j]});
          quarter_next = quarter_next | ({2{quarter_hit[j]}} & 2'(q));
        end
      end
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_value <= '0;
      quarter       <= '0;
    end else begin
      quarter_value <= quarter_select;
      quarter       <= quarter_next;
    end
  end

  // READ MUX, BANK STAGE
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_value <= '0;
    end else begin
      bank_value <= quarter_value[quarter];
    end
  end

  assign read_saturated = bank_value[44];
  assign read_value_i   = bank_value[43:22];
  assign read_value_q   = bank_value[21:0];

endmodule
