// Checks of the tap bank's clock gates, bound into the testbench for the design review.
module review_gate_checks;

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

  int errors = 0;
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

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("REVIEW CHECK ERROR at %0.1f ns: %s", $realtime, message);
  endtask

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
    $display("REVIEW CHECKS: %0d errors; edges per quarter %0d %0d %0d %0d; read gate %0d; history gate %0d; clears %0d; unloads %0d; bank reads %0d; shadow compares %0d; unloads checked against the bank %0d (%0d words)",
             errors, gated_edges[0], gated_edges[1], gated_edges[2], gated_edges[3], read_edges,
             history_edges, loads, unloads, reads, shadow_compares, unloads_checked, unload_words_checked);
    if (errors != 0)
      $error("REVIEW CHECKS FAILED");
  end

endmodule

bind lory_aoa_tb review_gate_checks u_review_checks ();
