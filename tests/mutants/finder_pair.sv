// Original and mutated first-path finder side by side on shared inputs.
module finder_pair (
  input  logic        clk,
  input  logic        finder_start,
  input  logic        post_abort,
  input  logic        post_parity,
  input  logic [17:0] post_shift,
  input  logic [7:0]  post_scale,
  input  logic [1:0]  post_noise_log2,
  input  logic [7:0]  post_floor,
  input  logic        read_grant,
  input  logic [31:0] read_data,
  input  logic        read_valid
);

  // Both copies are held in reset in the first cycle.
  logic started = 1'b0;

  logic [25:0] outputs_original;
  logic [25:0] outputs_mutant;

  lory_first_path u_original (
    .clk             (clk),
    .rst_n           (started),
    .scan_en         (1'b0),
    .finder_start    (finder_start),
    .post_abort      (post_abort),
    .post_parity     (post_parity),
    .post_shift      (post_shift),
    .post_scale      (post_scale),
    .post_noise_log2 (post_noise_log2),
    .post_floor      (post_floor),
    .read_request    (outputs_original[0]),
    .read_antenna    (outputs_original[3:1]),
    .read_address    (outputs_original[11:4]),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .finder_done     (outputs_original[12]),
    .first_path_tap  (outputs_original[20:13]),
    .no_path         (outputs_original[21]),
    .align_shift     (outputs_original[24:22]),
    .floor_rejected  (outputs_original[25])
  );

  lory_first_path_mutant u_mutant (
    .clk             (clk),
    .rst_n           (started),
    .scan_en         (1'b0),
    .finder_start    (finder_start),
    .post_abort      (post_abort),
    .post_parity     (post_parity),
    .post_shift      (post_shift),
    .post_scale      (post_scale),
    .post_noise_log2 (post_noise_log2),
    .post_floor      (post_floor),
    .read_request    (outputs_mutant[0]),
    .read_antenna    (outputs_mutant[3:1]),
    .read_address    (outputs_mutant[11:4]),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .finder_done     (outputs_mutant[12]),
    .first_path_tap  (outputs_mutant[20:13]),
    .no_path         (outputs_mutant[21]),
    .align_shift     (outputs_mutant[24:22]),
    .floor_rejected  (outputs_mutant[25])
  );

  // ENVIRONMENT
  // Frame control sets the noise tap count and finder_start on one edge (noise_steady.sv), and the
  // gated clock ticks in every cycle with finder_start, so the finder sees no other change.
  logic [1:0] noise_before = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    noise_before <= post_noise_log2;
  end

  always_comb begin
    if (started && !finder_start)
      assume (post_noise_log2 == noise_before);
  end

  // CLAIM
  always_comb assert (outputs_original == outputs_mutant);

`ifndef CLAIM_ONLY
  // INVARIANTS
  // Every register but the threshold and its compare agrees. These agree too once the last noise
  // tap has been compared, and a compare that reads them is of a tap past the noise taps.
  logic synced;

  assign synced = u_original.searching && u_original.compare_tap >= (6'd1 << noise_before);

  always_comb begin
    assert (u_original.setup == u_mutant.setup);
    assert (u_original.searching == u_mutant.searching);
    assert (u_original.issuing == u_mutant.issuing);
    assert (u_original.issue_antenna == u_mutant.issue_antenna);
    assert (u_original.issue_tap == u_mutant.issue_tap);
    assert (u_original.grant_pipe == u_mutant.grant_pipe);
    assert (u_original.return_antenna == u_mutant.return_antenna);
    assert (u_original.align_shift == u_mutant.align_shift);
    assert (u_original.aligned_i == u_mutant.aligned_i);
    assert (u_original.aligned_q == u_mutant.aligned_q);
    assert (u_original.aligned_valid == u_mutant.aligned_valid);
    assert (u_original.aligned_first == u_mutant.aligned_first);
    assert (u_original.aligned_last == u_mutant.aligned_last);
    assert (u_original.square_i_high == u_mutant.square_i_high);
    assert (u_original.square_i_cross == u_mutant.square_i_cross);
    assert (u_original.square_i_low == u_mutant.square_i_low);
    assert (u_original.square_q_high == u_mutant.square_q_high);
    assert (u_original.square_q_cross == u_mutant.square_q_cross);
    assert (u_original.square_q_low == u_mutant.square_q_low);
    assert (u_original.square_valid == u_mutant.square_valid);
    assert (u_original.square_first == u_mutant.square_first);
    assert (u_original.square_last == u_mutant.square_last);
    assert (u_original.word_power == u_mutant.word_power);
    assert (u_original.word_power_valid == u_mutant.word_power_valid);
    assert (u_original.word_power_first == u_mutant.word_power_first);
    assert (u_original.word_power_last == u_mutant.word_power_last);
    assert (u_original.tap_power == u_mutant.tap_power);
    assert (u_original.tap_valid == u_mutant.tap_valid);
    assert (u_original.compare_tap == u_mutant.compare_tap);
    assert (u_original.noise == u_mutant.noise);
    assert (u_original.best_power == u_mutant.best_power);
    assert (u_original.best_tap == u_mutant.best_tap);
    assert (u_original.candidate_power == u_mutant.candidate_power);
    assert (u_original.candidate_valid == u_mutant.candidate_valid);
    assert (u_original.candidate_better == u_mutant.candidate_better);
    assert (u_original.candidate_noise == u_mutant.candidate_noise);
    assert (u_original.finder_done == u_mutant.finder_done);
    assert (u_original.first_path_tap == u_mutant.first_path_tap);
    assert (u_original.no_path == u_mutant.no_path);
    if (synced) begin
      assert (u_original.threshold == u_mutant.threshold);
      assert (u_original.threshold_busy == u_mutant.threshold_busy);
      assert (u_original.threshold_step == u_mutant.threshold_step);
    end
    if (started && u_original.candidate_valid) begin
      assert (u_original.candidate_noise == !synced);
      if (!u_original.candidate_noise)
        assert (u_original.candidate_above == u_mutant.candidate_above);
    end
  end
`endif

endmodule
