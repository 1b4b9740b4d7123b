// First-path finder: summed power over the six aligned windows, noise threshold, first tap.
module lory_first_path #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        finder_start,
  input  logic        post_abort,
  input  logic        post_parity,
  input  logic [17:0] post_shift,
  input  logic [7:0]  post_scale,
  input  logic [1:0]  post_noise_log2,
  input  logic [7:0]  post_floor,
  output logic        read_request,
  output logic [2:0]  read_antenna,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  input  logic        read_valid,
  output logic        finder_done,
  output logic [7:0]  first_path_tap,
  output logic        no_path,
  output logic [2:0]  align_shift,
  output logic        floor_rejected
);

  localparam int TAP_BITS = 6;
  localparam logic [TAP_BITS-1:0] LAST_TAP = TAP_BITS'(WINDOW_TAPS - 1);

  logic                setup;
  logic                searching;
  logic                issuing;
  logic [2:0]          issue_antenna;
  logic [TAP_BITS-1:0] issue_tap;
  logic [2:0]          grant_pipe;
  logic [2:0]          return_antenna;
  logic [TAP_BITS-1:0] noise_taps;

  assign noise_taps = TAP_BITS'(4'd1 << post_noise_log2);

  // Pipeline contents are dropped at a start or an abort, since the clock may have stopped with them inside
  logic flush;

  assign flush = post_abort || finder_start;

  // ALIGNMENT SHIFT
  logic [2:0] shift_max01;
  logic [2:0] shift_max23;
  logic [2:0] shift_max45;
  logic [2:0] shift_max03;
  logic [2:0] shift_max;

  assign shift_max01 = (post_shift[2:0] > post_shift[5:3]) ? post_shift[2:0] : post_shift[5:3];
  assign shift_max23 = (post_shift[8:6] > post_shift[11:9]) ? post_shift[8:6] : post_shift[11:9];
  assign shift_max45 = (post_shift[14:12] > post_shift[17:15]) ? post_shift[14:12] : post_shift[17:15];
  assign shift_max03 = (shift_max01 > shift_max23) ? shift_max01 : shift_max23;
  assign shift_max = (shift_max03 > shift_max45) ? shift_max03 : shift_max45;

  // READ ISSUE
  logic issue_take;

  assign read_request = issuing;
  assign read_antenna = issue_antenna;
  assign read_address = {post_parity, 7'(issue_tap)};
  assign issue_take = read_request && read_grant;

  // RETURN ALIGNMENT
  logic               word_arrives;
  logic [2:0]         word_shift;
  logic signed [15:0] word_i;
  logic signed [15:0] word_q;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;
  logic               aligned_valid;
  logic               aligned_first;
  logic               aligned_last;

  logic [2:0]         antenna_shift;

  assign word_arrives = grant_pipe[2] && read_valid && searching;

  always_comb begin
    case (return_antenna)
      3'd0:    antenna_shift = post_shift[2:0];
      3'd1:    antenna_shift = post_shift[5:3];
      3'd2:    antenna_shift = post_shift[8:6];
      3'd3:    antenna_shift = post_shift[11:9];
      3'd4:    antenna_shift = post_shift[14:12];
      default: antenna_shift = post_shift[17:15];
    endcase
  end

  assign word_shift = align_shift - antenna_shift;
  assign word_i = read_data[31:16];
  assign word_q = read_data[15:0];

  // SQUARE PARTIAL PRODUCTS
  logic signed [15:0] square_i_high;
  logic signed [16:0] square_i_cross;
  logic        [15:0] square_i_low;
  logic signed [15:0] square_q_high;
  logic signed [16:0] square_q_cross;
  logic        [15:0] square_q_low;
  logic               square_valid;
  logic               square_first;
  logic               square_last;

  function automatic logic signed [15:0] high_square(input logic signed [7:0] high);
    return high * high;
  endfunction

  // Both factors are widened to the product's width first, as in the search, whose shorter form
  // lost its sign in the bench's simulator.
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

  // WORD POWER
  logic        [31:0] word_power_sum;
  logic        [31:0] word_power;
  logic               word_power_valid;
  logic               word_power_first;
  logic               word_power_last;

  assign word_power_sum = ({{16{square_i_high[15]}}, square_i_high} << 16)
                        + ({{16{square_q_high[15]}}, square_q_high} << 16)
                        + ({{15{square_i_cross[16]}}, square_i_cross} << 9)
                        + ({{15{square_q_cross[16]}}, square_q_cross} << 9)
                        + {16'd0, square_i_low}
                        + {16'd0, square_q_low};

  // TAP POWER
  logic [33:0] tap_power;
  logic        tap_valid;

  // DECISION
  logic [TAP_BITS-1:0] compare_tap;
  logic [36:0]         noise;
  logic [44:0]         threshold;
  logic [44:0]         threshold_sum;
  logic                threshold_busy;
  logic [1:0]          threshold_step;
  logic [33:0]         best_power;
  logic [TAP_BITS-1:0] best_tap;
  logic                above_threshold;
  logic                above_floor;
  logic                new_best;
  logic                noise_tap;
  logic [33:0]         candidate_power;
  logic                candidate_valid;
  logic                candidate_above;
  logic                candidate_better;
  logic                candidate_noise;
  logic [1:0]          scale_pair;

  // Written as a tree of group compares, since synthesis builds a plain > as a ripple chain, which
  // was 30 cells deep on the path into STATUS bit 6.
  function automatic logic greater(input logic [44:0] left, input logic [44:0] right);
    logic [44:0] group_greater;
    logic [44:0] group_equal;
    group_greater = left & ~right;
    group_equal = ~(left ^ right);
    for (int width = 1; width < 45; width *= 2) begin
      for (int low = 0; low + width < 45; low += 2 * width) begin
        group_greater[low] = group_greater[low + width] || (group_equal[low + width] && group_greater[low]);
        group_equal[low] = group_equal[low + width] && group_equal[low];
      end
    end
    return group_greater[0];
  endfunction

  // Once the threshold is complete it is held as floor(NOISE * scale / 2^(4 + noise_log2)), and for
  // integers P * 2^k > T holds exactly when P > floor(T / 2^k), so no shift is needed here.
  assign above_threshold = greater({11'd0, tap_power}, threshold);
  assign above_floor = tap_power > {post_floor, 26'd0};
  assign new_best = tap_power > best_power;
  assign noise_tap = compare_tap < noise_taps;

  // FLOOR REJECTION
  // At the compare of a tap after the noise taps, while the search is on, the tap crosses the
  // noise-scaled threshold but not the floor: the floor alone keeps it from being the first path.
  assign floor_rejected = tap_valid && searching && !flush && !noise_tap && above_threshold && !above_floor;

  always_comb begin
    case (threshold_step)
      2'd3:    scale_pair = post_scale[7:6];
      2'd2:    scale_pair = post_scale[5:4];
      2'd1:    scale_pair = post_scale[3:2];
      default: scale_pair = post_scale[1:0];
    endcase
  end

  assign threshold_sum = {threshold[42:0], 2'b00}
                       + (scale_pair[1] ? {7'd0, noise, 1'b0} : 45'd0)
                       + (scale_pair[0] ? {8'd0, noise} : 45'd0);

  // FINDER CLOCK
  // The clock runs during reset and while any stage holds work. After a flush the first and last
  // flags of the return stages still move for two cycles, which the flush delay covers.
  logic       finder_clk;
  logic       finder_active;
  logic [1:0] flush_delay;

  assign finder_active = !rst_n || finder_start || post_abort || setup || searching || issuing
                      || (|grant_pipe) || aligned_valid || square_valid || word_power_valid
                      || tap_valid || candidate_valid || threshold_busy || finder_done
                      || (|flush_delay);

  lory_clock_gate u_gate (
    .clk         (clk),
    .enable      (finder_active),
    .test_enable (scan_en),
    .gated_clk   (finder_clk)
  );

  always_ff @(posedge finder_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_delay <= '0;
    end else begin
      flush_delay <= {flush_delay[0], flush};
    end
  end

  always_ff @(posedge finder_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 1'b0;
      searching <= 1'b0;
      issuing <= 1'b0;
      issue_antenna <= '0;
      issue_tap <= '0;
      grant_pipe <= '0;
      return_antenna <= '0;
      align_shift <= '0;
      aligned_i <= '0;
      aligned_q <= '0;
      aligned_valid <= 1'b0;
      aligned_first <= 1'b0;
      aligned_last <= 1'b0;
      square_i_high <= '0;
      square_i_cross <= '0;
      square_i_low <= '0;
      square_q_high <= '0;
      square_q_cross <= '0;
      square_q_low <= '0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      word_power <= '0;
      word_power_valid <= 1'b0;
      word_power_first <= 1'b0;
      word_power_last <= 1'b0;
      tap_power <= '0;
      tap_valid <= 1'b0;
      compare_tap <= '0;
      noise <= '0;
      threshold <= '0;
      threshold_busy <= 1'b0;
      threshold_step <= '0;
      best_power <= '0;
      best_tap <= '0;
      candidate_power <= '0;
      candidate_valid <= 1'b0;
      candidate_above <= 1'b0;
      candidate_better <= 1'b0;
      candidate_noise <= 1'b0;
      finder_done <= 1'b0;
      first_path_tap <= '0;
      no_path <= 1'b0;
    end else begin
      finder_done <= 1'b0;

      // Start and abort
      if (post_abort) begin
        setup <= 1'b0;
        searching <= 1'b0;
        issuing <= 1'b0;
      end else if (finder_start) begin
        setup <= 1'b1;
        searching <= 1'b1;
        issuing <= 1'b0;
        issue_antenna <= '0;
        issue_tap <= '0;
        return_antenna <= '0;
        compare_tap <= '0;
        noise <= '0;
        threshold_busy <= 1'b0;
          best_power <= '0;
      end else if (setup) begin
        setup <= 1'b0;
        issuing <= 1'b1;
        align_shift <= shift_max;
        best_tap <= noise_taps;
      end

      // Issue
      if (issue_take) begin
        if (issue_antenna == 3'd5) begin
          issue_antenna <= '0;
          issue_tap <= issue_tap + 1'b1;
          if (issue_tap == LAST_TAP) begin
            issuing <= 1'b0;
          end
        end else begin
          issue_antenna <= issue_antenna + 3'd1;
        end
      end
      grant_pipe <= flush ? 3'b000 : {grant_pipe[1:0], issue_take};

      // Return and alignment
      aligned_valid <= word_arrives && !flush;
      if (word_arrives) begin
        aligned_i <= word_i >>> word_shift;
        aligned_q <= word_q >>> word_shift;
        aligned_first <= (return_antenna == 3'd0);
        aligned_last <= (return_antenna == 3'd5);
        return_antenna <= (return_antenna == 3'd5) ? 3'd0 : return_antenna + 3'd1;
      end

      // Squares in two stages
      square_valid <= aligned_valid && !flush;
      square_first <= aligned_first;
      square_last <= aligned_last;
      if (aligned_valid) begin
        square_i_high <= high_square(aligned_i[15:8]);
        square_i_cross <= cross_product(aligned_i[15:8], aligned_i[7:0]);
        square_i_low <= low_square(aligned_i[7:0]);
        square_q_high <= high_square(aligned_q[15:8]);
        square_q_cross <= cross_product(aligned_q[15:8], aligned_q[7:0]);
        square_q_low <= low_square(aligned_q[7:0]);
      end

      word_power_valid <= square_valid && !flush;
      word_power_first <= square_first;
      word_power_last <= square_last;
      if (square_valid) begin
        word_power <= word_power_sum;
      end

      // Sum over the six antennas
      tap_valid <= word_power_valid && word_power_last && !flush;
      if (word_power_valid) begin
        tap_power <= (word_power_first ? 34'd0 : tap_power) + {2'b00, word_power};
      end

      // Threshold, noise times scale, two bits a step. Taps complete at least six cycles apart, so it is
      // ready before the first tap after the noise taps is compared. That compare can come in the
      // cycle after the last step, so the last step itself stores the sum shifted to the tap power.
      if (threshold_busy) begin
        threshold <= (threshold_step == 2'd0) ? threshold_sum >> (3'd4 + 3'(post_noise_log2)) : threshold_sum;
        threshold_step <= threshold_step - 2'd1;
        if (threshold_step == 2'd0) begin
          threshold_busy <= 1'b0;
        end
      end

      // Compares a stage ahead of the decision
      candidate_valid <= tap_valid && searching && !flush;
      if (tap_valid) begin
        candidate_power <= tap_power;
        candidate_above <= above_threshold && above_floor;
        candidate_better <= new_best;
        candidate_noise <= noise_tap;
      end

      // Noise, first path and fallback
      if (candidate_valid && searching && !flush) begin
        compare_tap <= compare_tap + 1'b1;
        if (candidate_noise) begin
          noise <= noise + {3'b000, candidate_power};
          if (compare_tap == noise_taps - 1'b1) begin
            threshold_busy <= 1'b1;
            threshold_step <= 2'd3;
            threshold <= '0;
          end
        end else if (candidate_above) begin
          searching <= 1'b0;
          issuing <= 1'b0;
          finder_done <= 1'b1;
          first_path_tap <= 8'(compare_tap);
          no_path <= 1'b0;
        end else begin
          if (candidate_better) begin
            best_power <= candidate_power;
            best_tap <= compare_tap;
          end
          if (compare_tap == LAST_TAP) begin
            searching <= 1'b0;
            issuing <= 1'b0;
            finder_done <= 1'b1;
            first_path_tap <= 8'(candidate_better ? compare_tap : best_tap);
            no_path <= 1'b1;
          end
        end
      end
    end
  end

endmodule
