`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths and polarity traced from the netlist under test
  `include "scan_chains.svh"

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;       // 25 MHz shift clock
  localparam time HCLK_OFFSET = 7ns;
  localparam int EXTRA_BITS = 256;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA_BITS;

  logic       clk = 1'b0;
  logic       hclk = 1'b0;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;
  logic       pattern [CHAINS][SHIFTS];
  int         compared [CHAINS];
  int         mismatches [CHAINS];
  int         unknowns [CHAINS];
  bit         clk_done = 1'b0;
  bit         hclk_done = 1'b0;

  // DESIGN IN SHIFT MODE
  // The resets are held inactive, as the tester does during shift.
  lory_aoa dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .hclk         (hclk),
    .hresetn      (1'b1),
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
    .ahb_rdata    (),
    .ahb_readyout (),
    .ahb_resp     (),
    .aoa_valid    (),
    .aoa_record   (),
    .aoa_ready    (1'b0),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    forever #HALF_PERIOD clk = !clk;
  end

  initial begin
    #HCLK_OFFSET;
    forever #HALF_PERIOD hclk = !hclk;
  end

  // PATTERN
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // Bit t of a pattern is taken at rising edge t. Between edges t and t + 1 the output
  // holds bit t - length + 1, and before that the flops' unknown start state.
  task automatic observe(input int chain, input int edge_count);
    int position;
    logic expected;
    logic actual;
    position = edge_count - CHAIN_LENGTH[chain] + 1;
    if (position >= 0) begin
      expected = pattern[chain][position] ^ CHAIN_INVERTED[chain];
      actual = scan_out[chain];
      compared[chain]++;
      if ($isunknown(actual)) begin
        unknowns[chain]++;
      end
      if (actual !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("chain %0d: bit %0d after %0d shifts is %b, expected %b", chain, position,
                   edge_count + 1, actual, expected);
        end
      end
    end
    if (edge_count + 1 < SHIFTS) begin
      scan_in[chain] = pattern[chain][edge_count + 1];
    end
  endtask

  // SHIFT
  // Outputs are checked and inputs changed at the falling edge, away from the shift edge.
  initial begin
    for (int edge_count = 0; edge_count < SHIFTS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CLK_CHAINS; chain++) begin
        observe(chain, edge_count);
      end
    end
    clk_done = 1'b1;
  end

  initial begin
    for (int edge_count = 0; edge_count < SHIFTS; edge_count++) begin
      @(negedge hclk);
      observe(CLK_CHAINS, edge_count);
    end
    hclk_done = 1'b1;
  end

  // RESULT
  initial begin
    int failures;
    wait (clk_done && hclk_done);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d on %s: length %0d, %0d bits compared, %0d wrong, %0d unknown", chain,
               chain < CLK_CHAINS ? "clk" : "hclk", CHAIN_LENGTH[chain], compared[chain],
               mismatches[chain], unknowns[chain]);
      if (CHAIN_LENGTH[chain] < 1 || mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAILED: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASSED: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
