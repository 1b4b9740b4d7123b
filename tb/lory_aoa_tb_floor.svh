  // FLOOR REJECTED EXPECTATION
  // A STATUS read returns bit 6 as the register holds it in the read's access
  // cycle, and a clear takes effect at the end of the write's access cycle
  // unless a compare sets the bit in that cycle. The compare of tap t comes
  // in cycle 2W + 22 + 6t after slot L's seg_end beat, later by one cycle for
  // every cycle in which an unload's write to the same CIR SRAM refuses the
  // finder's read. The set is seen from the next cycle on.
  function automatic int floor_last_slot();
    return (shadow_mid_slot == 6) ? 5 : 6;
  endfunction

  function automatic logic has_suffix(input string name, input string suffix);
    if (name.len() <= suffix.len())
      return 1'b0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  // The cost-down derivative keeps antennas 2m and 2m + 1 in CIR SRAM m.
  function automatic int cir_sram_of(input int antenna);
`ifdef LORY_CIR512
    return antenna / 2;
`else
    return antenna;
`endif
  endfunction

  // An unload writes its W words in cycles W + 7 to 2W + 6 after its seg_end beat.
  function automatic logic floor_unload_writes(input int antenna, input longint at);
    for (int i = 0; i < floor_close_total; i++)
      if (cir_sram_of(floor_close_antenna[i]) == cir_sram_of(antenna) && at >= floor_close_cycle[i] + window_taps + 7
          && at <= floor_close_cycle[i] + 2 * window_taps + 6)
        return 1'b1;
    return 1'b0;
  endfunction

  // The finder asks for one word a cycle, antennas 0 to 5 of each tap, from
  // cycle 2W + 10, and compares the tap 7 cycles after asking for antenna 5.
  task automatic floor_plan_sets();
    longint ask;
    ask = floor_search_start + 2 * window_taps + 10;
    floor_set_total = 0;
    for (int t = 0; t < window_taps && t < FLOOR_SETS_MAX; t++) begin
      for (int a = 0; a < 6; a++) begin
        floor_read_asked[6 * t + a] = ask;
        while (floor_unload_writes(a, ask))
          ask = ask + 1;
        floor_read_granted[6 * t + a] = ask;
        if (a < 5)
          ask = ask + 1;
      end
      if (floor_search_taps[t]) begin
        floor_set_cycle[floor_set_total] = ask + 7;
        floor_set_fixed[floor_set_total] = floor_search_start + 2 * window_taps + 22 + 6 * t;
        floor_set_total = floor_set_total + 1;
      end
      ask = ask + 1;
    end
  endtask

  task automatic floor_search_starts(input int frame, input longint beat_cycle);
    floor_hold_beat = beat_cycle;
    if (frame < 0 || frame >= rejected_total || rejected_mem[frame] == 64'h0)
      return;
    floor_apply(beat_cycle);
    floor_window = 1'b1;
    floor_search_start = beat_cycle;
    floor_search_taps = rejected_mem[frame];
    floor_set_next = 0;
    floor_close_total = 0;
    floor_plan_sets();
    floor_windows = floor_windows + 1;
    floor_sets = floor_sets + floor_set_total;
  endtask

  // A later segment's unload may refuse the finder's reads and move the
  // compares that come after it.
  task automatic floor_segment_closes(input longint beat_cycle, input int antenna);
    if (floor_search_start < 0 || floor_set_next >= floor_set_total || floor_close_total >= FLOOR_CLOSES_MAX)
      return;
    floor_close_cycle[floor_close_total] = beat_cycle;
    floor_close_antenna[floor_close_total] = antenna;
    floor_close_total = floor_close_total + 1;
    floor_plan_sets();
  endtask

  function automatic int floor_first_tap();
    for (int t = 0; t < 64; t++)
      if (floor_search_taps[t])
        return t;
    return -1;
  endfunction

  task automatic floor_search_ended(input longint accept_cycle);
    floor_window = 1'b0;
  endtask

  // Applies every set whose compare came before cycle `access`.
  task automatic floor_apply(input longint access);
    while (floor_set_next < floor_set_total && floor_set_cycle[floor_set_next] < access) begin
      floor_known = 1'b1;
      floor_value = 1'b1;
      floor_take_set();
    end
  endtask

  task automatic floor_take_set();
    if (floor_set_cycle[floor_set_next] != floor_set_fixed[floor_set_next])
      floor_sets_moved = floor_sets_moved + 1;
    floor_set_next = floor_set_next + 1;
  endtask

  function automatic logic floor_set_before(input longint limit);
    return floor_set_next < floor_set_total && floor_set_cycle[floor_set_next] <= limit;
  endfunction

  function automatic logic floor_in_search();
    return floor_window || floor_set_next < floor_set_total;
  endfunction

  // A read whose access cycle is known to lie in first to last.
  task automatic floor_read_at(input longint first, input longint last, input logic [31:0] data);
    floor_apply(first);
    if (floor_in_search())
      floor_reads_search = floor_reads_search + 1;
    if (!floor_known || (!floor_value && floor_set_before(last - 1))) begin
      floor_reads_open = floor_reads_open + 1;
      return;
    end
    checks = checks + 1;
    floor_reads_checked = floor_reads_checked + 1;
    if (data[6] !== floor_value)
      fail($sformatf("STATUS reads %h with its access in cycle %0d%s: floor_rejected %b, expected %b", data, first,
                     (last > first) ? $sformatf(" to %0d", last) : "", data[6], floor_value));
  endtask

  // A clear in first to last: a set in the clear's own cycle wins.
  task automatic floor_clear_at(input longint first, input longint last);
    floor_clears = floor_clears + 1;
    floor_clears_all = floor_clears_all + 1;
    floor_apply(first);
    if (floor_in_search())
      floor_clears_search = floor_clears_search + 1;
    if (first == last && floor_set_before(first)) begin
      floor_clears_on_set = floor_clears_on_set + 1;
      floor_apply(first + 1);
      return;
    end
    floor_known = !floor_set_before(last);
    floor_value = 1'b0;
    while (floor_set_before(last))
      floor_take_set();
  endtask

  task automatic floor_transfer_done(input int i);
    longint first;
    if (!transfer_sel[i] || !transfer_trans[i][1] || transfer_resp[i] !== 1'b0)
      return;
    if (transfer_addr[i] != STATUS || transfer_size[i] != 3'd2)
      return;
    if (transfer_write[i] && !transfer_wdata[i][6])
      return;

    // Without its access cycle a transfer lies between its address phase and its completion.
    first = transfer_access[i];
    if (first < 0) begin
      first = clk_edge_after(transfer_address_at[i], 1);
      if (first < 0)
        first = transfer_end_cycle[i];
    end
    if (transfer_write[i])
      floor_clear_at(first, (transfer_access[i] < 0) ? transfer_end_cycle[i] : first);
    else
      floor_read_at(first, (transfer_access[i] < 0) ? transfer_end_cycle[i] : first, transfer_rdata[i]);
  endtask

  // A clear cut by hresetn is done once or not at all.
  task automatic floor_transfers_cut(input int data_index);
    if (data_index < 0 || transfer_done[data_index])
      return;
    if (transfer_write[data_index] && transfer_addr[data_index] == STATUS && transfer_wdata[data_index][6]) begin
      floor_apply(cycle);
      floor_known = 1'b0;
    end
  endtask

  always @(negedge rst_n) begin
    floor_known = 1'b0;
    floor_window = 1'b0;
    floor_search_start = -1;
    floor_set_total = 0;
    floor_set_next = 0;
  end

  always @(posedge rst_n) begin
    floor_known = 1'b1;
    floor_value = 1'b0;
  end

  // With no clear during the case, the bit ends as the model says.
  task automatic floor_check_final();
    floor_apply(cycle);
    if (floor_clears > 0 || !floor_known || floor_window)
      return;
    checks = checks + 1;
    if (floor_value !== final_mem[2][6])
      fail($sformatf("case %s: floor_rejected ends at %b, the case file says %b", case_name, floor_value,
                     final_mem[2][6]));
  endtask

  task automatic floor_report();
    $display("floor_rejected: %0d STATUS reads compared, %0d of them in a search, %0d open; %0d searches with %0d sets, %0d sets moved by an unload; %0d clears, %0d in a search, %0d in the cycle of a set",
             floor_reads_checked, floor_reads_search, floor_reads_open, floor_windows, floor_sets, floor_sets_moved,
             floor_clears_all, floor_clears_search, floor_clears_on_set);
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
  // The case is replayed with the seg_end of slot L held back, so that one
  // STATUS transfer has its register access `delay` cycles after that beat.
  // The last delay at which a read finds the bit clear is the cycle of the
  // set. A write probe then holds the record and reads STATUS once more, with
  // the record accepted `accept_step` cycles after that read's access, so
  // that the aoa_valid copy shows the access cycle at the pins.
  task automatic floor_probe(input logic write, input int delay, input int accept_step, output int reached,
                             output logic result);
    realtime address_edge;
    longint  access;
    longint  accept;
    int      waited;

    record_next = 0;
    records_accepted = 0;
    records_skipped = 0;
    floor_hold_on = 1'b1;
    ready_mode = write ? READY_LOW : READY_ALWAYS;
    start_stim();
    wait (floor_hold_waiting == 1'b1);

    aim_transfer(cycle + 4 + delay, address_edge, access);
    floor_hold_cycle = access - delay;
    aimed_status_transfer(write, address_edge);
    checks = checks + 1;
    if (transfer_access[0] != access)
      fail($sformatf("STATUS %s aimed at cycle %0d had its access in cycle %0d", write ? "write" : "read", access,
                     transfer_access[0]));
    reached = (transfer_access[0] < 0) ? delay : int'(transfer_access[0] - floor_hold_beat);
    result = transfer_rdata[0][6];

    wait_stim();
    floor_hold_on = 1'b0;
    if (write) begin
      waited = 0;
      while (aoa_valid !== 1'b1 && waited < 6000) begin
        clk_edge();
        pins_idle();
        waited = waited + 1;
      end
      aim_transfer(cycle + 8, address_edge, access);
      accept = access + accept_step;
      ready_pulse_cycle = accept;
      ready_mode = READY_PULSE;
      aimed_status_transfer(1'b0, address_edge);
      result = transfer_rdata[0][6];
      checks = checks + 1;
      if (transfer_access[0] != access || transfer_rdata[0][10] !== (access <= accept))
        fail($sformatf("STATUS read aimed at cycle %0d, access in cycle %0d, record accepted in cycle %0d: aoa_valid reads %b",
                       access, transfer_access[0], accept, transfer_rdata[0][10]));
      ready_mode = READY_ALWAYS;
    end
    wait_for_records(6000, 200);
    check_records_complete();
    reg_write(STATUS, FLOOR_REJECTED);
  endtask

  task automatic run_floor_clear(input string name);
    int   low;
    int   high;
    int   middle;
    int   probes;
    int   reached;
    int   predicted;
    logic seen;
    logic kept;

    load_case(name);
    watchdog_after(3.0e6 + 20.0 * real'(stim_cycles) * clk_period_ns);
    prepare_case();
    check_equal({name, ": frames"}, 64'(rejected_total), 64'h1);
    check_equal({name, ": the frame sets floor_rejected"}, 64'(rejected_mem[0] != 64'h0), 64'h1);

    // reads: the last access cycle at which the bit is still clear
    floor_probe(1'b0, 0, 0, low, seen);
    checks = checks + 1;
    if (seen)
      fail($sformatf("%s: a read %0d cycles after the held seg_end already sees floor_rejected", name, low));
    floor_probe(1'b0, 200, 0, high, seen);
    checks = checks + 1;
    if (!seen)
      fail($sformatf("%s: a read %0d cycles after the held seg_end still finds floor_rejected clear", name, high));
    probes = 2;
    while (high - low > 1 && probes < 24) begin
      middle = (low + high) / 2;
      floor_probe(1'b0, middle, 0, reached, seen);
      probes = probes + 1;
      if (seen && reached < high)
        high = reached;
      else if (!seen && reached > low)
        low = reached;
    end
    check_equal({name, ": reads that bracket the set"}, 64'(high - low), 64'h1);
    predicted = int'(floor_set_cycle[0] - floor_search_start);
    note($sformatf("%s: the set is in cycle %0d after the held seg_end, where a read finds the bit clear and one a cycle later finds it set, %0d read probes; the compare of tap %0d is in cycle %0d",
                   name, low, probes, floor_first_tap(), predicted));
    check_equal({name, ": cycle of the set found by reads against the first setting compare"}, 64'(low),
                64'(predicted));

    // clears one cycle before the set, in it and after it, with the record
    // accepted in, before and after the access of the read that follows
    for (int step = -1; step <= 1; step++) begin
      string when;
      if (step < 0)
        when = "one cycle before";
      else if (step == 0)
        when = "in the cycle of";
      else
        when = "one cycle after";
      floor_probe(1'b1, low + step, (step == 0) ? -1 : step + 1, reached, kept);
      check_equal($sformatf("%s: access cycle of the clear %s the set", name, when), 64'(reached), 64'(low + step));
      note($sformatf("%s: a clear in cycle %0d after the held seg_end leaves floor_rejected %b", name, reached, kept));
      checks = checks + 1;
      if (kept !== (step <= 0))
        fail($sformatf("%s: a clear %s the set leaves floor_rejected %b", name, when, kept));
    end
  endtask

  // COMPARE MOVED BY AN UNLOAD
  // Slot 7's unload refuses the finder's reads of the reference antenna, so
  // the setting compare comes later than in a search without it. Reads a
  // cycle after the unmoved compare and in the moved one find the bit clear,
  // and one a cycle after the moved compare finds it set.
  task automatic run_floor_stall(input string name);
    int   fixed;
    int   moved;
    int   reached;
    logic seen;

    load_case(name);
    watchdog_after(3.0e6 + 8.0 * real'(stim_cycles) * clk_period_ns);
    prepare_case();
    check_equal({name, ": frames"}, 64'(rejected_total), 64'h1);
    check_equal({name, ": the frame sets floor_rejected"}, 64'(rejected_mem[0] != 64'h0), 64'h1);
    floor_search_taps = rejected_mem[0];
    fixed = 2 * window_taps + 22 + 6 * floor_first_tap();

    floor_probe(1'b0, fixed + 1, 0, reached, seen);
    moved = int'(floor_set_cycle[0] - floor_search_start);
    note($sformatf("%s: the compare of tap %0d moves from cycle %0d to %0d after the held seg_end; a read in cycle %0d finds floor_rejected %b",
                   name, floor_first_tap(), fixed, moved, reached, seen));
    check_equal($sformatf("%s: floor_rejected read in cycle %0d", name, reached), 64'(seen), 64'h0);
    checks = checks + 1;
    if (moved <= fixed + 1)
      fail($sformatf("%s: slot 7's unload moves the compare of tap %0d only to cycle %0d", name, floor_first_tap(), moved));
    for (int step = 0; step <= 1; step++) begin
      floor_probe(1'b0, moved + step, 0, reached, seen);
      note($sformatf("%s: a read in cycle %0d after the held seg_end finds floor_rejected %b", name, reached, seen));
      check_equal($sformatf("%s: floor_rejected read in cycle %0d", name, reached), 64'(seen), 64'(step));
    end

`ifdef LORY_CIR512
    cir_readback(name);
`endif

    // the whole case after a reset, with the steering table kept
    prepare_case(1'b0);
    play_case_and_check();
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
    check_equal({name, ": the first frame sets floor_rejected"}, 64'(rejected_mem[0] != 64'h0), 64'h1);
    search_reset_cut(name, 1'b0);
    write_case_registers();
    search_reset_cut(name, 1'b1);

    // the whole case after the cuts, with the steering table kept
    write_case_registers();
    record_next = 0;
    records_accepted = 0;
    play_case_and_check();
  endtask
