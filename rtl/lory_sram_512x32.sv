// CIR SRAM of two antennas with registers at the macro pins.
module lory_sram_512x32 (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        enable_pin;
  logic        write_pin;
  logic        read_pin;
  logic        read_taken;               // the macro output took a word at the last edge
  logic        pin_clk;
  logic        read_clk;
  logic [8:0]  address_pin;
  logic [31:0] data_pin;
  logic [31:0] macro_data;

  // PIN REGISTERS
  // The enable clears synchronously, so that a reset never starts an access.
  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      enable_pin <= 1'b0;
      read_taken <= 1'b0;
    end else begin
      enable_pin <= enable;
      read_taken <= enable_pin && read_pin;
    end
  end

  assert property (@(posedge clk) !rst_early_n |=> !enable_pin);

  always_ff @(posedge clk) begin
    write_pin <= write;
    read_pin  <= !write;
  end

  // The address and data pins matter only with the enable pin, so they load with a request.
  lory_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    address_pin <= address;
    data_pin    <= write_data;
  end

  // MACRO
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_pin),
    .A_WEN       (write_pin),
    .A_REN       (read_pin),
    .A_ADDR      (address_pin),
    .A_DIN       (data_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // READ DATA
  // The macro output changes only at an edge that reads (a write leaves it alone), so the
  // register loads at the edge after a read and holds the last word read in between.
  lory_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
