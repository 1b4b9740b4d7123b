// The units around frame control keep the environment that frame_pair assumes.
module frame_environment (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [2:0]  beat_antenna,
  input  logic        beat_odd_offset,
  input  logic        reg_write,
  input  logic [3:0]  reg_index,
  input  logic [23:0] reg_write_data,
  input  logic [21:0] bank_read_value_i,
  input  logic [21:0] bank_read_value_q,
  input  logic        bank_read_saturated,
  input  logic        finder_done,
  input  logic [7:0]  first_path_tap,
  input  logic [2:0]  align_shift,
  input  logic        finder_read_request,
  input  logic [2:0]  finder_read_antenna,
  input  logic [7:0]  finder_read_address,
  input  logic        cir_read_grant,
  input  logic [31:0] cir_read_data,
  input  logic        cir_read_valid,
  input  logic        record_ready         // the search's record_ready register
);

  // All units are held in reset in the first cycle.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // REGISTERS
  logic        cfg_enable;
  logic [23:0] cfg_schedule;
  logic [2:0]  cfg_reference;
  logic [2:0]  cfg_mid_slot;
  logic [15:0] cfg_frame_gap;
  logic [7:0]  cfg_scale;
  logic [1:0]  cfg_noise_log2;
  logic [7:0]  cfg_floor;
  logic [2:0]  cfg_az_log2;
  logic [3:0]  cfg_beam_shift;

  lory_registers u_regs (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .reg_write (reg_write), .reg_index (reg_index), .reg_write_data (reg_write_data), .reg_read_data (),
    .event_marker_error (1'b0), .event_overrun (1'b0), .event_record_overrun (1'b0),
    .event_frame_abandoned (1'b0), .event_saturated (1'b0), .event_schedule_error (1'b0),
    .event_floor_rejected (1'b0), .frame_active (1'b0), .post_busy (1'b0), .aoa_valid (1'b0),
    .shift_table ('0), .record_produced (1'b0), .record ('0), .record_dropped (1'b0),
    .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule), .cfg_reference (cfg_reference),
    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale),
    .cfg_noise_log2 (cfg_noise_log2), .cfg_floor (cfg_floor), .cfg_az_log2 (cfg_az_log2),
    .cfg_beam_shift (cfg_beam_shift)
  );

  // FRAME CONTROL
  logic        unload_start;
  logic [2:0]  unload_antenna;
  logic [7:0]  unload_base;
  logic        unload_tap_offset;
  logic        unload_done;
  logic [2:0]  unload_shift;
  logic        unload_saturated;
  logic        post_parity;
  logic [2:0]  post_reference;
  logic [2:0]  post_mid_slot;
  logic [17:0] post_slot;
  logic [17:0] post_shift;
  logic [2:0]  post_az_log2;
  logic [3:0]  post_beam_shift;
  logic        post_saturated;
  logic        finder_start;
  logic        mid_ready;
  logic        last_ready;
  logic        post_abort;
  logic        post_busy;

  lory_frame_control u_frame (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_start (beat_start), .beat_end (beat_end),
    .beat_antenna (beat_antenna), .beat_odd_offset (beat_odd_offset),
    .cfg_write (reg_write), .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule),
    .cfg_reference (cfg_reference), .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap),
    .cfg_scale (cfg_scale), .cfg_noise_log2 (cfg_noise_log2), .cfg_floor (cfg_floor),
    .cfg_az_log2 (cfg_az_log2), .cfg_beam_shift (cfg_beam_shift),
    .segment_beat (), .segment_first (),
    .unload_start (unload_start), .unload_antenna (unload_antenna), .unload_base (unload_base),
    .unload_tap_offset (unload_tap_offset), .unload_done (unload_done), .unload_shift (unload_shift),
    .unload_saturated (unload_saturated),
    .post_parity (post_parity), .post_reference (post_reference), .post_mid_slot (post_mid_slot),
    .post_slot (post_slot), .post_shift (post_shift), .post_scale (), .post_noise_log2 (),
    .post_floor (), .post_az_log2 (post_az_log2), .post_beam_shift (post_beam_shift),
    .post_saturated (post_saturated), .finder_start (finder_start), .mid_ready (mid_ready),
    .last_ready (last_ready), .post_abort (post_abort), .post_busy (post_busy),
    .event_marker_error (), .event_overrun (), .event_frame_abandoned (), .event_saturated (),
    .event_schedule_error (), .frame_active (), .shift_table ()
  );

  // UNLOAD
  lory_unload u_unload (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .start (unload_start), .start_antenna (unload_antenna), .start_base (unload_base),
    .start_tap_offset (unload_tap_offset),
    .read_request (), .read_tap (), .read_value_i (bank_read_value_i), .read_value_q (bank_read_value_q),
    .read_saturated (bank_read_saturated),
    .cir_write_enable (), .cir_write_antenna (), .cir_write_address (), .cir_write_data (),
    .done (unload_done), .shift (unload_shift), .saturated (unload_saturated)
  );

  // DRIFT CORRECTOR
  // The finder's done pulse, its results and every SRAM grant and word are left free.
  logic         search_start;
  logic         record_load;
  logic [107:0] phasor_i;
  logic [107:0] phasor_q;

  lory_drift u_drift (
    .clk (clk), .rst_n (started), .scan_en (1'b0),
    .finder_start (finder_start), .mid_ready (mid_ready), .last_ready (last_ready),
    .post_abort (post_abort), .post_busy (post_busy),
    .post_parity (post_parity), .post_reference (post_reference), .post_mid_slot (post_mid_slot),
    .post_slot (post_slot), .post_shift (post_shift),
    .finder_done (finder_done), .first_path_tap (first_path_tap), .align_shift (align_shift),
    .finder_read_request (finder_read_request), .finder_read_antenna (finder_read_antenna),
    .finder_read_address (finder_read_address), .finder_read_grant (),
    .cir_read_request (), .cir_read_antenna (), .cir_read_address (),
    .cir_read_grant (cir_read_grant), .cir_read_data (cir_read_data), .cir_read_valid (cir_read_valid),
    .search_start (search_start), .record_load (record_load),
    .phasor_i (phasor_i), .phasor_q (phasor_q)
  );


  assign record_load = record_ready && !post_abort;

  // SEARCH
  // search_once proves that the search gives a record only in a search that no abort, start or
  // record has followed, which is all that is taken of it here.
  logic search_open = 1'b0;

  always_ff @(posedge clk) begin
    if (post_abort)
      search_open <= 1'b0;
    else if (search_start)
      search_open <= 1'b1;
    else if (record_ready)
      search_open <= 1'b0;
  end

  always_comb begin
    if (record_ready)
      assume (search_open);
  end

  // SIGNALS AS FRAME_PAIR NAMES THEM
  logic wait_mid;
  logic wait_last;

  assign wait_mid = u_drift.state == 4'd2;
  assign wait_last = u_drift.state == 4'd7;

  // DRIFT CORRECTOR FLAGS, AS FRAME_PAIR MODELS THEM
  logic busy_model = 1'b0;
  logic mid_seen_model = 1'b0;
  logic last_seen_model = 1'b0;

  always_ff @(posedge clk) begin
    if (post_abort)
      busy_model <= 1'b0;
    else if (finder_start)
      busy_model <= 1'b1;
    else if (record_ready && !post_abort)
      busy_model <= 1'b0;
    if (post_abort)
      mid_seen_model <= 1'b0;
    else if (mid_ready)
      mid_seen_model <= 1'b1;
    else if (wait_mid && mid_seen_model && !finder_start && !post_abort)
      mid_seen_model <= 1'b0;
    if (post_abort || finder_start)
      last_seen_model <= 1'b0;
    else if (last_ready)
      last_seen_model <= 1'b1;
    else if (wait_last && last_seen_model && !finder_start && !post_abort)
      last_seen_model <= 1'b0;
  end

  // HISTORY THAT FRAME_PAIR KEEPS
  logic mid_taken = 1'b0;
  logic last_taken = 1'b0;
  logic unloading = 1'b0;

  always_ff @(posedge clk) begin
    if (post_abort || finder_start) begin
      mid_taken <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      if (wait_mid && u_drift.mid_seen)
        mid_taken <= 1'b1;
      if (wait_last && u_drift.last_seen)
        last_taken <= 1'b1;
    end
    if (unload_start)
      unloading <= 1'b1;
    else if (unload_done)
      unloading <= 1'b0;
  end

  // GUARANTEES
  // Each assumption of frame_pair, and its model of the drift corrector's flags.
  always_comb begin
    assert (post_busy == busy_model);
    assert (u_drift.mid_seen == mid_seen_model);
    assert (u_drift.last_seen == last_seen_model);
    assert (!(wait_mid && wait_last));
    if (!post_busy)
      assert (!wait_mid && !wait_last);
    if (wait_last)
      assert (mid_taken);
    if (record_ready)
      assert (mid_taken && last_taken && post_busy);
    if (unload_done)
      assert (unloading && !unload_start);
    assert (cfg_mid_slot != 3'd0 && cfg_mid_slot != 3'd7);
  end

`ifndef CLAIM_ONLY
  // INVARIANTS
  // Frame control's are those of frame_pair. The drift corrector is busy exactly outside IDLE,
  // and holds phase A's or both phases' slots in the states after them. The unload is idle
  // outside a run and runs each pass once.
  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] FIND = 4'd1;
  localparam logic [3:0] WAIT_MID = 4'd2;
  localparam logic [3:0] READ = 4'd3;
  localparam logic [3:0] THETA_ZERO = 4'd4;
  localparam logic [3:0] SCALE = 4'd5;
  localparam logic [3:0] ROTATE = 4'd6;
  localparam logic [3:0] WAIT_LAST = 4'd7;
  localparam logic [3:0] SEARCH = 4'd8;
  localparam logic [5:0] LAST_TAP = 6'd23;

  logic       busy_before = 1'b0;
  logic [3:0] state;
  logic       phase_a;
  logic       phase_b;
  logic       mid_seen;
  logic       last_seen;

  assign state = u_drift.state;
  assign phase_a = (state == READ || state == SCALE || state == ROTATE) && !u_drift.phase_b
                || state == THETA_ZERO || state == WAIT_LAST;
  assign phase_b = (state == READ || state == SCALE || state == ROTATE) && u_drift.phase_b
                || state == SEARCH;
  assign mid_seen = u_drift.mid_seen;
  assign last_seen = u_drift.last_seen;

  always_ff @(posedge clk)
    busy_before <= post_busy;

  always_comb begin
    if (started) begin
      // Frame control
      assert (u_frame.post_busy_seen == busy_before);
      assert (u_frame.mode != 2'd3);
      assert (u_frame.mid_copy != 3'd7);
      assert (u_frame.frame_mid != 3'd7);
      if (mid_ready)
        assert (u_frame.mid_sent);
      if (last_ready || (last_seen && !finder_start))
        assert (!u_frame.post_waiting_last);
      if (mid_seen || last_seen)
        assert (post_busy);
      if (u_frame.post_waiting_last)
        assert (post_busy || finder_start);
      if (u_frame.post_owned && mid_seen)
        assert (u_frame.mid_sent);
      if (u_frame.post_owned && last_seen)
        assert (!u_frame.post_waiting_last);
      if (u_frame.segment_open)
        assert (!u_frame.unload_pending);
      if (u_frame.unload_pending && u_frame.unload_parity == u_frame.parity && u_frame.mode != 2'd0)
        assert (u_frame.unload_slot == u_frame.slot);
      if (finder_start || u_frame.finder_due)
        assert (!post_busy);
      if (u_frame.unload_pending && u_frame.unload_slot == u_frame.last_other_slot
          && u_frame.unload_parity == u_frame.parity && u_frame.mode != 2'd0)
        assert (!post_busy);
      if (u_frame.post_owned && !post_busy && !finder_start)
        assert (u_frame.mid_sent && !u_frame.post_waiting_last);
      if (last_taken)
        assert (mid_taken);
      if (mid_taken && !finder_start)
        assert (!mid_seen);
      if (last_taken && !finder_start)
        assert (!last_seen && !u_frame.post_waiting_last);
      assert (u_frame.unload_pending == (unloading || unload_start));
      if (u_frame.post_owned && mid_taken && !finder_start)
        assert (u_frame.mid_sent && !mid_seen);
      if (u_frame.post_owned && last_taken && !finder_start)
        assert (!u_frame.post_waiting_last && !last_seen);

      // Drift corrector
      assert (state <= SEARCH);
      assert (post_busy == (state != IDLE));
      if (phase_a)
        assert (mid_taken);
      if (phase_b)
        assert (mid_taken && last_taken);
      if (state == THETA_ZERO)
        assert (!u_drift.phase_b);
      if (search_start)
        assert (state == SEARCH);
      if (search_open)
        assert (state == SEARCH);

      // Unload
      if (!unloading)
        assert (!u_unload.armed && !u_unload.read_request && !u_unload.tag_valid[0]
                && !u_unload.tag_valid[1] && !unload_done);
      if (unload_done)
        assert (!u_unload.armed && !u_unload.read_request && !u_unload.tag_valid[0]
                && !u_unload.tag_valid[1]);
      if (u_unload.armed)
        assert (!u_unload.read_request && !u_unload.tag_valid[0] && !u_unload.tag_valid[1]);
      if (u_unload.read_request)
        assert (u_unload.read_index <= LAST_TAP);
      if (u_unload.tag_valid[0] && u_unload.tag_pass[0] && u_unload.tag_index[0] == LAST_TAP)
        assert (!u_unload.read_request && !u_unload.armed);
      if (u_unload.tag_valid[1] && u_unload.tag_pass[1] && u_unload.tag_index[1] == LAST_TAP)
        assert (!u_unload.tag_valid[0] && !u_unload.read_request && !u_unload.armed);
    end
  end
`endif

endmodule
