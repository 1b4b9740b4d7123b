  // FLOOR REJECTED EXPECTATION
  // A search that sets STATUS.floor_rejected runs from the seg_end of the
  // last non-reference slot of its frame to the frame's record. Every STATUS
  // read outside such a search is compared with the bit the bench expects.
  function automatic int floor_last_slot();
    return (shadow_mid_slot == 6) ? 5 : 6;
  endfunction

  function automatic logic has_suffix(input string name, input string suffix);
    if (name.len() <= suffix.len())
      return 1'b0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  task automatic floor_search_starts(input int frame);
    if (frame < 0 || frame >= rejected_total || rejected_mem[frame] != 4'h1)
      return;
    floor_window = 1'b1;
    floor_window_cleared = 1'b0;
    floor_known = 1'b0;
    floor_windows = floor_windows + 1;
  endtask

  // The record of the frame follows its search.
  task automatic floor_search_ended();
    if (!floor_window)
      return;
    floor_window = 1'b0;
    if (!floor_window_cleared) begin
      floor_known = 1'b1;
      floor_value = 1'b1;
    end
  endtask

  task automatic floor_cleared();
    floor_clears = floor_clears + 1;
    if (floor_window) begin
      floor_window_cleared = 1'b1;
    end else begin
      floor_known = 1'b1;
      floor_value = 1'b0;
    end
  endtask

  task automatic floor_transfer_done(input int i);
    if (!transfer_sel[i] || !transfer_trans[i][1] || transfer_resp[i] !== 1'b0)
      return;
    if (transfer_addr[i] != STATUS || transfer_size[i] != 3'd2)
      return;
    if (transfer_write[i]) begin
      if (transfer_wdata[i][6])
        floor_cleared();
      return;
    end
    if (!floor_known || rst_n !== 1'b1) begin
      floor_reads_open = floor_reads_open + 1;
      return;
    end
    checks = checks + 1;
    floor_reads_checked = floor_reads_checked + 1;
    if (transfer_rdata[i][6] !== floor_value)
      fail($sformatf("STATUS reads %h: floor_rejected %b, expected %b", transfer_rdata[i], transfer_rdata[i][6],
                     floor_value));
  endtask

  // A clear cut by hresetn is done once or not at all.
  task automatic floor_transfers_cut(input int data_index);
    if (data_index < 0 || transfer_done[data_index])
      return;
    if (transfer_write[data_index] && transfer_addr[data_index] == STATUS && transfer_wdata[data_index][6]) begin
      floor_known = 1'b0;
      floor_window_cleared = 1'b1;
    end
  endtask

  always @(negedge rst_n) begin
    floor_known = 1'b0;
    floor_window = 1'b0;
    floor_window_cleared = 1'b0;
  end

  always @(posedge rst_n) begin
    floor_known = 1'b1;
    floor_value = 1'b0;
  end

  // With no clear during the case, the bit ends as the model says.
  task automatic floor_check_final();
    if (floor_clears > 0 || !floor_known || floor_window)
      return;
    checks = checks + 1;
    if (floor_value !== final_mem[2][6])
      fail($sformatf("case %s: floor_rejected ends at %b, the case file says %b", case_name, floor_value,
                     final_mem[2][6]));
  endtask

  task automatic floor_report();
    $display("floor_rejected: %0d STATUS reads compared, %0d in a search that sets it or after a clear there, %0d such searches",
             floor_reads_checked, floor_reads_open, floor_windows);
  endtask

  // HELD SEG_END
  // Called by the player with the seg_end beat of the last non-reference
  // slot next, its idle cycles already played.
  task automatic floor_hold_end();
    if (!floor_hold_on)
      return;
    floor_hold_cycle = -1;
    floor_hold_waiting = 1'b1;
    while (floor_hold_cycle < 0 || cycle < floor_hold_cycle - 1) begin
      clk_edge();
      pins_idle();
    end
    floor_hold_waiting = 1'b0;
  endtask

  // SET AND CLEAR IN ONE CYCLE
  // The bridge reads or writes a register in one clk cycle, a fixed number
  // of cycles after the hclk edge that samples the address phase, so long as
  // that edge keeps its phase against clk. A probe replays the case with the
  // seg_end of the last non-reference slot placed `delay` cycles before such
  // an edge, and one STATUS transfer in that address phase. A read in the
  // cycle of the set finds the bit clear, and a write of 1 in that cycle
  // must leave it set.
  localparam real FLOOR_PHASE_LOW = 0.47;
  localparam real FLOOR_PHASE_HIGH = 0.53;

  task automatic floor_probe(input logic write, input int delay, output logic result);
    real         period;
    real         edge_time;
    real         phase;
    longint      at;
    logic [31:0] data;
    logic        in_search;

    period = clk_period_ns;
    record_next = 0;
    records_accepted = 0;
    records_skipped = 0;
    floor_hold_on = 1'b1;
    start_stim();
    wait (floor_hold_waiting == 1'b1);

    // first rising hclk edge in the phase band with the held beat 4 or more cycles ahead
    edge_time = HCLK_PHASE_NS + HCLK_PERIOD_NS / 2.0
                + HCLK_PERIOD_NS * real'($rtoi(($realtime - HCLK_PHASE_NS) / HCLK_PERIOD_NS) + 1);
    forever begin
      at = longint'($rtoi((edge_time - period / 2.0) / period)) + 1;
      phase = edge_time - period / 2.0 - real'(at - 1) * period;
      if (at - delay >= cycle + 4 && phase >= FLOOR_PHASE_LOW * period && phase <= FLOOR_PHASE_HIGH * period)
        break;
      edge_time = edge_time + HCLK_PERIOD_NS;
    end
    floor_hold_cycle = at - delay;

    #(edge_time - HCLK_PERIOD_NS + DRIVE_DELAY_NS - $realtime);
    transfers_clear();
    if (write)
      transfer_push_write(STATUS, FLOOR_REJECTED);
    else
      transfer_push_read(STATUS);
    bus_run(1'b1);
    checks = checks + 1;
    if (transfer_resp[0] !== 1'b0 || bus_aborted)
      fail($sformatf("STATUS %s %0d cycles after the held seg_end: ERROR", write ? "write" : "read", delay));
    in_search = transfer_rdata[0][6];

    wait_stim();
    floor_hold_on = 1'b0;
    wait_for_records(6000, 200);
    check_records_complete();
    reg_read(STATUS, data);
    result = write ? data[6] : in_search;
    reg_write(STATUS, FLOOR_REJECTED);
  endtask

  task automatic run_floor_clear(input string name);
    int   low;
    int   high;
    int   middle;
    int   probes;
    logic seen;
    logic kept;

    load_case(name);
    watchdog_after(3.0e6 + 20.0 * real'(stim_cycles) * clk_period_ns);
    prepare_case();
    check_equal({name, ": frames"}, 64'(rejected_total), 64'h1);
    check_equal({name, ": the frame sets floor_rejected"}, 64'(rejected_mem[0]), 64'h1);

    // reads: the last delay at which the read still finds the bit clear
    low = 0;
    high = 200;
    floor_probe(1'b0, low, seen);
    checks = checks + 1;
    if (seen)
      fail($sformatf("%s: a read %0d cycles after the held seg_end already sees floor_rejected", name, low));
    floor_probe(1'b0, high, seen);
    checks = checks + 1;
    if (!seen)
      fail($sformatf("%s: a read %0d cycles after the held seg_end still finds floor_rejected clear", name, high));
    probes = 2;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      floor_probe(1'b0, middle, seen);
      probes = probes + 1;
      if (seen)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("%s: a read at delay %0d meets the set, %0d read probes", name, low, probes));

    // writes of 1 one cycle before the set, with it and after it
    for (int step = -1; step <= 1; step++) begin
      string when;
      if (step < 0)
        when = "one cycle before";
      else if (step == 0)
        when = "in the cycle of";
      else
        when = "one cycle after";
      floor_probe(1'b1, low + step, kept);
      note($sformatf("%s: a clear at delay %0d leaves floor_rejected %b", name, low + step, kept));
      checks = checks + 1;
      if (kept !== (step <= 0))
        fail($sformatf("%s: a clear %s the set leaves floor_rejected %b", name, when, kept));
    end
  endtask

  // CORE RESET IN THE SEARCH
  // The first frame of the case sets floor_rejected. rst_n falls in its
  // search, once while the bit is still clear and once after it is set; the
  // first STATUS read that the core answers after the reset finds it clear,
  // and the lost search never sets it afterwards.
  task automatic search_reset_cut(input string name, input logic after_set);
    longint      start;
    logic [31:0] data;
    int          attempts;
    int          polls;
    string       label;

    label = after_set ? "after the set" : "before the set";
    record_next = 0;
    records_accepted = 0;
    start_stim();
    wait (floor_window == 1'b1);
    start = cycle;
    if (!after_set) begin
      while (cycle < start + 60)
        hclk_edge();
      reg_read(STATUS, data);
    end else begin
      polls = 0;
      do begin
        reg_read(STATUS, data);
        polls = polls + 1;
      end while (!data[6] && polls < 40);
    end
    note($sformatf("%s: STATUS %h %0d cycles after the seg_end of slot %0d, rst_n falls", name, data, cycle - start,
                   floor_last_slot()));
    checks = checks + 1;
    if (data[9] !== 1'b1 || data[6] !== after_set)
      fail($sformatf("%s: STATUS %h before the reset %s, expected post_busy set and floor_rejected %b", name, data,
                     label, after_set));

    stim_stop = 1'b1;
    #(1.3);
    rst_n = 1'b0;
    repeat (5) hclk_edge();
    rst_n = 1'b1;
    read_when_ready(STATUS, data, attempts);
    check_equal($sformatf("%s: STATUS in the first read the core answers after a reset %s", name, label),
                64'(data), 64'h0);
    checks = checks + 1;
    if (attempts > 3)
      fail($sformatf("%s: core answered ERROR %0d times after rst_n rose", name, attempts - 1));
    wait_stim();
    idle_cycles(400);
    expect_read($sformatf("%s: STATUS 400 cycles after a reset %s", name, label), STATUS, 32'h0);
  endtask

  task automatic run_search_reset(input string name);
    load_case(name);
    watchdog_after(3.0e6 + 4.0 * real'(stim_cycles) * clk_period_ns);
    prepare_case();
    check_equal({name, ": the first frame sets floor_rejected"}, 64'(rejected_mem[0]), 64'h1);
    search_reset_cut(name, 1'b0);
    write_case_registers();
    search_reset_cut(name, 1'b1);

    // the whole case after the cuts, with the steering table kept
    write_case_registers();
    record_next = 0;
    records_accepted = 0;
    play_case_and_check();
  endtask
