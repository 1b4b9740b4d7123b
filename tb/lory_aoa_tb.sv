`timescale 1ns/1ps

module lory_aoa_tb;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;

  real  clk_period_ns = 7.518;
  real  hclk_phase_ns = 3.3;                // keeps hclk edges off the clk grid
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.518;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("hclk_phase_ns=%f", hclk_phase_ns))
      hclk_phase_ns = 3.3;
    #(hclk_phase_ns);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // DUT PINS
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        rx_valid = 1'b0;
  logic [63:0] rx_data = '0;
  logic [1:0]  sts_sign = '0;
  logic        seg_start = 1'b0;
  logic        seg_end = 1'b0;
  logic [2:0]  seg_antenna = '0;
  logic [5:0]  seg_offset = '0;
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0]  ahb_trans = '0;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [2:0]  ahb_burst = '0;
  logic [3:0]  ahb_prot = 4'b0011;
  logic        ahb_mastlock = 1'b0;
  logic [31:0] ahb_wdata = '0;
  wire         ahb_ready;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         aoa_valid;
  wire  [63:0] aoa_record;
  logic        aoa_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  lory_aoa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .sts_sign     (sts_sign),
    .seg_start    (seg_start),
    .seg_end      (seg_end),
    .seg_antenna  (seg_antenna),
    .seg_offset   (seg_offset),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_burst    (ahb_burst),
    .ahb_prot     (ahb_prot),
    .ahb_mastlock (ahb_mastlock),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .aoa_valid    (aoa_valid),
    .aoa_record   (aoa_record),
    .aoa_ready    (aoa_ready),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BUS HREADY MUX
  // The bench stands in for the interconnect: in a data phase that belongs
  // to another slave, HREADY comes from that slave, which may insert waits.
  logic data_phase_other = 1'b1;
  logic other_ready = 1'b1;
  logic ahb_check_on = 1'b0;

  assign ahb_ready = data_phase_other ? other_ready : ahb_readyout;

  lory_ahb_monitor u_ahb_monitor (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .enable       (ahb_check_on),
    .ahb_sel      (ahb_sel),
    .ahb_trans    (ahb_trans),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp)
  );

  // RESULT BOOKKEEPING
  int    errors = 0;
  int    checks = 0;
  int    max_errors = 20;
  string test_name = "workload";
  real   watchdog_ns = 3.0e6;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= max_errors)
      $display("BENCH ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  always @(errors)
    if (errors >= max_errors) begin
      $display("BENCH ERROR limit of %0d reached, stopping", max_errors);
      finish_run();
    end

  task automatic check_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks = checks + 1;
    if (actual !== expected)
      fail($sformatf("%s: expected %h, actual %h", what, expected, actual));
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // PSEUDO-RANDOM NUMBERS
  // The bench keeps its own generator, so that a run draws the same values
  // in every simulator and whatever $urandom is seeded with.
  logic [31:0] prng = 32'h1234_5679;

  function automatic logic [31:0] rand32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // CYCLE COUNT
  // cycle holds N from clk edge N to edge N+1, so a value seen at the falling
  // edge names the cycle in which a pin value was present.
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DRIVING EDGES
  // Inputs change a little after the clock edge rather than at it, which
  // keeps the bench free of races with the DUT's flops in any simulator.
  localparam real DRIVE_DELAY_NS = 0.5;

  task automatic clk_edge();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic hclk_edge();
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
  endtask

  `include "lory_aoa_tb_bus.svh"
  `include "lory_aoa_tb_bridge.svh"
  `include "lory_aoa_tb_case.svh"
  `include "lory_aoa_tb_runs.svh"
  `include "lory_aoa_tb_ahb.svh"
  `include "lory_aoa_tb_resets.svh"
  `include "lory_aoa_tb_floor.svh"
`ifdef LORY_CIR512
  `include "lory_aoa_tb_cir512.svh"
`endif

  // WATCHDOG
  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $display("BENCH ERROR at %0.1f ns: watchdog expired", $realtime);
        errors = errors + 1;
        finish_run();
      end
    end
  end

  // RUN SELECTION
  // Each run is a process of its own, which keeps the compiled bench small.
  localparam int RUN_NONE     = 0;
  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_AHB      = 2;
  localparam int RUN_RESETS   = 3;
  localparam int RUN_READY    = 4;
  localparam int RUN_CASES    = 5;

  int run_id = RUN_NONE;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      prng = 32'h9E37_79B9 ^ seed;
    if (prng == 0)
      prng = 32'h1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 20;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.518;
    note($sformatf("run %s, clk period %0.3f ns", test_name, clk_period_ns));
    if (test_name == "workload")
      run_id = RUN_WORKLOAD;
    else if (test_name == "ahb")
      run_id = RUN_AHB;
    else if (test_name == "resets")
      run_id = RUN_RESETS;
    else if (test_name == "ready")
      run_id = RUN_READY;
    else
      run_id = RUN_CASES;
  end

  initial begin
    wait (run_id == RUN_WORKLOAD);
    run_workload();
    finish_run();
  end

  initial begin
    wait (run_id == RUN_AHB);
    run_ahb();
    finish_run();
  end

  initial begin
    wait (run_id == RUN_RESETS);
    run_resets();
    finish_run();
  end

  initial begin
    wait (run_id == RUN_READY);
    run_ready();
    finish_run();
  end

  initial begin
    wait (run_id == RUN_CASES);
    run_case_list(test_name);
    finish_run();
  end

endmodule
