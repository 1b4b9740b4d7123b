// Checks of the clock gates, bound into the testbench for the design review.
module review_gate_checks;

  int errors = 0;

  // Sign-off reads only the last line of a run and its errors, so the error is raised at once.
  task automatic report(input string message);
    errors++;
`ifdef GATE_CHECKS_IN_BENCH
    $error("REVIEW CHECK ERROR: %s", message);
`else
    if (errors <= 20)
      $display("REVIEW CHECK ERROR at %0.1f ns: %s", $realtime, message);
`endif
  endtask

`ifndef GATE_CHECKS_IN_BENCH
  // TAP BANK
  // These read the bank's internal nets, which the flattened design of the mutation runs lacks.

  localparam int TAPS = 25;
  localparam int QUARTERS = 4;
  localparam logic signed [21:0] MAXIMUM = 22'sh1FFFFF;
  localparam logic signed [21:0] MINIMUM = -22'sh200000;

  wire clk = lory_aoa_tb.dut.clk;
  wire rst_n = lory_aoa_tb.dut.rst_core_n;
  wire [QUARTERS-1:0] enable = lory_aoa_tb.dut.u_bank.accumulate_enable;
  wire [QUARTERS-1:0] load = lory_aoa_tb.dut.u_bank.load;
  wire [QUARTERS-1:0] gated = lory_aoa_tb.dut.u_bank.accumulate_clk;
  wire read_request = lory_aoa_tb.dut.u_bank.read_request;
  wire read_stage = lory_aoa_tb.dut.u_bank.read_stage;
  wire read_clk = lory_aoa_tb.dut.u_bank.read_clk;
  wire beat_valid = lory_aoa_tb.dut.u_history.beat_valid;
  wire history_clk = lory_aoa_tb.dut.u_history.history_clk;
  wire unload_start = lory_aoa_tb.dut.u_unload.start;

  longint enabled_edges [QUARTERS];
  longint gated_edges [QUARTERS];
  longint read_enabled = 0;
  longint read_edges = 0;
  longint history_enabled = 0;
  longint history_edges = 0;
  longint loads = 0;
  longint reads = 0;
  longint unloads = 0;
  longint shadow_compares = 0;
  int     since_start = -1;          // cycles since unload_start, -1 when idle

  initial begin
    for (int q = 0; q < QUARTERS; q++) begin
      enabled_edges[q] = 0;
      gated_edges[q] = 0;
    end
  end

  // EDGE COUNTS
  // Every free clk edge with the enable high must give exactly one gated edge, and no other.
  always @(posedge clk) begin
    for (int q = 0; q < QUARTERS; q++)
      if (enable[q] === 1'b1)
        enabled_edges[q]++;
    if ((read_request || read_stage) === 1'b1)
      read_enabled++;
    if (beat_valid === 1'b1)
      history_enabled++;
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_count
    always @(posedge gated[q]) gated_edges[q]++;
    always @(negedge gated[q])
      if (clk === 1'b1)
        report($sformatf("quarter %0d gated clock fell while clk was high", q));
  end

  always @(posedge read_clk) read_edges++;
  always @(posedge history_clk) history_edges++;

  // Counts start when the core leaves reset, before which the gates' latches may be unknown.
  always @(negedge clk) if (rst_n !== 1'b1) begin
    for (int q = 0; q < QUARTERS; q++)
      gated_edges[q] = enabled_edges[q];
    read_edges = read_enabled;
    history_edges = history_enabled;
  end else begin
    for (int q = 0; q < QUARTERS; q++)
      if (gated_edges[q] != enabled_edges[q])
        report($sformatf("quarter %0d: %0d gated edges for %0d enabled cycles", q, gated_edges[q],
                         enabled_edges[q]));
    if (read_edges != read_enabled)
      report($sformatf("read gate: %0d edges for %0d enabled cycles", read_edges, read_enabled));
    if (history_edges != history_enabled)
      report($sformatf("history gate: %0d edges for %0d enabled cycles", history_edges, history_enabled));
  end

  // ENABLE ALIGNMENT
  // The four copies agree, a clear comes only with an accumulate, and the bank never
  // accumulates while the unload reads it.
  always @(posedge clk) if (rst_n !== 1'b1) begin
    since_start = -1;
  end else begin
    if (enable != {QUARTERS{enable[0]}})
      report($sformatf("quarter enables differ: %b", enable));
    for (int q = 0; q < QUARTERS; q++)
      if (load[q] && !enable[q])
        report($sformatf("quarter %0d: clear without an accumulate edge", q));
    if (load[0])
      loads++;
    if (read_request && (enable != '0))
      report($sformatf("bank read while quarters %b accumulate", enable));
    if (read_request)
      reads++;
    if (unload_start) begin
      unloads++;
      since_start = 0;
    end else if (since_start >= 0) begin
      since_start++;
    end
    // The last accumulate edge is the one ending the cycle after unload_start; the first read
    // samples the bank at the edge two cycles later.
    if (since_start == 2 && enable != '0)
      report("accumulate enabled two cycles after unload start");
    if (since_start == 2 && !read_request)
      report("no bank read two cycles after unload start");
    if (since_start == 2)
      since_start = -1;
  end

  // SHADOW BANK
  // An ungated model of every tap: what the accumulators must hold if each quarter's flops
  // took every enabled edge.
  logic signed [21:0] shadow_i [TAPS];
  logic signed [21:0] shadow_q [TAPS];
  logic               shadow_saturated [TAPS];

  function automatic int quarter_of(input int tap);
    return tap * QUARTERS / TAPS;
  endfunction

  function automatic logic signed [21:0] step(input logic first, input logic signed [21:0] value,
                                              input logic signed [9:0] presum, output logic overflow);
    logic signed [22:0] sum;
    sum = 23'(value) + 23'(presum);
    overflow = sum[22] != sum[21];
    if (first)
      return 22'(presum);
    if (overflow)
      return sum[22] ? MINIMUM : MAXIMUM;
    return sum[21:0];
  endfunction

  for (genvar j = 0; j < TAPS; j++) begin : g_shadow
    localparam int Q = quarter_of(j);
    wire signed [9:0]  presum_i = lory_aoa_tb.dut.u_bank.g_tap[j].u_tap.presum_i;
    wire signed [9:0]  presum_q = lory_aoa_tb.dut.u_bank.g_tap[j].u_tap.presum_q;
    wire signed [21:0] actual_i = lory_aoa_tb.dut.u_bank.g_tap[j].u_tap.accumulator_i;
    wire signed [21:0] actual_q = lory_aoa_tb.dut.u_bank.g_tap[j].u_tap.accumulator_q;
    wire               actual_saturated = lory_aoa_tb.dut.u_bank.g_tap[j].u_tap.saturated;

    always @(posedge clk or negedge rst_n) begin
      logic overflow_i;
      logic overflow_q;
      if (!rst_n) begin
        shadow_i[j] <= '0;
        shadow_q[j] <= '0;
        shadow_saturated[j] <= 1'b0;
      end else if (enable[Q]) begin
        shadow_i[j] <= step(load[Q], shadow_i[j], presum_i, overflow_i);
        shadow_q[j] <= step(load[Q], shadow_q[j], presum_q, overflow_q);
        shadow_saturated[j] <= !load[Q] && (shadow_saturated[j] || overflow_i || overflow_q);
      end
    end

    always @(negedge clk) if (rst_n === 1'b1) begin
      shadow_compares++;
      if (actual_i !== shadow_i[j] || actual_q !== shadow_q[j] || actual_saturated !== shadow_saturated[j])
        report($sformatf("tap %0d (quarter %0d): bank %h %h %b, ungated model %h %h %b", j, Q, actual_i,
                         actual_q, actual_saturated, shadow_i[j], shadow_q[j], shadow_saturated[j]));
    end
  end

  // UNLOAD AGAINST THE BANK
  // The window that the first read sees is normalized here and compared with every write the
  // unload issues, so a bank that changed under the read port shows without a model.
  localparam int WINDOW = TAPS - 1;
  wire [2:0]  write_antenna = lory_aoa_tb.dut.u_unload.cir_write_antenna;
  wire        write_enable = lory_aoa_tb.dut.u_unload.cir_write_enable;
  wire [7:0]  write_address = lory_aoa_tb.dut.u_unload.cir_write_address;
  wire [31:0] write_data = lory_aoa_tb.dut.u_unload.cir_write_data;
  wire        unload_done = lory_aoa_tb.dut.u_unload.done;
  wire        unload_saturated = lory_aoa_tb.dut.u_unload.saturated;
  wire        tap_offset = lory_aoa_tb.dut.u_unload.tap_offset;
  wire [7:0]  unload_base = lory_aoa_tb.dut.u_unload.base;
  wire [TAPS-1:0][21:0] bank_i = lory_aoa_tb.dut.u_bank.accumulator_i;
  wire [TAPS-1:0][21:0] bank_q = lory_aoa_tb.dut.u_bank.accumulator_q;
  wire [TAPS-1:0]       bank_saturated = lory_aoa_tb.dut.u_bank.saturated;

  logic [31:0] expected_word [WINDOW];
  logic        expected_saturated;
  logic [7:0]  expected_base;
  bit          expecting = 0;
  int          writes_seen = 0;
  int          unload_age = -1;         // cycles since unload_start, for this block alone
  longint      unload_words_checked = 0;
  longint      unloads_checked = 0;

  function automatic logic signed [22:0] rounded(input logic signed [21:0] value, input int shift);
    logic signed [22:0] wide;
    wide = 23'(value);
    if (shift == 0)
      return wide;
    return (wide + (23'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic bit fits(input logic signed [22:0] value);
    return value >= -23'sd32768 && value <= 23'sd32767;
  endfunction

  always @(posedge clk) if (rst_n !== 1'b1) begin
    expecting = 0;
    unload_age = -1;
  end else begin
    if (unload_start === 1'b1)
      unload_age = 0;
    else if (unload_age >= 0 && unload_age < 2)
      unload_age++;
    else
      unload_age = -1;
    if (unload_age == 2) begin
      int shift;
      shift = 7;
      for (int s = 6; s >= 0; s--) begin
        bit all_fit;
        all_fit = 1;
        for (int k = 0; k < WINDOW; k++)
          all_fit &= fits(rounded(bank_i[tap_offset + k], s)) && fits(rounded(bank_q[tap_offset + k], s));
        if (all_fit)
          shift = s;
      end
      expected_saturated = 0;
      for (int k = 0; k < WINDOW; k++) begin
        logic signed [22:0] value_i;
        logic signed [22:0] value_q;
        value_i = rounded(bank_i[tap_offset + k], shift);
        value_q = rounded(bank_q[tap_offset + k], shift);
        expected_word[k] = {value_i[15:0], value_q[15:0]};
        expected_saturated |= bank_saturated[tap_offset + k];
      end
      expected_base = unload_base;
      if (expecting)
        report($sformatf("unload started after %0d of %0d writes of the previous one", writes_seen, WINDOW));
      expecting = 1;
      writes_seen = 0;
    end
    if (write_enable === 1'b1) begin
      int k;
      k = int'(write_address) - int'(expected_base);
      if (!expecting || k < 0 || k >= WINDOW)
        report($sformatf("unexpected unload write to antenna %0d address %0d", write_antenna, write_address));
      else if (write_data !== expected_word[k])
        report($sformatf("unload word %0d: wrote %h, bank held %h at the first read", k, write_data,
                         expected_word[k]));
      else
        unload_words_checked++;
      writes_seen++;
    end
    if (unload_done === 1'b1) begin
      if (writes_seen != WINDOW)
        report($sformatf("unload done after %0d writes", writes_seen));
      if (unload_saturated !== expected_saturated)
        report($sformatf("unload saturated %b, window flags give %b", unload_saturated, expected_saturated));
      unloads_checked++;
      expecting = 0;
    end
  end

  // FAULTS FOR THE CHECKS THEMSELVES
  // +review_miss_quarter=N drops quarter 2's edge at the clear of the Nth segment taken,
  // +review_short_read takes the second cycle off the read gate's enable. Each must make the
  // checks fail.
  initial begin
    int segment;
    if ($value$plusargs("review_miss_quarter=%d", segment)) begin
      repeat (segment) begin
        wait (rst_n === 1'b1 && load[0] === 1'b1);
        @(negedge clk);
      end
      force lory_aoa_tb.dut.u_bank.g_quarter[2].u_gate.enable = 1'b0;
      @(negedge clk);
      release lory_aoa_tb.dut.u_bank.g_quarter[2].u_gate.enable;
      $display("REVIEW FAULT: quarter 2 edge dropped at %0.1f ns", $realtime);
    end
  end

  // +review_late_edge gives quarter 1 one extra edge in the first read cycle of the first unload.
  initial if ($test$plusargs("review_late_edge")) begin
    wait (rst_n === 1'b1 && unload_start === 1'b1);
    repeat (2) @(posedge clk);
    @(negedge clk);
    force lory_aoa_tb.dut.u_bank.g_quarter[1].u_gate.enable = 1'b1;
    @(negedge clk);
    release lory_aoa_tb.dut.u_bank.g_quarter[1].u_gate.enable;
    $display("REVIEW FAULT: quarter 1 clocked during the first read at %0.1f ns", $realtime);
  end

  initial if ($test$plusargs("review_short_read")) begin
    force lory_aoa_tb.dut.u_bank.u_read_gate.enable = lory_aoa_tb.dut.u_bank.read_request;
    $display("REVIEW FAULT: read gate enable without its second cycle");
  end

  final begin
    $display("REVIEW CHECKS: %0d errors; edges per quarter %0d %0d %0d %0d; read gate %0d; history gate %0d; clears %0d; unloads %0d; bank reads %0d; shadow compares %0d; unloads checked against the bank %0d (%0d words); reads cut by a reset %0d (gap cycles %0d), read data taken in a gap %0d errors (takes checked: finder %0d, drift corrector %0d, bridge %0d, search %0d)",
             errors, gated_edges[0], gated_edges[1], gated_edges[2], gated_edges[3], read_edges,
             history_edges, loads, unloads, reads, shadow_compares, unloads_checked, unload_words_checked,
             lory_aoa_tb.u_review_shadows.reads_cut, lory_aoa_tb.u_review_shadows.gap_cycles,
             lory_aoa_tb.u_review_shadows.gap_takes, lory_aoa_tb.u_review_shadows.takes_checked[0],
             lory_aoa_tb.u_review_shadows.takes_checked[1], lory_aoa_tb.u_review_shadows.takes_checked[2],
             lory_aoa_tb.u_review_shadows.takes_checked[3]);
    if (errors != 0)
      $error("REVIEW CHECKS FAILED");
  end

`endif

endmodule

bind lory_aoa_tb review_gate_checks u_review_checks ();

// GATED EDGES
// At a gate of dut, a free clk edge with the enable or the design's scan_en high gives exactly one
// gated edge and no other, and the gated clock never falls while clk is high. The count takes the
// top-level scan_en rather than the cell's own test pin, so that a test pin stuck at 1 shows. Cells
// of the shadows are not counted.
module review_gate_edges (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  localparam string DUT_SCOPE = "lory_aoa_tb.dut.";

  wire rst_n = lory_aoa_tb.dut.rst_n;
  wire scan_en = lory_aoa_tb.dut.scan_en;

  string  path;
  bit     checked = 0;
  int     slot = -1;                 // pairing with the shadow design's copy
  longint enabled = 0;
  longint edges = 0;
  int     fall_errors = 0;
  int     count_errors = 0;

  initial begin
    path = $sformatf("%m");
    checked = path.substr(0, DUT_SCOPE.len() - 1) == DUT_SCOPE;
`ifdef GATE_CHECKS_IN_BENCH
    slot = lory_aoa_tb.u_review_design.enroll(path);
    if (lory_aoa_tb.u_review_design.keeps_gating(path))
      force sg13g2_slgcp_1.SCE = 1'b0;
`endif
  end

  always @(posedge clk)
    if (checked && (enable || scan_en) === 1'b1)
      enabled++;

  always @(posedge gated_clk) edges++;

  always @(negedge gated_clk)
    if (checked && clk === 1'b1 && rst_n === 1'b1) begin
      fall_errors++;
      lory_aoa_tb.u_review_checks.report($sformatf("%s: gated clock fell while clk was high", path));
    end

  // Counts start when reset is released, before which the latch may be unknown.
  always @(negedge clk)
    if (checked) begin
      if (rst_n !== 1'b1) begin
        edges = enabled;
      end else if (edges != enabled) begin
        count_errors++;
        lory_aoa_tb.u_review_checks.report($sformatf("%s: %0d gated edges for %0d enabled cycles", path, edges,
                                                     enabled));
        edges = enabled;
      end
    end

`ifdef GATE_CHECKS_IN_BENCH
  // ENABLE FOR THE SHADOW DESIGN
  always @(negedge clk)
    if (slot >= 0)
      lory_aoa_tb.u_review_design.note(slot, checked, enable);
`else
  final if (checked)
    $display("REVIEW GATE %s: %0d enabled cycles, %0d edge count errors, %0d early falls", path, enabled,
             count_errors, fall_errors);
`endif

endmodule

// The bench's simulator binds by cell, which reaches the flattened design too. The four-state
// simulator takes no bind below the bound shadow units, so there the gates are named one by one.
`ifdef GATE_CHECKS_IN_BENCH
bind sg13g2_slgcp_1 review_gate_edges u_review_edges (.clk(CLK), .enable(GATE), .gated_clk(GCLK));
`else
`ifdef LORY_CIR512
bind lory_aoa_tb.dut.u_cir01.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir01.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir23.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir23.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir45.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir45.u_read_gate review_gate_edges u_review_edges (.*);
`else
bind lory_aoa_tb.dut.u_cir0.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir0.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir1.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir1.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir2.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir2.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir3.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir3.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir4.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir4.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir5.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_cir5.u_read_gate review_gate_edges u_review_edges (.*);
`endif
bind lory_aoa_tb.dut.u_steer0.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_steer0.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_steer1.u_pin_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_steer1.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_regs.u_write_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_regs.u_record_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_frame.u_copy_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_frame.u_snapshot_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_frame.u_post_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_frame.u_shift_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_bridge.u_copy_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_bridge.u_read_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_record.u_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_unload.u_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_finder.u_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_drift.u_gate review_gate_edges u_review_edges (.*);
bind lory_aoa_tb.dut.u_search.u_gate review_gate_edges u_review_edges (.*);
`endif

`ifdef GATE_CHECKS_IN_BENCH
// SHADOW DESIGN
// The whole design again, with its gates held open by scan_en. The shadow units below read nets
// inside dut, which the flattened design of the mutation runs does not keep. This copy is compared
// on what the flattened design still shows: the outputs, and the enable pin of every gate cell. The
// gated registers must hold what the free-running ones hold, and the enables are decoded from them,
// so the enables must agree in every cycle.
module review_gate_design;

  localparam string DUT_SCOPE = "lory_aoa_tb.dut.";
  localparam string SHADOW_SCOPE = "lory_aoa_tb.u_review_design.shadow.";
  localparam int    SLOTS = 64;

  wire clk = lory_aoa_tb.dut.clk;
  wire hclk = lory_aoa_tb.dut.hclk;
  wire rst_n = lory_aoa_tb.dut.rst_n;
  wire hresetn = lory_aoa_tb.dut.hresetn;

  wire [31:0] ahb_rdata;
  wire        ahb_readyout;
  wire        ahb_resp;
  wire        aoa_valid;
  wire [63:0] aoa_record;
  wire [8:0]  scan_out;

  lory_aoa shadow (
    .clk          (lory_aoa_tb.dut.clk),
    .rst_n        (lory_aoa_tb.dut.rst_n),
    .hclk         (lory_aoa_tb.dut.hclk),
    .hresetn      (lory_aoa_tb.dut.hresetn),
    .rx_valid     (lory_aoa_tb.dut.rx_valid),
    .rx_data      (lory_aoa_tb.dut.rx_data),
    .sts_sign     (lory_aoa_tb.dut.sts_sign),
    .seg_start    (lory_aoa_tb.dut.seg_start),
    .seg_end      (lory_aoa_tb.dut.seg_end),
    .seg_antenna  (lory_aoa_tb.dut.seg_antenna),
    .seg_offset   (lory_aoa_tb.dut.seg_offset),
    .ahb_sel      (lory_aoa_tb.dut.ahb_sel),
    .ahb_addr     (lory_aoa_tb.dut.ahb_addr),
    .ahb_trans    (lory_aoa_tb.dut.ahb_trans),
    .ahb_write    (lory_aoa_tb.dut.ahb_write),
    .ahb_size     (lory_aoa_tb.dut.ahb_size),
    .ahb_burst    (lory_aoa_tb.dut.ahb_burst),
    .ahb_prot     (lory_aoa_tb.dut.ahb_prot),
    .ahb_mastlock (lory_aoa_tb.dut.ahb_mastlock),
    .ahb_wdata    (lory_aoa_tb.dut.ahb_wdata),
    .ahb_ready    (lory_aoa_tb.dut.ahb_ready),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .aoa_valid    (aoa_valid),
    .aoa_record   (aoa_record),
    .aoa_ready    (lory_aoa_tb.dut.aoa_ready),
    .scan_en      (1'b1),
    .scan_mode    (lory_aoa_tb.dut.scan_mode),
    .scan_in      (lory_aoa_tb.dut.scan_in),
    .scan_out     (scan_out)
  );

  // GATE CELLS
  // The tap bank and the sign history take their gates as enables, so in the copy these gates
  // keep their own enable and only their test pin is held low. Each cell is paired with its copy
  // by its path below dut or below shadow, with the flattened design's escape taken off.
  function automatic bit keeps_gating(input string path);
    string name;
    if (path.substr(0, SHADOW_SCOPE.len() - 1) != SHADOW_SCOPE)
      return 0;
    name = path.substr(SHADOW_SCOPE.len(), path.len() - 1);
    if (name.substr(0, 0) == "\\")
      name = name.substr(1, name.len() - 1);
    return name.substr(0, 6) == "u_bank." || name.substr(0, 9) == "u_history.";
  endfunction

  int    slot_of [string];
  string slot_name [SLOTS];
  int    slots = 0;
  int    dropped = 0;
  bit    seen_dut [SLOTS];
  bit    seen_shadow [SLOTS];
  logic  dut_enable [SLOTS];
  logic  shadow_enable [SLOTS];

  function automatic int enroll(input string path);
    string name;
    if (path.substr(0, DUT_SCOPE.len() - 1) == DUT_SCOPE)
      name = path.substr(DUT_SCOPE.len(), path.len() - 1);
    else if (path.substr(0, SHADOW_SCOPE.len() - 1) == SHADOW_SCOPE)
      name = path.substr(SHADOW_SCOPE.len(), path.len() - 1);
    else
      return -1;
    if (!slot_of.exists(name)) begin
      if (slots == SLOTS) begin
        dropped++;
        return -1;
      end
      slot_of[name] = slots;
      slot_name[slots] = name;
      slots++;
    end
    return slot_of[name];
  endfunction

  function automatic void note(input int slot, input bit in_dut, input logic enable);
    if (in_dut) begin
      seen_dut[slot] = 1;
      dut_enable[slot] = enable;
    end else begin
      seen_shadow[slot] = 1;
      shadow_enable[slot] = enable;
    end
  endfunction

  // START OF THE COMPARES
  // Registers without reset may start apart, so the compares begin once both resets have been
  // held for four edges of their clocks.
  int  clk_resets = 0;
  int  hclk_resets = 0;
  bit  comparing = 0;
  bit  paired = 0;

  always @(posedge clk)
    if (rst_n !== 1'b1 && clk_resets < 4)
      clk_resets++;

  always @(posedge hclk)
    if (hresetn !== 1'b1 && hclk_resets < 4)
      hclk_resets++;

  // The enables were noted at the falling edge before, and are stable until the next one.
  always @(posedge clk) begin
    comparing = clk_resets == 4 && hclk_resets == 4;
    if (comparing && !paired) begin
      paired = 1;
      if (slots == 0 || dropped != 0)
        lory_aoa_tb.u_review_checks.report($sformatf("%0d gate cells paired, %0d without room", slots, dropped));
      for (int s = 0; s < slots; s++)
        if (!seen_dut[s] || !seen_shadow[s])
          lory_aoa_tb.u_review_checks.report($sformatf("gate cell %s has no copy", slot_name[s]));
    end
    if (comparing)
      for (int s = 0; s < slots; s++)
        if (dut_enable[s] !== shadow_enable[s])
          lory_aoa_tb.u_review_checks.report($sformatf("gate cell %s: enable %b, free-running copy %b",
                                                       slot_name[s], dut_enable[s], shadow_enable[s]));
  end

  // OUTPUTS
  // Each domain's outputs are compared at the falling edge of its own clock.
  always @(negedge clk)
    if (comparing && {aoa_valid, aoa_record, scan_out}
                     !== {lory_aoa_tb.dut.aoa_valid, lory_aoa_tb.dut.aoa_record, lory_aoa_tb.dut.scan_out})
      lory_aoa_tb.u_review_checks.report($sformatf("record output %b %h, free-running copy %b %h",
                                                   lory_aoa_tb.dut.aoa_valid, lory_aoa_tb.dut.aoa_record,
                                                   aoa_valid, aoa_record));

  always @(negedge hclk)
    if (comparing && {ahb_rdata, ahb_readyout, ahb_resp}
                     !== {lory_aoa_tb.dut.ahb_rdata, lory_aoa_tb.dut.ahb_readyout, lory_aoa_tb.dut.ahb_resp})
      lory_aoa_tb.u_review_checks.report($sformatf("AHB outputs %h %b %b, free-running copy %h %b %b",
                                                   lory_aoa_tb.dut.ahb_rdata, lory_aoa_tb.dut.ahb_readyout,
                                                   lory_aoa_tb.dut.ahb_resp, ahb_rdata, ahb_readyout, ahb_resp));

endmodule

bind lory_aoa_tb review_gate_design u_review_design ();
`else


// SHADOW UNITS
// Each gated unit again, with its gates held open by the test enable, so that its registers run
// free on the same inputs. The gated registers must hold what these hold in every cycle, which
// shows that no gate was closed at an edge that would have changed a register. The SRAM address,
// data and mask pins are compared only where the macro reads them, in cycles with the enable pin.
`define DUT lory_aoa_tb.dut

`define REGS_OUTPUTS(p) {p.reg_read_data, p.cfg_enable, p.cfg_schedule, p.cfg_reference, p.cfg_mid_slot, \
    p.cfg_frame_gap, p.cfg_scale, p.cfg_noise_log2, p.cfg_floor, p.cfg_az_log2, \
    p.cfg_beam_shift}
`define FRAME_OUTPUTS(p) {p.segment_beat, p.segment_first, p.unload_start, p.unload_antenna, p.unload_base, \
    p.unload_tap_offset, p.post_parity, p.post_reference, p.post_mid_slot, p.post_slot, \
    p.post_shift, p.post_scale, p.post_noise_log2, p.post_floor, p.post_az_log2, \
    p.post_beam_shift, p.post_saturated, p.finder_start, p.mid_ready, p.last_ready, \
    p.post_abort, p.event_marker_error, p.event_overrun, p.event_frame_abandoned, \
    p.event_saturated, p.event_schedule_error, p.frame_active, p.shift_table}
`define BRIDGE_OUTPUTS(p) {p.bridge_acknowledge, p.bridge_read_data, p.reg_write, p.reg_index, p.reg_write_data, \
    p.mem_request, p.mem_write, p.mem_steer, p.mem_antenna, p.mem_address, p.mem_write_data}
`define RECORD_OUTPUTS(p) {p.aoa_valid, p.aoa_record, p.record_produced, p.record_dropped, p.event_record_overrun, \
    p.record}
`define UNLOAD_OUTPUTS(p) {p.read_request, p.read_tap, p.cir_write_enable, p.cir_write_antenna, p.cir_write_address, \
    p.cir_write_data, p.done, p.shift, p.saturated}
`define FINDER_OUTPUTS(p) {p.read_request, p.read_antenna, p.read_address, p.finder_done, p.first_path_tap, p.no_path, \
    p.align_shift}
`define DRIFT_OUTPUTS(p) {p.post_busy, p.finder_read_grant, p.cir_read_request, p.cir_read_antenna, \
    p.cir_read_address, p.search_start, p.phasor_i, p.phasor_q}
`define SEARCH_OUTPUTS(p) {p.steer_read_request, p.steer_read_address, p.record_load, p.record_value}
`define REGS_RECORD(p) {p.last_record, p.records_produced, p.records_dropped}
`define FRAME_COPY(p) {p.schedule_copy, p.reference_copy, p.mid_copy, p.schedule_valid}
`define FRAME_SNAPSHOT(p) {p.frame_schedule, p.frame_reference, p.frame_mid, p.frame_scale, p.frame_noise_log2, \
    p.frame_floor, p.frame_az_log2, p.frame_beam_shift}
`define BRIDGE_COPY(p) {p.copy_register, p.copy_steer, p.copy_write, p.copy_data, p.copy_antenna, p.copy_address}
`define UNLOAD_STATE(p) {p.armed, p.antenna, p.base, p.tap_offset, p.read_request, p.read_pass, p.read_index, \
    p.read_tap, p.tag_valid[0], p.tag_valid[1], p.tag_pass[0], p.tag_pass[1], p.tag_index[0], \
    p.tag_index[1], p.shift_needed, p.saturated, p.cir_write_enable, p.cir_write_antenna, \
    p.cir_write_address, p.cir_write_data, p.done}
`define FINDER_STATE(p) {p.flush_delay, p.setup, p.searching, p.issuing, p.issue_antenna, p.issue_tap, p.grant_pipe, \
    p.return_antenna, p.align_shift, p.aligned_i, p.aligned_q, p.aligned_valid, \
    p.aligned_first, p.aligned_last, p.square_i_high, p.square_i_cross, p.square_i_low, \
    p.square_q_high, p.square_q_cross, p.square_q_low, p.square_valid, p.square_first, \
    p.square_last, p.word_power, p.word_power_valid, p.word_power_first, p.word_power_last, \
    p.tap_power, p.tap_valid, p.compare_tap, p.noise, p.threshold, p.threshold_busy, \
    p.threshold_step, p.best_power, p.best_tap, p.candidate_power, p.candidate_valid, \
    p.candidate_above, p.candidate_better, p.candidate_noise, p.finder_done, p.first_path_tap, \
    p.no_path}
`define DRIFT_STATE(p) {p.state, p.phase_b, p.prepare, p.issue_index, p.return_index, p.grant_pipe, p.phasor_i, \
    p.phasor_q, p.slot, p.next_antenna, p.next_angle, p.rotate_antenna, p.rotate_running, \
    p.theta_zero_start, p.theta_ready, p.theta, p.drift_first, p.multiplicand, p.product, \
    p.multiply_step, p.phase_sum, p.angle_base, p.search_start, p.u_cordic.x_reg, \
    p.u_cordic.y_reg, p.u_cordic.z_reg, p.u_cordic.step, p.u_cordic.busy, \
    p.u_cordic.rotate_reg, p.u_cordic.done, p.operand_read, p.operand_theta, p.operand_rotate, \
    p.operand_phasor, p.next_align, p.reciprocal_bits, p.u_cordic.step_x, p.u_cordic.step_y, \
    p.u_cordic.turn_x, p.u_cordic.turn_y, p.u_cordic.turn_z}
`define SEARCH_STATE(p) {p.flush_delay, p.issuing, p.issue_index, p.issue_wait, p.grant_pipe, p.coefficients, \
    p.pair_pipe, p.real_a, p.imag_a, p.real_b, p.imag_b, p.product_valid, p.product_first, \
    p.product_last, p.beam_i, p.beam_q, p.beam_done, p.beam_i_word, p.beam_q_word, \
    p.word_valid, p.word_second, p.square_high, p.square_cross, p.square_low, p.square_first, \
    p.square_second, p.power, p.power_valid, p.result_index, p.best_power, p.best_index, \
    p.finishing, p.record_ready, p.rounding}

module review_gate_shadows;

  localparam int GROUPS = 15;
  localparam string GROUP_NAME [GROUPS] = '{"sram pins", "sram read data", "configuration", "last record",
                                            "configuration copy", "frame snapshot", "post copy",
                                            "shift table", "bridge copy", "bridge read data", "record",
                                            "unload", "finder", "drift corrector", "search"};

  wire clk = `DUT.clk;
  wire rst_n = `DUT.rst_core_n;

  int     group_errors [GROUPS];
  longint compares = 0;

  // READS CUT BY A RESET
  // A reset that comes while a read is at the macro stops read_taken, so the
  // gated read register misses that word while the shadow takes it. Neither
  // is used before the next read, which both take, so the compare waits for it.
`ifdef LORY_CIR512
  localparam int WRAPPERS = 5;
`else
  localparam int WRAPPERS = 8;
`endif
  localparam int STEER0 = WRAPPERS - 2;    // read_cut bit of u_steer0, u_steer1 above it

  logic [WRAPPERS-1:0] read_cut = '0;
  int                  reads_cut = 0;

  function automatic logic cuts_read(input logic reset_n, input logic enable_pin, input logic read_pin);
    return reset_n === 1'b0 && enable_pin === 1'b1 && read_pin === 1'b1;
  endfunction

  initial
    for (int g = 0; g < GROUPS; g++)
      group_errors[g] = 0;

  task automatic mismatch(input int group, input string what);
    group_errors[group]++;
    lory_aoa_tb.u_review_checks.report($sformatf("%s: %s differs from its free-running shadow", GROUP_NAME[group], what));
  endtask

  // SRAM WRAPPERS
`ifdef LORY_CIR512
  lory_sram_512x32 shadow_cir01 (
    .clk         (`DUT.u_cir01.clk),
    .rst_early_n (`DUT.u_cir01.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir01.enable),
    .write       (`DUT.u_cir01.write),
    .address     (`DUT.u_cir01.address),
    .write_data  (`DUT.u_cir01.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[0] && shadow_cir01.read_data !== `DUT.u_cir01.read_data)
      mismatch(1, "u_cir01 read data");
    if (shadow_cir01.enable_pin === 1'b1
        && {shadow_cir01.address_pin, shadow_cir01.data_pin} !== {`DUT.u_cir01.address_pin, `DUT.u_cir01.data_pin})
      mismatch(0, "u_cir01 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir01.rst_early_n, `DUT.u_cir01.enable_pin, `DUT.u_cir01.read_pin)) begin
      read_cut[0] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir01.read_taken === 1'b1) begin
      read_cut[0] <= 1'b0;
    end

  lory_sram_512x32 shadow_cir23 (
    .clk         (`DUT.u_cir23.clk),
    .rst_early_n (`DUT.u_cir23.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir23.enable),
    .write       (`DUT.u_cir23.write),
    .address     (`DUT.u_cir23.address),
    .write_data  (`DUT.u_cir23.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[1] && shadow_cir23.read_data !== `DUT.u_cir23.read_data)
      mismatch(1, "u_cir23 read data");
    if (shadow_cir23.enable_pin === 1'b1
        && {shadow_cir23.address_pin, shadow_cir23.data_pin} !== {`DUT.u_cir23.address_pin, `DUT.u_cir23.data_pin})
      mismatch(0, "u_cir23 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir23.rst_early_n, `DUT.u_cir23.enable_pin, `DUT.u_cir23.read_pin)) begin
      read_cut[1] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir23.read_taken === 1'b1) begin
      read_cut[1] <= 1'b0;
    end

  lory_sram_512x32 shadow_cir45 (
    .clk         (`DUT.u_cir45.clk),
    .rst_early_n (`DUT.u_cir45.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir45.enable),
    .write       (`DUT.u_cir45.write),
    .address     (`DUT.u_cir45.address),
    .write_data  (`DUT.u_cir45.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[2] && shadow_cir45.read_data !== `DUT.u_cir45.read_data)
      mismatch(1, "u_cir45 read data");
    if (shadow_cir45.enable_pin === 1'b1
        && {shadow_cir45.address_pin, shadow_cir45.data_pin} !== {`DUT.u_cir45.address_pin, `DUT.u_cir45.data_pin})
      mismatch(0, "u_cir45 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir45.rst_early_n, `DUT.u_cir45.enable_pin, `DUT.u_cir45.read_pin)) begin
      read_cut[2] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir45.read_taken === 1'b1) begin
      read_cut[2] <= 1'b0;
    end

`else
  lory_sram_256x32 shadow_cir0 (
    .clk         (`DUT.u_cir0.clk),
    .rst_early_n (`DUT.u_cir0.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir0.enable),
    .write       (`DUT.u_cir0.write),
    .address     (`DUT.u_cir0.address),
    .write_data  (`DUT.u_cir0.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[0] && shadow_cir0.read_data !== `DUT.u_cir0.read_data)
      mismatch(1, "u_cir0 read data");
    if (shadow_cir0.enable_pin === 1'b1
        && {shadow_cir0.address_pin, shadow_cir0.data_pin} !== {`DUT.u_cir0.address_pin, `DUT.u_cir0.data_pin})
      mismatch(0, "u_cir0 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir0.rst_early_n, `DUT.u_cir0.enable_pin, `DUT.u_cir0.read_pin)) begin
      read_cut[0] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir0.read_taken === 1'b1) begin
      read_cut[0] <= 1'b0;
    end

  lory_sram_256x32 shadow_cir1 (
    .clk         (`DUT.u_cir1.clk),
    .rst_early_n (`DUT.u_cir1.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir1.enable),
    .write       (`DUT.u_cir1.write),
    .address     (`DUT.u_cir1.address),
    .write_data  (`DUT.u_cir1.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[1] && shadow_cir1.read_data !== `DUT.u_cir1.read_data)
      mismatch(1, "u_cir1 read data");
    if (shadow_cir1.enable_pin === 1'b1
        && {shadow_cir1.address_pin, shadow_cir1.data_pin} !== {`DUT.u_cir1.address_pin, `DUT.u_cir1.data_pin})
      mismatch(0, "u_cir1 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir1.rst_early_n, `DUT.u_cir1.enable_pin, `DUT.u_cir1.read_pin)) begin
      read_cut[1] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir1.read_taken === 1'b1) begin
      read_cut[1] <= 1'b0;
    end

  lory_sram_256x32 shadow_cir2 (
    .clk         (`DUT.u_cir2.clk),
    .rst_early_n (`DUT.u_cir2.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir2.enable),
    .write       (`DUT.u_cir2.write),
    .address     (`DUT.u_cir2.address),
    .write_data  (`DUT.u_cir2.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[2] && shadow_cir2.read_data !== `DUT.u_cir2.read_data)
      mismatch(1, "u_cir2 read data");
    if (shadow_cir2.enable_pin === 1'b1
        && {shadow_cir2.address_pin, shadow_cir2.data_pin} !== {`DUT.u_cir2.address_pin, `DUT.u_cir2.data_pin})
      mismatch(0, "u_cir2 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir2.rst_early_n, `DUT.u_cir2.enable_pin, `DUT.u_cir2.read_pin)) begin
      read_cut[2] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir2.read_taken === 1'b1) begin
      read_cut[2] <= 1'b0;
    end

  lory_sram_256x32 shadow_cir3 (
    .clk         (`DUT.u_cir3.clk),
    .rst_early_n (`DUT.u_cir3.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir3.enable),
    .write       (`DUT.u_cir3.write),
    .address     (`DUT.u_cir3.address),
    .write_data  (`DUT.u_cir3.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[3] && shadow_cir3.read_data !== `DUT.u_cir3.read_data)
      mismatch(1, "u_cir3 read data");
    if (shadow_cir3.enable_pin === 1'b1
        && {shadow_cir3.address_pin, shadow_cir3.data_pin} !== {`DUT.u_cir3.address_pin, `DUT.u_cir3.data_pin})
      mismatch(0, "u_cir3 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir3.rst_early_n, `DUT.u_cir3.enable_pin, `DUT.u_cir3.read_pin)) begin
      read_cut[3] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir3.read_taken === 1'b1) begin
      read_cut[3] <= 1'b0;
    end

  lory_sram_256x32 shadow_cir4 (
    .clk         (`DUT.u_cir4.clk),
    .rst_early_n (`DUT.u_cir4.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir4.enable),
    .write       (`DUT.u_cir4.write),
    .address     (`DUT.u_cir4.address),
    .write_data  (`DUT.u_cir4.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[4] && shadow_cir4.read_data !== `DUT.u_cir4.read_data)
      mismatch(1, "u_cir4 read data");
    if (shadow_cir4.enable_pin === 1'b1
        && {shadow_cir4.address_pin, shadow_cir4.data_pin} !== {`DUT.u_cir4.address_pin, `DUT.u_cir4.data_pin})
      mismatch(0, "u_cir4 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir4.rst_early_n, `DUT.u_cir4.enable_pin, `DUT.u_cir4.read_pin)) begin
      read_cut[4] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir4.read_taken === 1'b1) begin
      read_cut[4] <= 1'b0;
    end

  lory_sram_256x32 shadow_cir5 (
    .clk         (`DUT.u_cir5.clk),
    .rst_early_n (`DUT.u_cir5.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_cir5.enable),
    .write       (`DUT.u_cir5.write),
    .address     (`DUT.u_cir5.address),
    .write_data  (`DUT.u_cir5.write_data),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[5] && shadow_cir5.read_data !== `DUT.u_cir5.read_data)
      mismatch(1, "u_cir5 read data");
    if (shadow_cir5.enable_pin === 1'b1
        && {shadow_cir5.address_pin, shadow_cir5.data_pin} !== {`DUT.u_cir5.address_pin, `DUT.u_cir5.data_pin})
      mismatch(0, "u_cir5 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_cir5.rst_early_n, `DUT.u_cir5.enable_pin, `DUT.u_cir5.read_pin)) begin
      read_cut[5] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_cir5.read_taken === 1'b1) begin
      read_cut[5] <= 1'b0;
    end

`endif

  lory_sram_256x48 shadow_steer0 (
    .clk         (`DUT.u_steer0.clk),
    .rst_early_n (`DUT.u_steer0.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_steer0.enable),
    .write       (`DUT.u_steer0.write),
    .address     (`DUT.u_steer0.address),
    .write_data  (`DUT.u_steer0.write_data),
    .lane_mask   (`DUT.u_steer0.lane_mask),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[STEER0] && shadow_steer0.read_data !== `DUT.u_steer0.read_data)
      mismatch(1, "u_steer0 read data");
    if (shadow_steer0.enable_pin === 1'b1
        && {shadow_steer0.address_pin, shadow_steer0.data_pin, shadow_steer0.mask_pin}
           !== {`DUT.u_steer0.address_pin, `DUT.u_steer0.data_pin, `DUT.u_steer0.mask_pin})
      mismatch(0, "u_steer0 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_steer0.rst_early_n, `DUT.u_steer0.enable_pin, `DUT.u_steer0.read_pin)) begin
      read_cut[STEER0] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_steer0.read_taken === 1'b1) begin
      read_cut[STEER0] <= 1'b0;
    end

  lory_sram_256x48 shadow_steer1 (
    .clk         (`DUT.u_steer1.clk),
    .rst_early_n (`DUT.u_steer1.rst_early_n),
    .scan_en     (1'b1),
    .enable      (`DUT.u_steer1.enable),
    .write       (`DUT.u_steer1.write),
    .address     (`DUT.u_steer1.address),
    .write_data  (`DUT.u_steer1.write_data),
    .lane_mask   (`DUT.u_steer1.lane_mask),
    .read_data   ()
  );

  always @(negedge clk) if (rst_n === 1'b1) begin
    if (!read_cut[STEER0 + 1] && shadow_steer1.read_data !== `DUT.u_steer1.read_data)
      mismatch(1, "u_steer1 read data");
    if (shadow_steer1.enable_pin === 1'b1
        && {shadow_steer1.address_pin, shadow_steer1.data_pin, shadow_steer1.mask_pin}
           !== {`DUT.u_steer1.address_pin, `DUT.u_steer1.data_pin, `DUT.u_steer1.mask_pin})
      mismatch(0, "u_steer1 pins");
  end

  always @(posedge clk)
    if (cuts_read(`DUT.u_steer1.rst_early_n, `DUT.u_steer1.enable_pin, `DUT.u_steer1.read_pin)) begin
      read_cut[STEER0 + 1] <= 1'b1;
      reads_cut++;
    end else if (`DUT.u_steer1.read_taken === 1'b1) begin
      read_cut[STEER0 + 1] <= 1'b0;
    end

  // READ DATA TAKEN IN A GAP
  // After a cut read the wrapper's read register holds the word before it until the next read, so
  // no unit may load that register in the gap. Each reader's own load condition is checked against
  // the wrappers that its word comes from. A unit in reset loads nothing, but the bridge's read data
  // register has no reset.
`ifdef LORY_CIR512
  localparam string WRAPPER_NAME [WRAPPERS] = '{"u_cir01", "u_cir23", "u_cir45", "u_steer0", "u_steer1"};
`else
  localparam string WRAPPER_NAME [WRAPPERS] = '{"u_cir0", "u_cir1", "u_cir2", "u_cir3", "u_cir4", "u_cir5",
                                                "u_steer0", "u_steer1"};
`endif
  localparam logic [WRAPPERS-1:0] STEER_WRAPPERS = WRAPPERS'(3) << STEER0;
  localparam int READERS = 4;
  localparam string READER_NAME [READERS] = '{"u_finder", "u_drift", "u_bridge", "u_search"};

  longint takes_checked [READERS];
  int     gap_takes = 0;
  longint gap_cycles = 0;

  initial
    for (int r = 0; r < READERS; r++)
      takes_checked[r] = 0;

  task automatic check_take(input int reader, input logic reset_n, input logic load,
                            input logic [WRAPPERS-1:0] source);
    if (reset_n !== 1'b1 || load === 1'b0)
      return;
    if (load !== 1'b1) begin
      if (rst_n === 1'b1)
        lory_aoa_tb.u_review_checks.report($sformatf("%s load condition unknown", READER_NAME[reader]));
      return;
    end
    takes_checked[reader]++;
    if ($isunknown(source))
      lory_aoa_tb.u_review_checks.report($sformatf("%s loads from unknown wrappers %b", READER_NAME[reader], source));
    for (int w = 0; w < WRAPPERS; w++)
      if (source[w] && read_cut[w]) begin
        gap_takes++;
        lory_aoa_tb.u_review_checks.report($sformatf("%s takes %s read data in the gap after a cut read",
                                                     READER_NAME[reader], WRAPPER_NAME[w]));
      end
  endtask

  // On the cost-down chip antenna a is held in CIR wrapper a >> 1.
`ifdef LORY_CIR512
  function automatic logic [WRAPPERS-1:0] cir_port_source();
    return WRAPPERS'(1) << `DUT.u_mem.post_antenna[2][2:1];
  endfunction

  function automatic logic [WRAPPERS-1:0] bridge_source();
    if (`DUT.u_mem.bridge_steer[2])
      return `DUT.u_mem.bridge_antenna[2] >= 3'd3 ? 5'b10000 : 5'b01000;
    return WRAPPERS'(1) << `DUT.u_mem.bridge_antenna[2][2:1];
  endfunction
`else
  function automatic logic [WRAPPERS-1:0] cir_port_source();
    return WRAPPERS'(1) << `DUT.u_mem.post_antenna[2];
  endfunction

  function automatic logic [WRAPPERS-1:0] bridge_source();
    if (`DUT.u_mem.bridge_steer[2])
      return `DUT.u_mem.bridge_antenna[2] >= 3'd3 ? 8'b1000_0000 : 8'b0100_0000;
    return WRAPPERS'(1) << `DUT.u_mem.bridge_antenna[2];
  endfunction
`endif

  always @(negedge clk) begin
    if (read_cut != '0)
      gap_cycles++;
    check_take(0, `DUT.u_finder.rst_n, `DUT.u_finder.word_arrives, cir_port_source());
    check_take(1, `DUT.u_drift.rst_n, `DUT.u_drift.word_arrives && `DUT.u_drift.state == `DUT.u_drift.READ,
               cir_port_source());
    check_take(2, 1'b1, `DUT.u_bridge.finish && !`DUT.u_bridge.copy_register, bridge_source());
    check_take(3, `DUT.u_search.rst_n, `DUT.u_search.word_arrives, STEER_WRAPPERS);
  end

  // UNITS
  lory_registers shadow_regs (
    .clk                   (`DUT.u_regs.clk),
    .rst_n                 (`DUT.u_regs.rst_n),
    .scan_en               (1'b1),
    .reg_write             (`DUT.u_regs.reg_write),
    .reg_index             (`DUT.u_regs.reg_index),
    .reg_write_data        (`DUT.u_regs.reg_write_data),
    .reg_read_data         (),
    .event_marker_error    (`DUT.u_regs.event_marker_error),
    .event_overrun         (`DUT.u_regs.event_overrun),
    .event_record_overrun  (`DUT.u_regs.event_record_overrun),
    .event_frame_abandoned (`DUT.u_regs.event_frame_abandoned),
    .event_saturated       (`DUT.u_regs.event_saturated),
    .event_schedule_error  (`DUT.u_regs.event_schedule_error),
    .event_floor_rejected  (`DUT.u_regs.event_floor_rejected),
    .frame_active          (`DUT.u_regs.frame_active),
    .post_busy             (`DUT.u_regs.post_busy),
    .aoa_valid             (`DUT.u_regs.aoa_valid),
    .shift_table           (`DUT.u_regs.shift_table),
    .record_produced       (`DUT.u_regs.record_produced),
    .record                (`DUT.u_regs.record),
    .record_dropped        (`DUT.u_regs.record_dropped),
    .cfg_enable            (),
    .cfg_schedule          (),
    .cfg_reference         (),
    .cfg_mid_slot          (),
    .cfg_frame_gap         (),
    .cfg_scale             (),
    .cfg_noise_log2        (),
    .cfg_floor             (),
    .cfg_az_log2           (),
    .cfg_beam_shift        ()
  );

  lory_frame_control shadow_frame (
    .clk                   (`DUT.u_frame.clk),
    .rst_n                 (`DUT.u_frame.rst_n),
    .scan_en               (1'b1),
    .beat_valid            (`DUT.u_frame.beat_valid),
    .beat_start            (`DUT.u_frame.beat_start),
    .beat_end              (`DUT.u_frame.beat_end),
    .beat_antenna          (`DUT.u_frame.beat_antenna),
    .beat_odd_offset       (`DUT.u_frame.beat_odd_offset),
    .cfg_write             (`DUT.u_frame.cfg_write),
    .cfg_enable            (`DUT.u_frame.cfg_enable),
    .cfg_schedule          (`DUT.u_frame.cfg_schedule),
    .cfg_reference         (`DUT.u_frame.cfg_reference),
    .cfg_mid_slot          (`DUT.u_frame.cfg_mid_slot),
    .cfg_frame_gap         (`DUT.u_frame.cfg_frame_gap),
    .cfg_scale             (`DUT.u_frame.cfg_scale),
    .cfg_noise_log2        (`DUT.u_frame.cfg_noise_log2),
    .cfg_floor             (`DUT.u_frame.cfg_floor),
    .cfg_az_log2           (`DUT.u_frame.cfg_az_log2),
    .cfg_beam_shift        (`DUT.u_frame.cfg_beam_shift),
    .segment_beat          (),
    .segment_first         (),
    .unload_start          (),
    .unload_antenna        (),
    .unload_base           (),
    .unload_tap_offset     (),
    .unload_done           (`DUT.u_frame.unload_done),
    .unload_shift          (`DUT.u_frame.unload_shift),
    .unload_saturated      (`DUT.u_frame.unload_saturated),
    .post_parity           (),
    .post_reference        (),
    .post_mid_slot         (),
    .post_slot             (),
    .post_shift            (),
    .post_scale            (),
    .post_noise_log2       (),
    .post_floor            (),
    .post_az_log2          (),
    .post_beam_shift       (),
    .post_saturated        (),
    .finder_start          (),
    .mid_ready             (),
    .last_ready            (),
    .post_abort            (),
    .post_busy             (`DUT.u_frame.post_busy),
    .event_marker_error    (),
    .event_overrun         (),
    .event_frame_abandoned (),
    .event_saturated       (),
    .event_schedule_error  (),
    .frame_active          (),
    .shift_table           ()
  );

  lory_bridge_core shadow_bridge (
    .clk                (`DUT.u_bridge.clk),
    .rst_n              (`DUT.u_bridge.rst_n),
    .hresetn            (`DUT.u_bridge.hresetn),
    .scan_mode          (`DUT.u_bridge.scan_mode),
    .scan_en            (1'b1),
    .bridge_request     (`DUT.u_bridge.bridge_request),
    .bridge_address     (`DUT.u_bridge.bridge_address),
    .bridge_write       (`DUT.u_bridge.bridge_write),
    .bridge_write_data  (`DUT.u_bridge.bridge_write_data),
    .bridge_acknowledge (),
    .bridge_read_data   (),
    .reg_write          (),
    .reg_index          (),
    .reg_write_data     (),
    .reg_read_data      (`DUT.u_bridge.reg_read_data),
    .mem_request        (),
    .mem_write          (),
    .mem_steer          (),
    .mem_antenna        (),
    .mem_address        (),
    .mem_write_data     (),
    .mem_done           (`DUT.u_bridge.mem_done),
    .mem_read_data      (`DUT.u_bridge.mem_read_data)
  );

  lory_record shadow_record (
    .clk                  (`DUT.u_record.clk),
    .rst_n                (`DUT.u_record.rst_n),
    .scan_en              (1'b1),
    .record_load          (`DUT.u_record.record_load),
    .record_value         (`DUT.u_record.record_value),
    .aoa_ready            (`DUT.u_record.aoa_ready),
    .aoa_valid            (),
    .aoa_record           (),
    .record_produced      (),
    .record_dropped       (),
    .event_record_overrun (),
    .record               ()
  );

  lory_unload shadow_unload (
    .clk               (`DUT.u_unload.clk),
    .rst_n             (`DUT.u_unload.rst_n),
    .scan_en           (1'b1),
    .start             (`DUT.u_unload.start),
    .start_antenna     (`DUT.u_unload.start_antenna),
    .start_base        (`DUT.u_unload.start_base),
    .start_tap_offset  (`DUT.u_unload.start_tap_offset),
    .read_request      (),
    .read_tap          (),
    .read_value_i      (`DUT.u_unload.read_value_i),
    .read_value_q      (`DUT.u_unload.read_value_q),
    .read_saturated    (`DUT.u_unload.read_saturated),
    .cir_write_enable  (),
    .cir_write_antenna (),
    .cir_write_address (),
    .cir_write_data    (),
    .done              (),
    .shift             (),
    .saturated         ()
  );

  lory_first_path shadow_finder (
    .clk             (`DUT.u_finder.clk),
    .rst_n           (`DUT.u_finder.rst_n),
    .scan_en         (1'b1),
    .finder_start    (`DUT.u_finder.finder_start),
    .post_abort      (`DUT.u_finder.post_abort),
    .post_parity     (`DUT.u_finder.post_parity),
    .post_shift      (`DUT.u_finder.post_shift),
    .post_scale      (`DUT.u_finder.post_scale),
    .post_noise_log2 (`DUT.u_finder.post_noise_log2),
    .post_floor      (`DUT.u_finder.post_floor),
    .read_request    (),
    .read_antenna    (),
    .read_address    (),
    .read_grant      (`DUT.u_finder.read_grant),
    .read_data       (`DUT.u_finder.read_data),
    .read_valid      (`DUT.u_finder.read_valid),
    .finder_done     (),
    .first_path_tap  (),
    .no_path         (),
    .align_shift     ()
  );

  lory_drift shadow_drift (
    .clk                 (`DUT.u_drift.clk),
    .rst_n               (`DUT.u_drift.rst_n),
    .scan_en             (1'b1),
    .finder_start        (`DUT.u_drift.finder_start),
    .mid_ready           (`DUT.u_drift.mid_ready),
    .last_ready          (`DUT.u_drift.last_ready),
    .post_abort          (`DUT.u_drift.post_abort),
    .post_busy           (),
    .post_parity         (`DUT.u_drift.post_parity),
    .post_reference      (`DUT.u_drift.post_reference),
    .post_mid_slot       (`DUT.u_drift.post_mid_slot),
    .post_slot           (`DUT.u_drift.post_slot),
    .post_shift          (`DUT.u_drift.post_shift),
    .finder_done         (`DUT.u_drift.finder_done),
    .first_path_tap      (`DUT.u_drift.first_path_tap),
    .align_shift         (`DUT.u_drift.align_shift),
    .finder_read_request (`DUT.u_drift.finder_read_request),
    .finder_read_antenna (`DUT.u_drift.finder_read_antenna),
    .finder_read_address (`DUT.u_drift.finder_read_address),
    .finder_read_grant   (),
    .cir_read_request    (),
    .cir_read_antenna    (),
    .cir_read_address    (),
    .cir_read_grant      (`DUT.u_drift.cir_read_grant),
    .cir_read_data       (`DUT.u_drift.cir_read_data),
    .cir_read_valid      (`DUT.u_drift.cir_read_valid),
    .search_start        (),
    .record_load         (`DUT.u_drift.record_load),
    .phasor_i            (),
    .phasor_q            ()
  );

  lory_steering shadow_search (
    .clk                (`DUT.u_search.clk),
    .rst_n              (`DUT.u_search.rst_n),
    .scan_en            (1'b1),
    .search_start       (`DUT.u_search.search_start),
    .post_abort         (`DUT.u_search.post_abort),
    .phasor_i           (`DUT.u_search.phasor_i),
    .phasor_q           (`DUT.u_search.phasor_q),
    .post_beam_shift    (`DUT.u_search.post_beam_shift),
    .post_az_log2       (`DUT.u_search.post_az_log2),
    .post_saturated     (`DUT.u_search.post_saturated),
    .first_path_tap     (`DUT.u_search.first_path_tap),
    .no_path            (`DUT.u_search.no_path),
    .align_shift        (`DUT.u_search.align_shift),
    .steer_read_request (),
    .steer_read_address (),
    .steer_read_grant   (`DUT.u_search.steer_read_grant),
    .steer_read_data    (`DUT.u_search.steer_read_data),
    .record_load        (),
    .record_value       ()
  );

  // COMPARES
  always @(negedge clk) if (rst_n === 1'b1) begin
    compares++;
    if (`REGS_OUTPUTS(shadow_regs) !== `REGS_OUTPUTS(`DUT.u_regs))
      mismatch(2, "u_regs outputs");
    if (`REGS_RECORD(shadow_regs) !== `REGS_RECORD(`DUT.u_regs))
      mismatch(3, "u_regs last record and counts");
    if (`FRAME_COPY(shadow_frame) !== `FRAME_COPY(`DUT.u_frame))
      mismatch(4, "u_frame configuration copy");
    if (`FRAME_SNAPSHOT(shadow_frame) !== `FRAME_SNAPSHOT(`DUT.u_frame))
      mismatch(5, "u_frame snapshot");
    if (`FRAME_OUTPUTS(shadow_frame) !== `FRAME_OUTPUTS(`DUT.u_frame))
      mismatch(shadow_frame.shift_table !== `DUT.u_frame.shift_table ? 7 : 6, "u_frame outputs");
    if (`BRIDGE_COPY(shadow_bridge) !== `BRIDGE_COPY(`DUT.u_bridge))
      mismatch(8, "u_bridge transfer copy");
    if (`BRIDGE_OUTPUTS(shadow_bridge) !== `BRIDGE_OUTPUTS(`DUT.u_bridge))
      mismatch(9, "u_bridge outputs");
    if (`RECORD_OUTPUTS(shadow_record) !== `RECORD_OUTPUTS(`DUT.u_record))
      mismatch(10, "u_record outputs");
    if (`UNLOAD_STATE(shadow_unload) !== `UNLOAD_STATE(`DUT.u_unload)
        || `UNLOAD_OUTPUTS(shadow_unload) !== `UNLOAD_OUTPUTS(`DUT.u_unload))
      mismatch(11, "u_unload registers");
    if (`FINDER_STATE(shadow_finder) !== `FINDER_STATE(`DUT.u_finder)
        || `FINDER_OUTPUTS(shadow_finder) !== `FINDER_OUTPUTS(`DUT.u_finder))
      mismatch(12, "u_finder registers");
    if (`DRIFT_STATE(shadow_drift) !== `DRIFT_STATE(`DUT.u_drift)
        || `DRIFT_OUTPUTS(shadow_drift) !== `DRIFT_OUTPUTS(`DUT.u_drift))
      mismatch(13, "u_drift registers");
    if (`SEARCH_STATE(shadow_search) !== `SEARCH_STATE(`DUT.u_search)
        || `SEARCH_OUTPUTS(shadow_search) !== `SEARCH_OUTPUTS(`DUT.u_search))
      mismatch(14, "u_search registers");
  end

  final begin
    string counts;
    counts = "";
    for (int g = 0; g < GROUPS; g++)
      counts = {counts, $sformatf("; %s %0d", GROUP_NAME[g], group_errors[g])};
    $display("REVIEW SHADOWS: %0d compares%s; reads cut by a reset %0d", compares, counts, reads_cut);
  end

endmodule

bind lory_aoa_tb review_gate_shadows u_review_shadows ();
`endif
