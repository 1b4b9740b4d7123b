// Segment acceptance, frame schedule, gap counter, shift table and post-processing triggers.
module lory_frame_control #(
  parameter int WINDOW_TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REGISTERED BEAT
  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [2:0]  beat_antenna,
  input  logic        beat_odd_offset,     // seg_offset[0]

  // CONFIGURATION
  input  logic        cfg_write,           // register write strobe of the bridge
  input  logic        cfg_enable,
  input  logic [23:0] cfg_schedule,
  input  logic [2:0]  cfg_reference,
  input  logic [2:0]  cfg_mid_slot,
  input  logic [15:0] cfg_frame_gap,
  input  logic [7:0]  cfg_scale,
  input  logic [1:0]  cfg_noise_log2,
  input  logic [7:0]  cfg_floor,
  input  logic [2:0]  cfg_az_log2,
  input  logic [3:0]  cfg_beam_shift,

  // BANK, PRE-SUM STAGE
  output logic        segment_beat,
  output logic        segment_first,

  // UNLOAD
  output logic        unload_start,
  output logic [2:0]  unload_antenna,
  output logic [7:0]  unload_base,
  output logic        unload_tap_offset,
  input  logic        unload_done,
  input  logic [2:0]  unload_shift,
  input  logic        unload_saturated,

  // POST-PROCESSING
  output logic        post_parity,
  output logic [2:0]  post_reference,
  output logic [2:0]  post_mid_slot,
  output logic [17:0] post_slot,
  output logic [17:0] post_shift,
  output logic [7:0]  post_scale,
  output logic [1:0]  post_noise_log2,
  output logic [7:0]  post_floor,
  output logic [2:0]  post_az_log2,
  output logic [3:0]  post_beam_shift,
  output logic        post_saturated,
  output logic        finder_start,
  output logic        mid_ready,
  output logic        last_ready,
  output logic        post_abort,
  input  logic        post_busy,

  // STATUS
  output logic        event_marker_error,
  output logic        event_overrun,
  output logic        event_frame_abandoned,
  output logic        event_saturated,
  output logic        event_schedule_error,
  output logic        frame_active,
  output logic [47:0] shift_table
);

  typedef enum logic [1:0] {
    WAIT     = 2'd0,
    IN_FRAME = 2'd1,
    COMPLETE = 2'd2
  } mode_t;

  // Frame state
  mode_t       mode;
  logic        segment_open;
  logic [2:0]  slot;                       // slot of the open or last taken segment
  logic        segment_tap_offset;
  logic [2:0]  segment_antenna;
  logic        parity;
  logic [15:0] gap_count;

  // Configuration copy and frame snapshot
  logic        copy_load;                  // configuration may have changed at the last edge
  logic [23:0] schedule_copy;
  logic [2:0]  reference_copy;
  logic [2:0]  mid_copy;
  logic        schedule_valid;
  logic [23:0] frame_schedule;
  logic [2:0]  frame_reference;
  logic [2:0]  frame_mid;
  logic [7:0]  frame_scale;
  logic [1:0]  frame_noise_log2;
  logic [7:0]  frame_floor;
  logic [2:0]  frame_az_log2;
  logic [3:0]  frame_beam_shift;

  // Unload bookkeeping
  logic        unload_pending;             // from the taken seg_end to the last write
  logic [2:0]  unload_slot;
  logic        unload_parity;

  // Post-processing bookkeeping
  logic        frame_saturated;
  logic        mid_unloaded;
  logic        mid_sent;
  logic        finder_due;
  logic        post_owned;                 // post-processing runs for the current frame
  logic        post_waiting_last;
  logic        post_busy_seen;

  // Gated clocks
  logic        copy_clk;
  logic        snapshot_clk;
  logic        post_clk;
  logic        shift_clk;

  // Decision of the current beat
  logic        start_beat;
  logic        end_beat;
  logic        gap_expired;
  logic [2:0]  next_slot;
  logic [2:0]  expected_antenna;
  logic [2:0]  last_other_slot;
  mode_t       mode_next;
  logic        open_next;
  logic [2:0]  slot_next;
  logic        take;
  logic        new_frame;
  logic        close;
  logic        marker_error;
  logic        schedule_error;
  logic        overrun;
  logic        abandon;
  logic        fail;                       // the current frame ends without a record

  // Unload completion
  logic        done_current;
  logic        finder_go;
  logic        abort;
  logic [1:0]  visit;
  logic [7:0]  base_next;

  // SCHEDULE CHECK
  function automatic logic check_schedule(input logic [23:0] schedule, input logic [2:0] reference,
                                          input logic [2:0] mid);
    logic [7:0] others;
    logic       ends;
    others = '0;
    for (int s = 1; s < 7; s++) begin
      if (3'(s) != mid) begin
        others[schedule[3*s+:3]] = 1'b1;
      end
    end
    ends = schedule[2:0] == reference && schedule[23:21] == reference && schedule[3*mid+:3] == reference;
    check_schedule = ends && reference <= 3'd5 && others == (8'h3F & ~(8'd1 << reference));
  endfunction

  // Slot of an antenna in the frame, 0 for the reference.
  function automatic logic [2:0] slot_of(input logic [23:0] schedule, input logic [2:0] mid,
                                         input logic [2:0] antenna);
    slot_of = 3'd0;
    for (int s = 1; s < 7; s++) begin
      if (3'(s) != mid && schedule[3*s+:3] == antenna) begin
        slot_of = 3'(s);
      end
    end
  endfunction

  // CONFIGURATION COPY
  // The copy follows the registers, which change only at reset and on a register write. The load
  // flag resets to 1, so the first edge after each reset takes the registers' reset values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_load <= 1'b1;
    end else begin
      copy_load <= cfg_write;
    end
  end

  lory_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_copy  <= '0;
      reference_copy <= '0;
      mid_copy       <= '0;
      schedule_valid <= 1'b0;
    end else begin
      schedule_copy  <= cfg_schedule;
      reference_copy <= cfg_reference;
      mid_copy       <= cfg_mid_slot;
      schedule_valid <= check_schedule(cfg_schedule, cfg_reference, cfg_mid_slot);
    end
  end

  // GAP COUNTER
  assign start_beat  = beat_valid && beat_start;
  assign end_beat    = beat_valid && beat_end;
  assign gap_expired = gap_count > cfg_frame_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else if (segment_open || start_beat || end_beat) begin
      gap_count <= '0;
    end else if (gap_count != 16'hFFFF) begin
      gap_count <= gap_count + 16'd1;
    end
  end

  // SEGMENT DECISION
  assign next_slot        = slot + 3'd1;
  assign expected_antenna = frame_schedule[3*next_slot+:3];
  assign last_other_slot  = frame_mid == 3'd6 ? 3'd5 : 3'd6;

  always_comb begin
    mode_next      = mode;
    open_next      = segment_open;
    slot_next      = slot;
    take           = 1'b0;
    new_frame      = 1'b0;
    close          = 1'b0;
    marker_error   = 1'b0;
    schedule_error = 1'b0;
    overrun        = 1'b0;
    abandon        = 1'b0;
    fail           = 1'b0;

    // Start marker
    if (start_beat) begin
      if (!cfg_enable) begin
        fail      = mode == IN_FRAME;
        mode_next = WAIT;
        open_next = 1'b0;
      end else if (gap_expired) begin
        abandon   = mode == IN_FRAME;
        fail      = mode == IN_FRAME;
        new_frame = 1'b1;
        mode_next = WAIT;
        if (!schedule_valid) begin
          schedule_error = 1'b1;
        end else if (beat_antenna != schedule_copy[2:0]) begin
          marker_error = 1'b1;
        end else if (unload_pending) begin
          overrun = 1'b1;
        end else begin
          take      = 1'b1;
          mode_next = IN_FRAME;
          open_next = 1'b1;
          slot_next = 3'd0;
        end
      end else if (mode == IN_FRAME && segment_open) begin
        marker_error = 1'b1;
        fail         = 1'b1;
        mode_next    = WAIT;
        open_next    = 1'b0;
      end else if (mode == IN_FRAME) begin
        if (beat_antenna != expected_antenna) begin
          marker_error = 1'b1;
          fail         = 1'b1;
          mode_next    = WAIT;
        end else if (unload_pending) begin
          overrun   = 1'b1;
          fail      = 1'b1;
          mode_next = WAIT;
        end else begin
          take      = 1'b1;
          open_next = 1'b1;
          slot_next = next_slot;
        end
      end else if (mode == COMPLETE) begin
        marker_error = 1'b1;
        fail         = 1'b1;
      end
    end

    // End marker
    if (end_beat && mode_next == IN_FRAME) begin
      if (open_next) begin
        close     = 1'b1;
        open_next = 1'b0;
        if (slot_next == 3'd7) begin
          mode_next = COMPLETE;
        end else if (slot_next == last_other_slot && post_busy) begin
          // The finder of this frame would start while the previous frame still needs it.
          overrun   = 1'b1;
          fail      = 1'b1;
          mode_next = WAIT;
        end
      end else begin
        marker_error = 1'b1;
        fail         = 1'b1;
        mode_next    = WAIT;
      end
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode               <= WAIT;
      segment_open       <= 1'b0;
      slot               <= '0;
      parity             <= 1'b1;
      segment_tap_offset <= 1'b0;
      segment_antenna    <= '0;
    end else begin
      mode         <= mode_next;
      segment_open <= open_next;
      slot         <= slot_next;
      if (new_frame) begin
        parity <= !parity;
      end
      if (take) begin
        segment_tap_offset <= beat_odd_offset;
        segment_antenna    <= beat_antenna;
      end
    end
  end

  // FRAME SNAPSHOT
  // A new frame needs a start beat, which is the shallower enable. This gate and those of the
  // shift table and the post-processing copy stay open during reset, so that their registers take
  // their reset values at a clock edge too, since a simulation that starts in reset sees no edge of
  // the reset net.
  lory_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (start_beat || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_schedule   <= '0;
      frame_reference  <= '0;
      frame_mid        <= '0;
      frame_scale      <= '0;
      frame_noise_log2 <= '0;
      frame_floor      <= '0;
      frame_az_log2    <= '0;
      frame_beam_shift <= '0;
    end else if (new_frame) begin
      frame_schedule   <= schedule_copy;
      frame_reference  <= reference_copy;
      frame_mid        <= mid_copy;
      frame_scale      <= cfg_scale;
      frame_noise_log2 <= cfg_noise_log2;
      frame_floor      <= cfg_floor;
      frame_az_log2    <= cfg_az_log2;
      frame_beam_shift <= cfg_beam_shift;
    end
  end

  // BANK CONTROL AND UNLOAD START
  // A one-beat segment takes its tap offset from the beat itself.
  always_comb begin
    visit = 2'd0;
    if (slot_next == 3'd7) begin
      visit = 2'd2;
    end else if (slot_next != 3'd0 && slot_next == frame_mid) begin
      visit = 2'd1;
    end
  end

  always_comb begin
    base_next = {parity ^ new_frame, 7'd0};
    if (visit == 2'd1) begin
      base_next = base_next + 8'(WINDOW_TAPS);
    end else if (visit == 2'd2) begin
      base_next = base_next + 8'(2 * WINDOW_TAPS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_beat      <= 1'b0;
      segment_first     <= 1'b0;
      unload_start      <= 1'b0;
      unload_antenna    <= '0;
      unload_base       <= '0;
      unload_tap_offset <= 1'b0;
    end else begin
      segment_beat  <= beat_valid && (take || (segment_open && mode_next == IN_FRAME) || close);
      segment_first <= take;
      unload_start  <= close;
      if (close) begin
        unload_antenna    <= take ? beat_antenna : segment_antenna;
        unload_base       <= base_next;
        unload_tap_offset <= take ? beat_odd_offset : segment_tap_offset;
      end
    end
  end

  // UNLOAD BOOKKEEPING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_pending <= 1'b0;
      unload_slot    <= '0;
      unload_parity  <= 1'b0;
    end else begin
      if (close) begin
        unload_pending <= 1'b1;
        unload_slot    <= slot_next;
        unload_parity  <= parity ^ new_frame;
      end else if (unload_done) begin
        unload_pending <= 1'b0;
      end
    end
  end

  // SHIFT TABLE
  // The entry is decoded by a loop, because a part-select whose offset varies on the left of an
  // assignment is read differently by different simulators once synthesized.
  lory_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (unload_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_table <= '0;
    end else if (unload_done) begin
      for (int entry = 0; entry < 16; entry++) begin
        if (entry == {unload_parity, unload_slot}) begin
          shift_table[3*entry+:3] <= unload_shift;
        end
      end
    end
  end

  // TRIGGERS
  // A failing frame goes to WAIT at once, so an unload of the current parity that ends in
  // IN_FRAME or COMPLETE belongs to a frame that can still give a record.
  assign done_current = unload_done && unload_parity == parity && mode != WAIT;
  assign finder_go    = finder_due && mode != WAIT && !fail && !new_frame;
  assign abort        = post_owned && fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_saturated   <= 1'b0;
      mid_unloaded      <= 1'b0;
      mid_sent          <= 1'b0;
      finder_due        <= 1'b0;
      post_owned        <= 1'b0;
      post_waiting_last <= 1'b0;
      post_busy_seen    <= 1'b0;
      post_saturated    <= 1'b0;
      finder_start      <= 1'b0;
      mid_ready         <= 1'b0;
      last_ready        <= 1'b0;
      post_abort        <= 1'b0;
    end else begin
      finder_start   <= 1'b0;
      mid_ready      <= 1'b0;
      last_ready     <= 1'b0;
      post_abort     <= 1'b0;
      finder_due     <= done_current && unload_slot == last_other_slot;
      post_busy_seen <= post_busy;

      if (new_frame) begin
        frame_saturated <= 1'b0;
        mid_unloaded    <= 1'b0;
        mid_sent        <= 1'b0;
      end else if (done_current) begin
        frame_saturated <= frame_saturated || unload_saturated;
        if (unload_slot == frame_mid) begin
          mid_unloaded <= 1'b1;
        end
      end

      if (finder_go) begin
        finder_start      <= 1'b1;
        post_owned        <= 1'b1;
        post_waiting_last <= 1'b1;
        post_saturated    <= frame_saturated;
      end else if (abort) begin
        post_abort        <= 1'b1;
        post_owned        <= 1'b0;
        post_waiting_last <= 1'b0;
      end else begin
        // Ownership ends with a new frame or once the record is handed over.
        if (new_frame || (post_busy_seen && !post_busy)) begin
          post_owned <= 1'b0;
        end
        if (post_owned && mid_unloaded && !mid_sent) begin
          mid_ready <= 1'b1;
          mid_sent  <= 1'b1;
        end
        if (unload_done && post_waiting_last && unload_parity == post_parity) begin
          post_saturated <= post_saturated || unload_saturated;
          if (unload_slot == 3'd7) begin
            last_ready        <= 1'b1;
            post_waiting_last <= 1'b0;
          end
        end
      end
    end
  end

  // POST-PROCESSING CONFIGURATION
  // The finder can start only in the cycle after finder_due, so that flop opens the gate.
  lory_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (finder_due || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_parity     <= 1'b0;
      post_reference  <= '0;
      post_mid_slot   <= '0;
      post_slot       <= '0;
      post_shift      <= '0;
      post_scale      <= '0;
      post_noise_log2 <= '0;
      post_floor      <= '0;
      post_az_log2    <= '0;
      post_beam_shift <= '0;
    end else if (finder_go) begin
      post_parity     <= parity;
      post_reference  <= frame_reference;
      post_mid_slot   <= frame_mid;
      post_scale      <= frame_scale;
      post_noise_log2 <= frame_noise_log2;
      post_floor      <= frame_floor;
      post_az_log2    <= frame_az_log2;
      post_beam_shift <= frame_beam_shift;
      for (int a = 0; a < 6; a++) begin
        post_slot[3*a+:3]  <= slot_of(frame_schedule, frame_mid, 3'(a));
        post_shift[3*a+:3] <= shift_table[24*parity+3*slot_of(frame_schedule, frame_mid, 3'(a))+:3];
      end
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_marker_error    <= 1'b0;
      event_overrun         <= 1'b0;
      event_frame_abandoned <= 1'b0;
      event_saturated       <= 1'b0;
      event_schedule_error  <= 1'b0;
    end else begin
      event_marker_error    <= marker_error;
      event_overrun         <= overrun;
      event_frame_abandoned <= abandon;
      event_saturated       <= unload_done && unload_saturated;
      event_schedule_error  <= schedule_error;
    end
  end

  assign frame_active = mode == IN_FRAME;

endmodule
