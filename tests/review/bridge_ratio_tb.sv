`timescale 1ns/1ps

// Register accesses through the two bridge halves at one clk period, over every phase of clk
// against hclk, and the first accesses after a core reset released at each phase.
module bridge_ratio_tb;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 0.5;
  localparam int  PHASES = 97;

  real clk_period_ns = 6.667;
  real clk_high_ns;
  real clk_low_ns;
  real clk_stretch_ns = 0.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // CLOCKS
  // The two halves of clk are rounded apart so that the period is exact at 1 ps. A stretch of
  // one low half moves clk against hclk between accesses.
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 6.667;
    clk_high_ns = real'($rtoi(clk_period_ns * 500.0)) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    forever begin
      #(clk_high_ns) clk = 1'b0;
      #(clk_low_ns + clk_stretch_ns) clk = 1'b1;
      clk_stretch_ns = 0.0;
    end
  end

  initial begin
    #3.3;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // AHB SIDE
  logic        ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic        ahb_transfer = 1'b0;
  logic        ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         bridge_request;
  wire  [14:2] bridge_address;
  wire         bridge_write;
  wire  [31:0] bridge_write_data;
  wire         bridge_acknowledge;
  wire  [31:0] bridge_read_data;

  lory_ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_transfer       (ahb_transfer),
    .ahb_write          (ahb_write),
    .ahb_size           (3'b010),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_readyout),
    .ahb_rdata          (ahb_rdata),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data)
  );

  // CORE SIDE
  logic        rst_early_n;
  logic        rst_core_n;
  logic        reg_write;
  logic [3:0]  reg_index;
  logic [23:0] reg_write_data;
  int          accesses_in_reset = 0;

  lory_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .rst_early_n (rst_early_n),
    .rst_late_n  (rst_core_n)
  );

  lory_bridge_core u_bridge (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .hresetn            (hresetn),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .bridge_request     (bridge_request),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .reg_write          (reg_write),
    .reg_index          (reg_index),
    .reg_write_data     (reg_write_data),
    .reg_read_data      ({28'h5A5A5A5, reg_index}),
    .mem_request        (),
    .mem_write          (),
    .mem_steer          (),
    .mem_antenna        (),
    .mem_address        (),
    .mem_write_data     (),
    .mem_done           (1'b0),
    .mem_read_data      (32'd0)
  );

  // A request seen by the core half while the core is in reset would be lost.
  always @(posedge clk) begin
    if (!rst_core_n && u_bridge.request_sync)
      accesses_in_reset++;
  end

  // ONE READ
  // Gives the data phase's wait states and whether the response was OKAY.
  task automatic read_register(input logic [3:0] index, output int waits, output logic okay);
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_sel = 1'b1;
    ahb_transfer = 1'b1;
    ahb_write = 1'b0;
    ahb_addr = {10'd0, index, 2'b00};
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    ahb_sel = 1'b0;
    ahb_transfer = 1'b0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_readyout)
        break;
      waits++;
      if (waits > 40)
        $fatal(1, "BRIDGE RATIO: no response after 40 wait states at %0t", $realtime);
    end
    okay = !ahb_resp;
    if (okay && ahb_rdata !== {28'h5A5A5A5, index})
      $error("BRIDGE RATIO: read of register %0d returned %h at %0t", index, ahb_rdata, $realtime);
  endtask

  // RUNS
  int histogram [int];
  int waits;
  logic okay;
  real rise_ns;
  real core_release_ns;
  real latest_core_release_ns = 0.0;
  real earliest_accepted_ns = 1.0e9;
  int errors_after_reset;

  real accept_ns = -1.0;

  always @(posedge rst_core_n) core_release_ns = $realtime;

  // The first hclk edge at which the slave would take a transfer: core_ready as the edge finds it.
  always @(posedge hclk) begin
    if (rst_n && u_ahb.core_ready && accept_ns < 0.0)
      accept_ns = $realtime;
  end

  initial begin
    #100;
    hresetn = 1'b1;
    #37;
    rst_n = 1'b1;
    #200;

    // Isolated reads at each phase
    for (int phase = 0; phase < PHASES; phase++) begin
      clk_stretch_ns = clk_period_ns / real'(PHASES);
      repeat (3) @(posedge hclk);
      read_register(4'(phase % 12), waits, okay);
      if (!okay)
        $error("BRIDGE RATIO: ERROR response at phase %0d", phase);
      histogram[waits]++;
    end
    foreach (histogram[count])
      $display("BRIDGE RATIO: clk %0.3f ns, %0d wait states in %0d of %0d phases",
               clk_period_ns, count, histogram[count], PHASES);

    // Core reset released at each phase, reads from the next hclk edge on
    for (int phase = 0; phase < PHASES; phase++) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      rst_n = 1'b0;
      repeat (5) @(posedge hclk);
      #(DRIVE_DELAY_NS + real'(phase) * HCLK_PERIOD_NS / real'(PHASES));
      accept_ns = -1.0;
      rst_n = 1'b1;
      rise_ns = $realtime;
      errors_after_reset = 0;
      okay = 1'b0;
      while (!okay) begin
        read_register(4'(phase % 12), waits, okay);
        if (!okay)
          errors_after_reset++;
        if (errors_after_reset > 10)
          $fatal(1, "BRIDGE RATIO: no access accepted after the core reset at phase %0d", phase);
      end
      if (core_release_ns - rise_ns > latest_core_release_ns)
        latest_core_release_ns = core_release_ns - rise_ns;
      if (accept_ns - rise_ns < earliest_accepted_ns)
        earliest_accepted_ns = accept_ns - rise_ns;
      if (accept_ns < core_release_ns)
        $error("BRIDGE RATIO: the slave takes transfers at %0t, before the core leaves reset at %0t",
               accept_ns, core_release_ns);
      clk_stretch_ns = clk_period_ns / real'(PHASES);
    end
    $display("BRIDGE RATIO: clk %0.3f ns, core out of reset at most %0.3f ns after rst_n rises",
             clk_period_ns, latest_core_release_ns);
    $display("BRIDGE RATIO: clk %0.3f ns, first transfer taken at least %0.3f ns after rst_n rises",
             clk_period_ns, earliest_accepted_ns);
    $display("BRIDGE RATIO: clk %0.3f ns, %0d requests reached the core half in reset",
             clk_period_ns, accesses_in_reset);
    if (accesses_in_reset != 0)
      $error("BRIDGE RATIO: a request reached the core half while the core was in reset");
    $display("BRIDGE RATIO DONE");
    $finish;
  end

endmodule
