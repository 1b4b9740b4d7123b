--- a/rtl/lory_aoa.sv
+++ b/rtl/lory_aoa.sv
@@ -104,6 +104,7 @@
   logic [15:0] cfg_frame_gap;
   logic [7:0]  cfg_scale;
   logic [1:0]  cfg_noise_log2;
+  logic [7:0]  cfg_floor;
   logic [2:0]  cfg_az_log2;
   logic [3:0]  cfg_beam_shift;
   logic        event_marker_error;
@@ -136,6 +137,7 @@
   logic [17:0] post_shift;
   logic [7:0]  post_scale;
   logic [1:0]  post_noise_log2;
+  logic [7:0]  post_floor;
   logic [2:0]  post_az_log2;
   logic [3:0]  post_beam_shift;
   logic        post_saturated;
@@ -161,6 +163,7 @@
     .cfg_frame_gap         (cfg_frame_gap),
     .cfg_scale             (cfg_scale),
     .cfg_noise_log2        (cfg_noise_log2),
+    .cfg_floor             (cfg_floor),
     .cfg_az_log2           (cfg_az_log2),
     .cfg_beam_shift        (cfg_beam_shift),
     .segment_beat          (segment_beat),
@@ -179,6 +182,7 @@
     .post_shift            (post_shift),
     .post_scale            (post_scale),
     .post_noise_log2       (post_noise_log2),
+    .post_floor            (post_floor),
     .post_az_log2          (post_az_log2),
     .post_beam_shift       (post_beam_shift),
     .post_saturated        (post_saturated),
@@ -446,6 +450,7 @@
     .post_shift      (post_shift),
     .post_scale      (post_scale),
     .post_noise_log2 (post_noise_log2),
+    .post_floor      (post_floor),
     .read_request    (finder_read_request),
     .read_antenna    (finder_read_antenna),
     .read_address    (finder_read_address),
@@ -565,6 +570,7 @@
     .cfg_frame_gap         (cfg_frame_gap),
     .cfg_scale             (cfg_scale),
     .cfg_noise_log2        (cfg_noise_log2),
+    .cfg_floor             (cfg_floor),
     .cfg_az_log2           (cfg_az_log2),
     .cfg_beam_shift        (cfg_beam_shift)
   );
--- a/rtl/lory_first_path.sv
+++ b/rtl/lory_first_path.sv
@@ -10,6 +10,7 @@
   input  logic [17:0] post_shift,
   input  logic [7:0]  post_scale,
   input  logic [1:0]  post_noise_log2,
+  input  logic [7:0]  post_floor,
   output logic        read_request,
   output logic [2:0]  read_antenna,
   output logic [7:0]  read_address,
@@ -143,6 +144,7 @@
   logic [TAP_BITS-1:0] best_tap;
   logic [40:0]         scaled_power;
   logic                above_threshold;
+  logic                above_floor;
   logic                new_best;
   logic                noise_tap;
   logic [33:0]         candidate_power;
@@ -154,6 +156,7 @@
 
   assign scaled_power = {3'b000, tap_power, 4'b0000} << post_noise_log2;
   assign above_threshold = {4'b0000, scaled_power} > threshold;
+  assign above_floor = tap_power > {post_floor, 26'd0};
   assign new_best = tap_power > best_power;
   assign noise_tap = compare_tap < noise_taps;
 
@@ -303,7 +306,7 @@
       candidate_valid <= tap_valid && searching && !flush;
       if (tap_valid) begin
         candidate_power <= tap_power;
-        candidate_above <= above_threshold;
+        candidate_above <= above_threshold && above_floor;
         candidate_better <= new_best;
         candidate_noise <= noise_tap;
       end
--- a/rtl/lory_frame_control.sv
+++ b/rtl/lory_frame_control.sv
@@ -20,6 +20,7 @@
   input  logic [15:0] cfg_frame_gap,
   input  logic [7:0]  cfg_scale,
   input  logic [1:0]  cfg_noise_log2,
+  input  logic [7:0]  cfg_floor,
   input  logic [2:0]  cfg_az_log2,
   input  logic [3:0]  cfg_beam_shift,
 
@@ -44,6 +45,7 @@
   output logic [17:0] post_shift,
   output logic [7:0]  post_scale,
   output logic [1:0]  post_noise_log2,
+  output logic [7:0]  post_floor,
   output logic [2:0]  post_az_log2,
   output logic [3:0]  post_beam_shift,
   output logic        post_saturated,
@@ -88,6 +90,7 @@
   logic [2:0]  frame_mid;
   logic [7:0]  frame_scale;
   logic [1:0]  frame_noise_log2;
+  logic [7:0]  frame_floor;
   logic [2:0]  frame_az_log2;
   logic [3:0]  frame_beam_shift;
 
@@ -304,6 +307,7 @@
       frame_mid        <= '0;
       frame_scale      <= '0;
       frame_noise_log2 <= '0;
+      frame_floor      <= '0;
       frame_az_log2    <= '0;
       frame_beam_shift <= '0;
     end else if (new_frame) begin
@@ -312,6 +316,7 @@
       frame_mid        <= mid_copy;
       frame_scale      <= cfg_scale;
       frame_noise_log2 <= cfg_noise_log2;
+      frame_floor      <= cfg_floor;
       frame_az_log2    <= cfg_az_log2;
       frame_beam_shift <= cfg_beam_shift;
     end
@@ -468,6 +473,7 @@
       post_shift      <= '0;
       post_scale      <= '0;
       post_noise_log2 <= '0;
+      post_floor      <= '0;
       post_az_log2    <= '0;
       post_beam_shift <= '0;
     end else if (finder_go) begin
@@ -476,6 +482,7 @@
       post_mid_slot   <= frame_mid;
       post_scale      <= frame_scale;
       post_noise_log2 <= frame_noise_log2;
+      post_floor      <= frame_floor;
       post_az_log2    <= frame_az_log2;
       post_beam_shift <= frame_beam_shift;
       for (int a = 0; a < 6; a++) begin
--- a/rtl/lory_registers.sv
+++ b/rtl/lory_registers.sv
@@ -34,6 +34,7 @@
   output logic [15:0] cfg_frame_gap,
   output logic [7:0]  cfg_scale,
   output logic [1:0]  cfg_noise_log2,
+  output logic [7:0]  cfg_floor,
   output logic [2:0]  cfg_az_log2,
   output logic [3:0]  cfg_beam_shift
 );
@@ -89,6 +90,7 @@
       cfg_frame_gap  <= 16'd256;
       cfg_scale      <= 8'h40;
       cfg_noise_log2 <= 2'd2;
+      cfg_floor      <= 8'd0;
       cfg_az_log2    <= 3'd5;
       cfg_beam_shift <= 4'd8;
     end else begin
@@ -110,6 +112,7 @@
       if (write_detect) begin
         cfg_scale      <= reg_write_data[7:0];
         cfg_noise_log2 <= reg_write_data[9:8];
+        cfg_floor      <= reg_write_data[23:16];
       end
       if (write_search) begin
         cfg_az_log2    <= reg_write_data[2:0];
@@ -162,7 +165,7 @@
       INDEX_SCHEDULE:  reg_read_data = {8'd0, cfg_schedule};
       INDEX_REFERENCE: reg_read_data = {25'd0, cfg_mid_slot, 1'b0, cfg_reference};
       INDEX_FRAME_GAP: reg_read_data = {16'd0, cfg_frame_gap};
-      INDEX_DETECT:    reg_read_data = {22'd0, cfg_noise_log2, cfg_scale};
+      INDEX_DETECT:    reg_read_data = {8'd0, cfg_floor, 6'd0, cfg_noise_log2, cfg_scale};
       INDEX_SEARCH:    reg_read_data = {20'd0, cfg_beam_shift, 5'd0, cfg_az_log2};
       INDEX_SHIFT0:    reg_read_data = {8'd0, shift_table[23:0]};
       INDEX_SHIFT1:    reg_read_data = {8'd0, shift_table[47:24]};
