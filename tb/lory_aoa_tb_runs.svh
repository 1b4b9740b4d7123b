  // END OF RUN
  logic run_finished = 1'b0;

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (latency_count > 0)
      $display("FIGURE angle_latency_cycles %0d", latency_worst);
    if (unload_count > 0)
      $display("FIGURE unload_cycles %0d", unload_worst);
    floor_report();
    bridge_report();
`ifdef LORY_CIR512
    cir_report();
`endif
    $display("run %s: %0d checks, %0d errors, %0d AHB transfers, longest AHB wait %0d hclk cycles",
             test_name, checks, errors, bus_transfers, u_ahb_monitor.longest_stall);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog_after(input real nanoseconds);
    watchdog_ns = $realtime + nanoseconds;
  endtask

  // Time for a case: set-up, stimulus, post-processing and read-back.
  task automatic watchdog_for_case();
    watchdog_after(3.0e6 + 2.0 * real'(stim_cycles) * clk_period_ns);
  endtask

  // ANGLE RECORD READY
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_PULSE  = 3;

  int     ready_mode = READY_ALWAYS;
  int     ready_low_left = 0;
  longint ready_pulse_cycle = 0;

  always begin
    logic [31:0] noise;
    logic        ready;
    clk_edge();
    case (ready_mode)
      READY_RANDOM: begin
        noise = rand32();
        if (ready_low_left > 0) begin
          ready_low_left = ready_low_left - 1;
          ready = 1'b0;
        end else begin
          if (noise[8:0] == 9'd0)
            ready_low_left = 16 + int'(noise[17:10]);
          ready = noise[20:19] != 2'b00;
        end
      end
      READY_LOW:   ready = 1'b0;
      READY_PULSE: ready = (cycle == ready_pulse_cycle);
      default:     ready = 1'b1;
    endcase
    aoa_ready = ready;
  end

  // AHB TRAFFIC DURING A CASE
  int traffic_reads = 0;

  task automatic traffic_check_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] sticky_allowed;
    sticky_allowed = final_mem[2] & STICKY_MASK;
    if (address == STATUS) begin
      checks = checks + 1;
      if ((data & STICKY_MASK & ~sticky_allowed) != 32'h0)
        fail($sformatf("STATUS %h during case %s: sticky bits beyond the final %h", data, case_name, sticky_allowed));
    end else if (address <= SEARCH && address != STATUS) begin
      checks = checks + 1;
      if (data !== reg_shadow[address / 4])
        fail($sformatf("register %h reads %h during case %s, expected %h", address, data, case_name,
                       reg_shadow[address / 4]));
    end
  endtask

  task automatic traffic_step();
    logic [31:0] noise;
    logic [15:0] address;
    int          point;
    int          antenna;
    noise = rand32();
    transfers_clear();
    case (noise[2:0])
      3'd0, 3'd1: begin
        if (floor_known && floor_value && noise[3])
          transfer_push_write(STATUS, FLOOR_REJECTED);
        transfer_push_read(STATUS);
      end
      3'd2:       transfer_push_read(COUNTS);
      3'd3:       transfer_push_read(16'(noise[7:4] % 7) * 4);
      3'd4, 3'd5: transfer_push_read(cir_address(int'(noise[10:8]) % 6, int'(noise[18:11])));
      3'd6:       transfer_push_read(steer_address(int'(noise[18:11]), int'(noise[10:8]) % 6));
      default: begin
        // a short pipelined burst, only while no unload is being timed
        if (measure_state == MEASURE_NONE) begin
          transfer_push(1'b1, 2'b10, 1'b0, 3'd2, STATUS, 32'h0, 3'd1);
          transfer_push(1'b1, 2'b11, 1'b0, 3'd2, 16'h008, 32'h0, 3'd1);
          transfer_push(1'b1, 2'b01, 1'b0, 3'd2, 16'h00C, 32'h0, 3'd1);
          transfer_push(1'b1, 2'b11, 1'b0, 3'd2, 16'h00C, 32'h0, 3'd1);
          transfer_push(1'b1, 2'b10, 1'b0, 3'd2, cir_address(int'(noise[10:8]) % 6, int'(noise[18:11])), 32'h0, 3'd1);
        end else begin
          transfer_push_read(STATUS);
        end
      end
    endcase
    bus_run();
    if (bus_aborted)
      return;
    for (int i = 0; i < transfer_count; i++) begin
      if (!transfer_trans[i][1])
        continue;
      if (transfer_write[i]) begin
        checks = checks + 1;
        if (transfer_resp[i] !== 1'b0)
          fail($sformatf("write of %h to %h during case %s: ERROR", transfer_wdata[i], transfer_addr[i], case_name));
        continue;
      end
      traffic_reads = traffic_reads + 1;
      checks = checks + 1;
      if (transfer_resp[i] !== 1'b0) begin
        fail($sformatf("read of %h during case %s: ERROR", transfer_addr[i], case_name));
        continue;
      end
      address = transfer_addr[i];
      if (address <= INFO)
        traffic_check_register(address, transfer_rdata[i]);
      if (address >= 16'h4000) begin
        point = int'(address[12:5]);
        antenna = int'(address[4:2]);
        if (transfer_rdata[i] !== {16'h0, steer_lane(steer_mem[point], antenna)})
          fail($sformatf("steering g %0d a %0d reads %h during case %s, expected %h", point, antenna, transfer_rdata[i],
                         case_name, steer_lane(steer_mem[point], antenna)));
      end
    end
  endtask

  task automatic measure_read_old();
    logic [31:0] data;
    reg_read(cir_address(measure_antenna[measure_index], measure_word[measure_index]), data);
    if (measure_state == MEASURE_WANT) begin
      measure_old = data;
      measure_state = MEASURE_HELD;
    end
  endtask

  task automatic measure_poll();
    logic [31:0] expected;
    logic [31:0] data;
    logic [15:0] address;
    int          took;
    address = cir_address(measure_antenna[measure_index], measure_word[measure_index]);
    expected = cir_expect[measure_antenna[measure_index]][measure_word[measure_index]];
    if (measure_old === expected) begin
      unload_missed = unload_missed + 1;
      measure_state = MEASURE_NONE;
      return;
    end
    forever begin
      reg_read(address, data);
      if (data === expected) begin
        took = int'(transfer_end_cycle[0] - measure_end_cycle);
        unload_count = unload_count + 1;
        if (took > unload_worst)
          unload_worst = took;
        break;
      end
      checks = checks + 1;
      if (data !== measure_old) begin
        fail($sformatf("CIR antenna %0d word %0d after seg_end: %h is neither the old %h nor the new %h",
                       measure_antenna[measure_index], measure_word[measure_index], data, measure_old, expected));
        break;
      end
      if (cycle - measure_end_cycle > 3000) begin
        fail($sformatf("CIR antenna %0d word %0d still old 3000 cycles after seg_end",
                       measure_antenna[measure_index], measure_word[measure_index]));
        break;
      end
    end
    measure_state = MEASURE_NONE;
  endtask

  task automatic ahb_traffic();
    while (!stim_done) begin
      case (measure_state)
        MEASURE_WANT:   measure_read_old();
        MEASURE_ENDED:  measure_poll();
        MEASURE_MISSED: begin
          unload_missed = unload_missed + 1;
          measure_state = MEASURE_NONE;
        end
        default:        traffic_step();
      endcase
    end
  endtask

  // ONE CASE
  task automatic play_case_and_check(input int dropped = 0);
    start_stim();
    ahb_traffic();
    wait_stim();
    wait_for_records(6000, 1500);
    if (!record_allow_drop)
      check_records_complete();
    check_cir_contents();
    check_final_registers(dropped);
  endtask

  // SETTINGS WRITTEN DURING THE FRAMES
  // A case named snapshot or ending in _snapshot plays while DETECT and
  // SEARCH are switched, once in every frame, to the settings of the same
  // name with _next and back. Each frame must keep the settings it started
  // with, so its record comes from the case whose settings were live at its
  // first seg_start, even though the next frame starts while the record is
  // still being computed.
  localparam int FRAME_STARTS_MAX = 64;

  logic [63:0] other_records [RECORD_MAX];
  logic [63:0] other_rejected [RECORD_MAX];

  function automatic logic [31:0] case_register(input logic [15:0] address);
    logic [31:0] value;
    value = reset_value(address);
    for (int i = 0; i < regs_total; i++)
      if (regs_mem[2 * i][15:0] == address)
        value = regs_mem[2 * i + 1];
    return value;
  endfunction

  task automatic frame_start_lines(output int starts [FRAME_STARTS_MAX], output int count);
    logic [95:0] line;
    logic        slot7_end;
    int          known;
    count = 0;
    track_reset();
    for (int i = 0; i < stim_lines; i++) begin
      line = stim_mem[i];
      track_idle(int'(line[95:80]));
      if (line[66])
        continue;
      known = track_frames;
      track_beat(line, slot7_end);
      if (track_frames != known && count < FRAME_STARTS_MAX) begin
        starts[count] = i;
        count = count + 1;
      end
    end
    track_reset();
  endtask

  function automatic logic is_snapshot_pair(input string name);
    if (name == "snapshot")
      return 1'b1;
    return name.len() > 9 && name.substr(name.len() - 9, name.len() - 1) == "_snapshot";
  endfunction

  task automatic run_snapshot(input string name);
    logic [31:0] settings [2][2];
    int          starts [FRAME_STARTS_MAX];
    int          frames;
    int          frame;
    int          other_total;

    load_case({name, "_next"});
    foreach (other_records[i])
      other_records[i] = record_mem[i];
    foreach (other_rejected[i])
      other_rejected[i] = rejected_mem[i];
    other_total = record_total;
    settings[1][0] = case_register(DETECT);
    settings[1][1] = case_register(SEARCH);
    load_case(name);
    settings[0][0] = case_register(DETECT);
    settings[0][1] = case_register(SEARCH);
    note($sformatf("%s: DETECT %h and SEARCH %h, then %h and %h", name, settings[0][0], settings[0][1],
                   settings[1][0], settings[1][1]));
    check_equal({name, ": records in both cases"}, 64'(other_total), 64'(record_total));
    for (int i = 1; i < record_total; i += 2)
      record_mem[i] = other_records[i];
    for (int i = 1; i < rejected_total; i += 2)
      rejected_mem[i] = other_rejected[i];
    watchdog_for_case();
    prepare_case();
    frame_start_lines(starts, frames);
    check_equal({name, ": frames"}, 64'(frames), 64'(record_total));

    start_stim();
    frame = 0;
    while (!stim_done) begin
      if (frame + 1 < frames && stim_line_now > starts[frame]) begin
        reg_write(DETECT, settings[(frame + 1) % 2][0]);
        track_register_write(DETECT, settings[(frame + 1) % 2][0]);
        reg_write(SEARCH, settings[(frame + 1) % 2][1]);
        track_register_write(SEARCH, settings[(frame + 1) % 2][1]);
        checks = checks + 1;
        if (stim_line_now >= starts[frame + 1])
          fail($sformatf("%s: settings of frame %0d written after it started", name, frame + 1));
        frame = frame + 1;
      end else begin
        traffic_step();
      end
    end
    wait_stim();
    wait_for_records(6000, 1500);
    check_records_complete();
    check_cir_contents();
    check_final_registers();
    expect_read({name, ": DETECT at the end"}, DETECT, settings[(frames - 1) % 2][0]);
    expect_read({name, ": SEARCH at the end"}, SEARCH, settings[(frames - 1) % 2][1]);
  endtask

  task automatic run_case_list(input string list);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        start = i + 1;
        if (name.len() == 0)
          continue;
        if (is_snapshot_pair(name)) begin
          run_snapshot(name);
        end else if (has_suffix(name, "_clear")) begin
          run_floor_clear(name);
        end else if (has_suffix(name, "_reset")) begin
          run_search_reset(name);
        end else if (has_suffix(name, "_stall")) begin
          run_floor_stall(name);
        end else begin
          load_case(name);
          watchdog_for_case();
          prepare_case();
          play_case_and_check();
        end
        note($sformatf("case %s done: %0d records checked", name, record_next));
      end
    end
  endtask

  // WORKLOAD
  task automatic run_workload();
    unload_measure_on = 1'b1;
    idle_noise_on = 1'b0;
    load_case("workload");
    watchdog_for_case();
    prepare_case();
    play_case_and_check();
    note($sformatf("workload: %0d records, %0d AHB reads during the stimulus, unload timed on %0d segments (%0d missed)",
                   record_next, traffic_reads, unload_count, unload_missed));
    if (latency_count == 0)
      fail("workload: no angle latency measured");
    if (unload_count == 0)
      fail("workload: no unload could be timed");
  endtask

  // RANDOM READY
  int     valid_rises = 0;
  longint valid_rise_cycle = -1;
  int   replace_seen = 0;
  logic ready_valid_before = 1'b0;
  logic ready_accept_before = 1'b0;

  always @(negedge clk) begin
    if (record_check_on && rst_n === 1'b1) begin
      if (aoa_valid === 1'b1 && !ready_valid_before) begin
        valid_rises = valid_rises + 1;
        valid_rise_cycle = cycle;
      end
      if (ready_accept_before && aoa_valid === 1'b1)
        replace_seen = replace_seen + 1;
    end
    ready_valid_before = (aoa_valid === 1'b1);
    ready_accept_before = (aoa_valid === 1'b1) && (aoa_ready === 1'b1);
  end

  task automatic wait_counts_records(input int count);
    logic [31:0] data;
    do begin
      reg_read(COUNTS, data);
    end while (int'(data[15:0]) < count && !stim_done);
  endtask

  task automatic ready_sequence();
    int latency_first;
    // first record held at the output, second one produced behind it
    ready_mode = READY_LOW;
    wait_counts_records(2);
    ready_mode = READY_RANDOM;
    if (record_total < 4)
      return;

    // hold the third record, then offer ready only in the cycle in which
    // the fourth is expected, so that one leaves as the next is loaded
    latency_first = latency_worst;
    wait (record_next >= 1);
    ready_mode = READY_LOW;
    wait (valid_rises >= 2 || stim_done);
    wait (slot7_end_cycle >= 0 || stim_done);
    if (stim_done || latency_first < 0) begin
      ready_mode = READY_RANDOM;
      return;
    end
    ready_pulse_cycle = slot7_end_cycle + latency_first - 1;
    ready_mode = READY_PULSE;
    wait (cycle > ready_pulse_cycle + 2);
    ready_mode = READY_RANDOM;
  endtask

  task automatic run_ready();
    string       name;
    logic [31:0] counts;
    int          dropped;
    if (!$value$plusargs("case=%s", name))
      name = "cordic";
    load_case(name);
    watchdog_for_case();
    prepare_case();
    record_allow_drop = 1'b1;
    start_stim();
    ready_sequence();
    wait_stim();
    wait_for_records(6000, 1500);
    ready_mode = READY_ALWAYS;
    idle_cycles(50);

    reg_read(COUNTS, counts);
    dropped = int'(counts[31:16]);
    note($sformatf("ready: %0d records delivered, %0d skipped, COUNTS %h, replaced in the accepting cycle %0d times",
                   records_accepted, records_skipped + (record_total - record_next), counts, replace_seen));
    check_equal("records delivered plus dropped", 64'(records_accepted + dropped), 64'(record_total));
    check_equal("records skipped by the output", 64'(records_skipped + (record_total - record_next)), 64'(dropped));
    checks = checks + 1;
    if (record_total >= 2 && dropped < 1)
      fail("ready: the record produced behind a held one was not dropped");
    check_cir_contents();
    check_final_registers(dropped);
  endtask
