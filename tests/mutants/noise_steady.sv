// The noise tap count seen by the finder changes only in a cycle that carries finder_start.
module noise_steady (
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
  input  logic [7:0]  cfg_floor,
  input  logic [1:0]  cfg_noise_log2,
  input  logic [2:0]  cfg_az_log2,
  input  logic [3:0]  cfg_beam_shift,
  input  logic        unload_done,
  input  logic [2:0]  unload_shift,
  input  logic        unload_saturated,
  input  logic        post_busy
);

  logic [1:0] post_noise_log2;
  logic       finder_start;

  lory_frame_control u_frame (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_start (beat_start), .beat_end (beat_end),
    .beat_antenna (beat_antenna), .beat_odd_offset (beat_odd_offset),
    .cfg_write (1'b1), .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule), .cfg_reference (cfg_reference),
    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale), .cfg_floor (cfg_floor),
    .cfg_noise_log2 (cfg_noise_log2), .cfg_az_log2 (cfg_az_log2), .cfg_beam_shift (cfg_beam_shift),
    .segment_beat (), .segment_first (), .unload_start (), .unload_antenna (), .unload_base (),
    .unload_tap_offset (), .unload_done (unload_done), .unload_shift (unload_shift),
    .unload_saturated (unload_saturated),
    .post_parity (), .post_reference (), .post_mid_slot (), .post_slot (), .post_shift (),
    .post_scale (), .post_floor (), .post_noise_log2 (post_noise_log2), .post_az_log2 (), .post_beam_shift (),
    .post_saturated (), .finder_start (finder_start), .mid_ready (), .last_ready (), .post_abort (),
    .post_busy (post_busy),
    .event_marker_error (), .event_overrun (), .event_frame_abandoned (), .event_saturated (),
    .event_schedule_error (), .frame_active (), .shift_table ()
  );

  logic       started = 1'b0;
  logic [1:0] noise_before = 2'd0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    noise_before <= post_noise_log2;
  end

  always_comb begin
    if (started && !finder_start)
      assert (post_noise_log2 == noise_before);
  end

endmodule
