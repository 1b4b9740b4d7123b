// Reference functions of the finder's compare, the register file's decode and the patched logic.

// COMPARE CONE AS BUILT
module finder_compare_reference (
  input  wire [33:0] u_finder__tap_power,
  input  wire [44:0] u_finder__threshold,
  input  wire [7:0]  u_frame__post_floor,
  input  wire [1:0]  u_frame__post_noise_log2,
  input  wire [5:0]  u_finder__compare_tap,
  input  wire        u_finder__tap_valid,
  input  wire        u_finder__candidate_above,
  output wire        d_above,
  output wire        pass_now,
  output wire        noise_valid,
  output wire        low_or
);
  wire [44:0] threshold = {u_finder__threshold[44:4], 4'b0000};
  wire [40:0] scaled_power = {3'b000, u_finder__tap_power, 4'b0000} << u_frame__post_noise_log2;
  wire above_threshold = {4'b0000, scaled_power} > threshold;
  wire above_floor = u_finder__tap_power > {u_frame__post_floor, 26'd0};
  wire [5:0] noise_taps = 6'(4'd1 << u_frame__post_noise_log2);

  assign d_above = u_finder__tap_valid ? (above_threshold && above_floor) : u_finder__candidate_above;
  assign pass_now = u_finder__tap_valid && above_threshold && above_floor;
  assign noise_valid = u_finder__tap_valid && (u_finder__compare_tap < noise_taps);
  assign low_or = |u_finder__tap_power[25:0];
endmodule

module finder_compare_view (
  input  wire [33:0] u_finder__tap_power,
  input  wire [44:0] u_finder__threshold,
  input  wire [7:0]  u_frame__post_floor,
  input  wire [1:0]  u_frame__post_noise_log2,
  input  wire [5:0]  u_finder__compare_tap,
  input  wire        u_finder__tap_valid,
  input  wire        u_finder__candidate_above,
  output wire        d_above,
  output wire        pass_now,
  output wire        noise_valid,
  output wire        low_or
);
  wire cut_a1;
  wire cut_a2;

  cone u_cone (
    .u_finder__tap_power       (u_finder__tap_power),
    .u_finder__threshold       (u_finder__threshold),
    .u_frame__post_floor       (u_frame__post_floor),
    .u_frame__post_noise_log2  (u_frame__post_noise_log2),
    .u_finder__compare_tap     (u_finder__compare_tap),
    .u_finder__tap_valid       (u_finder__tap_valid),
    .u_finder__candidate_above (u_finder__candidate_above),
    .d_above                   (d_above),
    .cut_a1                    (cut_a1),
    .cut_a2                    (cut_a2),
    .noise_valid               (noise_valid),
    .low_or                    (low_or)
  );

  assign pass_now = !(cut_a1 || cut_a2);
endmodule

// PATCHED FINDER
// candidate_valid_next stands for u_finder/_3856_, the D pin of candidate_valid, a flop without
// enable, so the net is tap_valid && searching && !flush.
module finder_patched_reference (
  input  wire [33:0] u_finder__tap_power,
  input  wire [44:0] u_finder__threshold,
  input  wire [7:0]  u_frame__post_floor,
  input  wire [1:0]  u_frame__post_noise_log2,
  input  wire [5:0]  u_finder__compare_tap,
  input  wire        u_finder__tap_valid,
  input  wire        u_finder__candidate_above,
  input  wire        candidate_valid_next,
  output wire        d_above,
  output wire        floor_rejected
);
  wire [44:0] threshold = {u_finder__threshold[44:4], 4'b0000};
  wire [40:0] scaled_power = {3'b000, u_finder__tap_power, 4'b0000} << u_frame__post_noise_log2;
  wire above_threshold = {4'b0000, scaled_power} > threshold;
  wire above_floor = u_finder__tap_power > {u_frame__post_floor, 26'd0};
  wire [5:0] noise_taps = 6'(4'd1 << u_frame__post_noise_log2);
  wire noise_tap = u_finder__compare_tap < noise_taps;

  assign d_above = u_finder__tap_valid ? (above_threshold && above_floor) : u_finder__candidate_above;
  assign floor_rejected = candidate_valid_next && u_finder__tap_valid && !noise_tap && above_threshold
                       && !above_floor;
endmodule

// REGISTER FILE DECODE
module regs_decode_reference (
  input  wire        u_bridge__busy,
  input  wire [3:0]  u_bridge__copy_address,
  input  wire        u_bridge__copy_register,
  input  wire        u_bridge__copy_write,
  input  wire [30:0] u_frame__shift_table,
  input  wire [6:0]  u_regs__cfg_frame_gap,
  input  wire [2:0]  u_regs__cfg_mid_slot,
  input  wire [6:0]  u_regs__cfg_scale_inverted,
  input  wire [6:0]  u_regs__cfg_schedule,
  input  wire [38:0] u_regs__last_record,
  input  wire [6:0]  u_regs__records_produced,
  output wire        status_write,
  output wire        index_status,
  output wire        read_bit
);
  wire [3:0] index = u_bridge__copy_address;
  logic read_data;

  always_comb begin
    case (index)
      4'd2:    read_data = u_regs__cfg_schedule[6];
      4'd3:    read_data = u_regs__cfg_mid_slot[2];
      4'd4:    read_data = u_regs__cfg_frame_gap[6];
      4'd5:    read_data = !u_regs__cfg_scale_inverted[6];
      4'd7:    read_data = u_frame__shift_table[6];
      4'd8:    read_data = u_frame__shift_table[30];
      4'd9:    read_data = u_regs__last_record[6];
      4'd10:   read_data = u_regs__last_record[38];
      4'd11:   read_data = u_regs__records_produced[6];
      default: read_data = 1'b0;
    endcase
  end

  assign status_write = u_bridge__busy && u_bridge__copy_register && u_bridge__copy_write && index == 4'd1;
  assign index_status = index == 4'd1;
  assign read_bit = read_data;
endmodule
