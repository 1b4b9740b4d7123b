diff --git a/tests/mutants/finder_pair.sv b/tests/mutants/finder_pair.sv
index 261d07c..32e145c 100644
--- a/tests/mutants/finder_pair.sv
+++ b/tests/mutants/finder_pair.sv
@@ -7,6 +7,7 @@ module finder_pair (
   input  logic [17:0] post_shift,
   input  logic [7:0]  post_scale,
   input  logic [1:0]  post_noise_log2,
+  input  logic [7:0]  post_floor,
   input  logic        read_grant,
   input  logic [31:0] read_data,
   input  logic        read_valid
@@ -27,6 +28,7 @@ module finder_pair (
     .post_shift      (post_shift),
     .post_scale      (post_scale),
     .post_noise_log2 (post_noise_log2),
+    .post_floor      (post_floor),
     .read_request    (outputs_original[0]),
     .read_antenna    (outputs_original[3:1]),
     .read_address    (outputs_original[11:4]),
@@ -48,6 +50,7 @@ module finder_pair (
     .post_shift      (post_shift),
     .post_scale      (post_scale),
     .post_noise_log2 (post_noise_log2),
+    .post_floor      (post_floor),
     .read_request    (outputs_mutant[0]),
     .read_antenna    (outputs_mutant[3:1]),
     .read_address    (outputs_mutant[11:4]),
diff --git a/tests/mutants/noise_steady.sv b/tests/mutants/noise_steady.sv
index af80157..b9a8b22 100644
--- a/tests/mutants/noise_steady.sv
+++ b/tests/mutants/noise_steady.sv
@@ -12,6 +12,7 @@ module noise_steady (
   input  logic [2:0]  cfg_mid_slot,
   input  logic [15:0] cfg_frame_gap,
   input  logic [7:0]  cfg_scale,
+  input  logic [7:0]  cfg_floor,
   input  logic [1:0]  cfg_noise_log2,
   input  logic [2:0]  cfg_az_log2,
   input  logic [3:0]  cfg_beam_shift,
@@ -29,13 +30,13 @@ module noise_steady (
     .beat_valid (beat_valid), .beat_start (beat_start), .beat_end (beat_end),
     .beat_antenna (beat_antenna), .beat_odd_offset (beat_odd_offset),
     .cfg_enable (cfg_enable), .cfg_schedule (cfg_schedule), .cfg_reference (cfg_reference),
-    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale),
+    .cfg_mid_slot (cfg_mid_slot), .cfg_frame_gap (cfg_frame_gap), .cfg_scale (cfg_scale), .cfg_floor (cfg_floor),
     .cfg_noise_log2 (cfg_noise_log2), .cfg_az_log2 (cfg_az_log2), .cfg_beam_shift (cfg_beam_shift),
     .segment_beat (), .segment_first (), .unload_start (), .unload_antenna (), .unload_base (),
     .unload_tap_offset (), .unload_done (unload_done), .unload_shift (unload_shift),
     .unload_saturated (unload_saturated),
     .post_parity (), .post_reference (), .post_mid_slot (), .post_slot (), .post_shift (),
-    .post_scale (), .post_noise_log2 (post_noise_log2), .post_az_log2 (), .post_beam_shift (),
+    .post_scale (), .post_floor (), .post_noise_log2 (post_noise_log2), .post_az_log2 (), .post_beam_shift (),
     .post_saturated (), .finder_start (finder_start), .mid_ready (), .last_ready (), .post_abort (),
     .post_busy (post_busy),
     .event_marker_error (), .event_overrun (), .event_frame_abandoned (), .event_saturated (),
