module grade150_sram_pins (
  input  wire        clk,
  input  wire [7:0]  address,
  input  wire        data,
  input  wire        mask,
  input  wire        enable,
  input  wire        write,
  input  wire        read,
  output wire [31:0] cir_dout,
  output wire [47:0] steer_dout
);

  RM_IHPSG13_1P_256x32_c2_bm_bist cir_macro (
    .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read), .A_ADDR(address),
    .A_DIN({31'b0, data}), .A_BM({31'b0, mask}), .A_DOUT(cir_dout)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist steer_macro (
    .A_CLK(clk), .A_MEN(enable), .A_WEN(write), .A_REN(read), .A_ADDR(address),
    .A_DIN({47'b0, data}), .A_BM({47'b0, mask}), .A_DOUT(steer_dout)
  );

endmodule
