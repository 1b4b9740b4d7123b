// Original and mutated frame control side by side, each with the drift corrector's flags.
module frame_pair (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [2:0]  beat_antenna,
  input  logic        beat_odd_offset,
  input  logic        cfg_enable,
  input  logic [23:0] cfg_schedule,
  input  logic [2:0]  cfg_reference,
  input  logic [2:0]  cfg_mid_slot,
  input  logic [15:0] cfg_frame_gap,
  input  logic [7:0]  cfg_scale,
  input  logic [1:0]  cfg_noise_log2,
  input  logic [2:0]  cfg_az_log2,
  input  logic [3:0]  cfg_beam_shift,
  input  logic        unload_done,
  input  logic [2:0]  unload_shift,
  input  logic        unload_saturated,
  input  logic        wait_mid,            // drift corrector in WAIT_MID
  input  logic        wait_last,           // drift corrector in WAIT_LAST
  input  logic        record_ready
);

  // Both copies are held in reset in the first cycle.
  logic started = 1'b0;

  // OUTPUTS OF EACH COPY
  typedef struct packed {
    logic        segment_beat;
    logic        segment_first;
    logic        unload_start;
    logic [2:0]  unload_antenna;
    logic [7:0]  unload_base;
    logic        unload_tap_offset;
    logic        post_parity;
    logic [2:0]  post_reference;
    logic [2:0]  post_mid_slot;
    logic [17:0] post_slot;
    logic [17:0] post_shift;
    logic [7:0]  post_scale;
    logic [1:0]  post_noise_log2;
    logic [2:0]  post_az_log2;
    logic [3:0]  post_beam_shift;
    logic        post_saturated;
    logic        finder_start;
    logic        mid_ready;
    logic        last_ready;
    logic        event_marker_error;
    logic        event_overrun;
    logic        event_frame_abandoned;
    logic        event_saturated;
    logic        event_schedule_error;
    logic        frame_active;
    logic [47:0] shift_table;
  } frame_outputs_t;

  frame_outputs_t outputs_original;
  frame_outputs_t outputs_mutant;
  logic           abort_original;
  logic           abort_mutant;
  logic           busy_original;
  logic           busy_mutant;

  lory_frame_control u_original (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_start (beat_start), .beat_end (beat_end),
    .beat_antenna (beat_antenna), .beat_odd_offset (beat_odd_offset),
    .cfg_write (1'b1), .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule), .cfg_reference (cfg_reference),
    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale),
    .cfg_noise_log2 (cfg_noise_log2), .cfg_az_log2 (cfg_az_log2), .cfg_beam_shift (cfg_beam_shift),
    .segment_beat (outputs_original.segment_beat), .segment_first (outputs_original.segment_first),
    .unload_start (outputs_original.unload_start), .unload_antenna (outputs_original.unload_antenna),
    .unload_base (outputs_original.unload_base), .unload_tap_offset (outputs_original.unload_tap_offset),
    .unload_done (unload_done), .unload_shift (unload_shift), .unload_saturated (unload_saturated),
    .post_parity (outputs_original.post_parity), .post_reference (outputs_original.post_reference),
    .post_mid_slot (outputs_original.post_mid_slot), .post_slot (outputs_original.post_slot),
    .post_shift (outputs_original.post_shift), .post_scale (outputs_original.post_scale),
    .post_noise_log2 (outputs_original.post_noise_log2), .post_az_log2 (outputs_original.post_az_log2),
    .post_beam_shift (outputs_original.post_beam_shift), .post_saturated (outputs_original.post_saturated),
    .finder_start (outputs_original.finder_start), .mid_ready (outputs_original.mid_ready),
    .last_ready (outputs_original.last_ready), .post_abort (abort_original), .post_busy (busy_original),
    .event_marker_error (outputs_original.event_marker_error), .event_overrun (outputs_original.event_overrun),
    .event_frame_abandoned (outputs_original.event_frame_abandoned),
    .event_saturated (outputs_original.event_saturated),
    .event_schedule_error (outputs_original.event_schedule_error),
    .frame_active (outputs_original.frame_active), .shift_table (outputs_original.shift_table)
  );

  lory_frame_control_mutant u_mutant (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_start (beat_start), .beat_end (beat_end),
    .beat_antenna (beat_antenna), .beat_odd_offset (beat_odd_offset),
    .cfg_write (1'b1), .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule), .cfg_reference (cfg_reference),
    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale),
    .cfg_noise_log2 (cfg_noise_log2), .cfg_az_log2 (cfg_az_log2), .cfg_beam_shift (cfg_beam_shift),
    .segment_beat (outputs_mutant.segment_beat), .segment_first (outputs_mutant.segment_first),
    .unload_start (outputs_mutant.unload_start), .unload_antenna (outputs_mutant.unload_antenna),
    .unload_base (outputs_mutant.unload_base), .unload_tap_offset (outputs_mutant.unload_tap_offset),
    .unload_done (unload_done), .unload_shift (unload_shift), .unload_saturated (unload_saturated),
    .post_parity (outputs_mutant.post_parity), .post_reference (outputs_mutant.post_reference),
    .post_mid_slot (outputs_mutant.post_mid_slot), .post_slot (outputs_mutant.post_slot),
    .post_shift (outputs_mutant.post_shift), .post_scale (outputs_mutant.post_scale),
    .post_noise_log2 (outputs_mutant.post_noise_log2), .post_az_log2 (outputs_mutant.post_az_log2),
    .post_beam_shift (outputs_mutant.post_beam_shift), .post_saturated (outputs_mutant.post_saturated),
    .finder_start (outputs_mutant.finder_start), .mid_ready (outputs_mutant.mid_ready),
    .last_ready (outputs_mutant.last_ready), .post_abort (abort_mutant), .post_busy (busy_mutant),
    .event_marker_error (outputs_mutant.event_marker_error), .event_overrun (outputs_mutant.event_overrun),
    .event_frame_abandoned (outputs_mutant.event_frame_abandoned),
    .event_saturated (outputs_mutant.event_saturated),
    .event_schedule_error (outputs_mutant.event_schedule_error),
    .frame_active (outputs_mutant.frame_active), .shift_table (outputs_mutant.shift_table)
  );

  // DRIFT CORRECTOR FLAGS
  // The clk half of the drift corrector as written there. Its state machine, the finder and the
  // search stand behind wait_mid, wait_last and record_ready.
  logic mid_seen_original = 1'b0;
  logic mid_seen_mutant = 1'b0;
  logic last_seen_original = 1'b0;
  logic last_seen_mutant = 1'b0;
  logic busy_original_q = 1'b0;
  logic busy_mutant_q = 1'b0;

  assign busy_original = busy_original_q;
  assign busy_mutant = busy_mutant_q;

  function automatic logic [2:0] drift_flags(input logic [2:0] flags, input logic abort, input logic start,
                                             input logic mid_ready, input logic last_ready);
    logic busy;
    logic mid_seen;
    logic last_seen;
    logic mid_take;
    logic last_take;
    logic record_load;
    {busy, mid_seen, last_seen} = flags;
    mid_take = wait_mid && mid_seen && !start && !abort;
    last_take = wait_last && last_seen && !start && !abort;
    record_load = record_ready && !abort;
    if (abort)
      busy = 1'b0;
    else if (start)
      busy = 1'b1;
    else if (record_load)
      busy = 1'b0;
    if (abort)
      mid_seen = 1'b0;
    else if (mid_ready)
      mid_seen = 1'b1;
    else if (mid_take)
      mid_seen = 1'b0;
    if (abort || start)
      last_seen = 1'b0;
    else if (last_ready)
      last_seen = 1'b1;
    else if (last_take)
      last_seen = 1'b0;
    return {busy, mid_seen, last_seen};
  endfunction

  always_ff @(posedge clk) begin
    {busy_original_q, mid_seen_original, last_seen_original} <=
      drift_flags({busy_original_q, mid_seen_original, last_seen_original}, abort_original,
                  outputs_original.finder_start, outputs_original.mid_ready, outputs_original.last_ready);
    {busy_mutant_q, mid_seen_mutant, last_seen_mutant} <=
      drift_flags({busy_mutant_q, mid_seen_mutant, last_seen_mutant}, abort_mutant,
                  outputs_mutant.finder_start, outputs_mutant.mid_ready, outputs_mutant.last_ready);
  end

  // ENVIRONMENT
  // Phase A takes slot m and phase B slot 7, in that order and only while the post-processing
  // runs, and the record comes after phase B. An unload ends once for each start. The register
  // block refuses a midway slot of 0 or 7. frame_environment proves each of these of the units
  // that give them, with search_once for the search's record.
  logic mid_taken = 1'b0;
  logic last_taken = 1'b0;
  logic unloading = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (abort_original || outputs_original.finder_start) begin
      mid_taken <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      if (wait_mid && mid_seen_original)
        mid_taken <= 1'b1;
      if (wait_last && last_seen_original)
        last_taken <= 1'b1;
    end
    if (outputs_original.unload_start)
      unloading <= 1'b1;
    else if (unload_done)
      unloading <= 1'b0;
  end

  always_comb begin
    assume (!(wait_mid && wait_last));
    if (!busy_original)
      assume (!wait_mid && !wait_last);
    if (wait_last)
      assume (mid_taken);
    if (record_ready)
      assume (mid_taken && last_taken && busy_original);
    if (unload_done)
      assume (unloading && !outputs_original.unload_start);
    assume (cfg_mid_slot != 3'd0 && cfg_mid_slot != 3'd7);
  end

  // CLAIM
  // The copies differ only by a post_abort in a cycle in which the post-processing clock stands
  // and the drift corrector's flags are already clear. post_pair takes this and the finder start
  // below as its environment.
  always_comb begin
    assert (outputs_original == outputs_mutant);
    assert (busy_original == busy_mutant);
    assert (mid_seen_original == mid_seen_mutant);
    assert (last_seen_original == last_seen_mutant);
    if (abort_original != abort_mutant) begin
      assert (!busy_original && !outputs_original.finder_start);
      assert (!outputs_original.mid_ready && !outputs_original.last_ready);
      assert (!mid_seen_original && !last_seen_original);
    end
    if (outputs_original.finder_start)
      assert (!busy_original);
  end

`ifndef CLAIM_ONLY
  // INVARIANTS
  // Every register of frame control agrees but post_owned, which the mutant may keep after the
  // record has been handed over. Until the next frame the post-processing then stays idle.
  logic busy_before = 1'b0;

  always_ff @(posedge clk)
    busy_before <= busy_original;

  always_comb begin
    assert (u_original.mode == u_mutant.mode);
    assert (u_original.segment_open == u_mutant.segment_open);
    assert (u_original.slot == u_mutant.slot);
    assert (u_original.segment_tap_offset == u_mutant.segment_tap_offset);
    assert (u_original.segment_antenna == u_mutant.segment_antenna);
    assert (u_original.parity == u_mutant.parity);
    assert (u_original.gap_count == u_mutant.gap_count);
    assert (u_original.schedule_copy == u_mutant.schedule_copy);
    assert (u_original.reference_copy == u_mutant.reference_copy);
    assert (u_original.mid_copy == u_mutant.mid_copy);
    assert (u_original.schedule_valid == u_mutant.schedule_valid);
    assert (u_original.frame_schedule == u_mutant.frame_schedule);
    assert (u_original.frame_reference == u_mutant.frame_reference);
    assert (u_original.frame_mid == u_mutant.frame_mid);
    assert (u_original.frame_scale == u_mutant.frame_scale);
    assert (u_original.frame_noise_log2 == u_mutant.frame_noise_log2);
    assert (u_original.frame_az_log2 == u_mutant.frame_az_log2);
    assert (u_original.frame_beam_shift == u_mutant.frame_beam_shift);
    assert (u_original.unload_pending == u_mutant.unload_pending);
    assert (u_original.unload_slot == u_mutant.unload_slot);
    assert (u_original.unload_parity == u_mutant.unload_parity);
    assert (u_original.frame_saturated == u_mutant.frame_saturated);
    assert (u_original.mid_unloaded == u_mutant.mid_unloaded);
    assert (u_original.mid_sent == u_mutant.mid_sent);
    assert (u_original.finder_due == u_mutant.finder_due);
    assert (u_original.post_waiting_last == u_mutant.post_waiting_last);
    if (started)
      assert (u_original.post_busy_seen == busy_before);
    if (u_original.post_owned)
      assert (u_mutant.post_owned);
    if (u_mutant.post_owned && !u_original.post_owned) begin
      assert (!busy_original && !outputs_original.finder_start);
      assert (!mid_seen_original && !last_seen_original);
      assert (u_original.mid_sent && !u_original.post_waiting_last);
    end
    assert (u_original.mode != 2'd3);
    assert (u_original.mid_copy != 3'd7);
    assert (u_original.frame_mid != 3'd7);
    if (u_original.mid_ready)
      assert (u_original.mid_sent);
    if (u_original.last_ready || (last_seen_original && !outputs_original.finder_start))
      assert (!u_original.post_waiting_last);
    if (mid_seen_original || last_seen_original)
      assert (busy_original);
    if (u_original.post_waiting_last)
      assert (busy_original || outputs_original.finder_start);
    if (u_original.post_owned && mid_seen_original)
      assert (u_original.mid_sent);
    if (u_original.post_owned && last_seen_original)
      assert (!u_original.post_waiting_last);
    if (u_original.segment_open)
      assert (!u_original.unload_pending);
    if (u_original.unload_pending && u_original.unload_parity == u_original.parity && u_original.mode != 2'd0)
      assert (u_original.unload_slot == u_original.slot);
    if (outputs_original.finder_start || u_original.finder_due)
      assert (!busy_original);
    if (u_original.unload_pending && u_original.unload_slot == u_original.last_other_slot
        && u_original.unload_parity == u_original.parity && u_original.mode != 2'd0)
      assert (!busy_original);
    if (u_original.post_owned && !busy_original && !outputs_original.finder_start)
      assert (u_original.mid_sent && !u_original.post_waiting_last);
    if (last_taken)
      assert (mid_taken);
    if (mid_taken && !outputs_original.finder_start)
      assert (!mid_seen_original);
    if (last_taken && !outputs_original.finder_start)
      assert (!last_seen_original && !u_original.post_waiting_last);
    assert (u_original.unload_pending == (unloading || outputs_original.unload_start));
    if (u_original.post_owned && mid_taken && !outputs_original.finder_start)
      assert (u_original.mid_sent && !mid_seen_original);
    if (u_original.post_owned && last_taken && !outputs_original.finder_start)
      assert (!u_original.post_waiting_last && !last_seen_original);
  end
`endif

endmodule
