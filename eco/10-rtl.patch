diff -ru a/rtl/lory_aoa.sv b/rtl/lory_aoa.sv
--- a/rtl/lory_aoa.sv	2026-12-21 09:25:35.132265507 +0000
+++ b/rtl/lory_aoa.sv	2026-12-21 09:25:38.425275159 +0000
@@ -114,6 +114,7 @@
   logic        event_saturated;
   logic        event_schedule_error;
   logic        event_record_overrun;
+  logic        event_floor_rejected;
   logic        frame_active;
   logic        post_busy;
   logic [47:0] shift_table;
@@ -471,7 +472,8 @@
     .finder_done     (finder_done),
     .first_path_tap  (first_path_tap),
     .no_path         (no_path),
-    .align_shift     (align_shift)
+    .align_shift     (align_shift),
+    .floor_rejected  (event_floor_rejected)
   );
 
   lory_drift #(
@@ -568,6 +570,7 @@
     .event_frame_abandoned (event_frame_abandoned),
     .event_saturated       (event_saturated),
     .event_schedule_error  (event_schedule_error),
+    .event_floor_rejected  (event_floor_rejected),
     .frame_active          (frame_active),
     .post_busy             (post_busy),
     .aoa_valid             (aoa_valid),
diff -ru a/rtl/lory_first_path.sv b/rtl/lory_first_path.sv
--- a/rtl/lory_first_path.sv	2026-12-21 09:25:35.132708123 +0000
+++ b/rtl/lory_first_path.sv	2026-12-21 09:25:35.323858609 +0000
@@ -21,7 +21,8 @@
   output logic        finder_done,
   output logic [7:0]  first_path_tap,
   output logic        no_path,
-  output logic [2:0]  align_shift
+  output logic [2:0]  align_shift,
+  output logic        floor_rejected
 );
 
   localparam int TAP_BITS = 6;
@@ -167,6 +168,11 @@
   assign new_best = tap_power > best_power;
   assign noise_tap = compare_tap < noise_taps;
 
+  // FLOOR REJECTION
+  // At the compare of a tap after the noise taps, while the search is on, the tap crosses the
+  // noise-scaled threshold but not the floor: the floor alone keeps it from being the first path.
+  assign floor_rejected = tap_valid && searching && !flush && !noise_tap && above_threshold && !above_floor;
+
   always_comb begin
     case (threshold_step)
       2'd3:    scale_pair = post_scale[7:6];
diff -ru a/rtl/lory_registers.sv b/rtl/lory_registers.sv
--- a/rtl/lory_registers.sv	2026-12-21 09:25:35.133065133 +0000
+++ b/rtl/lory_registers.sv	2026-12-21 09:25:35.324695806 +0000
@@ -19,6 +19,7 @@
   input  logic        event_frame_abandoned,
   input  logic        event_saturated,
   input  logic        event_schedule_error,
+  input  logic        event_floor_rejected,
   input  logic        frame_active,
   input  logic        post_busy,
   input  logic        aoa_valid,
@@ -59,6 +60,8 @@
   logic [5:0]  sticky;                  // STATUS[5:0]
   logic [5:0]  sticky_events;
   logic [5:0]  sticky_clear;
+  logic        floor_rejected;          // STATUS[6]
+  logic        floor_rejected_clear;
   logic [63:0] last_record;
   logic [15:0] records_produced;
   logic [15:0] records_dropped;
@@ -154,6 +157,18 @@
     end
   end
 
+  // FLOOR REJECTION
+  // Sticky like the bits above, and set the same way: a set in the cycle of a clear wins.
+  assign floor_rejected_clear = reg_write && (reg_index == INDEX_STATUS) && reg_write_data[6];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_rejected <= 1'b0;
+    end else begin
+      floor_rejected <= (floor_rejected && !floor_rejected_clear) || event_floor_rejected;
+    end
+  end
+
   // LAST RECORD AND COUNTS
   lory_clock_gate u_record_gate (
     .clk         (clk),
@@ -182,7 +197,7 @@
   always_comb begin
     case (reg_index)
       INDEX_CTRL:      reg_read_data = {31'd0, cfg_enable};
-      INDEX_STATUS:    reg_read_data = {21'd0, aoa_valid, post_busy, frame_active, 2'd0, sticky};
+      INDEX_STATUS:    reg_read_data = {21'd0, aoa_valid, post_busy, frame_active, 1'b0, floor_rejected, sticky};
       INDEX_SCHEDULE:  reg_read_data = {8'd0, cfg_schedule};
       INDEX_REFERENCE: reg_read_data = {25'd0, cfg_mid_slot, 1'b0, cfg_reference};
       INDEX_FRAME_GAP: reg_read_data = {16'd0, cfg_frame_gap};
