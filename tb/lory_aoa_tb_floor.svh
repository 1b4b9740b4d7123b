  // FLOOR REJECTED EXPECTATION
  // A STATUS read returns bit 6 as the register holds it in the read's access
  // cycle, and a clear takes effect at the end of the write's access cycle
  // unless a compare sets the bit in that cycle. In a frame whose search sets
  // the bit the compares that do so are not seen at the pins: they lie after
  // the earliest set and before the record. Up to the first read that finds
  // the bit set, a read there may return either value (floor_reads_rise).
  function automatic int floor_last_slot();
    return (shadow_mid_slot == 6) ? 5 : 6;
  endfunction

  // Slot L's unload issues its last write in cycle 2W + 6 after the seg_end
  // beat and the finder reads one word a cycle after it, so the compare of
  // tap 1, the first that can set the bit, comes in cycle 2W + 18 or later.
  function automatic longint floor_first_set();
    return floor_search_start + 2 * window_taps + 18;
  endfunction

  function automatic logic has_suffix(input string name, input string suffix);
    if (name.len() <= suffix.len())
      return 1'b0;
    return name.substr(name.len() - suffix.len(), name.len() - 1) == suffix;
  endfunction

  task automatic floor_search_starts(input int frame, input longint beat_cycle);
    floor_hold_beat = beat_cycle;
    if (frame < 0 || frame >= rejected_total || rejected_mem[frame] == 64'h0)
      return;
    floor_apply(beat_cycle);
    floor_window = 1'b1;
    floor_search_start = beat_cycle;
    floor_search_end = -1;
    floor_search_entered = 1'b0;
    floor_search_cleared = 1'b0;
    floor_windows = floor_windows + 1;
  endtask

  task automatic floor_search_ended(input longint accept_cycle);
    if (!floor_window)
      return;
    floor_window = 1'b0;
    floor_search_end = accept_cycle;
  endtask

  // Applies the search's earliest set and its end to an access in cycle `access`.
  task automatic floor_apply(input longint access);
    if (floor_search_start < 0)
      return;
    if (!floor_search_entered && access > floor_first_set()) begin
      floor_search_entered = 1'b1;
      floor_may_rise = floor_known && !floor_value;
    end
    if (floor_search_end >= 0 && access >= floor_search_end) begin
      if (!floor_search_cleared) begin
        floor_known = 1'b1;
        floor_value = 1'b1;
      end else if (floor_may_rise) begin
        floor_known = 1'b0;
      end
      floor_may_rise = 1'b0;
      floor_search_start = -1;
      floor_search_end = -1;
    end
  endtask

  task automatic floor_read_at(input longint access, input logic [31:0] data);
    floor_apply(access);
    if (!floor_known) begin
      floor_reads_unknown = floor_reads_unknown + 1;
      floor_known = 1'b1;
      floor_value = data[6];
      floor_may_rise = floor_search_entered && floor_search_start >= 0 && !data[6];
      return;
    end
    if (floor_may_rise) begin
      floor_reads_rise = floor_reads_rise + 1;
      if (data[6]) begin
        floor_value = 1'b1;
        floor_may_rise = 1'b0;
        floor_rises_seen = floor_rises_seen + 1;
      end
      return;
    end
    checks = checks + 1;
    floor_reads_checked = floor_reads_checked + 1;
    if (data[6] !== floor_value)
      fail($sformatf("STATUS reads %h with its access in cycle %0d: floor_rejected %b, expected %b", data, access,
                     data[6], floor_value));
  endtask

  task automatic floor_clear_at(input longint access);
    floor_clears = floor_clears + 1;
    floor_apply(access);
    floor_known = 1'b1;
    floor_value = 1'b0;
    if (floor_search_start >= 0 && access >= floor_first_set()) begin
      floor_search_entered = 1'b1;
      floor_search_cleared = 1'b1;
      floor_may_rise = 1'b1;
    end
  endtask

  task automatic floor_transfer_done(input int i);
    if (!transfer_sel[i] || !transfer_trans[i][1] || transfer_resp[i] !== 1'b0)
      return;
    if (transfer_addr[i] != STATUS || transfer_size[i] != 3'd2)
      return;
    if (transfer_write[i] && !transfer_wdata[i][6])
      return;

    // Without its access cycle a transfer is placed only when no search is pending.
    if (transfer_access[i] < 0 && (floor_window || floor_search_start >= 0)) begin
      if (transfer_write[i]) begin
        floor_clears = floor_clears + 1;
        floor_known = 1'b0;
        floor_search_cleared = 1'b1;
      end else begin
        floor_reads_unknown = floor_reads_unknown + 1;
      end
      return;
    end
    if (transfer_write[i])
      floor_clear_at(transfer_access[i] < 0 ? cycle : transfer_access[i]);
    else
      floor_read_at(transfer_access[i] < 0 ? cycle : transfer_access[i], transfer_rdata[i]);
  endtask

  // A clear cut by hresetn is done once or not at all.
  task automatic floor_transfers_cut(input int data_index);
    if (data_index < 0 || transfer_done[data_index])
      return;
    if (transfer_write[data_index] && transfer_addr[data_index] == STATUS && transfer_wdata[data_index][6]) begin
      floor_known = 1'b0;
      floor_search_cleared = 1'b1;
    end
  endtask

  always @(negedge rst_n) begin
    floor_known = 1'b0;
    floor_window = 1'b0;
    floor_search_start = -1;
    floor_search_end = -1;
    floor_may_rise = 1'b0;
  end

  always @(posedge rst_n) begin
    floor_known = 1'b1;
    floor_value = 1'b0;
  end

  // With no clear during the case, the bit ends as the model says.
  task automatic floor_check_final();
    floor_apply(cycle);
    if (floor_clears > 0 || !floor_known || floor_window || floor_search_start >= 0)
      return;
    checks = checks + 1;
    if (floor_value !== final_mem[2][6])
      fail($sformatf("case %s: floor_rejected ends at %b, the case file says %b", case_name, floor_value,
                     final_mem[2][6]));
  endtask

  task automatic floor_report();
    $display("floor_rejected: %0d STATUS reads compared, %0d in a search before a read saw its set, %0d first reads after a clear in a search or without an access cycle; %0d searches that set it, %0d sets seen by a read",
             floor_reads_checked, floor_reads_rise, floor_reads_unknown, floor_windows, floor_rises_seen);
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
    note($sformatf("%s: the set is in cycle %0d after the held seg_end, where a read finds the bit clear and one a cycle later finds it set, %0d read probes",
                   name, low, probes));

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
