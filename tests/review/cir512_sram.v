module cir512_sram (
  input  wire clk,
  input  wire macro_clk,
  input  wire read_clk,
  input  wire address_d,
  input  wire data_d,
  input  wire enable_d,
  input  wire write_d,
  input  wire read_d,
  output wire read_q
);

  wire address, data, enable, write, read;
  wire [31:0] dout;

  // PIN REGISTERS
  sg13g2_sdfrbpq_1 address_pin (.CLK(clk), .D(address_d), .Q(address));
  sg13g2_sdfrbpq_1 data_pin (.CLK(clk), .D(data_d), .Q(data));
  sg13g2_sdfrbpq_1 enable_pin (.CLK(clk), .D(enable_d), .Q(enable));
  sg13g2_sdfrbpq_1 write_pin (.CLK(clk), .D(write_d), .Q(write));
  sg13g2_sdfrbpq_1 read_pin (.CLK(clk), .D(read_d), .Q(read));

  // MACRO AND READ REGISTER
  RM_IHPSG13_1P_512x32_c2_bm_bist macro (
    .A_CLK(macro_clk), .A_MEN(enable), .A_WEN(write), .A_REN(read),
    .A_ADDR({8'b0, address}), .A_DIN({31'b0, data}), .A_DOUT(dout)
  );

  sg13g2_sdfrbpq_1 read_data (.CLK(read_clk), .D(dout[0]), .Q(read_q));

endmodule
