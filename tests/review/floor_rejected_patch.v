// The change mapped onto spare kinds around the finder's compare cone, with its floor pins tied to 0.
module finder_patched_view (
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
  wire cut_a1;
  wire cut_a2;
  wire hold_b1;
  wire noise_valid;
  wire low_or;

  cone_tied u_cone (
    .u_finder__tap_power       (u_finder__tap_power),
    .u_finder__threshold       (u_finder__threshold),
    .u_frame__post_noise_log2  (u_frame__post_noise_log2),
    .u_finder__compare_tap     (u_finder__compare_tap),
    .u_finder__tap_valid       (u_finder__tap_valid),
    .u_finder__candidate_above (u_finder__candidate_above),
    .cut_a1                    (cut_a1),
    .cut_a2                    (cut_a2),
    .hold_b1                   (hold_b1),
    .noise_valid               (noise_valid),
    .low_or                    (low_or)
  );

  // FLOOR COMPARE
  // A ripple of majority stages, tap_power[33:26] + !floor + (tap_power[25:0] != 0), with the
  // carry in alternating polarity so that each bit takes one inverter.
  wire [8:0] carry;        // true polarity at even indices, inverted at odd ones
  wire [7:0] inverted;
  wire [7:0] propagate;
  wire [7:0] generate_bit;

  assign carry[0] = low_or;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
      if (bit_index % 2 == 0) begin : g_even
        sg13g2_inv_1   u_inv  (.A(u_finder__tap_power[26 + bit_index]), .Y(inverted[bit_index]));
        sg13g2_nand2_1 u_prop (.A(inverted[bit_index]), .B(u_frame__post_floor[bit_index]), .Y(propagate[bit_index]));
        sg13g2_nor2_1  u_gen  (.A(inverted[bit_index]), .B(u_frame__post_floor[bit_index]), .Y(generate_bit[bit_index]));
        sg13g2_a21oi_1 u_carry (.A1(propagate[bit_index]), .A2(carry[bit_index]), .B1(generate_bit[bit_index]),
                                .Y(carry[bit_index + 1]));
      end else begin : g_odd
        sg13g2_inv_1   u_inv  (.A(u_frame__post_floor[bit_index]), .Y(inverted[bit_index]));
        sg13g2_nor2_1  u_prop (.A(u_finder__tap_power[26 + bit_index]), .B(inverted[bit_index]), .Y(propagate[bit_index]));
        sg13g2_nand2_1 u_gen  (.A(u_finder__tap_power[26 + bit_index]), .B(inverted[bit_index]), .Y(generate_bit[bit_index]));
        sg13g2_o21ai_1 u_carry (.A1(propagate[bit_index]), .A2(carry[bit_index]), .B1(generate_bit[bit_index]),
                                .Y(carry[bit_index + 1]));
      end
    end
  endgenerate

  wire above_floor = carry[8];

  // CANDIDATE_ABOVE
  wire a2_inverted;
  wire a2_patched;

  sg13g2_inv_1   u_a2_inv (.A(cut_a2), .Y(a2_inverted));
  sg13g2_nand2_1 u_a2_or  (.A(a2_inverted), .B(above_floor), .Y(a2_patched));
`ifdef PLANT_FAULT
  sg13g2_o21ai_1 u_next   (.A1(cut_a1), .A2(cut_a2), .B1(hold_b1), .Y(d_above));
`else
  sg13g2_o21ai_1 u_next   (.A1(cut_a1), .A2(a2_patched), .B1(hold_b1), .Y(d_above));
`endif

  // SET TERM
  wire passed;
  wire passed_inverted;
  wire valid_inverted;

  sg13g2_nor2_1 u_pass      (.A(cut_a1), .B(cut_a2), .Y(passed));
  sg13g2_inv_1  u_pass_inv  (.A(passed), .Y(passed_inverted));
  sg13g2_inv_1  u_valid_inv (.A(candidate_valid_next), .Y(valid_inverted));
  sg13g2_nor4_1 u_set       (.A(valid_inverted), .B(noise_valid), .C(passed_inverted), .D(above_floor),
                             .Y(floor_rejected));
endmodule
