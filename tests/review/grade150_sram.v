module grade150_sram (
  input  wire clk,
  input  wire macro_clk,
  input  wire read_clk,
  input  wire address_d,
  input  wire data_d,
  input  wire mask_d,
  input  wire enable_d,
  input  wire write_d,
  input  wire read_d,
  output wire cir_read_q,
  output wire steer_read_q
);

  wire cir_address, cir_data, cir_enable, cir_write, cir_read;
  wire steer_address, steer_data, steer_mask, steer_enable, steer_write, steer_read;
  wire [31:0] cir_dout;
  wire [47:0] steer_dout;

  // CIR SRAM
  sg13g2_sdfrbpq_1 cir_address_pin (.CLK(clk), .D(address_d), .Q(cir_address));
  sg13g2_sdfrbpq_1 cir_data_pin (.CLK(clk), .D(data_d), .Q(cir_data));
  sg13g2_sdfrbpq_1 cir_enable_pin (.CLK(clk), .D(enable_d), .Q(cir_enable));
  sg13g2_sdfrbpq_1 cir_write_pin (.CLK(clk), .D(write_d), .Q(cir_write));
  sg13g2_sdfrbpq_1 cir_read_pin (.CLK(clk), .D(read_d), .Q(cir_read));

  RM_IHPSG13_1P_256x32_c2_bm_bist cir_macro (
    .A_CLK(macro_clk), .A_MEN(cir_enable), .A_WEN(cir_write), .A_REN(cir_read),
    .A_ADDR({7'b0, cir_address}), .A_DIN({31'b0, cir_data}), .A_DOUT(cir_dout)
  );

  sg13g2_sdfrbpq_1 cir_read_data (.CLK(read_clk), .D(cir_dout[0]), .Q(cir_read_q));

  // STEERING SRAM
  sg13g2_sdfrbpq_1 steer_address_pin (.CLK(clk), .D(address_d), .Q(steer_address));
  sg13g2_sdfrbpq_1 steer_data_pin (.CLK(clk), .D(data_d), .Q(steer_data));
  sg13g2_sdfrbpq_1 steer_mask_pin (.CLK(clk), .D(mask_d), .Q(steer_mask));
  sg13g2_sdfrbpq_1 steer_enable_pin (.CLK(clk), .D(enable_d), .Q(steer_enable));
  sg13g2_sdfrbpq_1 steer_write_pin (.CLK(clk), .D(write_d), .Q(steer_write));
  sg13g2_sdfrbpq_1 steer_read_pin (.CLK(clk), .D(read_d), .Q(steer_read));

  RM_IHPSG13_1P_256x48_c2_bm_bist steer_macro (
    .A_CLK(macro_clk), .A_MEN(steer_enable), .A_WEN(steer_write), .A_REN(steer_read),
    .A_ADDR({7'b0, steer_address}), .A_DIN({47'b0, steer_data}),
    .A_BM({32'b0, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask, steer_mask}), .A_DOUT(steer_dout)
  );

  sg13g2_sdfrbpq_1 steer_read_data (.CLK(read_clk), .D(steer_dout[0]), .Q(steer_read_q));

endmodule
