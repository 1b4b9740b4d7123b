// Steering search over the 256 grid points, keeping the strongest beam.
module lory_steering (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         search_start,
  input  logic         post_abort,
  input  logic [107:0] phasor_i,
  input  logic [107:0] phasor_q,
  input  logic [3:0]   post_beam_shift,
  input  logic [2:0]   post_az_log2,
  input  logic         post_saturated,
  input  logic [7:0]   first_path_tap,
  input  logic         no_path,
  input  logic [2:0]   align_shift,
  output logic         steer_read_request,
  output logic [7:0]   steer_read_address,
  input  logic         steer_read_grant,
  input  logic [95:0]  steer_read_data,
  output logic         record_load,
  output logic [63:0]  record_value
);

  // READ ISSUE
  logic       issuing;
  logic [7:0] issue_index;
  logic [1:0] issue_wait;
  logic       issue_take;
  logic [2:0] grant_pipe;
  logic       word_arrives;

  // One read every third cycle at most, so that a word is used up before the next one lands
  assign steer_read_request = issuing && (issue_wait == 2'd0);
  assign steer_read_address = issue_index;
  assign issue_take = steer_read_request && steer_read_grant;
  assign word_arrives = grant_pipe[2];

  // Pipeline contents are dropped at a start or an abort, since the clock may have stopped with them inside
  logic flush;

  assign flush = post_abort || search_start;

  // COEFFICIENTS AND PHASOR PAIRS
  logic [95:0]        coefficients;
  logic [2:0]         pair_pipe;
  logic signed [17:0] x_a;
  logic signed [17:0] y_a;
  logic signed [17:0] x_b;
  logic signed [17:0] y_b;
  logic signed [7:0]  ci_a;
  logic signed [7:0]  cq_a;
  logic signed [7:0]  ci_b;
  logic signed [7:0]  cq_b;

  assign ci_a = coefficients[15:8];
  assign cq_a = coefficients[7:0];
  assign ci_b = coefficients[31:24];
  assign cq_b = coefficients[23:16];

  always_comb begin
    if (pair_pipe[0]) begin
      x_a = phasor_i[17:0];
      y_a = phasor_q[17:0];
      x_b = phasor_i[35:18];
      y_b = phasor_q[35:18];
    end else if (pair_pipe[1]) begin
      x_a = phasor_i[53:36];
      y_a = phasor_q[53:36];
      x_b = phasor_i[71:54];
      y_b = phasor_q[71:54];
    end else begin
      x_a = phasor_i[89:72];
      y_a = phasor_q[89:72];
      x_b = phasor_i[107:90];
      y_b = phasor_q[107:90];
    end
  end

  // COMPLEX PRODUCTS
  logic signed [26:0] real_a;
  logic signed [26:0] imag_a;
  logic signed [26:0] real_b;
  logic signed [26:0] imag_b;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  // BEAM SUMS
  logic signed [28:0] beam_i;
  logic signed [28:0] beam_q;
  logic        [14:0] rounding;                   // half of the last kept bit, the sums' start
  logic               beam_done;

  // ROUND AND SATURATE
  logic signed [28:0] beam_i_shifted;
  logic signed [28:0] beam_q_shifted;
  logic signed [15:0] beam_i_word;
  logic signed [15:0] beam_q_word;
  logic               word_valid;

  function automatic logic signed [15:0] saturate(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sh7fff;
    end else if (value < -29'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign beam_i_shifted = beam_i >>> post_beam_shift;
  assign beam_q_shifted = beam_q >>> post_beam_shift;

  // SQUARE PARTIAL PRODUCTS
  logic               word_second;
  logic signed [15:0] square_input;
  logic signed [15:0] square_high;
  logic signed [16:0] square_cross;
  logic        [15:0] square_low;
  logic               square_first;
  logic               square_second;

  function automatic logic signed [15:0] high_square(input logic signed [7:0] high);
    return high * high;
  endfunction

  // Both factors are widened to the product's width first. The bench's simulator lost the sign of
  // the shorter form once this block had a clock gate of its own.
  function automatic logic signed [16:0] cross_product(input logic signed [7:0] high, input logic [7:0] low);
    logic signed [16:0] high_wide;
    logic signed [16:0] low_wide;
    high_wide = 17'(high);
    low_wide = {9'd0, low};
    return high_wide * low_wide;
  endfunction

  function automatic logic [15:0] low_square(input logic [7:0] low);
    return low * low;
  endfunction

  // One squarer serves I and then Q, since a grid point takes three cycles
  assign square_input = word_second ? beam_q_word : beam_i_word;

  // POWER AND PEAK
  logic        [31:0] square_sum;
  logic        [31:0] power;
  logic               power_valid;
  logic        [7:0]  result_index;
  logic        [31:0] best_power;
  logic        [7:0]  best_index;
  logic               finishing;
  logic               record_ready;
  logic        [7:0]  azimuth_mask;

  assign square_sum = ({{16{square_high[15]}}, square_high} << 16)
                    + ({{15{square_cross[16]}}, square_cross} << 9)
                    + {16'd0, square_low};
  assign azimuth_mask = ~(8'hff << post_az_log2);

  // SEARCH CLOCK
  // The clock runs during reset and while any stage holds work. After a flush the coefficient
  // word still shifts out for three cycles, which the flush delay covers.
  logic       search_clk;
  logic       search_active;
  logic [2:0] flush_delay;

  assign search_active = !rst_n || search_start || post_abort || issuing || (issue_wait != 2'd0)
                      || (|grant_pipe) || (|pair_pipe) || product_valid || beam_done || word_valid
                      || word_second || square_second || power_valid || finishing || record_ready
                      || (|flush_delay);

  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (search_active),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[1:0], flush};
    end
  end

  // The frame's shift is loaded before the finder starts and holds until the record, so its
  // rounding half is decoded once at the search start, off the path of the sums
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      rounding <= '0;
    end else if (search_start) begin
      rounding <= (post_beam_shift == 4'd0) ? 15'd0 : 15'd1 << (post_beam_shift - 4'd1);
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= '0;
      issue_wait <= '0;
      grant_pipe <= '0;
      coefficients <= '0;
      pair_pipe <= '0;
      real_a <= '0;
      imag_a <= '0;
      real_b <= '0;
      imag_b <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      beam_i <= '0;
      beam_q <= '0;
      beam_done <= 1'b0;
      beam_i_word <= '0;
      beam_q_word <= '0;
      word_valid <= 1'b0;
      word_second <= 1'b0;
      square_high <= '0;
      square_cross <= '0;
      square_low <= '0;
      square_first <= 1'b0;
      square_second <= 1'b0;
      power <= '0;
      power_valid <= 1'b0;
      result_index <= '0;
      best_power <= '0;
      best_index <= '0;
      finishing <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      record_ready <= 1'b0;

      // Issue
      if (post_abort) begin
        issuing <= 1'b0;
      end else if (search_start) begin
        issuing <= 1'b1;
        issue_index <= '0;
        issue_wait <= '0;
      end else if (issue_take) begin
        issue_index <= issue_index + 8'd1;
        issue_wait <= 2'd2;
        if (issue_index == 8'd255) begin
          issuing <= 1'b0;
        end
      end else if (issue_wait != 2'd0) begin
        issue_wait <= issue_wait - 2'd1;
      end
      grant_pipe <= flush ? 3'b000 : {grant_pipe[1:0], issue_take};

      // Coefficient word, shifted down one antenna pair a cycle
      pair_pipe <= flush ? 3'b000 : {pair_pipe[1:0], word_arrives};
      if (word_arrives) begin
        coefficients <= steer_read_data;
      end else begin
        coefficients <= {32'd0, coefficients[95:32]};
      end

      // Two complex multiplies a cycle
      product_valid <= !flush && (|pair_pipe);
      product_first <= pair_pipe[0];
      product_last <= pair_pipe[2];
      if (|pair_pipe) begin
        real_a <= ci_a * x_a - cq_a * y_a;
        imag_a <= ci_a * y_a + cq_a * x_a;
        real_b <= ci_b * x_b - cq_b * y_b;
        imag_b <= ci_b * y_b + cq_b * x_b;
      end

      // Accumulate over the three pairs
      beam_done <= !flush && product_valid && product_last;
      if (product_valid) begin
        beam_i <= (product_first ? 29'(rounding) : beam_i) + 29'(real_a) + 29'(real_b);
        beam_q <= (product_first ? 29'(rounding) : beam_q) + 29'(imag_a) + 29'(imag_b);
      end

      // Round and saturate
      word_valid <= !flush && beam_done;
      if (beam_done) begin
        beam_i_word <= saturate(beam_i_shifted);
        beam_q_word <= saturate(beam_q_shifted);
      end

      // Squares of I and Q in turn, in two stages
      word_second <= !flush && word_valid;
      square_first <= !flush && word_valid;
      square_second <= !flush && word_second;
      if (word_valid || word_second) begin
        square_high <= high_square(square_input[15:8]);
        square_cross <= cross_product(square_input[15:8], square_input[7:0]);
        square_low <= low_square(square_input[7:0]);
      end

      power_valid <= !flush && square_second;
      if (square_first) begin
        power <= square_sum;
      end else if (square_second) begin
        power <= power + square_sum;
      end

      // Strict peak in ascending grid order
      if (flush) begin
        result_index <= '0;
        best_power <= '0;
        best_index <= '0;
        finishing <= 1'b0;
      end else if (power_valid) begin
        result_index <= result_index + 8'd1;
        if (power > best_power) begin
          best_power <= power;
          best_index <= result_index;
        end
        finishing <= (result_index == 8'd255);
      end else begin
        finishing <= 1'b0;
      end

      if (finishing && !flush) begin
        record_ready <= 1'b1;
      end
    end
  end

  // RECORD
  // An abort in the last cycle still withholds the record
  assign record_load = record_ready && !post_abort;

  // The fields are held until the next search, well after the output register has taken them
  assign record_value = {3'b000, align_shift, post_saturated, no_path,
                         first_path_tap,
                         best_index >> post_az_log2,
                         best_index & azimuth_mask,
                         best_power};

endmodule
