// The new gates on the compare's latest net, beside the gate they load, for a first timing estimate.
module floor_rejected_estimate (
  input  wire a2_source,
  input  wire a1,
  input  wire hold,
  input  wire above_floor,
  input  wire valid_inverted,
  input  wire noise_valid,
  input  wire zero,
  output wire d_before,
  output wire d_after,
  output wire sticky_d
);
  wire a2_before;
  wire a2_after;
  wire a2_inverted;
  wire a2_patched;
  wire passed;
  wire set_inverted;
  wire hold_term;

  // AS BUILT
  sg13g2_nor3_1  u_before  (.A(a2_source), .B(zero), .C(zero), .Y(a2_before));
  sg13g2_o21ai_1 u_next0   (.A1(a1), .A2(a2_before), .B1(hold), .Y(d_before));

  // AS PLANNED
  sg13g2_nor3_1  u_after   (.A(a2_source), .B(zero), .C(zero), .Y(a2_after));
  sg13g2_inv_1   u_a2_inv  (.A(a2_after), .Y(a2_inverted));
  sg13g2_nand2_1 u_a2_or   (.A(a2_inverted), .B(above_floor), .Y(a2_patched));
  sg13g2_o21ai_1 u_next1   (.A1(a1), .A2(a2_patched), .B1(hold), .Y(d_after));

  sg13g2_nor2_1  u_pass    (.A(a1), .B(a2_after), .Y(passed));
  sg13g2_nand4_1 u_set     (.A(passed), .B(valid_inverted), .C(noise_valid), .D(above_floor), .Y(set_inverted));
  sg13g2_nand2_1 u_hold    (.A(zero), .B(zero), .Y(hold_term));
  sg13g2_nand2_1 u_sticky  (.A(set_inverted), .B(hold_term), .Y(sticky_d));
endmodule
