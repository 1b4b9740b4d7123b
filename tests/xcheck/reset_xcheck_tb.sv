`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS = 3.759;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real HCLK_PHASE_NS = 3.3;     // keeps hclk edges off the clk grid
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int RUN_HCLK_CYCLES = 150;
  localparam int PULSE_HCLK_CYCLES = 5;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        aoa_valid;
  logic [63:0] aoa_record;
  logic [8:0]  scan_out;

  // Set once both resets have reached every flop behind them
  bit          checking = 1'b0;
  int          clk_samples = 0;
  int          hclk_samples = 0;
  int          failures = 0;

  // DESIGN WITH IDLE INPUTS
  lory_aoa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rx_valid     (1'b0),
    .rx_data      (64'd0),
    .sts_sign     (2'd0),
    .seg_start    (1'b0),
    .seg_end      (1'b0),
    .seg_antenna  (3'd0),
    .seg_offset   (6'd0),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'd0),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_burst    (3'd0),
    .ahb_prot     (4'd0),
    .ahb_mastlock (1'b0),
    .ahb_wdata    (32'd0),
    .ahb_ready    (1'b1),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .aoa_valid    (aoa_valid),
    .aoa_record   (aoa_record),
    .aoa_ready    (1'b0),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    forever #(CLK_HALF_NS) clk = !clk;
  end

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_HALF_NS) hclk = !hclk;
  end

  function automatic void fail(input string message);
    failures++;
    if (failures <= 10) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  // CHECKS
  // Outputs come from registers, so they are sampled at the falling edge of their clock. With
  // no beats and no transfers, the record stays invalid and every AHB cycle is an OKAY, in
  // reset and out of it.
  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(aoa_valid)) begin
        fail($sformatf("aoa_valid is %b", aoa_valid));
      end else if (aoa_valid !== 1'b0) begin
        fail("aoa_valid is 1 without a frame");
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      if ($isunknown({ahb_readyout, ahb_resp})) begin
        fail($sformatf("ahb_readyout is %b, ahb_resp is %b", ahb_readyout, ahb_resp));
      end else if (!(ahb_readyout === 1'b1 && ahb_resp === 1'b0)) begin
        fail("the AHB response to an idle bus is not OKAY");
      end
    end
  end

  // RESET SEQUENCE
  // hresetn is released just after an hclk edge, as the system releases it, and rst_n off
  // both clock grids.
  task automatic hclk_cycles(input int count);
    repeat (count) begin
      @(posedge hclk);
    end
  endtask

  initial begin
    repeat (4) begin
      @(posedge clk);
    end
    hclk_cycles(2);
    checking = 1'b1;
    hclk_cycles(RESET_HCLK_CYCLES);
    #1.7 rst_n = 1'b1;
    hclk_cycles(2);
    #1 hresetn = 1'b1;
    hclk_cycles(RUN_HCLK_CYCLES);

    // Each reset alone, then the idle run again
    #2.9 rst_n = 1'b0;
    hclk_cycles(PULSE_HCLK_CYCLES);
    #2.9 rst_n = 1'b1;
    hclk_cycles(RUN_HCLK_CYCLES);
    #1 hresetn = 1'b0;
    hclk_cycles(PULSE_HCLK_CYCLES);
    #1 hresetn = 1'b1;
    hclk_cycles(RUN_HCLK_CYCLES);

    $display("%0d clk and %0d hclk samples, %0d failures", clk_samples, hclk_samples, failures);
    $display("after reset: aoa_record %s, ahb_rdata %s (not required by the specification)",
             $isunknown(aoa_record) ? "unknown" : "known", $isunknown(ahb_rdata) ? "unknown" : "known");
    if (failures != 0) begin
      $error("RESET XCHECK FAILED");
    end else begin
      $display("RESET XCHECK PASSED");
    end
    $finish;
  end

endmodule
