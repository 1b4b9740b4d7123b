// Finder, drift corrector and search twice, one copy taking the mutant's extra post_abort.
module post_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         finder_start,
  input  logic         mid_ready,
  input  logic         last_ready,
  input  logic         post_abort,
  input  logic         post_parity,
  input  logic [2:0]   post_reference,
  input  logic [2:0]   post_mid_slot,
  input  logic [17:0]  post_slot,
  input  logic [17:0]  post_shift,
  input  logic [7:0]   post_scale,
  input  logic [1:0]   post_noise_log2,
  input  logic [7:0]   post_floor,
  input  logic [2:0]   post_az_log2,
  input  logic [3:0]   post_beam_shift,
  input  logic         post_saturated,
  input  logic         cir_read_grant,
  input  logic [31:0]  cir_read_data,
  input  logic         cir_read_valid,
  input  logic         steer_read_grant,
  input  logic [95:0]  steer_read_data,
  output logic         post_busy,
  output logic         cir_read_request,
  output logic [2:0]   cir_read_antenna,
  output logic [7:0]   cir_read_address,
  output logic         steer_read_request,
  output logic [7:0]   steer_read_address,
  output logic         record_load,
  output logic [63:0]  record_value,
  output logic         floor_rejected
);

  logic         finder_read_request;
  logic [2:0]   finder_read_antenna;
  logic [7:0]   finder_read_address;
  logic         finder_read_grant;
  logic         finder_done;
  logic [7:0]   first_path_tap;
  logic         no_path;
  logic [2:0]   align_shift;
  logic         search_start;
  logic [107:0] phasor_i;
  logic [107:0] phasor_q;

  lory_first_path u_finder (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .finder_start (finder_start), .post_abort (post_abort), .post_parity (post_parity),
    .post_shift (post_shift), .post_scale (post_scale), .post_noise_log2 (post_noise_log2),
    .post_floor (post_floor),
    .read_request (finder_read_request), .read_antenna (finder_read_antenna),
    .read_address (finder_read_address), .read_grant (finder_read_grant),
    .read_data (cir_read_data), .read_valid (cir_read_valid),
    .finder_done (finder_done), .first_path_tap (first_path_tap), .no_path (no_path),
    .align_shift (align_shift), .floor_rejected (floor_rejected)
  );

  lory_drift u_drift (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .finder_start (finder_start), .mid_ready (mid_ready), .last_ready (last_ready),
    .post_abort (post_abort), .post_busy (post_busy),
    .post_parity (post_parity), .post_reference (post_reference), .post_mid_slot (post_mid_slot),
    .post_slot (post_slot), .post_shift (post_shift),
    .finder_done (finder_done), .first_path_tap (first_path_tap), .align_shift (align_shift),
    .finder_read_request (finder_read_request), .finder_read_antenna (finder_read_antenna),
    .finder_read_address (finder_read_address), .finder_read_grant (finder_read_grant),
    .cir_read_request (cir_read_request), .cir_read_antenna (cir_read_antenna),
    .cir_read_address (cir_read_address),
    .cir_read_grant (cir_read_grant), .cir_read_data (cir_read_data), .cir_read_valid (cir_read_valid),
    .search_start (search_start), .record_load (record_load),
    .phasor_i (phasor_i), .phasor_q (phasor_q)
  );

  lory_steering u_search (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .search_start (search_start), .post_abort (post_abort),
    .phasor_i (phasor_i), .phasor_q (phasor_q),
    .post_beam_shift (post_beam_shift), .post_az_log2 (post_az_log2), .post_saturated (post_saturated),
    .first_path_tap (first_path_tap), .no_path (no_path), .align_shift (align_shift),
    .steer_read_request (steer_read_request), .steer_read_address (steer_read_address),
    .steer_read_grant (steer_read_grant), .steer_read_data (steer_read_data),
    .record_load (record_load), .record_value (record_value)
  );

endmodule

module post_pair (
  input  logic         clk,
  input  logic         finder_start,
  input  logic         mid_ready,
  input  logic         last_ready,
  input  logic         abort_original,
  input  logic         abort_mutant,
  input  logic         post_parity,
  input  logic [2:0]   post_reference,
  input  logic [2:0]   post_mid_slot,
  input  logic [17:0]  post_slot,
  input  logic [17:0]  post_shift,
  input  logic [7:0]   post_scale,
  input  logic [1:0]   post_noise_log2,
  input  logic [7:0]   post_floor,
  input  logic [2:0]   post_az_log2,
  input  logic [3:0]   post_beam_shift,
  input  logic         post_saturated,
  input  logic         cir_read_grant,
  input  logic [31:0]  cir_read_data,
  input  logic         cir_read_valid,
  input  logic         steer_read_grant,
  input  logic [95:0]  steer_read_data
);

  // Both copies are held in reset in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // OUTPUTS OF EACH COPY
  typedef struct packed {
    logic        post_busy;
    logic        cir_read_request;
    logic [2:0]  cir_read_antenna;
    logic [7:0]  cir_read_address;
    logic        steer_read_request;
    logic [7:0]  steer_read_address;
    logic        record_load;
    logic [63:0] record_value;
    logic        floor_rejected;
  } post_outputs_t;

  post_outputs_t outputs_original;
  post_outputs_t outputs_mutant;

`define POST_COPY(name, abort, outputs) \
  post_copy name ( \
    .clk (clk), .rst_n (started), .finder_start (finder_start), .mid_ready (mid_ready), \
    .last_ready (last_ready), .post_abort (abort), .post_parity (post_parity), \
    .post_reference (post_reference), .post_mid_slot (post_mid_slot), .post_slot (post_slot), \
    .post_shift (post_shift), .post_scale (post_scale), .post_noise_log2 (post_noise_log2), \
    .post_floor (post_floor), .post_az_log2 (post_az_log2), .post_beam_shift (post_beam_shift), \
    .post_saturated (post_saturated), .cir_read_grant (cir_read_grant), .cir_read_data (cir_read_data), \
    .cir_read_valid (cir_read_valid), .steer_read_grant (steer_read_grant), \
    .steer_read_data (steer_read_data), .post_busy (outputs.post_busy), \
    .cir_read_request (outputs.cir_read_request), .cir_read_antenna (outputs.cir_read_antenna), \
    .cir_read_address (outputs.cir_read_address), .steer_read_request (outputs.steer_read_request), \
    .steer_read_address (outputs.steer_read_address), .record_load (outputs.record_load), \
    .record_value (outputs.record_value), .floor_rejected (outputs.floor_rejected) \
  );

  `POST_COPY(u_original, abort_original, outputs_original)
  `POST_COPY(u_mutant, abort_mutant, outputs_mutant)

  // ENVIRONMENT
  // frame_pair proves, under the environment that frame_environment and search_once prove, that
  // frame control starts the finder only while post_busy is low, and that the mutant's post_abort
  // differs only in a cycle without finder_start, mid_ready or last_ready, in which post_busy and
  // the drift corrector's mid and last flags are low.
  always_comb begin
    if (finder_start)
      assume (!outputs_original.post_busy);
    if (abort_original != abort_mutant)
      assume (!outputs_original.post_busy && !finder_start && !mid_ready && !last_ready
              && !u_original.u_drift.mid_seen && !u_original.u_drift.last_seen);
  end

  // CLAIM
  // The block's register file takes the record in the cycle after record_load.
  logic loaded_before = 1'b0;

  always_ff @(posedge clk)
    loaded_before <= outputs_original.record_load;

  always_comb begin
    assert (outputs_original.post_busy == outputs_mutant.post_busy);
    assert (outputs_original.cir_read_request == outputs_mutant.cir_read_request);
    if (outputs_original.cir_read_request)
      assert (outputs_original.cir_read_antenna == outputs_mutant.cir_read_antenna
              && outputs_original.cir_read_address == outputs_mutant.cir_read_address);
    assert (outputs_original.steer_read_request == outputs_mutant.steer_read_request);
    if (outputs_original.steer_read_request)
      assert (outputs_original.steer_read_address == outputs_mutant.steer_read_address);
    assert (outputs_original.record_load == outputs_mutant.record_load);
    if (outputs_original.record_load || loaded_before)
      assert (outputs_original.record_value == outputs_mutant.record_value);
    assert (outputs_original.floor_rejected == outputs_mutant.floor_rejected);
  end

`ifndef CLAIM_ONLY
  // INVARIANTS
  // Every register agrees but the search's peak, which the mutant clears while the search is idle
  // and the original clears at the next search start, and the search's issue wait, which an abort
  // holds and which counts only while the search issues. The original copy rests whenever post_busy
  // is low: the drift corrector in IDLE, the search without work and the finder drained.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] FIND = 4'd1;
  localparam logic [3:0] WAIT_MID = 4'd2;
  localparam logic [3:0] READ = 4'd3;
  localparam logic [3:0] THETA_ZERO = 4'd4;
  localparam logic [3:0] SCALE = 4'd5;
  localparam logic [3:0] ROTATE = 4'd6;
  localparam logic [3:0] WAIT_LAST = 4'd7;
  localparam logic [3:0] SEARCH = 4'd8;

`define SAME(register) assert (u_original.register == u_mutant.register);

  // Search: reads taken and grid points finished since the last flush, as in search_once
  logic [8:0] issued = 9'd0;
  logic [8:0] results = 9'd0;
  logic [3:0] in_flight;
  logic       search_flush;
  logic       search_take;
  logic       search_open = 1'b0;
  logic       search_idle;

  assign search_flush = abort_original || u_original.search_start;
  assign search_take = outputs_original.steer_read_request && steer_read_grant;
  assign in_flight = 4'(u_original.u_search.grant_pipe[0]) + 4'(u_original.u_search.grant_pipe[1])
                   + 4'(u_original.u_search.grant_pipe[2]) + 4'(u_original.u_search.pair_pipe[0])
                   + 4'(u_original.u_search.pair_pipe[1]) + 4'(u_original.u_search.pair_pipe[2])
                   + 4'(u_original.u_search.product_valid && u_original.u_search.product_last)
                   + 4'(u_original.u_search.beam_done) + 4'(u_original.u_search.word_valid)
                   + 4'(u_original.u_search.word_second) + 4'(u_original.u_search.square_second)
                   + 4'(u_original.u_search.power_valid);
  // Reads from grant to result, one position a cycle
  logic [13:0] token_line;

  assign token_line = {2'b00,
                       u_original.u_search.power_valid, u_original.u_search.square_second,
                       u_original.u_search.word_second, u_original.u_search.word_valid,
                       u_original.u_search.beam_done,
                       u_original.u_search.product_valid && u_original.u_search.product_last,
                       u_original.u_search.pair_pipe, u_original.u_search.grant_pipe};
  assign search_idle = !u_original.u_search.issuing && in_flight == 4'd0 && !u_original.u_search.finishing
                    && !u_original.u_search.record_ready;

  always_ff @(posedge clk) begin
    if (search_flush) begin
      issued <= 9'd0;
      results <= 9'd0;
    end else begin
      issued <= issued + 9'(search_take);
      results <= results + 9'(u_original.u_search.power_valid);
    end
    if (abort_original)
      search_open <= 1'b0;
    else if (u_original.search_start)
      search_open <= 1'b1;
    else if (u_original.u_search.record_ready)
      search_open <= 1'b0;
  end

  // Finder: cycles since its last done, abort or start, up to 15
  logic [3:0] drain_age = 4'd0;
  logic       finder_drained;
  logic       finder_stopped;

  assign finder_drained = u_original.u_finder.grant_pipe == 3'd0 && !u_original.u_finder.aligned_valid
                       && !u_original.u_finder.square_valid && !u_original.u_finder.word_power_valid
                       && !u_original.u_finder.tap_valid && !u_original.u_finder.candidate_valid;
  assign finder_stopped = !u_original.u_finder.setup && !u_original.u_finder.searching
                       && !u_original.u_finder.issuing;

  always_ff @(posedge clk) begin
    if (u_original.finder_done || abort_original || finder_start)
      drain_age <= 4'd0;
    else if (drain_age != 4'd15)
      drain_age <= drain_age + 4'd1;
  end

  logic [3:0] state;
  logic [3:0] read_count;
  logic [3:0] drift_in_flight;

  assign state = u_original.u_drift.state;
  assign read_count = u_original.u_drift.phase_b ? 4'd1 : 4'd7;
  assign drift_in_flight = 4'(u_original.u_drift.grant_pipe[0]) + 4'(u_original.u_drift.grant_pipe[1])
                         + 4'(u_original.u_drift.grant_pipe[2]);

  always_comb begin
    if (started) begin
      `SAME(u_finder.setup) `SAME(u_finder.searching) `SAME(u_finder.issuing)
      `SAME(u_finder.issue_antenna) `SAME(u_finder.issue_tap) `SAME(u_finder.grant_pipe)
      `SAME(u_finder.return_antenna) `SAME(u_finder.align_shift) `SAME(u_finder.aligned_i)
      `SAME(u_finder.aligned_q) `SAME(u_finder.aligned_valid) `SAME(u_finder.aligned_first)
      `SAME(u_finder.aligned_last) `SAME(u_finder.square_i_high) `SAME(u_finder.square_i_cross)
      `SAME(u_finder.square_i_low) `SAME(u_finder.square_q_high) `SAME(u_finder.square_q_cross)
      `SAME(u_finder.square_q_low) `SAME(u_finder.square_valid) `SAME(u_finder.square_first)
      `SAME(u_finder.square_last) `SAME(u_finder.word_power) `SAME(u_finder.word_power_valid)
      `SAME(u_finder.word_power_first) `SAME(u_finder.word_power_last) `SAME(u_finder.tap_power)
      `SAME(u_finder.tap_valid) `SAME(u_finder.compare_tap) `SAME(u_finder.noise)
      `SAME(u_finder.threshold) `SAME(u_finder.threshold_busy) `SAME(u_finder.threshold_step)
      `SAME(u_finder.best_power) `SAME(u_finder.best_tap) `SAME(u_finder.candidate_power)
      `SAME(u_finder.candidate_valid) `SAME(u_finder.candidate_above)
      `SAME(u_finder.candidate_better) `SAME(u_finder.candidate_noise) `SAME(u_finder.finder_done)
      `SAME(u_finder.first_path_tap) `SAME(u_finder.no_path)
      `SAME(u_drift.state) `SAME(u_drift.operand_read) `SAME(u_drift.operand_theta)
      `SAME(u_drift.operand_rotate) `SAME(u_drift.operand_phasor) `SAME(u_drift.phase_b)
      `SAME(u_drift.prepare) `SAME(u_drift.issue_index) `SAME(u_drift.return_index)
      `SAME(u_drift.grant_pipe) `SAME(u_drift.phasor_i) `SAME(u_drift.phasor_q) `SAME(u_drift.slot)
      `SAME(u_drift.next_antenna) `SAME(u_drift.next_align) `SAME(u_drift.next_angle)
      `SAME(u_drift.rotate_antenna) `SAME(u_drift.rotate_running) `SAME(u_drift.theta_zero_start)
      `SAME(u_drift.theta_ready) `SAME(u_drift.theta) `SAME(u_drift.drift_first)
      `SAME(u_drift.multiplicand) `SAME(u_drift.product) `SAME(u_drift.multiply_step)
      `SAME(u_drift.reciprocal_bits) `SAME(u_drift.phase_sum) `SAME(u_drift.angle_base)
      `SAME(u_drift.search_start) `SAME(u_drift.post_busy) `SAME(u_drift.mid_seen)
      `SAME(u_drift.last_seen)
      `SAME(u_drift.u_cordic.x_reg) `SAME(u_drift.u_cordic.y_reg) `SAME(u_drift.u_cordic.z_reg)
      `SAME(u_drift.u_cordic.step) `SAME(u_drift.u_cordic.step_x) `SAME(u_drift.u_cordic.step_y)
      `SAME(u_drift.u_cordic.busy) `SAME(u_drift.u_cordic.rotate_reg) `SAME(u_drift.u_cordic.turn_x)
      `SAME(u_drift.u_cordic.turn_y) `SAME(u_drift.u_cordic.turn_z) `SAME(u_drift.u_cordic.done)
      `SAME(u_search.rounding) `SAME(u_search.issuing) `SAME(u_search.issue_index)
      `SAME(u_search.grant_pipe) `SAME(u_search.coefficients)
      `SAME(u_search.pair_pipe) `SAME(u_search.real_a) `SAME(u_search.imag_a) `SAME(u_search.real_b)
      `SAME(u_search.imag_b) `SAME(u_search.product_valid) `SAME(u_search.product_first)
      `SAME(u_search.product_last) `SAME(u_search.beam_i) `SAME(u_search.beam_q)
      `SAME(u_search.beam_done) `SAME(u_search.beam_i_word) `SAME(u_search.beam_q_word)
      `SAME(u_search.word_valid) `SAME(u_search.word_second) `SAME(u_search.square_high)
      `SAME(u_search.square_cross) `SAME(u_search.square_low) `SAME(u_search.square_first)
      `SAME(u_search.square_second) `SAME(u_search.power) `SAME(u_search.power_valid)
      `SAME(u_search.result_index) `SAME(u_search.finishing) `SAME(u_search.record_ready)
      if (u_original.u_search.issuing)
        `SAME(u_search.issue_wait)
      if (!search_idle || loaded_before)
        `SAME(u_search.best_power)
      if (!search_idle || loaded_before)
        `SAME(u_search.best_index)

      // Drift corrector of the original
      assert (state <= SEARCH);
      assert (outputs_original.post_busy == (state != IDLE));
      if (state != READ)
        assert (u_original.u_drift.grant_pipe == 3'd0);
      if (state == READ)
        assert (4'(u_original.u_drift.return_index) + drift_in_flight <= 4'(u_original.u_drift.issue_index)
                && 4'(u_original.u_drift.issue_index) <= read_count);
      if (state != READ && state != THETA_ZERO && state != ROTATE)
        assert (!u_original.u_drift.operand_read && !u_original.u_drift.operand_theta
                && !u_original.u_drift.operand_rotate && !u_original.u_drift.operand_phasor);
      if (state == READ)
        assert (!u_original.u_drift.operand_theta && !u_original.u_drift.operand_rotate
                && !u_original.u_drift.operand_phasor);
      if (state != ROTATE)
        assert (!u_original.u_drift.rotate_running);
      if (u_original.search_start)
        assert (state == SEARCH);
      if (search_open)
        assert (state == SEARCH);

      // Search of the original
      assert (results + 9'(in_flight) == issued);
      assert (results <= issued && issued <= 9'd256);
      assert (u_original.u_search.issue_wait != 2'd3);
      if (u_original.u_search.issuing && u_original.u_search.issue_wait == 2'd2)
        assert (u_original.u_search.grant_pipe == 3'b001);
      if (u_original.u_search.issuing && u_original.u_search.issue_wait == 2'd1)
        assert (u_original.u_search.grant_pipe[1:0] == 2'b10);
      if (u_original.u_search.issuing && u_original.u_search.issue_wait == 2'd0)
        assert (u_original.u_search.grant_pipe[1:0] == 2'b00);
      for (int stage = 0; stage < 12; stage++) begin
        if (token_line[stage])
          assert (!token_line[stage + 1] && !token_line[stage + 2]);
      end
      assert (u_original.u_search.result_index == results[7:0]);
      if (u_original.u_search.issuing)
        assert (u_original.u_search.issue_index == issued[7:0] && issued != 9'd256);
      else
        assert (issued == 9'd256 || issued == 9'd0);
      if (u_original.u_search.finishing)
        assert (results == 9'd256);
      if (u_original.u_search.record_ready)
        assert (results == 9'd256 && !u_original.u_search.finishing);
      if (!search_idle)
        assert (search_open);
      if (loaded_before)
        assert (search_idle);

      // Finder of the original
      if (state != IDLE && state != FIND)
        assert (finder_stopped);
      if (state == IDLE)
        assert (finder_stopped && finder_drained);
      if (u_original.u_finder.issuing)
        assert (u_original.u_finder.searching);
      if (u_original.u_finder.setup)
        assert (u_original.u_finder.searching && !u_original.u_finder.issuing);
      if (finder_stopped && !u_original.u_finder.finder_done) begin
        assert (!u_original.u_finder.aligned_valid && !u_original.u_finder.candidate_valid
                && !u_original.u_finder.grant_pipe[0]);
        if (drain_age >= 4'd1)
          assert (!u_original.u_finder.square_valid && !u_original.u_finder.grant_pipe[1]);
        if (drain_age >= 4'd2)
          assert (!u_original.u_finder.word_power_valid && !u_original.u_finder.grant_pipe[2]);
        if (drain_age >= 4'd3)
          assert (!u_original.u_finder.tap_valid);
      end
      if (state == READ && !u_original.u_drift.phase_b)
        assert (drain_age >= 4'(u_original.u_drift.issue_index) + 4'd1);
      if (state == THETA_ZERO || state == SCALE || state == ROTATE || state == WAIT_LAST
          || state == SEARCH || state == READ && u_original.u_drift.phase_b)
        assert (drain_age >= 4'd9);
    end
  end
`endif

endmodule
